set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/clock_trim.tcl

# register files
# Each register file gets a clock buffer of its own next to its pins, fed from the net above
# the nearest leaf buffer of ungated registers. Its two clock pins load a leaf as much as
# forty flip-flops do, so on a shared leaf they came 80 ps late.
set block [ord::get_db_block]
set parents {}
foreach name $::ungated_registers {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] x y
    dict set parents [$buffer getName] [list $x $y [[$buffer findITerm A] getNet]]
}
set register_files {}
foreach iterm $::register_file_clocks {
    dict lappend register_files [$iterm getInst] $iterm
}
set feeds {}
dict for {inst iterms} $register_files {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    dict for {name parent} $parents {
        lassign $parent x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set net [lindex $best 1]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend feeds [list $inst $iterms $net $pin_x $pin_y]
}

# The estimator must see the new connections before insert_buffer, or it stops (EST-0104).
estimate_parasitics -placement
foreach feed $feeds {
    lassign $feed inst iterms net pin_x pin_y
    set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
        -buffer_name clkbuf_regfile -net_name clknet_regfile
    puts "clock tree: [$inst getName] fed from [$net getName]"
}

# scan chains stitched again by clock group, now that the gate copies and leaf trees exist
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/sorong_bst_func.sdc

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/clock_report.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(PROJECT_DIR)/flow/clock_report.tcl
