# ==============================================================================
# scan_stitch.tcl    Scan chains by location and the scan enable tree
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chains      $::env(SCAN_CHAINS)
set column      [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set leaf_size   24
set branch_size 12
set leaf_buffer   [$db findMaster sky130_fd_sc_hd__buf_4]
set branch_buffer [$db findMaster sky130_fd_sc_hd__buf_8]

proc output_net {block inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set iterm [$inst findITerm Q]
  set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
  $iterm connect $net
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The second stage of a synchronizer, through any buffers that repair put
# between the stages
proc second_stage {block inst} {
  set net [output_net $block $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2* [$load getName]]} {
        return $load
      }
      if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$load getMaster] getName]]} {
        set next [[$load findITerm X] getNet]
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net $next
  }
  return NULL
}

# A synchronizer's inner net is kept from repair, and the database refuses a
# new pin on such a net, so the flag is lifted for the connection alone
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc add_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  # A net may not share its name with a cell in a Verilog netlist
  set net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc centre {block insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ------------------------------------------------------------------------------
# Scan flops and synchronizer pairs
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 931 "[llength $flops] scan flops for $chains chains"
}

# A synchronizer's first stage goes straight before its second stage, so it
# feeds no other flop and never ends a chain.
set paired [dict create]
set units {}
foreach inst $flops {
  if {![string match *stage1* [$inst getName]]} {
    continue
  }
  set second [second_stage $block $inst]
  if {$second eq "NULL"} {
    set loads {}
    foreach iterm [[output_net $block $inst] getITerms] {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    utl::error FLW 932 "first stage [$inst getName] drives no second stage (loads: $loads)"
  }
  dict set paired $inst 1
  dict set paired $second 1
  lappend units [list $inst $second]
}
foreach inst $flops {
  if {![dict exists $paired $inst]} {
    lappend units [list $inst]
  }
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

# Global placement leaves some flops where no row is, and legalising them
# later would move them out of their column. They are legalised first.
detailed_placement

# Bands from north to south with equal flop counts, then columns from west to
# east, walked up and down in turn to keep the links short.
set placed {}
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  lappend placed [list $x $y $unit]
}
set placed [lsort -integer -decreasing -index 1 $placed]

set total [llength $flops]
set count 0
set bands [lrepeat $chains {}]
foreach entry $placed {
  set chain [expr {min($chains - 1, $count * $chains / $total)}]
  lset bands $chain [concat [lindex $bands $chain] [list $entry]]
  incr count [llength [lindex $entry 2]]
}

set orders {}
foreach band $bands {
  set keyed {}
  foreach entry $band {
    lassign $entry x y unit
    set col [expr {($x - [$core xMin]) / $column}]
    set walk [expr {$col % 2 == 0 ? $y : -$y}]
    lappend keyed [list $col $walk $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $entry 2]
  }
  lappend orders $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set chain 0
foreach order $orders {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  # Every port that switches gets a buffer of its own.
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  lassign [add_buffer $block $leaf_buffer "scan_in_buffer_$chain" [$box xMin] [$box yMin] $port_net] buffer previous
  foreach inst $order {
    set pin [$inst findITerm SCD]
    connect_held $pin $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low. Walk back from the port through its buffers
  # to the tie, and hang the last flop there instead.
  set sink $scan_out
  set net [$scan_out getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_pins $inst INPUT]
    set outputs [signal_pins $inst OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set sink [lindex $inputs 0]
    set net [$sink getNet]
  }
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 934 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie"
    }
    $sink disconnect
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      set used 0
      foreach iterm [signal_pins $tie OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  connect_held $sink $previous

  utl::info FLW 935 "chain $chain: [llength $order] flops"
  incr chain
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Leaves of 24 enables in chain order, branches of 12 leaves, and one root
# buffer for each chain, fed behind the scan_en port's own buffer. Timing
# repair in placement may put an inverter there instead, whose output is
# the inverse of the enable, so the tree then hangs on the port's net.
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  utl::error FLW 937 "port scan_en is missing or drives nothing"
}
set root_net [$scan_en getNet]
set loads [$root_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  set outputs [signal_pins $port_buffer OUTPUT]
  set cell [lindex [get_lib_cells -quiet */[[$port_buffer getMaster] getName]] 0]
  if {$cell ne "" && [get_property $cell is_buffer]
      && [llength [signal_pins $port_buffer INPUT]] == 1 && [llength $outputs] == 1} {
    set root_net [[lindex $outputs 0] getNet]
  }
}

set chain 0
set buffers 0
foreach order $orders {
  lassign [centre $block $order] x y
  lassign [add_buffer $block $branch_buffer "scan_enable_$chain" $x $y $root_net] root root_out
  incr buffers

  set leaves {}
  for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
    lappend leaves [lrange $order $first [expr {$first + $leaf_size - 1}]]
  }
  for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
    set group [lrange $leaves $first [expr {$first + $branch_size - 1}]]
    set branch_index [expr {$first / $branch_size}]
    lassign [centre $block [concat {*}$group]] x y
    lassign [add_buffer $block $branch_buffer "scan_enable_${chain}_$branch_index" $x $y $root_out] branch branch_out
    incr buffers
    set leaf_index 0
    foreach leaf $group {
      lassign [centre $block $leaf] x y
      lassign [add_buffer $block $leaf_buffer "scan_enable_${chain}_${branch_index}_$leaf_index" $x $y $branch_out] buffer leaf_out
      incr buffers
      foreach inst $leaf {
        [$inst findITerm SCE] connect $leaf_out
      }
      incr leaf_index
    }
  }
  incr chain
}
utl::info FLW 936 "scan enable tree of $buffers buffers"
