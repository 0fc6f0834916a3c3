R54: setup repair on global routes, detailed routing and sign-off
=================================================================

Every timing figure here is from OpenSTA on the run's database with the flow's constraints, at the SS
corner in mode ``func``, in ps unless it says ns, until the sign-off section, whose figures are
sign-off's own.

Cause
-----

R53 (``r52_frozen_outline.rst``) reached global routing without overflow at -307.11 ps and
-437.9 ns, against -176.95 ps and -326.9 ns after the tree on placement parasitics. Its worst paths
on global routes are long logic chains of the veto unit whose nets lose 50 to 80 ps each in wire
delay with input slews of 160 to 240 ps, for example from a threshold-bank copy through a fanout
tree into a held decision (-307.1 ps), from a held decision into a flag count (-241.5 ps) and from a
state bank's read data into a flag bank's dirty flag (-245.1 ps). The flow ran no setup repair after
the tree: it is off in the tree stage (``SETUP_REPAIR``, run R18) and in the global-route stage
(``SKIP_INCREMENTAL_REPAIR``), since neither has a bound on its moves.

R53's detailed routing was started on its global routes (eight threads) and stopped after 42
minutes, at 80% of the first iteration with 95,471 violations, for the repair below.

Setup repair on global routes
-----------------------------

A trial on R53's ``5_1_grt.odb`` (six threads, OpenROAD's ``repair_timing -setup -repair_tns 0
-skip_gate_cloning``, global-route parasitics, incremental global routing) went from -307.11 ps to
-153.78 ps in 248 moves (151 resized cells, 62 buffers, 37 pin swaps), with a hard-bit queue's
pending enable then the worst endpoint. It then printed nothing more for 23 minutes and was stopped.

The flow now has the repair as a step of its own after the global-route stage (``grt_repair.tcl``,
``make do-grt-repair``, 867b5da): bounded at 240 moves, then hold repair with the tree stage's
margin and cap, legalization with padding and incremental global routing. R54 is that step on
R53's ``5_1_grt.odb`` (six threads, 262 s of repair):

==========================================  ==================  ==================
figure                                      R53 global routes   R54 after the step
==========================================  ==================  ==================
worst setup slack                           -307.11 ps          -163.36 ps
total negative slack                        -437.9 ns           -376.7 ns
worst hold slack (flow's report)            +3.68 ps            +10.00 ps
hold buffers added                          .                   30
slew misses (flow's count)                  115                 104
largest move in legalization                .                   5.2 um
==========================================  ==================  ==================

The worst groups on R54's global routes (OpenSTA, ``scan_en`` and ``scan_mode`` at 0; worst slack in
ps and failing endpoints among the 3,000 worst, all failing):

=========================================================  ==============  ==============
group                                                      R53             R54
=========================================================  ==============  ==============
hard-bit queues' pending enables                           -181.5 / 12     -163.4 / 12
hard-bit queues' count-enable copies                       -179.0 / 11     -160.9 / 12
veto held decisions                                        -307.1 / 40     -156.0 / 37
veto held-decision fits                                    -162.0 / 34     -149.0 / 30
veto flag banks' dirty flags                               -245.1 / 631    -145.0 / 619
veto flag banks' frozen flags                              -227.4 / 627    -143.9 / 608
veto flag counts                                           -241.5 / 1,278  -143.8 / 1,355
ingress syndrome clock gates (enable)                      -156.5 / 2      -142.1 / 2
ingress build word                                         -133.4 / 17     -133.4 / 17
veto flag banks' trusted flags                             -202.9 / 181    -105.4 / 122
=========================================================  ==============  ==============

The repair works on one endpoint at a time, so the groups behind the worst were raised by the moves
they share with it: the flag groups by about 100 ps, the hard-bit queues and the ingress groups by
less than 20 ps.

Detailed routing
----------------

R54's detailed routing (``make do-5_2_route`` in the flow's variables, twelve threads, started at
once after the step) counted, by iteration:

==========  ==========  =========  ===========================================================
iteration   violations  minutes    largest kinds
==========  ==========  =========  ===========================================================
0           154,709     34         shorts on M2 (12,617) and M3 (12,694), M6 spacing (10,008)
1           48,462      44         M2 end-of-line keep-out (12,099), M3 shorts (8,327), M6
                                   spacing (4,556), M3 spacing (3,869)
2           44,443      34         M2 end-of-line keep-out (11,052), M3 shorts (7,778), M6
                                   spacing (3,529), M3 spacing (3,521)
==========  ==========  =========  ===========================================================

R18, on the larger outline of the RTL freeze, had 19,709 violations after its first iteration and
950 after its second. Peak memory was 36.7 GB. At 8% fewer violations an iteration the router would
have needed many hours, so it was stopped after the third iteration (iteration 2). Of the 44,443
violations, 32,117 are on M2 and M3 (16,934 and 15,183, their vias aside), where
global routing had used 57% and 59% of the tracks it counts, against 42% on M4, 34% on M5, 25% on
M6 and 8% on M7.

Clock gates in R53's tree
-------------------------

On R53's ``4_1_cts.odb`` with placement parasitics, the 13,875 registers behind no clock gate have a
mean clock arrival of 412.7 ps. The registers behind each of the 13 clk gates arrive on average 1.7
to 40.9 ps before that, so the tree balanced the gated branches, but the gates' own clock pins arrive
at 207.5 to 262.9 ps, 150 to 205 ps before the registers that drive their enables. That time is lost
on every enable path into a gate; on R54's global routes the ingress syndrome gates' enables are at
-142.1 ps. (The two hclk gates were measured against the same clk mean and are left out here.)

R55: global routing with M2 and M3 kept freer
---------------------------------------------

Cause: R54's detailed routing left most of its violations on M2 and M3 (above), where the global
router had used 57% and 59% of the tracks it counts, while M5 to M7 stood at 8% to 34%. The
platform derates every layer's tracks by 0.25 for the global router. R55 is R53's clock-tree
database through global routing with the derating set per layer in the global-route hook (the
working tree of a595fdc with these lines added to ``global_route.tcl``)::

   set_global_routing_layer_adjustment M2 0.45
   set_global_routing_layer_adjustment M3 0.40
   set_global_routing_layer_adjustment M4 0.25
   set_global_routing_layer_adjustment M5-M7 0.15

then the flow's repairs on global routes and the setup repair step (``make do-grt-repair``, six
threads), all as in R54; the global-route stage ran at twelve threads with the CI run of 452bfeb
beside it.

==========================================  ==================  ==================
figure                                      R53 / R54           R55
==========================================  ==================  ==================
M2 tracks counted, used                     1,286,194, 56.7%    914,916, 61.1%
M3 tracks counted, used                     1,770,747, 59.2%    1,354,879, 63.7%
demand on M2, M3                            728,775, 1,047,439  559,424, 863,238
demand on M4, M5, M6, M7                    582,281, 466,108,   677,830, 655,263,
                                            267,655, 57,711     342,797, 103,802
overflow                                    0 after 10 extra    0 after 23 extra
                                            iterations          iterations
global-route wire                           2.29 m              2.34 m
after the global-route stage                -307.11 ps,         -327.93 ps,
                                            -437.9 ns           -631.7 ns
after the setup repair step                 -163.36 ps,         -197.76 ps,
                                            -376.7 ns           -565.5 ns
worst hold after the step                   +10.00 ps           +8.81 ps
==========================================  ==================  ==================

Moving about a fifth of the M2 and M3 wire up cost every group 30 to 45 ps and the total 190 ns
(OpenSTA on the repaired databases, same groups as above): the hard-bit queues' pending enables
-197.8 ps, the veto's flag counts -190.4 ps on 1,705 endpoints, its held decisions -189.3 ps and
its flag banks' trusted, dirty and frozen flags -182.1, -179.3 and -176.3 ps. The via stacks that
the moved wires need to reach their pins are a likely cause; it was not checked path by path.

R55's detailed routing (twelve threads, as R54's) against R54's, violations by iteration and on the
layers that carry most of them:

==========================  ==================  ==================
figure                      R54                 R55
==========================  ==================  ==================
iteration 0                 154,709 (34 min)    122,712 (21 min)
  on M2                     82,342              62,649
  on M3                     40,591              24,215
  on M6                     11,735              15,861
iteration 1                 48,462 (44 min)     33,015 (23 min)
  on M2                     18,860              12,303
  on M3                     16,646              8,597
  on M6                     4,928               5,967
iteration 2                 44,443 (34 min)     29,883 (21 min)
==========================  ==================  ==================

R55's routing was stopped after its third iteration (iteration 2), 9% down on the second. With M2
and M3 freer, the router's first two iterations took 44 minutes against 78 and left 32% fewer
violations, but M6 spacing grew with the wire that moved there, and setup was 35 ps worse
before routing. R18 on the larger outline had 950 violations after the same two iterations, so
neither run is near a routed design: the cells and macros fill 60.37% of the fixed core, against
the 52% that the outline was sized for.

R56 ran the same routing further (its own record): the fourth iteration left 2,281 violations and
the seventh 23, so R54 and R55 were stopped too soon and the conclusion above does not hold.
