# Floorplan: outline, macros, pins, rows and taps
source flow/settings.tcl
set_thread_count $threads
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/colorsep.v"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/1_floorplan.odb"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

# Outline
# The core is sized so that cells and macros fill the target share, then
# rounded to whole sites and rows, so the real share is printed again.
# A part with a fixed slot gives its die width and core height instead, and its
# utilization follows from them.
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_needed / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set slot [info exists die_width_target]
if {$slot} {
  set core_height $core_height_target
}
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
if {$slot} {
  set core_width [expr {floor(($die_width_target - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: utilization %.2f %% (target %.1f %%)" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The areas counted here go with the database, so later checks can hold the
# floorplan's utilization after scan and repair have changed the cells.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area

# Tracks from the kit's table
set track_channel [open $track_file]
while {[gets $track_channel line] >= 0} {
  if {[llength $line] != 4} {
    continue
  }
  lassign $line layer direction offset pitch
  set tracks($layer,$direction) [list $offset $pitch]
}
close $track_channel
foreach layer {li1 met1 met2 met3 met4 met5} {
  lassign $tracks($layer,X) x_offset x_pitch
  lassign $tracks($layer,Y) y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Macro pin sides
# Port 0 controls and write data come from the address generator and the
# configuration registers in the west region, so each column takes the
# orientation that brings those pins closest to it.
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
proc pin_box {master pattern} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    lappend boxes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
foreach {label pattern edge} {"port 0 read data" dout0* bottom "port 0 write data" din0* bottom "port 1 read data" dout1* top} {
  set xs {}
  foreach box [pin_box $sram $pattern] {
    lassign $box name x1 y1 x2 y2
    set on_edge [expr {$edge eq "bottom" ? $y1 == 0 : $y2 == [$sram getHeight]}]
    if {!$on_edge} {
      error "$name is not on the $edge edge of $sram_master"
    }
    lappend xs [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]
  }
  puts [format "macro pins: %s on the %s edge, x %.2f to %.2f um from the west end" \
    $label $edge [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set control_pins {}
foreach pattern {addr0* wmask0* csb0 web0 clk0 din0* addr1* csb1 clk1} {
  foreach box [pin_box $sram $pattern] {
    lassign $box name x1 y1 x2 y2
    lappend control_pins [expr {($x1 + $x2) / 2.0 / $dbu}]
  }
}

set west_x [expr {$margin_x + round($west_column_offset / $site_width) * $site_width}]
set east_x [expr {$margin_x + $core_width - $east_column_offset - $macro_width}]
set east_x [expr {$margin_x + floor(($east_x - $margin_x) / $site_width) * $site_width}]
set address_x [expr {$margin_x + ($west_x - $margin_x) / 2}]
foreach column {west east} column_x [list $west_x $east_x] {
  set best ""
  foreach orientation {R0 MY} {
    set length 0.0
    foreach x $control_pins {
      set pin_x [expr {$orientation eq "R0" ? $column_x + $x : $column_x + $macro_width - $x}]
      set length [expr {$length + abs($pin_x - $address_x)}]
    }
    puts [format "macro pins: %s column %s, control and write wires %.0f um from x = %.0f" \
      $column $orientation $length $address_x]
    if {$best eq "" || $length < $best_length} {
      set best $orientation
      set best_length $length
    }
  }
  set column_orientation($column) $best
}

# Macro rows
# Free height is shared between the edge margins and the three gaps in a
# column at the planned ratio, and each top edge is then moved to 0.8 um
# above a 6.9 um grid line, where the channels routed cleanly before.
set free_height [expr {$core_height - 4 * $macro_height}]
set share [expr {$free_height / (2 * $column_edge_gap + 3 * $column_macro_gap)}]
set edge_gap [expr {$column_edge_gap * $share}]
set macro_gap [expr {$column_macro_gap * $share}]
puts [format "macro rows: edge margin %.1f um, gap %.1f um" $edge_gap $macro_gap]
for {set row 0} {$row < 4} {incr row} {
  set top [expr {$margin_y + $edge_gap + $row * ($macro_height + $macro_gap) + $macro_height}]
  set top [expr {round(($top - $macro_top_offset) / $macro_row_grid) * $macro_row_grid + $macro_top_offset}]
  set row_y($row) [expr {round(($top - $macro_height) * 200) / 200.0}]
}

# Bank placement
# The crossbar exchanges words between banks that differ in one parity bit.
# With the C bit choosing the column and the M and Y bits the row, the Y
# partners share a channel, the M partners are two rows apart in the same
# column and the C partners face each other across the spine.
foreach inst $macros {
  if {![regexp {(?:u_bank|g_bank\\?\[)(\d)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  if {[info exists bank_macro($bank)]} {
    error "bank $bank appears twice"
  }
  set bank_macro($bank) $inst
  set column [expr {$bank & 4 ? "east" : "west"}]
  set row [expr {$bank & 3}]
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set x [expr {round($x * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] \
    -orientation $column_orientation($column) -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "bank %d: %s at (%.3f, %.3f) to (%.3f, %.3f), %s" $bank [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# Rows and taps
# Row pieces under 14 um beside a macro would get no tap, so they are removed.
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row_limit

# Pins
set middle [expr {$die_height / 2}]
set west_end [expr {$west_x - 20}]
set_io_pin_constraint -pin_names [get_ports pix_in_*] -region left:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [get_ports {pix_clk pix_rst_n}] -region left:20-60
set_io_pin_constraint -pin_names [get_ports pix_out_*] -region right:[expr {$middle - 80}]-[expr {$middle + 80}]
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn scan_*}] -region bottom:20-$west_end
# A part that drops into another's slot takes that part's pins from its table (PIN_TABLE),
# shape for shape, instead of placing its own.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set tech [[ord::get_db] getTech]
  set channel [open $::env(PIN_TABLE)]
  set placed {}
  while {[gets $channel line] >= 0} {
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table names $name, which the design does not have"
    }
    if {$name ni $placed} {
      set bpin_of($name) [odb::dbBPin_create $bterm]
      $bpin_of($name) setPlacementStatus PLACED
      lappend placed $name
    }
    odb::dbBox_create $bpin_of($name) [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pin table has no place for [$bterm getName]"
    }
  }
  puts "pins: [llength $placed] pins from $::env(PIN_TABLE)"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10
}

write_db $out_db
