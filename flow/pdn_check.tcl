# Power grid check

# Stop on a supply net with a shape or pin that the grid does not reach. The
# check needs a resistance on M8 and M9, which the platform leaves out, so take
# the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "pdn_check.tcl: $net is not connected throughout"
  }
}
