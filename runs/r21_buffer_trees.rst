R21 buffer trees for high-fanout nets
=====================================

R20 found the core reset reaching its 20,000 flops through a dozen levels of buffers, and the
placed paths of R19 show the same chains on the veto's bank and batch selects and on the queues'
pending pushes. The resizer repairs a net of more than 32 loads by splitting off loads a buffer at a
time, so a net of a thousand loads ends up behind a chain of ``fanout``, ``wire`` and ``load_slew``
buffers, some of them ``BUFx2`` at fanout 32. R21 replaces that with a tree by location on every
net of more than 24 loads (``flow/fanout_trees.tcl``, before the resizer stage) and takes R19's
global placement of 7f0ce0e through the resizer, detailed placement, the 3,000-move repair, the
clock tree and global routing. The RTL and the outline are R19's and R20's. The stages ran from a
work tree at 7f0ce0e with the script of 338e803 as the resizer's hook, whose other hook scripts are
main's.

Result
------

=============================  ===============================  ===============================
figure                         R19 and R20                      R21
=============================  ===============================  ===============================
buffers of the trees           .                                9,786 on 1,997 nets, 3 levels
buffers of the resizer stage   11,492 in 3,219 nets             4,730 in 1,585 nets
WNS before the repair          -1,483 ps                        -1,108 ps
WNS after the repair           -621 ps                          -420 ps
TNS after the repair           -3,454 ns                        -1,609 ns
clock tree stage               13 min, 10,972 hold buffers      16 min, 11,275 hold buffers
global route overflow          0                                0
WNS after global route         -822 ps                          -563 ps
TNS after global route         -9,519 ns                        -3,398 ns (-2,288 with 2c26f60)
hold after global route        -12.4 ps, 38 endpoints           -10.0 ps, 21 endpoints
slew misses after the repair   329                              274
=============================  ===============================  ===============================

With the flow's own timing-driven global placement, which the runs since R17 left off for speed,
the same stages from R19's I/O placement gave -1,009 ps before the repair and -404 ps and -1,513 ns
after it (global placement 30 minutes against 7, the repair on four threads). That is the figure of
the flow as committed.

Slack at SS in mode func with the flow's SDC, placement parasitics and ideal clocks after placement,
and our report on ``5_1_grt.odb`` after global routing (both corners loaded, the SDC read again after
the tree, propagated clocks, global-route parasitics), as in R20. The repair ran on four threads in
R21 and took 67 minutes, against eight threads and 36 minutes in R19.

The core reset no longer limits. At global routing the path from the reset synchronizer to the
egress output register has +190 ps, where R20 had -438 ps:

.. code-block:: text

   Startpoint: core_reset/synchronizer/q$_SDFF_PP0_
   Endpoint: stream_out/tx_data[58]$_SDFF_PP0_
        core_reset/_5_/Y (OA21x2_ASAP7_75t_SL)               597.07
        load_slew15636, wire15635, wire15634 (BUFx12, BUFx12f)
        fanout_tree_7883276/Y (BUFx6f_ASAP7_75t_L)   fanout 20    815.48
        stream_out/_1845_/Y (OR2x2_ASAP7_75t_SL)             886.34
        stream_out/fanout_tree_69059393/Y            fanout 16    938.67
        stream_out/_1852_/Y (NOR2x1_ASAP7_75t_L)            1035.21
        190.27   slack (MET)

The same tree from ``scan_mode`` under the flow's bound of one period still had -183 ps. Of that,
417 ps were the mean clock arrival that the port budgets add to every input, which the bound, set
with ``-ignore_clock_latency``, should not see on an input that has no clock. 2c26f60 gives
``rst_n``, ``scan_en`` and ``scan_mode`` an input delay from the ideal edge. Read again with that SDC,
the path has +234 ps, TNS falls to -2,288 ns, and the worst slack is unchanged. The shift-mode miss of
R18 runs through the same pin and tree.

By endpoint group after global routing (worst slack in ps and failing endpoints):

=======================================  =================
group                                    R21
=======================================  =================
veto fits and held decisions             -563 / 148
veto flags (count, trusted, dirty)       -538 / 6,400
hard-bit queue counts and cleared flags  -505 / 76
hard-bit macro address and data pins     -502 / 408
state queue counts                       -490 / 64
decode block register                    -489 / 29
ingress held-update port                 -464 / 41
clock gate enables of the veto flags     -462 / 10
=======================================  =================

The 21 hold misses sit on scan inputs and macro data pins, the worst (-10.0 ps) on the ingress's
selected syndrome. The clock gates of the veto flags are late from the reset synchronizer (-288 ps
with 2c26f60) and from the decision chain: their enable takes the core reset besides the strobes.

Hold repair on global routes
----------------------------

The hold misses above come from the global-route parasitics, after the hold repair of the tree
stage. ``global_route_repair.tcl`` now repairs hold there too, with the tree stage's
margin of 10 ps and buffer cap of 8%. Run again on R21's tree, on four threads (46 minutes for the
stage against 23 on eight), it found 694 endpoints under the margin and inserted 765 buffers:

=============================  ===============  ==================
figure at global routing       R21              R21, hold repair
=============================  ===============  ==================
worst hold slack               -10.0 ps         +6.7 ps
hold misses                    21               0
WNS                            -563 ps          -563 ps
TNS (SDC of 2c26f60)           -2,288 ns        -2,288 ns
slew misses                    274              289
=============================  ===============  ==================

Trials that were not kept
-------------------------

* The resizer's own pre-placement buffering (``repair_design -pre_placement`` in front of the stock
  repair, on the same placement) stopped after 16 minutes with EST-0104, inconsistent parasitics.
* ABC's delay mapping (``ABC_AREA=1``) gave 2% more cell area at synthesis (die 361.26 x 180.63 um
  for 52%), but global placement did not converge: the overflow stayed at 0.25 from iteration 2,500
  to 5,900 while the estimated wire length grew from 1.3 to 30 m, and the run was stopped.
* A slew margin of 50% in the resizer stage (``SLEW_MARGIN=50``) with the trees added 19,128
  buffers instead of 4,730, and came to -439 ps and -1,742 ns after the repair, against -420 ps and
  -1,609 ns without it.
