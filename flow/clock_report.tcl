if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}

# worst slack, tree and port registers at every corner
foreach scene $::env(CORNERS) {
    puts "corner $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 1
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
    report_clock_latency -clocks clk_core -scenes $scene -digits 1
}

# registers next to the s_axis and m_axis pins, through any port buffers
proc port_registers {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        if {![regexp {^(s_axis_|m_axis_)} $name] || $name eq "m_axis_tready"} {
            continue
        }
        set nets [list [$port getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[$port getIoType] eq "INPUT"} {
                set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
            } else {
                set driver [$net getFirstOutput]
                set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
            }
            foreach inst $cells {
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    lappend found [string map {\\ {}} [$inst getName]]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set pin [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]
                    lappend nets [[$inst findITerm $pin] getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Port registers are held to the mean arrival of all clk_core registers, register files aside.
# A report that fails here leaves the flow running and says so.
if {[catch {
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set port_names [port_registers]
    set spread_limit [expr {0.05 * 889e-12}]
    foreach scene [lsort -unique [concat {*}[lmap {pin corners} $arrivals {dict keys $corners}]]] {
        set times {}
        set port_times {}
        dict for {pin corners} $arrivals {
            if {![dict exists $corners $scene]} continue
            set time [dict get $corners $scene]
            lappend times $time
            if {[get_full_name [$pin instance]] in $port_names} {
                lappend port_times [list $time [get_full_name $pin]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set sorted [lsort -real -index 0 $port_times]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set worst [expr {max($latest - $mean, $mean - $earliest)}]
        puts [format "port registers %s: %d of %d registers, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s), worst %.1f ps from the mean, limit %.1f ps: %s" \
            $scene [llength $port_times] [llength $times] [expr {$mean * 1e12}] [expr {$earliest * 1e12}] $earliest_pin \
            [expr {$latest * 1e12}] $latest_pin [expr {$worst * 1e12}] [expr {$spread_limit * 1e12}] \
            [expr {$worst <= $spread_limit ? "met" : "missed"}]]
    }
} message]} {
    puts "port registers: not measured: $message"
}
