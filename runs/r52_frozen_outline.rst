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

These are our own estimates, not sign-off's: sign-off's IR check needs the routed design and the
workload's power on its parasitics.
