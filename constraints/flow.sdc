# ==============================================================================
# flow.sdc    Layout constraints, functional mode at 100 MHz
# ==============================================================================

# One layout serves both grades, so it is built at the faster one
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir func_100.sdc]]} {
    set constraints_dir [file normalize constraints]
}
# The views write the 75 MHz grade's constraints from this file as well
if {[info exists ::slower_grade] && $::slower_grade} {
    unset -nocomplain ::core_period
    source [file join $constraints_dir func.sdc]
} else {
    source [file join $constraints_dir func_100.sdc]
}

# Layout only: scan_en is left free, so that repair sizes its tree for slew
# and repairs hold on the paths that it enables. Its setup is cut here, since
# mode func holds it at 0, so its 5.3 ns budget at 10.0 ns binds no path, and
# timed here it bound the whole layout (-1.71 ns at global route, run G0).
# Mode shift times its setup against the 20 ns budget at 40 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
