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
