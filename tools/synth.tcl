# ==============================================================================
# synth.tcl    gatesyn synthesis of senna_spm on the approved cells
# ==============================================================================

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: '$word' is not NAME=VALUE"
    }
    set setting($name) $value
}
foreach name {top files parameters sdc dont_use liberty macro_liberty tech_lef cell_lef macro_lef out threads} {
    if {![info exists setting($name)]} { error "synth.tcl: $name is not given" }
}
set out $setting(out)
file mkdir $out

set_thread_count $setting(threads)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner first, since the first library sets the units; macros last
read_liberty $setting(liberty)
read_liberty $setting(macro_liberty)

set channel [open $setting(dont_use) r]
set dont_use [regexp -all -inline {\S+} [read $channel]]
close $channel
if {[llength $dont_use] == 0} { error "synth.tcl: $setting(dont_use) names no cell" }
set_dont_use $dont_use

# Wires come from the technology LEF, not from a wire load model
read_lef $setting(tech_lef) $setting(cell_lef) $setting(macro_lef)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set parameter_words {}
foreach parameter $setting(parameters) {
    lappend parameter_words -parameter $parameter
}
read_rtl -top $setting(top) {*}$parameter_words {*}$setting(files)

# Registers pair by name with the RTL and keep its polarity, for equivalence
# and sign-off, and none is merged away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

link_design

# An instantiated clock gate stays even where its enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $setting(sdc)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages [file join $out stages]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Only the integrated clock gates may be level-sensitive
set latches {}
foreach cell [all_registers -cells -level_sensitive] {
    if {![string match *dlclkp_* [get_property $cell ref_name]]} {
        lappend latches "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $latches]} {
    error "synth.tcl: latches inferred: [join $latches {, }]"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist [file join $out $setting(top).v]
report_results > [file join $out results.rpt]
report_cell_usage -flat > [file join $out cell_usage.rpt]
report_checks -path_count 20 > [file join $out timing.rpt]
report_estimate > [file join $out estimate.rpt]
write_register_record -flat [file join $out registers.tsv]

set count(cells) 0
set count(logic) 0
set count(flops) 0
set count(clock_gates) 0
set count(macros) 0
set area(cells) 0.0
set area(macros) 0.0
foreach cell [get_cells -hierarchical *] {
    set kind [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr count(macros)
        set area(macros) [expr {$area(macros) + [get_property $cell area]}]
        continue
    }
    incr count(cells)
    set area(cells) [expr {$area(cells) + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match *__conb_* $kind]} {
        incr count(logic)
    }
    if {[string match *dlclkp_* $kind]} {
        incr count(clock_gates)
    }
}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} { incr count(flops) }
}

set channel [open [file join $out cells.rpt] w]
puts $channel "# Cell counts of $setting(top).v ($setting(parameters))"
puts $channel [format "%-22s %12d" cells $count(cells)]
puts $channel [format "%-22s %12d" cells_without_buffers $count(logic)]
puts $channel [format "%-22s %12d" flops $count(flops)]
puts $channel [format "%-22s %12d" clock_gates $count(clock_gates)]
puts $channel [format "%-22s %12.1f" cell_area_um2 $area(cells)]
puts $channel [format "%-22s %12d" macros $count(macros)]
puts $channel [format "%-22s %12.1f" macro_area_um2 $area(macros)]
close $channel

# What the equivalence check needs besides the stages: the parameters in use
set channel [open [file join $out parameters.txt] w]
foreach parameter $setting(parameters) { puts $channel $parameter }
close $channel
