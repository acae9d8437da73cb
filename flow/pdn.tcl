# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# No ring and nothing on TopMetal2: the chip's taps land on TopMetal1 pads at the north and south edges.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps lie midway between two rails, eight rows apart for each net, because a strap that
# covers a rail blocks the via stacks from the rails to TopMetal1. At 2.6 um a strap takes two rows of
# TopVia1 cuts. Any wider, it comes closer than the Metal5 spacing to the via stacks of the other net's
# rails. The straps carry most of the current between TopMetal1 straps and the rails the rest; at ten
# rows apart a VSS rail beside the north VSS pad reached the electromigration target.
add_pdn_stripe -grid core -layer Metal5 -width 2.6 -pitch 30.24 -spacing 12.52 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 28.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The macros carry VDD!, VDDARRAY! and VSS! as upright Metal4 bars. VSS! bars run the full height, but
# VDD! and VDDARRAY! bars each cover only part of it, and the 64x64 macro's VDDARRAY! bars are only
# 19 um tall. Each macro therefore gets Metal5 straps laid out from its own bars: every span of VDD bars
# gets one strap for each 40 um of its height, and a VSS strap goes between each pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 2.2
set rail_pitch 40.0

# A supply pad's strap hands most of its current to the first macro straps that it crosses, so on a
# macro under a pad the straps near that edge are twice as wide, with four rows of TopVia1 cuts.
source $::env(FLOORPLAN_TCL)
set south [expr {[[$block getDieArea] yMin] / double($dbu)}]
set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pad_strap_width 4.4
set pad_reach 50.0
set pad_margin 30.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set height [expr {[$master getHeight] / double($dbu)}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]

  set spans {}
  foreach pin {VDD! VDDARRAY!} {
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {[$box yMin] / double($dbu)}]
        set high [expr {[$box yMax] / double($dbu)}]
        if {$flipped} {
          lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        }
        lappend spans [list [format %.2f $low] [format %.2f $high] [expr {$high - $low}]]
      }
    }
  }

  set vdd_straps {}
  foreach span [lsort -unique -real -index 2 [lsort -unique $spans]] {
    lassign $span low high length
    set count [expr {max(1, int(round($length / $rail_pitch)))}]
    set inside [llength [lmap y $vdd_straps {expr {$y > $low && $y < $high ? $y : [continue]}}]]
    if {$inside >= $count} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend vdd_straps [format %.2f [expr {$low + ($i + 0.5) * $length / $count}]]
    }
  }
  set vdd_straps [lsort -real $vdd_straps]
  set vss_straps {}
  foreach lower [lrange $vdd_straps 0 end-1] upper [lrange $vdd_straps 1 end] {
    lappend vss_straps [format %.2f [expr {($lower + $upper) / 2.0}]]
  }

  set grid macro_[$inst getId]
  set name [regsub -all {\W} [$inst getName] {\\&}]
  define_pdn_grid -macro -name $grid -instances "^$name\$" -halo 0 -starts_with POWER
  set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set x1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
  set pad_edges {}
  foreach record $pads {
    lassign $record edge x
    if {$x > $x0 - $pad_margin && $x < $x1 + $pad_margin} {
      lappend pad_edges $edge
    }
  }

  foreach net {VDD VSS} straps [list $vdd_straps $vss_straps] {
    foreach y $straps {
      set width $strap_width
      if {("south" in $pad_edges && $y0 + $y - $south < $pad_reach)
          || ("north" in $pad_edges && $north - $y0 - $y < $pad_reach)} {
        set width $pad_strap_width
      }
      add_pdn_stripe -grid $grid -layer Metal5 -width $width -nets $net \
        -offset $y -pitch [format %.2f $height] -number_of_straps 1
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts "Macro grid [$inst getName]: VDD straps at [lmap y $vdd_straps {format %.1f [expr {$y0 + $y}]}],\
    VSS at [lmap y $vss_straps {format %.1f [expr {$y0 + $y}]}]"
}
