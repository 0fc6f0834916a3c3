Design review
=============

The plan was reviewed before design work by reading alone, from the requirements and the plan, in
three directions: ordinary operation, limits and mode changes, and budgets. Each finding below gives
the failing case, its severity, the fix in the specification and the test or run that covers it. A
finding stays open until its test or run has passed, and the last column says where it stands.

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
     - bench run passed on f7eec49; gate-level and four-state runs not run yet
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
     - open: no clock tree yet
   * - DR-13
     - The DSP grid's own drop adds to the slice's 2%.
     - minor
     - The grid is designed for about 1% from the M9 pins; the integration notes state the split.
     - sign-off IR on the block
     - open: no IR analysis yet
