source [file dirname [info script]]/load.tcl

# inserted cells by name and master
set by_prefix {}
set hold_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {[0-9]+$} $name {} prefix
    if {$prefix in {hold rebuffer split clone wire}} {
        dict incr by_prefix $prefix
    }
    if {[string match hold* $name]} {
        dict incr hold_masters [[$inst getMaster] getName]
    }
}
puts "inserted cells by name: $by_prefix"
puts "hold buffer masters: $hold_masters"

# registers by clock source: a clock gate or not, per unit
set gated {}
set ungated {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    set net [[$inst findITerm CLK] getNet]
    set kind ungated
    set seen 0
    while {$net ne "NULL" && $seen < 20} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { set kind gated; break }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
        incr seen
    }
    dict incr $kind $unit
}
puts "gated registers per unit: $gated"
puts "ungated registers per unit: $ungated"
