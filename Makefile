FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
PYTHON    ?= python3

# FLOW
# The platform sets DONT_USE_CELLS with '=', so it is given on make's command line. DFFHQx4 and DFFLQx4
# have Q outputs and no scan twin, so synthesis maps flops to DFFHQN and DFFLQN only.
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/lilyturf_fec/base
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
ORFS          = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
CHECK_FLOORPLAN = $(OPENROAD) -no_splash -exit -python $(CURDIR)/scripts/check_floorplan.py
CHECK_ROUTE     = $(OPENROAD) -no_splash -exit -python $(CURDIR)/scripts/check_route.py

.PHONY: synth floorplan place cts route gds final signoff flow-ci check-floorplan check-floorplan-rejects check-route check-route-rejects
.PHONY: clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish clean-flow

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory do-place-repair

# Setup repair after placement (flow/place_repair.tcl), in an OpenROAD session of its own, from
# 3_5_place_dp.odb. Its result replaces 3_place.odb, from which the clock tree starts.
do-place-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(FLOW_RESULTS)/3_6_place_repair.odb $(FLOW_RESULTS)/3_place.odb

cts: place
	$(ORFS) cts

# Global routing, then the setup repair on global routes (flow/grt_repair.tcl) in a session of its own,
# whose result replaces 5_1_grt.odb, then detailed routing. The repair runs once for each global route:
# it is skipped while 5_1_grt.odb is still its own result.
route: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	cmp -s $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_repair.odb || \
	    $(MAKE) --no-print-directory do-grt-repair
	$(ORFS) route

do-grt-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	cp $(FLOW_RESULTS)/5_1_grt_repair.odb $(FLOW_RESULTS)/5_1_grt.odb

gds: route
	$(ORFS) finish

final: gds

check-route:
	$(CHECK_ROUTE) --odb $(FLOW_RESULTS)/6_final.odb

# The route check must reject the final database once a signal wire lies on a reserved M7 track.
check-route-rejects:
	mkdir -p $(REJECTS)
	ROUTED_ODB=$(FLOW_RESULTS)/6_final.odb REJECTED_ODB=$(REJECTS)/route_reserved_track.odb \
	    $(OPENROAD) -no_splash -exit $(CURDIR)/tests/cases/route_reserved_track.tcl
	! $(CHECK_ROUTE) --odb $(REJECTS)/route_reserved_track.odb > $(REJECTS)/route_reserved_track.log 2>&1
	grep -E '^FAIL reserved M7 tracks: 1 of' $(REJECTS)/route_reserved_track.log
	grep -E '^ROUTE CHECK FAILED' $(REJECTS)/route_reserved_track.log

flow-ci: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan check-floorplan-rejects

check-floorplan:
	$(CHECK_FLOORPLAN) --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config $(CURDIR)/flow/config.mk

# The check must reject the placed database once one macro is turned R180, once a flop is out of its
# scan chain, once a chain ends on a synchronizer's first stage and once the die is not the outline
# fixed at the RTL freeze, and the unchanged database once the pending list names an item that passes.
REJECTS = $(FLOW_WORK)/rejects

define reject
	PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb REJECTED_ODB=$(REJECTS)/$(1).odb \
	    $(OPENROAD) -no_splash -exit $(CURDIR)/tests/cases/$(1).tcl
	! $(CHECK_FLOORPLAN) --odb $(REJECTS)/$(1).odb --config $(CURDIR)/flow/config.mk > $(REJECTS)/$(1).log 2>&1
	grep -E '$(2)' $(REJECTS)/$(1).log
	grep -E '^FLOORPLAN CHECK FAILED' $(REJECTS)/$(1).log
endef

check-floorplan-rejects:
	mkdir -p $(REJECTS)
	$(call reject,floorplan_macro_r180,^FAIL orientation .*: R180$$)
	$(call reject,scan_chain_dropped,^FAIL scan membership: .*first outside)
	$(call reject,scan_chain_synchronizer_end,^FAIL scan chain ends: 1 do)
	$(call reject,floorplan_outline_moved,^FAIL outline: die 363.960 x 181.980 um)
	cat signoff/pending > $(REJECTS)/pending_stale_row
	echo "floorplan:outline   a row for an item that passes" >> $(REJECTS)/pending_stale_row
	! $(CHECK_FLOORPLAN) --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config $(CURDIR)/flow/config.mk \
	    --pending $(REJECTS)/pending_stale_row > $(REJECTS)/pending_stale_row.log 2>&1
	grep -E '^FAIL pending: nothing fails under the row floorplan:outline' $(REJECTS)/pending_stale_row.log
	grep -E '^FLOORPLAN CHECK FAILED' $(REJECTS)/pending_stale_row.log

# ORFS's do- targets (do-floorplan, do-place, do-3_3_place_gp and so on) run a stage on the databases at
# hand, without rebuilding what it depends on.
do-%:
	$(ORFS) $@

# The stages do not depend on the hook scripts, so a changed hook needs its stage cleaned.
clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish:
	$(ORFS) $(subst -,_,$@)

clean-flow:
	rm -rf $(FLOW_WORK)

# SIGN-OFF
# make signoff rebuilds the flow up to the GDS, then runs the sign-off command, the flow's route check
# and the project's own sign-off scripts (own-checks below). Every step runs, and make fails if any
# of them failed.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff_full

signoff: gds
	status=0; \
	signoff run signoff/lilyturf_fec.toml --out $(SIGNOFF_OUT) || status=1; \
	$(CHECK_ROUTE) --odb $(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Abstract LEF, GDS, netlist and SPEF of the final database, one timing model per mode and corner, each
# written in an OpenROAD session of its own (flow/views.tcl), and one plain SDC per mode
# (flow/handoff_sdc.tcl: each corner's mean clock arrival in a session of its own, then the SDC).
VIEWS_DIR ?= $(CURDIR)/build/views
VIEW_MODES   = func shift
VIEW_CORNERS = slow fast

.PHONY: views do-views do-place-repair do-grt-repair

views: gds
	$(MAKE) --no-print-directory do-views

do-views:
	mkdir -p $(VIEWS_DIR)
	set -e; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$${corner} \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR); \
	    test -s $(VIEWS_DIR)/lilyturf_fec_$${mode}_$${corner}.lib; \
	done; done
	set -e; for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_latency_$${mode}_$${corner} \
	            HANDOFF_STEP=latency VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR); \
	    done; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_write_$${mode} \
	        HANDOFF_STEP=write VIEW_MODE=$$mode VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR); \
	    test -s $(VIEWS_DIR)/lilyturf_fec_$${mode}.sdc; \
	done
	for view in lef gds v spef; do test -s $(VIEWS_DIR)/lilyturf_fec.$$view; done

# VERIFICATION
SIGNOFF = signoff run signoff/lilyturf_fec.toml

.PHONY: ci cases bench mutants coverage

ci:
	bash scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) --only mutants -j 4 --out build/signoff_mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff_coverage

# LAYOUT PICTURE
# doc/img/layout.png comes from the final database of the flow, coloured by unit.
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: picture

picture:
	mkdir -p build/picture
	$(OPENROAD) -python -no_splash -exit scripts/layout_boxes.py $(PICTURE_ODB) build/picture/boxes.txt
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/picture/boxes.txt doc/img/layout.png

# OWN CHECKS
# The project's own sign-off scripts, each with one PASS or FAIL line. The databases and netlists
# default to the flow's results and can be named on the command line.
OWN_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
OWN_ROUTED_ODB    ?= $(FLOW_RESULTS)/6_final.odb
OWN_SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
OWN_FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
OWN_FINAL_GDS     ?= $(FLOW_RESULTS)/6_final.gds
OWN_WORK          ?= $(CURDIR)/build/own_checks
OWN_CLOCKS        ?= clk hclk
CELL_MODELS        = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                     asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
                     $(CURDIR)/models/fakeram_256x128.sv $(CURDIR)/models/fakeregfile_128x64.sv
ODB_PYTHON         = $(OPENROAD) -no_splash -exit -python
KLAYOUT_PYTHON     = $${PYTHON_EXE:-python3}
KLAYOUT           ?= klayout
OWN_CHECKS         = own-manufacturability own-vt-mix own-utilization own-four-state own-scan-shift \
                     own-layout-rules

.PHONY: own-checks own-checks-rejects layout-rules-rejects $(OWN_CHECKS)

# Every check runs even when an earlier one fails.
own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-manufacturability:
	$(ODB_PYTHON) scripts/manufacturability.py --odb $(OWN_ROUTED_ODB) --clocks $(OWN_CLOCKS)

own-vt-mix:
	$(ODB_PYTHON) scripts/vt_mix.py --odb $(OWN_ROUTED_ODB)

own-utilization:
	$(ODB_PYTHON) scripts/utilization.py --odb $(OWN_FLOORPLAN_ODB)

own-four-state:
	python3 scripts/four_state.py --netlist $(OWN_SYNTH_NETLIST) --models $(CELL_MODELS) \
	    --work $(OWN_WORK)/four_state

own-scan-shift:
	python3 scripts/scan_shift.py --netlist $(OWN_FINAL_NETLIST) --models $(CELL_MODELS) \
	    --work $(OWN_WORK)/scan_shift --simulator icarus

# Cuts inside their metals and gaps at short edges, on the whole die of the final GDS (the rules that
# sign-off's DRC samples or leaves out; scripts/layout_rules.py says which).
own-layout-rules:
	$(KLAYOUT_PYTHON) scripts/layout_rules.py --gds $(OWN_FINAL_GDS) --threads 4

# The layout rules must pass on a clean drawing and fail on each fault drawn beside it. No flow result
# is needed, so CI runs this too.
LAYOUT_REJECTS = $(OWN_WORK)/layout_rules_rejects

layout-rules-rejects:
	rm -rf $(LAYOUT_REJECTS)
	$(KLAYOUT_PYTHON) tests/cases/layout_rules_faults.py $(LAYOUT_REJECTS)
	$(KLAYOUT_PYTHON) scripts/layout_rules.py --gds $(LAYOUT_REJECTS)/clean.gds
	! $(KLAYOUT_PYTHON) scripts/layout_rules.py --gds $(LAYOUT_REJECTS)/faults.gds > $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL V8.AUX.1: .*1 of 1 cuts outside' $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL M2.S.2: .*smallest 20.0 nm' $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL M3.S.4: .*smallest 25.0 nm' $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL M3.S.5: .*smallest 28.0 nm' $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL M8.S.2: .*smallest 30.0 nm' $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL M9.S.3: .*smallest 40.0 nm' $(LAYOUT_REJECTS)/faults.log
	grep -E '^FAIL M8.L.1: .*shortest 14.0 nm' $(LAYOUT_REJECTS)/faults.log
	grep -E '^LAYOUT RULES FAILED: 7 rules' $(LAYOUT_REJECTS)/faults.log
	! $(KLAYOUT_PYTHON) scripts/layout_rules.py --gds $(LAYOUT_REJECTS)/missing.gds > $(LAYOUT_REJECTS)/missing.log
	grep -E '^ERROR layout_rules: .* can.t be read' $(LAYOUT_REJECTS)/missing.log
	# As the DRC script that sign-off runs (decks.own): 26 rules in the report, no marker on the clean
	# drawing, the eight markers of the seven faults, and no report where the GDS is missing.
	$(KLAYOUT) -b -r scripts/layout_rules.py -rd input=$(LAYOUT_REJECTS)/clean.gds -rd top_cell=lilyturf_fec \
	    -rd report=$(LAYOUT_REJECTS)/clean.lyrdb > $(LAYOUT_REJECTS)/clean_deck.log
	test "$$(grep -cE '^   <name>[VM][0-9]\.' $(LAYOUT_REJECTS)/clean.lyrdb)" = 26
	! grep -q '<item>' $(LAYOUT_REJECTS)/clean.lyrdb
	$(KLAYOUT) -b -r scripts/layout_rules.py -rd input=$(LAYOUT_REJECTS)/faults.gds -rd top_cell=lilyturf_fec \
	    -rd report=$(LAYOUT_REJECTS)/faults.lyrdb > $(LAYOUT_REJECTS)/faults_deck.log
	test "$$(grep -c '<category>.V8.AUX.1.</category>' $(LAYOUT_REJECTS)/faults.lyrdb)" = 1
	test "$$(grep -c '<category>.M2.S.2.</category>' $(LAYOUT_REJECTS)/faults.lyrdb)" = 1
	test "$$(grep -c '<category>.M8.L.1.</category>' $(LAYOUT_REJECTS)/faults.lyrdb)" = 2
	test "$$(grep -c '<item>' $(LAYOUT_REJECTS)/faults.lyrdb)" = 8
	! $(KLAYOUT) -b -r scripts/layout_rules.py -rd input=$(LAYOUT_REJECTS)/missing.gds -rd top_cell=lilyturf_fec \
	    -rd report=$(LAYOUT_REJECTS)/missing.lyrdb > $(LAYOUT_REJECTS)/missing_deck.log 2>&1
	test ! -e $(LAYOUT_REJECTS)/missing.lyrdb

# Each check must fail on its bad input from tests/cases/, for the reason that input was made for. The
# manufacturability faults need a routed database, so they come last.
OWN_REJECTS = $(OWN_WORK)/rejects

own-checks-rejects:
	rm -rf $(OWN_REJECTS)
	mkdir -p $(OWN_REJECTS)
	python3 scripts/scan_shift.py --netlist tests/cases/scan_chains.v --top scan_chains \
	    --models $(CELL_MODELS) --work $(OWN_REJECTS)/scan_chains --simulator icarus
	! python3 scripts/scan_shift.py --netlist tests/cases/scan_chains_rewired.v --top scan_chains \
	    --models $(CELL_MODELS) --work $(OWN_REJECTS)/scan_rewired --simulator icarus > $(OWN_REJECTS)/scan_rewired.log
	grep -E '^FAIL scan_shift: chain from scan_in\[0\] ends' $(OWN_REJECTS)/scan_rewired.log
	! python3 scripts/scan_shift.py --netlist tests/cases/scan_chains_no_enable.v --top scan_chains \
	    --models $(CELL_MODELS) --work $(OWN_REJECTS)/scan_no_enable --simulator icarus > $(OWN_REJECTS)/scan_no_enable.log
	grep -E '^FAIL scan_shift: 2 of 3 chains' $(OWN_REJECTS)/scan_no_enable.log
	OWN_INPUT_ODB=$(OWN_FLOORPLAN_ODB) OWN_REJECTED_ODB=$(OWN_REJECTS)/utilization.odb \
	    $(OPENROAD) -no_splash -exit tests/cases/utilization_extra_flops.tcl
	! $(ODB_PYTHON) scripts/utilization.py --odb $(OWN_REJECTS)/utilization.odb > $(OWN_REJECTS)/utilization.log 2>&1
	grep -E '^FAIL utilization: ' $(OWN_REJECTS)/utilization.log
	OWN_INPUT_ODB=$(OWN_FLOORPLAN_ODB) OWN_REJECTED_ODB=$(OWN_REJECTS)/vt_mix.odb \
	    $(OPENROAD) -no_splash -exit tests/cases/vt_mix_all_slvt.tcl
	! $(ODB_PYTHON) scripts/vt_mix.py --odb $(OWN_REJECTS)/vt_mix.odb > $(OWN_REJECTS)/vt_mix.log 2>&1
	grep -E '^FAIL vt_mix: SLVT' $(OWN_REJECTS)/vt_mix.log
	python3 tests/cases/four_state_no_reset.py $(OWN_SYNTH_NETLIST) $(OWN_REJECTS)/four_state.v
	! python3 scripts/four_state.py --netlist $(OWN_REJECTS)/four_state.v --models $(CELL_MODELS) \
	    --work $(OWN_REJECTS)/four_state --cycles 300 > $(OWN_REJECTS)/four_state.log 2>&1
	grep -E '^FAIL four_state: .*tx_valid [1-9]' $(OWN_REJECTS)/four_state.log
	$(ODB_PYTHON) tests/cases/manufacturability_faults.py --odb $(OWN_ROUTED_ODB) --clocks $(OWN_CLOCKS) \
	    --out $(OWN_REJECTS)/manufacturability.odb
	! $(ODB_PYTHON) scripts/manufacturability.py --odb $(OWN_REJECTS)/manufacturability.odb --clocks $(OWN_CLOCKS) \
	    > $(OWN_REJECTS)/manufacturability.log 2>&1
	grep -E '^FAIL clock trunk: ' $(OWN_REJECTS)/manufacturability.log
	grep -E '^FAIL padding: [1-9]' $(OWN_REJECTS)/manufacturability.log
	grep -E '^FAIL reserved tracks: [1-9][0-9]* signal shapes' $(OWN_REJECTS)/manufacturability.log
