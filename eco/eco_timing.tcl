# slack of the patched database on its extracted parasitics, at both corners, with the
# paths through the ECO's cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_1_patch.sdc
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/eco_2_patch.spef
}

set report [open $::env(ECO_TIMING_REPORT) w]
foreach delay {max min} {
    foreach scene {slow fast} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        set line [format "worst %s slack at %s: %.2f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
                      [get_property $path slack]]
        puts $line
        puts $report $line
    }
}

# every path that starts or ends at a cell of the ECO
set eco_pins {}
foreach inst [get_cells -quiet {eco_cell_*}] {
    lappend eco_pins {*}[get_pins -of_objects $inst -filter "direction == output"]
}
foreach name {u_control.stop_seen* u_control.stream_stopped* u_status_sync.send_bundle?265?* u_status_sync.status_bundle?265?* u_apb_registers.apb_prdata?4?*} {
    foreach inst [get_cells -quiet $name] {
        lappend eco_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
        lappend eco_pins {*}[get_pins -of_objects $inst -filter "direction == output"]
    }
}
foreach delay {max min} {
    foreach scene {slow fast} {
        set paths [find_timing_paths -through $eco_pins -path_delay $delay -scenes $scene -group_path_count 1000 \
                       -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set line "ECO paths, [expr {$delay eq "max" ? "setup" : "hold"}] at $scene: [llength $paths] endpoints, worst $worst"
        puts $line
        puts $report $line
    }
}
report_checks -through $eco_pins -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $::env(ECO_TIMING_REPORT).setup
report_checks -through $eco_pins -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} > $::env(ECO_TIMING_REPORT).hold
close $report
