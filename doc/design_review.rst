Design review
=============

The plan was reviewed before design work by reading alone, from the requirements and the plan, in
three directions: ordinary operation, limits and mode changes, and budgets. Each finding below gives
the failing case, its severity, the fix in the specification and the test or run that covers it. A
finding stays open until its test or run has passed, and the last column says where it stands.

DR-19 was found while the crossing entries of the sign-off configuration were written. It is fixed by
a minimum low time of ``rst_n`` in the specification, with the RTL unchanged.

DR-14 to DR-18 come from a second review of the plan, made once the RTL was written. One of them
held (DR-17) and was fixed. The other four describe failures that rules of the plan already prevent.
Each now has a directed scenario whose outcome and output bits the case generator asserts, and we
checked that each fails once its rule is taken out of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - Position 4 flips bit (10, 100) of B(n-1) while the builder has not yet written K(n) entry 100.
       The crossing update lands in the retired set's word and is then overwritten.
     - serious
     - Updates into the set under construction are routed by the build pointer: into the held column
       buffer before W(e), into the bank after. W(e) is even and drains are odd, so the switch cycle
       is never ambiguous (spec, "Sets and validity").
     - bench run ``dr1_build_route``, model syndrome check at every period boundary
     - passed on f7eec49; the model's syndrome check holds at every period boundary of every case
   * - DR-2
     - K(n-5) component c ends trusted, and its bank is reused for K(n). A flip of bit (j, c) of
       B(n-1) meets the old anchor and is rejected.
     - serious
     - The builder clears the bank's flags at T_n + 3, before it writes entry 0.
     - bench run ``dr2_retired_anchor``
     - passed on f7eec49
   * - DR-3
     - After reset the engines decode banks that no reset touched.
     - serious
     - Per-bank valid flags cleared by reset; an invalid bank issues no candidate and takes no update.
       ``tx_valid`` is 0 until block 1 leaves.
     - bench run ``heavy_reset``, gate-level runs from random and all-ones starts, four-state run
     - bench run passed on f7eec49; the four-state run on the synthesized netlist of 7563876 passed,
       with no output unknown after reset; the gate-level runs passed on the synthesized and the
       routed netlist of the frozen RTL (R15)
   * - DR-4
     - With ``THRESH`` 1 every position-3 decision reverts a position-4 anchor, and the queues
       overflow with nothing allowed to stall.
     - serious
     - A reversal is admitted only with a reservation of its worst case in the queues, one per batch,
       position 1 first; otherwise the decision is rejected and frozen with no count. S covers a
       reversal admitted in the last batch.
     - bench run ``queue_fill``
     - passed on f7eec49
   * - DR-5
     - A reverted anchor keeps syndrome 0 and its old corrections, so it decodes clean again.
     - serious
     - The reversal reads T's word with priority, XORs the undone columns into its syndrome and clears
       its corrections and trial bits.
     - bench run ``dr5_reversal_word``
     - passed on f7eec49
   * - DR-6
     - A bit wrong in both its row and its column component: the column component is read before the
       row's update lands, sees a trusted anchor and is frozen.
     - serious
     - Dirty flag per component, set by updates and cleared by the engine read; a dirty decision is
       stale and neither freezes nor counts.
     - bench run ``dr6_stale``
     - passed on f7eec49
   * - DR-7
     - Builder and engine write-back ask for one bank's write port in one cycle.
     - serious
     - Builder writes on even cycles, updates on odd cycles; the bank wrapper asserts one write per
       cycle. S = 8 is derived in the specification.
     - wrapper assertion in every run, bench run ``dr7_edge_rows``
     - passed on f7eec49; the wrapper assertion fired in no run of a Verilator build with assertions on
   * - DR-8
     - The kit's fakeram model ORs each write into the old word, so a reused slot keeps stale ones.
     - serious
     - Own plain-store models for both macros.
     - every bench run past block 7 (slot reuse), gate-level runs with the same models
     - passed on f7eec49 (cases of up to 74 blocks)
   * - DR-9
     - A transfer right after ``hresetn`` is lost in a synchronizer; a counter read waits forever
       while the core is in reset.
     - serious
     - ``hresetn`` is used directly as a synchronous reset; the core reset state is synchronized into
       ``hclk`` and core registers answer at once while the core is in reset; the core gets every
       control value again after its reset.
     - bench runs ``reset_core`` and ``reset_ahb``
     - passed on f7eec49
   * - DR-10
     - A control write near a block boundary takes effect one period apart in RTL and netlist runs.
     - serious for verification
     - ``STATUS.CTRL_BLOCK`` records the block; the bench writes at least eight core cycles clear of a
       boundary and checks it.
     - bench run ``controls``
     - passed on f7eec49
   * - DR-11
     - The outline sized before the scan swap starts at 56 to 59% instead of 52%.
     - serious
     - Utilization counts cell area after the scan swap plus macros over the core, 52% at the start of
       placement; core width a multiple of four M7 tracks.
     - CI floorplan check
     - passed: the CI floorplan check read 52.11% after the scan swap (run R08, dba5f88)
   * - DR-12
     - With ``scan_en`` held at 1 in the flow, gated flops are unclocked in shift and get no hold
       repair.
     - serious
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free; only sign-off's modes hold them.
     - check_setup after the tree, sign-off hold in ``shift`` at FF
     - open: in R15 hold in ``shift`` at FF misses by 11.0 ps on 88 scan inputs, the same endpoints
       as in ``func``, because hold repair stopped at its buffer cap
   * - DR-13
     - The DSP grid's own drop adds to the slice's 2%.
     - minor
     - The grid is designed for about 1% from the M9 pins; the integration notes state the split.
     - sign-off IR on the block
     - open: the static drop in R15 is 1.90% on VDD and 1.89% on VSS at 0.115 W, fed at the 65 M9
       pin shapes of each supply, against the slice's 1% share. Our own analysis of a placement of
       the current RTL put the worst drop at the state banks, which met one VDD strap each; the grid
       now has three M9 straps of each net per 5.12 um (0.85% worst in that analysis, before the
       clock tree), not yet measured by sign-off
   * - DR-14
     - Anchor A has miscorrected two bits. The column of the first bit reverts A, and the column of
       the second, read before the reversal landed, flips the second bit in the next batch or later,
       so the reversal and the flip undo each other.
     - serious as filed
     - None needed. The decision that triggers a reversal is dropped, the batch after it is stale,
       and from u + 2 the crossing components of the undone bits are dirty until read again.
     - bench run ``dr5_reversal_word``
     - already handled; passed on 6061048. Without either rule the model leaves a wrong bit in B(4)
   * - DR-15
     - Bit (i, i) of B(m) is the only error of K(m)[i] and K(m+1)[i]. Both decide in one batch, are
       accepted and flip the bit twice.
     - serious as filed
     - None needed. A decision that touches a component touched by an earlier effective decision of
       its batch is stale, position 1 first.
     - bench run ``dr6_stale``
     - already handled; passed on 6061048. Without the rule the model leaves (30, 30) of B(7) wrong
   * - DR-16
     - An update waiting in its queue is merged into an engine read. The decision's write-back then
       holds it, and it is applied again when it drains, or lost.
     - serious as filed
     - None needed. Updates are XOR changes, a read merges waiting updates without removing them,
       and the own update carries the merged syndrome behind them in the same queue, so each lands
       once.
     - bench run ``queue_fill``
     - already handled; passed on 6061048. Applying merged updates twice breaks the model's
       syndrome check, and leaves two wrong bits in the second burst
   * - DR-17
     - After a core reset the transmitter goes on, so B(1) was encoded against a block the slice never
       received. Taken as zero, that block gives K(1) random syndromes. About a quarter of its
       components decode them, flip right bits of B(1) and become anchors against the next set.
     - serious
     - K(1) never becomes valid after a reset or power-on. It issues no candidate, takes no update
       and holds no anchor, and B(1) is corrected through the columns of K(2) alone.
     - bench runs ``heavy_reset`` and ``reset_core`` with a transmitter that runs through the reset
     - fixed; passed on 6061048. The RTL before the fix fails both runs
   * - DR-18
     - In the first periods after reset, position 4 decides K(n-1) before the builder ends it and
       sends updates into K(n) while it is built. If either set were not yet valid, decisions would
       be missed or corrections undone by the crossing component.
     - serious as filed
     - None needed. The valid flag is set at T_n + 3, when the builder starts the set, and updates
       into the set being built are routed by the build pointer.
     - bench run ``dr1_build_route``
     - already handled; passed on 6061048
   * - DR-19
     - A ``rst_n`` pulse of one to three ``clk`` cycles can fall between two ``hclk`` edges (2.5 ns),
       so the core reset state never reaches the bus side. The core's controls return to their reset
       value while ``CTRL`` is not sent again, against the interface's rule for ``rst_n`` rising.
     - serious
     - ``rst_n`` must be held low for at least four ``clk`` cycles (specification, "Clocks, resets
       and domains", and the interface's "Resets"). The core then stays in reset for at least three
       cycles (2.73 ns), longer than an ``hclk`` period plus the synchronizer flop's window.
     - bench run ``reset_core``, whose last reset is a four-cycle pulse in mid-traffic after a CTRL
       write of ``TRIAL_EN`` 0, checked by the STATUS read of block 2 and the output
     - fixed; passed on c6f3b99. With a pulse of one or two cycles the run fails on the STATUS read
       and the output at each phase tried where the core reset lies between two ``hclk`` edges
       (testbench notes, "Short ``rst_n`` pulses")
