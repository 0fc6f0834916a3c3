R18 clock tree and routing after the placement repair
=====================================================

R18 takes R17's repaired placement (``3_6_place_repair.odb``, RTL of 6577931) through the clock
tree, global and detailed routing with the flow of a9eb133: setup repair after the tree off, hold repair capped
at 8% of the instances, and ``SKIP_REPORT_METRICS=1``. Timing is at SS with the flow SDC
(``scan_en`` and ``scan_mode`` free), propagated clocks, and the global-route parasitics, read by
``report_checks`` in a session of its own after the stage.

=============================  ===============================  ===============================
figure                         R15 (no placement repair)        R18
=============================  ===============================  ===============================
WNS after placement            -2,749 ps                        -1,169 ps
WNS after the tree             -2,791 ps                        -1,272 ps
hold buffers                   9,704, stopped at the 5% cap     10,636, below the 8% cap
hold after the tree (flow)     -9.9 ps                          +9.8 ps
clock tree stage               20 min                           27 min
global route overflow          0                                0
wire after global route        1.82 m                           1.82 m
buffers of the slew repair     948 for 447 slew misses          838 for 394 slew misses
slew misses left               792                              754
WNS after global route         -2,947 ps                        -1,369 ps
TNS after global route         .                                -12,862 ns, 37,520 endpoints
hold after global route        .                                -5.6 ps, 5 endpoints
=============================  ===============================  ===============================

The first attempt at this run had setup repair on after the tree (1,500 moves on the worst
endpoint). With propagated clocks it spent 35 minutes on six threads without finishing, and a stack
sample showed it inside the timer's arrival search, so it was stopped and the repair turned off
(a9eb133). The tree costs 103 ps of setup against ideal clocks here, and cost 42 ps in R15.

Global routing keeps M7 almost free (0.64% used), with M2 and M3 at 52% and 53%. The 394 slew
misses come back as 754 once the repair's buffers are routed.

Detailed routing (``DETAILED_ROUTE_END_ITERATION=15``, twelve threads) converged to no violation in
nine iterations and 98 minutes, at a peak of 31.0 GB. R15 had stopped after four iterations at 891::

   [INFO DRT-0199]   Number of violations = 91421.
   [INFO DRT-0199]   Number of violations = 21715.
   [INFO DRT-0199]   Number of violations = 19709.
   [INFO DRT-0199]   Number of violations = 950.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The routed design has 1.46 m of wire (M7 3.8 mm) and 2.47 million vias, none on M1, M8 or M9.
Filler cells, the final database and the GDS followed (stage ``finish`` 14 minutes, GDS 1 minute).

By endpoint group after global routing (worst slack in ps and failing endpoints):

=======================================  =================
group                                    R18
=======================================  =================
veto flags, held decisions, reversal     -1,369 / 11,333
state and correction queues              -1,349 / 4,459
ingress held-update port                 -864 / 134
ingress column buffers                   -742 / 16,486
other state bank port registers          -594 / 471
other ingress registers                  -529 / 966
state bank merge of engine reads         -498 / 154
egress                                   -457 / 277
hard-bit macro read-modify-write         -449 / 625
state bank read address                  -379 / 125
AHB registers                            -369 / 1,000
engines                                  -288 / 1,384
=======================================  =================

The count of failing endpoints rises from about 13,500 after the placement repair (R17's trial) to
37,520 with propagated clocks and global-route parasitics, most of them in the ingress column buffers and the veto flags, which the worst-endpoint
repair never touches. The repair of total slack tried in R17 stayed on the worst endpoints' cones as
well, so these groups need fixes of their own.

Whole sign-off run
------------------

``signoff run -j 8 --record`` on the final database and GDS, from a work tree at abe771e with a copy of
the configuration whose ``[files]`` name this run's databases (synthesized netlist of R15). The copy
has its own name, so the run did not read the pending list and reports its four open checks as
failures. It took 7,681 s, with a largest process of 25.5 GB. Its lines, shortened:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   FAIL  size         1 of 2 items passed
           fail cells: 1.7294e+05 cells (at most 1.53e+05), buffers and ties aside
   PASS  structure, coverage, equiv, gatesim (24 of 24), mutants
   PASS  rtl          7 of 7 items passed
   PASS  grid, crossings, placement, macros, parasitics, corners, power, ir
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 4333 pins over; worst state_banks[1].port/queue/_5057_/A2 0.8085 ns (at most 0.32)
           fail slew/func/TT: 510 pins over;  fail slew/func/FF: 432 pins over (and the same in shift)
   FAIL  slack        24 of 36 items passed
           fail setup/func/SS: -1.4009 ns, veto/held_batch_bank[2]$_SDFF_PP0_/QN to veto/held[578]$_DFFE_PP_/D;
                12456 of 42118 endpoints miss
           fail setup/func/TT: -0.80884 ns;  fail setup/func/FF: -0.52628 ns
           fail hold/func/FF: -0.007262 ns, rx_data[41] to stream_in/data_in[41]$_DFF_P_/D; 12 of 41889
                endpoints miss (1 at SS and TT, -6 ps)
           fail setup/shift/SS: -0.69457 ns, rst_n to
                stream_in/buffers[0].halves[1].columns[17].marks[15]$_SDFFE_PP0P_/D
   FAIL  drc          3 of 4 items passed
           fail rule/M8.L.1: 61 of 'Minimum feature length of M8 : 40nm' at (296.10, 86.92) and 58 more
           note: the deck ran on 116 of the die's 578 windows
   PASS  routing      5 of 5 items passed
   PASS  exceptions, constrained, clocks, sdc, goals
   SIGNOFF FAIL r18 (not signed off): 24 passed; failed: size, drc, slack, electrical

Against R15, the routing, LVS and rtl checks now pass. The router's convergence removed the shorts and
spacing markers, and the rtl check passes because the fixed RTL (bit 16 of the check column pushed as
1) describes what synthesis had made of the old one. Setup at SS improved from -2.953 to -1.401 ns with
the placement repair, and the slew misses fell from 4,989 to 4,333. The remaining items:

* Setup. The worst paths are the veto's decision chain and its flag writes, as at global route.
* Hold at the input ports. ``rx_data[41]`` misses by 6 to 7 ps at every corner, and 12 endpoints
  miss at FF. The flow's hold repair left them, and a delay cell on each port's net is the fix.
* Shift mode. ``rst_n`` reaches about 20,000 flops through the scan-mode reset path in one cycle of
  the shift clock, 0.69 ns short at SS. A reset tree of its own, or a multicycle path with its proof,
  is the fix.
* Slew. The misses sit on the state queue's nets of high fanout and need a repair after detailed
  routing.
* M8.L.1. The short M8 pieces at the north edge of the hard-bit macros are unchanged from R15 and
  need a change in ``flow/pdn.tcl``.

Our own checks on the same database (``make own-manufacturability own-vt-mix own-scan-shift`` with
this run's results):

.. code-block:: text

   FAIL clock trunk: 98.58% of 13341.515 um of trunk wire on M5 to M7 (100% required)
   PASS padding: 0 of 59967 padded cells lack a free site beside them (zero required)
   PASS reserved tracks: 0 signal shapes on 1326 reserved M7 tracks (4943 M7 shapes checked, zero required)
   PASS vt_mix: SLVT 14.61% of 198913 cells (limit 32%)
   PASS scan_shift: 16 of 16 chains flushed, 20644 flops, 1423 cycles of 10 ns

The trunk wire below M5 is 151 um on M4, 25 um on M3 and 13 um on M2, beyond the 838 um of pin access
that the report leaves out.
