set block [ord::get_db_block]

# Register copies share out their loads by placement. Registers with the same D and clock
# nets hold the same value in every cycle, and synthesis keeps such copies only where the
# RTL marks them keep (selects, advance and bank selects). Each load goes to the nearest
# copy, with no copy taking more than its share. Scan connections stay as they are.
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

# Moves each load to the nearest of the nets, each net driven from the matching place,
# with at most an even share on each. Returns the number of loads moved.
proc share_loads {loads nets places} {
    set share [expr {([llength $loads] + [llength $nets] - 1) / [llength $nets]}]
    set ranked {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set distances {}
        foreach place $places {
            lassign $place copy_x copy_y
            lappend distances [expr {abs($x - $copy_x) + abs($y - $copy_y)}]
        }
        set sorted [lsort -integer $distances]
        lappend ranked [list [expr {[lindex $sorted end] - [lindex $sorted 0]}] $iterm $distances]
    }
    set taken [lrepeat [llength $nets] 0]
    set moved 0
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
        lassign $entry spread iterm distances
        foreach index [lsort -integer -indices $distances] {
            if {[lindex $taken $index] < $share} {
                break
            }
        }
        lset taken $index [expr {[lindex $taken $index] + 1}]
        set target [lindex $nets $index]
        if {[$iterm getNet] ne $target} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
    return $moved
}

# Most DFFHQN outputs reach their loads through one inverter, which synthesis adds for Q.
# Loads on QN are shared among the copies' QN nets, loads behind an inverter among the
# copies' inverter outputs.
set groups 0
set moved 0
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
        set place [$inst getLocation]
        lappend direct_nets $net
        lappend direct_places $place
        set inverter {}
        foreach iterm [functional_loads $net] {
            set load [$iterm getInst]
            set output [$load findITerm Y]
            if {$inverter eq "" && [string match INV* [[$load getMaster] getName]] &&
                [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
                set inverter $iterm
                lappend inverted_nets [$output getNet]
                lappend inverted_places $place
                lappend inverted_loads {*}[functional_loads [$output getNet]]
            } else {
                lappend direct_loads $iterm
            }
        }
    }
    if {[llength $direct_nets] > 1 && [llength $direct_loads] > 0} {
        incr moved [share_loads $direct_loads $direct_nets $direct_places]
    }
    if {[llength $inverted_nets] > 1 && [llength $inverted_loads] > 0} {
        incr moved [share_loads $inverted_loads $inverted_nets $inverted_places]
    }
    incr groups
}
puts "eco: $moved loads moved among $groups groups of register copies"
