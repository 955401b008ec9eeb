# Standard cells, flops, macros and cell area of a flat netlist by top-level instance
# tclsh scripts/cell_counts.tcl NETLIST LIBERTY..

set netlist [lindex $argv 0]
set libraries [lrange $argv 1 end]

# Cell areas
foreach library $libraries {
    set channel [open $library]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set area($cell) $value
            set cell ""
        }
    }
    close $channel
}

# Instances
set cells {}
set flops {}
set macros {}
set areas {}
# A unit is the path down to the first instance named u_*, so generate blocks stay with their unit.
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\(} $line -> master instance]} continue
    if {![info exists area($master)]} continue

    set unit "(top)"
    set path {}
    foreach level [split $instance .] {
        lappend path $level
        if {[string match u_* $level]} {
            if {[llength $path] < [llength [split $instance .]]} { set unit [join $path .] }
            break
        }
    }

    set flop [regexp {__(s?e?df|dl)[a-z]+_[0-9]+$} $master]
    set macro [expr {![string match sky130_fd_sc_hd__* $master]}]
    foreach key [list $unit total] {
        if {![dict exists $cells $key]} {
            dict set cells $key 0
            dict set flops $key 0
            dict set macros $key 0
            dict set areas $key 0.0
        }
        if {$macro} {
            dict incr macros $key
            continue
        }
        dict incr cells $key
        dict incr flops $key $flop
        dict set areas $key [expr {[dict get $areas $key] + $area($master)}]
    }
}
close $channel

# Table
set rows [lsort [lsearch -all -inline -not [dict keys $cells] total]]
lappend rows total
puts [format "%-24s %8s %8s %7s %14s" unit cells flops macros "cell um2"]
foreach unit $rows {
    puts [format "%-24s %8d %8d %7d %14.1f" $unit [dict get $cells $unit] [dict get $flops $unit] \
        [dict get $macros $unit] [dict get $areas $unit]]
}
