set block [ord::get_db_block]

# register files onto the leaf net of the nearest ungated clk_core register
proc ungated {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [expr {[[lindex $ports 0] getName] eq "clk_core"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {[ungated $net]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net]
        }
    }
}
foreach iterm $::register_file_clocks {
    set box [$iterm getBBox]
    set best {}
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    $iterm connect [lindex $best 1]
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/sorong_bst_func.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
