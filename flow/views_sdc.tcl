# Constraints of one mode for hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_VIEW_ODB)
read_spef $::env(BPU_VIEW_SPEF)

# Read the mode with its clocks propagated, so that each port delay is
# written against the register nearest the mean arrival of the routed tree
set mode $::env(BPU_MODE)
set ::clock_tree_built 1
read_sdc $::env(BPU_ROOT)/flow/sdc/$mode.sdc
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  puts "views: $mode port delays of [string map {, " against "} $reference]"
}

# Write the resolved constraints
write_sdc -no_timestamp -digits 3 $::env(BPU_VIEW_SDC)
puts "views: wrote $::env(BPU_VIEW_SDC)"
