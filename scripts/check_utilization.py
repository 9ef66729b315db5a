import argparse

from check_common import CheckError, load, placed, run, verdict


def utilization(database, require_placement):
    design, block = load(database)
    if require_placement:
        is_placed, unplaced = placed(block)
        if not is_placed:
            raise CheckError(f"{database}: {len(unplaced)} instances are not placed "
                             f"(first {unplaced[0]})")

    # cells, taps and macros; fill and decap (CORE SPACER) aside
    units = block.getDbUnitsPerMicron()
    areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            areas["macros"] += area
        elif kind == "CORE_WELLTAP":
            areas["taps"] += area
        else:
            areas["standard cells"] += area

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    if core_area <= 0.0:
        raise CheckError(f"{database} has no core area")
    print(f"database {database}")
    print(f"  core {core.dx() / units:.3f} x {core.dy() / units:.3f} um = {core_area:.1f} um2")
    for name, area in areas.items():
        print(f"  {name:14s} {area:10.1f} um2")
    return 100.0 * sum(areas.values()) / core_area


def check():
    parser = argparse.ArgumentParser(description="core utilization at the floorplan and after placement")
    parser.add_argument("--floorplan", help="database of the floorplan stage, from the synthesized netlist")
    parser.add_argument("--placed", help="database after placement")
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--floorplan-range", type=float, nargs=2, default=(50.0, 56.0))
    parser.add_argument("--placed-below", type=float, default=70.0)
    arguments = parser.parse_args()
    if not arguments.floorplan and not arguments.placed:
        raise CheckError("give --floorplan, --placed or both")

    passed = True
    if arguments.floorplan:
        value = utilization(arguments.floorplan, False)
        low, high = arguments.floorplan_range
        print(f"  floorplan target {arguments.target:g}%, off by {value - arguments.target:+.1f} points")
        passed &= verdict("utilization at the floorplan", f"{value:.1f}%",
                          f"{low:g}% to {high:g}%", low <= value <= high)
    if arguments.placed:
        value = utilization(arguments.placed, True)
        passed &= verdict("utilization after placement", f"{value:.1f}%",
                          f"below {arguments.placed_below:g}%", value < arguments.placed_below)
    return passed


run(check)
