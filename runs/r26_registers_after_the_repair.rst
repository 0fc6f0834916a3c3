R26 to R28: the endpoints that the placement repair leaves, and registers against them
======================================================================================

After the placement repair of d0f025a (R24, -442.84 ps) the endpoints more than 100 ps short were
grouped by name, and each by the startpoint of its worst path (OpenSTA ``report_checks -format
summary`` on the repaired database, placement parasitics, the flow's constraints). Of 31,180
endpoints, 5,542 are more than 100 ps short. Their worst paths start at:

==============================================  =========  ====================================
startpoint                                      endpoints  worst endpoints it leads
==============================================  =========  ====================================
``veto/held_batch_bank``, the held bank index   2,540      count flags -427 ps, state queue
                                                           counts -413 ps, dirty and frozen flags
``veto/held``, the V1 to V2 registers           1,413      reversal deltas -427 ps, trusted flags
``scan_mode``, through the reset                403        batch check columns -426 ps, upper
                                                           flips' macro -400 ps, entry selects
``veto/undo_written``, the undo's data select   384        hard-bit macro address -443 ps, ingress
                                                           build word -422 ps
hard-bit queue ``pending_valid``, ``_tail``     352        cleared flags -424 ps, macro address,
                                                           write data -389 ps
``veto/threshold``                              33         held decisions -442 ps
state macro read data (T's word)                40         hard-bit queue counts -418 ps
==============================================  =========  ====================================

The repair levels all of them near -410 ps, so no single change moves the worst slack: every group
above needs one. The paths read with instance locations show three kinds of cause:

* Buffer trees of one flop across the veto: the held bank index (600 ps of trees and wires before its
  decoders), the undo's data select (400 ps to its 1,400 multiplexers), the threshold (a flop placed
  150 um west of its 640 compares, 530 ps before the first gate).
* The reset as data: the stream count's next state has the reset first, so the reset's 400 ps tree
  leads every schedule copy. In the flow's constraints ``scan_mode`` is free and reaches the reset
  through its multiplexer, so those paths start at that pin; in sign-off's ``func`` mode the same
  paths start at the synchronizer.
* Logic depth: the hard-bit queue's push placement (600 ps from ``pending_tail`` to the slot
  overlay, then the row address), the V2 decision chain into the reversal's check columns.

Changes (branches, each invisible at the pins, each passing the twelve bench runs):

* c0144ee (branch v2regs): the held batch's bank positions and group masks registered at V1; the push
  data from flops, with T's positions joined at u + 3 by OR gates under flags of their destinations.
* 41b6d8e (branch rstlate, on c0144ee): the schedule's next state before the reset, the reset applied
  at every copy.
* 3971040 (rstlate): T's check columns per position from the held registers, selected by the
  admitted reversal; an assertion that a batch admits at most one reversal.
* d7c4e0a and fbef9e6 (branch thrcopy, on 3971040): the threshold's last stage copied per flag bank
  in modules of their own; the correction queues place their pushes in the push's own cycle.

The specification lists each under "RTL freeze" with its reason.

Synthesis (eight threads for R26 and R28, four for R27), cell area and the outline that outline.tcl
derives for 52%:

============  ======================  ==========  =======================  ===========================
run           RTL                     cell area   flops (as SDFHx1)        derived die, utilization
============  ======================  ==========  =======================  ===========================
R24, R25      d0f025a (main)          31,994 um2  22,168                   356.94 x 178.47, 51.92%
R26           c0144ee                 32,488 um2  23,471                   361.80 x 180.90, 52.09%
R27           41b6d8e                 32,244 um2  23,471                   359.64 x 179.82, 52.05%
R28           fbef9e6                 32,541 um2  24,862                   363.42 x 181.71, 52.06%
============  ======================  ==========  =======================  ===========================

R26 on main's outline would stand at 52.81%, outside 52 +/- 0.5%. The reset change takes 244 um2
of cells out (R27 against R26); the landing registers add 1,391 flops (R28 against R27). R26 was
stopped after its floorplan to give the machine to R27 and R28.

Placement
---------

R27 (41b6d8e, four threads) and R28 (fbef9e6, eight threads) ran the flow of main from their own
synthesis, each on the outline derived for it (floorplan with ``DIE_AREA`` and ``CORE_AREA`` empty,
so that outline.tcl sets them). R27's synthesis read the RTL before 3971040, so R27 has neither the
per-position check columns nor anything after them. Before the placement repair, against main's
R25 (d0f025a on its own outline), worst slack per group in ps (summary reports on the detailed
placement, placement parasitics; the same grouping as above):

=====================================  ========  ========  ========
group                                  R25       R27       R28
=====================================  ========  ========  ========
WNS                                    -946      -919      -972
TNS                                    -3,458    -2,872    -3,103 ns
endpoints short                        9,182     7,849     12,109
hard-bit macro address                 -946      -919      -729
ingress build word                     -918      -908      -946
reversal check columns                 -889      -862      -554
count flags                            -788      -607      -615
dirty flags                            -678      -571      -551
trusted flags                          -535      -580      -533
held decisions                         -621      -466      -814
hard-bit queue counts                  -765      -684      -798
state queue counts                     -845      -560      -643
schedule copies (columns, selects)     -619      -708      -487
priority read                          -688      -640      -941
=====================================  ========  ========  ========

Each change moves the groups it was made for: the flags and the state queue counts gain 100 to 285
ps once the held bank index and the undo select are gone, the hard-bit macro address 190 ps with the
early landing, and the reversal's columns 310 ps with the per-position tables. The worst endpoints
move elsewhere:

* The ingress build word and the ingress's held-update registers now start at the state queues'
  ``pending_tail``: the push placement of the state queues, which cannot be found in the push's
  cycle because an undo's state pushes 5 and 6 are valid only with T's word (-908 ps in R27).
* The schedule copies start at the stream count, whose increment and the upper flips' macro table
  now lead them (-708 ps in R27), and no longer at the reset.
* In R28 the V1 group masks' registers (188 endpoints, unnamed flops) were placed 180 um west of
  the V1 logic that feeds them, at x = 30 um, and the path from an engine's decision to them is
  -972 ps; the reversal start into the priority read is 300 ps worse than in R27, with the added
  column tables and their select on the admitted reversal beside the decision chain. Of the 4,260
  more endpoints short in R28, 1,792 are the ingress column buffers' mark registers, 787 more are V1
  group mask registers (875 against 88) and 705 are the correction queues' new candidate registers,
  whose inputs, the push valids from the veto, arrive later than the push's own cycle leaves room
  for. We have not measured how much of the first two is the spread of placement between netlists.

After the repair
----------------

R27's repair made its 3,000 moves (4,998 cells resized, 4,001 of them to SLVT, 664 buffers
inserted) and ended at -356.34 ps and -1,242.6 ns with 5,874 endpoints short, against -392.73 ps and
-1,474.4 ns for main's RTL before it (R25). That RTL (41b6d8e) is now main's, with its outline in
the flow configuration. Its placement is in doc/img/placement_r27.png. The groups after the repair
(summary report on the repaired database, placement parasitics), in ps:

=====================================  ========  =================================================
group                                  worst     startpoint of most worst paths
=====================================  ========  =================================================
hard-bit macro address                 -356      hard-bit queue ``pending_tail`` (push placement)
held decisions                         -345      an engine's decision flip positions
hard-bit queue counts                  -341      state macro read data (T's word)
state merge of the newest own update   -340      ``engine_read``
hard-bit queue cleared flags           -338      hard-bit queue ``pending_tail``
ingress build word                     -333      state queue ``pending_tail`` (push placement)
frozen flags                           -331      ``held_upper_reserve_fit``
state queue counts                     -330      state macro read data (T's word)
reversal check columns                 -326      ``veto/held`` through the decision chain
count, dirty and trusted flags         -322      ``held_effective`` through the decision chain
schedule copies                        -317      the stream count
=====================================  ========  =================================================

Of the 4,863 endpoints more than 100 ps short, 3,031 have their worst path from ``held_effective``
and 809 from the reserve fits, both through the flags' copy of the decision chain; the held bank
index, the undo select and the reset no longer start any. The repair again levels a dozen groups
within 40 ps, so each of them needs a change of its own before the worst slack moves much. Two of
them are bounded by the schedule rather than by the logic: T's word reaches the veto about 800 ps
into its cycle, and the correction and state queue counts that the undo's enables select follow it
in the same cycle.

R28's repair (eight threads) also made its 3,000 moves and ended at -454.41 ps and -1,916.3 ns with
8,813 endpoints short, 98 ps worse than R27: it spent its moves on the V1 group mask registers that
R28's placement put 180 um west of their logic (``veto/_151491_`` and its neighbours at the 3,000th
move). The branch thrcopy stays off main. Its three changes each gained on their own groups before
the repair; they would need a placement that keeps the mask registers beside the V1 logic, or to be
placed one at a time, to show what each is worth after it.

R29 placed branch qland (55d486f, on main's RTL): both the correction and the state queues place
their pushes in the push's own cycle, and an undo's pushes 5 and 6, valid only with T's word, move
the later pushes of their group a cycle after (update_queue ``LATE_PUSHES``; an assertion holds late
pushes to the last group and fails when push 0 is marked late). The bench passes its twelve runs,
nine of which fail with the late move left out; the mutant draw caught 27 of 30 and 19 of 20 with
the known survivors. Synthesis adds 1,648 flops to main's, and the outline script derives 361.260 x
180.630 um at 52.04%. With eight threads and its own outline it stands at -946.27 ps and -3,112.7
ns with 10,094 endpoints short before the placement repair, worst at the reversal's check columns,
against -919 ps, -2,872 ns and 7,849 for main (R27). Its groups and its repair were not measured
before these records were written; the branch stays off main.
