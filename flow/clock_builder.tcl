# ==============================================================================
# clock_builder.tcl    Clock gates and flip-flops set for the tree builder
# ==============================================================================

source [file join [file dirname [info script]] stage_setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate moves to the centroid of the clock pins that it drives, so the
# builder's tree below it starts in the middle of its registers. Placement
# puts a gate by its enable logic, up to 900 um from some of them.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 957 "$moved clock gates placed at the centroid of their registers"

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# The scan chains were stitched by these places, and the builder's
# legalization would move registers aside. cts.tcl frees them again after the
# repair behind the tree.
set ::clock_tree_locked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?e?df[a-z]*_[0-9]+$} $master] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::clock_tree_locked $inst
  }
}
utl::info FLW 955 "[llength $::clock_tree_locked] flip-flops held in place through the clock tree stage"
