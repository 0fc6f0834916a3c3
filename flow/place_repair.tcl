# SETUP REPAIR AFTER PLACEMENT
# The stock flow sizes and buffers for slew and load only until the clock tree is built. Sizing, Vt
# swaps and buffering on the critical paths here give the tree and global routing a netlist that is
# closer to the clock. The repair works on the worst endpoint and stops after a fixed number of moves,
# so the step keeps a bounded run time and repeats at a fixed thread count. Gate cloning stays off,
# because with it the flow's own repair showed no progress in 40 minutes (run R17), and a second pass
# with it made the same moves as one without (run R41). The step loads the placement stage's database
# in a session of its own and saves its own, so that it can be run again without the stage.
#
# The repair runs in passes, each followed by legalization. A pass ends when the repair finds no
# further gain on the worst endpoint; a second pass from the legalized result went on from -261.52 to
# -244.75 ps, while a third gained nothing (run R41). So the step stops after a pass that gains less
# than PLACE_REPAIR_MIN_GAIN ps, or after PLACE_REPAIR_PASSES passes.
#
# PLACE_REPAIR_PHASES, when set, gives the repair's phases in place of its own sequence. It is empty in
# the flow: with the cone phases first the repair ended at -262.09 ps, and the start-point phase stops
# the tool with a segmentation fault (run R39).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

# Resized and new cells are legalized with the padding set again, as in the placement stage.
set ::repair_script_dir [file dirname [file normalize [info script]]]
proc legalize_repair {} {
  source [file join $::repair_script_dir padding.tcl]
  detailed_placement
  optimize_mirroring
  utl::info FLW 960 "Placement violations after the setup repair: [check_placement -verbose]"
  estimate_parasitics -placement
}

estimate_parasitics -placement
report_worst_slack -max
set repair_args [list -setup -repair_tns 0 -skip_gate_cloning \
                   -max_iterations $::env(PLACE_REPAIR_ITERATIONS)]
if {[info exists ::env(PLACE_REPAIR_PHASES)] && $::env(PLACE_REPAIR_PHASES) ne ""} {
  lappend repair_args -phases $::env(PLACE_REPAIR_PHASES)
}
for {set pass 1} {$pass <= $::env(PLACE_REPAIR_PASSES)} {incr pass} {
  set before [sta::worst_slack -max]
  utl::info FLW 961 "Setup repair pass $pass from [format %.2f $before] ps: repair_timing $repair_args"
  repair_timing {*}$repair_args
  legalize_repair
  set after [sta::worst_slack -max]
  set gain [expr {$after - $before}]
  utl::info FLW 962 "Setup repair pass $pass: worst slack [format %.2f $after] ps, gain [format %.2f $gain] ps"
  if {$gain < $::env(PLACE_REPAIR_MIN_GAIN)} {
    break
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
