# HOLD_BUILD is a build's flow folder, HOLD_DB and HOLD_SDC name files in its results
set results $::env(HOLD_BUILD)/results/asap7/sorong_bst/base

# liberty as the clock tree stage read it
define_corners slow fast
set log [open $::env(HOLD_BUILD)/logs/asap7/sorong_bst/base/4_1_cts.log]
foreach line [split [read $log] \n] {
    if {[regexp {^read_liberty -corner (\S+) (\S+)$} $line -> corner file]} {
        read_liberty -corner $corner $file
    }
}
close $log

read_db $results/$::env(HOLD_DB)
read_sdc $results/$::env(HOLD_SDC)
source $::env(HOLD_SOURCE)/flow/setup.tcl
if {[info exists ::env(HOLD_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set block [ord::get_db_block]
