R03 first placement of the full design
======================================

The first synthesized netlist (NUM_CORES 2, the RTL of the working tree after commit e034b7a with
the edits of that hour) went through floorplan, global placement, repair_design and detailed
placement with the flow of commit e034b7a, in its own work folder, on four threads.

Floorplan. The outline script sized the core from the netlist after the scan swap::

    [INFO FLW-0901] Cells 24767.2 um2 with 20843 flops as SDFHx1, macros 5617.9 um2, core for 52% is 58432.9 um2
    [INFO FLW-0903] Derived die 349.920 x 174.960 um, core 345.600 x 169.020 um at (2.160, 2.970), utilization 52.02%
    [INFO FLW-0920] Reserved 1367 M7 tracks, from the fourth track on, every fourth

Global placement took 2046 s, repair_design inserted 12,587 buffers in 441 s, and detailed
placement legalized everything. Timing at SS after detailed placement, flow SDC, no clock tree::

    wns max -2355.00
    tns max -19515594.00
    Startpoint: veto/priority_bank[1]$_DFFE_PP_
    Endpoint: hardbit_banks[2].port/queue/entries[56]$_DFFE_PP_

Diagnosis:

* The worst paths start at the reversal's priority read (the bank index of the reverted entry) and
  run through the undo fields and the queue placement of the correction queues. They were long by
  construction: macro read, merge, crossbar, a sort of the undone positions and the push into three
  queues in one cycle.
* A second group came from ``scan_en``: with the enables free in the flow, the SDC gave ``scan_en``
  an input delay on ``clk`` and the crossing bound of 909 ps to the ``hclk`` flops, over a net of
  20,589 SE pins (-546 ps).
* The placer put the veto unit in the north-east and the engines in the south-west, not around
  the veto as the floorplan intends, since nothing fences them.

Fixes that followed: the reversal undo was taken in field order without the sort, and the ingress
paths into the column buffers were registered (commits a2e0e22, 85d5ba3, bd35989); the flow SDC gives
the scan enables a bound from the pin with hold cut, and caps fanout at 32 so that the resizer
builds trees (commit 5bcd887). Not yet done: a decision on fences or regions for the decode cluster,
and more pipelining of the veto decision chain.

==========================  ==========  =========
figure                      R03         limit
==========================  ==========  =========
die (um)                    349.92 x    2:1
                            174.96
utilization (DR-11)         52.02%      52%
standard-cell area (um2)    24,767      .
WNS, SS, func (ps)          -2,355      -45
TNS (ns)                    -19,516     .
==========================  ==========  =========
