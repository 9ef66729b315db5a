# Functional ECO on the routed database: the changed registers' cones from the resynthesized
# netlist (eco/cone_diff.py), placed among locked cells, clocked from a leaf of their clock
# group, stitched into that group's chain, and routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
source $::env(ECO_PATCH_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc eco_log {text} {
    puts "eco: $text"
    puts $::report $text
}

proc db_name {name} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "eco: no instance $name in the routed database"
    }
    return $inst
}

proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets whose pins change, for the incremental route
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# leaves: the nets of the database that the new cones read
set created {}
set net_map [dict create]
set new_registers {}
foreach register $eco_registers {
    lassign $register name master pins
    if {[$block findInst [db_name $name]] eq "NULL"} {
        lappend new_registers $name
    }
}
set net_count 0
proc new_net {} {
    incr ::net_count
    set net [odb::dbNet_create $::block "eco_net_$::net_count"]
    return $net
}

# A register that the clone step copied reads the same through every copy. The new cone
# reads the copy with the fewest loads, so that no control register goes past the 24 loads
# of the specification's fan-out rule.
set copies [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone[0-9]+(\$.*)$} [$inst getName] -> stem suffix]} {
        dict lappend copies "$stem$suffix" $inst
    }
}

proc leaf_loads {net} {
    set total 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr total
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $outputs]} {
            foreach output $outputs {
                incr total [leaf_loads [$output getNet]]
            }
        } else {
            incr total
        }
    }
    return $total
}

proc least_loaded_copy {inst added} {
    set best $inst
    set best_loads 1000000
    set candidates [concat [list $inst] [expr {[dict exists $::copies [$inst getName]] ? [dict get $::copies [$inst getName]] : {}}]]
    foreach candidate $candidates {
        set net [[$candidate findITerm QN] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [leaf_loads $net]}]
        if {$loads < $best_loads} {
            set best $candidate
            set best_loads $loads
        }
    }
    if {[llength $candidates] > 1 || $best_loads + $added > 24} {
        eco_log "leaf: [$best getName] of [llength $candidates] copies, $best_loads loads and $added new"
    }
    return $best
}

# new loads on each leaf net
set leaf_reads [dict create]
foreach leaf $eco_leaves {
    dict set leaf_reads [lindex $leaf 0] 0
}
foreach cell $eco_cells {
    foreach {pin net} [lindex $cell 2] {
        if {[dict exists $leaf_reads $net]} {
            dict incr leaf_reads $net
        }
    }
}
foreach register $eco_registers {
    set net [dict get [lindex $register 2] D]
    if {[dict exists $leaf_reads $net]} {
        dict incr leaf_reads $net
    }
}

foreach leaf $eco_leaves {
    lassign $leaf net kind first second third
    switch $kind {
        state {
            if {$third} {
                continue
            }
            set iterm [[least_loaded_copy [find_inst $first] [dict get $leaf_reads $net]] findITerm $second]
            set db_net [$iterm getNet]
            if {$db_net eq "NULL"} {
                set db_net [new_net]
                $iterm connect $db_net
            }
        }
        port {
            set db_net [[$block findBTerm $first] getNet]
            # an input port's own buffer isolates it, so the cone reads the buffer's output
            set loads [lmap iterm [$db_net getITerms] {expr {[is_load $iterm] ? $iterm : [continue]}}]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set db_net [[$buffer findITerm Y] getNet]
                }
            }
        }
        const {
            set tie_master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $block $tie_master "eco_cell_tie_$net_count"]
            lappend created $tie
            set db_net [new_net]
            [$tie findITerm [expr {$first ? "H" : "L"}]] connect $db_net
        }
        default {
            utl::error FLW 961 "eco: leaf $net has no source"
        }
    }
    dict set net_map $net $db_net
}

proc map_net {net} {
    if {![dict exists $::net_map $net]} {
        dict set ::net_map $net [new_net]
    }
    return [dict get $::net_map $net]
}

# registers: changed ones keep their cell and take the new cone on D; new ones are scan
# flip-flops with the name that synthesis gave them
set swept_nets {}
foreach register $eco_registers {
    lassign $register name master pins
    set pin_nets [dict create {*}$pins]
    if {$name in $new_registers} {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
            utl::error FLW 962 "eco: $name is a $master, which has no scan twin"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
        lappend created $inst
        [$inst findITerm QN] connect [map_net [dict get $pin_nets QN]]
        [$inst findITerm D] connect [map_net [dict get $pin_nets D]]
        eco_log "register added: $name"
    } else {
        set inst [find_inst $name]
        set old_net [[$inst findITerm D] getNet]
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect [map_net [dict get $pin_nets D]]
        lappend swept_nets $old_net
        touch $old_net
        eco_log "register changed: $name"
    }
    touch [[$inst findITerm D] getNet]
}

# cone cells
set cell_count 0
foreach cell $eco_cells {
    lassign $cell name master pins
    incr cell_count
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_$cell_count"]
    lappend created $inst
    foreach {pin net} $pins {
        set db_net [map_net $net]
        [$inst findITerm $pin] connect $db_net
        touch $db_net
    }
}
foreach net [dict values $net_map] {
    touch $net
}

# dead gates of the old cones, back to the first cell that still drives a load
set removed {}
set removed_boxes {}
while {[llength $swept_nets]} {
    set net [lindex $swept_nets 0]
    set swept_nets [lrange $swept_nets 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? $iterm : [continue]}}]
    if {[llength $loads]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fake|TAP|FILL|DECAP)} $master_name]} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {[is_load $other]} {
                    set live 1
                }
            }
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend inputs $input_net
            touch $input_net
        }
    }
    lappend removed "[$inst getName] $master_name"
    set box [$inst getBBox]
    lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    lappend swept_nets {*}$inputs
}
foreach gate $removed {
    eco_log "gate removed: $gate"
}

# Placement targets. A new register goes beside the unchanged register of its clock group
# that lies nearest the cells its cone reads, and takes that register's leaf net; a cone
# cell goes to the mean of the cells on its nets, found over a few rounds.
proc connected_centers {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $::position $other_inst]} {
                lappend points [dict get $::position $other_inst]
            }
        }
    }
    return $points
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set position [dict create]
set new_set [dict create]
foreach inst $created {
    dict set new_set $inst 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst]} {
        dict set position $inst [inst_center $inst]
    }
}

set cells [lmap inst $created {expr {[string match eco_cell_* [$inst getName]] ? $inst : [continue]}}]
proc spread {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set points [connected_centers $inst]
            if {[llength $points]} {
                dict set ::position $inst [mean $points]
            }
        }
    }
}
spread $cells 6

set sibling_table [dict create {*}[join $eco_siblings]]
set leaf_of [dict create]
foreach name $new_registers {
    set inst [find_inst $name]
    set points [connected_centers $inst]
    set siblings {}
    foreach sibling [dict get $sibling_table $name] {
        lappend siblings [find_inst $sibling]
    }
    if {![llength $points]} {
        set points [lmap sibling $siblings {dict get $position $sibling}]
    }
    lassign [mean $points] x y
    set best ""
    set best_distance 0
    foreach sibling $siblings {
        lassign [dict get $position $sibling] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    set clock_net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    dict set leaf_of $inst $best
    dict set position $inst [dict get $position $best]
    eco_log "clock: $name on [$clock_net getName], beside [$best getName]"
}

spread $cells 6
foreach inst $created {
    if {![dict exists $position $inst]} {
        utl::error FLW 963 "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Room for the new cells: the fillers around each target are lifted, every other cell is
# locked, and the detailed placer moves only the new cells. Fillers that no new cell
# covers go back under their own names.
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        dict lappend fillers_by_row [[$inst getBBox] yMin] $inst
    }
}
set lifted {}
set margin [expr {2 * $dbu}]
foreach inst $created {
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set x0 [expr {[$box xMin] - $margin - [[$inst getMaster] getWidth]}]
    set x1 [expr {[$box xMax] + $margin + [[$inst getMaster] getWidth]}]
    set y0 [expr {[$box yMin] - $height}]
    set y1 [expr {[$box yMax] + $height}]
    dict for {row fillers} $fillers_by_row {
        if {$row + $height <= $y0 || $row >= $y1} {
            continue
        }
        set kept {}
        foreach other $fillers {
            set other_box [$other getBBox]
            if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
                lappend kept $other
                continue
            }
            lappend lifted [list [$other getName] [[$other getMaster] getName] [$other getOrient] [$other getLocation]]
            dict unset position $other
            odb::dbInst_destroy $other
        }
        dict set fillers_by_row $row $kept
    }
}
set lifted [lsort -unique $lifted]
eco_log "fillers lifted: [llength $lifted]"

set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst]} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [dict keys $statuses] {
    $inst setPlacementStatus [dict get $statuses $inst]
}
foreach inst $created {
    set box [$inst getBBox]
    eco_log "placed: [$inst getName] [[$inst getMaster] getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

proc overlaps {box boxes} {
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set new_boxes {}
foreach inst $created {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set displaced {}
foreach filler $lifted {
    lassign $filler name master orient location
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {[overlaps [$inst getBBox] $new_boxes]} {
        odb::dbInst_destroy $inst
        lappend displaced $name
    }
}
foreach name $displaced {
    eco_log "filler displaced: $name"
}

# Scan: each new flip-flop goes into its chain just ahead of the nearest flip-flop on its
# own leaf net, and takes that flip-flop's scan enable.
foreach name $new_registers {
    set inst [find_inst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || [lsearch -exact $created $other] >= 0} {
            continue
        }
        if {[[$other findITerm SI] getNet] eq "NULL"} {
            continue
        }
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 964 "eco: no scan flip-flop on [$clock_net getName] for $name"
    }
    set scan_net [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    touch $scan_net
    touch [[$inst findITerm QN] getNet]
    touch [[$inst findITerm SE] getNet]
    eco_log "scan: $name ahead of [$best getName] on [$scan_net getName]"
}

# New fillers in the gaps that the new cells and the removed gates left. The detailed
# placer's filler command takes the present fillers for empty space, so the gaps are filled
# here, row by row, widest filler first.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
        lappend fill_masters [list [$master getWidth] $master]
    }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}
set fill_rows [dict create]
foreach box [concat $new_boxes $removed_boxes] {
    lassign $box x0 y0 x1 y1
    dict for {y row} $rows {
        if {$y >= $y0 && $y < $y1} {
            dict set fill_rows $y 1
        }
    }
}
set spans [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {y unused} $fill_rows {
        if {[$box yMin] <= $y && [$box yMax] > $y} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
    }
}
set added_fillers 0
dict for {y unused} $fill_rows {
    set row [dict get $rows $y]
    set row_box [$row getBBox]
    set edge [$row_box xMin]
    foreach span [concat [lsort -integer -index 0 [dict get $spans $y]] [list [list [$row_box xMax] [$row_box xMax]]]] {
        lassign $span start end
        while {$edge < $start} {
            set placed 0
            foreach candidate $fill_masters {
                lassign $candidate width master
                if {$edge + $width <= $start} {
                    incr added_fillers
                    set filler [odb::dbInst_create $block $master "ECO_FILLER_$added_fillers"]
                    $filler setOrient [$row getOrient]
                    $filler setLocation $edge $y
                    $filler setPlacementStatus PLACED
                    set edge [expr {$edge + $width}]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                utl::error FLW 966 "eco: a gap of [expr {$start - $edge}] units at $edge $y takes no filler"
            }
        }
        if {$end > $edge} {
            set edge $end
        }
    }
}
eco_log "fillers added: $added_fillers"

# supplies of the new cells
global_connect
check_placement -verbose

# incremental route: the wires of every net whose pins changed go, and those nets are
# routed again from new guides
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_log "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    eco_log "net rerouted: $name"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 965 "eco: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

eco_log "cells created: [llength $created], gates removed: [llength $removed], fillers displaced: [llength $displaced]"
close $report
orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_1_patch.sdc
