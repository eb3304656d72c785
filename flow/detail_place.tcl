# ==============================================================================
# detail_place.tcl    Padding and channel buffers before legalisation
# ==============================================================================

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] sram_drivers.tcl]
