# The router's own database has a newer schema than open readers take, so the hand-off database and
# netlists are written from the signed-off DEF. Unlike the router's netlist, these keep the antenna
# diodes that the DEF and the parasitics hold.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_NETLIST)
write_verilog -include_pwr_gnd $::env(LAYOUT_PG_NETLIST)
exit
