foreach name {FILL_ODB FILL_BOXES FILL_FORM SIGNOFF_EXTRACTION FILL_LAYOUT FILL_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(FILL_ODB) $::env(FILL_BOXES) $::env(SIGNOFF_EXTRACTION)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# SIGN-OFF'S EXTRACTION SETTINGS
# The rules file and the cut resistances are read from sign-off's own extraction script.
set channel [open $::env(SIGNOFF_EXTRACTION)]
set script [read $channel]
close $channel
if {![regexp {set ::so::rules "([^"]+)"} $script -> rules_file]} {
  error "no rules file in $::env(SIGNOFF_EXTRACTION)"
}
if {![regexp {set ::so::cuts \[list ([^\]]+)\]} $script -> cut_list]} {
  error "no cut resistances in $::env(SIGNOFF_EXTRACTION)"
}
set cuts [string map {\" {}} $cut_list]
puts "rules $rules_file"
puts "cuts $cuts"

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# FILL BOXES
set units [$block getDbUnitsPerMicron]
set boxes [dict create]
set channel [open $::env(FILL_BOXES)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5 || [catch {lmap value [lrange $line 1 end] {expr {round($value * $units)}}} box]} {
    error "cannot read the fill box '$line'"
  }
  dict lappend boxes [lindex $line 0] $box
}
close $channel

# FILL NETS
# One net per layer, with no terminal. The extractor reads the shapes of supply nets and the wires of
# signal nets, and skips special wires of signal nets and fill objects (DEF FILLS). As wiring, the
# fill's capacitance to wires on other layers is booked on the fill net alone, and the timer rejects
# the fill nets of the SPEF, so the fill goes in as the shapes of a ground net unless FILL_FORM says
# otherwise.
set form $::env(FILL_FORM)
foreach layer_name [dict keys $boxes] {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  if {$form eq "fill"} {
    foreach box [dict get $boxes $layer_name] {
      odb::dbFill_create $block 0 0 $layer {*}$box
    }
    continue
  }
  set net [odb::dbNet_create $block FILL_$layer_name]
  switch $form {
    ground - special {
      $net setSpecial
      $net setSigType [expr {$form eq "ground" ? "GROUND" : "SIGNAL"}]
      set wire [odb::dbSWire_create $net ROUTED]
      foreach box [dict get $boxes $layer_name] {
        odb::dbSBox_create $wire $layer {*}$box FILLWIRE
      }
    }
    wire {
      # Fill squares come in a few sizes, each drawn as a path of its own width under a rule per size.
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      foreach box [dict get $boxes $layer_name] {
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set rule_name fill_${layer_name}_$width
        set rule [$block findNonDefaultRule $rule_name]
        if {$rule eq "NULL"} {
          set rule [odb::dbTechNonDefaultRule_create $block $rule_name]
          [odb::dbTechLayerRule_create $rule $layer] setWidth $width
        }
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        if {$x1 - $x0 >= $y1 - $y0} {
          set middle [expr {($y0 + $y1) / 2}]
          $encoder addPoint $x0 $middle 0
          $encoder addPoint $x1 $middle 0
        } else {
          set middle [expr {($x0 + $x1) / 2}]
          $encoder addPoint $middle $y0 0
          $encoder addPoint $middle $y1 0
        }
      }
      $encoder end
    }
    default {
      error "unknown fill form $form"
    }
  }
}
dict for {layer_name layer_boxes} $boxes {
  puts "fill $layer_name [llength $layer_boxes] boxes as $form"
}
write_db $::env(FILL_LAYOUT)

# EXTRACTION
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $::env(FILL_SPEF)
