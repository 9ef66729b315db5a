source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

# functional mode as sign-off reads it, scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/sorong_bst_func.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
set out [open $report w]
puts $out "worst setup paths after placement, slow corner, ideal clocks"
puts $out [format "%-10s %-60s %s" slack_ps startpoint endpoint]
foreach path $paths {
    puts $out [format "%-10.1f %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $report
puts "placed timing: $report"
