R22 queue heads and delayed flag writes (branches, not merged)
==============================================================

After R21 the placed paths are levelled by the repair near -410 ps across the veto's fits and flag
writes, the hard-bit macro address, the queue counts and the ingress held-update port. R22 tries two
RTL changes against them, each on a branch of its own, both invisible at the pins and passing the
twelve bench runs. Neither is on main: the first is worse after placement, and the second leaves
three new mutant survivors.

Queue heads (branch qheads, 7f2b517)
-------------------------------------

* Slot 0's landing is decoded apart from the general placement of the pushes: a push lands in slot 0
  only when the queue is empty after the pop, and then it is the first one that enters.
* The hard-bit port computes every push's row address, column and egress match beside the landing,
  and the push that lands in slot 0 selects them, so no divide by 3 follows the landing. The state
  port does the same with the set-distance compares of its drain routing.
* The ingress pending register loads every cycle from the beat's buffer, and the five state banks'
  drains join by AND-OR.

At synthesis (no wires, SS) against main's RTL, in ps:

=======================================  ========  ========
group                                    main      qheads
=======================================  ========  ========
hard-bit macro address                   -260      -129
hard-bit correction read address         -208      -74
ingress pending register                 -254      +75
ingress build word                       -248      -90
hard-bit queue counts                    -72       -113
cell area                                26,232    27,794 um2
=======================================  ========  ========

Placed with the flow of R21 (timing-driven global placement off, eight threads, the outline derived
again for 52%: 363.96 x 181.98 um), it is worse than R21:

=============================  ===============  ===============
figure                         R21              qheads
=============================  ===============  ===============
WNS before the repair          -1,108 ps        -1,231 ps
hard-bit macro address         -970 ps          -842 ps
ingress build word             -1,005 ps        -854 ps
veto flag counts               -1,108 ps        -1,231 ps
WNS after the repair           -420 ps          -498 ps
TNS after the repair           -1,609 ns        -2,113 ns
=============================  ===============  ===============

The paths it was made for gain 130 to 150 ps before the repair, but the worst path after the repair
is still the hard-bit macro address, now from ``veto/undo_written``. That one flop selects the undo's
data for every push of every queue, and the per-push selects give its bits more loads. Its buffering
and the wire from the veto to the port take 600 ps before the port's logic begins:

.. code-block:: text

   Startpoint: veto/undo_written$_SDFF_PP0_
   Endpoint: hardbit_banks[1].bank/macro (addr_in[3])
        veto/fanout_tree_774710287/Y (BUFx6f_ASAP7_75t_SL)   fanout 18    417.53
        wire13832, load_slew13831, wire13830                             549.65
        fanout_tree_8853425/Y (BUFx6f_ASAP7_75t_L)           fanout 24    598.28
        hardbit_banks[1].port/_11818_/Y (OA22x2_ASAP7_75t_SL)           1317.40
        -497.62   slack (VIOLATED)

Copies of ``undo_written`` kept with ``(* keep *)`` were merged by synthesis. The copies need a
module of their own, or the undo select moved into the ports, before this change can pay. The veto
flag groups also came out 120 ps worse before the repair with no change to the veto, on a die 2%
wider. We have not measured how much of that is the spread of placement between netlists.

The mutant draw on 7f2b517 caught 25 of 30. Besides the four survivors that no input reaches, it left
the slot compare of push 9 in the egress match of macro 0. The new part of dr5_reversal_word (testbench
notes, "Corrections arriving with the egress read") kills it in a copy of the RTL with that compare
inverted, and it is on main, because the situation is one the specification defines and no run
reached before. The draw was not run again on the branch.

Flag writes a cycle later (branch vflags, 13628c0)
---------------------------------------------------

The V2 flag actions (own trust, mark and freeze, group accept and count, by bank) go into 35
registers and are written into the flags in the next cycle, the V1 of the next batch. That V1 reads
the flags through the pending write: trusted and the count reach from views of each entry, frozen and
dirty at the batch entry corrected after their selection from compares made at V2. The write masks,
the held entry and the held bank load only on the batch strobe, so they still hold the batch's values
when the write lands. No bank clear, batch read or undo falls in a V2 cycle with a decision, which
assertions in the RTL state.

A shadow copy of the old storage, written at V2 as before, matched the views of all 640 entries in
every cycle of the twelve runs (a Verilator build with assertions, outside the repository). At
synthesis there is no path left from the decision chain to the flags (flag groups from +87..+109 to
+116..+302 ps), but the V1 fits got worse (held decisions from +11 to -73 ps), part of which is the
spread of synthesis. Cell area grows 2.8% and synthesis takes 41 minutes against 17.

The mutant draw on the branch with the cases of main caught 23 of 30. Besides the four that no input
reaches, three new survivors sit in the count storage: the bank clear inverted or stuck at 0 in the
next count of banks 4 and 0, and one trusted flag stuck at 1 in the count's increment. The frozen
bypass fires in no bench run. These need directed parts before the change can go on main.

Directed parts for the survivors (branch vftest, 173b7c7) add three parts to the first phase of
marks_anchors: two anchors that each meet two proposers, an untrusted crossing that must not count,
a frozen proposer repaired in the batch before its own (which reaches the frozen view of the pending
write), and a count read one batch after its conflict. In copies of the RTL of 13628c0 with one fault
each they catch the three survivors, and the bench passes 12 of 12. The mutant check on 173b7c7 drew a
set of its own and caught 25 of 30 (83.3%, against 85%) and 19 of 20 in control logic, so it failed.
Mutants 18, 19 and 31 were drawn again and caught. A new survivor holds bit 0 of the count of entry 69
of bank 4 at 1, so that count reads 1 before any conflict; an anchor for it, K(4)[69] meeting one
proposer, is written on the branch but has not been run against that mutant, and the mutant check has
not been run again.

Both changes together (branch integ3, e34ecaf, four threads, the outline derived again for 52%:
370.44 x 185.22 um) were placed with the flow of its merge base 2c26f60, whose placement stages are
those of main. Before the
repair the flag groups improved from about -1,000 to -676 and -651 ps, but the held decisions of V1
set the worst slack at -1,163 ps (TNS -2,538 ns), against -1,009 ps for main's RTL with the same flow.
The repair of that placement did not finish: the machine that held it was replaced, and its
databases were lost with it.
