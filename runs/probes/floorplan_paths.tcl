source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/sorong_bst_func.sdc
foreach pat {u_fit.u_cordic.* u_cross_spectrum.ring* u_fit.*} {
  set pins [get_pins -quiet -hierarchical "${pat}/D"]
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "UNIT %-28s %8.1f %s -> %s" $pat [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max
report_tns -max
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set seen {}
set n 0
foreach path $paths {
  set e [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\].*} $e {} key
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  puts [format "TOP %-10.1f %-60s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] $e]
  if {[incr n] >= 25} break
}
