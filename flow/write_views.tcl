# Each call writes the abstract or one corner's timing model. A session with several corners loaded
# gives every model the slow corner's clock-to-output, so each corner gets a session of its own.

# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)]} {
  read_db $::env(LAYOUT_ODB)

  # The keep-out's obstructions only kept the router out. The chip's monitor goes there, so the
  # abstract leaves the square open on every layer.
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set keepout [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]
          && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }

  write_abstract_lef $::env(ABSTRACT_LEF)
  exit
}

# LIBRARIES AND LAYOUT
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# TIMING MODEL
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(TIMING_LIBRARY) -cell_name mauke_dct $::env(TIMING_LIB)
