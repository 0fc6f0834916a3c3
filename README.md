# Lilyturf-FEC

Lilyturf-FEC is one slice of a soft-aided staircase FEC decoder for a 400G coherent DSP. It takes 64
hard bits and 64 low-reliability marks per cycle on its west edge, decodes them in a five-block
sliding window with extended BCH(256, 239) components, bounded-distance decoding, trial flips of the
marked bits and an anchor veto, and sends 64 corrected bits per cycle on its east edge, 1544 cycles
after they arrived. It is one flat ASAP7 block at 1.1 GHz with three `fakeram_256x128` hard-bit banks
and five `fakeregfile_128x64` state banks, and an AHB-Lite slave on a 400 MHz fabric clock.

![Routed layout of the slice, coloured by unit](doc/img/layout.png)

Cells of the routed database of run R57 (RTL of cc73710 on the outline fixed at the RTL freeze), made
by `make picture`; R56 has the same cells and the same picture. Blue ingress, green decode engines, red veto unit, purple state-bank ports, brown
hard-bit ports, pink egress, olive AHB slave, dark grey macros (five state banks along the south edge,
three hard-bit banks in the east third), light grey buffers.

## Status

The design is **not signed off**. The RTL was frozen at 6577931; the changes since are listed in the
specification ("RTL freeze"), and the RTL of main is that of cc73710. The reference model, the
testbench and the RTL are complete at full size, and the bench passes every run. Run R56 is the
first layout of the RTL of main routed in detail on the fixed outline (flow of ca2f5d6, from the
global routes of R55). Its detailed routing stopped after seven iterations with 23 violations, and
its whole `signoff` run (runs/r56_routed_fixed_outline.rst) gave SIGNOFF FAIL. 19 checks passed.
Setup, hold, slew, clock port skew and slew, size, routing, LVS (six shorts to the rails) and DRC
missed. Static IR drop measured 0.76%, within the 1% share, and the ir check failed only because
its pending row was still listed. The rtl check was killed for want of memory in that run, and
run again alone it found two compare points of the veto unit that differ from the RTL. The
hand-off views were written from R56's final database (`make do-views`). The flow on main now
routes up to twenty iterations, which R56 did not run.

Run R57 (flow of 30aeae9, runs/r57_grid_repair_line_ends.rst) is the latest layout: R56's placement,
tree and global routes, with the grid repaired after pdngen and the design rule manual's M2 and M3
line-end gaps set for the detailed router, which ended with no violation after twelve iterations.
Sign-off was run on R57 for drc (two draws of its sampled windows), routing, LVS, grid and antenna
only: routing, LVS and grid pass, antenna is not applicable, and drc is open. Since a29c187 sign-off's
drc also runs the project's whole-die layout rules as a DRC script of its own (`decks.own`,
scripts/layout_rules.py). On R57 they find no cut outside its metals (the GDS of R56's flow had 12 V8
cuts outside their M9 strap), no M8 edge under 40 nm and no M2, M3, M8 or M9 gap at a short edge
under the manual's value, but 73,963 M1 gaps at short edges of 18 to 24 nm against 25 to 31 nm,
nearly all at the router's V1 pads on cell pins, for which the flow sets no rule. The kit's deck
judged no marker in either draw of windows. The flow's own final report on R57 gives setup
-306.6 ps at SS; sign-off's timing and the other checks were last run on R56. The figures below come
from the runs and commits that the table names.

| target | required | measured | run, commit |
|---|---|---|---|
| latency, every bit | at most 1550 cycles, one value | 1544 in all 12 bench runs | sign-off run of R56, ca2f5d6 |
| throughput | 64 bits per cycle | 64.000 (workload run) | sign-off run of R56, ca2f5d6 |
| bench runs, RTL and both gate-level netlists | all pass | 16 of 16 bench items; gatesim 24 of 24 on R56's netlists | sign-off run of R56, ca2f5d6 |
| mutants caught | 85% of 30, 70% of 20 | 90%, 95% | sign-off run of R56, ca2f5d6 |
| coverage | 90% lines and branches | 99.05%, 98.64% | sign-off run of R56, ca2f5d6 |
| equivalence, crossings, structure | pass | pass | sign-off run of R56, ca2f5d6 |
| routed netlist against the RTL (rtl) | pass | 6 of 7 items: 2 of 81,580 compare points (bits 7 and 10 of the veto's correction group data) differ in random runs from random states, cause not yet found | rtl check of R56 run alone, ca2f5d6 |
| cells, buffers and ties aside | at most 153,000 (1.5 x 102,000) | 203,154 | sign-off run of R56, ca2f5d6 |
| setup slack, func | at least 0 ps | -300.8 ps at SS (5,417 of 54,052 endpoints, -849.7 ns), -58.2 at TT, +41.8 at FF; shift -1.1 ps at SS | sign-off run of R56, ca2f5d6 |
| setup slack after placement, func, SS | at least -45 ps (5% of the period) | -65.39 ps and -39.4 ns after the placement repair, 2,731 endpoints failing | R53, d794a9a |
| hold slack | at least 0 ps | -7.1 ps at FF on 38 scan inputs, +14.0 at SS | sign-off run of R56, ca2f5d6 |
| slew, capacitance | at most 0.32 ns | 3,012 pins over at SS, 60 at TT, 37 at FF; 3 to 6 capacitance misses | sign-off run of R56, ca2f5d6 |
| clock port skew, clock slew | 45.45 ps, 60 ps | 57.6 ps at SS (22 of 222 port registers over); 286.6 ps at TT on 14 pins | sign-off run of R56, ca2f5d6 |
| detailed routing | no violation | 0 after twelve iterations | R57, 30aeae9 |
| routing, LVS | clean | pass | sign-off routing and lvs of R57, a29c187 |
| DRC, kit's deck | no marker | none judged in 116 of 578 windows, default draw and `--seed 103` (110,472 and 118,981 markers in rules that stock blocks break, not judged) | sign-off drc of R57, a29c187 |
| DRC, whole-die layout rules (own deck in sign-off's drc) | no cut outside its metals, no M8 or M9 edge under 40 nm, no gap at a short edge under the manual's value | 0 of 114,377 V8 cuts outside, 0 short M8 edges, no M2, M3, M8 or M9 gap; M1: 44,198 tip-to-side gaps (S.2, smallest 18 nm), 20,041 and 9,724 tip-to-tip gaps (S.4, 19 nm; S.5, 18 nm) | sign-off drc of R57, a29c187 |
| outline | 2:1, long side east-west, fixed at RTL freeze: 339.66 x 169.83 um | 339.66 x 169.83 um | sign-off run of R56, ca2f5d6 |
| utilization at placement | 52 +/- 0.5% | 60.37% on the fixed outline; 68.7% routed | floorplan of R53; sign-off run of R56 |
| static IR drop | at most 1% per rail (the slice's share of 2%) | 0.67% VDD, 0.76% VSS at 138.1 mW | sign-off run of R56, ca2f5d6 |
| SLVT share | at most 32% of cells | 17.99% of 238,917 cells | own Vt check, R56 |
| clock trunk on M5 to M7 | 100% | 97.03% of 16,954.5 um | own manufacturability report, R56 |
| padding, reserved M7 tracks | no miss, no signal shape | 0 of 71,768 padded cells, 0 shapes on 1,326 tracks | own manufacturability report, R56 |
| scan chains | 16, 15 on clk and 1 on hclk | 16 of 16 flushed in the routed netlist, 26,611 flops | own scan shift, R56 |
| control outputs after reset (four-state) | never unknown | none unknown in 1,960 clk and 728 hclk cycles (synthesized netlist) | own four-state run, R56 |
| CI | green, aim 20 minutes | green in 41 minutes on a29c187 with two sign-off drc runs beside it; 26 minutes on 11cd063 with the machine nearly idle | clean clones of a29c187 and 11cd063 |

What is closed:

* Specification, interface, integration notes and design review table, DR-1 to DR-19 (doc/).
* Bit-exact reference model, encoder and channel, with a case generator (model/, tests/cases/).
* RTL of every unit at full size, NUM_CORES = 1 (rtl/), own macro models (models/), frozen at
  6577931, with the changes since listed in the specification. The CTRL and SNAP requests run to
  their acknowledge under `hresetn`, and assertions check that each crossing's data is stable while
  the sampling side can see its qualifier.
* Self-checking testbench with twelve runs (tb/), run by `signoff` as bench.
* Constraints for modes `func` and `shift` (constraints/), and the flow from synthesis to the GDS
  with the outline fixed at the RTL freeze, our power grid, padding, reserved M7 tracks, scan swap and
  stitching, clock tree and routing hooks (flow/).
* The sign-off configuration with its crossing and structure entries.
* The project's own checks: floorplan check (outline, macros, pins, scan, reserved tracks; it reads
  the pending list for its own items), manufacturability report, Vt mix, utilization, four-state run,
  scan shift simulation and the whole-die layout rules (cuts inside their metals, M8 and M9 feature
  length, gaps at short edges on M1 to M3, M8 and M9) (scripts/, `make own-checks`), each seen to
  fail on a bad input (`make check-floorplan-rejects`, `make own-checks-rejects`,
  `make layout-rules-rejects`). Sign-off's drc runs the layout rules on the whole die too
  (`decks.own`).
* The power grid's repair after pdngen (flow/pdn_repair.tcl): no V8 cut outside its M9 strap and no
  M8 edge under the 0.040 um feature length where pdngen cuts the M8 straps at the macros' halos
  (R57, whole die).
* Detailed routing with the manual's M2 and M3 line-end gaps (flow/route_rules.tcl): no router
  violation, and no M2 or M3 gap at a short edge on the whole die; routing and LVS pass (R57).
* Hand-off views (`make views`): abstract LEF with the reserved M7 tracks open, GDS, netlist, SPEF,
  one timing model per mode and corner, each in a session of its own corner, and one plain SDC per
  mode written by `write_sdc` (doc/integration.rst), last written from R56's final database, whose
  GDS has the 12 V8 cuts outside M9; they have not been written from R57 yet.
* Static IR drop within the slice's 1% share: 0.67% on VDD and 0.76% on VSS in R56's sign-off run,
  with three M9 straps of each net in every 5.12 um.

What is open is listed with its figure in signoff/pending. In short:

* Timing. R56 misses setup by 300.8 ps at SS in func (5,417 endpoints, -849.7 ns), worst from the
  veto's held decisions into its flag counts, and by 58.2 ps at TT. On its global routes after the
  setup repair it stood at -197.8 ps, so detailed routing cost about 100 ps. The clock gates' clock
  pins sit 150 to 205 ps before the registers' mean arrival (R53's tree), so their enables are among
  the worst paths. Hold misses by 7.1 ps at FF on 38 scan inputs in the veto unit, and shift setup by
  1.1 ps on three endpoints from `rst_n`. The history of the timing changes is in the run records
  R19 to R55.
* The routed netlist differs from the RTL in bits 7 and 10 of the veto unit's correction group data
  in the rtl check's random runs from random states, while the proof against the synthesized netlist
  and the bench on both netlists pass. The cause is not yet found (`lilyturf_fec:rtl`).
* Slew and capacitance: 3,012 pins over the limit at SS, none repaired after detailed routing.
* Clocks: port skew on clk 57.6 ps against 45.45 ps at the east-edge `tx_data` registers, and clock
  slew 286.6 ps at TT on 14 pins of one veto flip bank.
* DRC: R57's GDS has 73,963 M1 gaps at short edges (M1.S.2 44,198, smallest 18 nm against 25;
  M1.S.4 20,041, 19 nm against 31; M1.S.5 9,724, 18 nm against 31), which the project's own deck
  finds in sign-off's drc. Nearly all touch a V1 pad that the router put on a cell pin; the flow sets
  no M1 line-end rule for the router. On the platform's gcd example such a rule, in a trial hook,
  left 26 of 106 such gaps with no router violation; it has not been tried on the slice.
* Sign-off's drc reads the kit's deck on a fifth of the die's windows, and the deck passes
  tip-to-side gaps whose side is long (a 'tool:' row, `layout_rules`). The project's own deck covers
  cuts, M8 and M9 feature length and gaps at short edges on the whole die; the kit's other rules
  are read only in the drawn windows (two draws on R57).
* Utilization: 60.37% of the fixed core against 52 +/- 0.5% (`floorplan:utilization`).
* Size: 203,154 cells against 153,000 (R56); most of it is storage that the plan fixes.
* The clock trunk keeps 3% of its wire on M2 to M4 (R56).
* CI takes 26 minutes, over the 20-minute aim, most of it synthesis and global placement (24 minutes).
* The bench has no state-queue lookup that meets a matching arriving entry (`bench_lookup_arrival`).

## Running

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, OpenROAD, KLayout's Python module and Python
3.11, and KLayout itself for the layout rules as a DRC script. Nothing else is installed. `build/` holds every result and is never committed.

The test command is `make ci` (what `.ci/run` calls). It runs the model self-test, checks that the
committed cases equal freshly generated ones, runs the layout rules on their clean and faulty
drawings, as a script and as sign-off's DRC script (`make layout-rules-rejects`), runs `signoff` on lock, design, bench, mutants and coverage,
and, beside that, the flow through global placement with the grid repair and the floorplan and
scan-chain check (and its rejections of bad databases), then `signoff run --early` on the placed
database. On a clean clone of a29c187 it passed 6 of 6 in 41 minutes with two sign-off drc runs of
R57 beside it (26 minutes on 11cd063 with the machine nearly idle): bench 12 of 12 (latency 1544, 64
bits per cycle), mutants 90% and 95% with the four known survivors, coverage 99.0% of lines and
98.6% of branches; its floorplan's grid repair removed the same 4 vias as R57's. Later commits change
documents, run records and the pending list only.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases/ from the model |
| `make bench` | `signoff` on lock, design and bench |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, restartable |
| `make cts`, `make route`, `make gds` | clock tree, routing (global routing, then the setup repair on global routes, then detailed routing), finishing and GDS, restartable |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make own-checks`, `make own-checks-rejects` | the project's own sign-off scripts, and their failures on bad inputs |
| `make own-layout-rules`, `make layout-rules-rejects` | the whole-die layout rules on the final GDS, and their pass and failures on drawn cases |
| `make views` | hand-off views: abstract LEF, GDS, netlist, SPEF, a timing model per mode and corner, and a plain SDC per mode |
| `make signoff` | the flow to GDS, `signoff`, the route check and the own checks |
| `make ci` | the CI run |

## Layout

| folder | contents |
|---|---|
| rtl/ | RTL, one module per file |
| models/ | simulation models of the two macros |
| tb/ | testbench |
| model/ | reference model, encoder, channel, case generator |
| tests/cases/ | generated cases (stimulus, expected outputs, bus script) |
| constraints/ | SDC for both modes |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | CI, floorplan and route checks, own sign-off scripts, layout picture |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, flow, verification, testbench, integration notes |
| runs/ | table and records of the runs |
