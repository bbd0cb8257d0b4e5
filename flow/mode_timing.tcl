# Timing of one mode on a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the mode's own constraints, then estimate wires from the placement.
# Clocks are propagated once the database has its tree.
set mode $::env(BPU_MODE)
set ::clock_tree_built [expr {[info exists ::env(BPU_CLOCK_TREE_BUILT)] && $::env(BPU_CLOCK_TREE_BUILT)}]
read_sdc $::env(BPU_ROOT)/flow/sdc/$mode.sdc
estimate_parasitics -placement

# Report slack and the worst paths
puts "mode $mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
