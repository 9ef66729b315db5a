import argparse
import re
import statistics

from check_common import CheckError, clock_tree_built, load, run, slow_corner_timing, tcl, verdict

# Only clock paths count, because data through a clock gate's enable reaches these pins too.
# Each line is the late arrival in ps from the clock edge at the port, then the pin.
ARRIVALS = r"""
set check_clock [get_clocks %(clock)s]
set check_lines {}
foreach pin [all_registers -clock %(clock)s -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set falling [regexp {^S?DFFL} [get_property [get_cells -of_objects $pin] ref_name]]
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator [expr {$falling ? "fall" : "rise"}] max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} continue
        if {$clock ne "%(clock)s"} continue
        set time [expr {[$path arrival] - [$check_clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq ""} { error "no clock arrival at $name" }
    lappend check_lines "[expr {$latest * 1e12}] $name"
}
join $check_lines "\n"
"""


def check():
    parser = argparse.ArgumentParser(description="clk_core insertion delay and skew at the slow corner")
    parser.add_argument("database")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty, macros included")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer and wire RC script")
    parser.add_argument("--spef")
    parser.add_argument("--rcx-rules")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--max-insertion-ps", type=float, default=350.0)
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--tree-fanout", type=int, default=64,
                        help="most sinks on one clock net of a built tree")
    arguments = parser.parse_args()

    design, block = load(arguments.database, arguments.liberty)
    print(f"database {arguments.database}")
    built, summary = clock_tree_built(block, arguments.clock, arguments.tree_fanout)
    print(summary)
    if not built:
        print(f"FAIL: no {arguments.clock} tree in this database (a built tree drives at most "
              f"{arguments.tree_fanout} sinks from any clock net)")
        return False

    setting = slow_corner_timing(design, block, arguments.sdc, arguments.rc, arguments.spef,
                                 arguments.rcx_rules, tree_built=True)
    lines = tcl(design, ARRIVALS % {"clock": arguments.clock}).splitlines()

    # flops only: register-file clock pins aside (the timer drops the escapes of odb names)
    macros = {inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().isBlock()}
    arrivals = []
    for line in lines:
        match = re.fullmatch(r"(-?[0-9.e+-]+) (\S+)/\w+", line)
        if not match:
            raise CheckError(f"unparsed arrival line '{line}'")
        if match.group(2) not in macros:
            arrivals.append((float(match.group(1)), line.split(" ", 1)[1]))
    if not arrivals:
        raise CheckError(f"no {arguments.clock} flop clock pins found")

    arrivals.sort()
    earliest, latest = arrivals[0], arrivals[-1]
    mean = statistics.fmean(value for value, _ in arrivals)
    skew = latest[0] - earliest[0]
    print(f"timing: {setting}, the SDC's derates applied")
    print(f"sinks: {len(arrivals)} {arguments.clock} flop clock pins, register files and clock gates aside")
    print(f"arrival from the {arguments.clock} port, late, at the active edge: "
          f"latest {latest[0]:.1f} ps ({latest[1]}), mean {mean:.1f} ps, "
          f"earliest {earliest[0]:.1f} ps ({earliest[1]})")
    passed = verdict("insertion delay (latest arrival)", f"{latest[0]:.1f} ps",
                     f"at most {arguments.max_insertion_ps:g} ps", latest[0] <= arguments.max_insertion_ps)
    passed &= verdict("skew (latest minus earliest)", f"{skew:.1f} ps",
                      f"at most {arguments.max_skew_ps:g} ps", skew <= arguments.max_skew_ps)
    return passed


run(check)
