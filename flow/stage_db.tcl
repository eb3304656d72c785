# ==============================================================================
# stage_db.tcl    Stage database from the previous stage's DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# Routing layers and their capacity
source $::env(FASTROUTE_TCL)

# Cells that later steps add join the supplies through these rules, which DEF
# does not keep either.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

# DEF keeps no dont-touch marks. The net between the two stages of a
# synchronizer must stay one short wire, so repair may not buffer it.
set held 0
foreach net [$block getNets] {
  if {[string match *stage1 [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 942 "$held synchronizer nets kept from repair"

# The SRAM channel buffers are kept from repair: in run S3 timing repair
# took out 83 of the 440, and the worst SRAM input slew came to 0.493 ns
# against the own check's 0.5 ns.
set channels 0
foreach inst [$block getInsts] {
  if {[string match channel_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr channels
  }
}
utl::info FLW 947 "$channels SRAM channel buffers kept from repair"

# The spare cells and their tie nets are kept from repair as well.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 948 "$spares spare cells kept from repair"

# A net and an instance of one name stop netlist readers, so such a net takes
# a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net$suffix
  incr renamed
}
utl::info FLW 944 "$renamed nets renamed apart from instances"

write_db $::env(STAGE_DB)
