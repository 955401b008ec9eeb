# Spare cells beside the units that the channel protection ECO changes
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie_cell]
set clock_net [[$block findBTerm $spare_clock] getNet]
set spare_gates {}
set spare_flops {}
set spare_ties {}

foreach {group unit} $spare_units {

  # Centre of the unit
  # The median of the unit's placed cells, so a few far cells do not pull it away.
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[info exists cell_module($inst)] && $cell_module($inst) eq $unit} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: unit $unit has no cells"
  }
  set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

  # Mix
  # The gates' kinds are taken in turn, so every part of the group holds
  # each kind. The flops go together in the middle rows, where the register
  # bits share their write enable, reset and clock.
  set remaining [dict create {*}$spare_cells($group)]
  foreach name [dict keys $remaining] {
    if {[$db findMaster $name] eq "NULL"} {
      error "spares: no master $name"
    }
  }
  set gates {}
  set flops {}
  while {[dict size $remaining] > 0} {
    foreach name [dict keys $remaining] {
      if {[[$db findMaster $name] isSequential]} {
        lappend flops $name
      } else {
        lappend gates $name
      }
      dict incr remaining $name -1
      if {[dict get $remaining $name] == 0} {
        dict unset remaining $name
      }
    }
  }
  set half [expr {[llength $gates] / 2}]
  set masters [concat [lrange $gates 0 [expr {$half - 1}]] $flops [lrange $gates $half end]]

  # Cells and ties
  # Every input but the clock is tied low and every output stays open. Each
  # run of spare_cells_per_tie cells shares one tie cell in its middle. The
  # clock pins go on the clock's net, so the tree puts the flops on its
  # leaves and the ECO that uses them leaves the tree as it is.
  set members {}
  set cells 0
  set ties 0
  for {set first 0} {$first < [llength $masters]} {incr first $spare_cells_per_tie} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
    set tie_net [odb::dbNet_create $block [$tie getName]_lo]
    [$tie findITerm LO] connect $tie_net
    lappend spare_ties $tie
    incr ties
    set run {}
    foreach name [lrange $masters $first [expr {$first + $spare_cells_per_tie - 1}]] {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${group}_$cells]
      incr cells
      set sequential 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
          set sequential 1
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$sequential} {
        lappend spare_flops $inst
      } else {
        lappend spare_gates $inst
      }
      lappend run $inst
    }
    set half [expr {[llength $run] / 2}]
    lappend members {*}[lrange $run 0 [expr {$half - 1}]] $tie {*}[lrange $run $half end]
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  # Placement
  # The group is spread evenly over a square around the centre that it
  # fills to spare_fill, and the legalization that follows finds the sites.
  set side [expr {sqrt($area / $spare_fill)}]
  set columns [expr {int(ceil(sqrt([llength $members])))}]
  set pitch [expr {$side / $columns}]
  set x1 [expr {$centre_x - $side / 2}]
  set y1 [expr {$centre_y - $side / 2}]
  set index 0
  foreach inst $members {
    set x [expr {$x1 + ($index % $columns + 0.5) * $pitch - [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y1 + ($index / $columns + 0.5) * $pitch}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "spares %s: %d cells and ties, %.0f um2, in %.0f um around (%.1f, %.1f), the centre of %s" \
    $group [llength $members] [expr {$area / $dbu / $dbu}] [expr {$side / $dbu}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $unit]
}
# Kept from repair
# Only the gates and ties: the clock tree moves the flops' clock pins onto
# its leaves and stops at a kept cell, so the flops are kept once it is built.
global_connect
set_dont_touch [lmap inst [concat $spare_gates $spare_ties] {sta::db_to_sta_inst $inst}]
puts "spares: [llength $spare_gates] gates, [llength $spare_flops] flops, [llength $spare_ties] ties"

# Tie cell spacing
# A conb_1 that abuts some cells breaks npc.2, so the ties keep a free site
# on both sides when they are legalized.
set_placement_padding -masters $spare_tie_cell -left 1 -right 1
