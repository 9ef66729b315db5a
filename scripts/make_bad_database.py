import argparse
import re
import sys

import odb


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"ERROR: cannot read {path}")
    return database, database.getChip().getBlock()


def master(database, name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"ERROR: no master {name}")
    return found


def find(block, pattern):
    for inst in block.getInsts():
        if re.fullmatch(pattern, inst.getName()):
            return inst
    sys.exit(f"ERROR: no instance matches {pattern}")


# swap standard cells to their SLVT twins until the share reaches the given figure
def more_slvt(database, block, percent):
    cells = [inst for inst in block.getInsts()
             if re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
             and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
    wanted = int(len(cells) * percent / 100.0) + 1
    count = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if count >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = database.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if twin is not None and inst.swapMaster(twin):
            count += 1
    print(f"{count} of {len(cells)} standard cells are SLVT")


# hang extra gates behind a new inverter on the output net of one select flop, so that the
# flop's own net gains a single load
def more_loads(database, block, loads):
    flop = find(block, r"u_forward_fft\.u_stage1\.(real|imag)_(output|feedback)_(plus|minus)\$.*")
    net = next(term.getNet() for term in flop.getITerms() if term.isOutputSignal() and term.getNet())
    x, y = flop.getLocation()
    inverter = odb.dbInst_create(block, master(database, "INVx2_ASAP7_75t_R"), "bad_load_inverter")
    inverter.setLocation(x, y)
    inverter.setPlacementStatus("PLACED")
    inverter.findITerm("A").connect(net)
    inverted = odb.dbNet_create(block, "bad_load_inverted")
    inverter.findITerm("Y").connect(inverted)
    gate = master(database, "NAND2x1_ASAP7_75t_R")
    for index in range(loads):
        inst = odb.dbInst_create(block, gate, f"bad_load_{index}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(inverted)
    print(f"{flop.getName()} drives {loads} more loads behind an inverter")


# add placed cells until the cell area reaches the given share of the core
def more_area(database, block, percent):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    filler = master(database, "BUFx16f_ASAP7_75t_R")
    step = filler.getWidth() * filler.getHeight()
    count = 0
    while used < core.dx() * core.dy() * percent / 100.0:
        inst = odb.dbInst_create(block, filler, f"bad_area_{count}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
        used += step
        count += 1
    print(f"{count} cells added, {used / units ** 2:.0f} um2 in a core of "
          f"{core.dx() * core.dy() / units ** 2:.0f} um2")


# move one stage's registers out of the unit by name
def lost_stage(block):
    moved = 0
    for inst in block.getInsts():
        if re.match(r"u_correction\.u_multiplier\.(real|imag)_(sum|carry)_q", inst.getName()):
            inst.rename("u_moved." + inst.getName())
            moved += 1
    if moved == 0:
        sys.exit("ERROR: no carry-save register of u_correction found")
    print(f"{moved} carry-save registers of u_correction renamed")


# put an inverter in front of one register's D input, so that the netlist no longer matches
# the RTL there
def inverted_input(database, block):
    flop = find(block, r"u_apb_registers\.offset_lower\\?\[0\\?\]\$.*")
    data = flop.findITerm("D")
    net = data.getNet()
    if net is None:
        sys.exit("ERROR: the register has no D net")
    x, y = flop.getLocation()
    inverter = odb.dbInst_create(block, master(database, "INVx1_ASAP7_75t_R"), "bad_input_inverter")
    inverter.setLocation(x, y)
    inverter.setPlacementStatus("PLACED")
    inverter.findITerm("A").connect(net)
    inverted = odb.dbNet_create(block, "bad_input_inverted")
    inverter.findITerm("Y").connect(inverted)
    data.disconnect()
    data.connect(inverted)
    print(f"D of {flop.getName()} inverted")


# give one register copy of the clone step another register's D net
def rewired_copy(block):
    copy = next((inst for inst in block.getInsts() if re.search(r"_clone\d+(\$|$)", inst.getName())
                 and inst.findITerm("D") is not None and inst.findITerm("D").getNet() is not None), None)
    if copy is None:
        sys.exit("ERROR: no register copy with a D net")
    own = copy.findITerm("D").getNet()
    other = next((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
                  and "_clone" not in inst.getName() and inst.findITerm("D").getNet() is not None
                  and inst.findITerm("D").getNet().getName() != own.getName()), None)
    if other is None:
        sys.exit("ERROR: no other register with a D net")
    data = copy.findITerm("D")
    data.disconnect()
    data.connect(other.findITerm("D").getNet())
    print(f"D of {copy.getName()} moved to the D net of {other.getName()}")


def main():
    parser = argparse.ArgumentParser(description="bad copies of a database")
    parser.add_argument("kind", choices=["slvt", "loads", "area", "stage", "logic", "copy"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--amount", type=float, default=0.0)
    arguments = parser.parse_args()

    database, block = read(arguments.source)
    if arguments.kind == "slvt":
        more_slvt(database, block, arguments.amount)
    elif arguments.kind == "loads":
        more_loads(database, block, int(arguments.amount))
    elif arguments.kind == "area":
        more_area(database, block, arguments.amount)
    elif arguments.kind == "logic":
        inverted_input(database, block)
    elif arguments.kind == "copy":
        rewired_copy(block)
    else:
        lost_stage(block)
    odb.write_db(database, arguments.target)


main()
