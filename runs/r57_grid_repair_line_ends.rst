R57: the grid repair and the line-end rules, from synthesis to the GDS
======================================================================

R57 is the RTL of main (cc73710) taken from synthesis to the GDS on the outline fixed at the RTL freeze
with the flow of 30aeae9, which adds the grid repair after pdngen (``flow/pdn_repair.tcl``) and the
M2 and M3 line-end rules before detailed routing (``flow/route_rules.tcl``) to the flow of R56. Its
purpose is a layout in which the whole-die layout check (``scripts/layout_rules.py``) and sign-off's
DRC can be read for the two faults that sign-off's sampled windows had not shown: V8 cuts outside
their M9 strap, and gaps at short edges.

Synthesis and the floorplan ran at eight threads, placement at twelve, and the clock tree, routing
and finishing at fourteen. The placement started from the floorplan of the flow before the grid
repair, since the repair was written while the placement ran; the committed repair script was then
run on the placed database (4 vias removed, 59 M8 straps lengthened). Placement does not read the M8,
V8 and M9 shapes. The supply wiring of the repaired placed database equals, shape for shape, that of
the floorplan that the committed flow builds (467,098 shapes of VDD and VSS compared, in a floorplan
run of its own).

Placement and clock tree
------------------------

Placement and the tree repeat R53's figures (the run record of R52 and R53): -736.56 ps after the
resizer, repair passes -122.63, -67.48, -65.31 and -65.39 ps, and after the tree -176.95 ps, -326.9 ns
and hold +9.35 ps (R53: -177 ps, -327 ns, +9.4 ps). The repair on global routes left 126 slew misses
and hold +5.65 ps; its hold pass took 1,771 s. The setup repair on global routes ended at -197.76 ps,
-565.5 ns and hold +8.81 ps, R55's figures, so detailed routing started from the same global routes
as R56's, and differs from R56 only in the line-end rules.

Detailed routing
----------------

Detailed routing ran from those global routes with the line-end rules set (FLW-0976: 25 DBU to any
shape and 31 DBU to another end, for M2 and M3 ends under 37 DBU). A first attempt was stopped at
60% of its second iteration at the end of a working session, with the global routes
(``5_1_grt.odb``) kept; the figures below are from the second attempt, which started again from that
database with the same flow (``make do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc`` at
fourteen threads, the machine otherwise idle). Its first iteration left the same 136,701 violations
as the first attempt's. The router's counts (``5_2_route.log``), beside R56's from the same global
routes without the line-end rules:

===================  ==========  =======  ============
iteration            violations  minutes  R56
===================  ==========  =======  ============
0                    136,701     26.0     122,712
1                    40,775      29.3     33,015
2                    37,254      27.6     29,883
3                    3,189       17.1     2,281
4                    425         6.1      203
5                    104         1.9      52
6                    56          0.9      23 (tiles)
7 (guides tiles)     38          0.9      .
8 (guides tiles)     38          0.8      .
9 (stubborn tiles)   1           11.9     .
10 (guides tiles)    1           0.1      .
11 (stubborn tiles)  0           0.5      .
===================  ==========  =======  ============

The router ended with no violation after its twelfth iteration. The step took 130 minutes (123 of
them in the router) and peaked at 43.5 GB. Wire length is 1.873 m (M2 0.260, M3 0.532, M4 0.464, M5
0.364, M6 0.187, M7 0.067 m) with 3.105 million vias, the same as R56's within 0.1%.
``check_antennas`` reported no violation.

Finishing
---------

Fill, finishing and the GDS (``make do-finish do-gds``) took 17 minutes. The flow's own final report
(OpenSTA on ``6_final.odb`` with OpenRCX parasitics) gave setup -306.59 ps and -863.5 ns, hold
-14.96 ps and -0.605 ns, 3,119 slew and three capacitance misses, and a design area of 37,729 um2
(R56: -300.80 ps, -849.7 ns, hold -8.96 ps, 3,012 slew misses, 37,729 um2). The cells are R56's; the
routes with the line-end rules cost about 6 ps at the worst setup endpoint. Sign-off's timing checks
were not run on R57.

Sign-off on the layout
----------------------

Sign-off was run on R57's results from the checkout of a29c187, whose drc also runs the project's
whole-die layout rules as a DRC script of its own (``decks.own``: ``scripts/layout_rules.py``), each
run with its own ``--out``: ``--only drc -j 8`` (26 minutes, 8.7 GB), ``--only drc -j 8 --seed 103``
(26 minutes) and ``--only routing,lvs,antenna,grid -j 8`` (45 minutes). The pending list then still
had R56's routing and lvs rows.

* drc, kit's deck: the GDS holds every wire, via, pin and cell of the database, and the deck's 258
  rules judged no marker in the 116 windows of either draw (of the die's 578; ``--seed 103`` draws
  other windows than the default). Markers in rules that stock blocks break too are not judged:
  110,472 in 20 rules and 118,981 in 18, among them 7,171 and 7,357 of the deck's own M1.S.2.
* drc, the project's own deck, on the whole die (the same in both runs): 26 rules ran, and three
  failed, all on M1.

==================================================  ===============================================
rule                                                R57's GDS
==================================================  ===============================================
V1.AUX.1 to V8.AUX.1, cuts inside both metals       0 outside (V8: 0 of 114,377; V1: 0 of 4,907,346)
M8.L.1 and M9.L.1, edges of 0.040 um or longer      0 of 164,780 and 0 of 1,556 shorter
M2.S.2 to M2.S.5, gaps at 2,412,784 short edges     0
M3.S.2 to M3.S.5, gaps at 1,840,298 short edges     0
M8.S.2, M8.S.3, M9.S.2, M9.S.3                      0
M1.S.2, tip to side, 0.025 um                       44,198 gaps, smallest 0.018 um
M1.S.3, tip to tip, 0.027 um                        0
M1.S.4, tip to tip, 0.031 um, both tips under 24    20,041 gaps, smallest 0.019 um
M1.S.5, tip to tip, 0.031 um, mixed tips            9,724 gaps, smallest 0.018 um
==================================================  ===============================================

* routing: pass (no open, short or rule violation among 237,642 signal nets; wire 1.8735 m);
  lvs: pass (no open or short among 237,644 nets, every port labelled, every n-well tapped);
  grid: pass; antenna: not applicable (the kit has no antenna rules). Routing and lvs failed only
  on their pending rows, which R56's faults had filled; those rows are gone.

The M1 gaps were sorted by a scratch KLayout script, not part of the project: of the 73,963 markers,
72,087 touch the M1 pad of a V1 via that the router put on a cell pin (804,725 such pads), none
touch the M1 supply rails, and the two of the other 1,876 that were looked at lie next to a pad,
between it and the cell's own M1. The pad is 0.018 x 0.022 um; on a pin bar 0.018 um tall it stands
out of the bar and leaves short edges close to the cell's other M1. The flow sets no M1 rule for the
router. On the platform's gcd example (routed at one thread from its global routes, not kept), an
M1 end-of-line rule with the M2 rule's values, added in a trial hook, left 26 of the 106 gaps that
the flow's rules left (19 of S.2, 7 of S.5), with no router violation; the one of the 26 that was
looked at is such a pad, 0.011 um out of a pin bar, 0.018 um from a leg of the same polygon. That
rule has not been tried on the slice.

Grid repair on the floorplan
----------------------------

The grid's two faults were measured with ``scripts/layout_rules.py`` on two floorplan databases of
main, each streamed with its supply wiring alone (a KLayout stream of the database's DEF, not part
of the flow): R57's own floorplan, built before the repair, and the floorplan that the flow of
30aeae9 builds with the repair, in a run of its own. Every rule of the check passed on both but
these two:

==================================  =====================  ==================
rule                                before the repair      flow of 30aeae9
==================================  =====================  ==================
V8.AUX.1, V8 inside M8 and M9       12 of 114,389 cuts     0 of 114,377 cuts
M8.L.1, M8 edges under 0.040 um     136 of 165,052 edges   0 of 164,780 edges
==================================  =====================  ==================

The 12 cuts are four V8 arrays of three on VSS at x = 149.402 um, y = 4.86, 15.12, 25.38 and
35.64 um, east of the second state bank's halo; the cuts outside M9 at (149.415, 4.746),
(149.415, 15.120) and (149.415, 25.494) um in the GDS of 39ad651 belong to the first three. The short
M8 edges are the stacks' pads 0.014 um past 59 strap ends, at the core's west edge and at the
macros' halos. R56's 16 M8.L.1 markers in sign-off's windows lay on short M8 pieces of the grid. The repair's log: 471,133 cuts above V1
checked, 4 vias removed, 59 M8 straps lengthened, and both supply nets still one connected grid
(FLW-0964).
