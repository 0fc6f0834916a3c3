Lilyturf-FEC testbench
======================

The top-level testbench ``lilyturf_fec_tb`` (tb/lilyturf_fec_tb.sv) drives the slice from the pins and
checks it against cases written by the reference model's generator. It is written from the
specification and the interface document. It uses no internal signal of the design, no DPI and no
parameter override, and it writes no file. The design stands once, as ``dut``.

Structure
---------

One module holds the bench. It runs these processes:

* The clocks. ``clk`` runs at ``+period_ns`` and ``hclk`` at 2.5 ns. Both are low at time 0 and rise
  first half a period later.
* The stream process. It drives ``scan_mode``, ``rst_n``, ``rx_start``, ``rx_mark`` and ``rx_data``
  from one line of stimulus.hex per cycle, right after the falling edge of ``clk``, and samples
  ``tx_valid``, ``tx_start`` and ``tx_data`` 50 ps before the next rising edge.
* The bus process, an AHB-Lite master that runs the script of events.hex.
* A watchdog.

``scan_en`` and ``scan_in`` are held at 0, and ``scan_mode`` follows its column of stimulus.hex. The
bench's ``hready`` is the slice's own ``hreadyout``, since the slice is the only slave on the bus.

Case files
~~~~~~~~~~

A run is named by ``+test=NAME`` and reads tests/cases/NAME/ with ``$readmemh``, relative to the
project root. Before the run the bench counts the lines of every file and fails when they do not
agree with meta.hex (K cycles, the number of events, the latency, the number of blocks out), when
the event list does not end with the end word, or when an event starts after the case ends. The
bench holds up to 262,144 cycles and 4,096 events.

Bus master
~~~~~~~~~~

Each event is a single transfer (``NONSEQ``, ``hsize`` 2) or an ``hresetn`` pulse. It starts at the
first falling edge of ``hclk`` at which the bench cycle has reached the event's cycle and the previous
event has completed. The bus inputs change at falling edges of ``hclk``, half a period before the
slave samples them, which matches the 1.25 ns input budget. The address phase waits while ``hready``
is 0, and the data phase waits while ``hreadyout`` is 0.

* The bench holds ``hresetn`` low for the first four ``hclk`` cycles of every run and releases it on a
  falling edge.
* An event of kind 4 pulls ``hresetn`` low for the given number of ``hclk`` cycles. The next event may
  start on the edge that releases it, so a transfer lands in the first cycle after the reset.
* An event of kind 7 is a SNAP write whose data phase is cut by ``hresetn``: after one wait cycle
  (``hreadyout`` must be 0 then) ``hresetn`` falls for the given number of ``hclk`` cycles, while the
  copy that the write asked for is on its way to the bus side.
* Every transfer of the script must end with OKAY. Reads of kind 2 compare all 32 bits, reads of kind
  3 compare bits 31:16 (``STATUS.CTRL_BLOCK``).
* During an ``hresetn`` pulse ``hreadyout`` must be 1 from the second cycle on.

In the first gap of at least 128 core cycles in the script, the bench also runs an error probe. A
read of 0x00C, a write of 0xFFC, a byte write of ``CTRL`` and a halfword read of ``CTRL`` must each get
the two-cycle ERROR response (``hresp`` 1 with ``hreadyout`` 0, then ``hresp`` 1 with ``hreadyout`` 1).
A word read of ``CTRL`` must then return the last value the script wrote, or the reset value 0x2F. A
run in which the probe finds no gap fails.

Checks
------

The output compare uses expected.hex. The other checks use only the pins and the stimulus.

=========================  ==================================================================
check                      fails when
=========================  ==================================================================
output compare             ``{tx_valid, tx_start, tx_data}`` differs from expected.hex in a
                           cycle whose check bit is 1. The first five mismatches are printed
                           with cycle, expected and got, and the run stops at the fifth
latency                    a block leaves with a latency other than the one in meta.hex
missing block              an accepted block has not left 128 cycles after its due cycle, or
                           is due before the end of the case and never leaves
block count                the number of ``tx_start`` with ``tx_valid`` differs from meta.hex
stray start                ``tx_start`` with ``tx_valid`` comes with no accepted block in flight
``tx_valid`` steady        ``tx_valid`` falls with ``rst_n`` high in the last three cycles, or
                           rises without ``tx_start``
idle outputs               ``tx_start`` or ``tx_data`` is not 0 while ``tx_valid`` is 0
reset                      ``tx_valid`` is not 0 three edges after ``rst_n`` is low (one edge
                           with ``scan_mode`` at 1)
bus                        a transfer of the script does not end OKAY, or a read differs
error probe                see "Bus master"
throughput                 in the workload run, a cycle of the steady window lacks ``tx_valid``
bus waits                  a transfer waits more than 64 ``hclk`` cycles (the run stops)
watchdog                   the run goes on 4,096 cycles past K (the run stops)
nothing compared           no cycle had its check bit at 1
=========================  ==================================================================

The pin checks start once the first core reset has acted, three cycles after the first line
with ``rst_n`` at 0, because the flops are not judged before reset.

Latency
~~~~~~~

The bench measures latency at the pins and does not take it from the case. It follows the
interface's acceptance rule. The first ``rx_start`` sampled at the third rising edge of ``clk`` after
``rst_n`` rises, or later, starts block 1 (the first edge with ``scan_mode`` at 1, because the
specification takes the pin straight to the core in scan mode), and every 256 cycles after it a
further block starts for as long as ``rst_n`` stays high. Each start goes into a queue. Every cycle
with ``tx_start`` and ``tx_valid`` takes the oldest start from the queue, and the difference of the
two cycles is that block's latency. Three cycles after ``rst_n`` falls (one in scan mode) the queue
is emptied, because the blocks in flight are lost with the reset. Every block's latency must equal
the one in meta.hex (1544), so they are all equal. The worst latency of a run is printed as
``FIGURE latency_cycles N`` in every run where a block left.

Throughput
~~~~~~~~~~

In the workload run the steady window goes from the first cycle with ``tx_valid`` to the last cycle
whose check bit is 1. The bench prints ``FIGURE bits_per_cycle X``, which is 64 times the number of
cycles in the window with ``tx_valid``, over the number of cycles in the window. It fails unless
every cycle of the window is valid, so X is 64. It also prints ``FIGURE steady_start_ns`` and
``FIGURE steady_end_ns`` as the window for the power run.

Output
~~~~~~

Every run prints a line ``CASE NAME`` with the number of cycles, compared cycles, mismatches, blocks
in and out, latency pairs with their lowest and highest latency, events run, reads checked, the
longest bus wait and the number of errors. The last line is ``BENCH PASS`` only when every check
passed and at least one cycle was compared, else ``BENCH FAIL``. Other failures print as
``ERROR`` lines, the first twenty of them.

Runs
----

The runs are listed in design.json, one ``+test=NAME`` each, and sign-off adds
``+period_ns=0.909``.

===================  ==============================================================
run                  what it covers
===================  ==============================================================
workload             sustained traffic, the steady window and its throughput
reset_core           ``rst_n`` alone in mid-traffic, ``rx_start`` and a bus access in
                     the first cycle after it, once with ``scan_mode`` at 0 and once at 1,
                     then ``rst_n`` low for the four-cycle minimum with ``TRIAL_EN`` at 0,
                     which stays 0 after the reset only if CTRL is sent again
reset_ahb            ``hresetn`` alone in mid-traffic, a bus access in the first cycle
                     after it; ``hresetn`` while a CTRL value waits for its period start
                     and while a SNAP waits for its copy; a core reset two cycles after
                     a value took effect
controls             threshold and enable changes in mid-traffic, ``STATUS`` checked
queue_fill           error patterns that fill the queues and force late reversals, and a
                     sweep of two state queues through every level with merged reads
dr1_build_route      updates into the set being built, also in the first decoded period
dr2_retired_anchor   veto state of a retired set
dr5_reversal_word    the reverted component's own word, anchors with two wrong bits,
                     words of banks 3 and 1 reverted while their own update
                     waits at the head of the state queue, a reverted trial whose
                     mark 2 is position 255, a trial whose third flip marks a
                     row of bank 4 dirty just after its read, and an undo and a
                     flip whose data arrive in the egress read of their row
dr6_stale            stale decisions, a lone diagonal error whose two components decide
                     in one batch, and a four-flip trial first taken at position 2
dr7_edge_rows        errors in the first and last rows, builder and engine writes
heavy_reset          a core reset after heavy errors, the transmitter running through it
marks_anchors        exact conflict counts against ``THRESH`` 2, 3 and 5, and every
                     column-mark register seen through a trial decode
===================  ==============================================================

Results
-------

``signoff run --only lock,design,bench`` on commit 868cb25 (NUM_CORES 1, the RTL of commit 7f0ce0e)
ran the RTL, macro models and cases of that commit. It builds the bench with Verilator (``--x-initial
unique``, ``--x-assign unique``, ``+verilator+seed+1``) and runs every case at ``+period_ns=0.909``.
Every run passed.

===================  ======  ========  =====  ======  =======  ======
run                  cycles  compared  valid  blocks  latency  cpu s
===================  ======  ========  =====  ======  =======  ======
workload             7328    7325      5624   22      1544     0.79
reset_core           13415   13403     6911   29      1544     1.29
reset_ahb            5280    5277      3576   14      1544     0.62
controls             6304    6301      4600   18      1544     0.67
queue_fill           6048    6045      4344   17      1544     0.64
dr1_build_route      3744    3741      2040   8       1544     0.40
dr2_retired_anchor   3744    3741      2040   8       1544     0.37
dr5_reversal_word    10912   10909     9208   36      1544     0.75
dr6_stale            4000    3997      2296   9       1544     0.36
dr7_edge_rows        5792    5789      4088   16      1544     0.53
heavy_reset          5778    5772      2488   10      1544     0.55
marks_anchors        20640   20637     18936  74      1544     2.15
===================  ======  ========  =====  ======  =======  ======

Compared counts the cycles with the check bit at 1, valid those of them with ``tx_valid`` expected at
1, blocks the blocks that left with ``tx_start``, and latency is the same for every block of the run.
The error probe ran in every run. The workload run printed ``FIGURE bits_per_cycle 64.000`` over a
steady window from 1548.9 ns to 6661.2 ns. The twelve runs took 9.1 s of CPU together, on a shared
machine. Against commit 6061048, reset_core has its fourth stream, dr5_reversal_word its directed
reversals (3,488 cycles before) and dr6_stale its four-flip trial in the same 4,000 cycles.

Bench on bad input
~~~~~~~~~~~~~~~~~~

To show that the checks can fail, we ran the same build on copies of cases with one fault each, kept
outside the repository.

======================================================  ===============================================
fault in the copy                                       what the bench printed
======================================================  ===============================================
workload, bit 5 of cycle 4000 flipped in expected.hex   one ``MISMATCH`` at cycle 4000, diff
                                                        0000000000000020, BENCH FAIL
reset_core, ``tx_start`` cleared at cycle 6258          one ``MISMATCH`` at cycle 6258, BENCH FAIL
controls, ``CTRL_BLOCK`` 5 expected instead of 4        bus event 1 read 0x00040000, BENCH FAIL
queue_fill, ``REVERSALS`` one higher                    bus event 9 read 0x0000001f, BENCH FAIL
dr6_stale, latency 1545 in meta.hex                     seven latency errors (1544 measured), BENCH FAIL
heavy_reset, one more block out in meta.hex             10 blocks left, 11 expected, BENCH FAIL
dr5_reversal_word, expected.hex one line short          refused before the run, BENCH FAIL
dr7_edge_rows, first accepted ``rx_start`` removed      output late from cycle 1704, stopped after
                                                        five mismatches, BENCH FAIL
======================================================  ===============================================

Short ``rst_n`` pulses
~~~~~~~~~~~~~~~~~~~~~~

The last reset of reset_core holds ``rst_n`` low for the four-cycle minimum, with ``TRIAL_EN`` at 0
before it. To show that the run catches a reset that the AHB side misses, we generated reset_core
outside the repository with that pulse shortened, moved it one cycle at a time against ``hclk``, and
ran the bench build of c6f3b99 on each copy.

==============================  ======  ==================================================================
pulse                           phases  what the bench printed
==============================  ======  ==================================================================
1 cycle, ``rx_start`` one       4       BENCH FAIL at the 2 phases where no ``hclk`` edge falls in the
cycle later than in the case            one cycle of core reset. The STATUS read of block 2 returned
                                        0x000e0000 (the block of the write before the reset), and the
                                        output stopped at five ``MISMATCH`` lines from cycle 11892, each
                                        equal to the model's output with CTRL left at its reset value.
                                        BENCH PASS at the other 2 phases
1 cycle, as in the case         5       BENCH FAIL at every phase. The same two failures at the 3 phases
                                        that ``hclk`` misses, and at all 5 a latency of 1288 for the
                                        blocks after the reset (see below)
2 cycles                        13      BENCH FAIL at 3 phases, with the same STATUS read and mismatches,
                                        BENCH PASS at 10
3 cycles                        13      BENCH PASS at every phase
==============================  ======  ==================================================================

The phases that failed are those where the one or two cycles of core reset lie between two ``hclk``
edges, as the clock edges of the bench give them. Three cycles low always passed, because the
bench drives ``rst_n`` in step with ``clk`` and the simulation has no setup window. The fourth cycle of
the minimum covers the asynchronous pin and the window of a real flop.

With a one-cycle pulse and ``rx_start`` on the third line after it, the bench takes that start as
block 1 and then empties its queue of block starts, which it does three cycles after ``rst_n`` falls.
Each block that leaves after the reset then pairs with the start of the block after it and reads a
latency of 1288. Pulses of
two cycles or more put the first start after the emptying, so the minimum low time rules this out.

Before the RTL existed we also ran the bench against two stand-ins of our own: one with all outputs at
0, which failed every check that reads an output, and a 1544-cycle delay line with a small register
slave, which passed. Variants of the delay line with a latency of 1543, a one-cycle ERROR response and
a ``tx_valid`` gap each failed with the matching error.

Mutant check
~~~~~~~~~~~~

``signoff run --only mutants -j 4`` on commit 2495013 (the RTL of commit f1a3cd9) caught 26 of the
30 mutants drawn over the whole design (86.7 %, bar 85 %) and 19 of the 20 in control logic (95 %,
bar 70 %) in 1030 s on four jobs, so the check passes. Two more mutants were proved equivalent and
one was set aside and redrawn. The run on commit 0041e26 gave 24 of 30 and 19 of 20, and the runs on
commits 6061048, f7eec49 and c7d194d gave 26 of 30 and 19 of 20. The draw of CI on a clean clone of
583b79a (the RTL of d0f025a, with the veto's schedule copies and second decision chain) caught 27 of
30 and 19 of 20, and so did the draw of CI on a clean clone of 0d3f6c3 (the RTL of 41b6d8e, with
the V2 registers and the reset at the schedule copies); each of their four survivors is in the table
below. The draw on the branch commit fbef9e6 caught 25 of 30 before the two anchors below were added
to marks_anchors, and 27 of 30 and 19 of 20 after. The draw on commit 55d486f (the queues' push
placement in the push's own cycle) caught 27 of 30 and 19 of 20, with the four survivors of the
table. With the late move of an undo's pushes 5 and 6 left out of that commit, 9 of the 12 runs
fail, and the queue's assertion that late pushes belong to the last group fired with push 0 marked
late. The draw on commit 21a9f1d (the veto's bank copies of the group selects and the copies of
the odd-cycle strobe and the undo stage) caught 27 of 30 and 19 of 20 with the four survivors of
the table, and so did the draw on 4231c89, whose head-arrival select is not on main; two of its
mutants were in that select, both caught. The draw on 15dd517, with three overlays of the arriving
entries in every queue (4da7c64, kept in history only), caught 25 of 30, so the check failed there:
two new survivors sat in the lookup overlay (bit 5 of one candidate rotation of state queue 1, and
push 13's valid and enable of correction queue 0 stuck at 1). A bench build with a probe, kept
outside the repository, showed that no lookup of a state queue meets a matching arriving entry in
any run, and that egress lookups meet a matching arriving correction twice in all (slot 0 of
queues 0 and 1). That holds for main's single overlay as well, whose arriving entries the slot writes
check instead. Each draw follows the RTL
text, so it moves as the RTL changes. The patterns added for the survivors of earlier draws catch these
mutants, each checked on its own:

* reset_core, scan-mode reset: the pin path of ``reset_sync`` in scan mode.
* marks_anchors: the ``THRESH`` compare and the count increment of single flag entries, and bits,
  write conditions and the builder read of single column-mark registers. Two anchors at the
  threshold's edge were added for the draw on fbef9e6, whose threshold is a copy per flag bank: entry
  91 of K(6) (bank 1) with two proposers at ``THRESH`` 2, and entry 56 of K(14) (bank 4) with four
  at ``THRESH`` 5. That draw left bit 0 of the threshold inverted in the compares of those two entries,
  and each is caught by marks_anchors, checked on its own in a copy of the RTL.
* queue_fill, second burst: the occupancy compare of one queue place, the room sum of one position,
  the cleared flag of one queue place, and the own-field merge of a reversal read in bank 0.
* dr5_reversal_word, head of the queue: the own-field merge of a reversal read in bank 1, and bit 3
  of correction 1's position in the head slot of the state queue of bank 3.
* dr5_reversal_word, parity mark and group mask: the check column of an undone mark 2 at position
  255, and one entry of bank 4's crossing write mask.

No input can bring the four survivors of the full draw, and the one of control logic, to a pin or
to a register read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no run sees it
   * - decode_engine.sv:105, bit 5 of one input of the key merge in the one-core trial step of
       position 3
     - The mutated OR forms slot 1 of the merge from the key of mark 1 and the first decoded
       position, and its result is used only when both keys rank 1. That needs mark 2 below mark 1,
       or a second decoded position below the first. We checked the rank logic over all 33,153 sorted
       key pairs on each side (1.1e9 combinations), and no two keys share a slot. A sweep of
       ``bdd_core`` over all 131,072 syndromes gave 32,897 decodes, each with its positions in
       increasing order and never the second alone. The marks keep the builder's order, because no
       merge or update writes bits 34:17 of an entry, and the engine's assertion on that order held in
       every run.
   * - clock_gate.sv, ``clk`` inverted in the flag gate of bank 0
     - The flags of bank 0 then load at the falling edge, with the same next state. They change only
       in even cycles (V2, read clear, undo) and at the bank clear in T_n + 3, and V1 reads them
       only in odd cycles, where a bank being cleared is masked. No register samples a flag half a
       cycle early, and an extra edge while the enable is low holds every flag.
   * - sync_cell.sv, reset value 1 of the second stage of the snapshot request
     - The core then copies zero counters during a core reset and raises its acknowledge for one cycle
       after it. The bus side takes the copy only while a SNAP waits, which cannot start before it
       sees the core out of reset, and the counters are still zero then, as a fresh copy gives. A
       counter read after a core reset with no new SNAP returns 0 on the design and on the mutant
       alike, because the bus side drops its copy when it sees the core in reset. What is left is a
       SNAP whose address phase falls in the first ``hclk`` cycle without ``CORE_RESET``. It
       completes 5 ns later, with the same data. In cases generated outside the repository, with 60
       core resets and a SNAP 8 to 19 cycles after each fall, this happened twice and the bench's
       longest wait went from 4 to 5 ``hclk`` cycles. Two SNAPs in a row make the design itself wait
       6, and the interface leaves the SNAP wait open.
   * - veto_unit.sv, ``own_mark_dirty`` inverted
     - Whether a decision sets dirty on its own entry at R+10 never matters. The next engine read of
       that entry at R+256 clears the flag before its next V1, and a V1 reads the flags of its own
       batch's entry only. The bank of position 1 is cleared at T_n + 3 before any read.
   * - lilyturf_fec.sv, ``next_update_valid`` stuck at 1 (control)
     - No update for set N + 1 drains while N is the builder's set, because the first decisions of a
       decode period enter at T_n + 2 and drain from T_n + 3, when N has moved on. The model routes no
       update to the next buffer in any case. The port then carries only the forced update with a
       zero change, which changes no syndrome. The ingress assertion on that port's cycles would
       fire, but mutants run without assertions.

Two survivors were new in the draw of commit 0041e26, and legal input reaches both. The cases of
"Parity mark and group mask" below now catch them (numbers 4 and 23, caught by dr5_reversal_word).

Head of the queue
~~~~~~~~~~~~~~~~~

An earlier draw, on the RTL of the timing work on the queues, left two mutants that only a
reversal with a waiting own update can show. In the first, the merge takes an own update as the
newest one only in slot 7 of bank 1's queue, so a reversal read with T's own update in a lower slot
gets the bank's older correction and trial fields. In the second, bit 32 of slot 0 of bank 3's queue
(bit 3 of correction 1's position) reads inverted. Until then the only reversal of any run that
found its target's own update still waiting was the one of queue_fill, in bank 0 and five entries
deep.

dr5_reversal_word now reverts K(13)[40] in period 14 and K(21)[70] in period 22, with ``DEC_EN`` at 0
in the periods around them. Each target corrects one error of its row with the base decode, so its
own update carries a valid correction 1. The row of the set below with the same index decides first
in that batch and puts one crossing ahead of it in the queue, and the next row miscorrects onto the
target. At the reversal read the own update is at the head, and the bank still holds the builder's
fields. The undone bit then leaves as it was received. The generator asserts each step, the banks,
and that bit 3 of correction 1 names a bit the reversal does not undo.

With the bench build of that draw and the cases of commit 0041e26, ``+test=dr5_reversal_word``
printed:

==============================  =================================================================
mutant                          what the run printed
==============================  =================================================================
newest own update, bank 1       ``MISMATCH cycle 6965`` with diff 0000001000000000, bit (70, 100)
                                of B(21) left corrected, BENCH FAIL
slot 0 bit 32, bank 3           ``MISMATCH cycle 4856`` with diff 0000000020200000, bit (40, 21)
                                of B(13) left corrected and bit (40, 29) flipped, BENCH FAIL
==============================  =================================================================

In the draw of commit 0041e26 the same two mutants (numbers 10 and 31) were caught by this run. The
twelve runs also pass on the RTL of commit f1a3cd9 with these cases.

Parity mark and group mask
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws of commits 0041e26 and f1a3cd9 both kept two mutants of the veto unit that no run
reached (numbers 4 and 23 in each). Each sits in one copy of an unrolled loop, which narrows the
input that shows it:

* Mutant 4 drops the compare with 255 in the check column of the fourth undone position of the
  reversal's own delta (``written_delta``), which is mark 2 when T's last trial flipped it. The
  power tables hold 1 at index 255, so h(255) becomes 0x10101, the column of position 0. Only a
  reverted trial with mark 2 on the parity position, decided again afterwards, can show it.
* Mutant 23 holds bit 7 of the low decode at 1 in one AND of bank 4's write mask for the upper
  crossings of the position below (``write_first_mask``). It serves the third flip of a decision
  and the group of entries 16 to 23. Such a flip also sets dirty and clears frozen on entry 23. This
  needs a decision of three or more flips, that is a trial, at position 1 to 3 of a set whose next set
  is in bank 4.

dr5_reversal_word now has two more parts, in periods 27 and 28 and in period 35. These are the only
periods after period 22 with ``DEC_EN`` at 1.

* Row 30 of B(26) has errors in columns 60, 90 and 127, with marks on 60 and 127. K(26)[30] decodes
  only by the trial of both marks, so mark 2 is position 255. In the next batch K(25)[31] miscorrects
  bit (31, 30) of B(25), which crosses K(26)[30], and reverts it, as in "Head of the queue". In
  period 28 the restored word takes the same trial again. Row 127 of B(27) carries two errors, so
  K(27)[127] decodes only after that trial has corrected bit (30, 127). Rows 1 and 3 of column 127 of B(26) are marked and correct, so the trial of
  K(27)[127] cannot take that bit either.
* K(33)[19] decides at position 3 in period 35 by the trial of its marks in columns 20 and 21 of
  B(33), so its third flip is column 22. K(34)[23] is read four entries later, before that flag write,
  and corrects its one error in column 60 of row 23 of B(34).

The generator asserts each decision, the undone fields and marks of the reversal, that the word would
fail every attempt with h(0) in place of h(255), and that the blocks leave clean. With the bench
build of the draw of commit f1a3cd9 (the mutant's command file run from this worktree) and the
cases of commit 2495013, ``+test=dr5_reversal_word`` printed:

==========  ========================================================================================
mutant      what the run printed
==========  ========================================================================================
none        no mismatch, 36 blocks at 1544, BENCH PASS
4           ``MISMATCH cycle 8165`` with diff 8000000000000000, bit (30, 127) of B(26) left wrong,
            ``MISMATCH cycle 8614`` with diff 0004000000000400, bits (127, 10) and (127, 50) of
            B(27) left wrong, ``CORR_BITS`` read 0x2f against 0x32, BENCH FAIL
23          ``MISMATCH cycle 10198`` with diff 1000000000000000, bit (23, 60) of B(34) left wrong,
            ``CORR_BITS`` read 0x31 against 0x32 and ``STALE`` 0x1f against 0x1e, BENCH FAIL
==========  ========================================================================================

Our first version of the parity part marked only the two bits of row 30. Mutant 4 then passed,
because the mark on bit (30, 127) let K(27)[127] decode its three errors by a trial of its own. We
found this with a debug build outside the repository that printed the undo and the decisions.

Four flips at position 2
~~~~~~~~~~~~~~~~~~~~~~~~

The draw on commit 7f0ce0e left a survivor in the correction data that the veto registers at V2 for
its pushes: bit 0 of the fourth flip of position 2 toward hard-bit macro 2, stuck at 1. Only a trial
of both marks with two decoded errors gives four flips, and no run had such a decision at position 2
that the mutant changed. dr6_stale now has one:

* Row 8 of B(3) carries five errors, at columns 100, 101, 102, 106 and 14, with marks on 101 and 102.
  K(3)[8] fails at positions 4 and 3, and K(4)[14] repairs column 14 in period 5 after that read.
* Columns 100, 101, 102 and 106 of K(4) carry two or three more errors in their rows of B(4), so
  they fail in period 5. Single-error columns of K(5) repair those in period 6.
* K(3)[8] then decodes at position 2 in period 6 with the flips 228, 229, 230 and 234. Row 8 of slot
  3 is global row 392, in macro 2.

The generator asserts this decision. On the mutant the run printed one ``MISMATCH`` at cycle 2233
(expected ``40624da359c55761``, got ``406241a359c55761``, columns 106 and 107 of row 8) and BENCH FAIL,
and without it BENCH PASS. The case before this change passed on the mutant. ``signoff run --only
lock,design,bench`` on commit d858c7d passed every run, with 8.3 s of simulation for the twelve.

With both parts, ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on commit 868cb25
(the RTL of commit 7f0ce0e) caught 26 of the 30 mutants drawn over the whole design (86.7 %, bar
85 %) and 19 of the 20 in control logic (95 %) in 1025 s, so the check passes. The survivors are the
four of the table above that no input reaches and the control one. Coverage was 98.7 % of the lines
(1518 of 1538) and 97.5 % of the branches (475 of 487). Sign-off's gate-level runs passed on both
netlists of run R18, whose RTL is that of commit 6577931, and have not been run on the RTL of commit
7f0ce0e.

Corrections arriving with the egress read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data of a correction reach its hard-bit queue one cycle after the push, and egress reads row r of
B(n-6) one cycle after the V2 of batch r - 1, so the egress match must take entries that are still
arriving. On main's RTL it reads them through the queue's overlay of arriving entries. The
queue-head timing change of run R22 (commit 7f2b517, not merged) matches each push on its own
(``push_egress_row``), and the mutant draw on that RTL left a survivor there: the slot compare
inverted for push 9 of macro 0, which is flip 1 of position 3. On the cases before this part it
passed all twelve runs. The part stays on main because the situation is one the specification
defines and no run reached before.

A correction can arrive in the read cycle of its own row number in two ways. We counted both in every
run with a probe of the model, kept outside the repository:

* Same slot. Only the undo of a reversal admitted in the last batch of a period lands in the cycle
  before egress reads row 0 of B(n-6). The runs had one, in queue_fill, in macro 1.
* Slot s + 3, the only other slot whose row r lies in the same macro. Upper flips of position 2
  (bits of row r of B(n-3)) and a flip of position 3 at (r, r) of B(n-3) enter in the V2 of batch r.
  The runs had about 3,000 such arrivals, nearly all of them flips 0 and 1 of position 2 (pushes 4
  and 5), and none of push 9 in macro 0.

dr5_reversal_word now has a part in period 11, the only period from 7 to 13 with ``DEC_EN`` at 1:

* K(7)[40] corrects bit (0, 40) of B(6) at position 1 and becomes trusted. K(8)[127] decides last,
  at position 2, and miscorrects bit (40, 127) of B(7) through five errors in column 127, in rows 2,
  4, 10, 18 and 33. With ``THRESH`` at 1 it reverts K(7)[40]. The undo enters at T_12 + 2, and egress
  reads row 0 of B(6), in macro 0, at T_12 + 3. It must send the bit as received and drop the entry.
* The five rows carry two more errors each, in columns 41 to 50, so that their components fail.
  K(8) repairs those columns after the rows' own reads.
* K(9)[86] corrects bits (80, 86) and (86, 86) of B(8) at position 3. Its second flip is push 9, and
  it enters one cycle before egress reads row 86 of B(5), in macro 0. The entry must stay queued.
  Rows 80 and 86 carry two more errors each in columns 100 to 112, so that K(8)[80] and K(8)[86] fail
  first.

B(6) leaves with bit (0, 40) as received, and B(7) with its five errors in column 127, which no later
decision reaches. The first part's counter SNAP moved from period 12 to period 9, because the
decisions of period 11 count until T_12. The generator asserts each decision, the reversal and its
undone field, that the undo and the flip enter one cycle before the egress read of their row in
macro 0, and the output of B(5), B(6) and B(8).

We built the bench from copies of the RTL, kept outside the repository, with one change each, and ran
``+test=dr5_reversal_word`` on the new cases:

==================================  ===============================================================
RTL of 7f2b517                      what the run printed
==================================  ===============================================================
unchanged                           no mismatch, 36 blocks at 1544, BENCH PASS
slot compare of push 9 inverted     ``MISMATCH cycle 2901`` with diff 0000000000400000, bit
in macro 0 (the survivor)           (86, 86) of B(5) flipped, and ``MISMATCH cycle 3669``, the same
                                    bit of B(8) left wrong, BENCH FAIL
slot compare inverted for all 16    the two above, ``MISMATCH cycle 2984`` with diff
pushes of macro 0                   0000010000000000, bit (0, 40) of B(6) left corrected, and
                                    ``MISMATCH cycle 4520``, the same bit of B(12), which ingress
                                    wrote into that macro word after the read, BENCH FAIL
==================================  ===============================================================

The slot compare inverted for every push of all three macros (line 157 of hardbit_bank_port.sv in
7f2b517) fails every run but dr1_build_route and dr2_retired_anchor, and the runs other than
dr5_reversal_word did so before this change, through position 2. Its twin in the match of stored entries (line 201), inverted
for every entry of all three macros, fails workload, controls, queue_fill, heavy_reset and
marks_anchors. dr5_reversal_word passes on it, because its new part matches no stored entry.

``signoff run --only lock,design,bench`` with these cases passed every run on the RTL of commit
7f2b517, with 10.6 s of simulation for the twelve (1.4 s for dr5_reversal_word), and on the RTL of
7f0ce0e (bench 48 s).

Some arrivals still meet no read in any run, so mutants of their compares would survive too. In
macro 0 these are pushes 8, 10 and 11 of position 3, the undo pushes at slot s + 3, and an undo of
mark 1 at position 0 (push 8) in the same slot. Macro 2 sees no undo and no flip of position 3
arriving with its read. Pushes 1 to 3 and 13 to 15 can never arrive with it, because positions 1 and
4 correct neither B(n-6) nor B(n-3).

Running by hand
---------------

From the project root, with the file lists of design.json::

    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module lilyturf_fec_tb \
      --Mdir build/tb/obj -o sim RTL_FILES BENCH_FILES
    build/tb/obj/sim +test=workload +period_ns=0.909

Verilator warns that the clock delays are not constant (``ZERODLY``), which is expected, because the
period comes from ``+period_ns``.
