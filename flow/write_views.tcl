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

  # FILLED LAYERS
  # A chip wire must never run into the block's fill, so each filled layer is blocked over the whole die
  # but the keep-out and each pin's margin on its layer (the fill stage's 3 um).
  set die [$block getDieArea]
  set pin_margin [ord::microns_to_dbu 3.0]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $name]
    set open [odb::newSetFromRect [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          set open [odb::orSet $open [odb::newSetFromRect \
            [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
            [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]]
        }
      }
    }
    set filled [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach rect [odb::getRectangles [odb::subtractSet $filled $open]] {
      odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }

  # Grown shapes would close the pins' margins, so the drawn metal goes in as drawn.
  write_abstract_lef -bloat_factor 0 $::env(ABSTRACT_LEF)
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
