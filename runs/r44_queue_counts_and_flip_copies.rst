R44 to R46: queue counts, the correction queues' head, and bank copies of the flips
===================================================================================

Every figure here is from OpenSTA on the run's database with the flow's constraints, at the SS
corner in mode ``func``, with placement parasitics, in ps unless it says ns. Each run went from
synthesis through the placement repair with ``make place``, in a worktree of its own commit, while
other runs shared the machine.

Cause
-----

After the repair of R42 three groups of endpoints led by 22 ps (``r38_repair_passes.rst``):

* the reversal's undo, found from T's word about 30 logic levels behind the bank read, ended in the
  occupancy registers of the hard-bit and state queues (-244.8 and -218.2 ps);
* the engines' flip registers ran to the flags of all five banks through about 400 ps of wire and
  buffers before the held decisions (-244.7 ps);
* the correction queues chose between an arriving entry and the stored head, with the address
  multiplexer behind the choice, on the paths into the hard-bit macro address (-240.7 ps) and the
  correction read address (-201.9 ps).

Changes
-------

===========  ==================================================================================
commit       change
===========  ==================================================================================
4234408      The queues register their occupancy for every combination of group enables, and the
             registered enables select a cycle later. The late pushes of an undo shift in behind the
             selected count. The correction queues take their head from the slots only, so an entry
             drains from u + 2 at the earliest. This is a change of the schedule, which the
             specification (section Drain) and the model follow.
547db0a      Each state bank reads its flags and decodes its group masks from a copy of the engines'
             flip registers of its own (720 flops), loaded from the engines' next state.
a7e1b3c      Outline for 547db0a, as outline.tcl derives it: 363.960 x 181.980 um at 51.94%.
d744d0e      The workload run at p = 0.007 with channel seed 210 (below).
159b894      The reversal's crossing deltas are looked up at u + 1 from the registered target entry.
bdf62c2      A queue that drains from the overlay keeps its head-valid flag in a register of its own.
549d126      The occupancy select takes a copy of the pending enables of its own.
===========  ==================================================================================

The committed cases all came out the same under the new drain rule, so no case told it from the old
one. A model probe on workload streams with other channel seeds found that seed 210 at p = 0.007
turns one decision into a room outcome, and the workload run now uses it: its last counter read
gives ROOM = 1. With the hard-bit queues set back to the overlay head, the bench fails on that read
(``read 0x00000000, expected 0x00000001``). The head-valid register of bdf62c2 is held to the count
by an assertion, which fails in every run on a flag that leaves out the pushes.

Runs
----

=====  =========  ========  ==========  =====================  ======================  =========
run    commit     threads   outline     before the repair      after the repair        minutes
=====  =========  ========  ==========  =====================  ======================  =========
R44    4234408    8         361.800     -756.81, -2,210.3 ns   -258.08 after pass 1,   .
                                                               stopped in pass 2
R45    a7e1b3c    7         363.960     -886.24, -1,915.0 ns   -113.83, -95.8 ns       131
R46    549d126    8         363.960     -714.93, -1,906.3 ns   -104.41, -43.7 ns       110         
=====  =========  ========  ==========  =====================  ======================  =========

R44 carries the queue changes alone, on the outline of 81131ac (52.49%, within the 0.5% of the
floorplan check). Its first repair pass ended at -258.08 ps, against -261.52 ps for R38, with the
worst endpoint at ``veto/held``, the wire path that the queue changes do not touch. It was stopped in
its second pass to give the machine to R46 and CI.

R45 adds the bank copies. Before the repair its worst endpoint, the ingress build word, is worse
than R44's, but its four repair passes went on to -155.88, -124.40, -114.42 and -113.83 ps, against
-244.72 ps for R42. It has 18.91% SLVT cells of 222,652 (own Vt check, limit 32%). The endpoint
groups it leaves:

=========  =========  ======================================================  ==================================================
worst ps   endpoints  endpoint group                                          worst startpoint group
=========  =========  ======================================================  ==================================================
-113.8     17         ``stream_in/build_word[*]``                             ``state_banks[*].port/queue/pending_valid[*]``
-112.7     16         ``veto/reversal_lower_delta[*]``                        ``veto/held[*]``
-111.6     40         ``veto/held[*]``                                        ``veto/bank_position[*]``
-106.4     16         ``veto/reversal_upper_delta[*]``                        ``veto/held[*]``
-82.5      12         ``hardbit_banks[*].port/queue/pending_enable[*]``       ``state_banks[*].bank/macro/rdata_out[*]``
-82.0      259        ``hardbit_banks[*].port/queue/pending_candidate[*]``    ``hardbit_banks[*].port/queue/pending_enable[*]``
-71.4      14         ``state_banks[*].port/merge_newest_own[*]``             ``state_banks[*].port/queue/pending_enable[*]``
-70.2      78         ``veto/state_group_data[*]``                            ``scan_mode``
-65.7      624        ``veto/flag_banks[*].bank_frozen[*]``                   ``state_banks[*].bank/macro/rdata_out[*]``
=========  =========  ======================================================  ==================================================

The first, second, fourth and sixth groups are what 159b894, bdf62c2 and 549d126 were made for: the
late pushes' count now reached the head-valid flag and through the drain routing the build word,
the crossing deltas were looked up behind the decision chain, and the occupancy select waited for the
pending enables' buffer trees. R46 is the committed step with all of them.

R46, the committed step (549d126), went to -171.40, -116.03, -107.00 and -104.41 ps in its four
repair passes, and ends at -104.41 ps and -43.7 ns on 2,147 endpoints, against -244.72 ps, -328.7 ns
and about 8,000 endpoints for R42. It has 16.72% SLVT cells of 223,045 (own Vt check, limit 32%),
and the outline script counts 27,543 um2 of cells with 26,526 flops at the floorplan, against 26,811
um2 and 25,134 flops for R42. The groups it leaves:

=========  =========  ======================================================  ==================================================
worst ps   endpoints  endpoint group                                          worst startpoint group
=========  =========  ======================================================  ==================================================
-104.4     43         ``veto/held[*]``                                        ``veto/bank_position[*]``
-100.7     17         ``stream_in/build_word[*]``                             ``state_banks[*].port/queue/pending_enable[*]``
-95.5      12         ``state_banks[*].port/merge_newest_own[*]``             ``state_banks[*].port/queue/pending_enable[*]``
-90.5      5          ``state_banks[*].port/forward_valid``                   ``state_banks[*].port/queue/pending_enable[*]``
-62.6      23         ``veto/held_add_fit[*]``                                ``update_slot``
-62.5      24         ``hardbit_banks[*].port/queue/pending_enable[*]``       ``state_banks[*].bank/macro/rdata_out[*]``
                      and its copy
-61.2      202        ``hardbit_banks[*].port/queue/pending_candidate[*]``    ``veto/undo_stage``
-60.0      64         ``veto/state_push_entry[*]``                            ``rst_n``
-55.8      425        ``veto/flag_banks[*].bank_frozen[*]``                   ``state_banks[*].bank/macro/rdata_out[*]``
=========  =========  ======================================================  ==================================================

The reversal's crossing deltas and the occupancy select no longer lead. The worst path of R45's held
group, read point by point on R45's database, runs from ``veto/bank_position[14]`` at (225, 155) um
through two buffers to (291, 177) and back to the flips' select at (204, 156), out to the flag read
at (284, 162), and back to the held flop at (167, 164): the bank's position index is one register
for all of its loads, which lie 100 um apart. A copy of the index beside each bank's flag read, as
the flips now have, is the next change to try. The state queues' pending enables reach the ingress
build word, the merge and the write forwarding through the arriving entries of the overlay, from
which a state queue drains in the cycle after the push (section Drain of the specification). The
placement is in ``doc/img/placement_r46.png``: the ingress now keeps to the west third, as the
floorplan plan has it, and the veto lies north of the state-bank ports and west of the hard-bit
ports. Not done: the clock tree, routing and sign-off of this RTL.
