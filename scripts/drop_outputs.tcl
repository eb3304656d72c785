#!/usr/bin/env tclsh
# ==============================================================================
# drop_outputs.tcl    Copy of a gate netlist without some top outputs
# ==============================================================================

proc fail {message} {
    puts stderr "drop_outputs: $message"
    exit 2
}

if {[llength $argv] < 4} { fail "usage: drop_outputs.tcl IN OUT TOP PORT .." }
set ports [lassign $argv source target top]

if {![file readable $source]} { fail "cannot read $source" }
set channel [open $source r]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    fail "no module $top in $source"
}
lassign $header first last
set names [regexp -all -inline {[^\s,]+} [string range $text $first $last]]

foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} { fail "$top has no port $port" }
    set names [lreplace $names $at $at]
}
set text [string replace $text $first $last "\n    [join $names {, }]"]

# The ports become wires, so that the cells that drive them stay
foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
    if {[regsub $pattern $text {\1wire\2} text] != 1} {
        fail "no output declaration of $port in $top"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
