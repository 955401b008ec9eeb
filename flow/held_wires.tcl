# Wires held while the router runs

# Held nets
# The router moves any wire that is in its way, dont_touch or not, but never a
# special net's. So held nets are special while it runs, and regular again for
# extraction and timing. A special net gets no spacing beyond the rule's, so new
# wires would run beside the tree at the least spacing and add coupling to it.
# The met3 and met4 wires of the held clock nets therefore keep a free track on
# each side meanwhile.
proc hold_wires {names} {
  set block [ord::get_db_block]
  set keepouts {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $names {
    set net [$block findNet $name]
    $net setSpecial
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {met3 met4}} {
        continue
      }
      set pitch [$layer getPitch]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      if {$x2 - $x1 >= $y2 - $y1} {
        lappend keepouts [odb::dbObstruction_create $block $layer $x1 [expr {$y1 - $pitch}] $x2 [expr {$y2 + $pitch}]]
      } else {
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x1 - $pitch}] $y1 [expr {$x2 + $pitch}] $y2]
      }
    }
  }
  if {[llength $names] > 0} {
    puts "eco: [llength $keepouts] clock wires keep a free track on each side"
  }
  return $keepouts
}

proc release_wires {names keepouts} {
  set block [ord::get_db_block]
  foreach name $names {
    [$block findNet $name] clearSpecial
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
