# Scan chains stitched again once the clock tree is built (sourced by flow/clock_after.tcl,
# ahead of timing repair).
#
# flow/scan_stitch.tcl orders the chains by position at global placement, before the clock-gate
# copies of flow/clock_trunk.tcl and the leaf trees exist. Neighbours on a chain then often hang
# on different gate copies and share no leaf tree, and the skew between them draws hold buffers
# on the scan inputs. Here every scan flip-flop is keyed by its clock group, the gate copy or
# ungated stand-in buffer above it, and by its leaf net. Each clock's registers are ordered by
# group, the groups in a nearest-neighbour tour from the scan ports, then by leaf net inside a
# group and by position inside a leaf, so that a chain crosses between groups only at a group's
# ends. The clk_core order is cut into seven chains of equal length (within one register), and
# the pclk registers keep chain 7. No chain changes clock, and no chain ends on a
# synchronizer's first stage. Repair buffers that fed only the old scan inputs are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc restitch_source {net through_gates} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list pin $driver]
        }
    }
    return {}
}

# The clock group of a register: the first clock gate above its clock pin, or the first
# ungated stand-in buffer of flow/clock_trunk.tcl; registers under neither share their clock's
# root group.
proc restitch_group {inst domain} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match ICG* $master_name] || [string match clkbuf_ungated_* [$cell getName]]} {
            return [$cell getName]
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    return "root:$domain"
}

# scan flip-flops by clock, group and leaf net
set restitch_domain [dict create]
set restitch_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [restitch_source [[$inst findITerm CLK] getNet] 1]
    if {[lindex $root 0] ne "port" || [lindex $root 1] ni {clk_core pclk}} {
        utl::error FLW 940 "[$inst getName]: clock does not come from clk_core or pclk"
    }
    set domain [lindex $root 1]
    dict set restitch_domain $inst $domain
    set group [restitch_group $inst $domain]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict set restitch_groups $domain $group $leaf $inst 1
}

# first stages of synchronizers, as in flow/scan_stitch.tcl
set restitch_first [dict create]
dict for {inst domain} $restitch_domain {
    lassign [restitch_source [[$inst findITerm D] getNet] 0] kind what
    if {$kind eq "port" && $what in {core_rst_n presetn}} {
        dict set restitch_first $inst 1
    } elseif {$kind eq "pin" && [dict exists $restitch_domain [$what getInst]] &&
              [dict get $restitch_domain [$what getInst]] ne $domain} {
        dict set restitch_first $inst 1
    }
}

proc restitch_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest-neighbour tour over items {key x y} from a start point; returns the keys in order.
proc restitch_tour {items start} {
    lassign $start px py
    set left $items
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $item 0]
        set px [lindex $item 1]
        set py [lindex $item 2]
    }
    return [list $order [list $px $py]]
}

# One clock's registers in order: groups by tour from the start point, leaves by tour inside
# a group, registers by tour inside a leaf. Returns {registers} and the list of group names
# in the same order, one per register.
proc restitch_order {groups start} {
    set items {}
    dict for {group leaves} $groups {
        set members {}
        dict for {leaf insts} $leaves {
            lappend members {*}[dict keys $insts]
        }
        lappend items [concat [list $group] [restitch_centre $members]]
    }
    lassign [restitch_tour $items $start] group_order point
    set registers {}
    set group_of {}
    foreach group $group_order {
        set leaf_items {}
        dict for {leaf insts} [dict get $groups $group] {
            lappend leaf_items [concat [list $leaf] [restitch_centre [dict keys $insts]]]
        }
        lassign [restitch_tour $leaf_items $point] leaf_order point
        foreach leaf $leaf_order {
            set inst_items {}
            foreach inst [dict keys [dict get $groups $group $leaf]] {
                lassign [$inst getLocation] x y
                lappend inst_items [list $inst $x $y]
            }
            lassign [restitch_tour $inst_items $point] inst_order point
            foreach inst $inst_order {
                lappend registers $inst
                lappend group_of $group
            }
        }
    }
    return [list $registers $group_of]
}

# the scan ports' buffers of flow/scan_stitch.tcl
set restitch_chains 8
set restitch_core_chains 7
set port_in {}
set port_out {}
for {set index 0} {$index < $restitch_chains} {incr index} {
    set in_buffer [$block findInst scan_in_buffer_$index]
    set out_buffer [$block findInst scan_out_buffer_$index]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
        utl::error FLW 941 "scan restitch: the port buffers of chain $index are missing"
    }
    lappend port_in [$in_buffer findITerm Y]
    lappend port_out [$out_buffer findITerm A]
}
set start [[lindex $port_in 0] getInst]
set start_point [$start getLocation]

lassign [restitch_order [dict get $restitch_groups clk_core] $start_point] core_order core_group_of
lassign [restitch_order [dict get $restitch_groups pclk] $start_point] apb_order apb_group_of

# seven clk_core chains of equal length, and the pclk chain
set chains {}
set total [llength $core_order]
for {set index 0} {$index < $restitch_core_chains} {incr index} {
    set first [expr {$index * $total / $restitch_core_chains}]
    set last [expr {($index + 1) * $total / $restitch_core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $apb_order

# No chain ends on a synchronizer's first stage: the last register trades places with the
# nearest earlier one of its own leaf or group that is not a first stage.
set group_name [dict create]
foreach inst $core_order group $core_group_of {
    dict set group_name $inst $group
}
foreach inst $apb_order group $apb_group_of {
    dict set group_name $inst $group
}
set fixed_chains {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    set last [lindex $chain $end]
    if {[dict exists $restitch_first $last]} {
        set found -1
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            set other [lindex $chain $index]
            if {[dict get $group_name $other] ne [dict get $group_name $last]} {
                break
            }
            if {![dict exists $restitch_first $other]} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            utl::error FLW 942 "scan restitch: chain ends on the synchronizer stage [$last getName],\
                with no other register of its group before it"
        }
        set other [lindex $chain $found]
        set chain [lreplace [lreplace $chain $found $found $last] $end $end $other]
    }
    lappend fixed_chains $chain
}

# stitching: each scan input leaves its old net for the output net of the register before it
set touched [dict create]
set index 0
set crossings 0
set same_leaf 0
foreach chain $fixed_chains {
    set previous [[lindex $port_in $index] getNet]
    set previous_inst ""
    foreach inst $chain {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL" && $old ne $previous} {
            dict set touched [$old getName] $old
            $si disconnect
            $si connect $previous
        } elseif {$old eq "NULL"} {
            $si connect $previous
        }
        if {$previous_inst ne ""} {
            if {[dict get $group_name $previous_inst] ne [dict get $group_name $inst]} {
                incr crossings
            }
            if {[[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                incr same_leaf
            }
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        set previous_inst $inst
    }
    set out [lindex $port_out $index]
    set old [$out getNet]
    if {$old ne $previous} {
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $out disconnect
        }
        $out connect $previous
    }
    puts "scan restitch: chain $index has [llength $chain] registers"
    incr index
}

# Buffers left driving nothing (repair buffers of the old scan inputs) are removed, back to the
# register; a net left with neither driver nor load is removed too.
set removed 0
set pending [dict values $touched]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTerms] ne "" } {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend pending $input
    }
}
set registers [expr {[llength $core_order] + [llength $apb_order]}]
puts "scan restitch: $registers registers, [expr {$registers - $restitch_chains - $crossings}] of\
    [expr {$registers - $restitch_chains}] neighbours in one clock group, $same_leaf on one leaf net,\
    $crossings group crossings, $removed buffers removed"
