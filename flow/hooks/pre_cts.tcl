# MACRO CLOCK PINS
# The macros' clock pins leave the clock net, so that the tree is built and balanced for the registers
# alone. They get a branch of their own once the tree stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $::macro_clock_pins] macro clock pins wait for their branch."
