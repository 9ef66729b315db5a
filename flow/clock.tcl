set block [ord::get_db_block]

# The tree builder would give the register files a tree of their own, clocked well ahead
# of the registers. Their clock pins leave the clock net here and join the register tree
# once it is built (clock_after.tcl).
set ::register_file_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::register_file_clocks $iterm
        $iterm disconnect
    }
}
