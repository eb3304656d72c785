# ==============================================================================
# flow.sdc    Layout constraints, functional mode with scan enable free
# ==============================================================================

# The layout is timed in functional mode with scan_en left free, so that
# repair also meets hold on the shift paths between flops. Sign-off times each
# mode from its own file.
set ::scan_enable_free 1

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir func.sdc]]} {
    set constraints_dir [file normalize constraints]
}
source [file join $constraints_dir func.sdc]
