set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# register file row, west to east
# Each pair faces its pins (M4, one long edge) onto a shared channel. In R0 the pins are
# on the west edge, so the west macro of a pair is mirrored (MY).
set register_row {
    {u_overlap_lower fakeregfile_64x64  MY}
    {u_overlap_upper fakeregfile_64x64  R0}
    {u_fft_delay32   fakeregfile_32x46  MY}
    {u_tap_table     fakeregfile_128x64 R0}
    {u_assembly_a    fakeregfile_128x64 MY}
    {u_assembly_b    fakeregfile_128x64 R0}
    {u_ifft_delay32  fakeregfile_32x46  MY}
    {u_ifft_delay64  fakeregfile_64x64  R0}
}
set channels {14.0 12.0 14.0 12.0}
set pair_gap 7.0

# the macro's pins sit on M4 tracks when its origin is on the 48 nm M4 pitch
set track_pitch 0.048

set x $core_left
set position 0
foreach entry $register_row {
    lassign $entry role master_name orientation

    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp "(^|\\.)${role}(\\.|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "$role: [llength $found] instances of $master_name, expected one"
    }
    set inst [lindex $found 0]

    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($core_top - $height) / $track_pitch + 1e-6) * $track_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "[$inst getName] ($master_name) at $x $y $orientation"

    if {$position % 2 == 0} {
        set x [expr {$x + $width + [lindex $channels [expr {$position / 2}]]}]
    } else {
        set x [expr {$x + $width + $pair_gap}]
    }
    incr position
}
