# ==============================================================================
# check_floorplan_cases.tcl    Broken copies of a placed layout
# ==============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   $::env(SELFTEST_DIR)

proc write_case {name expect} {
  write_def [file join $::out $name.def]
  set channel [open [file join $::out $name.expect] w]
  puts $channel $expect
  close $channel
}

proc first_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc pin_box {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return $box
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# North SRAM of lane 0 turned to R0
set sram [first_inst {g_lane*0*u_way0*}]
$sram setPlacementStatus PLACED
$sram setOrient R0
write_case sram_orientation macros
$sram setOrient MX
$sram setPlacementStatus FIRM

# pt0_in_valid moved to the east edge
set bterm [$block findBTerm pt0_in_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [pin_box pt0_in_valid]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
write_case pin_side pin-sides
odb::dbBox_destroy [pin_box pt0_in_valid]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

# pt1_in_data[0] and pt1_in_data[1] swapped
set a [pin_box {pt1_in_data[0]}]
set b [pin_box {pt1_in_data[1]}]
set pin_a [lindex [[$block findBTerm {pt1_in_data[0]}] getBPins] 0]
set pin_b [lindex [[$block findBTerm {pt1_in_data[1]}] getBPins] 0]
set shape_a [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]]
set shape_b [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
odb::dbBox_destroy $a
odb::dbBox_destroy $b
odb::dbBox_create $pin_a $layer {*}$shape_b
odb::dbBox_create $pin_b $layer {*}$shape_a
write_case pin_order pin-order
odb::dbBox_destroy [pin_box {pt1_in_data[0]}]
odb::dbBox_destroy [pin_box {pt1_in_data[1]}]
odb::dbBox_create $pin_a $layer {*}$shape_a
odb::dbBox_create $pin_b $layer {*}$shape_b

# clk on met5
set box [pin_box clk]
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $clk_pin [$tech findLayer met5] {*}$shape
write_case pin_layer layers
odb::dbBox_destroy [pin_box clk]
odb::dbBox_create $clk_pin $clk_layer {*}$shape

# A flip-flop moved into the gap east of SRAM column 1
set flop [first_inst {*stage2*}]
lassign [$flop getLocation] x y
set column [[first_inst {g_lane*1*u_way1*}] getBBox]
$flop setLocation [expr {[$column xMax] + 30 * $dbu}] [expr {[$column yMin] + 100 * $dbu}]
write_case keep_out keep-outs
$flop setLocation $x $y

# The register of pt0_out_data[29] moved to the middle of the street, where
# the placer had left it before the output bands
set net [[$block findBTerm {pt0_out_data[29]}] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] isSequential]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
lassign [$driver getLocation] x y
$driver setLocation [expr {1420 * $dbu}] [expr {1360 * $dbu}]
write_case output_register output-registers
$driver setLocation $x $y

# One chain cut, a flop feeding itself again
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set link [$inst findITerm SCD]
    break
  }
}
set scan_net [$link getNet]
$link disconnect
$link connect [[[$link getInst] findITerm Q] getNet]
write_case chain_cut chains
$link disconnect
$link connect $scan_net

# The last flop of chain 0 named as a synchronizer's first stage
set net [[$block findBTerm {scan_out[0]}] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {[$driver findITerm SCD] ne "NULL"} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set name [$driver getName]
$driver rename "u_ring.u_fake_sync.stage1"
write_case chain_end chains
$driver rename $name

# A signal net wired on met5, in place of its own wires on a routed layout
set net [[$block findBTerm {pt0_in_data[0]}] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer met5] ROUTED
$encoder addPoint [expr {100 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {200 * $dbu}] [expr {100 * $dbu}]
$encoder end
write_case wire_layer layers
odb::dbWire_destroy $wire

# A layout that is not there
set channel [open [file join $out missing_layout.expect] w]
puts $channel inputs
close $channel

# The trial outline: rows over a core of 3935.76 x 1610.24 um, last because
# the layout's own rows are gone after it
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set trial_x0 [expr {round(40.02 * $dbu)}]
set trial_y0 [expr {round(46.24 * $dbu)}]
for {set index 0} {$index < 592} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $site $trial_x0 [expr {$trial_y0 + $index * $row_height}] \
    $orient HORIZONTAL 8556 $site_width
}
$block setDieArea [odb::new_Rect 0 0 [expr {4020 * $dbu}] [expr {1700 * $dbu}]]
write_case trial_outline core-size
