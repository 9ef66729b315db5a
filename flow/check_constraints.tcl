source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# constraints of one mode
# A name that matches nothing makes OpenSTA warn and go on, so its messages are kept and read.
set mode $::env(CHECK_MODE)
unset -nocomplain ::env(SCAN_EN_FREE)
set sdc $::env(PROJECT_DIR)/constraints/sorong_bst_$mode.sdc
tee -quiet -variable messages [list read_sdc $sdc]
puts -nonewline $messages
foreach line [split $messages "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
        lappend failures $line
    }
}
estimate_parasitics -placement

# endpoints and register clocks
# check_setup prints nothing when it passes, so its result is read as well and a failure
# without a summary that parses counts as one.
set passed [tee -quiet -variable messages {check_setup -verbose -no_clock -unconstrained_endpoints}]
puts -nonewline $messages
set summaries 0
foreach line [split $messages "\n"] {
    if {[regexp {There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register/latch pins?)} $line summary]} {
        lappend failures $summary
        incr summaries
    } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
        lappend failures "check_setup: $line"
    }
}
if {$passed ne "1" && $summaries == 0} {
    lappend failures "check_setup failed ($passed) without a summary that parses"
}

# A register clock pin that sees only one edge of its clock counts as unclocked. check_setup
# misses it, because a clock gate whose SE is held at 1 still passes the falling edge.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    foreach transition {rise fall} {
        set arrival [get_property $pin arrival_max_$transition]
        if {![string is double -strict $arrival] || [regexp -nocase {inf} $arrival]} {
            lappend unclocked [get_full_name $pin]
            break
        }
    }
}
puts "$mode constraints: [expr {[llength $registers] - [llength $unclocked]}] of [llength $registers]\
    register clock pins clocked"
if {[llength $registers] == 0} {
    lappend failures "no register clock pins found"
}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] register clock pins without both clock edges, e.g.\
        [lrange $unclocked 0 2]"
}

foreach failure $failures {
    puts "$mode constraints: $failure"
}
if {[llength $failures] > 0} {
    utl::error FLW 941 "$mode constraints: [llength $failures] checks failed"
}
puts "$mode constraints: checks passed"
