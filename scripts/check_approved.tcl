#!/usr/bin/env tclsh
# ==============================================================================
# check_approved.tcl    Fails on cells outside the approved list
# ==============================================================================

set prefix sky130_fd_sc_hd__

# Tap, decap, fill and diode cells of the kit
set physical {tap_* tapvgnd_* tapvgnd2_* tapvpwrvgnd_* decap_* fill_* diode_*}

set keywords {
    module macromodule endmodule input output inout wire reg tri tri0 tri1 wand
    wor supply0 supply1 assign parameter localparam defparam specify endspecify
    function endfunction task endtask initial always generate endgenerate genvar
    integer real time primitive endprimitive
}

proc fail {message} {
    puts stderr "check_approved: $message"
    exit 2
}

proc read_text {path} {
    if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Arguments and approved list
# ------------------------------------------------------------------------------

set macros {}
set netlists {}
set list_file ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-macro"} {
        lappend macros [lindex $argv [incr i]]
    } elseif {$list_file eq ""} {
        set list_file $word
    } else {
        lappend netlists $word
    }
}
if {$list_file eq "" || [llength $netlists] == 0} {
    fail "usage: check_approved.tcl APPROVED_LIST ?-macro PATTERN ..? NETLIST .."
}

set approved {}
foreach line [split [read_text $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set approved $line 1
}
if {[dict size $approved] == 0} { fail "$list_file names no cell" }

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Each instance as {type name file line}; modules defined in the netlists are
# hierarchy and are checked through their own contents.
set instances {}
set modules {}
foreach path $netlists {
    set in_comment 0
    set number 0
    set found 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {$in_comment} {
            set end [string first "*/" $line]
            if {$end < 0} continue
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $line " " line
        regsub {//.*$} $line "" line
        set start [string first "/*" $line]
        if {$start >= 0} {
            set line [string range $line 0 [expr {$start - 1}]]
            set in_comment 1
        }
        regsub -all {\(\*.*?\*\)} $line " " line

        if {[regexp {^\s*(?:module|macromodule)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
            dict set modules [string trimleft $name \\] 1
            set found 1
            continue
        }
        if {![regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?(\(|$)} $line -> type name]} continue
        set type [string trimleft $type \\]
        if {$type in $keywords} continue
        lappend instances [list $type [string trimleft $name \\] $path $number]
    }
    if {!$found} { fail "$path holds no module" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set offenders 0
set counted {}
set cells {}
foreach instance $instances {
    lassign $instance type name path number
    if {[dict exists $modules $type]} continue
    dict incr counted $path

    set reason ""
    if {[string match ${prefix}* $type]} {
        set base [string range $type [string length $prefix] end]
        set is_physical 0
        foreach pattern $physical {
            if {[string match $pattern $base]} { set is_physical 1 }
        }
        if {!$is_physical && ![dict exists $approved $type]} {
            set reason "is not on the approved list"
        }
    } else {
        set is_macro 0
        foreach pattern $macros {
            if {[string match $pattern $type]} { set is_macro 1 }
        }
        if {!$is_macro} {
            set reason "is neither a kit cell nor a named macro"
        }
    }
    if {$reason ne ""} {
        puts "$path:$number: instance $name, cell $type $reason"
        incr offenders
        dict incr cells $type
    }
}

foreach path $netlists {
    if {![dict exists $counted $path]} { fail "$path holds no cell instance" }
}

# Exit 1 on an offending instance; a file that cannot be judged has given 2
if {$offenders} {
    puts "check_approved: FAIL, $offenders instances of [dict size $cells] cells outside the approved list: [lsort [dict keys $cells]]"
    exit 1
}
dict for {path count} $counted {
    puts "check_approved: PASS $path ($count instances)"
}
