# Checks on the placed design: constraints that match nothing, unconstrained paths, macros, supplies
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set sdc $::env(SDC_FILE)

read_db $::env(IN_DB)
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB_LAYOUT)

set block [ord::get_db_block]
set failures {}

# Queries that find nothing
# Every query of the constraints must match, so each one is wrapped while they are read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

set ::unmatched {}
read_sdc $sdc
foreach query $::unmatched {
    lappend failures "$sdc: $query matches nothing"
}

# Unconstrained endpoints and ports without delays
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    lappend failures "$sdc: check_setup reports\n$setup_report"
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ""
    rename original_$query $query
}

# Macros
# Each macro is placed and fixed, inside the core, in a legal orientation, and apart from the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 8} {
    lappend failures "found [llength $macros] macros, not 8"
}

# Supplies
# Every supply pin of every instance is on a supply net, and each supply net has a grid.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getSWires]]} {
        lappend failures "supply net [$net getName] has no grid"
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "placed design: [llength $failures] checks failed"
}
puts "placed design: constraints, macros and supplies pass"
