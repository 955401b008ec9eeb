# Spare clusters on a grid over the core, for changes that are not known yet
# Sourced by the placement stage where spare_grid_cells is set. The clusters' gates and tie
# cells are placed and fixed on legal sites before global placement, so the placer works
# around them; spare_grid_flops adds flops to the clusters that lie among registers once the
# first global placement shows where the registers are.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Grid
# Rows run at spare_row_pitch from the middle of the south margin, which puts a row through
# the middle of every channel and of the north margin. Along a row the clusters stand
# spare_column_pitch apart from spare_column_phase east of the core's west edge, and every
# other row is shifted by half a pitch. A point inside a macro or its halo moves to the
# nearer side of it, beyond spare_grid_clearance, if that is within half a pitch and inside
# the core; otherwise it is dropped. A point within a quarter pitch (Manhattan) of a cluster
# already taken is dropped as well.
set core [$block getCoreArea]
set grid_x1 [expr {[$core xMin] / double($dbu)}]
set grid_y1 [expr {[$core yMin] / double($dbu)}]
set grid_x2 [expr {[$core xMax] / double($dbu)}]
set grid_y2 [expr {[$core yMax] / double($dbu)}]
set keepouts {}
set lowest_macro $grid_y2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    set lowest_macro [expr {min($lowest_macro, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}
proc keepout_at {x y} {
  upvar #0 keepouts keepouts
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return ""
}
set grid_points {}
set first_row_y [expr {($grid_y1 + $lowest_macro) / 2}]
for {set row 0} {$first_row_y + $row * $spare_row_pitch <= $grid_y2} {incr row} {
  set y [expr {$first_row_y + $row * $spare_row_pitch}]
  set x [expr {$grid_x1 + fmod($spare_column_phase + ($row % 2 ? $spare_column_pitch / 2 : 0), $spare_column_pitch)}]
  for {} {$x <= $grid_x2} {set x [expr {$x + $spare_column_pitch}]} {
    set point [list $x $y]
    set box [keepout_at $x $y]
    if {$box ne ""} {
      lassign $box x1 y1 x2 y2
      set point ""
      set best ""
      foreach side [list [expr {$x1 - $spare_grid_clearance}] [expr {$x2 + $spare_grid_clearance}]] {
        if {$side > $grid_x1 && $side < $grid_x2 && abs($side - $x) <= $spare_column_pitch / 2 &&
            ($best eq "" || abs($side - $x) < $best)} {
          set point [list $side $y]
          set best [expr {abs($side - $x)}]
        }
      }
      if {$point eq ""} {
        continue
      }
    }
    set near 0
    foreach taken $grid_points {
      if {abs([lindex $taken 0] - [lindex $point 0]) + abs([lindex $taken 1] - [lindex $point 1]) < $spare_column_pitch / 4} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend grid_points $point
    }
  }
}

# Sites
# Each row is a list of free spans in sites; fixed cells (taps, pin drivers) take theirs.
# A cell goes to the free place nearest its cluster's point, in the point's row or the rows
# next to it, and takes its sites out of the spans. The tie cell keeps one free site on
# either side, since a conb_1 that abuts some cells breaks npc.2.
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$row getOrient] $site_width]
}
array set row_used {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
proc free_place {x y width pad} {
  upvar #0 spare_rows spare_rows fixed_boxes fixed_boxes
  set best ""
  foreach row $spare_rows {
    lassign $row object rx1 ry1 rx2 orient step
    set row_centre [expr {$ry1 + 1360}]
    if {abs($row_centre - $y) > 8200} {
      continue
    }
    set busy {}
    if {[info exists fixed_boxes($ry1)]} {
      foreach span $fixed_boxes($ry1) {
        if {[lindex $span 1] > $x - 80000 && [lindex $span 0] < $x + 80000} {
          lappend busy $span
        }
      }
    }
    set start [expr {$rx1 + round(double($x - $width / 2 - $rx1) / $step) * $step}]
    for {set offset 0} {$offset < 60000} {incr offset $step} {
      foreach site_x [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        set cell_x1 [expr {$site_x - $pad * $step}]
        set cell_x2 [expr {$site_x + $width + $pad * $step}]
        if {$cell_x1 < $rx1 || $cell_x2 > $rx2} {
          continue
        }
        set clear 1
        foreach span $busy {
          if {$cell_x1 < [lindex $span 1] && $cell_x2 > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_centre - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $site_x $ry1 $orient]
        }
        break
      }
      if {$best ne "" && $offset > [lindex $best 0]} {
        break
      }
    }
  }
  return $best
}
proc take_place {inst place pad} {
  upvar #0 fixed_boxes fixed_boxes
  lassign $place cost x y orient
  set width [[$inst getMaster] getWidth]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set step 460
  lappend fixed_boxes($y) [list [expr {$x - $pad * $step}] [expr {$x + $width + $pad * $step}]]
}

# Clusters
# Every input of a gate is tied low and every output stays open. The cells are put down
# from the widest, nearest the point first.
set tie_master [$db findMaster $spare_tie_cell]
set gate_masters {}
foreach {name count} $spare_grid_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare grid: no master $name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend gate_masters $master
  }
}
set gate_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $gate_masters]
set spare_grid_gates {}
set spare_grid_ties {}
set spare_grid_clusters {}
set cluster 0
foreach point $grid_points {
  lassign $point px py
  set x [expr {round($px * $dbu)}]
  set y [expr {round($py * $dbu)}]
  set group c$cluster
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_0]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_0_lo]
  [$tie findITerm LO] connect $tie_net
  set place [free_place $x $y [$tie_master getWidth] 1]
  if {$place eq ""} {
    error "spare grid: no site for $group's tie near ([format %.1f $px], [format %.1f $py])"
  }
  take_place $tie $place 1
  lappend spare_grid_ties $tie
  set index 0
  foreach master $gate_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    incr index
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    set place [free_place $x $y [$master getWidth] 0]
    if {$place eq ""} {
      error "spare grid: no site for [$inst getName] near ([format %.1f $px], [format %.1f $py])"
    }
    take_place $inst $place 0
    lappend spare_grid_gates $inst
  }
  lappend spare_grid_clusters [list $group $x $y $tie_net $index]
  incr cluster
}
set area 0.0
foreach inst [concat $spare_grid_gates $spare_grid_ties] {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
puts [format "spare grid: %d clusters, %d gates and %d ties, %.0f um2, rows %.1f um apart, clusters %.1f um apart" \
  [llength $spare_grid_clusters] [llength $spare_grid_gates] [llength $spare_grid_ties] $area \
  $spare_row_pitch $spare_column_pitch]
global_connect
set_dont_touch [lmap inst [concat $spare_grid_gates $spare_grid_ties] {sta::db_to_sta_inst $inst}]

# Flops
# After the first global placement, a cluster with at least spare_flop_registers register
# clock pins on the clock's own net (registers that no clock gate drives) within
# spare_flop_radius gets the flops of spare_grid_flops, clocked from that net, so that the
# clock tree puts them on the leaves of those registers. The cluster nearest the middle of
# the fabric's registers gets them on spare_fabric_clock instead. Their inputs are tied
# like the gates', they stay out of the scan chains, which are stitched before, and the
# final legalization finds their sites beside the cluster.
proc spare_grid_flops {} {
  global block db dbu spare_grid_clusters spare_grid_flops spare_clock spare_fabric_clock \
    spare_flop_registers spare_flop_radius fabric_modules
  set clock_net [[$block findBTerm $spare_clock] getNet]
  set fabric_net [[$block findBTerm $spare_fabric_clock] getNet]
  set registers {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
        ![regexp {dlclkp} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$fabric_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set fabric_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set fabric_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set fabric_cluster ""
  foreach cluster $spare_grid_clusters {
    lassign $cluster group x y
    set distance [expr {abs($x - $fabric_x) + abs($y - $fabric_y)}]
    if {$fabric_cluster eq "" || $distance < $fabric_distance} {
      set fabric_cluster $group
      set fabric_distance $distance
    }
  }
  set radius [expr {round($spare_flop_radius * $dbu)}]
  set flops {}
  set with_flops 0
  foreach cluster $spare_grid_clusters {
    lassign $cluster group x y tie_net index
    set near 0
    foreach register $registers {
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $radius} {
        incr near
      }
    }
    if {$group eq $fabric_cluster} {
      set net $fabric_net
    } elseif {$near >= $spare_flop_registers} {
      set net $clock_net
    } else {
      continue
    }
    incr with_flops
    foreach {name count} $spare_grid_flops {
      set master [$db findMaster $name]
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        incr index
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + 2720 * (1 + $i)}]
        $inst setPlacementStatus PLACED
        lappend flops $inst
      }
    }
    puts [format "spare grid: %s at (%.1f, %.1f) has flops on %s, %d registers within %.0f um" $group \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] $near $spare_flop_radius]
  }
  global_connect
  puts "spare grid: [llength $flops] flops in $with_flops clusters"
}
