# ==============================================================================
# check_spares_cases.tcl    Broken copies of a layout for the spare check
# ==============================================================================

foreach lef $::env(CASES_LEFS) {
  read_lef $lef
}
read_def $::env(CASES_DEF)
set block [ord::get_db_block]
set out   $::env(CASES_DIR)

proc write_case {name} {
  write_def [file join $::out $name.def]
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 968 "no spare cell $name in $::env(CASES_DEF)"
  }
  return $inst
}

# A cell one site off its planned place
set inst [spare spare_g001_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 460}] $y
$inst setPlacementStatus FIRM
write_case moved_cell
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# A cell no longer fixed
$inst setPlacementStatus PLACED
write_case unfixed_cell
$inst setPlacementStatus FIRM

# An input taken off its tie onto a net of its own
set iterm [$inst findITerm B]
set tie_net [$iterm getNet]
$iterm disconnect
set loose [odb::dbNet_create $block case_loose_input]
$iterm connect $loose
write_case untied_input
$iterm disconnect
$iterm connect $tie_net
odb::dbNet_destroy $loose

# An output that drives an input of a working cell
set driver [spare spare_g002_inv_0]
set load {}
foreach candidate [$block getInsts] {
  if {[[$candidate getMaster] getName] eq "sky130_fd_sc_hd__inv_1" && ![string match spare_* [$candidate getName]]} {
    set load [$candidate findITerm A]
    break
  }
}
set old_net [$load getNet]
$load disconnect
set used [odb::dbNet_create $block case_spare_output]
[$driver findITerm Y] connect $used
$load connect $used
write_case loaded_output
$load disconnect
$load connect $old_net
[$driver findITerm Y] disconnect
odb::dbNet_destroy $used

# A whole group taken out
foreach inst [$block getInsts] {
  if {[string match spare_g003_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_case missing_group

utl::info FLW 969 "spare check cases written to $out"
