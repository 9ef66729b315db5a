"""Driver-to-SI distance of the scan connections of a database, summed over every flip-flop's
SI pin: the Manhattan distance between the origin of the SI net's driver and that of the
flip-flop. A hold buffer in front of an SI counts as its driver, so on a database with many
such buffers the figure leaves out the distance from the QN to the buffer.

    openroad -python scan_wire.py DATABASE
"""
import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"{sys.argv[1]}: not read")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
distances = []
for inst in block.getInsts():
    si = inst.findITerm("SI")
    if si is None or si.getNet() is None:
        continue
    drivers = [other for other in si.getNet().getITerms() if other.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"{inst.getName()}: SI net with {len(drivers)} cell drivers")
    x1, y1 = drivers[0].getInst().getLocation()
    x2, y2 = inst.getLocation()
    distances.append(((abs(x1 - x2) + abs(y1 - y2)) / dbu, inst.getName()))
if not distances:
    sys.exit("no connected SI pin")
distances.sort(reverse=True)
total = sum(d for d, _ in distances)
print(f"{sys.argv[1]}: {len(distances)} scan inputs, {total:.0f} um driver to SI, "
      f"mean {total / len(distances):.2f} um, longest {distances[0][0]:.1f} um at {distances[0][1]}, "
      f"over 50 um: {sum(d > 50 for d, _ in distances)}")
