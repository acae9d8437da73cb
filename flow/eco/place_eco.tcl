# PLACEMENT OF NEW CELLS
# New cells find their places by rounds of averaging: each moves to the mean of the pins it shares a net
# with, each net weighted by one over its other pins, while the cells of the start layout hold still. A
# new flop is also held to the register it copies. The cells then take the nearest free sites, largest
# first.
build_row_index $block
if {$busy_file ne "" && [setting ECO_BUSY_NEW 1]} {
  source $busy_file
  add_busy_spans $busy_spans
}
set avoid [region_and_channel_boxes $block]

set siblings {}
foreach record $eco(flops) {
  lassign $record name register sibling
  dict set siblings $name [find_inst $block $sibling]
}
set new_set {}
foreach name $eco(new_cells) {
  dict set new_set $name 1
}

# Each new cell's links: {weight kind value}, kind fixed with a point or free with a cell name.
set links {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach name $eco(new_cells) {
  set inst [$block findInst $name]
  set cell_links {}
  foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $new_set $other_name]} {
        lappend others [list free $other_name]
      } else {
        lappend others [list fixed [pin_point $other]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend others [list fixed [list [$box xMin] [$box yMin]]]
    }
    foreach other $others {
      lappend cell_links [list [expr {1.0 / [llength $others]}] {*}$other]
    }
  }
  if {[dict exists $siblings $name]} {
    lappend cell_links [list 1.0 fixed [pin_point [lindex [signal_iterms [dict get $siblings $name] out] 0]]]
  }
  dict set links $name $cell_links
  dict set position $name $middle
}

for {set round 0} {$round < 50} {incr round} {
  foreach name $eco(new_cells) {
    set weight 0.0
    set x 0.0
    set y 0.0
    foreach link [dict get $links $name] {
      lassign $link w kind value
      if {$kind eq "free"} {
        set value [dict get $position $value]
      }
      set weight [expr {$weight + $w}]
      set x [expr {$x + $w * [lindex $value 0]}]
      set y [expr {$y + $w * [lindex $value 1]}]
    }
    if {$weight > 0} {
      dict set position $name [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
    }
  }
}

set order [lsort -integer -decreasing -index 1 [lmap name $eco(new_cells) {
  list $name [[[$block findInst $name] getMaster] getWidth]
}]]
foreach item $order {
  set name [lindex $item 0]
  lappend eco(fillers_removed) {*}[place_near [$block findInst $name] {*}[dict get $position $name] $avoid]
}

# NEW FLOPS
# Clock and reset come from the copied register's nets, or from the nearest net of the same tree where
# those already carry the fanout limit of eight. Scan enable comes from the nearest scan flop of the same
# clock, and the new flop goes into that flop's chain just ahead of it.
set fanout_limit 8
set scan_flops {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL" || [string match eco_* [$inst getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend scan_flops [list $inst [clock_port [[$inst findITerm CLK] getNet]]]
}

foreach record $eco(flops) {
  lassign $record name register sibling_name
  set inst [$block findInst $name]
  set sibling [dict get $siblings $name]
  set point [pin_point [$inst findITerm CLK]]
  lassign $point x y

  set clock_net [net_with_room $block [[$sibling findITerm CLK] getNet] CLK $point $fanout_limit]
  [$inst findITerm CLK] connect $clock_net
  set reset_net NULL
  if {$name ni $eco(tied_resets)} {
    set reset_net [net_with_room $block [[$sibling findITerm RESET_B] getNet] RESET_B $point $fanout_limit]
    [$inst findITerm RESET_B] connect $reset_net
  }

  set port [clock_port $clock_net]
  set neighbour {}
  set best {}
  foreach entry $scan_flops {
    lassign $entry candidate candidate_port
    if {$candidate_port ne $port} {
      continue
    }
    lassign [pin_point [$candidate findITerm CLK]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set neighbour $candidate
    }
  }
  if {$neighbour eq {}} {
    error "no scan flop on the clock $port of $name"
  }
  set enable_net [net_with_room $block [[$neighbour findITerm SCE] getNet] SCE $point $fanout_limit]
  [$inst findITerm SCE] connect $enable_net

  set neighbour_scan [$neighbour findITerm SCD]
  set chain_net [$neighbour_scan getNet]
  [$inst findITerm SCD] connect $chain_net
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_scan]
  }
  $neighbour_scan disconnect
  $neighbour_scan connect [$q getNet]
  foreach net [list $clock_net $reset_net $enable_net $chain_net [$q getNet]] {
    if {$net ne "NULL"} {
      lappend eco(changed_nets) [$net getName]
    }
  }
  set reset_name [expr {$reset_net eq "NULL" ? "constant" : [$reset_net getName]}]
  puts "New flop $name ($register): clock [$clock_net getName], reset $reset_name,\
    scan enable [$enable_net getName], chain ahead of [$neighbour getName]"
}

# TIE CELLS
# Constant inputs share a new tie cell of their value within 40 um, up to the fanout limit.
set tie_masters {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
set reach [expr {40 * $dbu}]
set eco(tie_cells) {}
foreach record $eco(ties) {
  lassign $record name pin value
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [pin_point $iterm] x y
  lassign [dict get $tie_masters $value] master_name output
  set net NULL
  foreach tie_name $eco(tie_cells) {
    set tie [$block findInst $tie_name]
    set tie_net [[$tie findITerm $output] getNet]
    if {[[$tie getMaster] getName] ne $master_name || [load_count $tie_net] >= $fanout_limit} {
      continue
    }
    lassign [pin_point [$tie findITerm $output]] tx ty
    if {abs($tx - $x) + abs($ty - $y) < $reach} {
      set net $tie_net
      break
    }
  }
  if {$net eq "NULL"} {
    set tie_name eco_tie_[llength $eco(tie_cells)]
    set tie [odb::dbInst_create $block [$db findMaster $master_name] $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_$output]
    [$tie findITerm $output] connect $net
    lappend eco(fillers_removed) {*}[place_near $tie $x $y $avoid]
    lappend eco(tie_cells) $tie_name
    lappend eco(new_cells) $tie_name
  }
  $iterm connect $net
  lappend eco(changed_nets) [$net getName]
}
set eco(changed_nets) [lsort -unique $eco(changed_nets)]

# LEGALITY
# Every placed cell of the start layout is locked, so that legalisation can move only the new cells,
# and is placed again afterwards.
set keep {}
foreach name $eco(new_cells) {
  dict set keep $name 1
}
set locked [lock_cells $block $keep]
detailed_placement
unlock_cells $locked
check_placement -verbose
puts "Placed [llength $eco(new_cells)] new cells, [llength $eco(fillers_removed)] fillers taken out"
