"""Hold cells of a database by the class of endpoints they feed, with their count and area,
and the registers that no clock gate drives.

    openroad -python hold_census.py DATABASE

A hold cell is an instance named holdN (the name repair_timing -hold gives). Each is followed
forward, through logic and further hold cells, to the endpoints it feeds: scan inputs (SI),
functional data inputs (D of a flip-flop, or a clock gate's enable), register-file inputs, and
output ports. Its class is the one kind it feeds, or 'more than one class'.
"""
import collections
import re
import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(2)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def endpoint_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "register-file inputs"
    name = master.getName()
    if name.startswith("SDF") or name.startswith("DFF"):
        return {"SI": "scan inputs", "D": "functional D", "SE": "scan enable"}.get(pin, "clock")
    if name.startswith("ICG"):
        return "functional D"
    return None


holds = [inst for inst in block.getInsts() if re.fullmatch(r"hold\d+", inst.getName())]
classes = collections.Counter()
masters = collections.Counter()
area = 0.0
for inst in holds:
    master = inst.getMaster()
    masters[master.getName()] += 1
    area += master.getWidth() * master.getHeight() / dbu / dbu
    kinds = set()
    queue = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
    seen = set()
    while queue and len(seen) < 400:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getBTerms():
            kinds.add("output ports")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            kind = endpoint_kind(iterm)
            if kind:
                kinds.add(kind)
                continue
            for term in iterm.getInst().getITerms():
                if term.isOutputSignal() and term.getNet():
                    queue.append(term.getNet())
    if len(kinds) == 1:
        classes[kinds.pop()] += 1
    elif not kinds:
        classes["no endpoint found"] += 1
    else:
        classes["more than one class"] += 1

# registers without a clock gate above them
ungated = 0
registers = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.startswith("SDF"):
        continue
    registers += 1
    net = inst.findITerm("CLK").getNet()
    gated = False
    while net is not None:
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("ICG"):
            gated = True
            break
        net = cell.findITerm("A").getNet() if cell.findITerm("A") else None
    ungated += not gated

print(f"database: {sys.argv[1]}")
print(f"hold cells: {len(holds)}, area {area:.1f} um2, masters {dict(masters.most_common())}")
for kind in ("scan inputs", "register-file inputs", "functional D", "output ports", "scan enable",
             "more than one class", "no endpoint found"):
    print(f"  feeding {kind}{' only' if kind not in ('more than one class', 'no endpoint found') else ''}: {classes[kind]}")
print(f"registers: {registers}, of which without a clock gate above: {ungated}")
