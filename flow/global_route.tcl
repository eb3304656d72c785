# ==============================================================================
# global_route.tcl    Modes and layer capacity before global routing
# ==============================================================================

source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

read_modes

# Capacity comes off the pin layers, which eases detailed routing there, and
# met3 and met4 keep all of theirs for the long nets of the street.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] port_nets.tcl]
