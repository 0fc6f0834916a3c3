R56: the RTL of main routed on the fixed outline, and its sign-off run
=======================================================================

R56 is the first layout of the RTL of main (cc73710) routed in detail on the outline fixed at the RTL
freeze. It ran the flow of ca2f5d6 from R55's global routes: R53's synthesis, floorplan, placement
and clock tree, global routing with the layer adjustments of R55, and the setup repair on global
routes (the record of R54 and R55). Detailed routing, fill and finishing ran at fourteen threads.

Cause
-----

R54 and R55 had been stopped after their third detailed-routing iteration, at 44,443 and 29,883
violations, since the counts had fallen little from the second iteration and each iteration took 20
to 45 minutes. The flow of ca2f5d6 keeps R55's layer adjustments, which had the fewer violations,
and bounds detailed routing at six iterations, so that the run and a whole sign-off run fit one
working day.

Detailed routing
----------------

The router's own counts (``5_2_route.log``). The first three iterations repeat R55's exactly, at
fourteen threads against twelve:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          122,712     17.5
1          33,015      21.7
2          29,883      19.8
3          2,281       10.7
4          203         2.8
5          52          0.7
6 (tiles)  23          1.3
=========  ==========  =======

The fourth iteration, which R54 and R55 never reached, took the count from 29,883 to 2,281, so the
routing converges on the fixed outline and the earlier runs were stopped too soon. The 74.6 minutes
of the stage peaked at 36.6 GB. The 23 violations left are 16 M6 spacing violations between clock
nets of the register tree and the via stacks of the power grid, one M6 short, five M3 shorts and one
M3 spacing violation in the veto unit::

   Viol/Layer          M3     M6
   Metal Spacing        1     16
   Short                5      1

Wire length is 1.873 m (M2 0.261, M3 0.532, M4 0.462, M5 0.364, M6 0.187, M7 0.067 m) with 3.10
million vias. ``check_antennas`` reported no violation. The flow now runs detailed routing up to its
twentieth iteration, with the antenna round of before (``flow/config.mk``).

Routing repair on the routed database
-------------------------------------

A trial repair step, an OpenROAD script that was not committed, loaded ``5_2_route.odb``, took
the wires off the 19 signal nets named in the router's report and ran the router again with the rest
of the wiring in place. The router stopped with DRT-1231 on the scan-enable pin of a flip-bank flop
of the veto unit, whose net had kept its wires, and the step took that net's wires off too and
started again. The second attempt had 264 violations at 80% of its first iteration when it stopped
with DRT-1231 on a hard-bit queue flop's scan-enable pin. The third attempt was stopped at its start,
22 minutes into the step, so that the sign-off run could have the machine's memory. The step is not
part of the flow.

Flow's final report
-------------------

The flow's own final report (OpenSTA on ``6_final.odb`` with OpenRCX parasitics) gave -300.80 ps and
-849.7 ns with 5,417 failing setup endpoints, hold -8.96 ps on 77 endpoints, 3,012 slew and three
capacitance misses, and a design area of 37,729 um2 (69% of the core). On R55's global routes after
the setup repair the worst slack had been -197.76 ps and the total -565.5 ns, so the detailed routes
cost about 100 ps at the worst endpoint. The flow's own drop analysis there (2.94% on VDD) uses the
platform's default activity at 410 mW and is not the sign-off figure.

Sign-off run
------------

``signoff run signoff/lilyturf_fec.toml -j 8 --record`` on the checkout of ca2f5d6 with R56's
results, about 100 minutes. Its figures are the ``lilyturf_fec`` rows of ``runs/signoff.csv``. The verdict
is SIGNOFF FAIL: 19 checks passed, and rtl, routing, ir, lvs and clocks failed, with size, drc, slack
and electrical open on the pending list.

============================  ==============================================================
check                         R56
============================  ==============================================================
lock, design, structure       pass
bench, gatesim                16 of 16 and 24 of 24 items; latency 1544, 64 bits per cycle
coverage, mutants             99.05% lines, 98.64% branches; 90% and 95%
equiv, crossings, macros      pass
grid, placement, parasitics   pass
power                         138.1 mW (macros 61.8 mW)
ir                            0.67% VDD, 0.76% VSS (5.3 mV), within the 1% share; the check
                              failed only because the pending list still held its row
size                          203,154 cells, buffers and ties aside (at most 153,000)
setup, func                   -300.8 ps at SS (5,417 of 54,052 endpoints, -849.7 ns),
                              -58.2 ps at TT (402), +41.8 ps at FF
setup, shift                  -1.1 ps at SS (3 endpoints from ``rst_n``), met at TT and FF
hold                          -7.1 ps at FF on 38 scan inputs, +14.0 ps at SS, +6.4 ps at TT
electrical                    3,012 slew misses at SS, 60 at TT, 37 at FF; 3 to 6 capacitance
clocks                        port skew 57.6 ps at SS (45.45 ps allowed), clock slew 286.6 ps
                              at TT on 14 pins (60 ps allowed)
routing                       the router's 23 violations (6 shorts)
lvs                           6 of 7 items, the same 6 shorts
drc                           22 markers in 116 of 578 windows: 16 M8.L.1, 4 M6.S.1, 2 M6.AUX.3
rtl                           error: ``read_slang`` was killed by the kernel at 27.7 GB while the
                              hand-off views ran beside the sign-off run
============================  ==============================================================

The worst setup path runs from a held decision of the veto unit into a flag count
(``veto/held[424]`` to ``veto/count[1149]``). The hold misses are scan inputs of the veto's
select-bank read copies fed by its counts, 7 ps short at FF in both modes. The worst slew (0.846 ns at
SS) is at a veto correction-push flop. The port-skew misses are the east-edge ``tx_data`` registers,
clocked 57.6 ps after the mean of the port registers.

The rtl check was run again alone (``--only rtl``, 29 minutes, about 40 GB in its reader and 35 GB
in the check itself) and failed 6 of 7 items::

   fail random: 2 differences from the RTL in 64 random runs of 20000 cycles:
   veto.correction_group_data[10] in cycle 0, veto.correction_group_data[7] in cycle 0

Both bits come from the veto's push register of correction groups, which takes either the decided or
the undone group. The proof of the routed netlist against the synthesized one (equiv) passes, and
the bench passes on both netlists, so the difference lies between the RTL as the check reads it and
synthesis, in states that the random start gives. It was not traced further in this run; R18 (RTL of 6577931) passed.

Hand-off views
--------------

``make do-views`` wrote the abstract, GDS, netlist, SPEF and the four timing models from R56's final
database, each model in a session of its own corner. Its first attempt ran beside the sign-off run
and was stopped there; the plain SDC of each mode was written after the rtl check, with the mean
clock arrival at the registers of 374.97 ps (clk) and 191.93 ps (hclk) at SS, 229.66 and 113.09 ps
at FF.
