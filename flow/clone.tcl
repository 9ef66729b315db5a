set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# control register names, shared with the fan-out check
set handle [open $::env(PROJECT_DIR)/scripts/control_registers.txt]
set patterns {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend patterns "(?:$line)"
    }
}
close $handle
if {[llength $patterns] == 0} {
    utl::error FLW 960 "clone: scripts/control_registers.txt holds no pattern"
}
set control_names "(?:^|\\.)(?:[join $patterns |])$"

proc register_path {name} {
    set path [lindex [split $name \$] 0]
    regsub -all {\\?\[[0-9]+\\?\]} $path {} path
    return $path
}

# Leaf loads of a net through buffers and inverters, each as {iterm parity}, where parity
# counts the inverters on the way, and the buffers and inverters passed. A buffer or
# inverter that drives a port or is dont_touch is a leaf itself.
proc fanout_tree {net parity} {
    set leaves {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set output_net NULL
        if {[regexp {^(BUF|INV|HB)} $master_name] && ![$inst isDoNotTouch]} {
            set output_net [[$inst findITerm Y] getNet]
        }
        if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
            lappend leaves [list $iterm $parity]
            continue
        }
        lappend cells $inst
        lassign [fanout_tree $output_net [expr {$parity ^ [string match INV* $master_name]}]] \
            more_leaves more_cells
        lappend leaves {*}$more_leaves
        lappend cells {*}$more_cells
    }
    return [list $leaves $cells]
}

# The scan input that stitching adds takes one of the specification's 24 loads.
set load_limit 24
set leaf_limit [expr {$load_limit - 1}]

# loads within this many picoseconds of a register's worst are shared out by slack
set critical_window 30.0

# control registers with their leaf loads, as {inst count}
proc control_loads {block control_names} {
    set result {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set path [register_path [regsub {_clone[0-9]+} [$inst getName] {}]]
        if {![regexp {^_[0-9]+_$} $path] && ![regexp $control_names $path]} {
            continue
        }
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL"} {
            lassign [fanout_tree $output 0] leaves cells
            lappend result [list $inst [expr {[llength $leaves] + [llength [$output getBTerms]]}]]
        }
    }
    return $result
}

# wire capacitance at the slow corner
set slow [sta::find_scene slow]
if {$slow eq "NULL" || $slow eq ""} {
    utl::error FLW 962 "clone: the slow scene is not defined"
}
# farads per metre to femtofarads per micrometre
set wire_capacitance [expr {[est::wire_signal_capacitance $slow] * 1e9}]
if {$wire_capacitance <= 0} {
    utl::error FLW 963 "clone: no signal wire capacitance for the slow scene"
}

proc timing_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
        utl::error FLW 964 "clone: [$iterm getName] is not in the timing graph"
    }
    return $pin
}

proc liberty_port {iterm} {
    set port [sta::Pin_liberty_port [timing_pin $iterm]]
    if {$port eq "NULL" || $port eq ""} {
        utl::error FLW 965 "clone: [$iterm getName] has no liberty pin"
    }
    return $port
}

# An unconstrained load has no finite slack and is ranked last.
proc setup_slack {iterm} {
    set slack [get_property [timing_pin $iterm] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return 1e9
    }
    return $slack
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

# Of the nets that carry the same signal as a net, from the root before its buffers to every
# net behind them, the one whose driver is nearest to a place.
proc nearest_branch {net place} {
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] ||
            [[$driver findITerm A] getNet] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set best $net
    set best_distance {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[$net getFirstOutput] ne "NULL"} {
            set source [[[$net getFirstOutput] getInst] getLocation]
        } elseif {[llength [$net getBTerms]] > 0} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set source [list [$box xMin] [$box yMin]]
        } else {
            continue
        }
        set distance [added_wire $place [list $source] 1]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                set output [[$load findITerm Y] getNet]
                if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Splits located loads into groups of nearly equal size, cutting the longer side of their box
# each time. The group sizes follow the number of copies on each side.
proc bisect {entries copies} {
    if {$copies == 1} {
        return [list $entries]
    }
    if {[llength $entries] == 0} {
        return [lrepeat $copies {}]
    }
    set xs {}
    set ys {}
    foreach entry $entries {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set left_copies [expr {$copies / 2}]
    set split [expr {int(ceil([llength $entries] * double($left_copies) / $copies))}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $left_copies] \
        [bisect [lrange $sorted $split end] [expr {$copies - $left_copies}]]]
}

# Gives every load a copy, most critical load first, among the eight nearest copies with
# room. Each copy has its output net and, for loads behind an inverter, an inverter net.
# Capacitance is the pins plus a spanning tree of wire from the copy's place, and the slack
# of a load is taken to fall by the drive resistances times the capacitance of the nets on
# its way. A critical load takes the copy that leaves the worst slack on that copy highest,
# its own included, so that critical loads spread over the copies. Any other load takes the
# copy that it adds the least capacitance to, since sending it away from copies with
# critical loads would only lengthen the wires. Returns the copy index of every load.
proc share_loads {loads places fixed own_inputs} {
    upvar 1 dbu dbu wire_capacitance wire_capacitance leaf_limit leaf_limit
    upvar 1 flop_drive flop_drive inverter_drive inverter_drive inverter_input inverter_input
    upvar 1 critical_window critical_window
    set copies [llength $places]
    set taken {}
    set direct_capacitance {}
    set inverted_capacitance {}
    set direct_points {}
    set inverted_points {}
    set direct_worst {}
    set inverted_worst {}
    foreach place $places {
        lappend taken $own_inputs
        lappend direct_capacitance 0.0
        lappend inverted_capacitance 0.0
        lappend direct_points [list $place]
        lappend inverted_points {}
        lappend direct_worst 1e30
        lappend inverted_worst 1e30
    }
    lset taken 0 $fixed

    set ranked {}
    set index 0
    foreach load $loads {
        lappend ranked [list [lindex $load 3] $index]
        incr index
    }
    set ranked [lsort -real -index 0 $ranked]
    set critical_limit [expr {[lindex $ranked 0 0] + $critical_window}]
    set assignment [lrepeat [llength $loads] -1]
    foreach entry $ranked {
        set index [lindex $entry 1]
        lassign [lindex $loads $index] iterm parity point own pin_capacitance
        set critical [expr {$own <= $critical_limit}]

        # the eight nearest copies with room are weighed
        set distances {}
        for {set copy 0} {$copy < $copies} {incr copy} {
            if {[lindex $taken $copy] < $leaf_limit} {
                lappend distances [list [added_wire $point [list [lindex $places $copy]] 1] $copy]
            }
        }
        set best -1
        foreach candidate [lrange [lsort -real -index 0 $distances] 0 7] {
            set copy [lindex $candidate 1]
            set direct [lindex $direct_capacitance $copy]
            set inverted [lindex $inverted_capacitance $copy]
            set direct_own [lindex $direct_worst $copy]
            set inverted_own [lindex $inverted_worst $copy]
            if {$parity} {
                set points [lindex $inverted_points $copy]
                if {[llength $points] == 0} {
                    set points [list [lindex $places $copy]]
                    set direct [expr {$direct + $inverter_input}]
                }
                set added [expr {$pin_capacitance + $wire_capacitance * [added_wire $point $points $dbu]}]
                set inverted [expr {$inverted + $added}]
                set inverted_own [expr {min($inverted_own, $own)}]
            } else {
                set added [expr {$pin_capacitance +
                                 $wire_capacitance * [added_wire $point [lindex $direct_points $copy] $dbu]}]
                set direct [expr {$direct + $added}]
                set direct_own [expr {min($direct_own, $own)}]
            }
            set slack [expr {min($direct_own - $flop_drive * $direct,
                                 $inverted_own - $flop_drive * $direct - $inverter_drive * $inverted)}]
            if {!$critical} {
                set slack [expr {-$added}]
            }
            if {$best < 0 || $slack > $best_slack || ($slack == $best_slack && $added < $best_added)} {
                set best $copy
                set best_slack $slack
                set best_added $added
                set best_direct $direct
                set best_inverted $inverted
                set best_direct_own $direct_own
                set best_inverted_own $inverted_own
            }
        }
        if {$best < 0} {
            utl::error FLW 966 "clone: no copy has room for [$iterm getName]"
        }
        lset assignment $index $best
        lset taken $best [expr {[lindex $taken $best] + 1}]
        lset direct_capacitance $best $best_direct
        lset inverted_capacitance $best $best_inverted
        lset direct_worst $best $best_direct_own
        lset inverted_worst $best $best_inverted_own
        if {$parity} {
            if {[llength [lindex $inverted_points $best]] == 0} {
                lset inverted_points $best [list [lindex $places $best]]
            }
            lset inverted_points $best [concat [lindex $inverted_points $best] [list $point]]
        } else {
            lset direct_points $best [concat [lindex $direct_points $best] [list $point]]
        }
    }
    return $assignment
}

proc worst_slow_slack {pins} {
    set paths [find_timing_paths -through $pins -path_delay max -scenes slow \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Every register is shared out on the timing of the placed netlist, and only then are copies
# made and loads moved. Loads that cannot move (scan inputs, ports and dont_touch cells) stay
# on the register itself, which is copy 0. Copies add loads to the register that drives
# their D input, so the step repeats until no control register is over the limit: a reset
# passes through two register levels for that reason.
set cloned 0
set made 0
set moved_pins {}
set before none
set refused [dict create]
set stuck [dict create]
set largest_before 0
for {set round 1} {1} {incr round} {
    set overloaded {}
    foreach entry [control_loads $block $control_names] {
        lassign $entry inst count
        if {$round == 1} {
            set largest_before [expr {max($largest_before, $count)}]
        }
        if {$count <= $leaf_limit || [dict exists $stuck [$inst getName]]} {
            continue
        }
        # A synchronizer's first stage may feed one flop only, so its stages are not cloned.
        if {[regexp {(^|\.)(u_synchronizer|u_\w+_sync)\.(stage_first|stage_second|data_out)$} \
                [register_path [$inst getName]]]} {
            dict set refused [$inst getName] $count
            continue
        }
        lappend overloaded $entry
    }
    if {[llength $overloaded] == 0} {
        break
    }

    # Of two registers where one drives the other, only one is cloned in a round: the copies
    # of the driven one would take their inputs from nets that the other one removes.
    set chosen [dict create]
    set driven [dict create]
    set ready {}
    foreach entry $overloaded {
        set inst [lindex $entry 0]
        if {[dict exists $driven $inst]} {
            continue
        }
        lassign [fanout_tree [[$inst findITerm QN] getNet] 0] leaves cells
        set load_insts {}
        set waits 0
        foreach leaf $leaves {
            set load_inst [[lindex $leaf 0] getInst]
            if {$load_inst ne $inst && [dict exists $chosen $load_inst]} {
                set waits 1
                break
            }
            lappend load_insts $load_inst
        }
        if {$waits} {
            continue
        }
        dict set chosen $inst 1
        foreach load_inst $load_insts {
            dict set driven $load_inst 1
        }
        lappend ready $entry
    }
    set overloaded $ready
    if {$round > 20} {
        set names {}
        foreach entry [lrange $overloaded 0 4] {
            lappend names [[lindex $entry 0] getName]
        }
        utl::error FLW 969 "clone: [llength $overloaded] registers are still over the limit after 20\
            rounds: [join $names {, }]"
    }
    estimate_parasitics -placement

    set plans {}
    set round_pins {}
    foreach entry $overloaded {
        lassign $entry inst count
        set output [[$inst findITerm QN] getNet]
        lassign [fanout_tree $output 0] leaves cells

        set flop_drive [get_property [liberty_port [$inst findITerm QN]] drive_resistance]
        set inverter_master ""
        foreach cell $cells {
            if {[string match INV* [[$cell getMaster] getName]]} {
                set inverter_master [$cell getMaster]
                set inverter_drive [get_property [liberty_port [$cell findITerm Y]] drive_resistance]
                set inverter_input [get_property [liberty_port [$cell findITerm A]] capacitance]
                break
            }
        }
        if {$inverter_master eq ""} {
            set inverter_drive 0.0
            set inverter_input 0.0
        }

        # A register that feeds its own input keeps that pin, and each copy feeds its own.
        set fixed [llength [$output getBTerms]]
        set loads {}
        set kept {}
        set own_inputs {}
        foreach leaf $leaves {
            lassign $leaf iterm parity
            set load_inst [$iterm getInst]
            if {$load_inst eq $inst} {
                lappend own_inputs [list [[$iterm getMTerm] getName] $parity]
            }
            if {$load_inst eq $inst || [[$iterm getMTerm] getName] eq "SI" || [$load_inst isDoNotTouch] ||
                [regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]]} {
                lappend kept $leaf
                incr fixed
                continue
            }
            set own [setup_slack $iterm]
            set pin_capacitance [get_property [liberty_port $iterm] capacitance]
            lappend loads [list $iterm $parity [$load_inst getLocation] $own $pin_capacitance]
        }
        if {$fixed > $leaf_limit} {
            dict set stuck [$inst getName] $fixed
            continue
        }
        foreach load $loads {
            lappend round_pins [timing_pin [lindex $load 0]]
        }
        set room [expr {max(0, $leaf_limit - $fixed)}]
        set room_per_copy [expr {$leaf_limit - [llength $own_inputs]}]
        set copies [expr {1 + (max(0, [llength $loads] - $room) + $room_per_copy - 1) / $room_per_copy}]

        # first places from the loads' spread, then from the timing share, twice
        set located {}
        set index 0
        foreach load $loads {
            lassign [lindex $load 2] x y
            lappend located [list $index $x $y]
            incr index
        }
        set places {}
        foreach group [bisect $located $copies] {
            set points [list [$inst getLocation]]
            if {[llength $group] > 0} {
                set points {}
            }
            foreach member $group {
                lappend points [lrange $member 1 2]
            }
            lappend places [centroid $points]
        }
        # the register keeps the group nearest to it
        set nearest 0
        for {set copy 1} {$copy < $copies} {incr copy} {
            if {[added_wire [$inst getLocation] [list [lindex $places $copy]] 1] <
                [added_wire [$inst getLocation] [list [lindex $places $nearest]] 1]} {
                set nearest $copy
            }
        }
        set places [concat [list [lindex $places $nearest]] [lreplace $places $nearest $nearest]]

        for {set pass 0} {$pass < 2} {incr pass} {
            set assignment [share_loads $loads $places $fixed [llength $own_inputs]]
            set new_places {}
            for {set copy 0} {$copy < $copies} {incr copy} {
                set points {}
                foreach load $loads copy_of $assignment {
                    if {$copy_of == $copy} {
                        lappend points [lindex $load 2]
                    }
                }
                lappend new_places [expr {[llength $points] ? [centroid $points] : [lindex $places $copy]}]
            }
            set places $new_places
        }
        lappend plans [list $inst $copies $places $loads $assignment $kept $own_inputs $cells \
            $inverter_master $inverter_drive]
    }

    # the summary's figure before is that of the netlist as placed, before the first round
    set slack [worst_slow_slack $round_pins]
    if {$round == 1} {
        set before $slack
    }
    lappend moved_pins {*}$round_pins
    incr cloned [llength $plans]
    set round_made $made

    # copies, their inverters and the loads
    foreach plan $plans {
        lassign $plan inst copies places loads assignment kept own_inputs cells inverter_master \
            inverter_drive
        set own_pins {}
        set own_inverted 0
        foreach own_input $own_inputs {
            lappend own_pins [lindex $own_input 0]
            set own_inverted [expr {$own_inverted || [lindex $own_input 1]}]
        }
        # a copy's name puts _clone<N> after the register's, ahead of the cell type of synthesis
        set name [$inst getName]
        regexp {^([^$]*)(.*)$} $name -> register cell_type
        set qn_nets [list [[$inst findITerm QN] getNet]]
        set suffixes [list ""]
        set clones [list $inst]
        $inst setLocation {*}[lindex $places 0]
        set number 0
        for {set copy 1} {$copy < $copies} {incr copy} {
            incr number
            while {[$block findInst "${register}_clone$number$cell_type"] ne "NULL"} {
                incr number
            }
            lappend suffixes "_clone$number"
            set clone [odb::dbInst_create $block [$inst getMaster] "${register}_clone$number$cell_type"]
            lappend clones $clone
            # inputs from the nearest branch of their buffer trees, scan_en above all
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] || $pin eq "SI" || $pin in $own_pins || $net eq "NULL"} {
                    continue
                }
                if {[$net getSigType] eq "SIGNAL"} {
                    set net [nearest_branch $net [lindex $places $copy]]
                }
                [$clone findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block "${register}_clone${number}_output"]
            [$clone findITerm QN] connect $net
            $clone setLocation {*}[lindex $places $copy]
            $clone setPlacementStatus PLACED
            lappend qn_nets $net
            incr made
        }

        # inverters where loads were behind one, each at the centroid of its loads
        set inverted_nets [lrepeat $copies NULL]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set points {}
            foreach load $loads copy_of $assignment {
                if {$copy_of == $copy && [lindex $load 1]} {
                    lappend points [lindex $load 2]
                }
            }
            if {$copy == 0} {
                foreach leaf $kept {
                    if {[lindex $leaf 1]} {
                        lappend points [[[lindex $leaf 0] getInst] getLocation]
                    }
                }
            } elseif {$own_inverted} {
                lappend points [lindex $places $copy]
            }
            if {[llength $points] == 0} {
                continue
            }
            if {$inverter_master eq ""} {
                utl::error FLW 968 "clone: $name has loads behind an odd number of buffers and no inverter"
            }
            set place [centroid $points]

            # the smallest inverter of the family whose drive delay stays within 15 ps
            set capacitance 0.0
            set reached [list $place]
            foreach load $loads copy_of $assignment {
                lassign $load iterm parity point own pin_capacitance
                if {$copy_of == $copy && $parity} {
                    set capacitance [expr {$capacitance + $pin_capacitance +
                                           $wire_capacitance * [added_wire $point $reached $dbu]}]
                    lappend reached $point
                }
            }
            set master $inverter_master
            if {[regexp {^INVx([0-9]+)_(ASAP7_75t_.*)$} [$inverter_master getName] -> drive family]} {
                foreach size {1 2 3 4 5 6 8} {
                    set candidate [[ord::get_db] findMaster INVx${size}_$family]
                    if {$candidate eq "NULL"} {
                        continue
                    }
                    set master $candidate
                    if {$inverter_drive * $drive / $size * $capacitance <= 15.0} {
                        break
                    }
                }
            }

            # A copy cloned again in a later round finds its first inverter's names taken.
            set suffix [lindex $suffixes $copy]
            set inverter_name "${register}${suffix}_inverter"
            set inverted_name "${register}${suffix}_inverted"
            set number 0
            while {[$block findInst $inverter_name] ne "NULL" || [$block findNet $inverted_name] ne "NULL"} {
                incr number
                set inverter_name "${register}${suffix}_inverter$number"
                set inverted_name "${register}${suffix}_inverted$number"
            }
            set inverter [odb::dbInst_create $block $master $inverter_name]
            [$inverter findITerm A] connect [lindex $qn_nets $copy]
            set net [odb::dbNet_create $block $inverted_name]
            [$inverter findITerm Y] connect $net
            $inverter setLocation {*}$place
            $inverter setPlacementStatus PLACED
            lset inverted_nets $copy $net
        }

        foreach load $loads copy_of $assignment {
            lassign $load iterm parity
            $iterm disconnect
            $iterm connect [lindex [expr {$parity ? $inverted_nets : $qn_nets}] $copy_of]
        }
        foreach leaf $kept {
            lassign $leaf iterm parity
            if {[$iterm getNet] ne [lindex $qn_nets 0] || $parity} {
                $iterm disconnect
                $iterm connect [lindex [expr {$parity ? $inverted_nets : $qn_nets}] 0]
            }
        }
        for {set copy 1} {$copy < $copies} {incr copy} {
            set clone [lindex $clones $copy]
            foreach own_input $own_inputs {
                lassign $own_input pin parity
                [$clone findITerm $pin] connect [lindex [expr {$parity ? $inverted_nets : $qn_nets}] $copy]
            }
        }

        # the emptied buffers and inverters
        set emptied {}
        foreach cell $cells {
            set net [[$cell findITerm Y] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] < 0} {
                    utl::error FLW 970 "clone: [$iterm getName] is still on [$net getName], which is removed"
                }
            }
            lappend emptied $net
        }
        foreach cell $cells {
            odb::dbInst_destroy $cell
        }
        foreach net $emptied {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "clone: round $round, [llength $plans] registers, [expr {$made - $round_made}] copies,\
        worst setup slack of their loads $slack ps before"
}
dict for {name count} $refused {
    utl::warn FLW 961 "clone: synchronizer stage $name drives $count loads and is not cloned"
}
dict for {name count} $stuck {
    utl::warn FLW 967 "clone: $name keeps $count loads that cannot move (scan inputs, ports, dont_touch)"
}

# supplies of the new copies and inverters
global_connect

# largest leaf load of any control register after the step
set largest 0
foreach entry [control_loads $block $control_names] {
    set largest [expr {max($largest, [lindex $entry 1])}]
}

set after none
if {[llength $moved_pins] > 0} {
    estimate_parasitics -placement
    set after [worst_slow_slack $moved_pins]
}
puts "clone: $cloned registers cloned, $made copies made, largest leaf load $largest_before\
    before and $largest after (scan inputs not stitched yet), worst setup slack of the moved\
    loads $before ps before and $after ps after"
