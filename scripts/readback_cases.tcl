#!/usr/bin/env tclsh
# ==============================================================================
# readback_cases.tcl    Broken copies of the views for the read-back self-test
# ==============================================================================

proc fail {message} {
  puts "readback_cases: $message"
  exit 1
}

if {$argc != 6} {
  fail "usage: readback_cases.tcl LEF LIBERTY SHIFT_LIBERTY MODEL_TABLE POWERED_NETLIST FOLDER"
}
lassign $argv lef liberty shift_liberty model_table powered folder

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

# The setup arcs of one input 0.1 ns later
proc setup_shifted {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  set setup [string first "timing_type : setup_rising" $text $start]
  set end [string first "\n      timing()" $text $setup]
  set next_pin [string first "\n    pin(" $text $start]
  if {$start < 0 || $setup < 0 || ($next_pin >= 0 && $setup > $next_pin)} {
    fail "no setup arc of $pin in the Liberty"
  }
  if {$end < 0 || ($next_pin >= 0 && $end > $next_pin)} {
    set end $next_pin
  }
  set arc [string range $text $setup $end]
  set shifted [regsub -all {(-?\d+\.\d+)} $arc {[format %.5f [expr {\1 + 0.1}]]}]
  set shifted [subst -novariables -nobackslashes $shifted]
  return [string replace $text $setup $end $shifted]
}

set lef_text [read_file $lef]
set liberty_text [read_file $liberty]
set shift_text [read_file $shift_liberty]
set powered_text [read_file $powered]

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

write_case setup_shifted.lib [setup_shifted $liberty_text {pt1_in_data[7]}]

# One pin renamed, so that LEF and Liberty differ
write_case pin_renamed.lib [string map {{pin("cand_in_valid")} {pin("cand_in_ready")}} $liberty_text]

# ------------------------------------------------------------------------------
# Liberty of mode shift
# ------------------------------------------------------------------------------

write_case shift_setup_shifted.lib [setup_shifted $shift_text {scan_in[3]}]

# The group of a pin left out, which removes a scalar pin but only the
# timing of a bus bit, since the bus type still declares the bit
proc pin_removed {text pin} {
  set start [string first "    pin(\"$pin\")" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no pin $pin in the Liberty"
  }
  return [string replace $text $start [expr {$end + 6}] ""]
}
write_case shift_pin_missing.lib [pin_removed $shift_text ring_rst_n]
write_case shift_bit_untimed.lib [pin_removed $shift_text {scan_out[5]}]

# ------------------------------------------------------------------------------
# Timing table
# ------------------------------------------------------------------------------

write_case table_unparsed.txt "[read_file $model_table]cand_in_valid setup clk\n"

# ------------------------------------------------------------------------------
# Powered netlist
# ------------------------------------------------------------------------------

# The whole statement of the first instance of a master, from its line start
# through the semicolon
proc instance_statement {text master} {
  set start [string first "\n $master " $text]
  set end [string first ";\n" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no instance of $master in the powered netlist"
  }
  return [list [expr {$start + 1}] [expr {$end + 1}]]
}

# One flop's data pin moved to the next flop's data net
lassign [instance_statement $powered_text sky130_fd_sc_hd__sdfxtp_1] start end
set statement [string range $powered_text $start $end]
set next [string range $powered_text [expr {$end + 1}] end]
if {![regexp {\.D\(([^()]+)\)} $statement pin net] ||
    ![regexp {\n sky130_fd_sc_hd__sdfxtp_1 [^;]*?\.D\(([^()]+)\)} $next -> other]} {
  fail "no data pins of two flops in the powered netlist"
}
set moved [string map [list $pin ".D($other)"] $statement]
write_case powered_connection.v [string replace $powered_text $start $end $moved]

# A cell's bulk pin and an SRAM's supply on the other rail
lassign [instance_statement $powered_text sky130_fd_sc_hd__sdfxtp_1] start end
set statement [string map {.VNB(VSS) .VNB(VDD)} [string range $powered_text $start $end]]
write_case powered_cell_supply.v [string replace $powered_text $start $end $statement]

lassign [instance_statement $powered_text sky130_sram_2kbyte_1rw1r_32x512_8] start end
set statement [string map {.vccd1(VDD) .vccd1(VSS)} [string range $powered_text $start $end]]
write_case powered_sram_supply.v [string replace $powered_text $start $end $statement]

# One flop left out, and one tap added
lassign [instance_statement $powered_text sky130_fd_sc_hd__sdfxtp_1] start end
write_case powered_cell_missing.v [string replace $powered_text $start [expr {$end + 1}] ""]

set end [string last "\nendmodule" $powered_text]
set tap " sky130_fd_sc_hd__tapvpwrvgnd_1 extra_tap (.VGND(VSS),\n    .VPWR(VDD));"
write_case powered_cell_extra.v [string replace $powered_text $end $end "\n$tap\n"]

puts "readback_cases: 16 cases in $folder"
