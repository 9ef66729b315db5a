source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# parasitics extracted from the routing, read for both corners as sign-off reads them
define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(RESULTS_DIR)/$name.spef
    }
}

# Endpoints below the margin at either corner, as {slack endpoint cells}. A path found is
# valid only until the next search or change, so each is read at once.
proc failing {delay margin} {
    set found {}
    foreach scene {slow fast} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
            set cells {}
            foreach point [get_property $path points] {
                set inst [[get_property $point pin] instance]
                if {$inst ne "NULL"} {
                    lappend cells [get_full_name $inst]
                }
            }
            lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $cells]
        }
    }
    return $found
}

proc worst {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "eco: no $delay path at $scene"
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_slack {label} {
    puts [format "eco %s: setup slow %.2f ps, setup fast %.2f ps, hold slow %.2f ps, hold fast %.2f ps" $label \
        [worst max slow] [worst max fast] [worst min slow] [worst min fast]]
}

extract 5_4_eco_before
report_slack "before"

# Only the new cells may move, and the other cells keep their wires.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed $inst
    }
}
global_route -start_incremental

# The misses are read before any change, since a change invalidates the paths found.
set setup_cells {}
foreach miss [failing max $setup_margin] {
    lassign $miss slack endpoint cells
    if {$slack < $setup_margin} {
        lappend setup_cells {*}$cells
    }
}
set hold_ends {}
foreach miss [failing min $hold_margin] {
    lassign $miss slack endpoint cells
    if {$slack < $hold_margin} {
        lappend hold_ends $endpoint
    }
}

# setup: the cells of a missing path take the SLVT flavour, which keeps the footprint and the
# pins, so no wire changes
set swapped 0
foreach cell [lsort -unique $setup_cells] {
    set master [get_property [get_cells $cell] ref_name]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
        continue
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr swapped
}

# hold: a buffer in front of each endpoint that misses, next to it
set buffered 0
set touched {}
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort -unique $hold_ends] {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 40.0} {
        puts "eco: $name misses hold but has $setup_slack ps of setup slack, left alone"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: $name not found in the database"
    }
    lappend touched [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$iterm getNet] getName]] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold -net_name eco_hold
    incr buffered
}
puts "eco: $swapped cells swapped to SLVT for setup, $buffered hold buffers"

# legalize the new buffers among the fixed cells, then route the changed nets
foreach inst $fixed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract 5_4_eco_after
report_slack "after"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
