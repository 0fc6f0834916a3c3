R52 and R53: the outline fixed at the RTL freeze, and the M9 straps over the macros
===================================================================================

Every timing figure here is from OpenSTA on the run's database with the flow's constraints, at the SS
corner in mode ``func``, with placement parasitics, in ps unless it says ns. Both runs went from
synthesis with ``make place`` on eight threads, each in a worktree of its own commit, with the other
run, a CI run or the mutant check beside it.

Cause
-----

The locked limits hold the die at the outline fixed at the RTL freeze (339.660 x 169.830 um, core
331.776 x 165.510 um at (3.888, 2.160)) and the static drop at 1% per rail, the slice's share of the
2%. Until then the flow had derived the outline again after each RTL change, last 363.960 x
181.980 um (R49), and the grid had one M9 strap of each net in every 5.12 um (R15: 1.90% on VDD, 1.89%
on VSS in sign-off).

Runs
----

=====  =======  ============================================================================
run    commit   what
=====  =======  ============================================================================
R52    47c2287  RTL of cc73710 (synthesized from 5bcfef7, whose RTL differs only by assertions,
                which synthesis ignores) on the fixed outline, the grid of before, placement
                density 0.72
R53    d794a9a  the same netlist (R52's synthesis results copied) and flow, with the two added
                M9 straps of each net in every 5.12 um
=====  =======  ============================================================================

Both run the floorplan, global placement, the resizer, detailed placement and the placement repair
in passes. The floorplan reports (FLW-0904)::

   Fixed die 339.660 x 169.830 um, core 331.776 x 165.510 um; cells 27534.0 um2 with 26611 flops
   as SDFHx1, macros 5617.9 um2, core utilization 60.37% (target 52%)

R52
---

==========================================  ==================================================
figure                                      R52
==========================================  ==================================================
worst slack after the resizer               -739.83 ps
repair passes                               -119.94, -75.46, -57.07, -51.73 ps
TNS after the repair                        -13.5 ns, 1,485 failing endpoints
design area after detailed placement        35,737 um2 with macros (65% of the core)
SLVT share (own Vt check)                   18.96% of 220,399 cells
==========================================  ==================================================

The worst endpoint groups after the repair (worst slack in ps, failing endpoints):

=========================================================  ==========
group                                                      R52
=========================================================  ==========
ingress build word                                         -51.7 / 17
hard-bit queues' pending enables                           -45.5 / 11
hard-bit queues' count-enable copies                       -43.2 / 10
veto held-decision fits                                    -36.8 / 27
veto held decisions                                        -33.7 / 32
state banks' write forwarding                              -31.0 / 5
state banks' merge of the newest own entry                 -30.4 / 7
veto flag counts                                           -30.2 / 947
ingress apply column and delta                             -26.4 / 35
=========================================================  ==========

On the larger derived outline the RTL of 21a9f1d, which differs only in the AHB handshakes, with the
same flow but for the outline and a placement density of 0.60, ended at -68.54 ps and -12.6 ns with 1,023 failing endpoints (R49, R51). On the fixed
outline the worst endpoint is 16.8 ps better and 462 more endpoints fail, 947 of them the veto's flag
counts within 31 ps.

R53
---

R53 is R52's netlist and flow with the grid of d794a9a, from the floorplan on.

==========================================  ==================  ==================
figure                                      R52                 R53
==========================================  ==================  ==================
worst slack after the resizer               -739.83 ps          -736.56 ps
repair passes                               -119.94, -75.46,    -122.63, -67.48,
                                            -57.07, -51.73 ps   -65.31, -65.39 ps
TNS after the repair                        -13.5 ns            -39.4 ns
failing endpoints                           1,485               2,731
==========================================  ==================  ==================

=========================================================  =============  =============
group (worst slack in ps, failing endpoints)               R52            R53
=========================================================  =============  =============
ingress build word                                         -51.7 / 17     -65.4 / 17
hard-bit queues' pending enables                           -45.5 / 11     -62.0 / 11
hard-bit queues' count-enable copies                       -43.2 / 10     -60.4 / 11
veto held decisions                                        -33.7 / 32     -52.3 / 35
veto flag counts                                           -30.2 / 947    -46.8 / 1,582
veto held-decision fits                                    -36.8 / 27     -45.0 / 28
=========================================================  =============  =============

The two runs differ only in the supply shapes above the rows: M8 and M9 everywhere, and the stacks
through M5 to M7 over the macros, which the routability passes of global placement see. Their global
placements ended at overflow 0.195 and 0.194 with HPWL within 0.2%, and every group of R53 is 8 to
19 ps worse. One pair of runs does not tell whether the grid or the placer's sensitivity to any change
made the difference; R52 and R49 differ by 17 ps the other way for a change of outline. The placement
of R53 is in ``doc/img/placement_r53.png``.

R53 went on through the clock tree (``make do-cts``, eight threads, 14 minutes): hold repair
inserted 10,813 buffers for 6,801 endpoints, worst hold +9.35 ps, and setup stands at -176.95 ps and
-326.9 ns with propagated clocks (flow's report), against -191.10 ps and -259.8 ns for R52.

R53 then went through global routing (``make do-5_1_grt``, eight threads, 45 minutes, 22 of them in
the hold repair on global routes):

==========================================  ==================================================
figure                                      R53 after global routing
==========================================  ==================================================
overflow                                    0, after 10 extra iterations
usage                                       M2 56.7%, M3 59.2%, M4 42.1%, M5 34.2%, M6 25.4%,
                                            M7 7.5%; 41.3% in all
wire                                        2.29 m
repair on global routes                     587 buffers for 274 slew misses, 115 left;
                                            1,945 hold buffers, worst hold +3.68 ps
==========================================  ==================================================

With the global routes' parasitics, propagated clocks and ``scan_en`` and ``scan_mode`` held at 0
(OpenSTA on ``5_1_grt.odb``), setup is -307.11 ps and -437.9 ns. The worst groups (of the 3,000
worst endpoints, all failing) are the veto's held decisions (-307.1 ps, 40), its flag banks' dirty,
frozen and trusted flags (-245.1, -227.4 and -202.9 ps, 1,439), its flag counts (-241.5 ps, 1,278)
and the hard-bit queues' enables (-181.5 ps): the veto's groups lose most between the tree and the
global routes.

The core at 68% of the fixed outline after the repairs (design area 37,459 um2 with macros) routes
globally without overflow. Detailed routing was not started, since setup is far from met.

Static drop
-----------

Our own analysis: OpenROAD's ``analyze_power_grid`` on VDD with all M9 shapes as sources, the
platform's resistances and M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3, the activity of
the sign-off workload (read from a sign-off power run on a placed database, which then stopped for
want of routed nets), the TT libraries, and each macro drawing its sign-off power (4 mW a hard-bit
bank, 2 mW a state bank). On R52's placement after the resizer (``3_5_place_dp.odb``):

==========================================  ================  ================
figure                                      grid of R52       grid of d794a9a
==========================================  ================  ================
worst drop on VDD                           13.3 mV (1.90%)   5.9 mV (0.85%)
at                                          state bank 3      a clock gate in ingress
state banks                                 6.5 to 13.3 mV    2.8 to 4.2 mV
hard-bit banks                              0.9 mV            0.9 mV
VDD stacks into a state bank's pins         44 or 88          132 to 220
==========================================  ================  ================

The second column is the same database with the grid removed and rebuilt by d794a9a's
``pdn.tcl`` (``pdngen -ripup``); the reserved M7 tracks stayed clear of supply shapes and both grids
whole. Each state bank is 8.36 um wide and met one VDD strap (two for bank 4), so its 2 mW went
through 44 stacks. The worst drop that is left sits at a clock gate that drives its whole clock net
before the clock tree. On the global placement before the resizer the same analysis gave 47 mV at
cells beside unbuffered nets of hundreds of loads, which the resizer buffers, so it was not used.

On R53's database after the clock tree (``4_1_cts.odb``, the grid as the flow built it), the same
analysis gives 4.24 mV (0.61%) worst on VDD, at state bank 1, and 4.23 mV (0.60%) on VSS; the cells
draw 62.4 mW in it, where sign-off's workload gave R15 about 93 mW besides the macros.

These are our own estimates, not sign-off's: sign-off's IR check needs the routed design and the
workload's power on its parasitics.

R52 through the clock tree
--------------------------

R52's placement went on through the clock tree (``make do-cts``, eight threads, 15 minutes) to judge
the next stage before R53 reached it. With propagated clocks after the tree and its hold repair:

==========================================  ==================================================
figure                                      R52 after the tree
==========================================  ==================================================
hold repair                                 10,903 buffers for 7,060 endpoints; worst hold
                                            +9.11 ps (flow's report)
setup                                       -191.10 ps and -259.8 ns (flow's report)
mean clock arrival at the registers         clk 422.09 ps at SS, 280.45 ps at FF; hclk 214.26 and
                                            132.81 ps (the hand-off SDC's latency step)
setup skew, clk                             266.74 ps: source latency 462.49 ps at a veto
                                            register against 223.01 ps at a flag bank's clock gate
==========================================  ==================================================

The worst groups after the tree (OpenSTA on ``4_1_cts.odb``, worst slack in ps, failing endpoints):

=========================================================  ============
group                                                      after tree
=========================================================  ============
ingress syndrome clock gates (enable)                      -196.2 / 4
veto flag counts                                           -127.3 / 1,754
ingress mark clock gates (enable)                          -127.3 / 2
veto flag-bank clock gates (enable)                        -117.2 / 5
veto flag banks' dirty flags                               -108.8 / 518
veto flag banks' frozen flags                              -106.4 / 413
ingress build word                                         -97.3 / 17
=========================================================  ============

The groups are the same with ``scan_en`` and ``scan_mode`` held at 0, as sign-off's func mode holds
them. The clock gates sit near the root of the tree, 240 to 300 ps earlier than the registers they
feed, so their enables lose that time against ideal clocks: the worst path runs from the core reset
synchronizer (clocked at 450 ps) through the reset's buffer tree into an ingress syndrome gate's
enable, whose clock arrives at 148 ps through four buffers. The flag counts lost 97 ps against the
placement (-30.2 ps there); their paths have not been read yet. 3,008 endpoints fail. Routing was not started: the tree costs 140 ps on the
worst endpoint, and the clock gates' place in the tree has to be dealt with first.
