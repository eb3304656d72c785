# ==============================================================================
# def_splice.tcl    Routed nets of one DEF spliced into another
# ==============================================================================

# Arguments: the DEF to patch, the DEF with the new wiring, the list of nets
# and the output. Each listed net's entry in the NETS section is replaced.
lassign $argv base_def routed_def nets_file out_def

proc net_entries {path names} {
  set entries [dict create]
  set channel [open $path]
  set inside 0
  set current ""
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
      set inside 1
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {!$inside} {
      continue
    }
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $names $name]} {
      set current $name
      set text {}
    }
    if {$current ne ""} {
      lappend text $line
      if {[string match "*;" [string trimright $line]]} {
        dict set entries $current [join $text "\n"]
        set current ""
      }
    }
  }
  close $channel
  return $entries
}

set names [dict create]
set channel [open $nets_file]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set names $name 1
}
close $channel

set routed [net_entries $routed_def $names]
if {[dict size $routed] != [dict size $names]} {
  puts stderr "def_splice: [expr {[dict size $names] - [dict size $routed]}] listed nets missing from $routed_def"
  exit 1
}

set input [open $base_def]
set output [open $out_def w]
set inside 0
set skipping 0
set replaced 0
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set inside 1
  } elseif {$line eq "END NETS"} {
    set inside 0
  }
  if {$inside && !$skipping && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $routed $name]} {
    puts $output [dict get $routed $name]
    incr replaced
    set skipping 1
  }
  if {$skipping} {
    if {[string match "*;" [string trimright $line]]} {
      set skipping 0
    }
    continue
  }
  puts $output $line
}
close $input
close $output
if {$replaced != [dict size $routed]} {
  puts stderr "def_splice: $replaced of [dict size $routed] nets replaced in $base_def"
  exit 1
}
puts "def_splice: $replaced nets spliced into [file tail $out_def]"
