# ==============================================================================
# checks_cases.tcl    Broken copies of a layout for the own checks
# ==============================================================================

foreach lef $::env(CASES_LEFS) {
  read_lef $lef
}
read_def $::env(CASES_DEF)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(CASES_DIR)

proc write_case {name} {
  write_def [file join $::out $name.def]
}

# ------------------------------------------------------------------------------
# Scan link cut
# ------------------------------------------------------------------------------

# The scan input of a flop halfway down the instance list is left open
set flops {}
foreach inst [$block getInsts] {
  set link [$inst findITerm SCD]
  if {$link ne "NULL" && [$link getNet] ne "NULL"} {
    lappend flops $inst
  }
}
set cut [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD]
set cut_net [$cut getNet]
$cut disconnect
write_case scan_cut
$cut connect $cut_net
puts "scan_cut: [[$cut getInst] getName] SCD left open"

# ------------------------------------------------------------------------------
# Clock gates bypassed
# ------------------------------------------------------------------------------

# Every flop behind a gate of the point lanes moves to the gate's own clock
set moved {}
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || ![string match g_lane* [$gate getName]] || [$output getNet] eq "NULL"} {
    continue
  }
  set free [[$gate findITerm CLK] getNet]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend moved [list $iterm [$iterm getNet]]
      $iterm disconnect
      $iterm connect $free
    }
  }
}
write_case gates_bypassed
foreach entry $moved {
  lassign $entry iterm net
  $iterm disconnect
  $iterm connect $net
}
puts "gates_bypassed: [llength $moved] clock pins moved"

# A flop clocked through an AND gate, which the walk cannot judge
set flop [lindex $flops 0]
set clock [$flop findITerm CLK]
set clock_net [$clock getNet]
set and_gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] stray_clock_and]
set and_net [odb::dbNet_create $block stray_clock_and_out]
[$and_gate findITerm A] connect $clock_net
[$and_gate findITerm B] connect $clock_net
[$and_gate findITerm X] connect $and_net
$clock disconnect
$clock connect $and_net
write_case clock_through_and
$clock disconnect
$clock connect $clock_net
odb::dbInst_destroy $and_gate
odb::dbNet_destroy $and_net
puts "clock_through_and: [$flop getName] clocked through an and2"

# ------------------------------------------------------------------------------
# Weak driver at an SRAM input
# ------------------------------------------------------------------------------

# The driver of the first SRAM data input takes the weakest buffer, on the
# same wires, so the extracted parasitics still fit.
set weak [$db findMaster sky130_fd_sc_hd__buf_1]
set driver ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match din0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match *__buf_* [[[$other getInst] getMaster] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne ""} {
      break
    }
  }
  if {$driver ne ""} {
    break
  }
}
set strong [$driver getMaster]
$driver swapMaster $weak
write_case sram_weak_driver
$driver swapMaster $strong
puts "sram_weak_driver: [$driver getName] ([$strong getName]) driven by buf_1"

# ------------------------------------------------------------------------------
# Hold buffers over the limit
# ------------------------------------------------------------------------------

# Unconnected buffers named as hold repair names them, worth 9% of the cell
# area before they are added (8.3% after)
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
      && ![regexp {__(decap|fill|tap)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil(0.09 * $cell_area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"
}
write_case hold_over
puts "hold_over: $count buffers added"
