lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# The standard cells come first, since the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The LEF gives the estimate real wires in place of the library's wire load model.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Same list as the platform's DONT_USE_CELLS. The clock gate cell is barred from inference only, and the
# instances that the RTL places stay.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# REGISTERS
# Every register keeps its name and its polarity, so that the RTL check and the equivalence check can
# pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# DESIGN
set top mauke_dct
read_rtl -top $top {*}$sources
link_design $top

# Keep every clock gate that the RTL places, including one whose enable is tied high.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
set_thread_count 4
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# NETLIST
write_netlist $out_dir/$top.v

# REPORTS
set total 0
set logic 0
set buffers 0
set ties 0
set registers 0
set blocks 0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr blocks
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } else {
        incr logic
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            incr registers
        }
    }
}
set report [open $out_dir/cells.rpt w]
puts $report "logic_cells $logic"
puts $report "registers $registers"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $blocks"
puts $report "total_cells $total"
puts $report "worst_slack_ideal_ns [format %.3f [worst_slack -max]]"
close $report
report_results >> $out_dir/cells.rpt
report_cell_usage >> $out_dir/cells.rpt

report_checks -path_count 20 -group_path_count 20 -format end > $out_dir/timing.rpt
report_checks -path_count 5 -group_path_count 5 >> $out_dir/timing.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
