R29 to R35: the repair's limit, the loss at placement, flow trials and the decision chain
=========================================================================================

Every figure here is from OpenSTA on the run's database with the flow's constraints, at the SS
corner in mode ``func``, with placement parasitics unless a row says synthesis. Groups are endpoints
grouped by name, each at its worst slack (``report_checks -format summary``). Slack is in ps.

R29 after the repair
--------------------

The placement repair of R29 (branch qland, both kinds of queue placing their pushes in the push's
own cycle) stopped by itself after 2,137 moves, before the cap of 3,000, at -320.13 ps and -1,250.3
ns with 7,967 endpoints short. R27, main's RTL before it, stands at -356.34 ps and -1,242.6 ns. The
branch is merged, with the outline that the script derives for it (361.260 x 180.630 um, 52.04%).

=====================================  ========  ========
group                                  R27       R29
=====================================  ========  ========
held decisions                         -345      -320
hard-bit queue counts                  -341      -319
hard-bit macro address                 -356      -308
frozen flags                           -331      -304
reversal check columns                 -326      -299
ingress build word                     -333      -298
count flags                            -322      -289
state merge of the newest own update   -340      -286
hard-bit queue cleared flags           -338      -274
schedule copies                        -317      -254
=====================================  ========  ========

The worst path of R29 starts at the threshold's one flop and takes 420 ps to reach a compare of the
flags 120 um away, before the held decision's own logic.

The repair's bound
------------------

The repair was run a second time on R27's repaired database (R27c, the same script from
``3_6_place_repair.odb``). It stopped after 82 moves with the worst slack unchanged (-356.34 to
-355.40 ps), while its last phase, mostly Vt swaps, took the total from -1,242.6 to -812.9 ns. The
cap of 3,000 moves is not what bounds the worst slack, and R29 stopped short of it.

Loss at placement
-----------------

For R27's RTL the same groups were timed on the synthesized netlist (ideal wires, flops not yet
swapped for scan flops), after placement, and after the repair:

=====================================  =========  =========  ============
group                                  synthesis  placement  after repair
=====================================  =========  =========  ============
hard-bit macro address                 -291       -919       -356
held decisions                         +201       -466       -345
hard-bit queue counts                  -111       -684       -341
state merge of the newest own update   +115       -515       -340
ingress build word                     -229       -908       -333
frozen flags                           +87        -593       -331
reversal check columns                 -41        -859       -326
count flags                            +113       -607       -322
schedule copies                        +256       -708       -317
=====================================  =========  =========  ============

Every group loses 600 to 960 ps between synthesis and placement, and the repair wins back 300 to 560.
The veto's groups meet the clock at synthesis. Read with the location of each cell, R29's repaired
worst paths into the veto travel 220 to 550 um of wire between endpoints that are 100 to 200 um
apart, and their steps of more than 40 um take 100 to 435 ps a path:

=======================================  =========  ===========  ==============  ================
endpoint                                 slack      wire travel  start to end    steps over 40 um
=======================================  =========  ===========  ==============  ================
``veto/held[97]``                        -320       502 um       142 um          5, 405 ps
``veto/flag_banks[0].bank_frozen[31]``   -304       320 um       200 um          2, 108 ps
``veto/reversal_upper_delta[8]``         -299       383 um       165 um          3, 140 ps
``stream_in/build_word[9]``              -298       480 um       124 um          4, 142 ps
``veto/count[622]``                      -289       549 um       105 um          6, 435 ps
=======================================  =========  ===========  ==============  ================

The veto has 9,203 um2 of cells (at 52% about 130 um square), and its flags, fits and decisions meet
the queues of all eight banks in each cycle, so its paths cross much of the die.

Flow trials
-----------

Three flow settings were tried against this loss, each on main's RTL against R27.

* ABC's mapping script (R30, ``ABC_AREA = 1``, which maps with ``map`` against the clock). Synthesis
  took 14 minutes against 25, with 2.1% more cell area and a die of 363.960 x 181.980 um. At
  synthesis the worst slack was -322 ps against -291, and after placement -1,202.1 ps and -4,423 ns
  against -919.3 ps and -2,872 ns, every group 200 to 470 ps worse. The repair was stopped and the
  setting is not taken.
* Net weights in timing-driven global placement up to 5 instead of 1.9 (R33, from R27's floorplan).
  Global placement wrote a database identical to R27's, byte for byte, so this OpenROAD does not
  change its result with ``-timing_driven_net_weight_max``. The run was stopped.
* Buffer trees cut at the middle of the loads' bounding box instead of at the median load, with a
  load alone in its group left on the net (R34, from R27's global placement). In R27 a median cut
  put a far load of the stream count's tree into a group whose buffer sat 160 um away from it, and
  the schedule copies' worst path travelled 988 um. Before the repair the schedule copies went from
  -708 to -473 ps and the held decisions from -466 to -432, the other groups moved by 30 ps or less,
  and the worst slack was -923.9 against -919.3 ps. After the repair (3,000 moves) R34 stands at
  -349.10 ps and -1,177.4 ns, against -356.34 ps and -1,242.6 ns for R27.

Decision chain by carry select
------------------------------

The V2 decision chain took about 590 ps of R27's repaired flag, count and reversal paths, most of
it in buffering each position's outcome to the tables of every later position. Branch chainsel
(e499f39) finds every result from the registers for each outcome of positions 0 and 1, lets
positions 2 and 3 select among those, and lets position 0's outcome select last. A SAT miter of the
new module against the old (Yosys ``miter -equiv``, ``sat -prove``, all 784 inputs free) found no
difference, and the same miter with two index terms of position 3 swapped found one. The bench
passes its twelve runs.

R31 (qland) and R32 (qland and chainsel) were both synthesized with ``ABC_AREA = 1`` before R30's
result was known, so only their difference counts. Before the repair, in ps:

=====================================  =======  =======
group                                  R31      R32
=====================================  =======  =======
reversal check columns                 -1,056   -827
ingress build word                     -863     -830
hard-bit macro address                 -854     -831
reversal read request                  -774     -554
count flags                            -661     -467
trusted flags                          -626     -439
dirty flags                            -622     -481
frozen flags                           -606     -467
state queue counts                     -788     -741
=====================================  =======  =======

Every group behind the chain gained 140 to 230 ps, and the others moved within the spread of
placement. The worst slack went from -1,055.5 to -831.0 ps. Both repairs were stopped.

R35: main's RTL and flow
------------------------

R35 is main with the queues' push placement (R29), the threshold's last stage copied per flag bank
(fb24572, from branch thrcopy), the decision chain by carry select (81131ac) and buffer trees cut
at the middle (4ab563b), with ORFS's own mapping script, eight threads and its own outline (361.800
x 180.900 um, 52.10%). Global placement ran 17 routability passes (R29 ran 21, R27 one), from a
weighted congestion of 1.12. Before the repair, in ps:

=====================================  =======  =======  =======
group                                  R27      R29      R35
=====================================  =======  =======  =======
hard-bit macro address                 -919     -717     -798
hard-bit queue counts                  -684     -753     -758
ingress build word                     -908     -680     -725
reversal check columns                 -862     -946     -639
held decisions                         -466     -674     -567
reversal read request                  -640     -790     -503
count flags                            -607     -675     -414
schedule copies                        -708     -547     -413
flags (trusted, frozen, dirty)         -593     -715     -401
=====================================  =======  =======  =======

The worst slack is -797.91 ps and the total -2,040.8 ns, against -946.27 ps and -3,112.7 ns for
R29 and -919.30 ps and -2,871.7 ns for R27. The groups behind the decision chain and the schedule
copies gain 130 to 310 ps on R29. The worst endpoints are now the hard-bit macro address and the
correction queues' counts, which follow T's word and the push placement.

The placement repair of R35 stopped by itself after 2,888 moves and ended at -261.52 ps and -943.8 ns
with 8,151 endpoints short, against -320.13 ps and -1,250.3 ns for R29 and -356.34 ps and -1,242.6
ns for R27. Its worst endpoint after the last phase is a held decision (``veto/held[100]``), with
the hard-bit queue counts next. The groups after the repair were not timed one by one before these
records were written.
