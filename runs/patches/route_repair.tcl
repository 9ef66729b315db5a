# The router's end-of-route count can miss a marker that its own rule engine finds in the
# routed database. Every net that such a marker names loses its wires and is routed again
# from its global-route guides, and a marker left after the last round stops the stage.
proc route_markers {box report} {
    set block [ord::get_db_block]
    drt::check_drc -box $box -output_file $report -marker_name route_check
    set category [$block findMarkerCategory route_check]
    if {$category eq "NULL"} {
        utl::error FLW 990 "route check: no marker list for $report"
    }
    set count [$category getMarkerCount]
    if {$count >= [$category getMaxMarkers]} {
        utl::error FLW 991 "route check: $count markers in $report, the list is cut"
    }
    odb::dbMarkerCategory_destroy $category

    # The sources are read from the report, since a marker's own list of them is not
    # reachable from Tcl.
    set stream [open $report]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    set dbu [$block getDbUnitsPerMicron]
    set markers {}
    foreach line $lines {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
            set sources [split [string trim $names] " "]
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            set rect {}
            foreach value [list $x1 $y1 $x2 $y2] {
                lappend rect [expr {round($value * $dbu)}]
            }
            lappend markers [list $type $layer $rect $sources]
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 992 "route check: unread line in $report: $line"
        }
    }
    if {[llength $markers] != $count} {
        utl::error FLW 993 "route check: $count markers recorded, [llength $markers] read from $report"
    }
    return $markers
}

proc marker_nets {markers} {
    set block [ord::get_db_block]
    set nets {}
    foreach marker $markers {
        foreach source [lindex $marker 3] {
            set kind [lindex [split $source :] 0]
            set name [string range $source [expr {[string length $kind] + 1}] end]
            set net NULL
            if {$kind eq "net"} {
                set net [$block findNet $name]
            } elseif {$kind eq "iterm"} {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            } elseif {$kind eq "bterm"} {
                set bterm [$block findBTerm $name]
                if {$bterm ne "NULL"} {
                    set net [$bterm getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

set local_size 1000
set last_round 3
for {set round 1} {1} {incr round} {
    set start [clock seconds]
    set report $::env(REPORTS_DIR)/5_4_route_check_$round
    set candidates [route_markers {0 0 0 0} $report.rpt]

    # drt::check_drc splits the die into tiles that each see 2000 database units of wiring
    # around them, and a tile also reports the wires that it sees cut off at the edge of that
    # view (261 of the 262 markers of the release database). Each marker is checked again in
    # a box of at most 1000 units, which brings in no tile whose view ends inside it, and
    # only the markers found there count. Markers close together share a box.
    set boxes {}
    foreach marker [lsort -integer -index {2 0} $candidates] {
        lassign [lindex $marker 2] x1 y1 x2 y2
        set rect [list [expr {$x1 - 20}] [expr {$y1 - 20}] [expr {$x2 + 20}] [expr {$y2 + 20}]]
        set placed 0
        for {set i 0} {$i < [llength $boxes]} {incr i} {
            lassign [lindex $boxes $i] bx1 by1 bx2 by2
            set merged [list [expr {min($bx1, [lindex $rect 0])}] [expr {min($by1, [lindex $rect 1])}] \
                            [expr {max($bx2, [lindex $rect 2])}] [expr {max($by2, [lindex $rect 3])}]]
            lassign $merged mx1 my1 mx2 my2
            if {$mx2 - $mx1 <= $local_size && $my2 - $my1 <= $local_size} {
                lset boxes $i $merged
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend boxes $rect
        }
    }
    set markers {}
    set local $report.local.rpt
    close [open $local w]
    foreach box $boxes {
        set found [route_markers $box $report.box.rpt]
        lappend markers {*}$found
        set stream [open $local a]
        foreach marker $found {
            puts $stream $marker
        }
        close $stream
    }
    file delete $report.box.rpt
    set markers [lsort -unique $markers]
    set nets [marker_nets $markers]
    puts "route check $round: [llength $candidates] markers over the die, [llength $markers] found again in\
        [llength $boxes] local boxes, naming [dict size $nets] nets, [expr {[clock seconds] - $start}] s"
    foreach marker $markers {
        puts "route check $round: $marker"
    }
    if {[llength $markers] == 0} {
        break
    }
    if {$round > $last_round} {
        utl::error FLW 994 "route check: [llength $markers] markers left after $last_round rounds\
            ([file tail $local])"
    }
    if {[dict size $nets] == 0} {
        utl::error FLW 995 "route check: [llength $markers] markers name no signal net ([file tail $local])"
    }

    # reroute from the guides kept in the database
    dict for {name net} $nets {
        if {[llength [$net getGuides]] == 0} {
            utl::error FLW 996 "route check: $name has no global-route guides"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set start [clock seconds]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_$round.rpt -verbose 1
    puts "route repair $round: [dict size $nets] nets routed again, [expr {[clock seconds] - $start}] s"
}
