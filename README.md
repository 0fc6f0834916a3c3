# Lilyturf-FEC

Lilyturf-FEC is one slice of a soft-aided staircase FEC decoder for a 400G coherent DSP. It takes 64
hard bits and 64 low-reliability marks per cycle on its west edge, decodes them in a five-block
sliding window with extended BCH(256, 239) components, bounded-distance decoding, trial flips of the
marked bits and an anchor veto, and sends 64 corrected bits per cycle on its east edge, 1544 cycles
after they arrived. It is one flat ASAP7 block at 1.1 GHz with three `fakeram_256x128` hard-bit banks
and five `fakeregfile_128x64` state banks, and an AHB-Lite slave on a 400 MHz fabric clock.

![Routed layout of the slice, coloured by unit](doc/img/layout.png)

Cells of the routed database of run R15 (RTL of 6577931, the RTL freeze), made by `make picture`. Blue
ingress, green decode engines, red veto unit, purple state-bank ports, brown hard-bit ports, pink
egress, olive AHB slave, dark grey macros (five state banks along the south edge, three hard-bit banks
in the east third), light grey buffers.

## Status

The design is **not signed off**. The RTL was frozen at 6577931; the changes since are listed in the
specification ("RTL freeze"), and the RTL of main is that of cc73710. The reference model, the
testbench and the RTL are complete at full size, and the bench passes every run. The frozen RTL went
through the whole flow to a GDS twice; the second pass (run R18) routed to no violation, and its whole
`signoff` run passed 24 checks. The RTL of main has been placed on the outline fixed at the RTL freeze
up to the placement repair, with the grid of before (run R52, then also through the clock tree) and
with the grid of main (run R53, then through the clock tree and global routing, with no overflow).
Run R54 is R53 with the flow's setup repair on global routes; its detailed routing still had 44,443
violations after three iterations, most of them on M2 and M3, and was stopped. Run R55 kept M2 and
M3 freer in global routing: 33,015 violations after two iterations against R54's 48,462 and 29,883
after three, for 35 ps less setup slack, and it was stopped too. No layout of this RTL has been routed in detail or signed
off, so its hand-off views are not written yet. The placement of run R53 is in
doc/img/placement_r53.png, with the colours of the picture above. The figures below come from the runs and commits that the table names.

| target | required | measured | run, commit |
|---|---|---|---|
| latency, every bit | at most 1550 cycles, one value | 1544 in all 12 bench runs | CI on a clean clone of 452bfeb |
| throughput | 64 bits per cycle | 64.000 (workload run) | CI on a clean clone of 452bfeb |
| bench runs, RTL and both gate-level netlists | all pass | 12 of 12 on the RTL of cc73710; gatesim 24 of 24 on R18's netlists (RTL of 6577931) | CI on a clean clone of 452bfeb; whole run R18, abe771e |
| mutants caught | 85% of 30, 70% of 20 | 90%, 95% | CI on a clean clone of 452bfeb |
| coverage | 90% lines and branches | 99.0%, 98.6% | CI on a clean clone of 452bfeb |
| equivalence, crossings, structure | pass | pass (RTL of 6577931) | whole run R18, abe771e |
| routed netlist against the RTL (rtl) | pass | pass, 7 of 7 items (RTL of 6577931) | whole run R18, abe771e |
| cells, buffers and ties aside | at most 153,000 (1.5 x 102,000) | 172,940 (RTL of 6577931) | whole run R18, abe771e |
| setup slack, func | at least 0 ps | -1,401 ps at SS, -809 at TT, -526 at FF (RTL of 6577931) | whole run R18, abe771e |
| setup slack after placement, func, SS | at least -45 ps (5% of the period) | -51.73 ps and -13.5 ns after the placement repair, 1,485 endpoints failing (R52, fixed outline, grid of before); -65.39 ps and -39.4 ns, 2,731 endpoints failing, with the grid of main (R53). Through the clock tree: -191 ps and -260 ns (R52), -177 ps and -327 ns (R53) with propagated clocks, hold +9.1 and +9.4 ps; R53 on global routes -307 ps and -438 ns, no overflow; R54, R53 after the setup repair on global routes, -163 ps and -377 ns, hold +10.0 ps | R52, 47c2287; R53, d794a9a; R54, 867b5da |
| hold slack | at least 0 ps | -7.3 ps at FF, 12 endpoints behind one input port (RTL of 6577931) | whole run R18, abe771e |
| slew | at most 0.32 ns | 4,333 pins over at SS (RTL of 6577931) | whole run R18, abe771e |
| detailed routing | no violation | 0 after nine iterations (RTL of 6577931) | R18, a9eb133 |
| routing, DRC, LVS | clean | routing and LVS pass; 61 DRC markers of M8.L.1 (RTL of 6577931) | whole run R18, abe771e |
| outline | 2:1, long side east-west, fixed at RTL freeze: 339.66 x 169.83 um | 339.66 x 169.83 um, held by the configuration and the floorplan check | R52, R53 |
| utilization at placement | 52 +/- 0.5% | 60.37% on the fixed outline (RTL of cc73710) | floorplan of R52 and R53 |
| static IR drop | at most 1% per rail (the slice's share of 2%) | 1.90% VDD, 1.89% VSS with the grid of R15 (sign-off, RTL of 6577931); grid of main not measured by sign-off; own estimate 0.61% VDD and 0.60% VSS after the clock tree of R53 (0.85% on R52's placement before the tree, against 1.90% there for the grid of before) | whole run R15, ac3292e; own analysis, R52 and R53 |
| SLVT share | at most 32% of cells | 18.96% after the placement repair; 14.61% routed (RTL of 6577931) | own Vt check, R52; R18 |
| clock trunk on M5 to M7 | 100% | 98.58% (RTL of 6577931) | own manufacturability report, R18 |
| scan chains | 16, 15 on clk and 1 on hclk | 16 of 16 flushed in the routed netlist (RTL of 6577931); 16 stitched on the placement of R52 | own scan shift, R18; floorplan check |
| control outputs after reset (four-state) | never unknown | none unknown in 1,960 clk and 728 hclk cycles (synthesized netlist of R52, RTL of cc73710) | own four-state run on R52's netlist |
| CI | green, aim 20 minutes | green in 37 minutes on 452bfeb with a layout run's global routing beside it, 31 on 1adb21e, 26 on d794a9a with two placement runs sharing the machine | clean clones of 452bfeb, 1adb21e and d794a9a |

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
  the pending list for its own items), manufacturability report, Vt mix, utilization, four-state run
  and scan shift simulation (scripts/, `make own-checks`), each seen to fail on a bad input
  (`make check-floorplan-rejects`, `make own-checks-rejects`).
* Hand-off views (`make views`): abstract LEF with the reserved M7 tracks open, GDS, netlist, SPEF,
  one timing model per mode and corner, each in a session of its own corner, and one plain SDC per
  mode written by `write_sdc` (doc/integration.rst). The views of R15 are the last written; those
  of the current RTL wait for its routed database.

What is open is listed with its figure in signoff/pending. In short:

* Timing. The RTL of main on the fixed outline stands at -51.73 ps and -13.5 ns after the placement
  repair with the grid of before (R52) and at -65.39 ps and -39.4 ns with the grid of main (R53),
  short of the -45 ps item, its worst groups the ingress build word behind the state queues'
  pending push valids and the hard-bit queues' enables behind the reversal's word from the bank read
  (runs/r52_frozen_outline.rst). Through the clock tree R52 lost 140 ps (-191 ps, -260 ns) and R53
  ended at -177 ps and -327 ns: the clock gates' clock pins sit 240 to 300 ps (R52) and 150 to
  205 ps (R53) before the registers' mean arrival, so their enables are among the worst paths
  there. On global routes R53 stands at -307 ps and -438 ns, its worst
  groups the veto's held decisions, flag banks and flag counts, whose long nets lose 50 to 80 ps
  each; the setup repair on global routes took R54 to -163 ps and -377 ns
  (runs/r54_repair_on_global_routes.rst). The last routed
  design (R18, RTL of 6577931) misses setup by 1.40 ns at SS; the history of the timing changes since
  is in the run records R19 to R51.
* Routing. On the fixed outline the detailed router converges slowly: R54 had 154,709, 48,462 and
  44,443 violations after its first three iterations, R55 122,712, 33,015 and 29,883, against
  R18's 950 after two on the larger outline (runs/r54_repair_on_global_routes.rst). No layout of
  the RTL of main is routed, so sign-off has not judged it.
* Utilization: 60.37% of the fixed core against 52 +/- 0.5% (`floorplan:utilization`).
* Static IR drop: 1.90% in R15 against the 1% share; the grid now has three M9 straps of each net in
  every 5.12 um, not yet measured by sign-off (`lilyturf_fec:ir`).
* Other sign-off items of R18: slew (4,333 pins), hold 7 ps short behind one input port, and 61 short
  M8 pieces of the power grid at the hard-bit macros (M8.L.1).
* Size: 172,940 cells against 153,000 (R18); most of it is storage that the plan fixes.
* The clock trunk keeps 1.4% of its wire on M2 to M4 (R18).
* CI takes 26 minutes or more, over the 20-minute aim, most of it synthesis and global placement.
* The bench has no state-queue lookup that meets a matching arriving entry (`bench_lookup_arrival`).

## Running

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, OpenROAD, KLayout's Python module and Python
3.11. Nothing else is installed. `build/` holds every result and is never committed.

The test command is `make ci` (what `.ci/run` calls). It runs the model self-test, checks that the
committed cases equal freshly generated ones, runs `signoff` on lock, design, bench, mutants and
coverage, and, beside that, the flow through global placement with the floorplan and scan-chain
check (and its rejections of bad databases), then `signoff run --early` on the placed database. On a
clean clone of 452bfeb it passed 5 of 5 in 37 minutes, with a layout run's global routing beside it
(31 on 1adb21e, 26 on d794a9a with two placement runs sharing the machine):
bench 12 of 12 (latency 1544, 64 bits per cycle), mutants 27 of 30 and 19 of 20 with the four known
survivors, coverage 99.0% of lines and 98.6% of branches. Later commits change documents, run
records and pictures only.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases/ from the model |
| `make bench` | `signoff` on lock, design and bench |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, restartable |
| `make cts`, `make route`, `make gds` | clock tree, routing (global routing, then the setup repair on global routes, then detailed routing), finishing and GDS, restartable |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make own-checks`, `make own-checks-rejects` | the project's own sign-off scripts, and their failures on bad inputs |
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
