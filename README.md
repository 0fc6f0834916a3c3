# Lilyturf-FEC

Lilyturf-FEC is one slice of a soft-aided staircase FEC decoder for a 400G coherent DSP. It takes 64
hard bits and 64 low-reliability marks per cycle on its west edge, decodes them in a five-block
sliding window with extended BCH(256, 239) components, bounded-distance decoding, trial flips of the
marked bits and an anchor veto, and sends 64 corrected bits per cycle on its east edge, 1544 cycles
after they arrived. It is one flat ASAP7 block at 1.1 GHz with three `fakeram_256x128` hard-bit banks
and five `fakeregfile_128x64` state banks, and an AHB-Lite slave on a 400 MHz fabric clock.

![Placement of the slice, coloured by unit](doc/img/placed.png)

Placement after detailed placement, run R07 (see runs/), NUM_CORES 1, made by `make picture`. Blue ingress, green decode engines, red veto
unit, purple state-bank ports, brown hard-bit ports, pink egress, olive AHB slave, dark grey macros
(five state banks along the south edge, three hard-bit banks in the east third), light grey buffers.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete at
full size, the bench passes every run, and the flow runs through detailed placement. Timing, size
and the physical sign-off are open.

| target | required | measured | run, commit |
|---|---|---|---|
| latency, every bit | at most 1550 cycles, one value | 1544 in all 12 bench runs | CI bench, f7eec49 |
| throughput | 64 bits per cycle | 64.000 (workload run) | CI bench, f7eec49 |
| bench runs | all pass | 12 of 12 | CI bench, f7eec49 |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 95% | CI mutants, f7eec49 |
| coverage | 90% lines and branches | 98.4%, 97.3% | coverage, a8a7a35 |
| synthesized cells | at most 153,000 (1.5 x 102,000) | 192,649 at NUM_CORES 1 | R04, f7eec49 |
| setup slack, SS, func | at least 0 ps, and -45 ps (5%) at placement | -2462 ps after detailed placement | R07, f7eec49 |
| placed instances | about 51,000 planned | 193,197 | R07, f7eec49 |
| utilization at placement | 52 +/- 0.5% | 52.11% (CI floorplan check) | R08, dba5f88 |
| outline | 2:1, long side east-west | 341.82 x 170.91 um | R06, f7eec49 |

What is closed:

* Specification, interface and design review table (doc/).
* Bit-exact reference model, encoder and channel, with a case generator (model/, tests/cases/).
* RTL of every unit at full size, NUM_CORES = 1 (rtl/), own macro models (models/).
* Self-checking testbench with twelve runs (tb/), run by `signoff` as bench.
* Constraints for modes `func` and `shift` (constraints/), the flow through detailed placement with
  our floorplan, power grid, padding, reserved M7 tracks and scan swap (flow/).

What is open is listed with its figure in signoff/pending. The largest items:

* Size: the design is about four times the planned 51,000 instances. Most of it is storage that the
  plan fixes (two column buffers of 8,448 flops, 3,840 veto flags, eight queues).
* Timing: the worst path after placement misses 909 ps by far (reversal undo and veto decision
  chain). The RTL needs more pipelining there.
* Clock tree, routing, scan stitching, GDS and the whole sign-off run.

## Running

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, OpenROAD, KLayout's Python module and Python
3.11. Nothing else is installed. `build/` holds every result and is never committed.

The test command is `make ci` (what `.ci/run` calls). It runs the model self-test, checks that the
committed cases equal freshly generated ones, runs `signoff` on lock, design, bench and mutants,
and, beside that, the flow through global placement with the floorplan check (and its rejection of
a bad database), then `signoff run --early` on the placed database. It took about 100 minutes on a
clean clone (run R08), most of it synthesis and global placement, far over the 20-minute aim.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases/ from the model |
| `make bench` | `signoff` on lock, design and bench |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, restartable |
| `make check-floorplan` | floorplan and scan targets on the placed database |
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
| scripts/ | CI, floorplan check, layout picture |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, flow, verification, testbench |
| runs/ | table and records of the runs |
