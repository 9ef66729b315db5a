"""Power of the command's power/instances.tsv by group and by threshold-voltage flavour.

    python3 power_split.py INSTANCES_TSV...

Groups: register files (fakeregfile masters), registers (SDF, DFF and latch masters), the
clock network (clock gates and the cells that the clock tree names clkbuf or clkload), hold
buffers (cells named holdN) and the rest as combinational. The command's own group figures
(clock_, sequential_, combinational_, macro_power_mw in report.json) follow its own rules and
add the declared macro power; this split is for reading the table, not a replacement of them.
"""
import collections
import re
import sys

for path in sys.argv[1:]:
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line!r}")
            inst, cell = fields[:2]
            values = [float(v) for v in fields[2:]]
            if cell.startswith("fake"):
                group = "register files"
            elif re.match(r"(SDF|DFF|DHL|DLL)", cell):
                group = "registers"
            elif cell.startswith("ICG") or inst.startswith(("clkbuf", "clkload")):
                group = "clock network"
            elif re.fullmatch(r"hold\d+", inst):
                group = "hold buffers"
            else:
                group = "combinational"
            flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
            for key in (group, "total", "flavour " + (flavour.group(1) if flavour else "macro")):
                row = totals[key]
                row[0] += 1
                for i, value in enumerate(values):
                    row[i + 1] += value
    print(path)
    for key, (count, internal, switching, leakage, total) in sorted(totals.items()):
        print(f"  {key:16s} {count:7d}  internal {internal * 1e3:8.3f}  switching {switching * 1e3:8.3f}  "
              f"leakage {leakage * 1e3:7.4f}  total {total * 1e3:8.3f} mW")
