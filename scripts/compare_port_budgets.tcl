# Port budgets of the hand-off constraints against the project's
# Arguments: the largest difference allowed in ps, then pairs of logs of port_budgets.tcl,
# the project's constraints first and the hand-off's second.

# {group {setup hold}} and the warnings of one log
proc read_log {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set slacks {}
  set warnings {}
  foreach line [split $text \n] {
    if {[string match "port budget:*" $line]} {
      if {![regexp {^port budget: (.+), (\w+) mode, \S+: setup (\S+) ns, hold (\S+) ns$} $line -> label mode setup hold]
          || ![string is double -strict $setup] || ![string is double -strict $hold]} {
        error "$file: can't read '$line'"
      }
      dict set slacks "$label, $mode" [list $setup $hold]
    } elseif {[regexp {^\[(WARNING|ERROR) } $line]} {
      dict set warnings $line 1
    }
  }
  if {![dict size $slacks]} {
    error "$file holds no port budget"
  }
  return [list $slacks [dict keys $warnings]]
}

if {[catch {
  set limit [lindex $argv 0]
  set logs [lrange $argv 1 end]
  if {![string is double -strict $limit] || [llength $logs] == 0 || [llength $logs] % 2} {
    error "give the limit in ps and pairs of logs"
  }
  set failed 0
  set groups 0
  set largest 0.0
  puts [format "%-32s %10s %10s %8s %10s %10s %8s" "port group, mode" "setup" "hand-off" "ps" "hold" "hand-off" "ps"]
  foreach {project handoff} $logs {
    lassign [read_log $project] expected known
    lassign [read_log $handoff] found warnings
    if {[lsort [dict keys $expected]] ne [lsort [dict keys $found]]} {
      error "$handoff and $project hold different port groups"
    }
    foreach warning $warnings {
      if {$warning ni $known} {
        puts "only with the hand-off constraints: $warning"
        incr failed
      }
    }
    dict for {group pair} $expected {
      lassign $pair setup hold
      lassign [dict get $found $group] handoff_setup handoff_hold
      set setup_gap [expr {($handoff_setup - $setup) * 1000}]
      set hold_gap [expr {($handoff_hold - $hold) * 1000}]
      set gap [expr {max(abs($setup_gap), abs($hold_gap))}]
      set largest [expr {max($largest, $gap)}]
      set verdict ""
      if {$gap > $limit} {
        set verdict " over $limit ps"
        incr failed
      }
      puts [format "%-32s %10s %10s %+8.2f %10s %10s %+8.2f%s" $group $setup $handoff_setup $setup_gap \
        $hold $handoff_hold $hold_gap $verdict]
      incr groups
    }
  }
  puts [format "handoff sdc check: %d port groups, largest difference %.2f ps, limit %s ps" $groups $largest $limit]
} message]} {
  puts "handoff sdc check: could not run: $message"
  exit 1
}
if {$failed} {
  puts "handoff sdc check: FAILED, $failed findings"
  exit 1
}
puts "handoff sdc check: PASS"
