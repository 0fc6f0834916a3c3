R17 setup repair after placement
================================

Run R15 had no setup repair before routing: the placement stage only buffers for slew and load, and
the clock tree stage had its setup repair off, because the flow's own repair had no working bound on
this design. R17 asks how far sizing and buffering on the placed netlist go, and whether a bounded
repair can join the flow.

Start: R15's ``3_5_place_dp.odb`` (RTL of 6577931, 0.909 ns, SS corner, flow SDC with ``scan_en``
and ``scan_mode`` free, placement parasitics, ideal clocks), WNS -2,749 ps and 10,976 failing
endpoints as the resizer counts them.

Trials
------

======================================================  ==========  ==============================
repair                                                  time        result
======================================================  ==========  ==============================
ORFS ``3_6_place_repair_timing``: total slack of        40 min      stopped, no progress row
548 endpoints (5%), gate cloning on                                 after the first
``repair_timing -setup -repair_tns 0``                  3.5 min     WNS -1,746 ps after
``-skip_gate_cloning -max_iterations 300``                          legalization
the same with ``-max_iterations 3000``                  16 min      WNS -1,177 ps after
                                                                    legalization
the same as a hook after the placement stage's own      15 min      stopped, no progress row
legalization, in the same session                                   after the first (twice)
``make do-place-repair`` at af4d50a, both corners       44 min      WNS -1,169 ps, TNS -7,726 ns
loaded, 3,000 moves                                                 after legalization
======================================================  ==========  ==============================

The resizer's own lines at the end of the 3,000-move trial::

   final |      15 |    4727 |      438 |      0 |   232 |    +0.2% | -1162.206 | ...
   [INFO RSZ-0059] Removed 15 buffers.
   [INFO RSZ-0045] Inserted 438 buffers, 68 to split loads.
   [INFO RSZ-0051] Resized 4727 instances: 1203 up, 0 up match, 0 down, 3524 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Legalization with padding then cost 15 ps (WNS -1,177 ps, TNS -7,805 ns). Without ``-verbose`` the
resizer prints its table rows only now and then, so the runs that we stopped after their first row
may have been moving. In separate sessions that load the stage's database, 50 moves took about two
minutes with one corner or two and with either SDC, and 3,000 moves took 16 minutes with one corner.

The flow step took 44 minutes where the one-corner trial took 16, with a CI run sharing the machine.
Its result, ``3_6_place_repair.odb``, is the start of run R18.

By endpoint group (worst slack in ps and failing endpoints, report_checks on the legalized result of
the 3,000-move trial):

=======================================  ===============  ===============
group                                    before           after 3,000
=======================================  ===============  ===============
state and correction queues              -2,749 / 2,572   -1,177 / 2,565
veto flags, held decisions, reversal     -2,474 / 4,311   -1,170 / 4,251
ingress held-update port                 -1,097 / 93      -744 / 93
state bank merge of engine reads         -840 / 85        -453 / 85
state bank read address                  -572 / 75        -332 / 75
other state bank port registers          -833 / 230       -512 / 230
hard-bit macro read-modify-write         -394 / 432       -396 / 432
ingress column buffers                   -324 / 5,430     -327 / 5,445
engines                                  -165 / 160       -167 / 128
=======================================  ===============  ===============

A repair of total slack (``-repair_tns 100``, gate cloning off) from the 3,000-move result made 2,060
more moves in 25 minutes and was stopped. It still worked on the worst endpoints' cones: WNS
went from -1,177 to between -1,070 and -1,086 ps, TNS from -7,805 to -7,266 ns before legalization,
and 10,925 endpoints still failed, as at its start.

Diagnosis
---------

The worst path of R15's placement ran through ten nets of fanout 20 to 32 driven by ``BUFx2`` and
``AND4x1`` at slews of 200 to 330 ps. Sizing and Vt swaps take most of that back, and the repair
stops gaining once every group on the veto's V2 chain stands at the same slack: the veto, queue and
flag groups all end within 30 ps of -1,170 ps. What is left there is logic depth. After the repair
the worst path still passes 48 cells, about 2,000 ps in the veto unit (queue occupancy, the fits of
four positions in turn, the accept and the push enables) and 650 ps in the queue's slot choice and
entry multiplexers. Repair on the worst endpoint alone leaves the groups off the chain where they
were, such as the ingress column buffers, which a repair of total slack would reach. The worst paths
into the ingress held-update port (-744 ps), the state bank merge (-453 ps) and the read address
(-332 ps) all start at a state queue's ``head_index`` and pass two or three ``BUFx2`` with fanouts
of 16 to 32 (about 100 ps each) before the head entry is selected. A one-hot or replicated head
index would shorten them.

The same 3,000-move trial on R16's detailed placement of the veto restructure (merge 3c115a3, its own
outline of 349.92 x 174.96 um, not the frozen one) went from -2,268 to -819 ps after legalization
(TNS -5,540 ns). There the groups stand closer together, and the worst path runs from the reversal's
priority bank register through the selection of the state bank's read word (about 600 ps of
buffers), the undo list and the correction queue of hard-bit bank 0:

=======================================  ===============  ===============
group                                    main, repaired   veto, repaired
=======================================  ===============  ===============
state and correction queues              -1,177 / 2,565   -819 / 2,514
veto flags, held decisions, reversal     -1,170 / 4,251   -817 / 4,797
ingress held-update port                 -744 / 93        -799 / 93
state bank read address                  -332 / 75        -717 / 168
state bank merge of engine reads         -453 / 85        -678 / 85
other state bank port registers          -512 / 230       -553 / 230
hard-bit macro read-modify-write         -396 / 432       -502 / 452
ingress column buffers                   -327 / 5,445     -456 / 6,927
=======================================  ===============  ===============

Fix
---

``flow/place_repair.tcl`` runs the 3,000-move repair as a step of its own after the placement stage
(``make do-place-repair``, part of ``make place``), from ``3_5_place_dp.odb`` in a session of its own,
and its result replaces ``3_place.odb``. ``post_cts.tcl`` runs the same repair for 1,500 moves after
the tree. Placement repair cannot close the remaining 1.2 ns. By our reading of the path, the V2 chain must
lose about half its depth, which takes both the restructure of R12 and R16 (the fits found in V1 for
every outcome of the earlier positions, 480 ps better after placement) and a push stage after V2, so
that the queue slot choice has a cycle of its own. Neither has been tried on this RTL yet. A push
stage would change the schedule that the reference model follows:

* Updates would enter their queues at R+11, an odd cycle, after that cycle's drains, so they could
  first drain two cycles later, and the reversal's updates would land at u+3.
* The lead S is tight today (266 <= 258 + S with S = 8, specification "Lead S"). One more cycle
  needs S = 9, and the even and odd slots make that S = 10. The latency does not depend on S.
* During the push cycle the held V1 registers still hold the batch, so the push stage needs only
  the registered outcomes of V2.
