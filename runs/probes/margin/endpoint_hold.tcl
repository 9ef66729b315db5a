# Hold slack of every endpoint under MARGIN_MAX ps at both corners, one line each, for the
# comparison of the clock tree stage's estimate with the routed database's extracted parasitics.
#   MARGIN_BUILD  a build's flow folder (liberty as its clock tree stage read it)
#   MARGIN_DB     the database; MARGIN_SDC its constraints
#   MARGIN_SPEF_SLOW, MARGIN_SPEF_FAST  extracted parasitics; without them, placement estimates
#   MARGIN_SOURCE the project (flow/setup.tcl); MARGIN_OUT the table written
define_corners slow fast
set log [open $::env(MARGIN_BUILD)/logs/asap7/sorong_bst/base/4_1_cts.log]
foreach line [split [read $log] \n] {
    if {[regexp {^read_liberty -corner (\S+) (\S+)$} $line -> corner file]} {
        read_liberty -corner $corner $file
    }
}
close $log
read_db $::env(MARGIN_DB)
source $::env(MARGIN_SOURCE)/flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MARGIN_SPEF_SLOW)]} {
    read_spef -corner slow $::env(MARGIN_SPEF_SLOW)
    read_spef -corner fast $::env(MARGIN_SPEF_FAST)
    set source extracted
} else {
    estimate_parasitics -placement
    set source placement
}
set table [open $::env(MARGIN_OUT) w]
puts $table "# $source parasitics, [file tail $::env(MARGIN_DB)]"
puts $table "corner\tendpoint\tslack_ps"
set count 0
foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200000 \
                      -endpoint_path_count 1 -slack_max $::env(MARGIN_MAX) -sort_by_slack] {
        puts $table "$scene\t[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
        incr count
    }
}
close $table
puts "endpoint hold: $count endpoint slacks written ($source)"
