# SUPPLY
# Every placed cell and macro must reach the pads through the grid, or the run stops here.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
