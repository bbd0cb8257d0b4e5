# Timing of one mode after the clock tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the mode's own constraints with propagated clocks, then estimate
# wires from the placement, clock wires on M5 as the tree was built
set mode $::env(BPU_MODE)
set ::clock_tree_built 1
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
