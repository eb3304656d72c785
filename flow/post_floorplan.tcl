# ==============================================================================
# post_floorplan.tcl    Scan flops, SRAM channel buffers and port register bands
# ==============================================================================

source [file join [file dirname [info script]] scan_insert.tcl]

# The channel buffers go in before global placement, which then places the
# registers round their regions. Added at legalisation, they pushed some 50
# registers out of the way, far enough to break the chains' order.
source [file join [file dirname [info script]] sram_drivers.tcl]

# The registers of the stream ports are held beside their pins, also before
# global placement.
source [file join [file dirname [info script]] port_registers.tcl]
