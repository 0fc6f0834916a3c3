Lilyturf-FEC implementation flow
================================

Lilyturf-FEC is built as one flat ASAP7 block with OpenROAD-flow-scripts (ORFS) from
``$FLOW_HOME``. The settings are in ``flow/config.mk``, by stage, and every step that the stock flow
does not do our way is a hook script in ``flow/``. Nothing of the platform is copied into the
repository. The top-level Makefile runs the flow into ``build/flow`` with eight threads.

==================  ===========================================  =============================
stage               our scripts                                  database
==================  ===========================================  =============================
synthesis           ``synth_cells.tcl``, ``cells/clock_gate.v``  ``1_synth.odb``
floorplan           ``outline.tcl``, ``pins.tcl``,               ``2_1_floorplan.odb``
                    ``floorplan.tcl``, ``scan_swap.tcl``
macro placement     ``macros.tcl``                               ``2_2_floorplan_macro.odb``
taps                platform script                              ``2_3_floorplan_tapcell.odb``
power grid          ``pdn.tcl``, ``pdn_repair.tcl``,             ``2_4_floorplan_pdn.odb``
                    ``floorplan_check.tcl``
global placement    ``padding.tcl``, ``global_place.tcl``        ``3_3_place_gp.odb``
                    (``scan_stitch.tcl``,
                    ``placement_check.tcl``)
resizing            ``fanout_trees.tcl``                         ``3_4_place_resized.odb``
detailed placement  ``padding.tcl``                              ``3_5_place_dp.odb``
setup repair        ``place_repair.tcl``, ``padding.tcl``        ``3_6_place_repair.odb``,
                                                                 copied to ``3_place.odb``
clock tree          ``cts_prepare.tcl``, ``post_cts.tcl``        ``4_1_cts.odb``
global route        ``global_route.tcl``,                        ``5_1_grt.odb``
                    ``global_route_repair.tcl``
setup repair on     ``grt_repair.tcl``, ``padding.tcl``          ``5_1_grt_repair.odb``,
global routes                                                    copied to ``5_1_grt.odb``
detailed route      ``route_rules.tcl``, ``padding.tcl``         ``5_2_route.odb``
filler cells        platform script                              ``5_3_fillcell.odb``
final report        ``final_report.tcl``                         ``6_final.odb``
GDS                 platform script                              ``6_final.gds``
views               ``views.tcl``                                ``build/views/``
==================  ===========================================  =============================

Each stage writes its own database, so ``make place``, ``make cts``, ``make route`` and ``make gds``
(or ``make final``) resume after the last one that is up to date, and ``make do-cts`` or
``make do-route`` runs a stage on the databases at hand without rebuilding what it depends on. The
stages do not depend on the hook scripts, so a changed hook needs ``make clean-floorplan``,
``clean-place``, ``clean-cts``, ``clean-route`` or ``clean-finish`` before the run.

Constraints
-----------

``constraints/lilyturf_fec.sdc`` is the one SDC for the flow and for sign-off. It is in ps and fF.
The mode comes from ``SIGNOFF_MODE`` and is ``func`` when that is unset.

=====  ======  =======  ===========  ===========================================
mode   clk     hclk     scan_en      scan_mode
=====  ======  =======  ===========  ===========================================
func   909     2500     0            0
shift  10000   10000    1            1
=====  ======  =======  ===========  ===========================================

The case analysis on ``scan_en`` and ``scan_mode`` is for sign-off only. OpenSTA passes no clock
through an ICG whose test enable is held at 1, so with ``scan_en`` held the flow would leave every
gated register unclocked in shift and give its scan path no hold repair. The flow therefore sets
``SDC_SCAN_FREE=1``, which leaves both free, gives them an input delay of 0 on ``clk``, and treats
them like ``rst_n``: one core period from the pin to registers of either clock, no hold check. The
same branch caps fanout at 32, so that the resizer buffers ``scan_en`` (20,612 SE pins), the resets
and the wide enables as trees. Without the cap it strung the ``scan_en`` buffers along the net, 21 in
a row, and a false path in place of the bound left every SE pin unconstrained.

Setup uncertainty is 3% of the period and hold uncertainty 8 ps on both clocks. Cells and nets
are derated by 5% early and late, and the two SRAM macros, which have one typical view for every
corner, by 10%. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``). Before the clock tree that is the ideal clock edge. After it, the flow
reads the SDC again with ``::clock_tree_built`` set (``post_cts.tcl``), so that the budgets move
with the tree before the timing repair. ``rst_n``, and in the flow ``scan_en`` and ``scan_mode``, have
no clock of their own, so their input delay of 0 counts from the ideal edge without that offset.
Their bound of one core period ignores clock latency, but the mean arrival, once added (417 ps at
global routing in run R21), took that much off the path from the pin. It is part of the shift-mode
miss of run R18 (-0.695 ns).

=================================  =======  ================  ================
ports                              clock    input (ps)        output (ps)
=================================  =======  ================  ================
``rx_data``, ``rx_mark``,          clk      0 to 409
``rx_start``
``tx_data``, ``tx_start``,         clk                        0 to 364
``tx_valid``
AHB inputs with ``hresetn``        hclk     0 to 1250
``hreadyout``, ``hrdata``,         hclk                       0 to 1250
``hresp``
``scan_in[14:0]``,                 clk      0 to 25% of the   0 to 25% of the
``scan_out[14:0]``                          period            period
``scan_in[15]``, ``scan_out[15]``  hclk     0 to 25%          0 to 25%
``rst_n``                          clk      0
=================================  =======  ================  ================

The functional ports keep their budgets in mode ``shift`` too, where the period is 10 ns. The
limits give no budget for the scan ports or for any port in ``shift``, so the sign-off
configuration has to name these.

The exceptions, each with its reason in the SDC:

* ``set_max_delay 909 -ignore_clock_latency`` from ``clk`` to ``hclk`` and back, and
  ``set_false_path -hold`` both ways. Everything that crosses goes through two-flop synchronizers or
  a handshake, so one core period bounds the skew between the bits of a crossing word.
* The same bound and hold cut from ``rst_n``, which is asynchronous at the pin and reaches only the
  reset synchronizer and the ``scan_mode`` reset multiplexer.
* The case analysis on ``scan_en`` and ``scan_mode`` in sign-off, and in the flow the bound and hold
  cut from both pins described above.

There is no clock group and no false path that covers a whole clock.

Synthesis
---------

* Hierarchical synthesis (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``), so that every
  module keeps its name in the reports. The layout is flat.
* The slang front end reads the RTL, because Yosys' own parser rejects the package's constant
  functions.
* LVT first, then SLVT (``ASAP7_USE_VT=LVT SLVT``). Flops, clock buffers and ties are LVT, and
  SLVT serves critical paths. Synthesis maps at the slow corner (``CORNER=WC``).
* No adder map and ``SYNTH_ARGS=-noabc``, which leaves the arithmetic to ABC's delay script.
* ``DONT_USE_CELLS`` comes on make's command line, because the platform sets it with ``=``. It adds
  ``DFFHQx4`` and ``DFFLQx4`` to the platform's list. They have a Q output and no scan twin, so every
  flop is mapped to ``DFFHQN`` (or ``DFFLQN``).
* ``clock_gate`` in the RTL is a latch and an AND gate for simulation. slang elaborates every
  instance as a module of its own, so ``clock_gate`` is read as a black box, and
  ``synth_cells.tcl`` reads ``flow/cells/clock_gate.v`` over it. That module is one
  ``ICGx1_ASAP7_75t_L`` with ``test_enable`` (``scan_en`` in the RTL) on its ``SE`` pin. The script
  asserts that the module holds exactly that cell and nothing else.

Outline
-------

Utilization is counted as the design review (DR-11) defines it:

.. code-block:: text

   U = (A_cells + A_macros) / A_core

A_cells is the standard-cell area after dead logic and the synthesis buffers are removed, with every
flop counted as ``SDFHx1`` (0.3645 um2), since the scan swap follows the floorplan, and every load of
a tie cell given a tie cell of its own, as the floorplan stage does. Taps, padding and fill are not in
it. A_macros = 3 x 16.72 x 84.0 + 5 x 8.36 x 33.6 = 5617.9 um2.

The outline is fixed at the RTL freeze (specification, "RTL freeze"): a die of 339.660 x 169.830 um,
twice as wide as tall, with a core of 331.776 x 165.510 um at (3.888, 2.160). ``DIE_AREA`` and
``CORE_AREA`` in the configuration hold it, and ``outline.tcl`` derives none: it measures A_cells on
the synthesized netlist at the start of the floorplan stage and reports U on the fixed core
(FLW-0904). The floorplan check holds the die and core to the frozen values and U to 52 +/- 0.5%.

The core width is a whole number of sites (0.054 um) and of four-track M7 groups (4 x 0.064 =
0.256 um): 331.776 um is 48 steps of their least common multiple, 6.912 um. The core height is a
whole number of rows (613 of 0.27 um), and the margin from core to die is 2.160 um above and below
and 3.888 um (36 steps of 0.108 um, two sites and three M1 tracks) on the west side.

The RTL of main fills 60.37% of that core (cells 27,534.0 um2 with 26,611 flops as ``SDFHx1``,
run R52): the timing changes since the freeze added cells that the outline does not grow with, so
U misses the 52% that the freeze gave (signoff/pending, ``floorplan:utilization``).

Macros
------

All eight macros stand on the south edge of the core (``macros.tcl``). Their pins are on M4 along
one side, so they are R0 (pins west) or MY (pins east) only, and each is raised by less than one
M4 pitch so that its pins lie on M4 tracks. Every macro has a 2 um halo in which the tap step cuts
the rows. A gap between two macros, or between a macro and the core edge, is either closed (backs
abutting) or holds rows of at least 14.256 um (264 sites), so that no row is narrower than 14 um
after rounding to sites. That makes a channel 2 + 14.256 + 2 = 18.256 um wide.

* The three hard-bit macros (16.72 x 84 um, R0) stand in the east, with their pins facing west into
  two channels and into the egress area. A strip of 14.256 um of rows along the east edge holds the
  output registers. The group is 16.256 + 3 x 16.72 + 2 x 18.256 = 102.9 um wide.
* The five state banks (8.36 x 33.6 um) stand in a row R0, MY, channel, R0, MY, channel, R0. Pairs
  stand back to back with their pins facing into the channels, so five macros need two channels and
  the row is 5 x 8.36 + 2 x 18.256 = 78.3 um wide. The row is centred on the die, unless that brings
  it closer than one channel to the hard-bit macros, in which case it ends one channel west of them.
  At the present outline it is centred, inside the middle third.

Pins
----

``pins.tcl`` places every port on the die edge of its interface, centred on a track, 0.192 um long.
A port that no edge claims stops the stage.

=====  =====  ===========================================================================
edge   layer  ports, in order
=====  =====  ===========================================================================
west   M4     ``rx_data[i]`` and ``rx_mark[i]`` side by side from bit 0 at the south, ``rx_start``
              in the middle, spread over the core height
east   M4     ``tx_data`` from bit 0 at the south, ``tx_start`` and ``tx_valid`` in the middle
north  M5     ``haddr``, ``hready``, ``hwdata``, then ``clk`` at the middle of the edge, then
              ``rst_n``, ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
              ``hreadyout``, ``hresp``, ``hrdata``, at a pitch of 1.008 um
south  M5     ``scan_in[i]`` and ``scan_out[i]`` in the i-th sixteenth of the edge, ``scan_en`` and
              ``scan_mode`` at the middle
=====  =====  ===========================================================================

Reserved M7 tracks
------------------

Every fourth M7 track, counted from the west edge of the die, stays empty for the chip's nets over
the block. M7 tracks lie at x = 0.016 + 0.064 k um, so the reserved ones lie at
x = 0.208 + 0.256 j um. ``floorplan.tcl`` gives each an M7 routing obstruction one track wide
(0.032 um) for the full height of the die, before any routing. Signals route on M2 to M7
(``MAX_ROUTING_LAYER=M7``).

Power grid
----------

``pdn.tcl`` builds three grids on one domain:

* Rails of 0.018 um on M1 and M2 on every row boundary, VSS and VDD in turn.
* M9 straps of 0.160 um at a pitch of 5.12 um for each net, VSS and VDD alternating every 2.56 um.
  They are the block's supply pins. Via stacks join each M9 strap to every rail of its net below it,
  with a cut pitch of 0.114 um, and no strap on M3 to M7.
* M8 straps of 0.400 um, each centred on a rail of its own net, at a pitch of 38 rows (10.26 um), so
  that VSS and VDD straps alternate every 19 rows. They are joined to the M9 straps where they
  cross. pdngen looks for the rails' connection on the next strap layer of their own grid, and M8
  runs parallel to them, so the M8 straps form a grid of their own.
* In the same grid as the M8 straps, two more M9 straps of each net in every 5.12 um: VDD 0.768 um
  and VSS 1.792 um east of each rail strap. They are supply pins too, join the M8 straps, and have
  no stacks to the rails, so outside the macros they take no track below M8.
* Every M9 strap over a macro drops stacks onto its M4 supply pins. A state bank (8.36 um wide) meets
  three to five VDD straps, a hard-bit bank (16.72 um) ten (run R52, rebuilt with this grid).

The strap positions follow the reserved tracks. Each M9 strap is centred midway between two
reserved M7 tracks, at x_r + 0.128 um. Its stacks land on M7 with pads 0.110 um wide, so a pad keeps
0.128 - 0.055 - 0.016 = 0.057 um from a wire on the reserved track, more than the M7 spacing of
0.032 um. An M8 strap reaches 0.200 um from its rail, and the other net's stack pads on the
neighbouring rails reach 0.0245 um, which leaves 0.270 - 0.200 - 0.0245 = 0.0455 um against the
M8 spacing of 0.040 um. The M8 straps start 10 rows above the core edge and move up until none is
cut at the top edge, where its vias would not line up with the stacks.

pdngen cuts the M8 straps at the macros' 2 um halos and ends them at a crossing M9 strap, which
leaves two kinds of fault that ``pdn_repair.tcl`` mends after pdngen and before the floorplan checks
(messages FLW-0973 and FLW-0974):

* Where a cut end lies less than a cut's width inside a crossing M9 strap, pdngen puts a V8 array
  into the sliver of overlap (0.026 um), and its 0.040 um cuts stick out of the M9 strap
  (V8.AUX.1: V8 must be inside M8 and M9). Every supply via above V1 whose cuts are not inside the
  net's metal on both of its layers is removed. On this floorplan these are four V8 arrays of three
  cuts on VSS at x = 149.402 um, east of the second state bank's halo; the strap meets the next M9
  strap of its net 1.792 um further east.
* Where a strap ends flush with a crossing M9 strap, the M8 pads of the stacks under that strap
  (0.188 um wide against the M9 strap's 0.160 um) stick 0.014 um out of the strap's end and leave M8
  edges shorter than the 0.040 um minimum feature length (M8.L.1). Such a strap is lengthened over
  those pads: 59 straps on this floorplan.

On the floorplan that this flow builds for main, streamed with its grid alone, the whole-die layout
check (``scripts/layout_rules.py``) finds no cut outside its metals and no M8 or M9 edge under
0.040 um, against 12 V8 cuts and 136 M8 edges without the repair; on the GDS of run R57, routed by
this flow, it finds none of either on the whole die (run R57's record).

The macros are the weak points. Our own analysis (``analyze_power_grid`` on the placement of run
R52 after the resizer, with the activity of the sign-off workload, M8 and M9 at the extraction
rules' resistances and each macro drawing its sign-off power) found the worst drop on VDD at the
state banks, 13.3 mV (1.90%) at the one whose 8.36 um met a single VDD strap, and 10 to 12 mV at
three others; the straps over the macros then were the rail straps alone. With the added straps,
rebuilt on the same database, the state banks drop 2.8 to 4.2 mV and the worst is 5.9 mV (0.85%), at
a clock gate whose clock net has no tree yet. Sign-off measures the drop on the routed design.

Per rail the drop is estimated as follows. A VDD rail feeds 0.54 um of cell height and has a stack every
5.12 um. With the platform's via resistances, a stack of two cuts on V2 to V4 and V8 and one cut on
V5 to V7 has about 54 ohm. M1 and M2 rails together have about 28 ohm/um. For a current density J,
the stack carries J x 0.54 x 5.12 um2 and the rail drops J x 0.54 x 28 x 5.12^2 / 8 midway, about
J x 200 ohm um2 in all. OpenSTA gives the placed design 234 mW at the slow corner with its default
activity, 194 mW of it in standard cells. At 0.63 V over the 49,650 um2 of core outside the macros,
J is 6.2 uA/um2 and the drop about 1.2 mV (0.2%) on each rail, well inside the 1% that the grid is
designed for. The M9 straps are fed over their length as pins and add little. This is an estimate
from placement parasitics and a default activity, and sign-off measures the drop on the workload.

Scan swap
---------

``scan_swap.tcl`` runs after the floorplan. It replaces every ``DFFHQN`` by ``SDFHx1_ASAP7_75t_L``
and every ``DFFLQN`` by ``SDFLx1_ASAP7_75t_L``, keeping the instance name and the nets on ``CLK``,
``D`` and ``QN``. SDFH has only QN, and with ``SE`` low its QN is the inverse of the captured D, as
DFFHQN's is, so the function is unchanged. ``SE`` goes to ``scan_en`` and ``SI`` to the flop's own
QN until the chains are stitched, which keeps every flop defined while shifting. Any other
sequential cell (a Q-output flop, a flop with asynchronous set or reset, a latch) stops the stage.

Padding
-------

``padding.tcl`` gives one site of padding on each side of every library cell with five or more
signal pins, every scan flop and every clock gate. The placer keeps padding only for its session, so
the script runs before global placement, detailed placement, the post-placement repair, the clock
tree (and again before the legalization that follows the repair in ``post_cts.tcl``), global routing
and detailed routing, whose antenna repairs legalize their diodes. Global placement counts the
padding in its cell area.

The placement improver that ORFS runs after legalization moved a padded cell into its neighbour's
padding (DPL-0011), so it is off (``ENABLE_DPO=0``).

Placement
---------

Global placement is timing and routability driven at a target density of 0.60. Its timing-driven
resizing stays virtual (``GPL_KEEP_OVERFLOW=0``), so the cell area at the end of global placement is
still the one the outline was sized on. The resizer stage then buffers and sizes, and detailed
placement legalizes.

Before the resizer runs, ``fanout_trees.tcl`` gives every signal net of more than 24 loads a buffer
tree by location. The resizer alone repairs such a net by splitting off loads a buffer at a time,
which strung the core reset, the bank and batch selects of the veto and the queues' pending pushes
through chains of up to a dozen buffers (runs R19 and R20). The step cuts the loads into groups of
at most 24 nearby pins, cutting the longer side of their bounding box at its middle each time, puts
a ``BUFx6f`` at the centre of each group, and groups the buffers of each level the same way until
the driver sees 24 loads or fewer. A load alone in its group stays on the net for the next level.
On the RTL of 7f0ce0e it built trees on 1,997 nets with 9,786 buffers and at most three levels, and
the resizer then sized them and added 4,730 buffers of its own. The first version cut at the median
load, which put a far load of the stream count's tree into a group whose buffer sat 160 um away
(R27). The cut at the middle, on R27's global placement, built 10,800 buffers on 2,121 nets against
9,721, and took the schedule copies from -708 to -473 ps before the repair (R34). Clock nets and tie
nets are left alone.

After detailed placement, ``place_repair.tcl`` repairs setup on the placed netlist: sizing, Vt swaps,
pin swaps and buffering on the worst endpoint, with gate cloning off, for at most 3,000 moves
(``PLACE_REPAIR_ITERATIONS``), and then legalizes again with padding. The count bounds the step's
time. It does not bound the worst slack: run again on R27's repaired database the step stopped by
itself after 82 moves with the worst slack unchanged, and R29's stopped after 2,137. The flow's own repair at this point works on total slack and clones
gates, and it showed no progress in 40 minutes (run R17). The step runs in an OpenROAD session of its
own from ``3_5_place_dp.odb`` (``make do-place-repair``) and saves ``3_6_place_repair.odb``, so it
can be run again without the placement stage. Its result replaces ``3_place.odb``.

Scan stitching
--------------

``global_place.tcl`` runs after global placement. It stitches the chains (``scan_stitch.tcl``) and
then runs the placement checks, so the checks see the stitched netlist.

=======  ======  ==========================  ====================================
chain    clock   ports                       flops
=======  ======  ==========================  ====================================
0 to 14  clk     ``scan_in[i]``,             a fifteenth of the ``clk`` flops each,
                 ``scan_out[i]``             in stripes from west to east
15       hclk    ``scan_in[15]``,            every ``hclk`` flop
                 ``scan_out[15]``
=======  ======  ==========================  ====================================

* The root clock of each flop is found by tracing its clock pin back through buffers, inverters and
  clock gates to a port. A flop on neither ``clk`` nor ``hclk`` stops the stage.
* The ``clk`` flops are sorted by x and cut into 15 stripes of equal count. Chain i takes stripe i,
  which lies over its ports in the i-th sixteenth of the south edge.
* Within a chain, the western half of the flops is walked northwards and the eastern half back
  southwards, so both ends lie near the south edge. Each half is walked in bands of eight rows
  (2.16 um), west to east and back in turn.
* SDFHx1 has only QN, so the value inverts at every hop. The scan shift simulation expects that.
* No chain ends on the first stage of a synchronizer (a flop named ``first_stage``, from
  ``sync_cell``), which may go metastable. Should one fall last, it is swapped with the flop before
  it. The design has six such flops.
* A gated branch shares its chains with the free-running flops of the same root. In shift,
  ``scan_en`` holds every clock gate open, so all flops of a chain see the same edge of one clock.
  No lockup latch is needed, only hold repair on the shift paths, which the flow gives them because
  its SDC leaves ``scan_en`` free.
* Every scan port gets a ``BUFx2_ASAP7_75t_L`` of its own, placed at the port. ``buffer_ports``
  leaves the unread scan inputs alone, and the tie cells that held the scan outputs low are removed.

On the full netlist the script takes 1.7 s for 20,597 flops, in chains of 1,354 or 1,355 flops on
``clk`` and 273 on ``hclk``.

Clock tree
----------

``cts_prepare.tcl`` runs before the tree is built:

* Padding as before every legalization.
* ``set_wire_rc -clock -layer M5``. The platform estimates clock wires at 51 ohm/um, while the trunk
  routes on M5 to M7 (19 ohm/um on M5), and the tree builder would buffer for the difference.
* The clock pins of the eight SRAMs (``clk`` of each ``fakeram_256x128``, ``rclk`` and ``wclk`` of
  each ``fakeregfile_128x64``, 13 pins) are taken off the clock. The tree builder would otherwise
  put them on a macro tree of their own, clocked well ahead of the flops.

The tree is built of ``BUFx12_ASAP7_75t_L`` (LVT) with sink clustering (``CTS_ARGS``). The tree
builder's own non-default rule is off (``-apply_ndr none``), because ``post_cts.tcl`` gives the trunk
a rule of its own. Timing repair in the stage is off (``SKIP_CTS_REPAIR_TIMING=1``) and runs in
``post_cts.tcl`` instead:

* Every clock net is classed by walking the tree from its port. A trunk net drives only buffers and
  inverters. A leaf net drives a flop, a clock gate or a macro. A register leaf is a leaf that is
  reached through buffers alone, without a clock gate.
* Each SRAM clock pin joins the register leaf of its clock whose buffer is nearest to the pin.
* The trunk nets get the rule ``clock_trunk``: twice the spacing on M5 to M7 (0.048 um on M5,
  0.064 um on M6 and M7), default width and spacing elsewhere. They keep the default width. The
  kit allows no wire of twice the minimum width on these layers: the LEF width tables allow 0.024,
  0.120, 0.216 um and so on for M5 (0.032, 0.160 um for M6 and M7), the deck's rules M5.W.3, M6.W.3
  and M7.W.3 reject an even multiple of the minimum width, and a via must be exactly as wide as the
  wire it lands on. With double spacing the tracks beside a trunk wire stay empty.
* ``::clock_tree_built`` is set and the SDC is read again, so that the port budgets move with the
  tree (``at_mean_arrival``), before any repair.
* Setup repair on the worst endpoint for a fixed 1,500 moves (``CTS_REPAIR_ITERATIONS``), with gate
  cloning off, as after placement, only with ``SETUP_REPAIR=1``, which is off. The flow's own setup
  repair had no working bound here: with 31,891 failing endpoints it went past 560 iterations in
  40 minutes, beyond ``-max_iterations 300``, and was stopped. The bounded repair, with propagated
  clocks, spent 35 minutes on six threads in the timer's arrival search without finishing (a stack
  sample of run R18), and was stopped too.
* Hold repair at both corners (``CORNERS=slow fast``) with a margin of 10 ps and at most
  ``HOLD_REPAIR_BUFFER_PERCENT`` (8%) of the instances as buffers. When it reaches that bound, the
  resizer stops with RSZ-0060, and the stage goes on with the buffers inserted so far. At 5% it
  stopped in run R15 with 88 shift paths of the scan chains still short of hold at FF.
* Padding, detailed placement and ``check_placement``.

The global router keeps every clock net that drives no register clock pin on the clock layers
(``MIN_CLK_ROUTING_LAYER=M5`` to ``MAX_ROUTING_LAYER=M7``, set again in ``global_route.tcl``). These
are the trunk nets. Leaf nets route on the signal layers.

Routing
-------

* Signals route on M2 to M7 (``MIN_ROUTING_LAYER=M2``, ``MAX_ROUTING_LAYER=M7``). M1 carries the
  rails and the cell pins, and the routers reach the pins from M2. No signal routes above M7.
* The reserved M7 tracks are routing obstructions from the floorplan, which the global router
  counts as blocked capacity and the detailed router as blockages.
* Padding is set again before global and detailed routing, so the antenna diodes of both routers
  are legalized with it. Antenna repair runs for up to five rounds after global routing and one
  round after detailed routing (``MAX_REPAIR_ANTENNAS_ITER_DRT=1``), since each later round reruns the
  detailed router.
* The flow's own repair after global routing (``SKIP_INCREMENTAL_REPAIR=1``) is off, because it
  includes timing repair without a bound on its moves.
  ``global_route_repair.tcl`` repairs slew, capacitance and fanout on the global-route parasitics,
  and then hold with the margin and buffer cap of the tree stage, because the global routes left scan
  inputs and macro data pins up to 12 ps short (runs R20 and R21). It legalizes the new buffers with
  padding and routes the changed nets again. In run R15 it inserted 948 buffers for 447 slew misses.
  On R21's tree the hold pass added 765 buffers and took the worst hold slack from -10.0 to +6.7 ps,
  with setup unchanged.
* ``grt_repair.tcl`` then repairs setup on the global-route parasitics, in a session of its own after
  the stage (``make do-grt-repair``), as the placement's setup repair does: on the worst endpoint,
  without gate cloning, bounded at ``GRT_REPAIR_ITERATIONS`` moves (240), then hold again, legalization
  with padding and incremental global routing of the changed nets. It saves ``5_1_grt_repair.odb``,
  which is copied to ``5_1_grt.odb``; ``make route`` skips the step while ``5_1_grt.odb`` is still
  that copy. A trial without the bound went from -307.11 ps to -153.78 ps in 248 moves and then
  spent more than 20 minutes on a hard-bit queue's enable without printing a result, so the bound stops
  short of that move; with it, run R54 went from -307.11 ps and -437.9 ns to -163.36 ps and -376.7 ns,
  hold +10.0 ps, in 262 s of repair.
* The global router keeps more of M2 and M3 free (layer adjustments 0.45 on M2, 0.40 on M3, 0.25 on
  M4 and 0.15 on M5 to M7, in ``global_route.tcl``), because the detailed router's violations on the
  fixed outline lie mostly on M2 and M3. In run R55 the first two iterations then took 44 minutes
  against 78 and left 33,015 violations against 48,462, for about 35 ps of setup slack.
* Detailed routing stops at its twentieth iteration (``DETAILED_ROUTE_END_ITERATION=20``), or earlier
  once no violation is left. On the fixed outline the third iteration still leaves about 30,000 to
  40,000 violations and the fourth a tenth of that (run R56: 29,883, then 2,281, 203 and 52, and 23
  after a seventh, with a bound of six; run R57, with the line-end rules below: 37,254, then 3,189,
  425 and 104, and none after a twelfth).
* Before detailed routing, ``route_rules.tcl`` sets the M2 and M3 end-of-line rules in the database
  to the design rule manual's line-end gaps (ASAP7 design rule manual, section 3.12, M1-M3 rules S.2
  to S.5): a line end shorter than 0.037 um keeps 0.025 um from any shape and 0.031 um from another
  line end, with no parallel-edge condition. The platform's technology LEF asks only 0.018 um, and
  only where a parallel edge lies beside the end, so the router left ends 0.018 to 0.024 um from a
  side, and the M3 pads of the grid's stacks (0.034 um tall) that close to a wire's side. Sign-off's
  deck does not judge these gaps where the side is longer than 0.036 um. Placement and global
  routing do not read these rules. On the platform's small example design (gcd, at two threads, not
  part of this project) the stock rules left 8 M3 tip-to-side gaps of 0.021 um in the project's
  whole-die layout check, and these rules none, with no router violation in either. In run R57 the
  router ended with no violation after its twelfth iteration (136,701 after the first, against
  122,712 without these rules), in 123 minutes at fourteen threads, and the GDS has no M2 or M3 gap
  at a short edge on the whole die. The flow sets no M1 rule: R57's GDS has 73,963 M1 gaps at short
  edges, nearly all at the router's V1 pads (run R57's record).
* Filler cells follow detailed routing. The platform has no metal fill rules for ASAP7.

Finishing and GDS
-----------------

``final_report.tcl`` gives M8 and M9 the extraction rules' sheet resistances (8.4e-3 and 8.9e-3
ohm), which the platform leaves at zero. Without them, the drop analysis of the final report stops
(PSM-0021). The power grid's via stacks already have a cut pitch of 0.114 um on every connection,
M6 to M7 included, so pdngen's 34 nm pitch never appears. ``6_final.odb`` is written before the flow
removes the routing obstructions for the DEF, so it still holds the reserved tracks. The GDS is
merged by KLayout, and the SRAMs, which have no GDS, are allowed to stay empty
(``GDS_ALLOW_EMPTY=fake.*``).

``make check-route`` runs ``scripts/check_route.py`` on ``6_final.odb``. It fails unless:

* every signal net with two or more pins has wiring,
* no signal shape on M7 (wire or via pad) overlaps a reserved track,
* every piece of trunk wire lies on M5 to M7, with the share and the longest piece below M5 printed,
* every trunk net has a non-default rule.

``make check-route-rejects`` rewires one signal net onto a reserved M7 track
(``tests/cases/route_reserved_track.tcl``) and passes only if the check then fails on that item.

Sign-off
--------

``make signoff`` rebuilds the flow up to the GDS, then runs ``signoff run
signoff/lilyturf_fec.toml --out build/signoff_full``, the route check and ``make own-checks`` (the
project's own scripts, described in the verification notes). Every step runs, and the target fails if
any of them failed. There is one level, so the flat timing of the sign-off run is the sign-off
timing.

Flow checks
-----------

The flow stops with an error at the first of these faults:

===========================================  ===================================  ==========
fault                                        where                                message
===========================================  ===================================  ==========
a name in the SDC that matches nothing       after floorplan, after global place  FLW-0941
anything that ``check_setup`` reports        after floorplan, after global place  FLW-0942
(unconstrained endpoints, missing port
delays, unclocked registers, loops)
a macro not fixed, not R0 or MY, off the     after the power grid, after global   FLW-0952
grid, off track, outside the core,           place
overlapping, with rows in its halo, or a
row narrower than 14 um
a reserved M7 track without its              after the power grid                 FLW-0970,
obstruction, or a supply shape near one                                           FLW-0971
a supply pin on no net, a supply net         after the power grid, after global   FLW-0960
without block pins or not in one piece       place                                to 0963
===========================================  ===================================  ==========

Each check was made to fail once on this design's floorplan database, in a session of its own:
an SDC with an unknown port (FLW-0941), one without the deframer's output delays (FLW-0942, 66
outputs), a hard-bit macro turned R180 (FLW-0952) and a flop's VDD pin taken off its net
(FLW-0960).

CI
--

``make flow-ci`` runs synthesis, the floorplan and global placement, then
``scripts/check_floorplan.py`` on ``3_3_place_gp.odb`` and the flow's own settings (read through
ORFS, platform defaults included). The check fails, with one line for each item, unless:

* utilization as above is 52 +/- 0.5%, with the effective density with padding printed beside it,
* the die is 2:1 and the core width a whole number of four-track M7 groups,
* every macro is fixed, R0 or MY, on the manufacturing grid, inside the core and apart from the
  others, no row lies in its halo, no row is narrower than 14 um, and once cells are legalized none
  lies in a halo,
* every port is on its interface's edge,
* every flop is a scan flop,
* 16 chains run from the ``scan_in`` ports, each to the ``scan_out`` of the same index, through
  buffers and inverters only, 15 on ``clk`` and one on ``hclk`` with a single root clock each,
* every scan flop lies in exactly one chain, and no chain ends on a synchronizer's first stage,
* every fourth M7 track from the west edge has its full-height obstruction,
* ``MAX_ROUTING_LAYER`` is M7, in the settings and in the database.

CI calls it with ``FLOW_ARGS=GPL_TIMING_DRIVEN=0``. Its checks are structural, and global placement
without the timing-driven passes took 541 s on four threads instead of 1472 s on eight (run R10).
The timing runs keep the timing-driven passes.

``make check-floorplan-rejects`` passes only if the check fails on each of three databases made
from the placed one: the first macro turned R180 (``tests/cases/floorplan_macro_r180.tcl``), one flop
taken out of its chain (``scan_chain_dropped.tcl``), and a synchronizer's first stage moved to the
end of its chain (``scan_chain_synchronizer_end.tcl``).

Results
-------

One run of ``make synth``, ``make do-floorplan`` and ``make do-place`` on the RTL of commit
f7eec49 (``NUM_CORES`` = 1), on eight threads:

=============================================  ==================================================
item                                           result
=============================================  ==================================================
synthesis                                      28 min 57 s, of which ABC 23 min 21 s
cells after synthesis                          192,649: 138,559 logic, 15,042 inverters, 18,133
                                               buffers, 26 ties, 20,866 flops, 15 clock gates,
                                               8 macros
cells without buffers and ties                 174,490
SLVT share after synthesis                     19.5% of cells
floorplan stage (to the power grid)            10 min 32 s
A_cells for the outline                        23,166.4 um2, 20,597 flops as ``SDFHx1``
die                                            341.820 x 170.910 um
core                                           331.776 x 166.590 um at (4.968, 2.160)
reserved M7 tracks                             1,335
global placement stage                         37 min 33 s, 185,600 instances
utilization at global placement (DR-11)        52.11%, with padding 55.21% (50.14% outside macros)
resizing, detailed placement                   13 min 37 s, 8 min 21 s
placed instances after detailed placement      193,197, of them 7,002 taps and end caps, 10,520
                                               buffers, 3,419 ties
utilization after resizing                     54.64%
padding misses after detailed placement        0 of 58,680 padded cells (own count)
setup at detailed placement (slow corner,      WNS -2,462 ps, TNS -14,974 ns, 17,632 endpoints
ideal clocks, placement parasitics)
=============================================  ==================================================

The worst paths are logic depth, not placement. The worst one runs through 50 cells from a hard-bit
queue's count, through the veto unit, into a state-bank update queue (3.31 ns against 0.85 ns). By
endpoint, the ingress column buffers (8,882 endpoints, worst -875 ps), the veto unit (4,956, -2,454
ps) and the state and hard-bit bank ports (2,971, -2,462 ps) take most of the total. The bound of
one core period from ``scan_mode`` and ``rst_n`` through the synchronous reset to every core flop
misses by up to 489 ps before any timing repair.

The stages that ``make flow-ci`` runs took about 78 minutes here (synthesis 29, floorplan 11,
global placement 38), against the 20 minutes that CI aims at.

First pass through the clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This pass starts from the globally placed database of the RTL of commit 73cf5e3, made with
the flow as it stood before stitching. The stitching script was applied to that database as the
global placement hook would have, and every later stage ran with the scripts above (``make do-``
targets), on eight threads.

=============================================  ==================================================
item                                           result
=============================================  ==================================================
stitching                                      4 s; 15 chains of 1,355 or 1,356 flops on
                                               ``clk``, 273 flops on ``hclk``
chain check after stitching, after resizing    passed every time
and after the clock tree (with hold buffers)
resizing, detailed placement                   9 min 59 s, 6 min 52 s
clock tree stage                               26 min 51 s, of which the tree builder 69 s
clock buffers                                  2,260, and 20 delay buffers for balancing
clock nets                                     ``clk``: 308 trunk, 1,957 leaf; ``hclk``: 12
                                               trunk, 24 leaf
SRAM clock pins                                13, each on a register leaf 3.7 to 8.7 um from its
                                               buffer
clock latency of ``clk`` (slow corner)         447 ps at the latest flop, 212 ps at the earliest
                                               clock gate
setup after the tree (slow corner, placement   WNS -2,475 ps, TNS -18,683 ns, 31,891 endpoints
parasitics, SDC read again)
hold repair                                    5,925 failing endpoints, 9,696 buffers (the 5%
                                               bound), worst hold slack after it -2.0 ps
global route stage                             17 min 26 s, of which the router 71 s
overflow                                       0 on every layer
routing usage                                  33.3%: M2 53.0%, M3 53.8%, M4 37.0%, M5 17.5%,
                                               M6 13.7%, M7 0.4%
wire length after global routing               1,851,748 um
setup at global route (slow corner)            WNS -2,609 ps, TNS -19,655 ns, 32,606 endpoints
hold at global route                           41 failing endpoints, worst -7.5 ps (``rx_data``
                                               into the ingress input register, fast corner)
slew at global route                           7,647 pins over their limit (4,180 after
                                               detailed placement), worst 1,196 ps against 320
antennas at global route                       none; the platform has no diode cell (GRT-0246)
detailed route, first iteration                42 min 18 s, 29 GB; 90,937 violations, most of
                                               them end-of-line keep-out on M2 (32,484), rechecks,
                                               shorts and spacing on M2 and M3
wire after the first iteration                 1,498,232 um, none on M1, M8 or M9; M7 1,918 um
detailed route, second iteration               71,314 violations at 30%, still running when this
                                               was written
=============================================  ==================================================

The first attempt at the clock tree stage repaired setup with ``-max_iterations 300``. The resizer
went past iteration 560 in 40 minutes with WNS stuck at -1,797 ps, and the stage was stopped, so
setup repair after the tree is now off (``SETUP_REPAIR``). The slew misses come from the placement
stage and grow with the global-route parasitics, because the repair after global routing was off,
which ``global_route_repair.tcl`` now addresses.

Full pass of the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R15 took the CI placement of the frozen RTL through every later stage to the GDS, with detailed
routing bounded at four iterations (91,193, 22,580, 19,498 and 891 violations, 97 minutes on twelve
threads, 31.6 GB). Global routing had no overflow, and the final database holds 477,545 instances,
272,819 of them fill. The run record gives the whole sign-off run on it, the own checks, and the fix
that each class of miss needs. No signal shape lies on a reserved M7 track, and 98.46% of the clock
trunk wire lies on M5 to M7.
