# DESIGN REPAIR ON GLOBAL ROUTES
# Slew, capacitance and fanout are repaired once more on the global-route parasitics, which is a single
# bounded pass. Timing repair stays off here (SKIP_INCREMENTAL_REPAIR). New buffers are legalized with
# the padding, and only the nets that changed are routed again.
estimate_parasitics -global_routing
repair_design_helper

# HOLD REPAIR ON GLOBAL ROUTES
# Hold was repaired after the tree on placement parasitics, and the global routes left scan inputs and
# macro data pins up to 12 ps short (runs R20 and R21). Setup repair stays off as above.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PERCENT)} message]} {
    utl::warn FLW 989 "Hold repair on global routes stopped: $message"
}

global_route -start_incremental
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
utl::info FLW 988 "After repair on global routes: [sta::max_slew_violation_count] slew,\
 [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout misses"
report_worst_slack -min
