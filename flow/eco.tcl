set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register copies share out their loads from post-placement timing. Registers with the same
# D and clock nets hold the same value in every cycle, and synthesis keeps such copies only
# where the RTL marks them keep (selects, advance and bank selects). Scan connections stay
# as they are.
set copies [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$data ne "NULL" && $clock ne "NULL"} {
        dict lappend copies "[$data getId] [$clock getId]" $inst
    }
}

proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# timing after placement
estimate_parasitics -placement
if {[llength [all_clocks]] == 0} {
    utl::error FLW 950 "eco: no clocks are defined, so the loads cannot be ranked by slack"
}
set slow [sta::find_scene slow]
if {$slow eq "NULL" || $slow eq ""} {
    utl::error FLW 951 "eco: the slow scene is not defined"
}
# farads per metre to femtofarads per micrometre
set wire_capacitance [expr {[est::wire_signal_capacitance $slow] * 1e9}]
if {$wire_capacitance <= 0} {
    utl::error FLW 952 "eco: no signal wire capacitance for the slow scene"
}

proc timing_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
        utl::error FLW 953 "eco: [$iterm getName] is not in the timing graph"
    }
    return $pin
}

# The pin's slack_max is the worst setup slack over both scenes. With ideal clocks every
# path is slower at the slow corner, so this is the slow corner's slack. A load without a
# finite slack stops the step, since the ranking would be blind there.
proc setup_slack {iterm} {
    set slack [get_property [timing_pin $iterm] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        utl::error FLW 954 "eco: no setup slack at [$iterm getName]"
    }
    return $slack
}

proc pin_capacitance {iterm} {
    set port [sta::Pin_liberty_port [timing_pin $iterm]]
    if {$port eq "NULL" || $port eq ""} {
        utl::error FLW 955 "eco: [$iterm getName] has no liberty pin"
    }
    return [get_property $port capacitance]
}

proc location {iterm} {
    return [[$iterm getInst] getLocation]
}

# Wire that joins a point to the nearest point already on a net, in micrometres.
proc added_wire {point points dbu} {
    lassign $point x y
    set shortest {}
    foreach other $points {
        lassign $other other_x other_y
        set length [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    return $shortest
}

proc drive_resistance {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 956 "eco: [$net getName] has no driver"
    }
    return [get_property [sta::Pin_liberty_port [timing_pin $driver]] drive_resistance]
}

# Gives the loads to the nets, each net driven from the matching place, most critical load
# first. Capacitance is estimated as the pins plus a spanning tree of wire from the driver,
# and a load's slack is taken to fall by the driver's resistance times any capacitance added
# to its net. Each load takes the copy with room that leaves the worst slack on that copy,
# its own included, highest, so that later loads keep off copies that carry critical ones.
# Fixed loads (scan inputs and the inverter) count against the cap and their slack is kept
# as well. Adds the loads that change nets to the moves.
proc share_loads {name loads nets places} {
    upvar 1 dbu dbu wire_capacitance wire_capacitance load_limit load_limit
    upvar 1 moves moves largest largest
    set movable [dict create]
    foreach iterm $loads {
        dict set movable $iterm 1
    }

    # present nets and the fixed loads
    set resistance {}
    set taken {}
    set carried {}
    set reached {}
    set worst {}
    set origin [dict create]
    foreach net $nets place $places {
        set drive [drive_resistance $net]
        set existing 0.0
        set points [list $place]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set wire [added_wire [location $iterm] $points $dbu]
                set existing [expr {$existing + [pin_capacitance $iterm] +
                                    $wire_capacitance * $wire}]
                lappend points [location $iterm]
            }
        }
        set count 0
        set capacitance 0.0
        set points [list $place]
        set margin {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set own [expr {[setup_slack $iterm] + $drive * $existing}]
            if {[dict exists $movable $iterm]} {
                dict set origin $iterm $own
                continue
            }
            incr count
            set wire [added_wire [location $iterm] $points $dbu]
            set capacitance [expr {$capacitance + [pin_capacitance $iterm] +
                                   $wire_capacitance * $wire}]
            lappend points [location $iterm]
            if {$margin eq "" || $own < $margin} {
                set margin $own
            }
        }
        lappend resistance $drive
        lappend taken $count
        lappend carried $capacitance
        lappend reached $points
        lappend worst [expr {$margin eq "" ? 1e30 : $margin}]
    }

    # When the copies cannot hold every load within the limit, the loads are spread evenly
    # and the group is reported, so that the fan-out check after placement shows it.
    set total [expr {[llength $loads] + [tcl::mathop::+ {*}$taken]}]
    set even [expr {($total + [llength $nets] - 1) / [llength $nets]}]
    set cap $load_limit
    if {$even > $load_limit} {
        set cap $even
        puts "eco: warning: [llength $nets] copies of $name carry $total loads,\
            so each takes up to $cap"
    }

    # The slack kept per load has the drive delay of its present net taken out, so that it
    # can be set against any copy.
    set ranked {}
    foreach iterm $loads {
        if {![dict exists $origin $iterm]} {
            utl::error FLW 957 "eco: [$iterm getName] is not on a copy's net"
        }
        lappend ranked [list [dict get $origin $iterm] $iterm]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry own iterm
        set point [location $iterm]
        set load_capacitance [pin_capacitance $iterm]
        set best -1
        for {set index 0} {$index < [llength $nets]} {incr index} {
            if {[lindex $taken $index] >= $cap} {
                continue
            }
            set wire [added_wire $point [lindex $reached $index] $dbu]
            set capacitance [expr {[lindex $carried $index] + $load_capacitance +
                                   $wire_capacitance * $wire}]
            set slack [expr {min([lindex $worst $index], $own) -
                             [lindex $resistance $index] * $capacitance}]
            if {$best < 0 || $slack > $best_slack ||
                ($slack == $best_slack && $capacitance < $best_capacitance)} {
                set best $index
                set best_slack $slack
                set best_capacitance $capacitance
            }
        }
        lset taken $best [expr {[lindex $taken $best] + 1}]
        lset carried $best $best_capacitance
        lset reached $best [concat [lindex $reached $best] [list $point]]
        lset worst $best [expr {min([lindex $worst $best], $own)}]
        set target [lindex $nets $best]
        if {[$iterm getNet] ne $target} {
            lappend moves [list $iterm $target]
        }
    }
    set largest [tcl::mathfunc::max $largest {*}$taken]
}

# Most DFFHQN outputs reach their loads through one inverter, which synthesis adds for Q.
# Loads on QN are shared among the copies' QN nets, loads behind an inverter among the
# copies' inverter outputs, each measured from its own inverter.
set load_limit 24
set moves {}
set largest 0
set groups 0
dict for {key group} $copies {
    if {[llength $group] < 2} {
        continue
    }
    set direct_nets {}
    set direct_places {}
    set direct_loads {}
    set inverted_nets {}
    set inverted_places {}
    set inverted_loads {}
    foreach inst $group {
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        lappend direct_nets $net
        lappend direct_places [$inst getLocation]
        set inverter {}
        foreach iterm [functional_loads $net] {
            set load [$iterm getInst]
            set output [$load findITerm Y]
            if {$inverter eq "" && [string match INV* [[$load getMaster] getName]] &&
                [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
                set inverter $iterm
                lappend inverted_nets [$output getNet]
                lappend inverted_places [$load getLocation]
                lappend inverted_loads {*}[functional_loads [$output getNet]]
            } else {
                lappend direct_loads $iterm
            }
        }
    }
    if {[llength $direct_nets] > 1 && [llength $direct_loads] > 0} {
        share_loads [[lindex $group 0] getName] $direct_loads $direct_nets $direct_places
    }
    if {[llength $inverted_nets] > 1 && [llength $inverted_loads] > 0} {
        share_loads "[[lindex $group 0] getName] (inverted)" $inverted_loads $inverted_nets \
            $inverted_places
    }
    incr groups
}

# Every load is ranked and given its copy on the timing of the placed netlist, and only then
# are the nets changed. The summary takes the worst path through the moved loads at the slow
# scene, before the change and after parasitics are estimated again on the new nets.
proc worst_slow_slack {pins} {
    set paths [find_timing_paths -through [get_pins $pins] -path_delay max -scenes slow \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        utl::error FLW 958 "eco: no setup path at the slow corner through the moved loads"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set moved_pins {}
foreach move $moves {
    lappend moved_pins [[lindex $move 0] getName]
}
set before none
set after none
if {[llength $moves] > 0} {
    set before [worst_slow_slack $moved_pins]
}

foreach move $moves {
    lassign $move iterm target
    $iterm disconnect
    $iterm connect $target
}

if {[llength $moves] > 0} {
    estimate_parasitics -placement
    set after [worst_slow_slack $moved_pins]
}
puts "eco: [llength $moves] loads moved among $groups groups of register copies, largest copy\
    load $largest, worst setup slack of the moved loads $before ps before and $after ps after"
