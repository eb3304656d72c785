# ==============================================================================
# rehearsal_slacks.tcl    Slack through each cell that a spare replaces
# ==============================================================================

foreach name {PATHS_DEF PATHS_LEFS PATHS_LIBS PATHS_SPEF PATHS_SDC PATHS_DELAY PATHS_EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR rehearsal-slacks: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(PATHS_DEF) $::env(PATHS_LEFS) $::env(PATHS_LIBS) $::env(PATHS_SPEF) \
                     $::env(PATHS_SDC) $::env(PATHS_EDITS)] {
  if {![file readable $path]} {
    puts "ERROR rehearsal-slacks: missing $path"
    exit 1
  }
}

foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Replaced cells
# ------------------------------------------------------------------------------

# Each spare output's new net and the first load that the list moves to it.
# That load's net is driven by the old cell before the change and by the
# spare after it.
set outputs [dict create]
set loads [dict create]
set channel [open $::env(PATHS_EDITS)]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+)/([^/\s]+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name old_name net_name]} {
    puts "ERROR rehearsal-slacks: unparsed line: $line"
    exit 1
  }
  if {[string match spare_g* $inst_name] && [string match eco_* $net_name] && ![dict exists $outputs $net_name]} {
    dict set outputs $net_name $inst_name
  } elseif {[string match eco_* $net_name] && ![dict exists $loads $net_name]} {
    dict set loads $net_name $inst_name/$pin_name
  }
}
close $channel

set mode [file rootname [file tail $::env(PATHS_SDC)]]
set check [expr {$::env(PATHS_DELAY) eq "max" ? "setup" : "hold"}]
dict for {net_name spare} $outputs {
  if {![dict exists $loads $net_name]} {
    puts "ERROR rehearsal-slacks: no load moves to $net_name"
    exit 1
  }
  lassign [split [dict get $loads $net_name] /] load_inst load_pin
  set iterm [[$block findInst $load_inst] findITerm $load_pin]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    puts "ERROR rehearsal-slacks: no driver of [dict get $loads $net_name]"
    exit 1
  }
  set path [lindex [find_timing_paths -through [get_pins $driver] -path_delay $::env(PATHS_DELAY) -sort_by_slack] 0]
  set slack [expr {$path eq "" ? "none" : [format %+.3f [get_property $path slack]]}]
  puts [format "  %-8s %-6s %-22s through %-26s %s" $mode $check $spare $driver $slack]
}
