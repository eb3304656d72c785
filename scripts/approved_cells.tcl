#!/usr/bin/env tclsh
# ==============================================================================
# approved_cells.tcl    Approved sky130_fd_sc_hd subset, built from the kit
# ==============================================================================

set prefix sky130_fd_sc_hd__

proc fail {message} {
    puts stderr "approved_cells: $message"
    exit 2
}

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

if {![info exists env(PDK_ROOT)]} {
    set env(PDK_ROOT) /opt/pdk
}
set kit_dir [file join $env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
set liberty [file join $kit_dir lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set lef     [file join $kit_dir lef sky130_fd_sc_hd.lef]
set out_dir ""

for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -liberty { set liberty [lindex $argv [incr i]] }
        -lef     { set lef [lindex $argv [incr i]] }
        default  {
            if {$out_dir ne ""} { fail "one output folder only, got '$out_dir' and '$word'" }
            set out_dir $word
        }
    }
}
if {$out_dir eq ""} { fail "usage: approved_cells.tcl OUT_DIR ?-liberty FILE? ?-lef FILE?" }

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Liberty: pins, supplies and sequential groups of every cell
# ------------------------------------------------------------------------------

set cells {}
set depth 0
set cell ""
set pin ""
foreach line [split [read_text $liberty] "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell $name
        dict set cells $cell {inputs 0 supplies {} latch 0 gate 0 power_intent 0 dont_use 0}
    } elseif {$cell ne "" && $depth == 2} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            dict with cells $cell { lappend supplies $name }
        } elseif {[regexp {^\s*(latch|latch_bank)\s*\(} $line]} {
            dict set cells $cell latch 1
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell gate 1
        } elseif {[regexp {^\s*dont_use\s*:\s*"?true} $line]} {
            dict set cells $cell dont_use 1
        }
    }
    if {$cell ne "" && $depth == 3 && $pin ne ""
            && [regexp {^\s*direction\s*:\s*"?input"?} $line]} {
        dict with cells $cell { incr inputs }
    }
    if {$cell ne "" && [regexp {^\s*(is_isolation_cell|is_level_shifter|always_on)\s*:\s*"?true} $line]} {
        dict set cells $cell power_intent 1
    }

    incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
    incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
    if {$depth <= 2} { set pin "" }
    if {$depth <= 1} { set cell "" }
}
if {[dict size $cells] == 0} { fail "no cell found in $liberty" }

# ------------------------------------------------------------------------------
# LEF: site and routing layers of every cell
# ------------------------------------------------------------------------------

set sites {}
set upper_metal {}
set macro ""
foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SITE\s+(\S+)} $line -> site]} {
        dict set sites $macro $site
    } elseif {$macro ne "" && [regexp {^\s*LAYER\s+(met[2-5]|via[2-4])\s} $line]} {
        dict set upper_metal $macro 1
    } elseif {$macro ne "" && [regexp "^\\s*END\\s+[string map {. \\.} $macro]\\s*$" $line]} {
        set macro ""
    }
}
if {[dict size $sites] == 0} { fail "no cell site found in $lef" }

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Each rule returns 1 for a cell that it removes. Family is the name without the
# kit prefix and the drive suffix, drive is that suffix.
set rules {
    half_strength       {$drive eq "0"}
    complex_gate        {[regexp {^[ao][0-9]} $family] && $inputs >= 5}
    four_input_mux      {$family eq "mux4"}
    delay_cell          {[regexp {^(dlygate|dlymetal|clkdlybuf)} $family]}
    latch               {$latch && !$gate}
    weak_clock_cell     {($gate || [regexp {^(lpflow_)?clk(buf|inv)} $family]) && $drive ne "" && $drive < 4}
    second_supply       {[llength [lsearch -all -inline -not -regexp $supplies {^(VPWR|VGND|VPB|VNB)$}]] > 0}
    power_intent        {$power_intent}
    library_dont_use    {$dont_use}
    no_layout           {![dict exists $sites $name]}
    not_row_site        {[dict exists $sites $name] && [dict get $sites $name] ne $row_site}
    upper_metal         {[dict exists $upper_metal $name]}
}

set descriptions {
    half_strength       "drive 0"
    complex_gate        "AND-OR or OR-AND gate of five or more inputs"
    four_input_mux      "four-input multiplexer"
    delay_cell          "delay cell"
    latch               "latch outside an integrated clock gate"
    weak_clock_cell     "clock buffer, clock inverter or clock gate below drive 4"
    second_supply       "needs a supply that a one-supply block lacks"
    power_intent        "isolation, level-shift or always-on cell, with no power domains here"
    library_dont_use    "barred by the Liberty"
    no_layout           "no LEF view"
    not_row_site        "site other than the rows' unithd"
    upper_metal         "shapes above met1, which block the signal and grid layers"
}

set row_site unithd
set approved {}
set removed {}
foreach name [lsort [dict keys $cells]] {
    if {![string match ${prefix}* $name]} { fail "cell $name is not a $prefix cell" }
    set base [string range $name [string length $prefix] end]
    if {![regexp {^(.*)_([0-9]+)$} $base -> family drive]} {
        set family $base
        set drive ""
    }
    dict with cells $name {}

    set hits {}
    foreach {rule test} $rules {
        if $test { lappend hits $rule }
    }
    if {[llength $hits]} {
        dict set removed $name $hits
    } else {
        lappend approved $name
    }
}

# Each rule of the specification must find cells in the kit, or the Liberty was
# not read as this script expects
foreach rule {half_strength complex_gate four_input_mux delay_cell latch weak_clock_cell} {
    set found 0
    foreach hits [dict values $removed] {
        if {$rule in $hits} { incr found }
    }
    if {$found == 0} { fail "rule $rule removes no cell of $liberty" }
}

# ------------------------------------------------------------------------------
# Dont-use patterns: a whole family as one pattern where every drive is removed
# ------------------------------------------------------------------------------

proc family_of {name} {
    if {[regexp {^(.*)_[0-9]+$} $name -> family]} { return $family }
    return $name
}

set members {}
foreach name [dict keys $cells] {
    dict lappend members [family_of $name] $name
}

set patterns {}
foreach family [lsort [dict keys $members]] {
    set names [dict get $members $family]
    set gone [lmap name $names { expr {[dict exists $removed $name] ? $name : [continue]} }]
    if {[llength $gone] == 0} continue
    if {[llength $gone] == [llength $names] && $family ne [lindex $names 0]} {
        lappend patterns ${family}_*
    } else {
        lappend patterns {*}[lsort $gone]
    }
}

# The patterns must bar exactly the removed cells, or synthesis and layout
# would work from another list than the one checked.
set barred {}
foreach name [dict keys $cells] {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend barred $name; break }
    }
}
if {[lsort $barred] ne [lsort [dict keys $removed]]} {
    fail "dont-use patterns do not match the removed cells"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

file mkdir $out_dir

set channel [open [file join $out_dir approved.txt] w]
puts $channel "# Approved cells of [file tail $liberty]"
foreach name $approved { puts $channel $name }
close $channel

set channel [open [file join $out_dir removed.tsv] w]
puts $channel "# Removed cells of [file tail $liberty], with the rules that remove them"
foreach {rule text} $descriptions { puts $channel "# [format %-18s $rule] $text" }
puts $channel "cell\trules"
dict for {name hits} $removed { puts $channel "$name\t[join $hits ,]" }
close $channel

set channel [open [file join $out_dir dont_use.txt] w]
foreach pattern $patterns { puts $channel $pattern }
close $channel

puts "approved_cells: [llength $approved] approved, [dict size $removed] removed, [llength $patterns] dont-use patterns"
foreach {rule text} $descriptions {
    set count [llength [lmap hits [dict values $removed] { expr {$rule in $hits ? 1 : [continue]} }]]
    puts [format "  %-18s %3d  %s" $rule $count $text]
}
