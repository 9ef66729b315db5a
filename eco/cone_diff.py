#!/usr/bin/env python3
"""Registers whose next state changed between two synthesized netlists, and the cones to copy.

Both netlists come from the same synthesis script, so a register keeps its instance name.
Each net gets a signature: its values over random words given to the registers, ports and
register-file outputs by name. A register whose D or clock signature differs, or that is
new, is changed. Its D cone in the new netlist is written out for the
ECO stage, together with the clock group that a new register joins.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


WIDTH = 512
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}
VERILOG_FUNCTIONS = {}


def random_word(text):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{counter}:{text}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", cell)


def read_liberty_functions(liberty_files):
    """Output functions of the kit's cells, as Liberty writes them, by cell and pin."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = base_cell(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1).strip()
    return functions


def read_functions(liberty_files):
    for cell, pins in read_liberty_functions(liberty_files).items():
        for pin, text in pins.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            FUNCTIONS.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
            VERILOG_FUNCTIONS.setdefault(cell, {})[pin] = expression


def evaluate(function, inputs):
    return eval(function, {}, inputs) & MASK


LEAVES = {}


def leaf_index(name):
    if name not in LEAVES:
        LEAVES[name] = len(LEAVES)
    return LEAVES[name]


def split_concatenation(text):
    bits = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        bits.append(net_name(part))
    return bits


def read_netlist(path):
    ports = {}
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match and current is None:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = net_name(match.group(2))
                instances[current] = {"cell": match.group(1), "pins": {}}
                continue
            if current is not None:
                match = CONNECTION.match(line)
                if match:
                    pin, value = match.group(1), match.group(2).strip()
                    if value.startswith("{"):
                        bits = split_concatenation(value[1:-1])
                        for index, bit in enumerate(bits):
                            instances[current]["pins"][f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        instances[current]["pins"][pin] = net_name(value)
                elif line.strip().startswith(");"):
                    current = None
    return ports, instances


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def is_register(cell):
    return re.match(r"^(DFF|SDF|DHL|DLL)", cell) is not None


def is_macro(cell):
    return cell.startswith("fake")


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, inst in self.instances.items():
            pins = directions.get(inst["cell"])
            if pins is None:
                raise SystemExit(f"{path}: no LEF pins for cell {inst['cell']} of {name}")
            for pin, net in inst["pins"].items():
                direction = pins.get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: cell {inst['cell']} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.keys = {}
        self.supports = {}

    def key(self, net):
        """Signature of a net: its values over random words given to every register, port
        and register-file output by name, so equal names read equal words in both netlists."""
        if net in self.keys:
            return self.keys[net]
        if re.match(r"^\d+'[hb]", net):
            value = MASK if net.endswith("1") else 0
        elif net in self.ports and self.ports[net] == "input":
            value = random_word(f"port:{net}")
        elif net not in self.driver:
            value = random_word(f"undriven:{net}")
        else:
            name, pin = self.driver[net]
            cell = self.instances[name]["cell"]
            if is_register(cell) or is_macro(cell):
                value = random_word(f"state:{name}:{pin}")
            elif cell.startswith("ICG"):
                pins = self.instances[name]["pins"]
                text = ",".join(str(self.key(pins[p])) for p in sorted(pins) if p != pin)
                value = random_word("gate:" + text)
            else:
                function = FUNCTIONS.get(base_cell(cell), {}).get(pin)
                if function is None:
                    raise SystemExit(f"no function for {cell} pin {pin}")
                inputs = {p: self.key(n) for p, n in self.instances[name]["pins"].items()
                          if self.directions[cell][p] != "OUTPUT"}
                value = evaluate(function, inputs)
        self.keys[net] = value
        return value

    def support(self, net):
        """Registers, ports and register-file outputs that the net's cone reads, as a bit mask.
        Random words rarely reach a deep condition such as one address of a read multiplexer,
        so a new or dropped input of a cone counts as a change too."""
        if net in self.supports:
            return self.supports[net]
        if re.match(r"^\d+'[hb]", net):
            value = 0
        elif net in self.ports and self.ports[net] == "input":
            value = 1 << leaf_index(f"port:{net}")
        elif net not in self.driver:
            value = 1 << leaf_index(f"undriven:{net}")
        else:
            name, pin = self.driver[net]
            cell = self.instances[name]["cell"]
            if is_register(cell) or is_macro(cell):
                value = 1 << leaf_index(f"state:{name}:{pin}")
            else:
                value = 0
                for input_pin, input_net in self.instances[name]["pins"].items():
                    if self.directions[cell][input_pin] != "OUTPUT":
                        value |= self.support(input_net)
        self.supports[net] = value
        return value

    def registers(self):
        return {name: inst for name, inst in self.instances.items() if is_register(inst["cell"])}

    def cone(self, net, cells, leaves):
        """Cells of the combinational cone that drives net, and the nets it reads."""
        if net in self.ports or re.match(r"^\d+'[hb]", net) or net not in self.driver:
            leaves.add(net)
            return
        name, _ = self.driver[net]
        cell = self.instances[name]["cell"]
        if is_register(cell) or is_macro(cell):
            leaves.add(net)
            return
        if name in cells:
            return
        cells.add(name)
        for pin, input_net in self.instances[name]["pins"].items():
            if self.directions[cell][pin] != "OUTPUT":
                self.cone(input_net, cells, leaves)


def prove(old, new, candidates, work):
    """Candidates (new instance, old instance, pin) whose two input cones are proved equal by
    a SAT miter in Yosys, with every register, port and register-file output a free input."""
    names = {}

    def wire(side, net):
        if re.match(r"^\d+'[hb]", net):
            return "1'b1" if net.endswith("1") else "1'b0"
        netlist = old if side == "old" else new
        if (net in netlist.ports and netlist.ports[net] == "input") or net not in netlist.driver:
            key = f"leaf:port:{net}"
        else:
            name, pin = netlist.driver[net]
            cell = netlist.instances[name]["cell"]
            if is_register(cell) or is_macro(cell):
                key = f"leaf:state:{name}:{pin}"
            else:
                key = f"{side}:{net}"
        if key not in names:
            names[key] = f"w{len(names)}"
        return names[key]

    body = []
    done = set()

    def emit(side, net):
        netlist = old if side == "old" else new
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in done or re.match(r"^\d+'[hb]", current):
                continue
            done.add((side, current))
            if current in netlist.ports or current not in netlist.driver:
                continue
            name, pin = netlist.driver[current]
            cell = netlist.instances[name]["cell"]
            if is_register(cell) or is_macro(cell):
                continue
            pins = netlist.instances[name]["pins"]
            if cell.startswith("TIEHI") or cell.startswith("TIELO"):
                body.append(f"  assign {wire(side, current)} = 1'b{1 if cell.startswith('TIEHI') else 0};")
                continue
            expression = VERILOG_FUNCTIONS[base_cell(cell)][pin]
            for input_pin in sorted(pins, key=len, reverse=True):
                if netlist.directions[cell][input_pin] != "OUTPUT":
                    expression = re.sub(rf"\b{input_pin}\b", wire(side, pins[input_pin]), expression)
                    stack.append(pins[input_pin])
            body.append(f"  assign {wire(side, current)} = {expression};")

    outputs = []
    for index, (new_name, old_name, pin) in enumerate(candidates):
        old_net = old.instances[old_name]["pins"][pin]
        new_net = new.instances[new_name]["pins"][pin]
        emit("old", old_net)
        emit("new", new_net)
        outputs.append(f"  assign difference{index} = {wire('old', old_net)} ^ {wire('new', new_net)};")
    leaves = sorted(value for key, value in names.items() if key.startswith("leaf:"))
    internal = sorted(value for key, value in names.items() if not key.startswith("leaf:"))
    text = ["module miter(" + ", ".join(leaves + [f"difference{i}" for i in range(len(candidates))]) + ");"]
    text += [f"  input {leaf};" for leaf in leaves]
    text += [f"  output difference{i};" for i in range(len(candidates))]
    text += [f"  wire {name};" for name in internal]
    text += body + outputs + ["endmodule"]
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "miter.v"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    script = ["read_verilog miter.v", "hierarchy -top miter", "opt_clean"]
    for index in range(len(candidates)):
        script += [f"log CANDIDATE {index}", f"sat -prove difference{index} 0"]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"miter proof did not run: {result.stderr[-2000:]}")
    proved = set()
    current = None
    with open(os.path.join(work, "miter.log")) as handle:
        for line in handle:
            match = re.match(r"^CANDIDATE (\d+)", line.strip())
            if match:
                current = int(match.group(1))
            elif "SAT proof finished - no model found: SUCCESS" in line and current is not None:
                proved.add(candidates[current])
                current = None
            elif "SAT proof finished - model found: FAIL" in line:
                current = None
    return proved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="JSON description of the patch")
    parser.add_argument("--tcl", required=True, help="the same for the ECO stage's Tcl")
    parser.add_argument("--work", required=True, help="folder for the miter proof")
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.platform, "lef", "*.lef"))
    directions = pin_directions(lefs)
    liberty = sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM", "*RVT_TT*.lib*")))
    read_functions(liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)

    old_registers = old.registers()
    new_registers = new.registers()
    changed = {}
    undecided = []
    for name, inst in sorted(new_registers.items()):
        if name not in old_registers:
            changed[name] = "new"
            continue
        reasons = []
        for pin in ("D", "CLK"):
            new_net = inst["pins"][pin]
            old_net = old_registers[name]["pins"][pin]
            if new.key(new_net) != old.key(old_net):
                reasons.append(pin)
            elif new.support(new_net) != old.support(old_net):
                if pin == "CLK":
                    gate = new.driver.get(new_net)
                    old_gate = old.driver.get(old_net)
                    if gate and old_gate and new.instances[gate[0]]["cell"].startswith("ICG"):
                        for gate_pin in ("ENA", "SE"):
                            undecided.append((name, gate_pin, gate[0], old_gate[0]))
                        continue
                undecided.append((name, pin, name, name))
        if old_registers[name]["cell"] != inst["cell"]:
            reasons.append("cell")
        if reasons:
            changed[name] = "changed " + ",".join(reasons)
    removed = sorted(set(old_registers) - set(new_registers))

    # cones whose words agree but whose inputs differ: equal unless a miter proof fails
    proof = {}
    for name, pin, new_cell, old_cell in undecided:
        proof.setdefault((new_cell, old_cell, pin), []).append(name)
    candidates = []
    for key in sorted(proof):
        candidates.append(key)
    proved = prove(old, new, candidates, arguments.work) if candidates else set()
    for key in candidates:
        if key not in proved:
            for name in proof[key]:
                changed.setdefault(name, "changed by proof " + key[2])
    print(f"cone_diff: {len(proved)} of {len(candidates)} cones with other inputs proved equal")

    # ports and register-file inputs must keep their cones: the stage copies register cones only
    other = []
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and (new.key(port) != old.key(port) or new.support(port) != old.support(port)):
            other.append(f"output {port}")
    for name, inst in new.instances.items():
        if is_macro(inst["cell"]):
            for pin, net in inst["pins"].items():
                if directions[inst["cell"]].get(pin) != "OUTPUT" and name in old.instances:
                    old_net = old.instances[name]["pins"].get(pin, "")
                    if new.key(net) != old.key(old_net) or new.support(net) != old.support(old_net):
                        other.append(f"macro input {name}/{pin}")

    # D cones of the changed registers in the new netlist
    cells = set()
    leaves = set()
    for name in changed:
        new.cone(new_registers[name]["pins"]["D"], cells, leaves)
    leaf_sources = {}
    for net in sorted(leaves):
        if net in new.ports:
            leaf_sources[net] = {"kind": "port", "name": net}
        elif re.match(r"^\d+'[hb]", net):
            leaf_sources[net] = {"kind": "const", "value": int(net.split("'")[1][1:], 2 if "'b" in net else 16)}
        elif net in new.driver:
            inst, pin = new.driver[net]
            leaf_sources[net] = {"kind": "state", "instance": inst, "pin": pin,
                                 "new": inst in changed and changed[inst] == "new"}
        else:
            leaf_sources[net] = {"kind": "undriven"}

    # a new register joins the clock group of the unchanged registers on its clock net
    clock_siblings = {}
    for name, reason in changed.items():
        if reason != "new":
            continue
        clock = new_registers[name]["pins"]["CLK"]
        module = name.split(".")[0]
        siblings = sorted((not load.startswith(module + "."), load) for load, pin in new.loads.get(clock, [])
                          if pin == "CLK" and load in old_registers and load not in changed)
        clock_siblings[name] = [load for _, load in siblings[:16]]

    description = {
        "changed": changed,
        "removed": removed,
        "other": other,
        "registers": {name: new_registers[name] for name in changed},
        "cells": {name: new.instances[name] for name in sorted(cells)},
        "leaves": leaf_sources,
        "clock_siblings": clock_siblings,
    }
    with open(arguments.out, "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)

    with open(arguments.tcl, "w") as handle:
        handle.write("# written by eco/cone_diff.py\n")
        handle.write("set eco_changed {" + " ".join(tcl_list([name, reason]) for name, reason in sorted(changed.items())) + "}\n")
        for variable, table in (("eco_registers", description["registers"]), ("eco_cells", description["cells"])):
            items = []
            for name, inst in sorted(table.items()):
                pins = []
                for pin, net in sorted(inst["pins"].items()):
                    pins += [pin, net]
                items.append("{" + tcl_list([name, inst["cell"], tcl_list(pins)]) + "}")
            handle.write(f"set {variable} {{\n" + "\n".join(items) + "\n}\n")
        items = []
        for net, source in sorted(leaf_sources.items()):
            if source["kind"] == "state":
                items.append("{" + tcl_list([net, "state", source["instance"], source["pin"], int(source["new"])]) + "}")
            elif source["kind"] == "port":
                items.append("{" + tcl_list([net, "port", source["name"]]) + "}")
            elif source["kind"] == "const":
                items.append("{" + tcl_list([net, "const", source["value"]]) + "}")
            else:
                items.append("{" + tcl_list([net, "undriven"]) + "}")
        handle.write("set eco_leaves {\n" + "\n".join(items) + "\n}\n")
        handle.write("set eco_siblings {\n" + "\n".join(
            "{" + tcl_list([name, tcl_list(siblings)]) + "}" for name, siblings in sorted(clock_siblings.items())) + "\n}\n")

    print(f"cone_diff: {len(changed)} registers changed or new, {len(removed)} removed, "
          f"{len(cells)} cone cells, {len(leaves)} leaf nets")
    for name, reason in sorted(changed.items()):
        print(f"cone_diff: {reason}: {name}")
    for name in removed:
        print(f"cone_diff: removed: {name}")
    for item in other:
        print(f"cone_diff: {item} changed")
    if removed or other:
        print("cone_diff: the stage copies register cones only", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
