# The latency balancer pads branches with chains of delay buffers up to its own estimate of
# the slowest branch, which lies well above the slowest branch as timed. Buffers come out of
# each chain, topmost chain first, as long as every register below it stays at or after the
# earliest register of the tree.
set block [ord::get_db_block]

proc clock_sinks {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* $master]} {
            lappend found {*}[clock_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            lappend found [string map {\\ {}} [$inst getName]]/CLK
        }
    }
    return $found
}

proc pin_late {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set latest ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] || $clock ne "clk_core"} {
                continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock clk_core] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

proc delay_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
            continue
        }
        set chain [list $inst]
        while {1} {
            set output [[[lindex $chain end] findITerm Y] getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm getInst}] [lindex $chain end]]
            if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} {
                break
            }
            lappend chain [lindex $loads 0]
        }
        lappend chains $chain
    }
    return $chains
}

sta::worst_slack_cmd max
set latency {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
        set time [pin_late $name]
        if {$time ne ""} {
            dict set latency $name $time
        }
    }
}
set earliest [tcl::mathfunc::min {*}[dict values $latency]]
puts [format "clock trim: registers from %.1f to %.1f ps before trimming" \
    [expr {$earliest * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $latency]] * 1e12}]]

# topmost chains first, so that lower chains see what was taken out above them
set ordered {}
foreach chain [delay_chains $block] {
    set top [string map {\\ {}} [[lindex $chain 0] getName]]/A
    set bottom [string map {\\ {}} [[lindex $chain end] getName]]/Y
    lappend ordered [list [pin_late $top] [pin_late $bottom] $chain]
}
set removed {}
foreach entry [lsort -real -index 0 $ordered] {
    lassign $entry top bottom chain
    set step [expr {($bottom - $top) / [llength $chain]}]
    set sinks [clock_sinks [[[lindex $chain end] findITerm Y] getNet]]
    if {![llength $sinks]} {
        continue
    }
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {expr {[dict exists $latency $sink] ? [dict get $latency $sink] : 1.0}}]]
    set count [expr {min([llength $chain], int(floor(($first - $earliest) / $step)))}]
    if {$count <= 0} {
        continue
    }
    foreach sink $sinks {
        if {![dict exists $latency $sink]} continue
        dict set latency $sink [expr {[dict get $latency $sink] - $count * $step}]
    }
    lappend removed {*}[lrange $chain end-[expr {$count - 1}] end]
}

# Names go one to an argument: an empty or unmatched one makes remove_buffers strip every
# buffer, the tree included.
set names [lmap inst $removed {$inst getName}]
if {[llength $names]} {
    if {[llength [get_cells $names]] != [llength $names]} {
        error "clock trim: [llength $names] delay buffers chosen, not all found"
    }
    remove_buffers {*}$names
    set left [llength [get_cells -quiet $names]]
    if {$left} {
        error "clock trim: remove_buffers left $left of the chosen delay buffers"
    }
    if {[llength [get_cells delaybuf_*]] == 0 && [llength $names] < 30} {
        error "clock trim: remove_buffers took more than the chosen delay buffers"
    }
}
puts [format "clock trim: %d of the balancer's delay buffers removed, registers expected from %.1f to %.1f ps" \
    [llength $removed] [expr {$earliest * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $latency]] * 1e12}]]
estimate_parasitics -placement
