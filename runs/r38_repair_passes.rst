R38 to R42: main rebuilt again, the repair's phases, placement without the routability passes, the repair in passes
===================================================================================================================

Every figure here is from OpenSTA on the run's database with the flow's constraints, at the SS
corner in mode ``func``, with placement parasitics, in ps unless it says ns. Every run here starts
from R38's databases and runs at eight threads unless it says otherwise.

R38: main rebuilt on a new machine
----------------------------------

The machine was new again, so main (3c2e8da, RTL of 81131ac, flow of d4cb3c5) was taken from
synthesis through the placement repair with ``make place FLOW_WORK=... FLOW_ARGS=NUM_CORES=8``.
Before the repair: -797.906 ps and -2,040.8 ns on 9,690 endpoints; after it: -261.52 ps and
-943.8 ns on 8,151 endpoints (2,888 moves), equal to R35 and R36 to the last digit. Synthesis to the
end of the repair took 91 minutes, with other runs sharing the machine from global placement on.

R39: the repair's phases
------------------------

This OpenROAD's ``repair_timing`` takes ``-phases``, a list of repair phases in place of its own
sequence (the flow uses the tool's own: its legacy phase on the worst path, then a last phase of
Vt swaps). The other phases collect the pins to work on differently: the fan-in cone of the worst
endpoint (``WNS_CONE``), the fan-in of each endpoint (``ENDPOINT_FANIN``), the fan-out of each
start point (``STARTPOINT_FANOUT``), the worst path alone (``WNS_PATH``), all violating endpoints
(``TNS``). The start-point phase was the reason to try them, since the worst paths of R36 begin with
registers whose long nets carry five buffers. Each variant ran the flow's repair step from R38's
detailed placement with ``PLACE_REPAIR_PHASES``:

========  ===================================================  ==========================================
variant   phases                                               result
========  ===================================================  ==========================================
A         legacy, cone, start-point fan-out, last phase        the legacy phase ended at -263.79 ps as in
                                                               R38; the cone phase then collected no pin
                                                               (its threshold is the worst slack itself),
                                                               and the start-point phase stopped the tool
                                                               with a segmentation fault
B         path, cone, endpoint fan-in, start-point fan-out,    path phase -797.91 to -757.85 ps in 300
          all endpoints, last phase                            moves; cone phase to -710.77; endpoint
                                                               fan-in to -670.14; then the same
                                                               segmentation fault in the start-point phase
C         cone, endpoint fan-in, legacy, last phase            -262.09 ps and -802.2 ns after 27 minutes
                                                               (R38: -261.52 ps and -943.8 ns)
========  ===================================================  ==========================================

Both faults are in ``rsz::ViolatorCollector::printViolators`` under
``collectViolatorsByFanoutTraversal``, so the start-point phase cannot be used with this OpenROAD.
The cone and fan-in phases make hundreds of moves in a few iterations, but the legacy phase after
them ends where it ends alone. The flow keeps the tool's own sequence.

R40: global placement without the routability passes
----------------------------------------------------

R38's floorplan placed again with ``GPL_ROUTABILITY_DRIVEN=0`` at six threads, since the
routability passes never reach their target (weighted congestion from 1.119 down to 1.036 over 17 passes,
sixteen of them reverting to the snapshot with more inflation) and spread the cells. Before the repair
-777.53 ps and -2,316.7 ns (R38: -797.91 ps and -2,040.8 ns); after it -281.73 ps and -1,236.5 ns
(R38: -261.52 ps and -943.8 ns). Not taken; the gain before the repair did not survive it, as with
the density of 0.70 (R37).

R41: the repair run again on its own result
-------------------------------------------

R27c had run the repair a second time on R27's repaired database and gained 1 ps. The same was
done on R38's repaired database, whose worst paths differ:

========  ===============================================  ==========  ===========  =======
variant   start                                            WNS         TNS          minutes
========  ===============================================  ==========  ===========  =======
D         R38's repaired database, gate cloning allowed    -244.75     -522.7 ns    10
F         R38's repaired database, gate cloning off        -244.75     -522.7 ns    10
E         D's result, gate cloning allowed                 -244.72     -328.7 ns    8
========  ===============================================  ==========  ===========  =======

The second pass went on from -261.52 to -244.75 ps in 144 moves (31 buffers, 350 cells sized up,
114 pin swaps) and its last phase took 2,658 cells to SLVT. D and F made the same moves, so gate
cloning plays no part. A third pass (E) gained nothing on the worst endpoint and 194 ns of total
slack. The SLVT share after E is 17.75% of 219,144 cells (own Vt check on the placed database,
limit 32%), against 16.04% after R38.

So the repair step now runs in passes, each followed by legalization, until a pass gains less than
1 ps (at most four passes, ``PLACE_REPAIR_PASSES`` and ``PLACE_REPAIR_MIN_GAIN``).

R42: the repair in passes, in one session
-----------------------------------------

The committed step (68fa9e1) from R38's detailed placement, at eight threads: pass 1 ended at
-261.52 ps (gain 536.38 ps), pass 2 at -244.75 ps (gain 16.77 ps), pass 3 at -244.72 ps (gain
0.03 ps), where the step stopped. The placed design stands at -244.72 ps and -328.7 ns, against
-261.52 ps and -943.8 ns for R38, with 17.75% of its 219,144 cells SLVT (own Vt check, limit 32%).
The passes repeat the separate sessions of R41 (F and E) to the picosecond, and the step took 52
minutes against 26 for one pass.

Its placement is in ``doc/img/placement_r42.png`` (``scripts/layout_boxes.py`` and
``scripts/layout_image.py`` on ``3_6_place_repair.odb``, the colours of the README's picture). It
departs from the floorplan plan of the specification: the ingress (blue) spreads along the whole
north edge rather than the west third, and the veto (red) covers the west 210 um of the 362 um width
above the state-bank ports instead of the middle of the decode cluster. The flow places only the
macros and the pins; the placer puts the units where their nets pull them. Keeping the units to the
plan would need placement regions, which the flow does not set, and was not tried.

Endpoint groups after the second pass
-------------------------------------

On D's database the plateau of R36 has opened: three groups lead by 22 ps.

=========  =========  ======================================================  ==================================================
worst ps   endpoints  endpoint group                                          worst startpoint group
=========  =========  ======================================================  ==================================================
-244.8     24         ``hardbit_banks[*].port/queue/occupied[*]``             ``state_banks[*].bank/macro/rdata_out[*]``
-244.7     47         ``veto/held[*]``                                        ``engines[*].engine/decision_flip_position[*]``
-240.7     23         ``hardbit_banks[*].bank/macro/addr_in[*]``              ``hardbit_banks[*].port/queue/pending_enable[*]``
-218.2     40         ``state_banks[*].port/queue/occupied[*]``               ``state_banks[*].bank/macro/rdata_out[*]``
-216.7     17         ``stream_in/build_word[*]``                             ``veto/written_position[*]``
-208.6     68         veto flops named by synthesis                           ``state_banks[*].bank/macro/rdata_out[*]``
-201.9     21         ``hardbit_banks[*].port/read_address[*]``               ``hardbit_banks[*].port/queue/pending_enable[*]``
-201.8     24         ``hardbit_banks[*].port/queue/slot_cleared[*]``         ``hardbit_banks[*].port/queue/pending_enable[*]``
-201.7     16         ``veto/reversal_upper_delta[*]``                        ``veto/held[*]``
-198.3     47         ``veto/held_add_fit[*]``                                ``engines[*].engine/decision_flip_position[*]``
=========  =========  ======================================================  ==================================================

The three worst paths, read point by point:

* ``state_banks[4]`` read data to ``hardbit_banks[1].port/queue/occupied[7]`` (-244.8 ps): the
  macro's data arrives at 240 ps; three gates in the state port, an OR5 at (163, 32) um and a wire
  buffer bring it into the veto at 446 ps; fourteen gates of the veto, at about (130, 105) um, reach
  the hard-bit queue at 785 ps, and twelve gates of the queue end at 1,096 ps. About 30 levels of
  logic behind a macro read: the reversal's bank word turned into a correction push in the read's
  own cycle.
* ``engines[3].engine/decision_flip_position[10]`` to ``veto/held[211]`` (-244.7 ps): wire buffers
  and a tree buffer take the register's output from x = 117 to x = 206 um and back to x = 74 um by
  435 ps, before the first gate of logic; the logic runs west to x = 22 um and returns to the flop at
  x = 158 um. About 400 ps of the path is wire and buffers.
* ``hardbit_banks[1].port/queue/pending_enable[1]`` to the macro's ``addr_in[5]`` (-240.7 ps): 28
  levels inside the hard-bit port (four buffer trees of 13 to 23 loads among them), the queue's
  choice of the entry to drain and the address multiplexer, ending at 1,072 ps.

Two of the three are logic depth inside one cycle of the schedule, which no placement or repair
setting removes; the third is wire across the veto, which R37 and R40 did not shorten.

R43: R42 through the clock tree and global routing
--------------------------------------------------

R42's placement was taken through the clock tree (``do-cts``) and global routing (``do-grt``) at four
threads, with the flow of 68fa9e1, to see what the clock tree and routing add to main's RTL, which had
not been past placement. After the tree, with propagated clocks: -322.05 ps and -581.0 ns, against
-244.72 ps and -328.7 ns at placement with ideal clocks; the flow makes no setup repair after the tree
(``SETUP_REPAIR = 0``). The hold repair after the tree inserted 13,353 buffers and left -3.42 ps
(hold margin 10 ps). Global routing ended with no overflow (40.9% of the routing resources used,
2,560,162 um of wire). On the global routes, hold was -93.04 ps on 2,120 endpoints, the worst at the
scan inputs of the veto's flag flops (shift paths between flops behind the flag groups' clock gates,
which the flow's SDC times with ``scan_en`` free); the hold repair ran 61 minutes, inserted 85
buffers and left -33.88 ps, with 340 slew misses after it. The stage took 101 minutes. The flow
reports no setup slack at this stage, and none was measured here, so R43 has no setup figure on the
global routes. Detailed routing was not started.

