# Scan flops: every flop becomes its scan twin, with SCE on scan_en
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/2_power_grid.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/3_scan_swap.odb"}]

read_db $in_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Twin masters
# The scan twin of sky130_fd_sc_hd__dfrtp_2 is sky130_fd_sc_hd__sdfrtp_2, and
# the enable flops edfxtp have sedfxtp. The twin has two more pins, so the
# instance is made again with the same name and nets, which swapMaster refuses.
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name -> kind drive]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
  incr swapped
  incr swap_count($name)
}
foreach name [lsort [array names swap_count]] {
  puts "scan swap: $swap_count($name) $name"
}
puts [format "scan swap: %d flops, area %.0f um2 to %.0f um2" $swapped \
  [expr {$area_before / double($dbu * $dbu)}] [expr {$area_after / double($dbu * $dbu)}]]

# Flops left without a twin
foreach inst [$block getInsts] {
  if {[regexp {__(df|edf|dlx|dlr)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}

global_connect
write_db $out_db
