# Shift hold repair after the clock tree

# The shift constraints need a session of their own, because a port delay with a
# reference pin from func.sdc cannot be replaced in the same session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::bpu_input_hold_margin $::env(BPU_INPUT_HOLD_MARGIN)
read_sdc $::env(BPU_SDC_DIR)/shift.sdc
estimate_parasitics -placement
puts "cts_shift_hold: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold with the delay cells allowed
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_shift_hold: after repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
