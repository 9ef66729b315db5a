# Reads hand-off views back, one session each, for scripts/check_views.py.
#
#   CHECK_SESSION=model  (openroad) the abstract LEF and one Liberty view under a wrapper top
#   CHECK_SESSION=block  (sta) the netlist with one SPEF and one SDC at one corner
#
# Lines that start with "views-check" are read by the script. With CHECK_FIGURES set, both
# sessions write the port figures that the script compares: setup and hold before and after
# the clock edge at the clock pin, and the output arrival after it, in ps.
set session $::env(CHECK_SESSION)

proc mark {text} {
    puts "views-check $text"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# One line per port, figure and clock, from the worst path of each clock.
proc write_figures {path} {
    set channel [open $path w]
    set clocks [clock_ports]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks || $name in {VDD VSS}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            foreach {delay figure} {max setup min hold} {
                foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
                    if {[$path_end is_unconstrained]} {
                        continue
                    }
                    set start_clock [get_property $path_end startpoint_clock]
                    set end_clock [get_property $path_end endpoint_clock]
                    if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne [get_name $end_clock]} {
                        continue
                    }
                    set points [get_property $path_end points]
                    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    set latest [expr {[ps [$path_end data_required_time]] - $data}]
                    if {$figure eq "setup"} {
                        set value [expr {[ps [$end_clock period]] - $latest}]
                    } else {
                        set value $latest
                    }
                    set kind [expr {[$path_end is_path_delay] ? "max_delay" : "check"}]
                    puts $channel [format "%s\t%s\t%s\t%.1f\t%s" $name $figure [get_name $end_clock] $value $kind]
                }
            }
        } else {
            foreach {delay figure} {max output_max min output_min} {
                foreach path_end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
                    if {[$path_end is_unconstrained]} {
                        continue
                    }
                    set start_clock [get_property $path_end startpoint_clock]
                    if {$start_clock eq ""} {
                        continue
                    }
                    puts $channel [format "%s\t%s\t%s\t%.1f\tcheck" $name $figure [get_name $start_clock] \
                        [ps [$path_end data_arrival_time]]]
                }
            }
        }
    }
    close $channel
}

switch $session {
    model {
        read_lef $::env(CHECK_TECH_LEF)
        mark "begin views"
        read_lef $::env(CHECK_LEF)
        read_liberty $::env(CHECK_LIBERTY)
        mark "end views"

        # abstract
        set master [[ord::get_db] findMaster sorong_bst]
        if {$master eq "NULL"} {
            error "no sorong_bst macro in $::env(CHECK_LEF)"
        }
        set pins {}
        set layers {}
        foreach mterm [$master getMTerms] {
            set pin_layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
            set pin_layers [lsort -unique $pin_layers]
            dict lappend layers "[string tolower [$mterm getSigType]] [join $pin_layers +]" [$mterm getName]
            lappend pins [$mterm getName]
        }
        dict for {key names} $layers {
            mark "lef pins $key: [llength $names]"
        }

        # every signal pin on an edge
        set edges {west 0 east 0 south 0 north 0}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$mterm getBBox]
            if {[$box xMin] == 0} {
                dict incr edges west
            } elseif {[$box xMax] == [$master getWidth]} {
                dict incr edges east
            } elseif {[$box yMin] == 0} {
                dict incr edges south
            } elseif {[$box yMax] == [$master getHeight]} {
                dict incr edges north
            } else {
                error "LEF pin [$mterm getName] is not on an edge"
            }
        }
        mark "lef pins on edges: $edges"
        set obstructions {}
        foreach box [$master getObstructions] {
            dict incr obstructions [[$box getTechLayer] getName]
        }
        mark "lef obstructions: $obstructions"
        mark "lef size: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

        # ports against the Liberty cell
        # Liberty gives a bus and each of its bits.
        set liberty_names {}
        foreach lib_pin [get_lib_pins */sorong_bst/*] {
            lappend liberty_names [get_name $lib_pin]
        }
        set bases {}
        foreach name $pins {
            if {$name ni $liberty_names && $name ni {VDD VSS}} {
                error "LEF pin $name is not in the Liberty view"
            }
            lappend bases [regsub {\[\d+\]$} $name ""]
        }
        foreach name $liberty_names {
            if {$name ni $pins && $name ni $bases} {
                error "Liberty port $name is not in the LEF view"
            }
        }
        mark "ports: [llength $pins] LEF pins, [llength $liberty_names] Liberty ports and bits, all matched"

        # wrapper top, one port for each of the block's pins
        set directions {}
        set bits {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set base [$mterm getName]
            if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
                dict lappend bits $base $bit
            }
            dict set directions $base [string tolower [$mterm getIoType]]
        }
        set declarations {}
        set connections {}
        dict for {base direction} $directions {
            set range ""
            if {[dict exists $bits $base]} {
                set indexes [lsort -integer [dict get $bits $base]]
                set range "\[[lindex $indexes end]:[lindex $indexes 0]\] "
            }
            lappend declarations "    $direction $range$base"
            lappend connections "        .$base\($base\)"
        }
        set wrapper [file join $::env(CHECK_WORK) sorong_bst_wrapper.v]
        set channel [open $wrapper w]
        puts $channel "module sorong_bst_wrapper (\n[join $declarations ",\n"]\n);\n"
        puts $channel "    sorong_bst u_block (\n[join $connections ",\n"]\n    );\n\nendmodule"
        close $channel

        mark "begin link"
        read_verilog $wrapper
        link_design sorong_bst_wrapper
        mark "end link"

        # Ports at the clock edge, so that paths show the view's own arcs. The clocks are
        # propagated: with ideal clocks OpenSTA moves every arc by the view's clock tree path
        # (macro clock tree delay), because it takes an ideal clock as the registers' own.
        create_clock -name clk_core -period 889 [get_ports clk_core]
        create_clock -name pclk -period 10000 [get_ports pclk]
        set_propagated_clock [all_clocks]
        set_clock_groups -asynchronous -group clk_core -group pclk
        set inputs [all_inputs -no_clocks]
        set_input_delay 0 -clock clk_core $inputs
        set_input_delay 0 -clock pclk -add_delay $inputs
        set_output_delay 0 -clock clk_core [all_outputs]
        set_output_delay 0 -clock pclk -add_delay [all_outputs]
        set_load 5 [all_outputs]

        foreach pin {s_axis_tdata[0] m_axis_tready apb_pwdata[0] m_axis_tdata[0] apb_prdata[0]} {
            report_checks -through [get_pins u_block/$pin] -path_delay min_max -format full
        }
        set found 0
        foreach pin [get_pins u_block/*] {
            if {[llength [find_timing_paths -through $pin -path_delay min_max -group_path_count 1]]} {
                incr found
            }
        }
        mark "paths through $found of [llength [get_pins u_block/*]] block pins"
        if {$found == 0} {
            error "no path through the block"
        }
    }
    block {
        foreach lib $::env(CHECK_LIBERTY) {
            read_liberty $lib
        }
        mark "begin netlist"
        read_verilog $::env(CHECK_NETLIST)
        link_design sorong_bst
        mark "end netlist"

        mark "begin spef"
        read_spef $::env(CHECK_SPEF)
        mark "end spef"

        # Every driver with a load must be annotated. The extractor writes no net for a driver
        # without loads (clock tree load cells, unread register file bits and unread inputs),
        # so those are counted apart.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        puts $annotation
        set floating 0
        set unannotated {}
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            if {[get_pins -quiet $name] ne ""} {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                error "unannotated driver $name is not in the netlist"
            }
            set loads 0
            if {$net ne ""} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads == 0} {
                incr floating
            } else {
                lappend unannotated $name
            }
        }
        if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
            error "no annotation summary"
        }
        mark "spef: [llength $unannotated] unannotated drivers with loads, $partial partially unannotated,\
            $floating without loads"
        if {[llength $unannotated] || $partial} {
            error "unannotated: [lrange $unannotated 0 9]"
        }

        mark "begin sdc"
        read_sdc $::env(CHECK_SDC)
        mark "end sdc"

        # both clock edges at every register
        # A clock gate whose SE is held at 1 passes only the falling edge, which leaves its
        # registers out of every check without a warning.
        set registers [all_registers -clock_pins]
        set unclocked 0
        foreach pin $registers {
            foreach transition {rise fall} {
                set arrival [get_property $pin arrival_max_$transition]
                if {![string is double -strict $arrival] || [regexp -nocase {inf} $arrival]} {
                    incr unclocked
                    break
                }
            }
        }
        mark "registers: [expr {[llength $registers] - $unclocked}] of [llength $registers] clock pins clocked"
        if {$unclocked > 0 || [llength $registers] == 0} {
            error "$unclocked of [llength $registers] register clock pins unclocked"
        }
        report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded
        report_worst_slack -max
        report_worst_slack -min
    }
    default {
        error "unknown session $session"
    }
}

if {[info exists ::env(CHECK_FIGURES)]} {
    write_figures $::env(CHECK_FIGURES)
    mark "figures written to $::env(CHECK_FIGURES)"
}
mark "done"
