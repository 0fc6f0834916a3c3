R15 full pass of the frozen RTL: clock tree, routing, GDS and the whole sign-off run
====================================================================================

The globally placed database of the CI run on a clean clone of 250ce84 (R13: RTL of 6577931, scan
chains stitched by the flow's own stage, global placement without the timing-driven passes) went
through resizing, detailed placement, the clock tree, global and detailed routing, fill, the final
report and the GDS with the committed hooks, by ``make do-`` targets on eight threads and on twelve
for detailed routing. Two settings were given on the command line for this pass only:
``DETAILED_ROUTE_END_ITERATION=3`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``. Detailed routing of R14 took
42 minutes an iteration at 29 GB, so the router was bounded to leave time for the sign-off run in the
same session, and the kit has no antenna rules (GRT-0246, and the sign-off antenna check below).

===============================  =========  ===========================================================
stage                            time       figures
===============================  =========  ===========================================================
resizing, detailed placement     462 s,     2,233 slew, 1,227 fanout and 191 capacitance violations,
                                 355 s      8,736 buffers; WNS -2,749 ps, TNS -15,833 ns (SS,
                                            placement parasitics, ideal clocks)
clock tree                       1195 s     940 clock buffers from the builder, 2,273 clock buffers and
                                            1,686 clock inverters in the final netlist; 297 trunk and
                                            1,964 leaf nets; WNS -2,791 ps after the tree; hold repair
                                            stopped at its 5% cap (9,704 buffers), worst hold -9.9 ps
global route and repair          2049 s     overflow 0, usage 32.5% (M2 51.8%, M3 53.2%, M4 36.6%,
                                            M5 16.2%, M6 12.5%, M7 0.7%), 1.82 m of wire; 948 buffers
                                            for 447 slew misses; WNS -2,947 ps, TNS -21,642 ns
detailed route, 4 iterations     5824 s     91,193, 22,580, 19,498 and 891 violations; 31.6 GB peak
                                            on twelve threads; 1.46 m of wire, none on M1, M8 or M9
fill, final report, GDS          22 min     477,545 instances (272,819 fill); WNS -2,953 ps, TNS
                                            -19,572 ns, worst hold -11.8 ps (flow's report)
===============================  =========  ===========================================================

The 891 violations left after the fourth iteration were falling by an order of magnitude in that
iteration (19,498 to 891). By kind: 331 end-of-line keep-outs (285 on M2), 269 shorts (187 on M3, 71 on
M2), 204 metal spacing, 57 end-of-line, 23 rechecks and 7 cut spacing. In the flow's routing picture
they sit in the decode cluster around the veto unit and in the channel between the second and third
hard-bit macros, which the placement picture shows full of buffers.

Whole sign-off run
------------------

``signoff run signoff/lilyturf_fec.toml -j 8 --record`` on the final database and GDS, from a work
tree at ac3292e (RTL of 6577931). Its lines, shortened:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 36 s
   FAIL  antenna      0 of 1 items passed, 91 s
           fail pending/*: nothing fails under the pending row lilyturf_fec:antenna: remove the row
           note: the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 121 s
           fail cells: 1.7294e+05 cells (at most 1.53e+05), buffers and ties aside; 102000 planned
   FAIL  structure    7 of 8 items passed, 137 s      (stale pending row only)
   PASS  coverage     3 of 3 items passed, 139 s
   FAIL  equiv        6 of 7 items passed, 290 s      (stale pending row only)
   FAIL  gatesim      24 of 25 items passed, 994 s    (stale pending row only)
   OPEN  lvs          6 of 7 items passed, 1099 s
           fail shorts: 71 shorts: VDD to _00796_ to _00834_ to _00949_, VSS to _01061_ to ...
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  mutants      2 of 2 items passed, 1874 s
   OPEN  drc          3 of 7 items passed, 1892 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (183.46, 100.97)
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (147.60, 93.99)
           fail rule/M6.S.1: 8 of 'Min. vertical spacing between M6 : 32nm' at (293.46, 87.78) ...
           fail rule/M8.L.1: 61 of 'Minimum feature length of M8 : 40nm' at (296.10, 86.92) ...
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 80637 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  rtl          4 of 6 items passed, 2306 s
           fail registers: 40 of 20883 registers' next states differ from the RTL:
                state_banks[0].port.queue.entries[125], ...
           error macros: 9 of 1147 macro inputs are undecided, with differences elsewhere
           note: 2 registers of the RTL have no partner: veto.reversal_lower_delta[16],
                 veto.reversal_upper_delta[16]
   FAIL  crossings    10 of 11 items passed, 3301 s   (stale pending row only)
   OPEN  electrical   7 of 13 items passed, 3728 s
           fail slew/func/SS: 4989 pins over; worst state_banks[1].port/queue/_5057_/A2 0.8446 ns
                (at most 0.32)
   FAIL  parasitics   3 of 4 items passed, 3740 s     (stale pending row only)
   OPEN  slack        26 of 36 items passed, 3745 s
           fail setup/func/SS: -2.9529 ns (at least 0), state_banks[0].port/queue/count[0]$_SDFF_PP0_/QN
                to state_banks[1].port/queue/entries[191]$_DFFE_PP_/D; 12504 of 42118 endpoints miss,
                by 1.732e+04 ns in all
           fail setup/func/TT: -1.8707 ns; 7304 of 42118 endpoints miss
           fail setup/func/FF: -1.3007 ns; 6705 of 42118 endpoints miss
           fail hold/func/FF: -0.011001 ns, stream_in/buffers[0].halves[1].columns[32].syndrome[11]
                $_SDFF_PP0_/QN to stream_in/data_in[53]$_DFF_P_/SI; 88 of 41889 endpoints miss
           fail setup/shift/SS: -0.69351 ns (at least 0), rst_n to
                stream_in/buffers[0].halves[1].columns[17].marks[15]$_SDFFE_PP0P_/D; 7185 of 42117
   FAIL  corners      11 of 12 items passed, 3746 s   (stale pending row only)
   FAIL  placement    4 of 5 items passed, 4671 s     (stale pending row only)
   FAIL  grid         7 of 8 items passed, 4871 s     (stale pending row only)
   FAIL  power        4 of 5 items passed, 5152 s     (stale pending row only)
   PASS  exceptions   3 of 3 items passed, 6027 s
   PASS  constrained  19 of 19 items passed, 6028 s
   FAIL  clocks       16 of 17 items passed, 6028 s   (stale pending row only)
   PASS  sdc          23 of 23 items passed, 6028 s
   FAIL  macros       11 of 12 items passed, 6032 s   (stale pending row only)
   FAIL  ir           2 of 3 items passed, 6665 s     (stale pending row only)
           note: static, with ideal supplies: VDD over its 65 pin shapes on M9
   OPEN  routing      3 of 27 items passed, 8246 s
           fail rules/Lef58EolKeepOut/M2: 285 ..., fail rules/Short/M3: 187, Metal_Spacing/M3: 82,
           Metal_Spacing/M6: 70, Short/M2: 71 and 19 more rules
           fail shorts: 248 shorts: engines[0].engine/cores[0].core/net8358 to ...
           (opens: 0 of 196942 signal nets open; top_layer: 0 nets above M7)
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s   (stale pending row only)
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lilyturf_fec (not signed off): 9 passed; failed: gatesim, equiv, structure,
   crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, record; open:
   size, rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Each FAIL marked "stale pending row only" is the run's rule that a pending row under which nothing
fails must be removed: the check passed on its own items, since the pending list was written before
any routed database existed. The pending list now holds only what failed on its figures. The static
IR drop was 1.90% on VDD and 1.89% on VSS at 114.9 mW on the workload (ideal supplies at the 65 M9
pin shapes of each net). The whole run took 8,246 s on eight jobs, most of it in the routing check,
and wrote its figures to runs/signoff.csv.

Our own checks (``make own-checks``) and the route check on the same database:

.. code-block:: text

   PASS vt_mix: SLVT 13.12% of 197750 cells (limit 32%)
   PASS utilization: 52.06% (target 52 +/- 0.5%)
   PASS four_state: 1960 clk and 728 hclk cycles after reset, 60 reads, 409 cycles with tx_valid;
        unknown samples: tx_valid 0 tx_start 0 tx_data 0 hreadyout 0 hresp 0 hrdata 0
   PASS scan_shift: 16 of 16 chains flushed, 20644 flops, 1423 cycles of 10 ns
   FAIL clock trunk: 98.46% of 13350.690 um of trunk wire on M5 to M7 (100% required)
   PASS padding: 0 of 59967 padded cells lack a free site beside them (zero required)
   PASS reserved tracks: 0 signal shapes on 1326 reserved M7 tracks (4859 M7 shapes checked)
   PASS routed: 0 signal nets without wires
   FAIL clock trunk layers: 297 trunk nets, 14183.8 um of wire, 92.68% on M5 to M7; below M5:
        M2 121.3 um, M3 335.3 um, M4 581.8 um, longest piece 3.89 um

Diagnosis and fixes
-------------------

The checks that fail on their own figures, with the fix each class needs:

* Setup (-2.953 ns at SS, 12,504 endpoints). The worst paths still end in the state and correction
  queue entries, behind the veto's V2 chain and the reversal undo, as after placement (R11). The
  restructure of R16 takes 480 ps off after placement and stays off main for its mutant draw. The rest
  needs the reversal undo spread over two cycles, a change of the slot schedule in the specification.
  Setup repair after the tree stays off until then.
* Setup in shift (-0.694 ns at SS). ``rst_n`` reaches the ingress flops through the scan-mode bypass
  of the reset synchronizer and a fanout of some 20,000 flops. The reset net needs a buffer tree of
  its own before the clock tree.
* Hold (-11.0 ps at FF, 88 endpoints). Hold repair after the tree stopped at its cap of 5% buffers
  (9,704). The misses are scan inputs inside ingress. They need a larger cap or an ECO round on the
  routed database.
* Slew (4,989 pins over 0.32 ns at SS, worst 0.845 ns). The worst pins, inside the update queue of
  state bank 1, show the same slew to within 10 ps, so they hang on one net of high fanout. The single repair pass after global routing left 792 misses there, and
  extraction adds the rest, so repair must also run after detailed routing.
* rtl (40 registers). Bit 16 of ``veto.reversal_lower_delta`` and ``veto.reversal_upper_delta`` is 1
  whenever they are loaded, and the registers have no reset, so synthesis ties that bit to a constant
  that the check cannot match from its start state. The RTL fix is a reset on both registers, or no
  register for the constant bit.
* DRC (73 judged markers) and LVS (71 shorts). The shorts and the spacing markers on M4 to M6 are the
  violations that the bounded detailed routing left. The router was falling fast in its last iteration,
  so the next pass routes to convergence. The 61 M8.L.1 markers are short M8 pieces of the power grid
  at the north edge of the hard-bit macros, which the grid script must avoid.
* Clock trunk below M5 (1.54% of its wire outside the pin access allowance). The trunk nets reach
  their buffers' pins on M2 to M4 for up to 3.89 um, beyond our 1 um allowance.
