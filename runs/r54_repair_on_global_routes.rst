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
0           154,709     about 28   shorts on M2 (12,617) and M3 (12,694), M6 spacing (10,008)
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
