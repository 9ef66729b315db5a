set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Places the pins in order along one edge, centered on center_um. West and east pins are
# on M4 and run south to north, south pins are on M5 and run west to east.
proc place_edge {edge pins center_um pitch_um} {
    set block [ord::get_db_block]
    set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
    set start [expr {$center_um - $pitch_um * ([llength $pins] - 1) / 2.0}]
    set i 0
    foreach pin $pins {
        set along [expr {$start + $i * $pitch_um}]
        switch $edge {
            west  { place_pin -pin_name $pin -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
        }
        incr i
    }
}

# s_axis on the west edge, below the overlap buffers (pair A), which stand flush with the
# north edge of the core
set pair_a_height 0
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)u_overlap_(lower|upper)(\.|$)} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set pair_a_height [expr {max($pair_a_height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
}
set below_pair_a [expr {$core_top - $pair_a_height - 2.0}]
set s_axis_pins [concat s_axis_tvalid s_axis_tdest [bus s_axis_tdata 32] s_axis_tready]
place_edge west $s_axis_pins [expr {$below_pair_a / 2.0}] 0.96

# m_axis on the east edge, in its southern two thirds
set m_axis_pins [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus m_axis_tdata 32]]
place_edge east $m_axis_pins [expr {$die_height / 3.0}] 0.96

# clock and reset at the southwest corner, where the chip's clock spine ends
place_edge south {clk_core core_rst_n} 4.0 0.96

# APB and scan on the south edge, center-west
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set scan_pins [concat scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge south [concat $apb_pins $scan_pins] [expr {$die_width * 0.38}] 0.48
