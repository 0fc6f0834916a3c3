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

Detailed routing started from those global routes with the line-end rules set (FLW-0976: 25 DBU to
any shape and 31 DBU to another end, for M2 and M3 ends under 37 DBU). Its first iteration ended
with 136,701 violations against R56's 122,712, after 34.2 minutes against 17.5, at 34.5 GB; a CI run
on a clean clone shared the machine for the last eleven minutes of it. The router's count by kind and
layer after that iteration::

   Viol/Layer        M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing     0      0      2      0      0      0      0      0      1      0      0      0      0
   CutSpcTbl          0      0      0      0      0    951      0   1380      0    251      0    211      0
   EOL                0      0  10962      0  10034      0    959      0    209      0    168      0      9
   Metal Spacing    667      0   2003      0   4135      0    827      0   1427      0  12923      0     30
   Recheck           53      0  14908      0   9507      0   3002      0   1025      0    381      0    144
   Short              0      2   6204    205   6416     42   1247    143   1110     22   1605      9     20
   eolKeepOut         0      0  33816      0   3172      0   4563      0   1137      0    744      0     75

The end-of-line kind on M2 and M3 (about 21,000) is the rule that the flow now sets. The second
iteration had reached 87,966 violations at 60% of its work, 31 minutes in, with the CI run beside
it, when the run was stopped so that the session could end with CI finished; the global routes
(``5_1_grt.odb``) were kept for the next routing run. R57 therefore has no routed database, no GDS,
and no figure of the whole-die layout check or of sign-off's DRC; those are to be read from a run
of this flow that reaches the GDS. Whether the router converges on the
fixed outline with these rules, as it did without them in R56 (23 violations after seven
iterations), is not known yet.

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
