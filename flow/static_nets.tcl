# ==============================================================================
# static_nets.tcl    Drivers of the nets behind constant ports
# ==============================================================================

# Repair leaves the nets behind a port under case analysis alone, but sign-off
# holds them to the slew limit too. Along the buffers and inverters behind
# such a port, each driver of a long net takes an approved drive of its family
# of at least STATIC_NET_DRIVE.
source [file join [file dirname [info script]] cells.tcl]

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

set block [ord::get_db_block]
set drives [approved_drives]
set nets {}
foreach port $::env(STATIC_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 945 "static port $port is missing or drives nothing"
  }
  lappend nets [$bterm getNet]
}

set resized 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"
        || ![regexp {^(.*__(?:clk)?(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family drive]} {
      continue
    }
    set output [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend nets [$output getNet]
    if {[net_span [$output getNet]] > $::env(STATIC_NET_SPAN)} {
      set master [stronger_master $drives $family $drive $::env(STATIC_NET_DRIVE)]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr resized
      }
    }
  }
}
utl::info FLW 946 "$resized drivers of static mode nets resized"
