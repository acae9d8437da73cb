set block [ord::get_db_block]
set lead_aim 1.0
set lead_tolerance 0.05

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Puts one more buffer of the tree's kind ahead of the given pins, which share a net.
proc delay_pins {pins name} {
  dict incr ::branch_delays $name
  insert_buffer -buffer_cell $::root_cell -load_pins $pins \
    -buffer_name ${name}_delay -net_name ${name}_delayed
  estimate_parasitics -placement
}

proc lead_of {register_pins macro_pins} {
  return [expr {[mean_arrival $register_pins] - [mean_arrival $macro_pins]}]
}

# TREE BALANCE
# The builder balances the branches behind clock gates against the free tree only roughly. Where the
# router has a step for it, the tree is evened out by skew before the macro branch joins it.
if {[info exists ::env(TREE_BALANCE_TCL)] && $::env(TREE_BALANCE_TCL) ne ""} {
  source $::env(TREE_BALANCE_TCL)
}

# MACRO CLOCK BRANCH
# The macro clock pins hang on a tree of their own from the clock port. Its late arrival at the slow
# corner must lead the registers' mean by 1.0 ns. The lead is setup time for DOUT capture and hold time
# for the macros' inputs, and both were short at 0.8 ns once the capture and held level registers sat
# behind gates, while DOUT capture kept 0.19 ns of hold at the fast corner. Buffers ahead of the shorter
# branch even out what the two trees miss.
set clock_names [lsort -unique [lmap record $::macro_clock_pins {lindex $record 1}]]
if {[llength $clock_names] != 1} {
  error "macro clock pins come from [llength $clock_names] nets: $clock_names"
}
set clock_net [$block findNet [lindex $clock_names 0]]
# The macro branch's root copies the register tree's root buffer. Where the tree builder put an inverter
# at the root, the branch takes the largest buffer, at the same place.
set root_master {}
set root_place {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || [$master isBlock] || ![string match clkbuf_* [[$iterm getInst] getName]]} {
    continue
  }
  set root_place [[$iterm getInst] getLocation]
  if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
    set root_master $master
  }
}
if {$root_place eq ""} {
  error "no cell of the tree hangs on [$clock_net getName]"
}
if {$root_master eq ""} {
  set root_master [[ord::get_db] findMaster sg13g2_buf_16]
}
set ::root_cell [$root_master getName]
set ::branch_delays {clk_macro 0 clk_register 0}

set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
set macro_root [odb::dbInst_create $block $root_master clk_macro_root]
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation {*}$root_place
$macro_root setPlacementStatus PLACED
foreach record $::macro_clock_pins {
  [lindex $record 0] connect $macro_net
}
clock_tree_synthesis -clk_nets clk_macro -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

set macro_pins [lmap record $::macro_clock_pins {
  get_pins "[[[lindex $record 0] getInst] getName]/[[[lindex $record 0] getMTerm] getName]"
}]
set port_name [[lindex [$clock_net getBTerms] 0] getName]
foreach candidate [all_clocks] {
  if {[get_full_name [get_property $candidate sources]] eq $port_name} {
    set clock $candidate
  }
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set register_pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  expr {[get_full_name $pin] in $macro_names ? [continue] : $pin}
}]
for {set round 0} {$round < 12} {incr round} {
  set lead [lead_of $register_pins $macro_pins]
  if {$lead > $lead_aim + $lead_tolerance} {
    delay_pins [get_pins clk_macro_root/A] clk_macro
  } elseif {$lead < $lead_aim - $lead_tolerance} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && ![string match clk_macro* [[$iterm getInst] getName]]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    delay_pins $loads clk_register
  } else {
    break
  }
}
set lead [lead_of $register_pins $macro_pins]
puts [format "Macro clock branch: registers %.3f ns, macros %.3f ns, lead %.3f ns,\
  %d buffers added ahead of the macros and %d ahead of the registers." [mean_arrival $register_pins] \
  [mean_arrival $macro_pins] $lead [dict get $::branch_delays clk_macro] [dict get $::branch_delays clk_register]]
if {abs($lead - $lead_aim) > $lead_tolerance} {
  error "the macro clock branch leads by $lead ns, not $lead_aim"
}

# TIMING REPAIR
# The constraints are read again on the finished tree, so that port budgets count from its mean arrival.
source $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
