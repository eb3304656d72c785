# ==============================================================================
# write_netlist.tcl    Logic netlist of a layout from its DEF
# ==============================================================================

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap carry no logic and have no function in the Liberty
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
