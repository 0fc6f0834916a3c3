# SETUP REPAIR ON GLOBAL ROUTES
# The global routes' parasitics cost the veto's long nets 100 to 130 ps against the placement estimate
# after the tree (run R53). Setup repair on the worst endpoint with those parasitics, bounded by its
# number of moves, takes part of that back before detailed routing. The bound stops the repair before
# the move at which a trial spent more than 20 minutes on one endpoint (a hard-bit queue enable)
# without a result (run R54). Hold is repaired again afterwards, the new and resized cells are legalized
# with the padding, and only the nets that changed are routed again. The step loads the global-route
# stage's database in a session of its own and saves its own, so that it can be run again without the
# stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

global_route -start_incremental
set start [clock seconds]
repair_timing -setup -repair_tns 0 -skip_gate_cloning -max_iterations $::env(GRT_REPAIR_ITERATIONS)
utl::info FLW 965 "Setup repair on global routes: [format %.2f [sta::worst_slack -max]] ps\
 after [expr {[clock seconds] - $start}] s"
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PERCENT)} message]} {
    utl::warn FLW 966 "Hold repair after the setup repair stopped: $message"
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
utl::info FLW 967 "Placement violations after the repair: [check_placement -verbose]"
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
utl::info FLW 968 "After the setup repair on global routes: [sta::max_slew_violation_count] slew,\
 [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout misses"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
