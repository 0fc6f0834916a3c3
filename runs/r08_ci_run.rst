R08 CI run on a clean clone
===========================

``.ci/run`` ran on a clean clone of dba5f88 with an empty HOME. The two lanes ran side by side:

=======================  ======  ==========================================================
step                     result  time and figures
=======================  ======  ==========================================================
model self-test          PASS    6 s
case check               PASS    13 s, every committed case equals a fresh one
sign-off function        PASS    939 s: lock, design, bench (12 runs, latency 1544, 64 bits
                                 per cycle), mutants 26 of 30 and 19 of 20
flow through global      PASS    4850 s: synthesis, floorplan with its checks, global
placement                        placement (1746 s, overflow 0.195), floorplan check at
                                 52.11%, rejection of a macro turned R180
sign-off early           FAIL    sdc, see below
=======================  ======  ==========================================================

The early run failed its sdc check in mode ``shift``::

    fail input_delay/shift: haddr[0], haddr[10], haddr[11] and 24 more: no [[timing.port]] gives input_ns
    (the SDC has [0, 1.25] ns as written at SS); rx_data[0], ... no [[timing.port]] gives input_ns
    fail output_delay/shift: hrdata[0], ... tx_data[0], ... no [[timing.port]] gives output_ns

Diagnosis: the specification's port budgets are for mode ``func`` only, while the SDC keeps the
functional ports' delays in ``shift``, so sign-off found delays with no budget to hold them to.

Fix: commit 67b539a states the same budgets for mode ``shift`` in the sign-off configuration. The
early run on the same placed database then passed every check (lock, placement, exceptions,
constrained, sdc). The whole CI run takes about 100 minutes, far over the 20-minute aim: synthesis
takes 28 minutes and global placement 29 minutes of the flow lane.
