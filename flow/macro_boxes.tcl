# register-file outlines in um, one line each, for the drop map
read_db $::env(MACRO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(MACRO_BOXES) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $listing [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $listing
