"""Folds the clone step's register copies back into their originals, for the equivalence check
that stands in for equiv (make check-equiv-folded).

Every register <name>_clone<N> must take each data input from the net of its original's pin, or
from a net of the same buffer tree through as many inverters, where the output of a copy counts
as its original's (each copy is checked in turn, and copies start from the same state). Its
clock must come from the same source through buffers and through clock gates whose enables are
those of the original's gates. SI and SE are left out, since chains are restitched and the
comparison holds scan_en low. A copy that passes is replaced by a buffer from its original's
output, and the folded database is written for the command's comparison.

Exit status: 0 every copy passed and the folded database was written, 1 a copy failed, 2 the
check could not run."""
import argparse
import re
import sys

import odb

COPY = re.compile(r"^(?P<register>.*)_clone\d+(?P<cell_type>\$.*)?$")
LEFT_OUT = ("SI", "SE", "CLK")
BUFFER = "BUFx2_ASAP7_75t_R"


def root(block, net):
    """the net ahead of any buffers and inverters, and the number of inverters passed, mod 2;
    a copy's output stands for its original's, since every copy is checked here"""
    parity = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None:
            break
        inst = driver.getInst()
        match = COPY.match(inst.getName())
        if match and driver.getMTerm().getName() == "QN":
            original = block.findInst(match.group("register") + (match.group("cell_type") or ""))
            if original is not None and original.findITerm("QN").getNet() is not None:
                return original.findITerm("QN").getNet(), parity
        master = inst.getMaster().getName()
        if not re.match(r"^(BUF|HB|INV)", master):
            break
        source = inst.findITerm("A")
        if source is None or source.getNet() is None:
            break
        parity ^= master.startswith("INV")
        net = source.getNet()
    return net, parity


def clock_signature(block, net):
    """the clock source behind buffers and inverters, through clock gates with their enables"""
    net, parity = root(block, net)
    if net is None:
        return None
    driver = net.getFirstOutput()
    if driver is not None and driver.getInst().getMaster().getName().startswith("ICG"):
        gate = driver.getInst()
        enables = []
        for pin in ("ENA", "SE"):
            enable, enable_parity = root(block, gate.findITerm(pin).getNet())
            enables.append((enable.getName() if enable is not None else None, enable_parity))
        return ("gate", clock_signature(block, gate.findITerm("CLK").getNet()), tuple(enables), parity)
    return (net.getName(), parity)


def input_pins(inst):
    return {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in LEFT_OUT}


def compare(block, copy, original):
    """the copy's data pins that do not match its original's, with the reason"""
    misses = []
    copy_pins = input_pins(copy)
    for pin, iterm in input_pins(original).items():
        original_net, copy_net = iterm.getNet(), copy_pins[pin].getNet()
        if original_net is None or copy_net is None:
            if original_net is not copy_net:
                misses.append(f"{pin} connected on one side only")
            continue
        original_root, original_parity = root(block, original_net)
        copy_root, copy_parity = root(block, copy_net)
        if copy_root is None or original_root is None or copy_root.getName() != original_root.getName() \
                or copy_parity != original_parity:
            misses.append(f"{pin} on {copy_net.getName()}, the original's on {original_net.getName()}")
    if clock_signature(block, copy.findITerm("CLK").getNet()) != \
            clock_signature(block, original.findITerm("CLK").getNet()):
        misses.append("CLK from another source or clock-gate enable than the original's")
    return misses


def main():
    parser = argparse.ArgumentParser(description="fold register copies into their originals")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.source) is None or database.getChip() is None:
        print(f"ERROR copies: cannot read {arguments.source}")
        return 2
    block = database.getChip().getBlock()
    buffer = database.findMaster(BUFFER)
    if buffer is None:
        print(f"ERROR copies: no master {BUFFER}")
        return 2

    pairs = []
    for inst in block.getInsts():
        match = COPY.match(inst.getName())
        if not match:
            continue
        original = block.findInst(match.group("register") + (match.group("cell_type") or ""))
        if original is None:
            print(f"FAIL copies: {inst.getName()} has no original")
            return 1
        pairs.append((inst, original))
    if not pairs:
        print("ERROR copies: the database holds no register copy")
        return 2

    failed = 0
    for copy, original in pairs:
        misses = []
        if copy.getMaster().getName() != original.getMaster().getName():
            misses.append(f"cell {copy.getMaster().getName()}, the original's {original.getMaster().getName()}")
        if copy.findITerm("QN") is None or copy.findITerm("QN").getNet() is None or \
                original.findITerm("QN") is None or original.findITerm("QN").getNet() is None:
            misses.append("no QN net")
        else:
            misses += compare(block, copy, original)
        if misses:
            failed += 1
            print(f"FAIL copy {copy.getName()}: {'; '.join(misses)}")
    originals = len({original.getName() for _, original in pairs})
    if failed:
        print(f"FAIL copies: {failed} of {len(pairs)} copies do not take their originals' data inputs and clocks")
        return 1

    # each copy becomes a buffer from its original's output
    for copy, original in pairs:
        output = copy.findITerm("QN").getNet()
        name = copy.getName()
        x, y = copy.getLocation()
        odb.dbInst_destroy(copy)
        folded = odb.dbInst_create(block, buffer, name.replace("$", "_") + "_folded")
        folded.setLocation(x, y)
        folded.setPlacementStatus("PLACED")
        folded.findITerm("A").connect(original.findITerm("QN").getNet())
        folded.findITerm("Y").connect(output)
    odb.write_db(database, arguments.target)
    print(f"PASS copies: {len(pairs)} copies of {originals} registers take their originals' data inputs and clocks,"
          f" folded into {arguments.target}")
    return 0


sys.exit(main())
