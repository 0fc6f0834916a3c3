R19 timing changes after the freeze
===================================

R17 and R18 left the placed design 1,169 ps short at SS after the bounded repair, with the worst
paths in the veto's decision chain, the queue pushes behind it, the reversal undo and the heads of
the state queues. R19 asks how far changes inside the RTL take it, without changing the schedule or
anything the pins show. Every trial below passed the twelve bench runs unchanged, and went through
the same flow: synthesis, floorplan with the outline derived for 52%, global placement without the
timing-driven passes, detailed placement and the 3,000-move repair of the placement step (eight
threads, SS corner, placement parasitics, ideal clocks).

Trials
------

==================  ===================================================  ==========  ==========  ===========  =========  ===================
commit              change against the row above                          before      after       TNS after    failing    die
                                                                          repair      repair      repair       after      (um)
==================  ===================================================  ==========  ==========  ===========  =========  ===================
af4d50a (R17)       main's RTL of 6577931                                -2,749      -1,169      -7,726 ns    .          339.66 x 169.83
3c115a3 (R16, R17)  the veto restructure of R12                          -2,268      -819        -5,540 ns    .          349.92 x 174.96
1e6660e             restructure merged onto main, queue head in slot     -2,197      -816        -4,984 ns    10,546     349.92 x 174.96
                    0, T's word selected by a flag of its bank
fc46bc9             pushes written a cycle later through an overlay,     -2,167      -860        -5,187 ns    11,614     352.62 x 176.31
                    thermometer count, read request decoded by bank,
                    effective bits 0 outside V2, undo data at u + 3
f6545c3             separate V1 and V2 decoders of the group masks       -2,570      -898        -4,652 ns    10,244     353.16 x 176.58
7f0ce0e             merges read the stored slots, a decision's push      -1,483      -621        -3,454 ns    11,899     356.94 x 178.47
                    data registered at V2
==================  ===================================================  ==========  ==========  ===========  =========  ===================

Slack in ps after the legalization that follows the repair, and failing endpoints as the resizer
counts them at its end. The R16 row is R17's trial on R16's placement. The die grows with the cell area, since
the outline is derived for 52% each time (13% more cell area from 6577931 to 7f0ce0e, 22,967 against 25,952 um2 as the outline script counts it).

The placement of 7f0ce0e after the repair, coloured by unit as in the README's picture (made by
``scripts/layout_boxes.py`` and ``scripts/layout_image.py`` from its database):

.. image:: ../doc/img/placement_r19.png

The veto unit (red) takes the middle of the north half, between the ingress (blue) in the west and
the hard-bit ports (brown) in the east, and the state bank ports (purple) sit around the state
bank macros on the south edge.

What each step found
--------------------

* After the restructure and the queue heads (1e6660e), the repair stopped at -816 ps with the veto's
  held decisions, the queue entries, the flags and the fits all within 20 ps of each other. The
  worst path started at the V2 strobe, which selected the inputs of the group-mask decoders shared by
  the V1 read and the V2 write, and fanned out through five levels of buffers before the first
  decode.
* The overlay of arriving entries (fc46bc9) moved the slot multiplexers out of the V2 and undo
  paths, but it put the bank position selects behind the V1 registers in front of every queue head
  in the cycle after a push: the ingress held-update port and the head's change register fell to
  -1,859 and -2,029 ps before the repair. A structural path also ran from the V1 registers through
  the overlay into the merge of T's word and the undo, which no input exercises, because a read never
  matches an arriving entry.
* The separate decoders (f6545c3) removed the strobe from the V1 path, and its worst path then began
  at the bank clear of the builder. Before the repair it was worse (-2,570 ps), on the overlay paths
  above.
* Reading merges from the stored slots and registering a decision's push data at V2 (f1a3cd9,
  7f0ce0e) took the queue groups from -2,570 to -966 ps before the repair. The worst group is then the
  veto flags (count, trusted, dirty), written from the end of the decision chain at V2.

The repair levels every group it works on to about the same slack and stops at its 3,000 moves, so
the slack after the repair moves less than the figures before it. On 7f0ce0e's repaired placement
(report_checks at SS with placement parasitics, worst slack in ps and failing endpoints; our timer
counts 18,352 failing endpoints where the resizer counted 11,899):

=======================================  ===============
group                                    7f0ce0e
=======================================  ===============
hard-bit macro address and data pins     -621 / 408
veto fits and held decisions             -613 / 179
veto flags (count, trusted, dirty)       -603 / 5,963
egress output register                   -603 / 128
queue counts and cleared flags           -612 / 96
ingress held-update port                 -585 / 44
state bank change and merge registers    -546 / 265
=======================================  ===============


The mutant draw
---------------

Each RTL change draws new mutants where its text changed. The draws of these commits left between
two and five new survivors each, besides the four that no input reaches and that main already has.
Directed parts of dr5_reversal_word and dr6_stale (testbench notes, "Mutant check") now catch the
ones of 7f0ce0e. The draw of 653186f also held a survivor that no input reaches: bit
4 of a 32-bit sum in the room compare of the queue, whose count never exceeds 8. The thermometer
count of e4e0236, made for the room path into the V1 fits, has no such compare, and that survivor
went with it.

Left open
---------

* The veto flags, written at V2 from the decision chain through fanouts of 128 per bank.
* The ingress held-update port, behind the overlay of the state queue heads.
* The repair's budget stays at 3,000 moves. On f6545c3's placement, 9,000 moves reached -866 ps
  against -898 ps after 3,000 (TNS -4,330 against -4,652 ns), in 47 minutes.
