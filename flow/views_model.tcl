# Timing model of one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Load one corner only. With both corners in the session, the fast model
# takes the slow clock-to-output delays, which hides hold paths at the parent.
if {[llength $::env(CORNERS)] != 1} {
  error "views_model.tcl: CORNERS must name one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_VIEW_ODB)
read_spef $::env(BPU_VIEW_SPEF)

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(BPU_ROOT)/flow/sdc/views.sdc

# Write the model, its library named after the file
set model $::env(BPU_VIEW_LIB)
puts "views: timing model of corner $::env(CORNERS)"
write_timing_model -library_name [file rootname [file tail $model]] \
  -cell_name $::env(DESIGN_NAME) $model
puts "views: wrote $model"
