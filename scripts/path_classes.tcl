# Worst setup paths of a layout stage, grouped by class, at ss
# A class is the register family (or port) where a path starts and the one where it ends.
# Each class gets its endpoint count, worst slack and, on its worst path, the logic depth, the
# wire delay and the wire length. IN_DB is the stage's database, SDC_FILE its constraints,
# PROPAGATED 1 after the clock tree, PATHS the number of endpoints read (default 20000) and
# CLASSES the number of classes printed (default 40). SPEF_FILE, if given, replaces the
# placement's wire estimate.
if {[catch {
  source flow/settings.tcl
  read_db $::env(IN_DB)
  read_liberty $slow_lib
  read_liberty $sram_lib
  # After the tree the port budgets count from the registers' mean clock arrival.
  set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
  if {$propagated} {
    set ::clock_tree_built 1
  }
  set stem /tmp/path_classes_[pid]
  read_stage_sdc $::env(SDC_FILE) $stem
  file delete $stem.stage.sdc
  source $rc_file
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]
  set class_count [expr {[info exists ::env(CLASSES)] ? $::env(CLASSES) : 40}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Register family of a pin: the instance name without its bit index and cell suffix,
  # or the port name without its index
  proc family {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      regsub {\[[0-9]+\]$} $name {} name
      return "port $name"
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    regsub {\$.*$} $instance {} instance
    regsub -all {\[[0-9]+\]} $instance {[]} instance
    regsub {^g_bank\[\]} $instance {g_bank[*]} instance
    return $instance
  }

  set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed paths"
  }
  set classes {}
  foreach path $paths {
    set slack [get_property $path slack]
    set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
    if {![dict exists $classes $key]} {
      # The worst path of the class: logic depth, wire delay and wire length
      set points [get_property $path points]
      set depth 0
      set wire_delay 0.0
      set wire_length 0.0
      set previous ""
      foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
          lassign $previous previous_pin previous_arrival
          set same_cell [expr {[get_cells -quiet -of_objects $pin] ne "" &&
            [get_full_name [get_cells -quiet -of_objects $pin]] eq [get_full_name [get_cells -quiet -of_objects $previous_pin]]}]
          if {$same_cell} {
            incr depth
          } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net ne "NULL"} {
              set box [$net getTermBBox]
              set wire_length [expr {$wire_length + ([$box dx] + [$box dy]) / double($dbu)}]
            }
          }
        }
        set previous [list $pin $arrival]
      }
      dict set classes $key [list 0 $slack $depth $wire_delay $wire_length [get_full_name [get_property $path endpoint]]]
    }
    set entry [dict get $classes $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    dict set classes $key $entry
  }

  puts [format "path classes: %d endpoints in %d classes, worst %.3f ns" [llength $paths] [dict size $classes] \
    [get_property [lindex $paths 0] slack]]
  puts [format "%-8s %6s %6s %8s %8s  %s" slack ends depth wire_ns wire_um class]
  set printed 0
  set rows {}
  dict for {key entry} $classes {
    lappend rows [list [lindex $entry 1] $key $entry]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack key entry
    lassign $entry count slack depth wire_delay wire_length endpoint
    puts [format "%8.3f %6d %6d %8.3f %8.0f  %s   (%s)" $slack $count $depth $wire_delay $wire_length $key $endpoint]
    if {[incr printed] >= $class_count} {
      break
    }
  }
} message]} {
  puts "path classes: could not run: $message"
  exit 1
}
exit 0
