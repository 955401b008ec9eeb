# Scan chains by location, and the scan enable buffer tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_trace.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {pix_clk hclk}} {
      error "[$inst getName] is clocked from '$port'"
    }
    set clock_of($inst) $port
    lappend flops $inst
  }
}

# Synchronizer first stages
# A flop whose data comes from the other clock, or the first flop of a
# synchronizer wrapper, must not end a chain, since its output would then
# reach a port without the second stage.
proc data_clock {inst} {
  upvar #0 clock_of clock_of
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists clock_of($driver)]} {
      return $clock_of($driver)
    }
  }
  return ""
}
foreach inst $flops {
  set source [data_clock $inst]
  set first_stage($inst) [expr {[regexp {\.stage1(\\|\[|\$|$)} [$inst getName]] ||
    ($source ne "" && $source ne $clock_of($inst))}]
}

# Order by location
# Flops are walked column by column, up one column and down the next, and
# the walk is cut into chains of equal length, so each chain covers one
# compact area.
set core_x1 [[$block getCoreArea] xMin]
set column_width [expr {round($chain_column_width * $dbu)}]
proc walk_key {inst} {
  upvar #0 core_x1 core_x1 column_width column_width
  set box [$inst getBBox]
  set column [expr {([$box xMin] - $core_x1) / $column_width}]
  set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
  return [list $column $y]
}
foreach clock {pix_clk hclk} {
  set keyed {}
  foreach inst $flops {
    if {$clock_of($inst) eq $clock} {
      lappend keyed [list {*}[walk_key $inst] $inst]
    }
  }
  set walk($clock) {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk($clock) [lindex $entry 2]
  }
}
set chains {}
set count [llength $walk(pix_clk)]
for {set k 0} {$k < $pixel_chains} {incr k} {
  set first [expr {$k * $count / $pixel_chains}]
  set last [expr {($k + 1) * $count / $pixel_chains - 1}]
  lappend chains [lrange $walk(pix_clk) $first $last]
}
lappend chains $walk(hclk)

# Chain ends
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && $first_stage([lindex $chain $index])} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $k holds only synchronizer first stages"
  }
  set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  lset chains $k $chain
}

# Stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set net [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The RTL ties each scan output low; that tie is dropped once unused.
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {([$other isOutputSignal] || [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
  set last [lindex $chain end]
  puts [format "scan chain %d: %d flops on %s, from scan_in\[%d\] to scan_out\[%d\], last %s" $k \
    [llength $chain] $clock_of($last) $k $k [$last getName]]
}

# Scan enable tree
# The enable reaches every flop and clock gate, and placement left it
# unbuffered. The loads are split into clusters by location, each driven by
# a buffer at its centre, level by level until the port drives only a few.
unset_dont_touch [get_nets scan_en]
proc clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [clusters [lrange $sorted $half end] $size]]
}
set enable_net [port_net scan_en]
set enable_buffers {}
set level 0
while {1} {
  set points {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] <= $scan_enable_fanout} {
    break
  }
  incr level
  set buffers 0
  foreach cluster [clusters $points $scan_enable_fanout] {
    set pins [lmap point $cluster {sta::db_to_sta_pin [lindex $point 0]}]
    set x [expr {([tcl::mathfunc::min {*}[lmap point $cluster {lindex $point 1}]] +
      [tcl::mathfunc::max {*}[lmap point $cluster {lindex $point 1}]]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}[lmap point $cluster {lindex $point 2}]] +
      [tcl::mathfunc::max {*}[lmap point $cluster {lindex $point 2}]]) / 2.0 / $dbu}]
    lappend enable_buffers [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
      -location [list $x $y] -buffer_name scan_en_l${level} -net_name scan_en_l${level}]
    incr buffers
  }
  puts "scan enable: level $level, $buffers buffers"
}
puts "scan enable: the port drives [llength $points] loads"
set_dont_touch $enable_buffers
