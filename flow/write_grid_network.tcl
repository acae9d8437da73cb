namespace eval ::so {}
source $::env(GRID_SETTINGS)
set stem $::env(GRID_STEM)

read_db $::so::odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::so::net]

# RESISTANCE AND SUPPLY
foreach {layer ohms} $::so::ohms {
    [$tech findLayer $layer] setResistance $ohms
}
foreach supply [$block getNets] {
    switch [$supply getSigType] {
        POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $::so::volts }
        GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
    }
}

# CELL POWER
# Instances without a power of their own (the decaps) get zero, which changes no current. The deck
# writer needs a current at every terminal node and stops with an error at the first without one.
set power [dict create {*}$::so::watts]
set table [open $stem.power.tsv w]
puts $table "supply_volts\t$::so::volts"
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
        puts $table "$name\t[dict get $power $name]"
    } else {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
}
close $table

# PIN RECTANGLES
set table [open $stem.pins.tsv w]
foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set terminal [[$iterm getMTerm] getName]
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        puts $table [join [list $name $terminal [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
}
close $table

# PADS
# The solver feeds a net at every pin of it, so the net's block pins are redrawn as wires and the pads
# become its one pin, as the sign-off run does.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net pads]
}
set pin [odb::dbBPin_create $port]
foreach pad $::so::sources {
    lassign $pad layer box
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
}
$pin setPlacementStatus FIRM

# SOLVE AND WRITE
analyze_power_grid -net $::so::net -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
write_pg_spice -net $::so::net $stem.sp
puts "GRID NETWORK WRITTEN $stem.sp"
