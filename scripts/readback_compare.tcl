#!/usr/bin/env tclsh
# ==============================================================================
# readback_compare.tcl    Model port timing against the block's own
# ==============================================================================

proc fail {message} {
  puts "FAIL views-readback: $message"
  exit 1
}

if {$argc != 6} {
  fail "usage: readback_compare.tcl MODE CORNER TOLERANCE_PS MODEL_TABLE BLOCK_TABLE SKIPPED_PORTS"
}
lassign $argv mode corner tolerance model_table block_table skipped
if {![string is double -strict $tolerance]} {
  fail "tolerance $tolerance is no number"
}

# Lines of PIN KIND CLOCK VALUE, with none where no path was found
proc read_table {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set times [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4
        || [lindex $line 1] ni {setup hold late early}
        || !([string is double -strict [lindex $line 3]] || [lindex $line 3] eq "none")} {
      close $channel
      fail "unparsed line in $path: $line"
    }
    lassign $line pin kind clock value
    dict set times [list $pin $kind] [list $clock $value]
  }
  close $channel
  if {[dict size $times] == 0} {
    fail "no timing in $path"
  }
  return $times
}

set model [read_table $model_table]
set block [read_table $block_table]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set problems {}
set worst [dict create]
set compared 0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $model] [dict keys $block]]]] {
  lassign $key pin kind
  if {$pin in $skipped} {
    continue
  }
  if {![dict exists $model $key] || ![dict exists $block $key]} {
    lappend problems [list Inf "$pin $kind is in one table only"]
    continue
  }
  lassign [dict get $model $key] model_clock model_value
  lassign [dict get $block $key] block_clock block_value
  if {$model_clock ne $block_clock} {
    lappend problems [list Inf "$pin $kind on $model_clock in the model and $block_clock in the block"]
    continue
  }
  if {$model_value eq "none" || $block_value eq "none"} {
    if {$model_value ne $block_value} {
      lappend problems [list Inf "$pin $kind is $model_value in the model and $block_value in the block"]
    }
    continue
  }
  set difference [expr {1000.0 * ($model_value - $block_value)}]
  incr compared
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $pin]
  }
  if {abs($difference) > $tolerance} {
    lappend problems [list [expr {abs($difference)}] [format "%s %s differs by %+.1f ps (model %.4f, block %.4f ns)" \
                        $pin $kind $difference $model_value $block_value]]
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "%-6s %-7s %-6s %10s   %s" mode corner kind "worst, ps" pin]
foreach kind {setup hold late early} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference pin
    puts [format "%-6s %-7s %-6s %+10.1f   %s" $mode $corner $kind $difference $pin]
  }
}
if {[llength $skipped] > 0} {
  puts "not compared in mode $mode: $skipped"
}
# Unmatched ports first, then the largest difference
if {[llength $problems] > 0} {
  set problems [lmap problem [lsort -real -decreasing -index 0 $problems] {lindex $problem 1}]
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  fail "mode $mode, $corner corner, [llength $problems] port times beyond $tolerance ps or unmatched, largest: [lindex $problems 0]"
}
if {$compared == 0} {
  fail "mode $mode, $corner corner, no port time compared"
}
puts "PASS views-readback: mode $mode, $corner corner, $compared port times within $tolerance ps of the block's"
