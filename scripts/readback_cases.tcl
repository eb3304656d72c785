#!/usr/bin/env tclsh
# ==============================================================================
# readback_cases.tcl    Broken copies of the views for the read-back self-test
# ==============================================================================

proc fail {message} {
  puts "readback_cases: $message"
  exit 1
}

if {$argc != 4} {
  fail "usage: readback_cases.tcl LEF LIBERTY MODEL_TABLE FOLDER"
}
lassign $argv lef liberty model_table folder

proc read_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_case {name text} {
  set channel [open [file join $::folder $name] w]
  puts -nonewline $channel $text
  close $channel
}

# The text of PIN name through END name
proc pin_section {text name} {
  set start [string first "\n  PIN $name\n" $text]
  set end [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no pin $name in the LEF"
  }
  return [list [expr {$start + 1}] [expr {$end + [string length "\n  END $name"]}]]
}

set lef_text [read_file $lef]
set liberty_text [read_file $liberty]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# One west pin moved 10 um south
lassign [pin_section $lef_text {pt0_in_data[5]}] start end
set pin [string range $lef_text $start $end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+;} $pin rect x1 y1 x2 y2]} {
  fail "no shape of pt0_in_data\[5\]"
}
set moved [format "RECT %.3f %.3f %.3f %.3f ;" $x1 [expr {$y1 - 10}] $x2 [expr {$y2 - 10}]]
set pin [string map [list $rect $moved] $pin]
write_case pin_moved.lef [string replace $lef_text $start $end $pin]

# The ground pin left out
lassign [pin_section $lef_text VSS] start end
write_case ground_missing.lef [string replace $lef_text $start [expr {$end + 1}] ""]

# An outline 10 um wider
if {![regexp {SIZE (\S+) BY (\S+) ;} $lef_text size width height]} {
  fail "no size in the LEF"
}
write_case outline.lef [string map [list $size "SIZE [expr {$width + 10}] BY $height ;"] $lef_text]

# No obstruction on met5, where only the supply straps may lie open
set start [string first "\n  OBS\n" $lef_text]
set met5 [string first "    LAYER met5 ;\n" $lef_text $start]
set end [string first "\n  END\n" $lef_text $met5]
if {$start < 0 || $met5 < 0 || $end < 0} {
  fail "no met5 obstructions in the LEF"
}
write_case met5_open.lef [string replace $lef_text $met5 $end ""]

# A line that the reader does not know
set line_end [string first "\n" $lef_text [string first "\n  PIN clk\n" $lef_text]+1]
write_case unparsed.lef [string replace $lef_text $line_end $line_end "\n    SOMETHING ELSE ;\n"]

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The setup arcs of one input 0.1 ns later
set start [string first {pin("pt1_in_data[7]")} $liberty_text]
set setup [string first "timing_type : setup_rising" $liberty_text $start]
set end [string first "\n      timing()" $liberty_text $setup]
set next_pin [string first "\n    pin(" $liberty_text $start]
if {$start < 0 || $setup < 0 || ($next_pin >= 0 && $setup > $next_pin)} {
  fail "no setup arc of pt1_in_data\[7\] in the Liberty"
}
if {$end < 0 || ($next_pin >= 0 && $end > $next_pin)} {
  set end $next_pin
}
set arc [string range $liberty_text $setup $end]
set shifted [regsub -all {(-?\d+\.\d+)} $arc {[format %.5f [expr {\1 + 0.1}]]}]
set shifted [subst -novariables -nobackslashes $shifted]
write_case setup_shifted.lib [string replace $liberty_text $setup $end $shifted]

# One pin renamed, so that LEF and Liberty differ
write_case pin_renamed.lib [string map {{pin("cand_in_valid")} {pin("cand_in_ready")}} $liberty_text]

# ------------------------------------------------------------------------------
# Timing table
# ------------------------------------------------------------------------------

write_case table_unparsed.txt "[read_file $model_table]cand_in_valid setup clk\n"

puts "readback_cases: 8 cases in $folder"
