Lilyturf-FEC interface
======================

The slice has a demapper stream in on the west edge, a deframer stream out on the east edge, an
AHB-Lite register slave on the north edge and scan on the south edge. This document gives what is
seen at the ports and registers. The decoding itself is in the specification (doc/spec.rst).

Ports
-----

=================  =====  =====  ======  ================================================================
port               dir    width  clock   function
=================  =====  =====  ======  ================================================================
``clk``            in     1      .       core clock, 1.1 GHz
``rst_n``          in     1      async   core reset, active low, held low for four ``clk`` cycles or more
``rx_data``        in     64     clk     hard bits, one beat per cycle
``rx_mark``        in     64     clk     low-reliability marks, same layout as ``rx_data``
``rx_start``       in     1      clk     1 on beat 0 of row 0 of a block
``tx_data``        out    64     clk     corrected bits, one beat per cycle
``tx_start``       out    1      clk     1 on beat 0 of row 0 of a block
``tx_valid``       out    1      clk     1 while ``tx_data`` carries decoded blocks
``hclk``           in     1      .       AHB clock, 400 MHz, asynchronous to ``clk``
``hresetn``        in     1      hclk    AHB reset, active low, synchronous
``hsel``           in     1      hclk    AHB-Lite slave select
``haddr``          in     12     hclk    byte address
``htrans``         in     2      hclk    transfer type
``hwrite``         in     1      hclk    write
``hsize``          in     3      hclk    transfer size, only 2 (32 bits) is legal
``hwdata``         in     32     hclk    write data
``hready``         in     1      hclk    bus ready
``hreadyout``      out    1      hclk    slave ready
``hrdata``         out    32     hclk    read data
``hresp``          out    1      hclk    0 OKAY, 1 ERROR
``scan_en``        in     1      .       scan shift enable, 0 in function
``scan_mode``      in     1      .       scan mode, 0 in function
``scan_in``        in     16     clk     scan chain inputs, chain 15 on ``hclk``
``scan_out``       out    16     clk     scan chain outputs, chain 15 on ``hclk``
=================  =====  =====  ======  ================================================================

Every input is registered at the pins or goes to a synchronizer, and every ``tx_`` output comes
straight from a register.

Data stream
-----------

Beat 0 of row r carries columns 0 to 63 of that row, beat 1 columns 64 to 127, with bit k of the bus
on column k (or 64 + k). A block is 256 beats. Blocks follow each other without gaps: once the first
``rx_start`` is accepted, every cycle carries a beat, and the next block starts exactly 256 cycles
after the last. ``rx_start`` on a later block boundary is expected and ignored. ``rx_start`` anywhere
else is counted in ``SYNC_ERR`` and ignored.

The transmitter need not restart its staircase at a reset. The first block after a core reset or
power-on is block 1, and the slice never decodes the row components that join it to the block before,
which it did not receive. So the bits of block 1 are corrected only by the components that join its
columns to the rows of block 2, and block 1 can leave with errors that a later block would not keep.

Every bit leaves on ``tx_data`` exactly 1544 cycles after it was on ``rx_data``, in the same beat
position. ``tx_start`` is 1 with beat 0 of row 0 of every block that leaves. ``tx_valid`` rises with
the first beat of block 1 and stays at 1 until the next core reset. While ``tx_valid`` is 0,
``tx_data`` and ``tx_start`` are 0.

Registers
---------

All registers are 32 bits wide, at word addresses. Unused bits read 0 and ignore writes.

=======  ===========  ======  ==================================================
address  name         access  contents
=======  ===========  ======  ==================================================
0x000    CTRL         RW      decoder controls, sent to the core
0x004    STATUS       RO      reset and transfer state, block of the last change
0x008    SNAP         WO      any write copies every counter; a read returns 0
0x010    CORR_BITS    RO      bits flipped by accepted decisions
0x014    CONFLICTS    RO      decisions rejected for a conflict
0x018    STALE        RO      decisions dropped as stale
0x01C    ROOM         RO      decisions rejected for queue room
0x020    REVERSALS    RO      reversals admitted
0x024    SYNC_ERR     RO      ``rx_start`` off a block boundary
0x028    BLOCKS       RO      blocks sent with ``tx_valid``
=======  ===========  ======  ==================================================

CTRL:

=====  ===========  =====  ====================================================
bits   field        reset  function
=====  ===========  =====  ====================================================
0      DEC_EN       1      engines issue decisions
1      TRIAL_EN     1      soft-aided trials after a failed base decode
2      VETO_EN      1      anchor checks, trusted flags and conflicts
3      REV_EN       1      reversals
6:4    THRESH       2      conflicts that revert a trusted component, 0 never
=====  ===========  =====  ====================================================

STATUS:

=====  ============  =====  ================================================
bits   field         reset  function
=====  ============  =====  ================================================
0      CORE_RESET    .      the core is in reset (synchronized into hclk)
1      CTRL_BUSY     0      a CTRL value is waiting or on its way to the core
31:16  CTRL_BLOCK    0      block number at which the last CTRL value took effect,
                            kept over a core reset until the resend is reported
=====  ============  =====  ================================================

The counters are 32 bits and wrap. They count in the core and are cleared by a core reset. A read
returns the copy taken by the last write to SNAP. After ``hresetn`` or a core reset it returns 0 until
the next write to SNAP has completed. A SNAP copies the counters at a cycle between its address phase
and its completion. An event is in the counters at most four core cycles after it: a decision after
its V2 cycle, a misaligned ``rx_start`` after it was on the pins, a block after its ``tx_start``.

Bus protocol
~~~~~~~~~~~~

The slave follows AHB-Lite. An address phase is taken when ``hsel``, ``htrans[1]`` and ``hready``
are 1. Reads and writes of CTRL, STATUS and the counters complete with no wait state. A write to SNAP
holds ``hreadyout`` at 0 until the counters have been copied, which takes about 4 ``hclk`` cycles, and
then completes. An address other than those above, or ``hsize`` other than 2, gets the two-cycle ERROR
response and changes nothing. Writes to read-only registers are ignored with OKAY.

Control changes
~~~~~~~~~~~~~~~

A write to CTRL updates the register at once. The value is then sent to the core, which applies it at
the start of the next decode period, 8 cycles before the ingress block boundary, and reports that
block number back into ``CTRL_BLOCK``. ``CTRL_BUSY`` is 1 from the write until the report is back.
A write while a value is on its way is kept, and sent once the first one has arrived, so the core always
ends with the last value written. Before the first ``rx_start`` after a core reset a value takes
effect at once and is reported as block 0, if its data phase ends at least 8 core cycles before that
``rx_start``; a write nearer to it is reported as block 0 or 2.

A CTRL write whose data phase ends at least 8 core cycles before a decode period start takes effect at
that start (with ``hclk`` at 400 MHz). This holds when no earlier value is on its way; a value kept
behind another takes effect at a later start, which ``CTRL_BLOCK`` reports. A write nearer the start
may take effect one period later. Software reads ``CTRL_BLOCK`` to know.

Resets
------

``rst_n`` must be held low for at least four ``clk`` cycles. A shorter pulse can reset the core while
the AHB side never sees ``CORE_RESET``, and the core then runs with the reset value of CTRL, which is
not sent again. The specification derives the minimum from the clock periods ("Clocks, resets and
domains").

``hresetn`` acts at a rising ``hclk`` edge, so ``hclk`` must run while it is low. After power-up it
must be low over at least two rising ``hclk`` edges before ``rst_n`` rises, and ``rst_n`` must be low
over at least three rising ``hclk`` edges after the second rising ``clk`` edge, so that the AHB side
sees the core in reset and drops any request it powered up with. While ``hresetn`` is high, ``hclk``
must run whenever ``rst_n`` is low, or the AHB side misses the core reset and does not send CTRL
again. With ``clk`` stopped the core does not reset: ``STATUS.CORE_RESET`` keeps its last value (any
value after power-up), and a SNAP write waits until ``clk`` runs.

============================  ==================================================================
event                         outcome
============================  ==================================================================
``rst_n`` falls               The core resets within three ``clk`` edges. Decisions, queues and
                              counters are lost, ``tx_valid`` falls. The AHB side sees
                              ``CORE_RESET`` and answers with no wait state. Until the AHB side
                              sees ``CORE_RESET``, up to three ``hclk`` edges after the core
                              resets, a counter read may return the last copy and a SNAP write
                              waits for it.
``rst_n`` rises               ``rx_start`` is accepted from the third rising ``clk`` edge after it.
                              The AHB side sends CTRL again once the core is out of reset.
``hresetn`` low               AHB registers at reset values, ``hreadyout`` 1, transfers ignored.
                              The core keeps decoding with the controls it has. A CTRL value
                              already on its way still takes effect whole at its decode period
                              start.
``hresetn`` rises             A transfer in the first cycle after it is accepted. The reset value of
                              CTRL is sent to the core, after any value that was on its way.
============================  ==================================================================

Where requests meet
-------------------

==========================================  ================================================================
requests                                    outcome
==========================================  ================================================================
engine read and update read on a bank       never in one cycle: engines read on even, updates on odd cycles
builder write and update write on a bank    never in one cycle: builder on even, updates on odd cycles,
                                            asserted in the bank wrapper
read of an entry written in the same cycle  the read data is replaced by merging, the macro's value is unused
two updates of one entry in the queue       applied in queue order; a read merges all of them
update to an entry the builder has not      goes into the column buffer if it drains before the builder
written yet                                 writes the entry, otherwise into the bank after it
two decisions touching one component in     the one at the lower position goes first; the other is stale
one batch
decisions in adjacent batches               the later batch sees every flag the earlier one wrote
a decision read before an update to its     stale (dirty flag)
component
two reversal requests in one batch          the first in position order is admitted, the other rejected
egress read and a queued correction         egress applies it and clears it; it is never written back
of that row
correction for a row egress has read        cannot happen by the schedule; asserted
correction queue drain slot in the cycle    the slot is unused when the head entered in the cycle
after a push                                before; an entry is first drained two cycles after it entered
egress read and ingress write of one row    egress reads first, ingress writes one cycle later
CTRL write while a transfer is in flight    register updated at once, newest value sent after the first
CTRL write and core reset                   value held and sent after the reset
SNAP write during a core reset              completes at once, counters read 0
SNAP write and ``hresetn``                  the transfer is dropped with the reset; a copy already on its way
                                            completes and is not read, and the next SNAP write waits for it
rx_start during reset                       ignored
==========================================  ================================================================
