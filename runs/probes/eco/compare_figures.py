"""Figures of two sign-off runs side by side, from their report.json files.

    python3 runs/probes/eco/compare_figures.py FIRST/report.json SECOND/report.json [--all]
"""

import json
import sys


def main():
    first_path, second_path = sys.argv[1:3]
    first = json.load(open(first_path))
    second = json.load(open(second_path))
    print(f"first:  {first['name']}, verdict {first['verdict']}")
    print(f"second: {second['name']}, verdict {second['verdict']}")
    names = sorted(set(first["figures"]) | set(second["figures"]))
    equal = 0
    for name in names:
        a = first["figures"].get(name)
        b = second["figures"].get(name)
        if a == b:
            equal += 1
            if "--all" not in sys.argv:
                continue
        print(f"{name:45s} {a!s:>22s} {b!s:>22s}")
    print(f"{equal} of {len(names)} figures equal")
    for check in sorted(set(first["checks"]) | set(second["checks"])):
        a = first["checks"].get(check, {}).get("status", "-")
        b = second["checks"].get(check, {}).get("status", "-")
        print(f"check {check:12s} {a:6s} {b:6s}")


main()
