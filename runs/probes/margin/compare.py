"""Per-endpoint change of hold slack from the clock tree stage's estimate to the extracted
parasitics of the routed database, from two tables of endpoint_hold.tcl.

    python3 compare.py CTS_TABLE FINAL_TABLE [--near PS]

Endpoints are joined by corner and name. The change is final minus estimate (negative: routing
took slack away). Only endpoints whose estimated slack lies under --near ps are summarized,
since those are the ones that the stage's margin decides; each table holds endpoints up to
its own limit, so an endpoint missing from the final table had more slack than that limit.
"""
import argparse
import math
import sys


def read(path):
    rows = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["corner", "endpoint", "slack_ps"]:
        sys.exit(f"{path}: no header line")
    for line in lines[1:]:
        parts = line.split("\t")
        if len(parts) != 3:
            sys.exit(f"{path}: unparsed line {line!r}")
        rows[(parts[0], parts[1])] = float(parts[2])
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.floor(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cts")
    parser.add_argument("final")
    parser.add_argument("--near", type=float, default=30.0)
    parser.add_argument("--final-limit", type=float, required=True,
                        help="the slack limit up to which the final table lists endpoints")
    args = parser.parse_args()
    cts, final = read(args.cts), read(args.final)
    for corner in ("slow", "fast"):
        changes = []
        above = 0
        for (row_corner, endpoint), slack in cts.items():
            if row_corner != corner or slack >= args.near:
                continue
            if (corner, endpoint) in final:
                changes.append(final[(corner, endpoint)] - slack)
            else:
                above += 1
        if not changes:
            print(f"{corner}: no endpoint under {args.near} ps in both tables")
            continue
        worst = min(changes)
        print(f"{corner}: {len(changes) + above} endpoints under {args.near:.0f} ps at the clock tree stage; "
              f"{above} above {args.final_limit:.0f} ps on the routed database")
        print(f"  change (routed minus estimate), ps: worst {worst:.2f}, 0.1% {quantile(changes, 0.001):.2f}, "
              f"1% {quantile(changes, 0.01):.2f}, 5% {quantile(changes, 0.05):.2f}, "
              f"median {quantile(changes, 0.5):.2f}, best {max(changes):.2f}")
        for limit in (0, -2, -4, -6, -8, -10, -12, -15):
            count = sum(change < limit for change in changes)
            print(f"  changes below {limit:4d} ps: {count}")
        ends = sorted((final[(corner, e)], e) for (c, e), s in cts.items()
                      if c == corner and (corner, e) in final and final[(corner, e)] < 0)
        print(f"  endpoints under 0 ps on the routed database: {len(ends)}"
              + "".join(f"\n    {slack:.2f} {name}" for slack, name in ends[:5]))


if __name__ == "__main__":
    main()
