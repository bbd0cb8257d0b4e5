# ECO detailed route of every net

# The incremental route stopped, so every signal wire goes and the router
# starts afresh on the global routes of the ECO's placement.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Remove every signal and clock wire, keeping the power grid
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco_route: wires of $removed nets removed"
if {![grt::have_routes]} {
  error "eco_route: the ECO database has no global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_DIR)/func.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
