# Slew once more after timing repair, which removes and inserts buffers without repairing
# slew again: in run 009 one scan_en branch came out of it with 137 SE loads on one BUFx10
# and reached 553 ps once extracted (limit 320 ps).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# Split the flip-flop loads of every scan_en net with more than 32 of them into groups of at
# most 24 by location, each under a buffer of its own. On these spread nets the extracted slew
# is nearly three times the placed estimate (run 010: 357 ps against 127 ps on 108 SE loads,
# limit 320 ps), so repair at this stage passes them. Clock gates and the tree's buffers stay
# on their net, since the flow times scan_en into gate SE pins against early gate clocks. For
# flip-flops the extra level costs nothing: scan_en is constant in func and has over 600 ps of
# setup slack in shift.
proc ::split_scan_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis 1
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
        set axis 2
    }
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [::split_scan_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [::split_scan_groups [lrange $sorted $half end] $limit]]
}

set scan_nets {}
set pending [list [get_nets scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend loads [list $pin $x $y]
        }
        if {[regexp {^(BUF|HB)} $master]} {
            lappend pending [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
        }
    }
    lappend scan_nets [list $net $loads]
}

set split_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set split_count 0
set split_nets 0
foreach entry $scan_nets {
    lassign $entry net loads
    if {[llength $loads] <= 32} {
        continue
    }
    incr split_nets
    foreach group [::split_scan_groups $loads 24] {
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
        insert_buffer -buffer_cell $split_buffer -load_pins [lmap load $group {lindex $load 0}] \
            -location [list $x $y] -buffer_name scan_split$split_count -net_name scan_split${split_count}_net
        incr split_count
    }
}
puts "scan_en tree: [llength $scan_nets] nets, $split_nets split under $split_count buffers"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# clock wiring by layer, against the layer that set_wire_rc -clock assumes
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
puts "global route: [llength $clock_nets] clock nets"
report_wire_length -net $clock_nets -global_route -summary

source $::env(PROJECT_DIR)/flow/clock_report.tcl
