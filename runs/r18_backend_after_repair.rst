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
No sign-off run of this database fitted in the session, so it has no sign-off figures yet.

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
