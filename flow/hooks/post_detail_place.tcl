# SPARE CELLS
# Seeded once the logic is legal and before the clock tree, so that the flops' tie nets keep them out of
# the tree and every later step routes and checks them with the rest.
set spare_dir [file join [file dirname [info script]] .. spares]
source $spare_dir/netlist.tcl
source $spare_dir/placement.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_cells {}
source $spare_dir/spares.tcl
global_connect

# SUPPLY
# Every placed cell and macro must reach the pads through the grid, or the run stops here.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
