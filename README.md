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

The design is **not signed off**. The RTL was frozen at 6577931. Since then it has had one change for
the rtl check and a set of timing changes that the pins do not see (doc/spec.rst, "RTL freeze"), so
the RTL of main is that of 21a9f1d. One of those changes moves the correction queues' drain by a
cycle, which the specification and the model follow. The reference model, the testbench and the RTL are complete at
full size, and the bench passes every run. The frozen RTL went through the whole flow to a GDS twice.
The second pass (run R18) routed to no violation, and its whole `signoff` run passed 24 checks, among
them routing, LVS, the comparison with the RTL, equivalence, crossings and the gate-level runs. The
RTL of 7f0ce0e has been placed (runs R19 to R23) but not routed, and the RTL of main has been
placed up to the placement repair (run R49). Setup timing, slew, size and one DRC rule of
the power grid are open, as the table and signoff/pending give. The placement of run R49 (main's RTL
and flow, 21a9f1d, after the placement repair) is in doc/img/placement_r49.png, with the colours of
the picture above; those of R46, R42, R27 and R23 are in doc/img/placement_r46.png, placement_r42.png,
placement_r27.png and placement_r23.png.

| target | required | measured | run, commit |
|---|---|---|---|
| latency, every bit | at most 1550 cycles, one value | 1544 in all 12 bench runs | CI on a clean clone of c3e4f09 |
| throughput | 64 bits per cycle | 64.000 (workload run) | CI on a clean clone of c3e4f09 |
| bench runs, RTL and both gate-level netlists | all pass | 12 of 12 on the RTL of 21a9f1d; gatesim 24 of 24 on R18's netlists (RTL of 6577931) | CI on a clean clone of c3e4f09; whole run R18, abe771e |
| mutants caught | 85% of 30, 70% of 20 | 90%, 95% | CI on a clean clone of c3e4f09 |
| coverage | 90% lines and branches | 99.0%, 98.6% | CI on a clean clone of c3e4f09 |
| equivalence, crossings, structure | pass | pass | whole run R18, abe771e |
| routed netlist against the RTL (rtl) | pass | pass, 7 of 7 items | whole run R18, abe771e |
| cells, buffers and ties aside | at most 153,000 (1.5 x 102,000) | 172,940 (RTL of 6577931) | whole run R18, abe771e |
| setup slack, func | at least 0 ps | -1,401 ps at SS, -809 at TT, -526 at FF | whole run R18, abe771e |
| setup slack after placement, func, SS | at least -45 ps (5% of the period) | RTL of 21a9f1d: -68.54 ps and -12.6 ns after the placement repair in passes (R49, seven threads; -677.32 ps before it; repeated pass for pass at eight threads, R51). With a head-arrival select in the state queues (4231c89, not kept): -123.41 ps and -49.0 ns (R50, eight threads). RTL of 549d126: -104.41 ps and -43.7 ns after the placement repair in passes (R46; -714.93 ps before it). RTL of a7e1b3c (without its last three registers): -113.83 ps and -95.8 ns (R45). RTL of 81131ac: -244.72 ps and -328.7 ns after the placement repair in passes (R42; -797.91 ps before it). With one repair pass -261.52 ps and -943.8 ns (R35, repeated as R36 and R38); a placement density of 0.70 gave -295.63 ps (R37) and global placement without the routability passes -281.73 ps (R40), neither taken. RTL of 55d486f: -320 ps and -1,250 ns (R29). RTL of 41b6d8e: -356 ps and -1,243 ns (R27). RTL of d0f025a: -393 ps (R25). RTL of 7f0ce0e: -404 ps (R23; -621 without the buffer trees, R19; -1,169 for the RTL of 6577931, R17) | R49, 21a9f1d; R50, 4231c89; R46, 549d126; R45, a7e1b3c; R42, 68fa9e1; R35, d4cb3c5's flow and RTL; R29, 55d486f; R27, 0d3f6c3 |
| hold slack | at least 0 ps | -7.3 ps at FF, 12 endpoints behind one input port | whole run R18, abe771e |
| slew | at most 0.32 ns | 4,333 pins over at SS | whole run R18, abe771e |
| detailed routing | no violation | 0 after nine iterations | R18, a9eb133 |
| routing, DRC, LVS | clean | routing and LVS pass; 61 DRC markers of M8.L.1 | whole run R18, abe771e |
| utilization at placement | 52 +/- 0.5% | 51.79% (RTL of 21a9f1d); 51.93% for 549d126; 51.94% for a7e1b3c; 52.10% for 81131ac; 52.05% for 41b6d8e; 51.92% for d0f025a; 52.07% for 7f0ce0e; 52.06% for the routed design of R15 and R18 | outline script, R49, R46, R45, R35, R27, R25 and R19; own check, R15 |
| outline | 2:1, long side east-west | 363.96 x 181.98 um (RTL of 21a9f1d, 549d126 and a7e1b3c); 361.80 x 180.90 um for 81131ac; 359.64 x 179.82 um for 41b6d8e; 356.94 x 178.47 um for 7f0ce0e and d0f025a; 339.66 x 169.83 um for R15 and R18 | R45, in flow/config.mk; R35, R27, R19 and R25 |
| SLVT share | at most 32% of cells | 14.61% | own Vt check, R18 |
| clock trunk on M5 to M7 | 100% | 98.58% | own manufacturability report, R18 |
| scan chains | 16, 15 on clk and 1 on hclk | 16 of 16 flushed in the routed netlist | own scan shift, R18 |
| control outputs after reset (four-state) | never unknown | none unknown in 1,960 cycles (synthesized netlist) | own four-state run, R15 |
| CI | green, aim 20 minutes | green in 27 minutes on c3e4f09 with a placement run sharing the machine, 25 on 549d126 likewise, 37 on ea60894 alone (35 on 68fa9e1, 84 on d4cb3c5, 97 on cb98e11) | clean clones of c3e4f09, 549d126 and ea60894 |

What is closed:

* Specification, interface and design review table, DR-1 to DR-19 (doc/). DR-19 is fixed by a minimum
  `rst_n` low time of four `clk` cycles, which the `reset_core` run covers.
* Bit-exact reference model, encoder and channel, with a case generator (model/, tests/cases/).
* RTL of every unit at full size, NUM_CORES = 1 (rtl/), own macro models (models/), frozen at
  6577931, with the changes since listed in the specification.
* Self-checking testbench with twelve runs (tb/), run by `signoff` as bench.
* Constraints for modes `func` and `shift` (constraints/), and the flow from synthesis to the GDS
  with our floorplan, power grid, padding, reserved M7 tracks, scan swap and stitching, clock tree and
  routing hooks (flow/).
* The sign-off configuration with its crossing and structure entries. Equivalence, crossings,
  structure, gate-level simulation, the bench, mutants, coverage, routing, LVS and the comparison
  with the RTL pass on the routed design of R18.
* The project's own sign-off scripts: manufacturability report, Vt mix, utilization, four-state run
  and scan shift simulation (scripts/, `make own-checks`), each seen to fail on a bad input
  (`make own-checks-rejects`).
* Hand-off views (`make views`): the abstract keeps the reserved M7 tracks open, and each timing
  model is written in a session of its own corner. They were written from R15's routed database, so
  they have the outline from before the timing changes and the timing of a design that misses setup
  (doc/integration.rst).

What is open is listed with its figure in signoff/pending. The largest items:

* Timing. The routed design of R18 (RTL of 6577931) misses setup by 1.40 ns at SS in sign-off. The
  timing changes since (the veto restructure, queue heads in slot 0, pushes written a cycle later,
  the undo's data from a register, separate decoders for the flag read and write) take the placed
  design from -1,169 to -621 ps after the placement repair, and TNS from -7,726 to -3,454 ns (run
  R19). Buffer trees by location on every net of more than 24 loads, in place of the resizer's
  chains, take it to -404 ps and -1,513 ns with the flow as committed (-420 ps without timing-driven
  global placement), and to -563 ps at global routing, against -822 ps
  without them (runs R20 and R21; R23 repeated -404 ps on a new machine). The core reset no longer limits there: its path from the
  synchronizer has +190 ps, and from the pin +234 ps once the asynchronous inputs' budgets count
  from the pin (2c26f60). After the repair the veto's fits and flag writes, the hard-bit queues and
  the state queue counts stand within 35 ps of each other (R23). The veto's own copies of the
  schedule and a second copy of its decision chain (d0f025a) take the placement before the repair
  from -1,009 to -944 ps and TNS from -4,172 to -3,508 ns (R24), and to -393 ps and -1,474 ns
  after the repair on its own outline (R25). The endpoints that repair left were grouped by the
  startpoint of their worst paths (runs/r26_registers_after_the_repair.rst): the held bank index,
  the undo's data select, the reset as the schedule's data and the threshold flop each started
  whole groups. The V2 registers, the push data from flops and the reset at the schedule copies
  (41b6d8e) take the placement to -919 ps and -2,872 ns before the repair and to -356 ps and
  -1,243 ns after it (R27). Its worst endpoints are then the state queues' push placement into the
  ingress build word, the hard-bit macro address and the reversal's check columns. Further changes
  on a branch (thrcopy: per-position check columns, threshold copies, the correction queues' push
  placement in the push's cycle) move the groups they were made for by 190 to 310 ps but end worse
  before the repair (-972 ps) and after it (-454 ps, R28). The queues' push placement in the push's
  own cycle (55d486f) takes the repaired placement to -320 ps and -1,250 ns (R29). Every group then
  loses 600 to 960 ps between synthesis and placement, where the veto's groups meet the clock, and
  its worst paths travel 220 to 550 um of wire between endpoints 100 to 200 um apart
  (runs/r30_placement_loss_and_flow_trials.rst). ABC's map script and heavier net weights in global
  placement did not help (R30, R33). The decision chain by carry select gains 140 to 230 ps on every
  group behind it before the repair (R31 against R32), and with the threshold copies and buffer
  trees cut at the middle it was main's RTL and flow: -261.52 ps and -943.8 ns after the repair (R35). The repair now runs in passes with legalization between them: a second pass took it to -244.72 ps and -328.7 ns (R42), and a third gains nothing on the worst endpoint. Its worst groups are then two paths of about 30 logic levels in one cycle (the reversal's bank word into the hard-bit queue counts, and the hard-bit queue's drain choice into the macro address) and one of about 400 ps of wire across the veto (runs/r38_repair_passes.rst); no placement or repair setting tried removes them (R37, R39, R40). Taken through the clock tree and global routing
  (R43), the RTL of 81131ac stood at -322 ps with propagated clocks, routed with no overflow, and kept
  -33.9 ps of hold on the scan inputs of the veto's flag flops. Against those three groups the queues
  now register their count for every combination of enables, the correction queues drain their head
  from the slots (an entry from u + 2), and each state bank reads its flags from its own copy of the
  engines' flip registers; with three more registers after that (the reversal's crossing deltas at
  u + 1, a head-valid flag, a copy of the count's select) main's RTL stands at -104.41 ps and
  -43.7 ns after the repair (R46, runs/r44_queue_counts_and_flip_copies.rst). Its worst groups
  were the held decisions behind the banks' position index (-104.4 ps), and the ingress build word,
  the merge and the write forwarding of the state banks behind the state queues' pending enables
  (-100.7 to -90.5 ps). Each state bank now registers its group selects, decoded from the schedule's
  next state, and the odd-cycle strobe and the undo stage have copies beside their loads: main's RTL
  (21a9f1d) stands at -68.54 ps and -12.6 ns after the repair (R49,
  runs/r47_bank_selects_and_head_arrival.rst), 24 ps from the item, with 1,023 endpoints failing.
  Its worst groups are the ingress build word behind the state queues' pending push valids
  (-68.5 ps), the held decisions behind the threshold copies (-67.7 ps) and the hard-bit queues'
  enables behind the reversal's word from the bank read (-67.0 ps). Three overlays in every queue
  (4da7c64) took the core to 53.79% and left two mutants without a case, and a head-arrival select
  in the state queues (4231c89) ended at -123.41 ps (R50); neither is on main. It has not been through
  the clock tree, routed or signed off.
* Other sign-off items of R18: the slew limit (4,333 pins, with no slew repair after detailed
  routing), hold 7 ps short behind one input port, the scan-mode reset path in shift (0.69 ns over
  the bound of asynchronous inputs, before the buffer trees and the budget from the pin), and 61
  short M8 pieces of the power grid at the hard-bit macros (M8.L.1).
* Size: the design is about four times the planned 51,000 instances. Most of it is storage that the
  plan fixes (two column buffers of 8,448 flops, 3,840 veto flags, eight queues).
* The clock trunk keeps the default width on M5 to M7 with double spacing, because the kit's width
  rules there forbid double width (run R14), and 1.5% of its wire lies on M2 to M4.
* CI takes 25 to 97 minutes, over the 20-minute aim, most of it synthesis and global placement.

## Running

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, OpenROAD, KLayout's Python module and Python
3.11. Nothing else is installed. `build/` holds every result and is never committed.

The test command is `make ci` (what `.ci/run` calls). It runs the model self-test, checks that the
committed cases equal freshly generated ones, runs `signoff` on lock, design, bench, mutants and
coverage, and, beside that, the flow through global placement with the floorplan and scan-chain
check (and its rejections of bad databases), then `signoff run --early` on the placed database. It
passed in 27 minutes on a clean clone of c3e4f09 (RTL of 21a9f1d) with a placement run sharing the machine, in 25 on 549d126 likewise, and in 37
minutes on a clean clone of ea60894 with nothing beside it, 34 of them in the flow through global placement (35 on
68fa9e1, 84 on d4cb3c5, 45 on f8f13e0 alone), most of it synthesis and global placement, over the 20-minute aim: bench 12 of
12 (latency 1544, 64 bits per cycle), mutants 27 of 30 and 19 of 20 with the four known survivors,
coverage 99.0% of lines and 98.6% of branches. Later commits change documents, run records and
pictures only.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases/ from the model |
| `make bench` | `signoff` on lock, design and bench |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, restartable |
| `make cts`, `make route`, `make gds` | clock tree, routing, finishing and GDS, restartable |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make own-checks`, `make own-checks-rejects` | the project's own sign-off scripts, and their failures on bad inputs |
| `make views` | hand-off views: abstract LEF, GDS, netlist, SPEF, SDC and a timing model per mode and corner |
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
