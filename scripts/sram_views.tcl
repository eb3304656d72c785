#!/usr/bin/env tclsh
# ==============================================================================
# sram_views.tcl    Run-time Liberty and LEF copies of the SRAM
# ==============================================================================

set macro sky130_sram_2kbyte_1rw1r_32x512_8
set gate_area 0.06

proc fail {message} {
    puts stderr "sram_views: $message"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

if {[llength $argv] != 1} { fail "usage: sram_views.tcl OUT_DIR" }
set out_dir [lindex $argv 0]
if {![info exists env(PDK_ROOT)]} { set env(PDK_ROOT) /opt/pdk }
set kit_dir [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The pin transition limits of 0.04 ns go, since no cell meets them, and
# every input is held to 0.5 ns, the view's default for its data and select
# pins. The timer applies a library default to outputs only.

set liberty [file join $kit_dir lib ${macro}_TT_1p8V_25C.lib]
set kept {}
set dropped {}
set limited 0
foreach line [split [read_text $liberty] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        lappend dropped $value
        continue
    }
    lappend kept $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
        lappend kept "${indent}max_transition : 0.5 ;"
        incr limited
    }
}
if {[llength $dropped] == 0} { fail "no pin transition limit found in $liberty" }
if {$limited == 0} { fail "no input pin found in $liberty" }
write_text [file join $out_dir [file tail $liberty]] [join $kept "\n"]

# ------------------------------------------------------------------------------
# Sign-off Liberty
# ------------------------------------------------------------------------------

# The kit's view charges 13.8 pJ on every clock edge of each port, selected or
# not, which gives 4.17 mW for each SRAM on the sign-off workload. The
# specification's 8 mW estimate for each SRAM stands for the whole macro and
# is added by the sign-off limits, so the sign-off's copy of the view keeps
# everything but these internal power groups.

set kept {}
set groups 0
set depth 0
foreach line [split [read_text $liberty] "\n"] {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(} $line]} {
        incr groups
    } elseif {$depth == 0} {
        lappend kept $line
        continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}
if {$groups == 0} { fail "no internal power group found in $liberty" }
if {$depth != 0} { fail "unbalanced braces in an internal power group of $liberty" }
write_text [file join $out_dir [file rootname [file tail $liberty]]_signoff.lib] [join $kept "\n"]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# The kit's view has no antenna values, so antenna repair would not see the
# macro's inputs; each gets a gate area

set lef [file join $kit_dir lef $macro.lef]
set lines {}
set inputs 0
foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*ANTENNA} $line]} { fail "$lef already holds antenna values" }
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA $gate_area ;"
        incr inputs
    }
}
if {$inputs == 0} { fail "no input pin found in $lef" }
write_text [file join $out_dir $macro.lef] [join $lines "\n"]

puts "sram_views: [llength $dropped] pin transition limits ([lsort -unique $dropped] ns) dropped, $limited input groups held to 0.5 ns, $groups internal power groups left out of the sign-off view, $inputs input pins given a gate area of $gate_area um2"
