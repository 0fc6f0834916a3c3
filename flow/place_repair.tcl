# SETUP REPAIR AFTER PLACEMENT
# The stock flow sizes and buffers for slew and load only until the clock tree is built. Sizing, Vt
# swaps and buffering on the critical paths here give the tree and global routing a netlist that is
# closer to the clock. The repair works on the worst endpoint and stops after a fixed number of moves,
# so the step keeps a bounded run time and repeats at a fixed thread count. Gate cloning stays off,
# because with it the flow's own repair showed no progress in 40 minutes (run R17). The step loads the
# placement stage's database in a session of its own and saves its own, so that it can be run again
# without the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 0 -skip_gate_cloning -max_iterations $::env(PLACE_REPAIR_ITERATIONS)

# LEGALIZATION
# Resized and new cells are legalized with the padding set again, as in the placement stage.
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations after the setup repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
