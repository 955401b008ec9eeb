# Floorplan and scan targets held against the placed design and the flow settings
# Every check that cannot run counts as failed, and any failure ends with exit 1.
set failures 0
proc verdict {name passed detail} {
  upvar #0 failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

if {[catch {
  source flow/settings.tcl
  source flow/clock_trace.tcl
  set placed_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/4_place.odb"}]
  read_db $placed_db
} message]} {
  puts "FAIL setup: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization at the floorplan
# The floorplan stage records the cell and macro areas that sized the core.
# Scan and repair grow the cells later, so the core and macros are compared
# with that record, and today's share is printed beside it.
check utilization {
  set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area]
  if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    error "the database holds no floorplan areas"
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {abs($macro_area - [$macro_property getValue]) > 1.0} {
    error "macro area changed since the floorplan"
  }
  set utilization [expr {([$cell_property getValue] + $macro_area) / $core_area}]
  set now [expr {($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f %% at the floorplan, target %.1f %% within %.1f points (%.2f %% now)" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
      [expr {100 * $now}]]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die %.2f x %.2f um, %.3f to 1, target %.2f within 1 %%" [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] $aspect $aspect_ratio]
}

# Macro halos and rows
check keepouts {
  if {[llength $macros] != 8} {
    error "[llength $macros] macros, 8 expected"
  }
  set halo_least [expr {round($macro_halo * $dbu)}]
  set faults {}
  set keepouts {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend faults "[$inst getName] has no halo"
      continue
    }
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_least} {
      lappend faults "[$inst getName] halo under $macro_halo um"
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
  }
  set short_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < round($short_row_limit * $dbu)} {
      incr short_rows
    }
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2 name
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend faults "row [$row getName] under $name or its halo"
      }
    }
  }
  if {$short_rows > 0} {
    lappend faults "$short_rows row pieces shorter than $short_row_limit um"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2 name
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    lappend faults "$intruders cells inside a macro halo"
  }
  verdict keepouts [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "8 macros with halos of $macro_halo um, no rows or cells under them, no row under $short_row_limit um" : [join [lrange $faults 0 4] "; "]}]
}

# Pin sides
# Ports sit on the die edge, so the edge is told by the pin's own box.
proc port_side {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
check pins {
  set west_column [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set band [expr {round(150 * $dbu)}]
  set south_end [expr {[$die yMin] + round(100 * $dbu)}]
  set faults {}
  set counted 0
  set south_xs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend faults "$name is not placed"
      continue
    }
    set side [port_side $bterm]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^pix_in_} $name]} {
      set good [expr {$side eq "west" && abs($y - $middle) <= $band}]
      set rule "west edge at mid height"
    } elseif {$name in {pix_clk pix_rst_n}} {
      set good [expr {$side eq "west" && $y <= $south_end}]
      set rule "south end of the west edge"
    } elseif {[regexp {^pix_out_} $name]} {
      set good [expr {$side eq "east" && abs($y - $middle) <= $band}]
      set rule "east edge at mid height"
    } elseif {[regexp {^(ahb_|scan_)} $name] || $name in {hclk hresetn}} {
      set good [expr {$side eq "south" && $x < $west_column}]
      set rule "south edge in the west region"
      lappend south_xs $x
    } else {
      set good 0
      set rule "no side assigned"
    }
    if {!$good} {
      lappend faults "$name is on the $side edge at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]), wanted $rule"
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq $supply_layer} {
          lappend faults "$name has a shape on $supply_layer"
        }
      }
    }
    incr counted
  }
  set south_xs [lsort -integer $south_xs]
  set span [expr {[llength $south_xs] > 1 ? [format ", %d south pins from x = %.1f to %.1f um, west column at %.1f um" \
    [llength $south_xs] [expr {[lindex $south_xs 0] / double($dbu)}] [expr {[lindex $south_xs end] / double($dbu)}] \
    [expr {$west_column / double($dbu)}]] : ""}]
  verdict pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$counted signal ports on their edges$span" : [join [lrange $faults 0 4] "; "]}]
}

# Macro orientation
# The long side lies horizontal, port 0's controls face west towards the
# address generator, port 0's data lies on the south edge, every macro sits
# on the manufacturing grid with its top 0.8 um above a 6.9 um line.
check macros {
  set faults {}
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box dx] <= [$box dy]} {
      lappend faults "$name stands upright"
    }
    foreach {west_pin east_pin} {csb0 csb1 clk0 clk1} {
      set west [[$inst findITerm $west_pin] getBBox]
      set east [[$inst findITerm $east_pin] getBBox]
      if {[$west xMin] >= [$east xMin]} {
        lappend faults "$name $west_pin lies east of $east_pin"
      }
    }
    set low [[$inst findITerm {dout0[0]}] getBBox]
    set high [[$inst findITerm {dout1[0]}] getBBox]
    if {[$low yMin] != [$box yMin] || [$high yMax] != [$box yMax]} {
      lappend faults "$name has port 0 data off the south edge or port 1 data off the north edge"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set top [expr {[$box yMax] / double($dbu)}]
    set offset [expr {fmod($top, $macro_row_grid)}]
    if {abs($offset - $macro_top_offset) > 0.01} {
      lappend faults [format "%s top edge %.3f um is %.3f um above a %.1f um line" $name $top $offset $macro_row_grid]
    }
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    lappend orientations([expr {[$box xMin] < ([$die xMax] / 2) ? "west" : "east"}]) [$inst getOrient]
  }
  foreach column {west east} {
    if {![info exists orientations($column)] || [llength [lsort -unique $orientations($column)]] != 1} {
      lappend faults "$column column has mixed or no orientations"
    }
  }
  verdict macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "long side horizontal, port 0 west and south, columns [lindex $orientations(west) 0] and [lindex $orientations(east) 0], on grid" : [join [lrange $faults 0 4] "; "]}]
}

# Scan chains
source flow/scan_links.tcl

# Spare flops (spare_*) stay out of the chains until the ECO uses them.
check chains {
  set flop_count 0
  set spare_count 0
  foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    } else {
      incr flop_count
    }
  }
  set faults {}
  set lengths {}
  set stitched 0
  for {set k 0} {$k <= $pixel_chains} {incr k} {
    set expected [expr {$k < $pixel_chains ? "pix_clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set end [$block findBTerm "scan_out\[$k\]"]
    if {$bterm eq "NULL" || $end eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "chain $k has no ports or no net"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
      set next [scan_successors $net 0 0]
      if {[llength $next] != 1} {
        lappend faults "chain $k forks or breaks after $length flops"
        break
      }
      lassign [lindex $next 0] kind object inverted
      if {$inverted} {
        lappend faults "chain $k is inverted after $length flops"
      }
      if {$kind eq "port"} {
        if {$object ne $end} {
          lappend faults "chain $k ends on [$object getName]"
        }
        break
      }
      incr length
      if {[string match spare_* [$object getName]]} {
        lappend faults "chain $k holds the spare flop [$object getName]"
      }
      lappend clocks [clock_port [$object findITerm CLK]]
      set last $object
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL" || $length > $flop_count} {
        lappend faults "chain $k breaks after $length flops"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [list $expected]} {
      lappend faults "chain $k clocks: $clocks, wanted $expected"
    }
    if {$last ne "" && [regexp {\.stage1(\\|\[|\$|$)} [$last getName]]} {
      lappend faults "chain $k ends on a synchronizer first stage"
    }
    lappend lengths $length
    incr stitched $length
  }
  set pixel_lengths [lrange $lengths 0 [expr {$pixel_chains - 1}]]
  set longest [tcl::mathfunc::max {*}$pixel_lengths]
  set shortest [tcl::mathfunc::min {*}$pixel_lengths]
  if {$longest - $shortest > max(2, $longest / 100)} {
    lappend faults "pix_clk chains range from $shortest to $longest flops"
  }
  if {$stitched != $flop_count} {
    lappend faults "$stitched of $flop_count scan flops are in chains"
  }
  verdict chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[expr {$pixel_chains + 1}] chains of [join $lengths {, }] flops, each on one clock, $spare_count spare flops outside them" : [join [lrange $faults 0 4] "; "]}]
}

# Routing layers
# Signals and clocks end at met4, and met5 carries only the supply straps.
check layers {
  set faults {}
  if {[lindex [split $signal_layers -] 1] ne "met4" || [lindex [split $clock_layers -] 1] ne "met4"} {
    lappend faults "settings route signals on $signal_layers and clocks on $clock_layers"
  }
  if {$supply_layer ne "met5"} {
    lappend faults "settings put the supply pins on $supply_layer"
  }
  set top_level [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]
  set signal_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          incr signal_shapes
        }
      }
    }
  }
  if {$signal_shapes > 0} {
    lappend faults "$signal_shapes signal wires above met4"
  }
  set supply_straps 0
  foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $supply_layer} {
          incr supply_straps
        }
      }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend faults "no supply pin $name"
    }
  }
  if {$supply_straps == 0} {
    lappend faults "no $supply_layer straps"
  }
  verdict layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "signals $signal_layers, clocks $clock_layers, $supply_straps supply straps on $supply_layer" : [join $faults "; "]}]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
