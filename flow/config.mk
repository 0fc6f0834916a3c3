PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# DESIGN
export DESIGN_NAME     = lilyturf_fec
export DESIGN_NICKNAME = lilyturf_fec
export PLATFORM        = asap7
export NUM_CORES       = 8

# The RTL file list is the one in design.json.
VERILOG_LIST          ?= $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/design.json)
export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/,$(VERILOG_LIST))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/lilyturf_fec.sdc
# SDC_FILE is unset after synthesis, so the hooks read the SDC under a name of their own. The flow
# leaves scan_en and scan_mode free, so that shift paths get hold repair too.
export LILYTURF_SDC    = $(SDC_FILE)
export SDC_SCAN_FREE   = 1

MACRO_NAMES            = fakeram_256x128 fakeregfile_128x64
MACRO_LIBS             = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first, so flops, clock buffers and ties are LVT, and SLVT serves critical paths. The macros
# have one typical view, used at both corners. DONT_USE_CELLS comes on make's command line from the top
# Makefile, because the platform overwrites it.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SYNTHESIS
# The package's constant functions need the slang front end. It elaborates every instance as a module
# of its own, so clock_gate is read as a black box, which synth_cells.tcl then fills with the ICG cell.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = clock_gate
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
export ABC_CLOCK_PERIOD_IN_PS  = 909
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_cells.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export UTILIZATION_TARGET  = 0.52
# The outline fixed at the RTL freeze (specification, RTL freeze): die 339.660 x 169.830 um, core
# 331.776 x 165.510 um. outline.tcl reports the utilization on it and derives nothing.
export DIE_AREA            = 0 0 339.660 169.830
export CORE_AREA           = 3.888 2.160 335.664 167.670
export REMOVE_ABC_BUFFERS  = 1

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# POWER GRID
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/floorplan_check.tcl

# PLACEMENT
# On the fixed outline the cells and macros fill 60.4% of the core and the cells about 61% of the rows
# outside the macros, padding included, so the placer's target density is 0.72 (0.60 on the larger derived
# outlines, about 1.2 times their cell density).
export PLACE_DENSITY                      = 0.72
# Timing-driven placement resizes only virtually, so the cell area at the end of global placement is
# still the one the outline was sized on. The resizer stage buffers and sizes afterwards.
export GPL_KEEP_OVERFLOW                  = 0
# Padding comes by master from padding.tcl, not as one value for every cell.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL               = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL              = $(FLOW_SCRIPTS)/global_place.tcl
export PRE_DETAIL_PLACE_TCL               = $(FLOW_SCRIPTS)/padding.tcl
# Nets of more than 24 loads get buffer trees by location before the resizer stage, which would chain
# their buffers (fanout_trees.tcl, run R21).
export PRE_RESIZE_TCL                     = $(FLOW_SCRIPTS)/fanout_trees.tcl
export FANOUT_TREE_MAX_LOADS              = 24
export FANOUT_TREE_BUFFER                 = BUFx6f_ASAP7_75t_L
# The placement improver after legalization moved a padded cell into its neighbour's padding (DPL-0011),
# so it stays off.
export ENABLE_DPO                         = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL   = $(FLOW_SCRIPTS)/padding.tcl
# Setup repair on the worst endpoint after detailed placement, bounded by its number of moves. It runs
# as a step of its own after the stage (place_repair.tcl, from the Makefile).
export PLACE_REPAIR_ITERATIONS            = 3000
# The repair runs in passes with legalization between them, until a pass gains less than 1 ps, at most
# four (place_repair.tcl, run R41).
export PLACE_REPAIR_PASSES                = 4
export PLACE_REPAIR_MIN_GAIN              = 1.0

# CLOCK TREE
# The tree is built of LVT BUFx12 with the clock wires estimated on M5. Its own non-default rule is off,
# because post_cts.tcl gives the trunk nets a rule of their own. Timing repair waits until the SDC has been
# read again after the tree, in post_cts.tcl.
export PRE_CTS_TCL               = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS                  = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                   -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING    = 1
export POST_CTS_TCL              = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN         = 10
# Setup repair after the tree stays off: with propagated clocks the bounded repair spent 35 minutes in
# the timer's arrival search without finishing (run R18), while after placement it makes 3,000 moves in
# 16 to 44 minutes. Hold repair on the shift paths of the scan chains reached the cap of 5% of the
# instances in run R15 with 88 endpoints still short, so the cap is 8%.
export SETUP_REPAIR              = 0
export CTS_REPAIR_ITERATIONS     = 1500
export HOLD_REPAIR_BUFFER_PERCENT = 8

# ROUTING
# Signals route on M2 to M7, and M1 serves the cell pins only. Clock trunk nets keep to M5 to M7.
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7
export MIN_CLK_ROUTING_LAYER     = M5
export PRE_GLOBAL_ROUTE_TCL      = $(FLOW_SCRIPTS)/global_route.tcl
# The flow's repair after global routing includes timing repair without a bound on its moves, so it is
# off. global_route_repair.tcl repairs slew, capacitance, fanout and hold, and grt_repair.tcl (below)
# then repairs setup with a bound.
export SKIP_INCREMENTAL_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL     = $(FLOW_SCRIPTS)/global_route_repair.tcl
# Setup repair on the worst endpoint with the global routes' parasitics, bounded by its number of moves,
# as a step of its own after the stage (grt_repair.tcl, from the Makefile; run R54).
export GRT_REPAIR_ITERATIONS     = 240
# Before detailed routing: the placement padding again, and the M2 and M3 line-end rules of the design
# rule manual (route_rules.tcl).
export PRE_DETAIL_ROUTE_TCL      = $(FLOW_SCRIPTS)/route_rules.tcl
# Each antenna round after detailed routing reruns the router, so there is one. R56 had no antenna
# violation, so the round inserts no diode and the router does not run again.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# Detailed routing stops at its twentieth iteration. In R56 the third left 29,883 violations, the fourth
# 2,281, the sixth 52 and a seventh 23, and every iteration after the fourth took under three minutes.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISHING
export PRE_FINAL_REPORT_TCL      = $(FLOW_SCRIPTS)/final_report.tcl
