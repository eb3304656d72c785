# ==============================================================================
# port_nets.tcl    Wide spacing for the inputs that cross the north gap
# ==============================================================================

# The inputs on the north edge reach their first cell only at the street,
# 460 um away, because the gap between the SRAM columns holds no rows, so
# each of them is a long wire on the chip's driver alone. Routed at the least
# spacing beside the gap's other wires, most of their capacitance was
# coupling, and the longest missed the slew limit at ss (0.61 ns). Double
# spacing keeps the neighbours away from them.
set block [ord::get_db_block]
set core  [$block getCoreArea]
if {[$block findNonDefaultRule north_inputs] eq "NULL"} {
  create_ndr -name north_inputs -spacing *2
}

set spaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] < [$core yMax]} {
    continue
  }
  assign_ndr -ndr north_inputs -net [[$bterm getNet] getName]
  incr spaced
}
utl::info FLW 961 "$spaced north inputs routed at double spacing"
