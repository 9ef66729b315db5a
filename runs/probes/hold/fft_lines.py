"""Delay-line endpoints of both transforms under the hold margin, the last register of each line apart."""
import collections
import csv
import re
import statistics
import sys

delays = {"u_forward_fft": {2: 16, 3: 8, 4: 4, 5: 2, 6: 1}, "u_inverse_fft": {1: 1, 2: 2, 3: 4, 4: 8, 5: 16}}
for folder in sys.argv[1:]:
    groups = collections.defaultdict(list)
    for row in csv.DictReader(open(f"{folder}/endpoints.tsv"), delimiter="\t"):
        match = re.match(r"(u_\w+_fft)\.u_stage(\d)\.g_flops\.line\[(\d+)\]\[\d+\]", row["endpoint"])
        if not match:
            continue
        unit, stage, index = match.group(1), int(match.group(2)), int(match.group(3))
        position = "last" if index == delays[unit][stage] - 1 else "inner"
        groups[(position, row["class"], row["relation"])].append(row)
        groups[(position, row["class"], "all")].append(row)
    print(folder)
    for key in sorted(groups):
        rows = groups[key]
        timed = [float(r["timed_skew_ps"]) for r in rows if r["timed_skew_ps"]]
        slack = [float(r["slack_ps"]) for r in rows]
        print(f"  {key[0]:5s} {key[1]:5s} {key[2]:27s} {len(rows):4d}  timed skew "
              f"{statistics.mean(timed) if timed else float('nan'):5.1f}  slack {statistics.mean(slack):5.1f}")
