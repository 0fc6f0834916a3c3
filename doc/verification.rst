Lilyturf-FEC reference model and test cases
===========================================

The reference model (model/lilyturf_model.py) is the executable form of the specification
(doc/spec.rst). It takes the pin values of each bench cycle (``scan_mode``, ``rst_n``, ``rx_start``,
``rx_data``, ``rx_mark``) and the control values that the AHB side delivers, and it gives ``tx_valid``,
``tx_start`` and ``tx_data`` for the same cycle. The testbench compares the slice with these values
bit for bit in every cycle, so we wrote the model to follow the slot schedule of the specification
exactly rather than to be fast. It uses the Python 3.11 standard library only.

The encoder and the channel are in model/channel.py, and the case generator is model/gen_cases.py.
The cases in tests/cases/ are generated files, committed with the generator.

What the model covers
---------------------

* GF(2^8) with 0x11D, the parity-check columns h(p), component syndromes, and bounded-distance
  decoding by the table of the specification, with trials for ``NUM_CORES`` of 1 and 2 (default 2).
* Marks: the first two marked rows of the column of B(n-1), then the first two marked columns of the
  row of B(n).
* The staircase encoder, which starts from an all-zero block at power-on and goes on through every
  core reset, with the 17 parity bits found by a precomputed GF(2) inverse, and a seeded channel that flips bits with probability p and marks flipped bits with
  probability q and other bits with probability r. Directed cases place errors by hand.
* The reset synchronizer (two flops, synchronous reset), so that ``rx_start`` counts from the third
  rising edge after ``rst_n`` rises, and outputs drop three edges after ``rst_n`` falls. With
  ``scan_mode`` at 1 the pin reaches the core at the next edge, so both take one edge.
* Ingress with both column buffers, the row-0 overwrite and the builder, and updates into the set
  being built routed by the build pointer (next buffer, held buffer or bank).
* State banks with the visibility rule, valid flags (never set for K(1)), and the veto flags (trusted, frozen, dirty, count)
  with the V1 and V2 timing, batches in position order, staleness and liveness.
* All eight queues with exact occupancy: entries at the start of the cycle, open reservations and the
  batch's own entries. State queues drain on odd cycles except in a reversal's priority read slot.
  Correction queues drain in the two correction reads of their macro's six-cycle frame, an entry
  from the second cycle after it entered. Egress
  clears entries of the row it reads, and a cleared entry keeps its place.
* Reversals: priority read at u + 1, reservation, entries at u + 2, the batch after is stale.
* Egress, the output pipeline with a latency of 1544 cycles, ``tx_valid`` and ``tx_start``.
* The counters ``CORR_BITS``, ``CONFLICTS``, ``STALE``, ``ROOM``, ``REVERSALS``, ``SYNC_ERR`` and
  ``BLOCKS``.
* Control values that take effect at a decode period start chosen by the case, or at once before the
  first ``rx_start``. After a core reset the core runs with 0x2F until the AHB side's value arrives.
* For the case checks only, each read that merges an update still waiting in its queue (with its
  depth, the queue length and its place in a ring of eight counted from the reset), the queue levels
  that each decision would reach, and whether a reversal's read finds the target's own update still
  waiting.

The model raises an error, and the generator stops, when one of its own checks fails:

* At every decode period start, every built entry of every live set (with the updates still queued
  for it) holds the syndrome recomputed from the corrected hard bits.
* After every reversal the reverted word holds the syndrome of its corrected hard bits.
* No correction enters for a row that egress has already read.
* No queue holds more than eight entries, no engine reads an entry that is not built or that has an
  update not yet routed, and no update reaches a column buffer while row 0 overwrites that column.

Readings of the specification
-----------------------------

Where the specification leaves a choice, we took the reading below. Each is also noted in a comment
of the model. Liveness, anchors and reversal reservations follow the specification's rule by window
position (section "Sets and validity") and are not listed here.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - point
     - reading taken
   * - V1 read at T_n + 3, the cycle of the bank clear
     - No V1 read of that cycle reaches the bank being cleared: position 4's upper crossings hold no
       anchor and position 1's lower crossings are dead. The model still reads the cleared flags there.
   * - Queue of an update for set N + 1
     - The queue of bank (N + 1) mod 5, which still holds K(N - 4).
   * - Clean decodes
     - A clean decode with A dirty at V1, or in the batch after a reversal, is stale and counted in
       ``STALE``. A clean decode does not set A's dirty flag.
   * - Engine reads with ``DEC_EN`` 0
     - The read still happens and clears the dirty flag, and the decision is none.
   * - ``CTRL_BLOCK`` after a core reset followed at once by ``rx_start``
     - The value sent after the reset reaches the core after the stream has started, so it takes
       effect at the start of decode period 2 and reads back as block 2.

Case format
-----------

Each case is a folder tests/cases/NAME/ with four $readmemh files, one hex word a line. Line k of a
stream file is bench cycle k, the cycle that ends with rising edge k + 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - contents
   * - stimulus.hex
     - 131 bits a line: ``{scan_mode, rst_n, rx_start, rx_mark[63:0], rx_data[63:0]}``. ``scan_mode``
       changes only while ``rst_n`` is high.
   * - expected.hex
     - 67 bits a line: ``{check, tx_valid, tx_start, tx_data[63:0]}``. Check is 0 in the first
       three cycles of every ``rst_n`` low phase, while the reset passes the synchronizer.
   * - events.hex
     - four words an event (bench cycle, kind, address, data), then ``ffffffff``. Kinds: 1 write,
       2 read with exact data, 3 read of ``STATUS.CTRL_BLOCK`` (bits 31:16), 4 ``hresetn`` low for
       data ``hclk`` cycles, 6 SNAP write.
   * - meta.hex
     - cycles, events, latency (1544), blocks out, then the blocks out of each stream (one word per
       accepted first ``rx_start``, the power-on stream first).

Every case starts with ``rst_n`` low for 16 cycles and the stream at bench cycle 160, with
``rx_start`` on every block boundary. The stream carries flush blocks (zero information, no errors)
to the end, so every data block leaves. A CTRL write is placed at least 64 core cycles before the
decode period start where it must take effect, or at least 24 cycles after one, and it is checked by
a kind-3 read of ``STATUS``. The SNAP and the seven counter reads come at the end, 100 cycles into a
block period, after the last change of every counter other than ``BLOCKS``. The generator refuses a
case in which a counter changes within 120 cycles of the SNAP (60 for ``BLOCKS``), or with events
closer than 20 cycles. A case may take more SNAPs in mid-stream. The generator places such a SNAP at
the first cycle of a given period that meets the same rule, and the reads after it take its values.

Cases
-----

Each directed case asserts in the generator that the model showed its event, so a case that stops
exercising its rule fails to generate. We searched no seeds by hand: the directed error patterns are
placed by rule, and the five-error miscorrections are found by a fixed search in the generator.

The generator reads ``NUM_CORES`` from the RTL package (rtl/lilyturf_pkg.sv), so the cases always
match the core count that the RTL is built with. It writes every case and runs every case check at
that value, now 1, and stops when the package does not hold exactly one value of 1 or 2.

.. list-table::
   :header-rows: 1
   :widths: 18 8 56 18

   * - case
     - cycles
     - what it exercises
     - finding
   * - workload
     - 7328
     - 20 data blocks at p = 0.007, q = 0.5, r = 0.003, then flush. Every block carries errors.
       Asserts trials accepted, conflicts, reversals and stale decisions, and fewer than 5% of the
       errors left. The channel seed gives one decision that the correction queues' drain rule turns
       into a room outcome: ROOM reads 1 at the end, and 0 if an entry drained in the cycle after it
       entered.
     - sustained traffic, activity
   * - reset_core
     - 9735
     - Core reset in mid-traffic, 120 beats into block 9. SNAP, counter read and CTRL write while the
       core is in reset. ``rx_start`` in the last reset cycle (ignored) and in the first cycle after
       (accepted), then a SNAP at once. ``CTRL_BLOCK`` 2 and the counters after the reset. Then
       ``scan_mode`` rises and a second core reset comes 77 beats into block 17, with the same bus
       accesses. In scan mode the first cycle after the reset is the first high line, so its
       ``rx_start`` is accepted two cycles earlier than after a normal reset. CTRL 0x4F written
       during that reset takes effect at block 2, ``scan_mode`` falls again 100 cycles after the
       reset, and a SNAP after each stream. The transmitter runs on through both resets. Asserts
       for each new stream that K(1) is never decoded, although a zero B(0) would have made its
       components flip right bits of B(1).
     - DR-9, DR-17
   * - reset_ahb
     - 5930
     - CTRL 0x3F before the stream, ``hresetn`` in mid-traffic, a CTRL read in the first cycle after it
       (0x2F), counters read 0, the reset value resent and taking effect at block 6. One misaligned
       ``rx_start`` (``SYNC_ERR`` 1). CTRL 0x5D written 100 cycles after the start of decode period 8
       and ``hresetn`` 40 cycles before period 9 while it waits: 0x5D takes effect whole at block 9
       and the reset value at block 10. A SNAP write cut by ``hresetn`` after one wait cycle, and the
       counters read 0 after it although its copy arrives. A core reset two cycles after CTRL 0x6F
       took effect at block 22, while the acknowledge and block number are on their way to the bus
       side. The assertions in ``ahb_regs`` check that the transfer word, the block number and the
       counter copy never change while the sampling side can see their qualifier. The CTRL scene and
       the core-reset scene fail on the RTL before the mend (on the first and second assertion), and
       the SNAP scene fails with ``snapshot_owned`` stuck at 1 (a counter read 0x38c).
     - DR-9
   * - controls
     - 6304
     - ``TRIAL_EN`` 0 at block 4, ``THRESH`` 1 at 6 (written 30 cycles after a period start), ``VETO_EN``
       0 at 8 (written 64 cycles before), ``REV_EN`` 0 and ``THRESH`` 3 at 9 (written 24 cycles after
       the start of 8), ``DEC_EN`` 0 at 11 and 0x2F at 12, each checked in ``STATUS``. Asserts that
       every value changes the decisions of its periods.
     - DR-10
   * - queue_fill
     - 6048
     - ``THRESH`` 1 and ``DEC_EN`` 0 until block 7, so four sets decide for the first time in one
       period. Dense errors fill every queue, decisions are rejected for room and reversals are
       refused for room. Ends with a position-1 reversal in slot 125 and a reversal of the
       position-1 anchor K(3)[0] in slot 127, whose undone bit lands in row 0 of B(2) one cycle
       before egress reads it. The dense errors keep out of row and column 0, so the anchor decodes
       clean and comes first in the flip order of the last decision even when a miscorrected row
       adds a flip in column 127. SNAP at block 12. A second burst (``DEC_EN`` 0 in periods 14 and
       15) sweeps the state queues of banks 4 and 0 through every level: position 2 and 3 rows with
       two upper errors each push two crossings a batch into the next position's queue, which drains
       one. Asserts a decision that fills a queue to exactly eight, rejections for room, reads that
       merge the newest waiting entry of a queue of odd length in each of its eight places, and a
       reversal whose priority read finds the target's own update still waiting. Asserts reads that
       merge a waiting update of their own entry and are then accepted with flips, and no error left
       in the blocks of the second burst.
     - DR-4, DR-16
   * - dr1_build_route
     - 3744
     - Errors at (10, 100), (50, 50), (51, 50) of B(3) and (0, 127) of B(2): updates into K(4) one
       cycle before and one after the switch from held buffer to bank, and an update that enters
       while its set is still the next one. ``DEC_EN`` 0 at block 6 lets position 3 correct rows 0 to 3
       of B(5) during the lead, one update entering in the build cycle of its entry. In period 3, the
       first decoded after reset, K(2)[0] decides before the builder ends K(2), and errors at
       (20, 104) and (60, 12) of B(2) send position-4 updates into K(3) through the held buffer and
       through the bank. Asserts that their crossing components read clean in period 4.
     - DR-1, DR-7, DR-18
   * - dr2_retired_anchor
     - 3744
     - ``THRESH`` 0, ``VETO_EN`` 0 at block 4 only. A five-error miscorrection in K(3) makes the anchor
       K(2)[21] end trusted and frozen. Rows 0, 1 and 2 of B(6) carry errors in column 21 that only
       their row components can fix, decided when K(7) is the next set, in the cycle of the bank clear
       and after it.
     - DR-2
   * - dr5_reversal_word
     - 3488
     - ``THRESH`` 1. Anchor K(2)[40] miscorrects five errors into one wrong bit, is reverted, decodes
       again and is reverted a second time. Asserts the reverted word's syndrome after each reversal,
       the stale batch after it, and a clean block 2 at the output. Anchors K(4)[5] and K(4)[65] each
       miscorrect four errors into two wrong bits. In period 6 the column of the first bit takes the
       reversal, and the column of the second proposes it in the next batch (stale after the
       reversal) or two batches later (stale, dirty). ``DEC_EN`` 0 from period 7, so a bit flipped
       twice would reach the output. Asserts a clean block 4.
     - DR-5, DR-14
   * - dr6_stale
     - 4000
     - Bit (20, 22) of B(2) wrong in a row component that succeeds only in its second period, so the
       column component is read before the row's update and is stale by its dirty flag. A diagonal
       bit (60, 60) of B(4) gives a stale decision within one batch. No conflict, no freeze. Then
       (30, 30) is the only error of B(7). ``DEC_EN`` 0 in period 8 and from period 10, so both its
       components first decide in one batch of period 9, and a second flip would reach the output.
       Asserts that the row component flips it and the column component is stale in the batch.
     - DR-6, DR-15
   * - dr7_edge_rows
     - 5792
     - 14 blocks with errors only in rows 0 to 4 and 122 to 127. Asserts updates into the set being
       built within nine cycles before and after the build of their entry.
     - DR-7
   * - heavy_reset
     - 5778
     - Heavy errors (p = 0.012) with room rejections and conflicts, a core reset, then clean
       traffic from a transmitter that runs on through the reset. Asserts that every read after the
       reset is of an invalid bank or clean, that the counters stay at 0, and that K(1) is never
       decoded although a zero B(0) would have flipped right bits of B(1).
     - DR-3, DR-17
   * - marks_anchors
     - 20640
     - Anchors that meet 1 to 5 conflicting proposers in one period, at ``THRESH`` 2, then 3, then
       5, with a SNAP in the quiet period after each phase. A proposer is a column whose row carries
       five errors that decode to one wrong bit of the clean anchor. Asserts the exact sequence of
       conflicts and the reversal at the threshold for each of 21 anchors in all five banks. Then
       768 stalls of four rows by three columns in blocks 20 to 72, which only a trial that flips
       both column marks of one column can break, three in every column of each column buffer.
       Asserts that each stall is broken that way, that row bits 6:1 of both column-mark registers
       are seen at 0 and at 1 in every column of each buffer, and that no error is left. Row bit 0
       is the parity of the stall rows, which is fixed for a column. Queue room rejects many of the
       row decisions that follow a broken stall, and they decide a period later.
     - mutant check

DR-8 (the macro model) is covered by every case, since every case overwrites each slot of the
hard-bit macros. DR-11 to DR-13 are flow findings and have no bench case.

Scenarios of the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see that the scenarios of DR-14 to DR-18 fail without the rule they cover, we took each rule out
of a copy of the model, kept outside the repository, and generated the case three ways: with the
model's own checks, without them, and without the case check, for a bench run of the RTL at commit
6061048. A mismatch in that run shows that a slice with the faulty rule would differ at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 36 28

   * - rule taken out
     - case
     - generator
     - bench
   * - batch after a reversal stale
     - dr5_reversal_word
     - no stale batch after a reversal
     - mismatch at cycle 2482
   * - dirty on the crossings of a reversal
     - dr5_reversal_word
     - K(5)[72] proposing the second bit was not stale (dirty)
     - mismatch at cycle 2603
   * - stale within a batch
     - dr6_stale
     - diagonal column component was not stale in its batch
     - mismatch at cycle 2592
   * - merged update lands once (applied again at its drain)
     - queue_fill
     - the model's syndrome check fails on K(3)[57]; without it, 2 errors left in the blocks of the
       second burst
     - mismatch at cycle 2768
   * - K(1) never valid
     - heavy_reset, reset_core
     - a decision after the reset flips bits of clean traffic; stream 2: K(1) is decoded
     - mismatch at cycles 1704 and 1712
   * - valid flag at the start of a set (set only once the set is complete)
     - dr1_build_route
     - K(2)[0] did not correct (0, 127) in period 3
     - passes, because K(3)[127] repairs the bit in period 4
   * - updates into the set being built (dropped)
     - dr1_build_route
     - the model's syndrome check fails on K(3)[12]; without it, an update of K(4)[100] is missing
     - mismatch at cycle 2316

The RTL before the K(1) fix (commit 6694953), built and run on the new heavy_reset and reset_core,
failed both. Its first mismatches are at cycles 1704 and 1712, in B(1) after power-on. With the
compare cleared up to the first core reset in a copy of each case, they are at cycles 3741 and 3956,
in B(1) after the reset.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - command
     - what it does
   * - ``python3 model/lilyturf_model.py --selftest``
     - encoder round trip, every 0 to 2 error pattern of three codewords, 3-error detection, a clean
       stream with no flips, noisy streams at ``NUM_CORES`` 1 and 2, and a corrupted syndrome that
       must be caught
   * - ``python3 model/gen_cases.py``
     - writes every case into tests/cases/ (``--only NAME`` for one)
   * - ``python3 model/gen_cases.py --check``
     - regenerates every case in a temporary folder and fails if a committed file differs
   * - ``python3 model/gen_cases.py --trace NAME``
     - prints the model's trace of one case and runs its check (``--num-cores N`` traces the same
       stimulus at the other core count, without the check)

The generator runs on two processes. On the development machine ``--check`` took 7.9 to 13.6 s of
wall time (12 to 19 s of processor time), of which marks_anchors alone took 3.8 to 7.3 s, and the
self-test 3.6 to 6.3 s. The spread follows the load of the machine.

The trace has one line per event, starting with the bench cycle and T (cycles from the accepted
``rx_start``): ``READ`` (bank read with the syndrome, marks, corrections and trial bits returned),
``BUILD``, ``V2`` (position, set, entry, outcome with its detail, attempt, flips), ``SQIN`` and
``SQOUT`` (state queue entry and drain with its route: next_buffer, held_buffer, bank or dead),
``CQIN`` and ``CQOUT`` (correction queues), ``REVREAD`` and ``REVLAND`` (reversals), ``CTRL``,
``CHECK`` and ``SETSTART``.

Limits
------

* The stimulus and the bus event times of every case are the same at ``NUM_CORES`` 1 and 2, and only
  the expected outputs and counter values differ. With the package set to 2, every case check also
  passes.
* At ``NUM_CORES`` 1, no case check tells a trial of one valid mark from a trial of two. The model's
  trace of workload shows 12 accepted trials of one valid mark and 25 of two.
* The model does not model the AHB side. The generator places every control change with margins,
  and the bus timing itself is checked by the testbench.
* Beyond its own invariants and the self-test, the model is compared with the RTL by the twelve
  testbench runs, which all pass (see the testbench notes).
* We ran the testbench on all eleven cases with a stand-in for the slice that plays expected.hex back
  and answers every read with a constant. Every stream check passed (no mismatch, latency 1544,
  blocks out as in meta.hex, no missing block), so the files and the bench agree on cycle numbering.
  Only the bus reads failed, as they must with that stand-in.

Sign-off configuration
----------------------

Every signal that crosses between ``clk`` and ``hclk`` does so inside ``ahb_regs``, and the only
asynchronous input is ``rst_n``. The configuration lists each crossing with the scheme that the
netlist has, so that the sign-off command checks its structure:

====================================  =========  ====  ============  ================================
signal                                into       bits  scheme        receiver
====================================  =========  ====  ============  ================================
``rst_n`` pin                         clk        1     reset         ``core_reset.synchronizer``
control and snapshot requests         clk        2     synchronizer  two flops each
control and snapshot acknowledges     hclk       2     synchronizer  two flops each
core reset state                      hclk       1     synchronizer  ``core_reset_sync``
CTRL value (``control_transfer``)     clk        7     qualified     control registers
block number (``control_block``)      hclk       16    qualified     ``ctrl_block``
counter copy (``snapshot``)           hclk       224   qualified     ``copies``
====================================  =========  ====  ============  ================================

Qualified data is held in its own domain for as long as its request or acknowledge is up, and the
receiving registers load it only after that signal has passed its synchronizer. The counter copy is
loaded through the clock gate ``copy_gate``, whose enable is the synchronized acknowledge. The command
checks that the load follows from a listed synchronizer. It does not check that the data stays stable,
so the testbench covers that (reset_core, reset_ahb, controls, and the SNAP with its counter reads
at the end of every case).

In mode ``shift`` the reset has an entry of its own with the scheme ``other``, because
``scan_mode`` passes ``rst_n`` straight to the core flops there. The reset entry itself holds in
``func`` only.

The structure check allows 26 unread inputs, all named in the interface document: ``htrans[0]``,
because NONSEQ and SEQ transfers are taken alike, and ``hwdata[31:7]``, because CTRL holds seven
bits and no other register takes write data. It reports no latch (the clock-gate latches are mapped
to ICG cells), loop, constant output, undriven net or net with several drivers.

We ran the three logic checks on the global placement of the second CI run of R13 (a clean clone of
250ce84, chains stitched), with that run's synthesized netlist as ``files.synth``, on one or two
threads:

=========  ==================================================================  ======
check      result                                                              time
=========  ==================================================================  ======
structure  PASS, 7 of 7 items, 26 unread inputs listed                         60 s
crossings  PASS, 10 of 10 items, 253 crossings in ``func``, ``shift`` not      1711 s
           searched because every flop shifts there
equiv      PASS, 100 outputs, 20,644 registers and 1,147 macro inputs proved,  105 s
           with ``scan_en`` and ``scan_mode`` held at 0
rtl        FAIL, 40 of 20,883 registers differ, 10 macro inputs undecided      1827 s
=========  ==================================================================  ======

Without entries the crossing check failed with all 253 crossings unlisted, and the structure check
failed on the 26 unread inputs.

The 40 registers that differ in the rtl check are bit 27 (bit 16 of the syndrome delta) of each of
the eight entries of the five state queues. Bit 16 of every check column is 1, and synthesis replaces
that bit of ``veto.reversal_lower_delta`` and ``veto.reversal_upper_delta``, which have no reset, by
a constant. The check reports both as registers of the RTL with no partner, and we take this to be
the cause: started at 0, they give a reversal push that differs in that bit, a state that the RTL
never reaches because both are loaded two cycles before every push. A ``[[retimed]]`` entry for the
two registers left the result unchanged (1647 s). The deltas now hold bits 15 to 0, and each push
puts bit 16 back as 1 (specification, "RTL freeze"). On the synthesized netlist of that RTL the rtl
check passed all 7 items in 1700 s, with 91 of 63,543 compare points resting on random cycles (bits
of ``stream_in.high_syndrome``). The routed netlist of that RTL has not been checked yet.

Own checks
----------

The sign-off command does not measure the scan chains, the four-state behaviour after reset, the
manufacturability rules, the Vt mix or the utilization, and its DRC judges a fifth of the die's
windows and passes tip-to-side gaps whose side is long, so six scripts of our own cover them. Each
prints one ``PASS`` or ``FAIL`` line with its figure (the layout rules one for each rule), and exits
non-zero on a miss and whenever it cannot run (a missing or unreadable file, an unparsed netlist
line, a crash or a time-out). ``make own-checks`` runs all six on the flow's results, and
``make own-checks-rejects`` and ``make layout-rules-rejects`` show each one failing on a bad input
from tests/cases/, for the reason that input was made for.

==============================  ==========================  ====================================
script                          input (Makefile variable)   default
==============================  ==========================  ====================================
scripts/manufacturability.py    ``OWN_ROUTED_ODB``          ``6_final.odb``
scripts/vt_mix.py               ``OWN_ROUTED_ODB``          ``6_final.odb``
scripts/utilization.py          ``OWN_FLOORPLAN_ODB``       ``2_floorplan.odb``
scripts/four_state.py           ``OWN_SYNTH_NETLIST``       ``1_2_yosys.v``
scripts/scan_shift.py           ``OWN_FINAL_NETLIST``       ``6_final.v``
scripts/layout_rules.py         ``OWN_FINAL_GDS``           ``6_final.gds``
==============================  ==========================  ====================================

The defaults are in build/flow/results/asap7/lilyturf_fec/base/.

Manufacturability report
~~~~~~~~~~~~~~~~~~~~~~~~

The report reads the routed database and gives three items, each of which must pass.

* Clock trunk. The clock tree is followed from ``clk`` and ``hclk`` through buffers, inverters and
  the clock output of every clock gate. A clock net that drives a flop, a clock gate or a macro
  clock pin directly is a leaf net. Every other clock net is a trunk net, from the port down to the
  last buffer level, so the nets between a clock gate and its last buffers are trunk too. The share
  is the centre-line length of trunk wire on M5 to M7 over all trunk wire, and it must be 100%.
  Vias have no length. Pins are on M1, so the router leaves M5 to reach them and often runs the last
  few tenths of a micron on M2 to M4. Wire below M5 that lies wholly within 1 um of one of the net's
  own pins is therefore left out, and its length is printed. The 1 um is our choice. On the test
  design below the longest such run was 0.48 um of M3.
* Padding. A padded cell is chosen as in the placement padding (five or more signal pins, every scan
  flop, every clock gate). It misses when another cell's outline lies less than one site from its
  left or right edge in a row it occupies. Fill and decap cells do not count, because they go into
  free sites after routing. Taps and macros count.
* Reserved tracks. The reserved tracks are counted as the floorplan counts them: every fourth M7
  track from the west edge of the die, the first track being number 1. Each band is one M7 wire wide,
  centred on the track, as the obstruction is. Every shape on M7 of every net other than the
  supplies (wire segments, via enclosures, special wires and pins) is a hit when it overlaps a band.

Layout rules
~~~~~~~~~~~~

The script reads the final GDS with KLayout's Python module and judges three kinds of rule of the
ASAP7 design rule manual on the whole die, each layer merged first:

* Cuts: every V1 to V8 cut lies inside the metal below and the metal above it (V1.AUX.1 to
  V8.AUX.1).
* Feature length: no M8 or M9 edge is shorter than 0.040 um (M8-M9 rule L.1).
* Gaps at short edges, between facing edges (projection): on M1 to M3 a tip (an edge of 0.036 um or
  less) keeps 0.025 um from a longer edge (S.2), 0.027 um from another tip when both are 0.024 to
  0.036 um (S.3), and 0.031 um otherwise (S.4, S.5); on M8 and M9 a tip (under 0.080 um) keeps
  0.043 um from a longer edge (S.2) and 0.046 um from another tip (S.3).

A gap that lies wholly inside one of the kit's cells is the kit's own layout: each rule also runs on
every cell by itself, and a gap of the die that matches one of those is printed apart and not
counted. The kit's deck checks the cut and length rules too, but in sign-off's sampled windows only,
and its tip-to-side rules leave out every gap whose side is at least the rule's edge length; the
script covers those on the whole die. Sign-off's drc runs it too, as a DRC script of the project's
own (``decks.own`` in the sign-off configuration): run by KLayout, it writes each of its 26 rules as a
category of a report database with a marker for each gap, cut or edge that breaks it, and drc fails
each broken rule as ``own/layout_rules/RULE``. The window sampling of the kit's other rules stays a
pending row (``layout_rules``). ``make layout-rules-rejects``, which CI runs, draws a clean case and
the same case with seven faults (tests/cases/layout_rules_faults.py): the clean one passes, the
faulty one fails on V8.AUX.1, M2.S.2 (0.020 um), M3.S.4 (0.025 um), M3.S.5 (0.028 um), M8.S.2
(0.030 um), M9.S.3 (0.040 um) and M8.L.1 (0.014 um), and a missing file stops the script with an
error; run as a DRC script, the clean case gives a report of 26 rules and no marker, the faulty one
the eight markers of its seven faults, and the missing file no report.

Figures (run R57's record): on R57's GDS, routed by the flow of 30aeae9, inside sign-off's drc, every
cut, length, M2, M3, M8 and M9 rule passes on the whole die (0 of 114,377 V8 cuts outside, 0 of
164,780 M8 edges under 0.040 um, no M2 or M3 gap at a short edge among 2,412,784 and 1,840,298 short
edges), and M1 fails three rules: S.2 at 44,198 gaps (smallest 0.018 um), S.4 at 20,041 (0.019 um)
and S.5 at 9,724 (0.018 um). All but 1,876 of those markers touch a V1 pad of the router, and the
rest lie within a few nanometres of one. On the floorplan of main with its grid alone, 12 V8 cuts
outside M9 and 136 short M8 edges before the grid repair and none after it. On the platform's gcd
example (routed at one or two threads, not kept), the stock M2/M3 rules left 8 M3 tip-to-side gaps of
0.021 um and the flow's line-end rules none; M1 kept 106 gaps at short edges outside the kit's cells,
and 26 with an M1 line-end rule of the same values added to the router's rules in a trial hook (not
part of the flow), with no router violation in either.

Vt mix
~~~~~~

The SLVT share is the number of SLVT standard cells over all standard cells, at most 32%. The
threshold flavour is read from the cell name (``_R``, ``_L``, ``_SL``), and a cell of any other name
stops the script. Taps, fill and decaps have no signal pin and are left out. They are placed by rule
into whatever room is left, so counting them would move the share with the free area rather than
with the cells that the flow chose. Tie cells are cells of the netlist and are counted. Macros are
not standard cells.

Utilization
~~~~~~~~~~~

Utilization is counted as the flow notes define it (section "Outline", and DR-11 of the design
review): cell area with every flop counted as ``SDFHx1``, plus macro area, over core area. Taps,
fill and padding are left out, and the density with padding is printed beside it. The script reads
the database that placement starts from and requires 52 +/- 0.5%.

Four-state run
~~~~~~~~~~~~~~

Icarus 13 does not elaborate the RTL. These constructs fail, all variable indices into packed arrays
that a loop variable selects:

======================  =====================================================================
place                   construct
======================  =====================================================================
decode_engine.sv 133,   a bit and a part select with a loop index on members of a packed
134                     struct on the left of an assignment (``attempt.flip_valid[k]``); Icarus
                        reports an error, then aborts on an assertion
update_queue.sv 67      a part select after a loop index into a two-dimensional packed array
                        (``slot_data[k][KEY_WIDTH-1:0]``)
veto_unit.sv, 38 lines  loop indices into two- and three-dimensional packed arrays followed by a
from 133 to 484         further select (``reach[b][i]``, ``flip_position[p][k][7]``,
                        ``entry[k][6:3]``, ``high[k][g]``); one more assertion abort
lilyturf_fec.sv, the    ``macro_flip_valid[m][k]`` and ``macro_flip_column[m][k]``
flip mask loop
======================  =====================================================================

A single loop index into the outer dimension alone, and the size casts (``16'(valid[k])``,
``INDEX_WIDTH'(k)``), elaborate. We found the list by patching a scratch copy until it
elaborated, with the veto unit replaced by an empty module. With these four places patched,
everything else elaborates.

The run therefore uses the synthesized netlist with the kit's cell models, used in place, and our
own macro models. The kit has models for the RVT cells only, so the netlist copy is renamed to them,
the three flavours having one function each. The kit's models switch in zero time, so a flop behind
a clock gate could capture the new value of the flop that feeds it. Every flop is wrapped with a
50 ps output delay (tb/delayed_flops.sv) to avoid that.

The testbench (tb/four_state_tb.sv) holds ``hresetn`` low for 4 ``hclk`` cycles and ``rst_n`` for
40 ``clk`` cycles more, then sends random hard bits with one mark in eight and ``rx_start`` on every
block boundary. A bus sequence of 16 transfers (reads of every register, CTRL and SNAP writes, one
ERROR access) runs at the start, while the core is still in reset, and every 400 cycles. The run is
2,000 ``clk`` cycles, so that the first block leaves.

============  ===========  ====================================================================
output        class        checked
============  ===========  ====================================================================
tx_valid      control      every falling ``clk`` edge after ``rst_n`` rises
tx_start      control      as ``tx_valid``
hreadyout     control      every falling ``hclk`` edge after ``hresetn`` rises
hresp         control      as ``hreadyout``
tx_data       data         as ``tx_valid``, because it is 0 while ``tx_valid`` is 0 and decoded
                           bits after
hrdata        data         at the end of every read, where AHB-Lite defines it
scan_out      test         not checked: in function mode it shows a flop that no reset defines
============  ===========  ====================================================================

Scan shift
~~~~~~~~~~

The script finds the chains in the netlist itself. From each ``scan_in`` bit it follows the net
through buffers and inverters to the one ``SI`` pin it reaches, then from that flop's ``QN``, until
it reaches the ``scan_out`` bit of the same index. It fails when a net reaches no scan input or more
than one, when a chain loops or comes out at another port, and when a scan flop is on no chain.
Each chain of L flops is then flushed with ``scan_mode`` and ``scan_en`` at 1 and both clocks at
10 ns: a random pattern of L + 64 bits goes in, and the 64 bits after the first L cycles must come
out delayed by L cycles, inverted when the flops and inverters on the chain are an odd number.

We chose Icarus. It is four-state, so an unknown scan enable or clock on one flop shows up as a
mismatch, and it builds the full netlist in about half a minute. Verilator also runs the kit's models
with the same wrappers and passes the small netlist below, but it is two-state, and on three threads
it took 2,858 s to build the full netlist that Icarus builds in 33 s (its run then took 50 s against
485 s). Without the wrappers both simulators fail the small netlist, whose clock path is ten buffers
deep.

Results
~~~~~~~

Measured with the commands in the Makefile section ``OWN CHECKS``, on three threads or fewer, on
the flow's synthesis and floorplan of the RTL of commit 73cf5e3. The rejections ran with
``make own-checks-rejects OWN_ROUTED_ODB=<test design> OWN_CLOCKS=clk`` in 85 s.

==================  =========================================  ===================================
check               input and figure                           bad input and its figure
==================  =========================================  ===================================
manufacturability   ``3_place.odb`` (no clock tree, no         padding alone, in a scratch copy
(placed)            routes): 0 of 58,232 padding misses,       with one padded cell moved against
                    no trunk net among 17 clock nets, no M7    another: 2 misses
                    shape, FAIL as it must be before the
                    clock tree (8.5 s)
manufacturability   ``4_1_cts.odb`` of our own clock-tree      not run
(clock tree)        run on ``3_place.odb`` without the
                    repair after it: 198 trunk and 1,123
                    leaf nets, which reach 20,604 flops, 15
                    clock gates and 13 macro clock pins.
                    Every trunk net is unrouted, so FAIL.
                    0 of 58,232 padding misses (8 s)
manufacturability   the flow's gcd design on ASAP7 (built      the same database with 10 um of M3
(test design)       in the build folder, not kept), padded     on a trunk net, a cell moved against
                    one site, clock nets on M5 and up in       a padded cell, and one net on the
                    global routing, reserved tracks            eighth and ninth M7 tracks
                    obstructed: trunk 100.00% of 19.836 um     (manufacturability_faults.py):
                    (1.506 um of pin access left out), 0 of    trunk 66.48%, 1 padding miss,
                    61 padding misses, 0 shapes on 51          1 shape on a reserved track of 2
                    reserved tracks, PASS                      checked, FAIL
manufacturability   scan_chains.v through the same flow, with  not run
(second test        its clock gate: 11 trunk and 7 leaf
design)             nets, trunk 85.41%, FAIL. Two nets
                    between the delay buffers that the
                    clock tree put at the root run 1.1 and
                    1.5 um on M2, although the flow's clock
                    nets were set to M5 and up in global
                    routing
Vt mix              ``2_floorplan.odb``: SLVT 14.29% of        every LVT cell swapped to SLVT
                    173,413 cells, PASS. ``3_place.odb``:      (vt_mix_all_slvt.tcl): 100.00%,
                    13.57% of 182,900 cells, PASS              FAIL
utilization         ``2_floorplan.odb``: 52.07%, with          2,060 flops added
                    padding 55.16%, PASS                       (utilization_extra_flops.tcl):
                                                               53.44%, FAIL
four-state          ``1_2_yosys.v``: controls never            egress reset tied low
                    unknown, but ``tx_data`` unknown in all    (four_state_no_reset.py), 300
                    408 cycles with ``tx_valid`` and           cycles: ``tx_valid`` unknown in
                    ``hrdata`` in 21 of 60 reads, FAIL         259 samples, FAIL
                    (icarus build 18 s, run 350 s)
scan shift          scan_chains.v: 3 chains, 12 flops, 69      scan_chains_rewired.v: chain 0
(small netlist)     cycles, PASS                               ends at flop_0_2, FAIL;
                                                               scan_chains_no_enable.v: 2 of 3
                                                               chains flushed, FAIL
scan shift          not run: the chains are not stitched yet   not run
==================  =========================================  ===================================

The four-state run fails on its data outputs. The first unknown values at the top level are the four
reversal push-valid bits of state bank 4's queue, which the veto unit drives unknown from time 0,
through reset and after it. Their cone ends in eleven veto flops that no reset clears
(``held_batch_bank``, ``reversal_upper_bank``, ``reversal_lower_bank``, ``reversal_lower_dead``,
``reversal_upper_builder``) and in the bank's read data. In the RTL these pushes are made only while
``undo_stage``, which is reset, is 1, so the unknown value comes from the structure of the netlist,
not from the function. At the first edge after reset the queue's occupancy takes it (47.8 ns), and
from the first drain slot (55.1 ns) it spreads into the banks, the decisions, the counters and the
output data. In a scratch copy of the netlist in which those eleven flops read 0 until first loaded,
the whole run passed, with no unknown output in 1,960 ``clk`` cycles (409 with ``tx_valid``) and 60
reads.

Commit 6577931 resets those eleven flops. On the synthesized netlist of 7563876 (the CI run R13) the
four-state run passed: no output was unknown in 1,960 ``clk`` and 728 ``hclk`` cycles after reset,
409 of them with ``tx_valid``, and 60 reads (Icarus build 22 s, run 247 s).

To time the scan shift on a netlist of full size, we stitched the floorplan database into 16 chains
by a throw-away script (15 chains of 1,354 or 1,355 ``clk`` flops, one of 273 ``hclk`` flops) and
wrote its netlist. The script traced the chains in 0.5 s after 7 s of parsing, and the flush passed
all 16 chains in 1,419 cycles, with 33 s to build and 485 s to run (8 min 54 s in all). With one scan
input of that netlist tied to ``scan_en`` the trace failed in 10 s. That stitching is not the flow's,
so this is a timing and not a result.
