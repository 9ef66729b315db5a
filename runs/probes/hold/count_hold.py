import sys, re, collections
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
names = []
masters = collections.Counter()
for inst in block.getInsts():
    n = inst.getName()
    if re.fullmatch(r"hold\d+", n):
        names.append(int(n[4:]))
        masters[inst.getMaster().getName()] += 1
names.sort()
print(sys.argv[1], "hold cells", len(names), dict(masters))
if names:
    print("number range", names[0], names[-1])
    # gaps show separate batches
    gaps = [(a, b) for a, b in zip(names, names[1:]) if b - a > 50]
    print("large gaps", gaps[:10])
