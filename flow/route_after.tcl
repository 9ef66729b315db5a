# Slew once more after timing repair, which removes and inserts buffers without repairing
# slew again: in run 009 one scan_en branch came out of it with 137 SE loads on one BUFx10
# and reached 553 ps once extracted (limit 320 ps).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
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
