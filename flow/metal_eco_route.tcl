# ==============================================================================
# metal_eco_route.tcl    Routing of the touched nets with every other wire held
# ==============================================================================

# The router moves wires of other nets to make way for new ones, so in this
# scratch session every other routed net becomes a special net whose shapes
# stand as fixed wires. Only the touched nets are routed, and only their
# wiring leaves this session.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set touched {}
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 991 "no touched net $name in $::env(ECO_EDIT_DEF)"
  }
  lappend touched $net
}
close $channel

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $net in $touched || [$net isSpecial]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      # A special box must be even in one direction, so an odd patch grows
      # by one unit, which only the held copy sees.
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
        incr x_max
      }
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max $y_max NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 992 "$held nets held as fixed wires ($boxes shapes), [llength $touched] nets to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Antennas are cured by metal bridges alone, since a metal-only change may
# add no diode. The router's option for that comes from the tools' include.
global_route
set route_args [list -output_drc $::env(ECO_ROUTE_DRC_REPORT) -verbose 1 {*}$::env(ECO_ROUTE_TOOL_ARGS) \
                  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 993 "net [$net getName] has no wire after routing"
  }
}
write_def $::env(ECO_ROUTED_DEF)
