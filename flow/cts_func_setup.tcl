# Functional setup repair after the shift hold pass

# The shift hold pass (cts_shift_hold.tcl) cannot see the functional
# constraints, so its delay cells can cost func setup on paths that both modes
# share. This third session of the clock-tree stage repairs func setup once
# more, with buffer removal off so that the hold cells of both modes stay, and
# writes the stage's result.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::bpu_input_hold_margin $::env(BPU_INPUT_HOLD_MARGIN)
read_sdc $::env(BPU_SDC_DIR)/func.sdc
estimate_parasitics -placement
puts "cts_func_setup: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_func_setup: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(RESULTS_DIR)/4_3_func_setup.odb
