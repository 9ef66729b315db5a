"""Clock source of every delay-line register of both transforms: a clock gate copy or an ungated stand-in."""
import collections
import re
import sys

import odb

delays = {"u_forward_fft": {2: 16, 3: 8, 4: 4, 5: 2, 6: 1}, "u_inverse_fft": {1: 1, 2: 2, 3: 4, 4: 8, 5: 16}}
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(20):
        if net is None:
            return "none"
        driver = net.getFirstOutput()
        if driver is None:
            return "none"
        master = driver.getInst().getMaster().getName()
        name = driver.getInst().getName()
        if master.startswith("ICG"):
            return "gated"
        if name.startswith("clkbuf_ungated") or name.startswith("clkbuf_tap"):
            return "ungated"
        net = driver.getInst().findITerm("A").getNet()
    return "unknown"


counts = collections.Counter()
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    match = re.match(r"(u_\w+_fft)\.u_stage(\d)\.g_flops\.line\[(\d+)\]\[\d+\]", name)
    if match:
        unit, stage, index = match.group(1), int(match.group(2)), int(match.group(3))
        position = "last" if index == delays[unit][stage] - 1 else "inner"
        counts[(unit, position, clock_source(inst))] += 1
        continue
    match = re.match(r"(u_\w+_fft)\.u_stage(\d)\.g_memory\.read_data_q", name)
    if match:
        counts[(match.group(1), "memory read register", clock_source(inst))] += 1
    if re.match(r"u_\w+_fft\.u_stage\d\.(g_fill_flag\.)?filled", name):
        counts[(name.split(".")[0], "fill flag", clock_source(inst))] += 1
print(sys.argv[1])
for key in sorted(counts):
    print("  ", *key, counts[key])
