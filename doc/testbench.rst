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
                     after it
controls             threshold and enable changes in mid-traffic, ``STATUS`` checked
queue_fill           error patterns that fill the queues and force late reversals, and a
                     sweep of two state queues through every level with merged reads
dr1_build_route      updates into the set being built, also in the first decoded period
dr2_retired_anchor   veto state of a retired set
dr5_reversal_word    the reverted component's own word, and anchors with two wrong bits
dr6_stale            stale decisions, a lone diagonal error whose two components decide
                     in one batch, and a four-flip trial first taken at position 2
dr7_edge_rows        errors in the first and last rows, builder and engine writes
heavy_reset          a core reset after heavy errors, the transmitter running through it
marks_anchors        exact conflict counts against ``THRESH`` 2, 3 and 5, and every
                     column-mark register seen through a trial decode
===================  ==============================================================

Results
-------

``make bench`` on commit c6f3b99 (NUM_CORES 1) ran ``signoff run --only lock,design,bench`` on the
RTL, macro models and cases of that commit. It builds the bench with Verilator (``--x-initial
unique``, ``--x-assign unique``, ``+verilator+seed+1``) and runs every case at ``+period_ns=0.909``.
Every run passed.

===================  ======  ========  =====  ======  =======  ======
run                  cycles  compared  valid  blocks  latency  cpu s
===================  ======  ========  =====  ======  =======  ======
workload             7328    7325      5624   22      1544     0.64
reset_core           13415   13403     6911   29      1544     0.88
reset_ahb            5280    5277      3576   14      1544     0.36
controls             6304    6301      4600   18      1544     0.48
queue_fill           6048    6045      4344   17      1544     0.51
dr1_build_route      3744    3741      2040   8       1544     0.27
dr2_retired_anchor   3744    3741      2040   8       1544     0.34
dr5_reversal_word    3488    3485      1784   7       1544     0.31
dr6_stale            4000    3997      2296   9       1544     0.33
dr7_edge_rows        5792    5789      4088   16      1544     0.45
heavy_reset          5778    5772      2488   10      1544     0.48
marks_anchors        20640   20637     18936  74      1544     1.34
===================  ======  ========  =====  ======  =======  ======

Compared counts the cycles with the check bit at 1, valid those of them with ``tx_valid`` expected at
1, blocks the blocks that left with ``tx_start``, and latency is the same for every block of the run.
The error probe ran in every run. The workload run printed ``FIGURE bits_per_cycle 64.000`` over a
steady window from 1548.9 ns to 6661.2 ns. Sign-off reported 6.4 s of simulation for the twelve
runs together, on a shared machine. Only reset_core changed from the run on commit 6061048, by its
fourth stream.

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

``signoff run --only mutants -j 3`` on the RTL and cases of commit 6061048 caught 26 of the 30
mutants drawn over the whole design (86.7 %, bar 85 %) and 19 of the 20 in control logic (95 %, bar
70 %) in 958 s on three jobs, the same figures as the CI run on commit f7eec49. On commit c7d194d, with
the fourth stream of reset_core, ``signoff run --only mutants -j 4`` gave the same figures and the
same five survivors in 778 s. Each draw follows the RTL text, so it moves as the RTL changes. The
patterns added for the survivors of earlier draws (at NUM_CORES 2 on commit 55c6fea, with the same
result) catch these mutants, each checked on its own:

* reset_core, scan-mode reset: the pin path of ``reset_sync`` in scan mode.
* marks_anchors: the ``THRESH`` compare and the count increment of single flag entries, and bits,
  write conditions and the builder read of single column-mark registers.
* queue_fill, second burst: the occupancy compare of one queue place, the room sum of one position,
  the cleared flag of one queue place, and the own-field merge of a reversal read.

No input can bring the five survivors to a pin or to a register read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no run sees it
   * - decode_engine.sv:105, bit 5 of one input of the key merge in the one-core trial step of
       position 3
     - The merged value is used only where the second pair's key lands in a slot that an earlier key
       already took, which needs an unsorted pair. Marks are kept in increasing order with valid marks
       first, and so are decoded positions, so no input gets there. This is a reading of the code, not
       a proof.
   * - clock_gate.sv, ``clk`` inverted in the flag gate of bank 0
     - The flags of bank 0 then load at the falling edge, with the same next state. They change only
       in even cycles (V2, read clear, undo) and at the bank clear in T_n + 3, and V1 reads them
       only in odd cycles, where a bank being cleared is masked. No register samples a flag half a
       cycle early, and an extra edge while the enable is low holds every flag.
   * - sync_cell.sv, reset value 1 of the second stage of the snapshot request
     - The core then copies zero counters during a core reset and raises its acknowledge for one cycle
       after it. The bus side takes the copy only while a SNAP waits, which cannot start before it
       sees the core out of reset, and the counters are still zero then, as a fresh copy gives. At
       most a SNAP that starts in that ``hclk`` cycle waits one cycle more, and the interface leaves
       the SNAP wait open.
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

``signoff run --only mutants -j 4`` on commit cd47ba5 then caught 22 of the 30 mutants drawn over the
whole design (73.3 %, under the 85 % bar) and 19 of the 20 in control logic (95 %), in 1127 s. Mutant 21
is the only verdict that changed from the draw on 7f0ce0e (21 of 30). Four survivors of that draw are
not covered above and remain open: lilyturf_pkg.sv:240 (the position-255 test of the check column in
``written_delta``), state_bank_port.sv:227 (``newest_own``), veto_unit.sv:154 (one bit of
``write_first_mask``) and update_queue.sv:210 (bit 32 of one slot of the bank-3 queue).

``signoff run --only coverage`` on commit a8a7a35 found 98.4 % of the RTL's lines and 97.3 % of its
branches covered by the twelve runs together (bar 90 % each). On commit d858c7d, with the late trial
of dr6_stale, it found 98.7 % of the lines (1518 of 1538) and 97.5 % of the branches (475 of 487). The
gate-level runs of sign-off have not
been run yet.

Running by hand
---------------

From the project root, with the file lists of design.json::

    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module lilyturf_fec_tb \
      --Mdir build/tb/obj -o sim RTL_FILES BENCH_FILES
    build/tb/obj/sim +test=workload +period_ns=0.909

Verilator warns that the clock delays are not constant (``ZERODLY``), which is expected, because the
period comes from ``+period_ns``.
