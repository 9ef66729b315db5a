set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# M6 to M8 via stacks
# pdngen joins only straps that cross, so each M8 strap is joined to the M6 strap under it
# here: 3 x 3 single-cut V6 and V7 arrays at a 78 nm pitch (V6 cuts closer than 45 nm
# break the deck's spacing rule) on an M7 pad, one stack every 5.4 um. A register file's
# short M6 straps take its whole 3 mW, and one stack each left 26 mV of drop at the 32x46
# files, so straps over a register file get a stack every 1.08 um.
set via6 [$tech findVia VIA67]
set via7 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set cut_pitch [expr {round(0.078 * $dbu)}]
set pad_half [expr {round(0.105 * $dbu)}]
set stack_pitch [expr {round(5.4 * $dbu)}]
set stack_margin [expr {round(1.35 * $dbu)}]
set macro_stack_pitch [expr {round(1.08 * $dbu)}]
set macro_stack_margin [expr {round(0.3 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
    }
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set lower {}
    set upper {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] eq $m6} {
                lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m8} {
                lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set stacks [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach top $upper {
        lassign $top top_x0 top_y0 top_x1 top_y1
        foreach bottom $lower {
            lassign $bottom x0 y0 x1 y1
            if {$y0 < $top_y0 || $y1 > $top_y1} {
                continue
            }
            set pitch $stack_pitch
            set margin $stack_margin
            foreach macro $macro_boxes {
                lassign $macro mx0 my0 mx1 my1
                if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
                    set pitch $macro_stack_pitch
                    set margin $macro_stack_margin
                }
            }
            set y [expr {($y0 + $y1) / 2}]
            set left [expr {max($x0, $top_x0) + $margin}]
            set right [expr {min($x1, $top_x1) - $margin}]
            for {set x $left} {$x <= $right} {incr x $pitch} {
                odb::dbSBox_create $stacks $m7 [expr {$x - $pad_half}] [expr {$y - $pad_half}] \
                    [expr {$x + $pad_half}] [expr {$y + $pad_half}] STRIPE
                foreach dx [list -$cut_pitch 0 $cut_pitch] {
                    foreach dy [list -$cut_pitch 0 $cut_pitch] {
                        odb::dbSBox_create $stacks $via6 [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
                        odb::dbSBox_create $stacks $via7 [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
                    }
                }
                incr count
            }
        }
    }
    puts "power grid: $count M6 to M8 stacks on $net_name"
    if {$count == 0} {
        utl::error FLW 920 "$net_name has no M8 strap over an M6 strap"
    }
}

# supply check
# Every supply pin must be on its net, and each net must reach every instance.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    utl::error FLW 921 "$open_pins supply pins are not connected"
}
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name -floorplanning]} {
        utl::error FLW 922 "$net_name fails check_power_grid"
    }
}
