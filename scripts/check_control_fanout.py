import argparse
import os
import re

from check_common import BUFFER, FLOP, CheckError, load, placed, register_path, run, verdict

CONTROL_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "control_registers.txt")
STATUS_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "control_registers_status.txt")

# Patterns end a register's path without bit indexes, and a flop that matches neither the
# control list nor this one stops the check.
DATA = [
    r"\w*data", r"data_lanes", r"\w+_data_pin", r"\w+_sample", r"line", r"delayed", r"storage", r"ring", r"product",
    r"product_(real|imag)", r"(real|imag)_(sum|carry|low|low_carry|tie|high_sum|high_carry)_q", r"lower_held",
    r"(base|addend)_held", r"tap_flip",
    r"u_cross_spectrum\.(lower|upper)_(real|imag)", r"\w+_bundle", r"\w*threshold",
    r"\w*accum_length", r"\w*offset_(lower|upper)", r"(lower|upper)_offset", r"\w*fit_enable",
    r"fit_(alpha|beta|gain_intercept|gain_slope|target_pair)", r"\w+_pair", r"latency",
    r"addend", r"addend_(gain|phase)", r"bits", r"delta", r"difference", r"divisor_held", r"feed", r"remainder",
    r"gain", r"gain_[ab]", r"intercept", r"slope", r"seven", r"phase", r"theta", r"theta_previous",
    r"unwrapped", r"weighted", r"total", r"magnitude_\w+", r"power_(divided|even|odd|limit)",
    r"cross_limit", r"tap_(angle|magnitude)", r"[xyz]_(add|out|shifted)", r"apb_pslverr",
]


def compile_names(patterns):
    return [re.compile(r"(^|\.)" + pattern + "$") for pattern in patterns]


def control_patterns(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    patterns = [line for line in lines if line and not line.startswith("#")]
    if not patterns:
        raise CheckError(f"{path} holds no pattern")
    return patterns


def output_terms(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def loads(net):
    return sum(1 for term in net.getITerms() if term.isInputSignal()) + \
        sum(1 for port in net.getBTerms() if port.getIoType() == "OUTPUT")


# Input pins and output ports reached through the buffers and inverters that synthesis and
# repair put behind the flop. A buffer or inverter that drives nothing counts as a load.
def leaf_loads(net, seen):
    total = sum(1 for port in net.getBTerms() if port.getIoType() == "OUTPUT")
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        outputs = output_terms(inst)
        if not BUFFER.match(inst.getMaster().getName()) or not outputs:
            total += 1
        elif inst.getName() not in seen:
            seen.add(inst.getName())
            for output in outputs:
                total += leaf_loads(output.getNet(), seen)
    return total


def flop_loads(block, control, data):
    """Leaf loads of every control and counter flop, by instance name."""
    rows = {}
    unnamed = 0
    clones = 0
    data_flops = 0
    unclassified = set()
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        path = re.sub(r"_clone\d+", "", register_path(inst.getName()))
        if re.search(r"_clone\d+", inst.getName()):
            clones += 1
        if re.fullmatch(r"_\d+_", path):
            unnamed += 1
        elif any(pattern.search(path) for pattern in control):
            pass
        elif any(pattern.search(path) for pattern in data):
            data_flops += 1
            continue
        else:
            unclassified.add(path)
            continue
        outputs = output_terms(inst)
        if not outputs:
            continue
        own = max(loads(term.getNet()) for term in outputs)
        leaves = sum(leaf_loads(term.getNet(), set()) for term in outputs)
        rows[inst.getName()] = (leaves, own)
    if unclassified:
        names = ", ".join(sorted(unclassified)[:10])
        raise CheckError(f"{len(unclassified)} register names are neither control nor data: {names}")
    if not rows:
        raise CheckError("no control or counter flop found")
    return rows, clones, unnamed, data_flops


def check():
    parser = argparse.ArgumentParser(description="loads of control and counter flops after placement")
    parser.add_argument("database")
    parser.add_argument("--max-loads", type=int, default=24)
    parser.add_argument("--show", type=int, default=15, help="rows of the table, largest first")
    parser.add_argument("--control-list", action="append", default=[CONTROL_LIST, STATUS_LIST],
                        help="more patterns of control registers, a file of one per line")
    parser.add_argument("--against", help="a database that an ECO started from: only the flops whose "
                        "loads the ECO changed, or that it added, are judged")
    arguments = parser.parse_args()

    design, block = load(arguments.database)
    is_placed, unplaced = placed(block)
    if not is_placed:
        raise CheckError(f"{arguments.database}: {len(unplaced)} instances are not placed "
                         f"(first {unplaced[0]}); the check is for a placed database")

    control = compile_names([pattern for path in arguments.control_list for pattern in control_patterns(path)])
    data = compile_names(DATA)
    table, clones, unnamed, data_flops = flop_loads(block, control, data)
    if arguments.against:
        _, start = load(arguments.against)
        before, _, _, _ = flop_loads(start, control, data)
        table = {name: value for name, value in table.items() if before.get(name) != value}
        print(f"flops whose loads differ from {arguments.against}: {len(table)}")
        for name, (leaves, own) in sorted(table.items()):
            was = before.get(name)
            print(f"  {name}: {was[0] if was else 'new'} -> {leaves} loads")
    rows = sorted(((leaves, own, name) for name, (leaves, own) in table.items()), reverse=True)
    print(f"database {arguments.database}")
    print(f"counted: input pins and output ports reached from the flop's outputs through buffers "
          f"and inverters, scan input of the next flop included; {len(rows)} control and counter "
          f"flops ({clones} clones, {unnamed} unnamed flops judged as control), "
          f"{data_flops} data flops aside")
    print(f"{'loads':>6s} {'own net':>8s}  flop")
    for leaves, own, name in rows[:arguments.show]:
        print(f"{leaves:6d} {own:8d}  {name}")
    over = [row for row in rows if row[0] > arguments.max_loads]
    for leaves, own, name in over:
        print(f"over the limit: {name} ({leaves} loads)")
    largest = f"{rows[0][0]}" if rows else "none changed"
    return verdict("largest control or counter flop load", f"{largest} ({len(over)} over the limit)",
                   f"at most {arguments.max_loads}", not over)


run(check)
