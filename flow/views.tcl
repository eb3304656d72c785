# ==============================================================================
# views.tcl    Abstract, netlist, constraints and timing views of the block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]

set name $::env(DESIGN_NAME)
set out  $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Constraints, with both corners loaded
# ------------------------------------------------------------------------------

proc copy_without_driving_cells {source_file copy_file} {
  set source [open $source_file]
  set copy [open $copy_file w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

if {$::env(VIEW_STEP) eq "abstract"} {
  load_design 6_final.odb 6_final.sdc
  read_modes

  # Mode func is the layout's at 10.0 ns, with scan_en free but for its
  # setup, so the timing models hold the scan paths' hold at the core clock
  # too. Mode shift leaves scan_en free, so its model has the setup arc.
  # The 75 MHz grade's copy differs only in the period and the crossing bound.
  set_mode shift
  write_sdc -no_timestamp [file join $out ${name}_shift.sdc]
  set ::slower_grade 1
  read_sdc -mode func_75 $::env(TIMING_SDC)
  set ::slower_grade 0
  set_mode func_75
  write_sdc -no_timestamp [file join $out ${name}_75.sdc]
  set_mode func
  write_sdc -no_timestamp [file join $out $name.sdc]

  # The driving cells name the slow library, and a timing model would count
  # them into every arc, so the views are written from copies without them.
  copy_without_driving_cells [file join $out $name.sdc] [file join $::env(RESULTS_DIR) 6_views.sdc]
  copy_without_driving_cells [file join $out ${name}_shift.sdc] [file join $::env(RESULTS_DIR) 6_views_shift.sdc]
}

# ------------------------------------------------------------------------------
# Netlist with supplies
# ------------------------------------------------------------------------------

# Taps and antenna diodes stay in for the chip's LVS. Fill cells hold no
# device and are left out.
if {$::env(VIEW_STEP) eq "abstract"} {
  set fill {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {__fill_\d+$} [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $fill [file join $out ${name}_powered.v]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The stock abstract covers the whole outline on every layer, the pins too,
# so the chip's router could reach neither the signal pins nor the met5
# straps. Its pins are kept and its obstructions are written afresh: every
# layer is covered except a spacing round each signal pin and, on met5, the
# tracks of the supply straps from edge to edge, where the chip's straps run.
# The block has no other met5 on those tracks, since fill stays off them and
# inside the core.
proc free_rects {area holes} {
  lassign $area x_min y_min x_max y_max
  set edges [list $x_min $x_max]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend edges [expr {max($x1, $x_min)}] [expr {min($x2, $x_max)}]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend covered [list [expr {max($y1, $y_min)}] [expr {min($y2, $y_max)}]]
      }
    }
    set bottom $y_min
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if {$y1 > $bottom} {
        lappend rects [list $left $bottom $right $y1]
      }
      set bottom [expr {max($bottom, $y2)}]
    }
    if {$bottom < $y_max} {
      lappend rects [list $left $bottom $right $y_max]
    }
  }
  return $rects
}

if {$::env(VIEW_STEP) eq "abstract"} {
  set stock [file join $::env(RESULTS_DIR) 6_abstract.lef]
  write_abstract_lef -bloat_occupied_layers $stock

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set area  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set holes [dict create]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        set hole [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                       [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        if {$supply && [$box getDX] > [$box getDY]} {
          lset hole 0 [$die xMin]
          lset hole 2 [$die xMax]
        } elseif {$supply} {
          lset hole 1 [$die yMin]
          lset hole 3 [$die yMax]
        }
        dict lappend holes [$layer getName] $hole
      }
    }
  }

  set channel [open $stock]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    utl::error FLW 981 "no obstructions in the stock abstract $stock"
  }
  set layers [regexp -all -inline {LAYER \S+} [string range $text $start end]]

  set lines [list "  OBS"]
  foreach {keyword layer} [join $layers] {
    lappend lines "    LAYER $layer ;"
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    foreach rect [free_rects $area $layer_holes] {
      lappend lines "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
    }
  }
  lappend lines "  END" "END $name" "" "END LIBRARY"

  set channel [open [file join $out $name.lef] w]
  puts -nonewline $channel [string range $text 0 $start]
  puts $channel [join $lines "\n"]
  close $channel
}

# ------------------------------------------------------------------------------
# Timing views, one corner to a session
# ------------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output.
# Mode shift gets models of its own, since its case values and its clock on
# the ring node give other arcs than mode func.
if {$::env(VIEW_STEP) eq "timing"} {
  set corner $::env(CORNERS)
  if {$::env(VIEW_MODE) eq "shift"} {
    set sdc 6_views_shift.sdc
    set model ${name}_shift_$corner
  } else {
    set sdc 6_views.sdc
    set model ${name}_$corner
  }
  load_design 6_final.odb $sdc
  read_spef [file join $out ${name}_$corner.spef]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name $model [file join $out $model.lib]
}
