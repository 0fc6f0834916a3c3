Runs
====

One row per run that decided something. Slack is at the SS corner in mode ``func`` with the flow's SDC
(``scan_en`` and ``scan_mode`` free), in ps. Area is standard-cell area without macros, in um2. A dash
means the stage did not produce the figure.

=====  ==========================  =======  ============  ======  ===========  ======  ========  ======  ======
run    what                        commit   stage         WNS     TNS          hold    overflow  DRC     area
=====  ==========================  =======  ============  ======  ===========  ======  ========  ======  ======
R01    first synthesis, 2 cores    bd3b3bc  synthesis     .       .            .       .         .       24,847
R02    first synthesis, 1 core     8096598  synthesis     .       .            .       .         .       23,613
R03    first placement, 2 cores    bd3b3bc  detail place  -2,355  -19,516 ns   .       .         .       24,767
R04    synthesis, 1 core           f7eec49  synthesis     .       .            .       .         .       23,116
R05    synthesis, 2 cores          f7eec49  synthesis     .       .            .       .         .       24,005
R06    CI flow, 1 core             f7eec49  floorplan     .       .            .       .         .       23,166
R07    placement, 1 core           f7eec49  detail place  -2,462  -14,974 ns   .       .         .       24,786
R08    CI run, 1 core              dba5f88  global place  .       .            .       0.195     .       22,999
R09    placement, path classes     73cf5e3  detail place  -2,427  -12,894 ns   .       0.100     .       24,527
R10    CI placement mode           73cf5e3  global place  .       .            .       0.100     .       .
R11    registered schedule         dcefa3d  detail place  -2,690  -14,904 ns   .       0.100     .       24,521
R12    veto restructure (branch)   cd23a11  synthesis     -482    .            .       .         .       .
R13    CI run, scan ports          7563876  global place  .       .            .       0.099     .       22,987
R14    first full pass, 1 core     73cf5e3  global route  -2,609  -19,655 ns   -7.5    0         .       .
R15    full pass, whole sign-off   ac3292e  sign-off      -2,953  -17,320 ns   -11.0   0         891     25,974
R16    veto restructure on main    3c115a3  detail place  -2,268  -8,955 ns    .       .         .       .
R17    setup repair, placement     af4d50a  place repair  -1,169  -7,726 ns    .       .         .       .
R18    tree, routing, sign-off     a9eb133  sign-off      -1,401  -9,171 ns    -7.3    0         61      25,867
R19    timing changes in the RTL   7f0ce0e  place repair  -621    -3,454 ns    .       .         .       25,952
R20    tree and global route       5e5f1cc  global route  -822    -9,519 ns    -12.4   0         .       .
R21    buffer trees, placement     338e803  place repair  -420    -1,609 ns    .       .         .       25,952
R21    trees, timing-driven GP     338e803  place repair  -404    -1,513 ns    .       .         .       25,952
R21    buffer trees, global route  338e803  global route  -563    -3,398 ns    -10.0   0         .       .
R22    queue heads (branch)        7f2b517  place repair  -498    -2,113 ns    .       .         .       .
R23    flow as committed           4352132  place repair  -404    -1,513 ns    .       .         .       25,952
R24    schedule copies in veto     9233202  place resize  -953    -3,933 ns    .       .         .       26,232
R24    second decision chain       d0f025a  place resize  -944    -3,508 ns    .       .         .       26,255
R24    second decision chain       d0f025a  place repair  -443    -1,675 ns    .       .         .       26,255
R25    main, own outline           583b79a  place resize  -946    -3,378 ns    .       .         .       26,255
R25    main, own outline           583b79a  place repair  -393    -1,474 ns    .       .         .       26,255
R26    V2 registers (branch)       c0144ee  synthesis     .       .            .       .         .       26,804
R27    reset at the copies         41b6d8e  place resize  -919    -2,872 ns    .       .         .       26,583
R27    reset at the copies         41b6d8e  place repair  -356    -1,243 ns    .       .         .       26,583
R28    landing, thresholds         fbef9e6  place resize  -972    -3,103 ns    .       .         .       26,937
R28    landing, thresholds         fbef9e6  place repair  -454    -1,916 ns    .       .         .       26,937
R29    both queues' landing        55d486f  place resize  -946    -3,113 ns    .       .         .       26,724
R29    both queues' landing        55d486f  place repair  -320    -1,250 ns    .       .         .       26,724
R27c   R27's repair run again      41b6d8e  place repair  -355    -813 ns      .       .         .       26,583
R30    ABC map script              f6f1c7f  place resize  -1,202  -4,423 ns    .       .         .       27,492
R31    landing, ABC map            f58e54c  place resize  -1,056  -3,446 ns    .       .         .       27,735
R32    carry select, ABC map       9725f01  place resize  -831    -2,530 ns    .       .         .       27,941
R33    net weights up to 5         c355063  place resize  -919    -2,872 ns    .       .         .       26,583
R34    trees cut at the middle     9613e33  place resize  -924    -2,866 ns    .       .         .       26,583
R34    trees cut at the middle     9613e33  place repair  -349    -1,177 ns    .       .         .       26,583
R35    main's RTL and flow         0ee46e9  place resize  -798    -2,041 ns    .       .         .       26,811
R35    main's RTL and flow         0ee46e9  place repair  -262    -944 ns      .       .         .       26,811
R36    R35 rebuilt, new machine    0043560  place resize  -798    -2,041 ns    .       .         .       26,811
R36    R35 rebuilt, new machine    0043560  place repair  -262    -944 ns      .       .         .       26,811
R37    placement density 0.70      0043560  place resize  -781    -1,879 ns    .       .         .       26,811
R37    placement density 0.70      0043560  place repair  -296    -1,060 ns    .       .         .       26,811
R38    main rebuilt, new machine   3c2e8da  place resize  -798    -2,041 ns    .       .         .       26,811
R38    main rebuilt, new machine   3c2e8da  place repair  -262    -944 ns      .       .         .       26,811
R39    repair phases, C            68fa9e1  place repair  -262    -802 ns      .       .         .       26,811
R40    no routability passes       68fa9e1  place resize  -778    -2,317 ns    .       .         .       26,811
R40    no routability passes       68fa9e1  place repair  -282    -1,236 ns    .       .         .       26,811
R41    second repair pass, F       68fa9e1  place repair  -245    -523 ns      .       .         .       26,811
R41    third repair pass, E        68fa9e1  place repair  -245    -329 ns      .       .         .       26,811
R42    repair in passes            68fa9e1  place repair  -245    -329 ns      .       .         .       26,811
R43    R42 through tree, routes    68fa9e1  clock tree    -322    -579 ns      -3.4    .         .       26,811
R43    R42 through tree, routes    68fa9e1  global route  .       .            -33.9   0         .       26,811
R44    queue counts and head       4234408  place resize  -757    -2,210 ns    .       .         .       27,057
R44    queue counts and head       4234408  place repair  -258    .            .       .         .       27,057
R45    R44 and bank flip copies    a7e1b3c  place resize  -886    -1,915 ns    .       .         .       27,550
R45    R44 and bank flip copies    a7e1b3c  place repair  -114    -96 ns       .       .         .       27,550
R46    R45 and three registers     549d126  place resize  -715    -1,906 ns    .       .         .       27,543
R46    R45 and three registers     549d126  place repair  -104    -44 ns       .       .         .       27,543
R47    bank selects                44bf68d  floorplan     .       .            .       .         .       .
R48    R47, overlays, strobes      15dd517  place resize  -851    -1,772 ns    .       .         .       .
R49    bank selects, strobes       21a9f1d  place resize  -677    -1,535 ns    .       .         .       27,454
R49    bank selects, strobes       21a9f1d  place repair  -69     -13 ns       .       .         .       27,454
R50    R49 and head arrival        4231c89  place resize  -757    -1,672 ns    .       .         .       27,705
R50    R49 and head arrival        4231c89  place repair  -123    -49 ns       .       .         .       27,705
R51    R49 at eight threads        21a9f1d  place repair  -69     -13 ns       .       .         .       27,454
R52    fixed outline, old grid     47c2287  place resize  -740    .            .       .         .       27,534
R52    fixed outline, old grid     47c2287  place repair  -52     -14 ns       .       .         .       27,534
R52    R52 through the tree        47c2287  clock tree    -191    -260 ns      9.1     .         .       .
R53    fixed outline, M9 straps    d794a9a  place resize  -737    .            .       .         .       27,534
R53    fixed outline, M9 straps    d794a9a  place repair  -65     -39 ns       .       .         .       27,534
R53    R53 through the tree        d794a9a  clock tree    -177    -327 ns      9.4     .         .       .
R53    R53 on global routes        d794a9a  global route  -307    -438 ns      3.7     0         .       .
R54    R53, repair on global rts   867b5da  global route  -163    -377 ns      10.0    0         .       .
R54    R54 routed in detail        867b5da  detail route  .       .            .       .         44,443  .
R55    R53, M2 and M3 derated      a595fdc  global route  -198    -566 ns      8.8     0         .       .
R55    R55 routed in detail        a595fdc  detail route  .       .            .       .         29,883  .
R56    R55's routes, seven iters   ca2f5d6  detail route  .       .            .       .         23      .
R56    R56 finished, sign-off      ca2f5d6  sign-off      -301    -850 ns      -7.1    0         22      31,908
R57    grid repair, line ends      30aeae9  place repair  -65     -39 ns       .       .         .       .
R57    R57 through the tree        30aeae9  clock tree    -177    -327 ns      9.4     .         .       .
R57    R57 on global routes        30aeae9  global route  -198    -566 ns      8.8     0         .       .
R57    R57 routed, twelve iters    30aeae9  detail route  .       .            .       .         0       .
R57    R57 finished, flow report   30aeae9  final         -307    -864 ns      -15.0   .         .       32,111
R57    R57 drc, routing, lvs       a29c187  sign-off      .       .            .       .         73,963  .
=====  ==========================  =======  ============  ======  ===========  ======  ========  ======  ======

R57 ran the flow of 30aeae9 from synthesis, its placement from a floorplan built before the grid repair, which was then run on the placed database (the run record); its global-route row is after the setup repair on global routes, its detailed routing with the line-end rules ran from those global routes at fourteen threads, and its final row has the flow's own report (hold at the flow's corners, standard-cell area from the design area less the macros). Its sign-off row is sign-off's drc, routing, lvs, antenna and grid checks on the checkout of a29c187: the DRC figure is the project's own deck's markers on the whole die, all of them M1 gaps at short edges, with no marker of the kit's deck in two draws of 116 windows; routing and lvs passed. R56 ran detailed routing, fill and finishing at fourteen threads from R55's global routes with the flow of ca2f5d6, which has R55's layer adjustments; its first DRC figure is the router's count after its last iteration, and its sign-off row has sign-off's figures (setup at SS, hold at FF, judged DRC markers, final standard-cell area). R55 ran the working tree of a595fdc with the layer adjustments of its record in the global-route
hook, from R53's clock tree, at twelve threads, and its detailed routing was stopped after its third
iteration. R54 ran the setup repair on global routes at six threads from R53's global routes, and its detailed
routing at twelve threads, stopped after its third iteration (its DRC column counts the router's
violations then). R47 stopped at the floorplan's setup check (90 unconstrained endpoints); R48 was stopped in its first
repair pass, on 53.79% of the fixed outline; R49 ran at seven threads and R50 and R51 at eight; R51 repeated R49 pass for pass. R44 was stopped in its second repair pass, and its repair row is the first pass; R45 ran at seven
threads. R39, R41 and R42 start from R38's detailed placement, R43 from R42's, R40 from its floorplan at six
threads. R39 to R41 ran the working tree that became 68fa9e1; R41's variants D and E let gate
cloning on through a setting that was not kept, and D equals F. R27c ran the placement repair again
on R27's repaired database. R33 and R34 started from R27's floorplan and global placement, with the
RTL of 41b6d8e, and R33's global placement came out identical to R27's. R31 and R32 were synthesized
with ABC's map script, so only their difference counts. R01 to R03 ran on the working tree after the
commit named, with the edits of that hour. R24's rows are on the outline of 7f0ce0e, and R25's on
its own outline; the place resize rows are before the placement repair. R21 ran the flow of 338e803
on the RTL of 7f0ce0e from R19's global placement, and its area is R19's. R19's row is its last
trial, and its area is the outline script's count at the floorplan. R17 started from R15's detailed
placement (RTL of 6577931) with the flow of af4d50a, and R18 from R17's result. R18's figures are
its whole sign-off run's (setup at SS, hold at FF, judged DRC markers, final standard-cell area); at
global routing it had -1,369 ps and -12,862 ns, and the detailed router ended with no violation.
Area is standard-cell area without the macros' own 5,504 um2 of Liberty area (their placed outlines
take 5,618 um2). At floorplan and later the area is the outline script's, with synthesis buffers
removed and every flop counted as SDFHx1. R15's figures are the sign-off run's (setup at SS, hold at
FF, routed parasitics), its DRC count is the detailed router's, and its area is the final
standard-cell area without fill.

Records:

* ``r01_first_synthesis.rst``: R01, R02, R04 and R05, cell counts and the choice of NUM_CORES.
* ``r03_first_placement.rst``: R03, the first placement of the full design.
* ``r06_ci_floorplan.rst``: R06, the CI flow stopped at the floorplan check.
* ``r07_placement_one_core.rst``: R07, placement of the one-core design, the layout picture.
* ``r08_ci_run.rst``: R08, the CI run on a clean clone and the early run's port budgets in shift.
* ``r09_placement_path_classes.rst``: R09, the failing endpoints after placement grouped by cause.
* ``r10_ci_placement_mode.rst``: R10, CI's global placement without the timing-driven passes.
* ``r11_registered_schedule.rst``: R11, placement with the schedule strobes registered.
* ``r12_veto_restructure.rst``: R12, the veto restructure, its timing and the mutant draw that keeps
  it off main.
* ``r13_ci_run_scan_ports.rst``: R13, the CI run with stitched chains, the scan ports' budgets, and
  the own checks on its results.
* ``r14_first_full_pass.rst``: R14, the first pass through the clock tree, global and detailed routing.
* ``r15_full_pass.rst``: R15, the frozen RTL through routing and the GDS, and the whole sign-off run.
* ``r16_veto_restructure_on_main.rst``: R16, the veto restructure merged into main's RTL, its timing
  and the mutant draw that keeps it off main.
* ``r17_placement_repair.rst``: R17, bounded setup repair after placement, the trials that led to
  it and what it leaves.
* ``r18_backend_after_repair.rst``: R18, R17's placement through the clock tree and routing, and
  its whole sign-off run.
* ``r19_timing_restructure.rst``: R19, timing changes inside the RTL after the freeze, tried one
  after another through placement and the repair, and the mutant draws they brought.
* ``r20_tree_and_global_route.rst``: R20, R19's placement through the clock tree and global routing.
* ``r21_buffer_trees.rst``: R21, buffer trees by location on the high-fanout nets, through placement,
  the clock tree and global routing, and the trials that were not kept.
* ``r22_queue_heads_and_flag_writes.rst``: R22, the queue heads and the delayed flag writes, each on a
  branch of its own, with their synthesis and placement figures and mutant draws; neither is on main.
* ``r23_committed_flow_new_machine.rst``: R23, the committed flow from synthesis through the placement
  repair on a new machine, its paths and the placement picture.
* ``r24_schedule_copies_and_decision_copies.rst``: R24, the veto's schedule copies and its second
  decision chain, at synthesis and before the placement repair, and the checks on that RTL.
* ``r26_registers_after_the_repair.rst``: R26 to R28, the endpoints that the placement repair of
  main's RTL leaves, grouped by startpoint, and the register changes made against them, through
  synthesis, placement and the repair.
* ``r30_placement_loss_and_flow_trials.rst``: R29 after the repair, R27c, the loss between synthesis
  and placement, R30 to R34 (ABC's map script, net weights, buffer trees cut at the middle, the
  decision chain by carry select) and R35.
* ``r36_rebuild_and_density.rst``: R36, R35 rebuilt on a new machine with equal figures, the
  endpoint groups that the placement repair leaves, and R37, a placement density of 0.70.
* ``r38_repair_passes.rst``: R38, main rebuilt again with equal figures; R39, the repair's phases
  (one of them stops the tool); R40, global placement without the routability passes; R41 and R42,
  the repair run in passes, and the endpoint groups and worst paths that it leaves; R43, R42 through
  the clock tree and global routing.
* ``r44_queue_counts_and_flip_copies.rst``: R44 to R46, the queue counts for every combination of
  enables, the correction queues' head from the slots, the bank copies of the engines' flips and
  three registers after them, through synthesis and the placement repair, with the test that tells
  the new drain rule from the old one.
* ``r47_bank_selects_and_head_arrival.rst``: R47 to R50, the veto's bank copies of the group
  selects, copies of the odd-cycle strobe and of the undo stage, three overlays in every queue (kept
  in history only) and a head-arrival select (taken out again), through the placement repair.
* ``r52_frozen_outline.rst``: R52 and R53, the RTL of main on the outline fixed at the RTL freeze
  with the grid of before and with two more M9 straps of each net, through the placement repair,
  R52 also through the clock tree, and our own static drop analysis of both grids.
* ``r54_repair_on_global_routes.rst``: R54, R53 with the setup repair on global routes, and its
  detailed routing; R55, global routing with M2 and M3 kept freer, and its detailed routing.
