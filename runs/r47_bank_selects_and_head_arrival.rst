R47 to R50: bank selects, strobe copies, overlay copies and the head arrival
============================================================================

Every figure here is from OpenSTA on the run's database with the flow's constraints, at the SS
corner in mode ``func``, with placement parasitics, in ps unless it says ns. Each run went from
synthesis with ``make place`` in a worktree of its own commit, with one other run beside it.

Cause
-----

After the repair of R46 (``r44_queue_counts_and_flip_copies.rst``) the groups were:

* the held decisions behind the veto's bank position index, one register for loads 100 um apart,
  through its buffer tree into the flag read (-104.4 ps);
* the state queues' pending enables, through their buffer trees over every slot and the overlay of
  the arriving entries, into the ingress build word (-100.7 ps), the merge (-95.5 ps) and the write
  forwarding (-90.5 ps);
* the one odd-cycle strobe through a queue's room into the veto's fits (-62.6 ps), the undo stage
  into the correction queues' candidate slots (-61.2 ps), and the reset, through the undo's data
  select, into the push data (-60.0 ps);
* the reversal's word from the state bank read into the hard-bit queues' enables (-62.5 ps) and the
  flags (-55.8 ps).

Changes
-------

===========  ==================================================================================
commit       change
===========  ==================================================================================
44bf68d      Each state bank registers the selects of its two flip groups, one-hot by position and
             kind of flip with the positions' liveness in them, decoded from the next state of the
             schedule: one copy for the flag read, with the bank's clear and anchors, and one for
             the mask decoders. The clear is applied after each flag is read.
4da7c64      Every queue lays the arriving entries over its slots three times, each overlay selected
             by a register of the pending enables of its own: slot writes, lookup, head.
2000d69      Each state-bank port takes the odd-cycle strobe from a register of its own; the veto
             selects the undo for the push data and for the push valids by two copies of its undo
             stage, the data select without the reset.
15dd517      Only the seven selects that can be set are registered (below).
4231c89      Without 4da7c64: a state queue finds the entry arriving in slot 0 with a register of
             the pending enables of its own, which drives that select alone.
===========  ==================================================================================

The same changes without 4da7c64 are 424d473, d4447ef and 21a9f1d on main (cherry-picked from
44bf68d, 2000d69 and 15dd517). Main's RTL is that of 21a9f1d: 4231c89 is taken out again by fdf8310
after R50, and 4da7c64 stays in the history only (the merge b3b3cfc keeps the other tree).

Each copy is checked by an assertion against the register it copies (the selects against the
packed set, the undo copies against the undo stage, the overlay and head copies against the pending
enables), and each of these assertions was seen to fail on a copy with one bit masked.

4da7c64 is not on main, for what its draw and R48 showed:

* its mutant draw caught 25 of 30 (bar 85%) and 19 of 20, so the mutant check fails on it. Two
  survivors are new, both in the lookup overlay: bit 5 of one candidate rotation in the lookup overlay
  of state queue 1, and push 13's valid and enable stuck at 1 in the lookup overlay of correction
  queue 0. In a bench build with a probe, no lookup of a state queue met a matching arriving entry in
  any of the 12 runs, and egress lookups met a matching arriving entry of a correction queue twice
  (slot 0 of queues 0 and 1). No case that reaches them has been written; they stay open for any
  change that brings the lookup overlay back (signoff/pending);
* its three overlays in every queue, the lookup overlay at full width in the hard-bit queues, took
  the core from 51.79% to 53.79% on the fixed outline (R48 against R49), outside the 52 +/- 0.5% of
  the floorplan.

The head-arrival select of 4231c89 was the part of 4da7c64 that the head needs: one slot, in the
state queues only. The mutant draw on 4231c89 caught 27 of 30 and 19 of 20, the four survivors of the
table in the testbench notes; two of its mutants were in the new select, and both were caught.

Runs
----

=====  =========  ========  =======================  ======================  ==================  =========
run    commit     threads   utilization (fixed       before the repair       after the repair    minutes
                            outline)
=====  =========  ========  =======================  ======================  ==================  =========
R47    44bf68d    8         .                        .                       .                   13
R48    15dd517    8         53.79%                   -850.97                 stopped in pass 1   .
R49    21a9f1d    7         51.79%                   -677.32                 -68.54, -12.6 ns    115
R50    4231c89    8         52.19%                   -757.46                 -123.41, -49.0 ns   98
=====  =========  ========  =======================  ======================  ==================  =========

R47 stopped at the floorplan's setup check on 90 unconstrained endpoints: the selects that can never
be set (nine of sixteen in each of the ten copies) were flops with a constant input, and no timing
path reaches them. 15dd517 registers only the seven others.

R48 carries 4da7c64. Its worst endpoint before the repair was the ingress build word at -850.97 ps,
from a state queue's pending push valid, which the three overlays now load three times. It was
stopped in its first repair pass.

R49 has the bank selects and the strobe copies without any overlay change. Its four repair passes
went to -150.19, -86.05, -74.68 and -68.54 ps, and it ends at -68.54 ps and -12.6 ns on 1,023
endpoints, against -104.41 ps, -43.7 ns and 2,147 endpoints for R46. It has 18.49% SLVT cells of
219,857 (own Vt check, limit 32%), and the outline script counts 27,454 um2 of cells with 26,610
flops at the floorplan. The groups it leaves:

=========  =========  ======================================================  ==================================================
worst ps   endpoints  endpoint group                                          worst startpoint group
=========  =========  ======================================================  ==================================================
-68.5      17         ``stream_in/build_word[*]``                             ``state_banks[*].port/queue/pending_valid[*]``
-67.7      37         ``veto/held[*]``                                        ``veto/threshold_banks[*].copy/q[*]``
-67.0      24         ``hardbit_banks[*].port/queue/pending_enable[*]``       ``state_banks[*].bank/macro/rdata_out[*]``
                      and its copy
-58.9      39         ``stream_in/apply_delta[*]``, ``apply_column[*]``       ``veto/written_position[*]``
-41.4      31         ``state_banks[*].port/queue/pending_occupied[*]``       ``veto/held_bank_position[*]``
-41.2      32         ``veto/held_add_fit[*]``                                ``engines[*].engine/decision_flip_position[*]``
-26.6      6          ``state_banks[*].port/merge_newest_own[*]``             ``decode_bank[*]``
-16.3      3          ``state_banks[*].port/forward_valid``                   ``state_banks[*].port/queue/pending_valid[*]``
=========  =========  ======================================================  ==================================================

The held decisions no longer start at the bank position index, the strobe, undo-stage and reset
groups are gone, and the merge and the write forwarding are within 27 ps, although the overlay is
unchanged: the bank selects moved the veto's cells and the queues' neighbours in the placement.

R50 adds the head-arrival select of 4231c89 and ran at 8 threads. Its repair passes went to -156.85,
-127.17, -125.00 and -123.41 ps, and it ends at -123.41 ps and -49.0 ns on 2,518 endpoints. Its worst
groups are the ingress build word (-123.4 ps) and the write forwarding (-113.2 ps), both from a state
queue's pending push valids, which the new select loads once more besides the overlay; the held
decisions follow at -90.1 ps. R49 and R50 differ in the thread count as well as in the RTL, so the
comparison is not exact, but the two groups that the select was made for are the ones that lost, and
main does not keep it (fdf8310).

R51 ran 21a9f1d again at the configured eight threads, beside CI: -677.32 ps before the repair and
-150.19, -86.05, -74.68 and -68.54 ps after its passes, the same as R49, so the thread count does not
explain R50.

Main's RTL is that of R49. Its placement is in ``doc/img/placement_r49.png``. The build word's worst
path now starts at the pending push valids, not at the enables: a state queue's head is the first
arriving entry whenever the queue was empty, so its data wait for the valids of all nine pushes and
their candidate slots. The veto's held decisions start at the threshold copies, and the hard-bit
queues' enables still wait for the reversal's word from the bank read. Not done: the clock tree,
routing and sign-off of this RTL.
