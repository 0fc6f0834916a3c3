R36 and R37: R35 rebuilt on a new machine, the groups after the repair, and a placement density of 0.70
========================================================================================================

R36: R35 rebuilt from committed files
-------------------------------------

The machine was new, so main (0043560, RTL of 81131ac, flow of d4cb3c5) was taken from synthesis
through the placement repair again with ``make place FLOW_WORK=... FLOW_ARGS=NUM_CORES=8``. Before
the repair the worst slack was -797.906 ps and -2,040.8 ns on 9,690 endpoints (worst endpoint
``hardbit_banks[2].bank/macro/addr_in[5]``); after it -261.52 ps and -943.8 ns on 8,151 endpoints.
Both equal R35's figures to the last digit, so the flow repeats at eight threads. Synthesis to the
end of the repair took 73 minutes on the idle machine (global placement 21, the repair 26).

Endpoint groups after the repair
--------------------------------

Every endpoint with negative slack on R36's repaired database (``3_6_place_repair.odb``, SS, flow
SDC, placement parasitics), grouped by name with the bit indices taken out. The repair leaves a
plateau: the twelve worst groups lie within 21 ps of each other, from nine different startpoint
groups, so no single register or unit sets the worst slack any more.

=========  =========  ======================================================  ==================================================
worst ps   endpoints  endpoint group                                          worst startpoint group
=========  =========  ======================================================  ==================================================
-261.5     24         ``hardbit_banks[*].port/queue/occupied[*]``             ``state_banks[*].bank/macro/rdata_out[*]``
-259.6     47         ``veto/held[*]``                                        ``veto/bank_position[*]``
-257.5     24         ``hardbit_banks[*].bank/macro/addr_in[*]``              ``hardbit_banks[*].port/queue/pending_enable[*]``
-253.3     560        ``hardbit_banks[*].port/queue/pending_candidate[*]``    ``veto/undo_stage``
-250.8     5          ``state_banks[*].port/forward_valid``                   ``state_banks[*].port/queue/pending_valid[*]``
-250.8     16         ``veto/reversal_upper_delta[*]``                        ``veto/held[*]``
-250.6     16         ``veto/reversal_lower_delta[*]``                        ``veto/held[*]``
-250.5     17         ``stream_in/build_word[*]``                             ``veto/written_position[*]``
-250.2     40         ``state_banks[*].port/merge_newest_own[*]``             ``decode_bank[*]``
-248.6     24         ``hardbit_banks[*].port/queue/slot_cleared[*]``         ``hardbit_banks[*].port/queue/pending_enable[*]``
-248.6     40         ``state_banks[*].port/queue/occupied[*]``               ``state_banks[*].bank/macro/rdata_out[*]``
-240.1     2,434      ``veto/count[*]``                                       ``veto/held_effective[*]``
=========  =========  ======================================================  ==================================================

Three of the worst paths, read point by point with cell locations:

* ``veto/bank_position[12]`` to ``veto/held[100]`` (-259.6 ps): the register at (166, 97) um drives
  loads around x = 60 um through five buffers that the resizer put on the long net, 215 ps before
  the first gate of logic; the logic then crosses from x = 63 to x = 143 and back to x = 94 um.
* ``veto/undo_stage`` to ``hardbit_banks[1].port/queue/pending_candidate[1852]`` (-253.3 ps): one
  register feeds the pending candidates of all three hard-bit queues; a buffer of its tree stands at
  y = 53 um while the gate it drives stands at y = 94 um, and the register, its tree and the first
  gate take 280 ps before the queue's own logic (700 ps).
* ``state_banks[4]`` read data to ``hardbit_banks[1].port/queue/occupied[7]`` (-261.5 ps): the
  macro's data arrives at 240 ps, an OR5 outside the veto at (163, 32) um feeds two wire buffers
  up to (131, 102) um, 95 ps of wire and buffers, before 16 gates of veto and queue logic.

The plateau means that an RTL change to one group (for example a copy of ``undo_stage`` per
hard-bit queue) would move that group alone; the remaining gap of about 215 ps is spread over at
least twelve groups, most of them wire between the veto and the banks.

R37: placement density 0.70
---------------------------

R36's floorplan placed again with ``PLACE_DENSITY=0.70`` in place of 0.60, at eight threads, to
test whether packing the logic closer shortens the long nets above. The routability passes of
global placement again could not reach their target (weighted congestion 1.040, against 1.037 at
0.60). Before the repair: -780.54 ps and -1,878.7 ns on 9,823 endpoints (R36: -797.91 and
-2,040.8 ns); after the repair: -295.63 ps and -1,060.2 ns on 8,171 endpoints (R36: -261.52 and
-943.8 ns). The gain before the repair did not survive it, so the density stays at 0.60.

A third trial, global placement without the routability passes (``GPL_ROUTABILITY_DRIVEN=0``, since
they end short of their target anyway and spread the cells), was started at six threads and did not
finish within the session; it has no result.
