# Power grid: met1 rails, met4 and met5 straps, vias into the macros
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/1_floorplan.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/2_power_grid.odb"}]

read_db $in_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Core grid
# The met5 straps run out to the west and east die edges and are the block's
# supply pins, so the chip's grid feeds them at both ends.
define_pdn_grid -name core -pins $supply_layer -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
# The macros' own supply bars are vertical met4 at both short ends, and the
# core's met5 straps cross them; this grid only adds the via4 stacks there.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Connectivity
foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}

# Macro supply contacts
# Every macro supply bar must be crossed by enough met5 straps of its net,
# each with a via4, or the macro hangs on its met3 ring alone.
set failures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orientation [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "vccd1" && $pin ne "vssd1"} {
      continue
    }
    set net [$iterm getNet]
    set bars {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "met4"} {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        if {$orientation in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orientation in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend bars [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
          [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
      }
    }
    set counts {}
    foreach bar $bars {
      lassign $bar x1 y1 x2 y2
      set vias 0
      set straps 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} {
              continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              incr vias
            }
          } elseif {[[$sbox getTechLayer] getName] eq "met5"} {
            if {[$sbox xMin] <= $x1 && [$sbox xMax] >= $x2 && [$sbox yMin] >= $y1 && [$sbox yMax] <= $y2} {
              incr straps
            }
          }
        }
      }
      lappend counts "$vias via4 under $straps straps at x [format %.1f [expr {$x1 / double($dbu)}]]"
      if {$straps < $macro_straps_least || $vias < $straps} {
        incr failures
      }
    }
    puts "via4: [$inst getName] $pin ([$net getName]): [join $counts {, }]"
  }
}
if {$failures > 0} {
  error "$failures macro supply bars have too few met5 straps or via4 contacts"
}

write_db $out_db
