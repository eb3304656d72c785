# ==============================================================================
# flow.sdc    Layout constraints, 100 MHz functional mode, scan enable free
# ==============================================================================

# One layout serves both grades, so it is built at the faster one. It is
# timed in functional mode with scan_en left free, so that repair also meets
# hold on the shift paths between flops. Sign-off times each mode from its
# own file.
set ::scan_enable_free 1

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir func_100.sdc]]} {
    set constraints_dir [file normalize constraints]
}
source [file join $constraints_dir func_100.sdc]
