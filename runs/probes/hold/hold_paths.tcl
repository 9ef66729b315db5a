# Hold buffers of the clock tree stage, the endpoints behind them, and the hold paths
# that the repair saw, rebuilt by taking the hold buffers out again.
source [file dirname [info script]]/load.tcl
set out $::env(HOLD_OUT)
file mkdir $out

proc endpoint_class {inst pin} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return regfile
    } elseif {[string match SDF* $master]} {
        return [dict get {SI scan D data SE scan_enable CLK clock} $pin]
    } elseif {[string match ICG* $master]} {
        return gate_enable
    }
    return ""
}

# endpoints in the fan-out of each hold buffer, through logic and further hold buffers
set holds [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set table [open $out/hold_buffers.tsv w]
puts $table "buffer\tendpoints"
foreach name $holds {
    set inst [$block findInst $name]
    set queue [list [[$inst findITerm Y] getNet]]
    set seen {}
    set found {}
    while {[llength $queue] && [llength $seen] < 200} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set class [endpoint_class $load $pin]
            if {$class ne ""} {
                lappend found "[$load getName]/$pin:$class"
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found "[$bterm getName]:port"
        }
    }
    puts $table "$name\t[join [lsort -unique $found] { }]"
}
close $table
puts "hold buffers: [llength $holds]"

# hold paths as the repair saw them
# remove_buffers strips every buffer when a name is missing, so each name is checked first.
if {[llength [get_cells $holds]] != [llength $holds]} {
    error "not every hold buffer found"
}
remove_buffers {*}$holds
set left [llength [get_cells -quiet hold*]]
puts "hold buffers left after removal: $left"
estimate_parasitics -placement

foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 15 -format json > $out/min_$scene.json
}
