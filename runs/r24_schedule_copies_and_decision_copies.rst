R24 schedule copies in the veto and a second decision chain
===========================================================

R23's paths after synthesis and after placement point at two causes in the veto. At synthesis the
worst V1 paths began at the schedule's registers (the builder's set in the ingress, the batch entry
at the top) and spent 120 to 240 ps in buffers before the veto's own logic. After placement the
worst path ran from the V2 decision chain to a gate 140 um away among the queues' loads and back to
the count flags (R23, "Paths"). R24 changes the RTL in three steps, none of which the pins see:

* d38d012: the veto takes the schedule as the next state of the top's registers and keeps
  registered copies, with the batch geometry decoded before the register (specification, "RTL
  freeze"). The ingress pending register loads in every cycle (the ingress part of branch qheads).
* 9233202: the upper flips' macro is registered one-hot from the bit pairs of the batch entry. In
  d38d012 it came from the residue table, and at synthesis that register had +0.5 ps behind the
  reset and the stream count's next state.
* d0f025a: the V2 decision chain is a module, ``veto_decide``, with one instance for the flags and
  one for the pushes, the reversal and the counters. Synthesis keeps the two instances apart (53.6
  um2 each).

Synthesis
---------

Worst slack at synthesis in ps (SS, no wires, our report on ``1_synth.odb``):

=======================================  ===============  ===============
endpoints                                7f0ce0e (R23)    9233202
=======================================  ===============  ===============
veto held decisions                      +11.0            +174.9
veto held fits                           +22.9            +169.6
veto count flags                         +86.9            +185.2
veto trusted flags                       +99.9            +190.4
ingress pending update                   -253.9           -124.1
ingress build word                       -247.6           -315.2
hard-bit macro address                   -260.2           -265.3
cell area (synthesis)                    31,735.7 um2     31,999.8 um2
=======================================  ===============  ===============

The veto's groups gain 90 to 165 ps. The worst endpoints are now outside the veto: the ingress
build word, whose path runs from the reversal's bank registers through a state queue's arriving
entry and its drain into the builder, and the hard-bit macro address behind the queue's push slots.

Placement
---------

Each RTL was placed with the flow of 4352132 on the outline of 7f0ce0e, on four threads, with other
runs beside it. On that outline the new RTL stands at 52.53% (9233202) and 52.57% (d0f025a), outside
52 +/- 0.5%, so main now derives its own outline (51.92%, commit 583b79a) and R25 places it.
9233202 was placed twice: the first run re-synthesized its work tree after that commit had landed
there, and both runs gave the same netlist and the same slack to the last digit.

Before the placement repair (placement parasitics, worst slack in ps and failing endpoints):

=======================================  ===============  ===============  ===============
group                                    7f0ce0e (R23)    9233202          d0f025a
=======================================  ===============  ===============  ===============
WNS                                      -1,009           -953             -944
TNS                                      -4,172 ns        -3,933 ns        -3,508 ns
veto count flags                         -1,009 / 1,920   -845 / 2,091     -798 / 2,036
veto trusted flags                       -979 / 640       -824 / 690       -564 / 671
veto dirty flags                         -965 / 640       -828 / 640       -740 / 640
veto held decisions                      -784 / 87        -459 / 55        -637 / 41
reversal target deltas                   -693 / 32        -707 / 32        -944 / 32
hard-bit macro address                   -949 / 24        -953 / 24        -934 / 24
ingress build word                       -855 / 17        -943 / 17        -888 / 17
state queue counts                       -751 / 40        -837 / 40        -871 / 40
=======================================  ===============  ===============  ===============

The count and dirty flags gain 210 to 225 ps, the trusted flags 415 ps and the held decisions 150 to
325 ps. The worst endpoints of d0f025a are the reversal's check columns of T's entry
(``reversal_*_delta``), which the queues' copy of the chain now selects by the admitted position;
they could be found per position at V1 and only selected at V2. The hard-bit address stays where it
was. The ingress build word and the state queue counts come out 30 to 120 ps worse with no change to
their logic; we have not measured how much of that is the spread of placement between netlists.

The repair of 9233202's placement was stopped after its first row (-947.9 ps after detailed
placement) to give the machine to R25. The repair of d0f025a's placement ended at -442.84 ps and
-1,675.0 ns with 6,280 endpoints short (from -946.5 ps and 8,473), after resizing 4,753 cells, most of
them to SLVT, and inserting 311 buffers; it stopped on the hard-bit macro address. That is 39 ps worse
than R23's repair of 7f0ce0e (-403.66 ps), although this RTL started 65 ps better. The endpoints it
left short are the subject of R26.

R25 placed main at 583b79a, the same RTL on its own outline (51.92%), with eight threads, from the
synthesis of d0f025a (the same netlist). Before the repair it stands at -946 ps and -3,378 ns, the
worst endpoint in the hard-bit macro address (the reversal's check columns follow at -889 ps). Its
repair was stopped with the machine, and its detailed placement and repair were run again later from
its saved resized placement, with four threads. After the repair it stands at -392.73 ps and
-1,474.4 ns with 6,140 endpoints short: the repair made its 3,000 moves (5,907 cells resized, 4,871 of
them to SLVT, 508 buffers inserted) and ended on the hard-bit macro address. That is the figure of
main's RTL, 11 ps better than R23's for 7f0ce0e.

Checks on the new RTL
---------------------

``signoff run --only lock,design,bench,mutants`` and ``--only coverage`` in a work tree at d0f025a
(without the lock, which that tree cannot reach): design and bench pass, 12 of 12 runs with latency
1544 and 64 bits per cycle; mutants 27 of 30 and 19 of 20 caught, the survivors being the
unreachable ones of the testbench notes (an engine's merged trial bit, a clock gate's clock, a
synchronizer's reset constant, and the next-buffer update route); coverage 98.99% of lines and
98.57% of branches. The draw on d38d012 caught 26 of 30 and 19 of 20, with one more survivor, the
own dirty mark of an accepted decision, which the testbench notes show that no input can observe. CI runs the
same checks with the lock on a clean clone.
