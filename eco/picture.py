"""The routed design with the ECO's cells and rerouted nets marked, as a PNG.

Run by openroad -python: eco/picture.py DATABASE REPORT OUT.png
"""

import os
import re
import sys

import numpy as np
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_common import load  # noqa: E402
from ir_map import write_png  # noqa: E402

SCALE = 4.0  # pixels per micron
BACKGROUND = (16, 16, 16)
CELLS = (70, 70, 70)
MACROS = (120, 120, 150)
WIRES = (0, 200, 255)
NEW_CELLS = (255, 60, 60)
REGISTERS = (255, 220, 0)


def main():
    database, report, out = sys.argv[1:4]
    _, block = load(database)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(rect, colour, grow=0):
        x0 = max(0, int(rect.xMin() / dbu * SCALE) - grow)
        x1 = min(width, int(rect.xMax() / dbu * SCALE) + 1 + grow)
        y0 = max(0, int(rect.yMin() / dbu * SCALE) - grow)
        y1 = min(height, int(rect.yMax() / dbu * SCALE) + 1 + grow)
        image[height - y1:height - y0, x0:x1] = colour

    nets = set()
    registers = set()
    with open(report) as stream:
        for line in stream:
            match = re.match(r"^net rerouted: (.*)$", line.rstrip("\n"))
            if match:
                nets.add(match.group(1))
            match = re.match(r"^register (added|changed): (.*)$", line.rstrip("\n"))
            if match:
                registers.add(match.group(2).replace("[", "\\[").replace("]", "\\]"))
    if not nets or not registers:
        sys.exit(f"picture: {report} names no rerouted net or no register")

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or inst.getName().startswith(("FILLER_", "ECO_FILLER_")):
            continue
        box(inst.getBBox(), MACROS if master.isBlock() else CELLS)

    drawn = 0
    for name in sorted(nets):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for segment in wire_boxes(net):
            box(segment, WIRES)
        drawn += 1

    marked = 0
    for inst in block.getInsts():
        if inst.getName().startswith("eco_cell_"):
            box(inst.getBBox(), NEW_CELLS, grow=2)
            marked += 1
        elif inst.getName() in registers:
            box(inst.getBBox(), REGISTERS, grow=3)
            marked += 1

    write_png(out, image)
    print(f"picture: {marked} cells and {drawn} nets marked in {out}")


def wire_boxes(net):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                boxes.append(shape.shape.getBox())
    return boxes


if __name__ == "__main__":
    main()
