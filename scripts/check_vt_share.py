import argparse
import collections
import re

from check_common import CheckError, load, run, standard_cell, verdict

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def check():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("database")
    parser.add_argument("--max-percent", type=float, default=32.0)
    arguments = parser.parse_args()

    design, block = load(arguments.database)

    # standard cells only: macros, taps, fill and decap aside
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not standard_cell(master):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
        if not match:
            raise CheckError(f"{inst.getName()}: master {master.getName()} has no ASAP7 Vt suffix")
        counts[FLAVORS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{arguments.database} holds no standard cells")
    share = 100.0 * counts["SLVT"] / total

    print(f"database {arguments.database}")
    print("counted: every standard-cell instance; macros, tap cells (CORE WELLTAP) and "
          "fill or decap (CORE SPACER) aside")
    for flavor in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"  {flavor:5s} {counts[flavor]:7d}  {100.0 * counts[flavor] / total:5.1f}%")
    print(f"  total {total:7d}")
    return verdict("SLVT share", f"{share:.1f}% ({counts['SLVT']} of {total})",
                   f"at most {arguments.max_percent:g}%", share <= arguments.max_percent)


run(check)
