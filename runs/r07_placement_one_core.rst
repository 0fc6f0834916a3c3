R07 placement of the one-core design
====================================

The RTL of f7eec49 (NUM_CORES 1) with the flow and SDC of 5bcd887 went through floorplan, global
placement, repair_design and detailed placement on eight threads. Every check of the flow passed::

    [INFO FLW-0903] Derived die 341.820 x 170.910 um, core 331.776 x 166.590 um at (4.968, 2.160), utilization 52.08%
    [INFO FLW-0943] Constraints from constraints/lilyturf_fec.sdc match their objects, and check_setup is clean
    [INFO FLW-0953] 8 macros are placed legally
    [INFO FLW-0964] Every supply pin is connected, and 2 supply grids are whole

Global placement took 1756 s and ended at an overflow of 0.194 with 182,936 instances. After
repair_design and detailed placement the design holds 193,197 instances (182,768 cells, 3,419 tie
cells, 7,002 taps and the eight macros), 24,786 um2 of standard cells, 55% of the core with the
macros. The layout picture in the README is of this database (``make picture``).

Timing at SS after detailed placement, flow SDC, no clock tree::

    wns max -2462.13
    tns max -14973524.00
    Startpoint: hardbit_banks[0].port/queue/count[0]$_SDFF_PP0_
    Endpoint: state_banks[3].port/queue/entries[280]$_DFFE_PP_

12,927 endpoints miss setup. The worst path is the V2 decision chain of the veto unit: a correction
queue's occupancy, the room checks of the four decisions of a batch one after another, the push valid
and the placement of the entries in a state queue, 23 cell levels and about 2.5 ns. Next come the
``scan_mode`` reset mux into the column-mark flops (-482 ps, a flow-only path of the free scan
enables) and the write port of the state banks (-5 ps against the macro's 50 ps setup).

What it decided: the one-core design fits the 52% outline as sized, but setup at placement is far
from the 5% target. The V2 chain has to be split: the room checks can be computed at V1 from the
occupancy at the start of the batch and the needs of each decision, leaving only the acceptance
chain for V2. The placer put ingress along the north edge and the veto unit in the middle band,
not in the thirds that the floorplan intends, since no region fences them.

=======================  ===========  ===========  ========
figure                   R03          R07          target
=======================  ===========  ===========  ========
NUM_CORES                2            1            .
placed instances         209,020      193,197      51,000
WNS, SS (ps)             -2,355       -2,462       -45
TNS (ns)                 -19,516      -14,974      .
die (um)                 349.92 x     341.82 x     2:1
                         174.96       170.91
=======================  ===========  ===========  ========
