# The channels between the macro pairs hold the capture registers and the write logic, so the soft
# blockages that macro placement lays over them and round the macros are taken out. The rows keep
# their own distance from the macros.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed soft blockages."
