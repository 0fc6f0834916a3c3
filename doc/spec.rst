Lilyturf-FEC specification
==========================

Lilyturf-FEC is one slice of a soft-aided staircase decoder. It takes 64 hard bits and 64
low-reliability marks per core cycle from the demapper on the west edge, decodes them in a
five-block sliding window, and hands 64 corrected bits per cycle to the deframer on the east
edge. It runs at 1.1 GHz on ASAP7 as one flat block with eight SRAM macros. This document is the
plan from which the RTL, the reference model and the testbench are written. The ports and
registers are specified in the interface document (doc/interface.rst).

The code family and the conflict-veto (anchor) rule follow "Anchor-Based Decoding of Staircase
Codes" (section "Proposed Anchor-Based Decoding") and "Performance Analysis and Anchor Decoding of
Staircase Codes" (section "Anchor Decoding"). The trial-flip step and everything about slots,
queues and timing are ours.

Code
----

Blocks
~~~~~~

A block B(n) is 128 x 128 bits, bit (r, c) in row r and column c. Blocks arrive row by row, two
beats a row. Beat 0 of row r carries columns 0 to 63 (``rx_data[k]`` is column k) and beat 1 carries
columns 64 to 127 (``rx_data[k]`` is column 64 + k). ``rx_mark`` follows the same layout, and a mark
of 1 means the bit is of low reliability.

Blocks are numbered from 1 after each core reset, and power-on counts as a core reset. The
transmitter does not restart with the slice, so B(1) was encoded against a block B(0) that the slice
never received. Set K(1), which joins the two, is therefore never decoded (see "Sets and
validity"), and the bits of B(1) are corrected through the columns of K(2) alone.

Components
~~~~~~~~~~

Component j (0 to 127) of set K(n) is a 256-bit word:

=============  =========================================
position p     bit
=============  =========================================
0 to 127       bit (p, j) of B(n-1), column j (lower half)
128 to 255     bit (j, p - 128) of B(n), row j (upper half)
=============  =========================================

So bit (r, c) of B(n) lies at position 128 + c of component r of K(n) and at position r of
component c of K(n+1). These are the two crossing components of that bit.

Component code
~~~~~~~~~~~~~~

The component code is the extended BCH(256, 239) code with t = 2 over GF(2^8).

* Field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), with alpha a root. A field element is an 8-bit
  vector whose bit i is the coefficient of alpha^i.
* Position map: position p in 0 to 254 has the locator alpha^p. Position 255 is the overall parity
  bit and has no locator.
* Parity-check column of position p: h(p) = (alpha^p, alpha^(3p), 1) for p < 255 and h(255) = (0, 0, 1).
* Syndrome of a component: S1 = sum of b_p alpha^p, S3 = sum of b_p alpha^(3p) (p < 255), and
  P = sum of all 256 bits mod 2. It is stored as 17 bits: S1 in bits 7:0, S3 in bits 15:8, P in bit 16.
  The syndrome is the XOR of h(p) over the positions that hold a 1.
* Encoding: row j of B(n) carries information in columns 0 to 110 and parity in columns 111 to 127
  (positions 239 to 255). The 17 parity bits are the unique solution that makes the syndrome of
  component j of K(n) zero. Columns h(239) to h(255) are independent, so the solution always exists.

Bounded-distance decoding
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder maps a syndrome (S1, S3, P) to a success flag and up to two error positions, in
increasing order.

==========================  =====================  ====================================
condition                   P = 0                  P = 1
==========================  =====================  ====================================
S1 = 0, S3 = 0              success, no error      success, {255}
S1 = 0, S3 != 0             failure                failure
S1 != 0, c = 0              success, {L1, 255}     success, {L1}
S1 != 0, c != 0, Tr(c) = 0  success, {L2, L3}      failure
S1 != 0, c != 0, Tr(c) = 1  failure                failure
==========================  =====================  ====================================

Here c = S3 / S1^3 + 1, L1 = log(S1), and L2, L3 are log(S1 y) and log(S1 (y + 1)) for a root y of
y^2 + y = c. The trace Tr(c) = c + c^2 + c^4 + ... + c^128 is 0 or 1. Which root is taken does not
matter, because the pair is sorted.

Soft-aided trials
~~~~~~~~~~~~~~~~~

Each component keeps two marked positions m1 and m2, each with a valid bit. They are the first two
valid entries of this list: the first and second marked rows of column j of B(n-1) (positions equal
to the row), then the first and second marked columns of row j of B(n) (positions 128 + column).
"First" means lowest index.

A trial flips a set F of valid marks, decodes the syndrome XOR h(F), and succeeds if that decode
succeeds and none of its error positions lies in F. Its flips are F plus the decoded positions.

The engine tries, in this order, and takes the first that succeeds:

=============  ===============================  ==================================
NUM_CORES      attempts                         condition
=============  ===============================  ==================================
2              base, {m1}, {m2}, {m1, m2}        each trial needs its marks valid
1              base, {all valid marks}           the trial needs at least one valid mark
=============  ===============================  ==================================

With ``TRIAL_EN`` at 0 only the base decode is tried. A success with no flips is a clean decode.
The flips of a decision are listed in increasing position order, up to four of them.

Window and schedule
-------------------

Time base
~~~~~~~~~

Cycle T = 0 is the cycle in which the accepted ``rx_start`` is on the pins, so beat h of row r of
B(n) is on the pins in cycle T_n + 2r + h, with T_n = 256 (n - 1). Ingress period n is
[T_n, T_n + 256). All other schedules are fixed offsets from this one.

========================  ========================================  =========================
schedule                  period n covers                            event of entry or row e
========================  ========================================  =========================
ingress                   T_n to T_n + 255                            row e on pins at T_n + 2e
builder                   T_n + 4 to T_n + 259                        W(e) = T_n + 4 + 2e
decode                    T_n - 8 to T_n + 247                        read at T_n - 8 + 2e
veto                      T_n + 1 to T_n + 256                        V1 at T_n + 2e + 1, V2 at T_n + 2e + 2
egress                    T_n + 3 to T_n + 258                        read of B(n-6) row e at T_n + 2e + 3
output                    T_n + 8 to T_n + 263                        beat h of B(n-6) row e at T_n + 2e + 8 + h
========================  ========================================  =========================

Builder writes W(e) fall on even cycles. Engine reads fall on even cycles, decisions (V2) on even
cycles, and the read-modify-write slots of the state banks on odd cycles.

Window
~~~~~~

In decode period n the engines at positions 4, 3, 2 and 1 decode K(n-1), K(n-2), K(n-3) and K(n-4),
and the builder makes K(n). Each engine reads component e of its set at T_n - 8 + 2e, one component
every two cycles, in index order.

Lead S
~~~~~~

The decode period leads the ingress period by S = 8 cycles. S follows from the pipeline depths:

* The last read of decode period n is at decode cycle 254. Read to decision (V2) is 10 cycles, so
  the last decision is at decode cycle 264. A reversal it starts writes its updates two cycles later,
  at decode cycle 266.
* Egress reads the first row of B(n-5), the lower half of K(n-4), at ingress cycle 3 of period n+1,
  which is decode cycle 259 + S. A correction must be in its queue one cycle before.
* So 266 <= 258 + S, and S >= 8. We take S = 8, so the last decision of a period lands at T_{n+1},
  its reversal's updates at T_{n+1} + 2, and egress reads at T_{n+1} + 3.
* Position 4 reads entry e of K(n-1) at T_n - 8 + 2e, and the builder wrote it at T_{n-1} + 4 + 2e,
  244 cycles earlier, so the engine never reads an entry that is not built.

Engine pipeline
~~~~~~~~~~~~~~~

=======  ==================================================================
cycle    stage
=======  ==================================================================
R        bank read of component e (even cycle)
R+1      read data with bypass of queued updates
R+2      syndrome forming: base, and h(m1) for the trials
R+3      first pair into the BDD cores, h(m2) for the second pair
R+4      second pair into the BDD cores
R+4..8   BDD, four stages
R+9      candidate choice done, veto read V1
R+10     veto decision V2, updates enter their queues
=======  ==================================================================

At NUM_CORES = 2, core 0 takes the base syndrome at R+3 and {m2} at R+4, and core 1 takes {m1} at R+3
and {m1, m2} at R+4. At NUM_CORES = 1 the one core takes the base at R+3 and the trial at R+4. The
design supports NUM_CORES of 1 and 2. Values 3 and 4 would need a second read of every component,
which the 1R1W state banks have no slot for.

The first synthesis gave 209,547 cells at NUM_CORES = 2 and 196,560 at NUM_CORES = 1 (macros included), both far above
the planned 51,000 placed instances (runs R01 and R02). The value nearest the plan is 1, so the design
is built with NUM_CORES = 1. Most of the size is storage that the plan fixes, not the cores: about
20,800 flops, of which 8,448 hold the two column buffers and 3,840 the veto flags.

Controls
~~~~~~~~

A decision uses the control values (``DEC_EN``, ``TRIAL_EN``, ``VETO_EN``, ``REV_EN``, ``THRESH``)
in force at its bank read. A new value takes effect at the start of a decode period, at T_n - 8,
and is recorded as block n.

Memories
--------

Hard-bit banks
~~~~~~~~~~~~~~

Three single-port ``fakeram_256x128`` macros hold six blocks, one 128-bit row a word. Block n lives
in slot s = n mod 6. Row r of slot s is global row g = 128 s + r, stored in macro g mod 3 at address
g div 3. Word bit c is column c.

The macros follow one fixed six-cycle frame each. In ingress period n, for each row r:

==================  ===========================================  =====================
cycle               macro (2 s + r) mod 3 = M                     other macros
==================  ===========================================  =====================
T_n + 2r + 3        egress reads B(n-6) row r                    M - 1: correction read
T_n + 2r + 4        ingress writes B(n) row r                    M - 1: correction read
==================  ===========================================  =====================

Macro indices are mod 3. Each correction read is written back two cycles later, when the macro is
in the last two cycles of its frame. So each macro has, every six cycles, one egress read, one
ingress write, two correction reads and two correction writes. The egress read of a row always
comes one cycle before the ingress write of the same row, which overwrites it. Two correction reads
of one row in one frame are merged by forwarding the first write into the second.

State banks
~~~~~~~~~~~

Five ``fakeregfile_128x64`` macros (1R1W, both ports on ``clk``). Bank b holds set K(n) for n mod 5 = b,
entry j for component j. Veto state is indexed by bank and entry, so nothing is copied when the
window slides. The engines reach the banks through a 4-of-5 crossbar steered by the decode period.

Entry layout:

=======  ==========================================
bits     field
=======  ==========================================
16:0     syndrome (S1, S3, P)
24:17    mark 1 position
25       mark 1 valid
33:26    mark 2 position
34       mark 2 valid
42:35    correction 1 position
43       correction 1 valid
51:44    correction 2 position
52       correction 2 valid
53       mark 1 flipped by the last accepted trial
54       mark 2 flipped by the last accepted trial
63:55    zero
=======  ==========================================

Port plan per bank:

==========  ===============================  ==================================
cycle       read port                        write port
==========  ===============================  ==================================
even        engine read                      builder write
odd         update read (queue or reversal)  update write (read two cycles before)
==========  ===============================  ==================================

The bank wrapper asserts that the builder and an update never write in the same cycle. A read of an
entry written in the same cycle is never used, because neither macro defines it.

Builder
~~~~~~~

At T_n + 3 the bank of K(n) is cleared for the new set: its veto flags are cleared and its valid flag
is set. The builder then writes entry e at W(e) = T_n + 4 + 2e with:

* syndrome: the held column syndrome of column e of B(n-1) XOR the row syndrome of row e of B(n);
* marks: from the held column marks and the row marks, as in "Soft-aided trials";
* corrections and trial bits: zero.

Column syndromes and column marks of B(n) are accumulated while B(n) arrives (beat h of row r in
cycle T_n + 2r + h + 1), into one of two buffers picked by the parity of n. Row 0 writes a column
instead of XORing into it. The other buffer holds B(n-1) for the builder. Reset clears the buffer
that stands for B(0), so K(1) is built from defined values, although it is never decoded.

Sets and validity
~~~~~~~~~~~~~~~~~

Each bank has a valid flag, cleared by reset and set at T_n + 3 when the builder starts a set in it.
A read of an invalid bank issues no candidate. The flag is set at the start of the set, not after its
last entry, because position 4 decides on entries of K(n-1) while the builder finishes it. Entries
that the builder has not reached are never read (see "Lead S").

The first set after reset, K(1), never becomes valid, because its lower half is the unknown B(0).
Taken as zero, B(0) would give each component of K(1) a random syndrome, and about a quarter of
them would decode it and flip right bits of B(1). So:

* K(1) issues no candidate at any position, and the first decoded set is K(2), at position 4 in
  decode period 3.
* A lower-half flip of K(2) has its crossing in K(1), which is not live. The flip updates no
  syndrome and meets no anchor, and its hard-bit correction of B(1) is still made.
* The builder still writes K(1), and its flags are cleared at T_1 + 3 like those of any set.
* B(1) leaves with ``tx_valid`` at 1 as before. Only the columns of K(2) correct it.
* Counters, ``STATUS`` and the column buffers are not affected. The next set built in bank 1, K(6),
  sets the flag as usual.

The builder's set N is n from T_n + 3 to T_{n+1} + 2.

When a decision of decode period n is taken (or its reversal lands), the crossing set x of a flip is:

* dead if x = n - 5, the lower crossing of a position-1 component. That set has left the window and
  its bank is about to be reused, so the flip updates no syndrome and meets no anchor. Its hard-bit
  correction is still made.
* the builder's set if x = n, the upper crossing of a position-4 component. It holds no anchor in
  period n. It is live: its components take updates, are touched and become dirty.
* a window set if n - 4 <= x <= n - 1, live when its bank is valid (after reset, sets not yet built
  are not, and K(1) never is).

An update is routed when it drains in odd cycle u, by the builder's set N of that cycle:

* x = N + 1: into the column buffer of B(N);
* x = N: into the held column buffer if u is before W(e), otherwise into the bank;
* N - 4 <= x <= N - 1: into the bank;
* x <= N - 5: dropped, because the bank now holds a newer set.

Since W(e) is even and drains are odd, the switch from buffer to bank is never ambiguous.

Veto unit
---------

Flags
~~~~~

Per component (5 banks x 128 entries) the veto unit keeps in flops: trusted, frozen, dirty, and a
conflict count of three bits that saturates at 7.

* trusted: set by an accepted decision of the component (with ``VETO_EN`` at 1). Cleared by a
  reversal of the component.
* frozen: set when the component's decision is rejected for a conflict. Cleared by any accepted or
  reversal update to the component. A frozen component issues no decision.
* dirty: set by every update to the component (own or crossing, decision or reversal). Cleared by the
  engine read of the component. A set and a clear in one cycle leave it set.
* count: see "Conflicts and reversals". Cleared by a reversal of the component.

All four are cleared for a whole bank at T_n + 3. Flags of a target in set N + 1 are not changed,
because its bank still holds set N - 4.

Decisions
~~~~~~~~~

All four engines decide in the same even cycle, so the veto unit takes a batch of up to four
decisions in a two-cycle loop: read flags and check at V1, decide and update at V2. Every flag written
at V2 is seen at the next batch's V1. Within a batch the decisions are taken in order of position,
position 1 first.

A decision of component A with flips Q touches A and the crossing component of every flip whose set
is live. A lower-half flip at position q < 128 of K(m) component j has its crossing component in
K(m-1), entry q, at position 128 + j. An upper-half flip at q >= 128 has it in K(m+1), entry q - 128, at
position j.

A decision is dropped, and issues nothing, in the first of these cases that applies:

========================================================  ============  ==========
case                                                      name          counted
========================================================  ============  ==========
bank invalid at the read, ``DEC_EN`` 0, or no success     none          no
A frozen at V1                                            frozen        no
A dirty at V1                                             stale         STALE
the batch follows an admitted reversal                    stale         STALE
touches a component touched by an earlier effective       stale         STALE
decision of the same batch
========================================================  ============  ==========

The others are effective. An effective decision conflicts with each touched crossing component in
a window set that is trusted, when ``VETO_EN`` is 1.

* No conflict: the decision is accepted if its queue entries fit (see "Queues"). Otherwise it is
  rejected for room (counted in ``ROOM``), with no flag change.
* Accepted: A becomes trusted (with ``VETO_EN`` 1). If there are flips, A's own update (if A's set is
  live) and one crossing update for each flip with a live crossing set go to the state queues, and one correction
  for each flip goes to the hard-bit queues. Dirty is set on A and every crossing component, frozen is
  cleared on the crossing components. ``CORR_BITS`` counts the flips.
* Conflict: see below.

A clean decode is accepted with no queue entries and only makes A trusted.

Conflicts and reversals
~~~~~~~~~~~~~~~~~~~~~~~

For a decision with conflicts, each conflicting component C would get count + 1. If ``REV_EN`` is 1,
``THRESH`` is not 0 and some C reaches count + 1 >= ``THRESH``, the first such C in flip order is
the decision's reversal request T.

* Reversal request, admitted: T loses trusted, its count is cleared and it is marked dirty. The other
  conflicting components count + 1. The decision itself is dropped without freezing. ``REVERSALS``
  counts it. The next batch is stale.
* Reversal request, not admitted (a reversal was already admitted in this batch, or the reservation
  does not fit): the decision is rejected and A frozen, and no count changes. ``CONFLICTS`` counts it.
* No reversal request: the decision is rejected and A frozen, and every conflicting component counts
  + 1. ``CONFLICTS`` counts it.

T always lies in a window set, so its bank is not reused before its updates land. A reversal
admitted at V2 cycle u reserves room for its worst case: one entry in the state queue of T's own
bank, four in each state queue of T's two crossing sets (whether live or not) and four in each
hard-bit queue. At u + 1 it reads T's word with priority, in the update read slot of T's bank;
the read is merged like an engine read and written nowhere. At u + 2 its updates enter the queues in
place of the reservation:

* The undone positions are T's valid corrections and the marks its trial bits name, in field order
  (correction 1, correction 2, mark 1, mark 2). Their order inside a queue is not seen at the pins,
  because it changes neither a merged read, nor an occupancy, nor an output bit.
* T's own update enters first: the XOR of h(p) over the undone positions, with corrections and trial
  bits cleared.
* Each undone position then gives a crossing update (if its crossing set is live) and a hard-bit
  correction. These never count as conflicts.
* Dirty is set on T and on each crossing component, and frozen is cleared on them.

So no decision read before the reversal landed can act on T or on a bit it undoes. The triggering
decision is dropped, the batch at u + 2 is stale, and a later decision of T or of a crossing
component of an undone bit finds its component dirty until the component is read again. A decision
that flips an undone bit from the other side therefore never meets the reversal in flight.

Because every queue entry of a reversal is in place by u + 2 and S covers it, a reversal admitted in
the last batch of a period still lands before egress reads the rows it touches.

Queues
------

Update network
~~~~~~~~~~~~~~

Each state bank has one update queue, and each hard-bit macro has one correction queue. Both are
eight entries deep and first in, first out.

* State entry: target set (4 bits, set number mod 16), entry, syndrome XOR value (17 bits), and for an
  own update the new correction and trial fields. A crossing update of a flip of K(m) component j
  carries h(128 + j) for a lower-half flip and h(j) for an upper-half flip. An own update carries the
  syndrome that its decision read, so it clears the syndrome.
* Correction entry: block slot, row, column.

Entries enter at the end of their V2 cycle (or u + 2 for a reversal), in batch order, and within a
decision in flip order, own update first.

Room
~~~~

At V2, the occupancy of a queue is the number of entries at the start of the cycle plus open
reservations, one made earlier in the same batch included, plus what earlier decisions of the batch
added. A decision fits if every queue it adds
to stays at eight or less. A drain in the same cycle does not make room.

Drain
~~~~~

* State queue: at each odd cycle the head leaves, unless a reversal holds the slot. A dead target is
  dropped. A column-buffer target is XORed into the buffer. A bank target is read at u and written
  at u + 2 with the head's change alone applied. Entries still waiting behind it are not written with
  it, so no update is applied twice.
* Correction queue: at each of its macro's two correction reads per frame the head leaves and is
  read, flipped and written back, if it entered before the last cycle. An entry that entered at the
  end of cycle u is first drained at u + 2, because the head is read from the queue's slots, which
  the entry reaches at the end of u + 1.
* Egress clears every correction for the row it reads, at the end of the read cycle. A cleared entry
  keeps its place until it reaches the head, and its drain slot is then unused.

Visibility
~~~~~~~~~~

A bank read at cycle t returns the entry with every update that entered a queue before t applied,
whether it still waits, is in flight or has landed, matched by set and entry. An own update replaces
the correction and trial fields. The RTL meets this by merging matching queue entries and in-flight writes into the read data.

A merge leaves the update in its queue. The decision's own update enters the same queue behind it and
carries the merged syndrome, so the entry ends with both applied once, and its syndrome is cleared.

Egress outputs row r with every correction that entered a queue before its read cycle applied. The
schedule guarantees that no correction for a block arrives after egress has read it. The RTL
asserts this.

Egress
------

In ingress period n egress reads row r of B(n-6) at T_n + 2r + 3, merges the queued corrections,
and puts beat h on the pins at T_n + 2r + 8 + h. ``tx_start`` is 1 with beat 0 of row 0.
``tx_valid`` is 1 from the first beat of block 1 on, and ``tx_data`` is 0 while ``tx_valid`` is 0.

Latency
-------

Block n enters in ingress period n and leaves in period n + 6. Every bit leaves the east edge 1544
cycles after it entered the west edge: 6 x 256 = 1536 plus 8 cycles of fixed pipeline (input register,
hard-bit write pipeline, egress read, merge, two output stages). The requirement allows 1550. Nothing
in the path depends on data, because no queue stalls the window and nothing is retried.

Clocks, resets and domains
--------------------------

=====  ========  ======== ===========================================
clock  port      period   domain
=====  ========  ======== ===========================================
core   clk       0.909 ns everything but the AHB slave
AHB    hclk      2.5 ns   AHB slave, asynchronous to clk
shift  both      10 ns    mode shift
=====  ========  ======== ===========================================

* ``rst_n`` is asynchronous at its pin and passes a two-flop synchronizer. The synchronized reset then
  resets the core flops synchronously, because ASAP7 scan flops have no asynchronous reset.
  ``scan_mode`` selects ``rst_n`` directly.
* ``rst_n`` must be held low for at least four ``clk`` cycles (3.64 ns). Because the pin is
  asynchronous, the core synchronizer can lose one of these cycles, so the core stays in reset for at
  least three cycles (2.73 ns). That is one ``hclk`` period plus 227 ps, so the first flop of the
  synchronizer that takes the core reset state into ``hclk`` samples it at least once clear of its
  setup and hold window (under 60 ps at SS) and of a metastable sample at either edge. Three cycles low
  would guarantee only 1.82 ns, which can fall between two ``hclk`` edges.
* ``rx_start`` is accepted when sampled at the third rising edge of ``clk`` after ``rst_n`` rises, or
  later. After the first accepted ``rx_start`` the slice runs on its own count; a later ``rx_start``
  that does not fall on T_n is counted in ``SYNC_ERR`` and otherwise ignored.
* ``hresetn`` is taken at rising ``hclk`` edges and released on one. A transfer in the first cycle
  after it rises is accepted.
* Controls cross from ``hclk`` to ``clk`` by a four-phase request and acknowledge. The core
  acknowledges once the value has taken effect and returns the block number, which becomes
  ``STATUS.CTRL_BLOCK``. Before the first ``rx_start`` a value takes effect at once as block 0.
* Counters live in the core and are copied by a snapshot handshake.
* Neither request has a bus reset. A request that is up when ``hresetn`` falls stays up, with its
  value, until the core acknowledges it, so the core only loads a whole value that is stable while it
  can see the request, and the bus side only loads the core's copy and block number while they are
  stable. Only a core reset, during which the core cannot see a request, ends one early, and the
  core's block number keeps its value over a core reset. A SNAP write that finds a request left from
  before ``hresetn`` waits for it and then sends its own.
* The core reset state is synchronized into ``hclk``. While the core is in reset, the AHB side
  answers core registers at once with zero, and holds control values to send.
* After a core reset the core's controls are the reset values until the AHB side sends every control
  value again, which it does when it sees the core leave reset. After ``hresetn`` the AHB registers
  return to their reset values and are sent to the core.

Clock gates (``clock_gate``, an ICG cell with ``scan_en`` on its test enable) sit on the column
syndrome and column mark buffers, the veto flag groups of each bank and the AHB registers.

Floorplan
---------

One flat level, ``lilyturf_fec``. The veto loop reaches all four engines in two cycles, which a partition
boundary would cut. Synthesis is hierarchical for readable reports, and the layout is flat.

* Data flows west to east. Ingress takes the west third. The decode cluster takes the middle, with the
  veto unit at its centre, the four engines around it and the five state banks in a row along the south
  edge. The three hard-bit macros stand upright in the east third, pins facing west. Egress and the
  correction queues sit west of them, and the output pipeline crosses over them to the east edge.
* The AHB slave and its synchronizers sit at the north edge. Scan ports are on the south edge.
* The outline is fixed at the RTL freeze (section "RTL freeze"); the flow notes give the utilization
  on it (section "Outline").

Scan
----

Full scan. Every flop becomes ``SDFHx1`` after floorplan and is stitched by location into 16 chains,
15 on ``clk`` and one on ``hclk``. SDFH has only QN, so chains invert. No chain ends on a synchronizer's
first stage.

RTL units
---------

The RTL is in rtl/, one module per file. Shared constants and the field arithmetic are in the package
``lilyturf_pkg`` (``NUM_CORES``, ``LEAD`` = 8, ``QUEUE_DEPTH`` = 8, the field tables as constant
functions). Unit ports below are the contract between units. Widths are in brackets, all signals are
on ``clk`` unless named otherwise, and ``rst`` is the synchronous core reset, active high.

Stream timing
~~~~~~~~~~~~~

``ingress`` owns the stream count. From T = 2 on, ``running`` is 1, ``cycle[7:0]`` equals T mod 256 and
``block[15:0]`` equals n for T in [T_n, T_n + 255]. Every other unit derives its schedule from these
(decode cycle = ``cycle`` + 8 mod 256, and the decode period number is ``block`` + 1 while ``cycle`` is
248 or more).

ingress
~~~~~~~

=====================================  =====  ====================================================
port                                   dir    function
=====================================  =====  ====================================================
clk, rst, scan_en                      in
rx_data[64], rx_mark[64], rx_start     in     straight from the pins
running, cycle[8], block[16]           out    stream count
running_step, cycle_step[8],           out    the stream count's next state before the reset, from
block_step[16]                                which the top registers its schedule strobes
sync_error                             out    one-cycle pulse per misaligned ``rx_start``
build_start                            out    in T_n + 3: clear the flags of ``build_bank``, set it valid
build_set[16]                          out    N, the builder's set
build_write                            out    in W(e)
build_bank[3], build_entry[7]          out    bank N mod 5, entry e
build_word[64]                         out    entry layout of "State banks"
held_update_valid                      in     XOR ``held_update_delta`` into column ``held_update_column``
held_update_column[7]                  in     of the buffer that holds B(N-1), at the end of this cycle
held_update_delta[17]                  in
next_update_valid                      in     the same into the buffer that holds B(N)
next_update_column[7]                  in
next_update_delta[17]                  in
row_write                              out    in T_n + 2r + 4: write of B(n) row r
row_macro[2], row_address[8]           out
row_data[128]                          out
=====================================  =====  ====================================================

egress
~~~~~~

=====================================  =====  ====================================================
port                                   dir    function
=====================================  =====  ====================================================
clk, rst                               in
running, cycle[8], block[16]           in     stream count
row_read                               out    in T_n + 2r + 3: read of B(n-6) row r
row_macro[2], row_address[8]           out
row_slot[3], row_index[7]              out    (n - 6) mod 6 and r, for the correction lookup
read_data[128]                         in     macro data of ``row_read``, in the next cycle
flip_mask[128]                         in     corrections of that row, in the next cycle
tx_data[64], tx_start, tx_valid        out    to the pins, from registers
block_sent                             out    pulse with ``tx_start`` while ``tx_valid``
=====================================  =====  ====================================================

ahb_regs
~~~~~~~~

=====================================  =====  ====================================================
port                                   dir    function
=====================================  =====  ====================================================
hclk, hresetn, hsel, haddr[12],        in     AHB-Lite
htrans[2], hwrite, hsize[3],
hwdata[32], hready
hreadyout, hrdata[32], hresp           out
clk, rst, scan_en                      in     core side
running                                in     stream started
decode_start                           in     pulse in the first cycle of a decode period
decode_block[16]                       in     that period's block number n
dec_enable, trial_enable,              out    controls in force, changed only with ``decode_start``
veto_enable, reversal_enable,                 (or at once while ``running`` is 0)
threshold[3]
corr_bits_add[5], conflicts_add[3],    in     counter increments this cycle
stale_add[3], room_add[3],
reversals_add, sync_errors_add,
blocks_add
=====================================  =====  ====================================================

bdd_core
~~~~~~~~

``bdd_core`` takes one syndrome a cycle and answers four cycles later, with no reset: inputs ``clk``
and ``syndrome[17]``, outputs ``decoded``, ``error_valid[2]`` and ``error_positions[16]`` (first
position in bits 7:0, second in bits 15:8, first lower than second when both are valid).

Wrappers
~~~~~~~~

* ``sram_256x128``: ``clk``, ``enable``, ``write_enable``, ``address[8]``, ``write_data[128]``,
  ``read_data[128]`` (the cycle after a read). Over ``fakeram_256x128``.
* ``regfile_128x64``: ``clk``, ``read_enable``, ``read_address[7]``, ``read_data[64]`` (the cycle
  after), ``build_write``, ``build_address[7]``, ``build_data[64]``, ``update_write``,
  ``update_address[7]``, ``update_data[64]``. It asserts that the two writes never coincide. Over
  ``fakeregfile_128x64`` with its write mask at all ones.
* ``clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gated_clock``. Synthesis maps it to the ICG
  cell.
* ``sync_cell``: ``clk``, ``rst``, ``d``, ``q``, two flops, parameter ``RESET_VALUE``.
* ``reset_sync``: ``clk``, ``rst_n_pin``, ``scan_mode``, ``rst`` (active high, ``rst_n_pin`` passed
  straight through when ``scan_mode`` is 1).

Both macros have simulation models of our own in models/, with the ports of the kit's LEF and Liberty
and a plain store. A read of an address written in the same cycle returns X.

RTL freeze
----------

The RTL is frozen at commit 6577931. Later commits up to the freeze declaration change no file in
rtl/, and the first full pass through routing and sign-off (run R15) is of this RTL. From the freeze
on, CI runs the coverage check as well, and an RTL change needs a reason from a report, a review
finding or a failing test.

===========================================  ==============================
item                                         value
===========================================  ==============================
die                                          339.660 x 169.830 um
core                                         331.776 x 165.510 um at (3.888, 2.160)
core area                                    54,912.2 um2
utilization at the start of placement        52.06% (DR-11 count)
===========================================  ==============================

The outline is fixed in the flow configuration and held by the floorplan check, as the flow notes
describe (section "Outline").

Changes since the freeze, each with its reason:

* The syndrome deltas of the veto (``held_*_delta`` and ``reversal_*_delta``) hold bits 15 to 0 of
  the check column, and each push puts bit 16 back as 1. The rtl check of run R15 found 40 queue
  registers that differ from the RTL, because synthesis made bit 16 of the unreset reversal deltas a
  constant 1. Bit 16 of every check column is 1.
* V1 finds the room fits of every decision for every outcome of the earlier positions, and V2 only
  selects. The pushes of a decision are enabled by group. The worst placed paths of runs R09, R11
  and R17 ran through the room checks of the four decisions in turn at V2 (2.75 ns short after
  placement, 1.17 ns after the placement repair).
* The queues keep their head in slot 0 and move the entries down on a pop, and keep their count as a
  thermometer. R17's paths into the ingress held-update port, the merge and the read address started
  at the head index and its buffer trees (744, 453 and 332 ps short).
* A push is counted in its own cycle and written into its slot one cycle later, and the slots are
  read through an overlay of the arriving entries until then. The undo's data come at u + 3 from a
  register of T's word, and a decision's data from registers loaded at V2. In run R19 the late
  decisions and T's word ran through the slot multiplexers of every queue (813 ps short after the
  repair).
* T's word leaves each state bank through a flag of its own bank, and the reversal's read request is
  decoded by bank before its register. After the repair of the restructure (run R17) the worst path
  ran through the five-way select of the word by bank index, about 600 ps of buffers.
* The V1 read and the V2 write of the flags decode their group masks separately, and the effective
  bits of a batch are 0 outside V2. In R19 the worst path started at the V2 strobe that selected the
  shared decoders' inputs (816 ps short).
* Merges and egress flips read the stored slots, not the overlay, which an entry they matched never
  needs. In R19 a structural path ran from the V1 registers through the overlay into T's word.
* The veto takes the schedule's strobes and indices as the next state of the top's registers and
  keeps registered copies of its own, with everything V1 derives from the schedule alone found
  before the register: the banks, slots and liveness of each position, the batch entry and the
  engines' read entry one-hot, the macro of the upper flips (one-hot, from the bit pairs of the
  entry), the batch's check columns and the bank clears. Each copy loads in every cycle from the
  same next state as the register it copies, so the two are equal in every cycle. The ingress gives
  the builder's next start, set and bank for this. At synthesis of 4352132 the worst V1 paths began
  at the builder's set and at the batch entry, with 120 to 240 ps of buffering before the veto's own
  logic.
* The veto's V2 decision chain is a module of its own (veto_decide) with two instances on the same
  registers: one drives the flag actions, the other the pushes, the reversal and the counters. A
  batch admits at most one reversal, so the flags find T's entry for each position and the admitted
  one selects it. In the placement of 4352132 before the repair, the worst path ran from the chain
  through a gate placed 140 um west among the queues' loads and back east to the count flags (-1,009
  ps).
* The ingress pending register loads in every cycle from the buffer of the beat, because only that
  buffer's update can wait and its value is used only in the cycle after a wait. This takes the wait
  compare out of its enable (at synthesis of 4352132, -254 ps on that register).
* At V2 the flag writes and the push enables take each bank's position in the held batch, and the
  group masks, from registers loaded with the batch: copies of the V1 positions and of the V1 masks,
  which are the same values. After the placement repair of the RTL of d0f025a (R24), 2,540 of the
  5,542 endpoints more than 100 ps short had their worst path from the held bank index, through its
  decoders and 600 ps of buffer trees (count flags -427 ps, state queue counts -413 ps).
* The push data leave the veto from flops. A decision's data and the undo's parts that come from the
  reversal's registers are registered in the cycle before the queues take them; T's positions and
  their delta, which arrive too late for that, join at u + 3 through OR gates enabled by a flag of
  each destination bank and of the correction queues. After the repair of R24, the one flop that
  selected the undo's data for every push began the worst paths into the hard-bit macro address
  (-443 ps), the ingress build word (-422 ps) and 384 endpoints in all.
* The stream count, the builder's start, set and bank, and the bank flags leave as their next state
  before the reset, and every register that copies them, in the top and in the veto, applies the
  reset itself; the veto's copies are one register loaded from a function, and in reset with what
  that function gives for the count's reset state. After the repair of R24, 403 endpoints more than
  100 ps short had their worst path from the reset, whose 400 ps buffer tree led into the count's
  next state (the batch's check columns -426 ps).
* Both kinds of queue find the slots of their pushes in the push's own cycle, from the push valids
  and the tail after that cycle's pop, and register them, so that only the select by the group
  enables follows the registers. An undo's pushes 5 and 6 into a state queue are valid only with
  T's word, which arrives late in its cycle, so they are left out of the registered ranks and move
  the later pushes of their group in the cycle after. After the placement repair of R27 the push
  placement began the worst paths into the hard-bit macro address (-356 ps), the ingress build word
  (-333 ps) and the correction queues' cleared flags (-338 ps).
* The threshold's last pipeline stage is one register for each flag bank and one for the reversal
  request, each a module instance that synthesis keeps apart. After the repair of R29 the single
  threshold flop began the worst path, with 420 ps of buffers to the compares of the flags 120 um
  away (-320 ps).
* The V2 decision chain is a carry select. Each result is found from the registers for every
  outcome of positions 0 and 1, positions 2 and 3 select among those, and position 0's outcome
  selects last, so that no outcome drives the tables of every later position. In R27 after the
  repair the chain took about 590 ps of the flag, count and reversal paths, most of it in buffering
  the outcomes. A SAT miter proves the chain equal to the ripple form for every input.
* The queues register their occupancy for every combination of group enables, and the enables,
  registered with the push, select a cycle later. The late pushes of an undo into a state queue shift
  in behind the selected count. After the repair of R42 the undo, found from T's word about 30 logic
  levels behind the bank read, ended in the counts of the hard-bit and state queues (-244.8 and
  -218.2 ps).
* The correction queues take their head from the slots only, so that the drain and its address follow
  registers, and an entry is drained from u + 2 at the earliest (section Drain). After the repair of
  R42 the choice between an arriving entry and the stored head, with the address multiplexer behind
  it, began the paths into the hard-bit macro address (-240.7 ps) and the correction read address
  (-201.9 ps).
* Each state bank reads its veto flags and decodes its group masks from a copy of the engines' flip
  registers of its own, loaded from the same next state. After the repair of R42 the flips of one
  engine register ran to all five banks through about 400 ps of wire and buffers before the held
  decisions (-244.7 ps).
* Each state bank also registers the selects of its two flip groups, one-hot by position and kind
  of flip with the positions' liveness in them, decoded from the next state of the veto's schedule:
  one copy for the flag read and one for the mask decoders, the first with the bank's clear and group
  anchors. Only the seven selects that can be set are registered. The clear is applied after each
  flag is read, not to every flag of the bank. After the repair of R46 the bank's position index, one
  register for loads 100 um apart, began the worst paths into the held decisions (-104.4 ps).
* Each state-bank port takes the odd-cycle strobe from a register of its own, and the veto selects
  the undo for the push data and for the push valids and enables by two copies of its undo stage; the
  data select leaves out the reset, because the queues' enables are reset in a reset cycle and no
  queue takes those data in the cycle after. After the repair of R46 the one strobe began paths through
  the queues' room into the veto's fits (-62.6 ps), the undo stage paths into the correction queues'
  candidate slots (-61.2 ps), and the reset, through the data select, paths into the push data (-60.0
  ps).
* The control and snapshot requests, and the control value with them, have no bus reset, and the
  core's block number has no core reset. ``hresetn`` cleared the control request and loaded the reset
  value into the transfer word at one edge, while the core's synchronized request could still be up,
  so a decode period start there could load a changing word; a core reset likewise changed the block
  number while the bus side could still load it. A request now runs to its acknowledge with its value
  (section "Clocks, resets and domains").

Apart from the last, none of these changes what the pins show, so the model, the cases and the rest
of this specification are unchanged by them, except for the drain of the correction queues. The model
follows that rule, and the committed cases come out the same under both rules, so no case tells them
apart. The last changes what CTRL does at ``hresetn`` (interface document, Resets), which the bench
run ``reset_ahb`` covers. The outline stays the one fixed at the freeze, which the changes' cells fill to 60.37% at the start of
placement (DR-11 count, run R52), against the 52% of the freeze (signoff/pending,
``floorplan:utilization``).

