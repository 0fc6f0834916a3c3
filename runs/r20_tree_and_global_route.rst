R20 clock tree and global routing of the timing changes
=======================================================

R20 takes R19's repaired placement of 7f0ce0e through the clock tree and global routing, with the
flow of main (commit 5e5f1cc; the stages ran from a work tree at 7f0ce0e, whose hook scripts are the
same). It asks whether R19's gain at placement survives the tree and the routed parasitics, against
R18, which did the same from R17's placement of the frozen RTL. Both stages ran on eight threads.

=============================  ===============================  ===============================
figure                         R18 (RTL of 6577931)             R20 (RTL of 7f0ce0e)
=============================  ===============================  ===============================
WNS after placement repair     -1,169 ps                        -621 ps
clock tree stage               27 min                           13 min
WNS after the tree (flow)      -1,272 ps                        -1,011 ps
hold buffers                   10,636, below the 8% cap         10,972, below the 8% cap
hold after the tree (flow)     +9.8 ps                          +9.8 ps
global route overflow          0                                0
slew misses after the repair   754                              329 (607 found, 1,275 buffers)
WNS after global route         -1,369 ps                        -822 ps
TNS after global route         -12,862 ns, 37,520 endpoints     -9,519 ns, 41,707 endpoints
hold after global route        -5.6 ps, 5 endpoints             -12.4 ps, 38 endpoints
global route stage             .                                29 min
=============================  ===============================  ===============================

Slack after global routing is our own report on ``5_1_grt.odb`` in the flow's session (both corners
loaded, the SDC read again after the tree, propagated clocks, global-route parasitics), as in R18.
M2 and M3 stand at 55% and 56% of their resources, M7 at 2%.

By endpoint group after global routing (worst slack in ps and failing endpoints):

=======================================  =================
group                                    R20
=======================================  =================
egress output register                   -822 / 128
clock gate enables of the veto flags     -772 / 10
ingress column buffer marks              -749 / 3,952
veto fits and held decisions             -742 / 183
queue counts                             -728 / 108
hard-bit macro address and data pins     -714 / 408
ingress held-update port                 -713 / 26
veto flags (count, trusted, dirty)       -707 / 6,400
=======================================  =================

The tree costs R20 390 ps of setup against placement with ideal clocks, where it cost R18 103 ps.
At global routing R20 still stands 547 ps ahead of R18 (-822 against -1,369 ps), as it did at
placement (548 ps). The worst paths move from the veto to the egress output register (-603 ps after
the placement repair) and the ingress column buffers. The 38 hold misses all sit on scan inputs, 22 of them on
the new push-data registers of the veto, which the hold repair with its 10 ps margin left at up to
12 ps.

The worst paths of the first three groups are not in the veto or the egress logic. They run through
the core reset, from ``core_reset`` to about 20,000 flops over a buffer tree of a dozen levels, some
of them ``BUFx2`` at fanout 32:

.. code-block:: text

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: stream_out/tx_data[58]$_SDFF_PP0_
        core_reset/_5_/Y (OA21x2_ASAP7_75t_SL)     571.61
        ... 15 buffers ...
        stream_out/_1852_/Y (NOR2x1_ASAP7_75t_L)  1649.26
        -821.52   slack (VIOLATED)
   Startpoint: core_reset/synchronizer/q$_SDFF_PP0_
   Endpoint: stream_out/tx_data[58]$_SDFF_PP0_
        -438.32   slack (VIOLATED)
   Startpoint: core_reset/synchronizer/q$_SDFF_PP0_
   Endpoint: veto/flag_banks[4].gate/gate_cell
        -573.35   slack (VIOLATED)

The path from ``scan_mode`` exists only because the flow's SDC leaves the scan enables free, with the
0.909 ns bound of asynchronous inputs; in sign-off, case analysis holds ``scan_mode`` in mode func,
and the same tree is the shift-mode miss of R18 (``rst_n``, -0.69 ns). The path from the reset
synchronizer is a real one in mode func: its synchronous reset reaches the egress output register,
the clock gates of the veto flags and the ingress column buffers 438 to 573 ps late. The reset
therefore needs a tree of its own, built for its 20,000 loads like a clock tree, before the slack of
the logic can be read from these groups.

Not done: detailed routing, the final database and a sign-off run of this RTL, which did not fit in
the session.
