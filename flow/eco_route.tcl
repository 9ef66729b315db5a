source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# parasitics extracted from the routing by flow/eco_extract.tcl, read for both corners as
# sign-off reads them; flavour swaps keep every wire, so they stay valid
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco.spef
}

proc worst {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        utl::error FLW 980 "eco: no $delay path at the $scene corner"
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_slack {label} {
    set line [format "eco %s: setup slow %.2f ps, setup fast %.2f ps, hold slow %.2f ps, hold fast %.2f ps" \
        $label [worst max slow] [worst max fast] [worst min slow] [worst min fast]]
    puts $line
    return $line
}

# Cells of the data paths below the margin at either corner, as {slack endpoint cells}. A
# path found is valid only until the next change, so each is read at once.
proc failing {delay margin} {
    set found {}
    foreach scene {slow fast} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
            set cells {}
            foreach point [get_property $path points] {
                set inst [[get_property $point pin] instance]
                if {$inst ne "NULL" && $inst ne ""} {
                    lappend cells $inst
                }
            }
            lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                               [lsort -unique $cells]]
        }
    }
    return $found
}

# Only logic and repair buffers change flavour: flip-flops, clock gates, register files and
# the clock tree keep theirs. Cells are timing-graph instances, since escaped names do not
# survive a lookup by pattern.
proc swappable {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fake|TAP|FILL|DECAP)} $master]} {
        return ""
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
        return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    return [list $base $flavour]
}

proc output_setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap {cell flavour} {
    lassign [swappable $cell] base
    set master [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
    if {$master eq ""} {
        return 0
    }
    replace_cell $cell $master
    return 1
}

report_slack "before"

# Setup: the cells of a missing path take the SLVT flavour. Hold: one cell of each missing
# path steps to the next slower flavour (SLVT to LVT to RVT) where its own setup slack leaves
# room for it. Flavours share the footprint and the pins, so no wire changes, and every
# round is timed again on the same parasitics.
set slower {SL L L R}
set setup_swaps 0
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    foreach miss [failing max $setup_margin] {
        lassign $miss slack endpoint cells
        foreach cell $cells {
            set kind [swappable $cell]
            if {$kind ne "" && [lindex $kind 1] ne "SL"} {
                incr setup_swaps [swap $cell SL]
                incr changed
            }
        }
    }
    foreach miss [failing min $hold_margin] {
        lassign $miss slack endpoint cells
        set best ""
        set best_room 0
        foreach cell $cells {
            set kind [swappable $cell]
            if {$kind eq "" || [lindex $kind 1] eq "R"} {
                continue
            }
            set room [expr {[output_setup_slack $cell] - $setup_margin}]
            if {$room > 25.0 && $room > $best_room} {
                set best $cell
                set best_room $room
            }
        }
        if {$best ne ""} {
            set flavour [lindex [swappable $best] 1]
            incr hold_swaps [swap $best [dict get $slower $flavour]]
            incr changed
        }
    }
    puts "eco round $round: $setup_swaps setup swaps and $hold_swaps hold swaps so far"
    if {$changed == 0} {
        break
    }
}
report_slack "after swaps"

# Endpoints that no swap could mend are reported and left to sign-off. A buffer here would
# need an incremental detailed route, and on this block that routed every net again from
# the guides on top of the existing wires (1.5 million violations at 80%).
foreach delay {max min} margin [list $setup_margin $hold_margin] {
    foreach miss [failing $delay $margin] {
        lassign $miss slack endpoint
        puts [format "eco: left %s miss %.2f ps at %s" $delay $slack $endpoint]
    }
}

puts "eco: $setup_swaps cells to SLVT for setup, $hold_swaps cells to a slower flavour for hold"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
