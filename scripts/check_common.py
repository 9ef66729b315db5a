import os
import re
import shutil
import sys
import tempfile

from openroad import Design, Tech, Timing

FAILED = 1
BROKEN = 2
TCL_ERROR = "CHECK-TCL-ERROR: "
FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
BUFFER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")

# A database lives only as long as its Tech object, so each one is kept.
sessions = []


class CheckError(Exception):
    pass


# exit 0 on PASS, 1 on FAIL, 2 when the check could not run
def run(check):
    try:
        passed = check()
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(BROKEN)
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        sys.exit(BROKEN)
    if passed is None:
        print("ERROR: the check returned no verdict")
        sys.exit(BROKEN)
    sys.exit(0 if passed else FAILED)


def verdict(name, figure, limit, passed):
    print(f"{name}: {figure}, limit {limit}: {'PASS' if passed else 'FAIL'}")
    return passed


def existing(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def load(database, liberty=()):
    tech = Tech()
    for path in liberty:
        tech.readLiberty(existing(path))
    design = Design(tech)
    sessions.append(tech)
    design.readDb(existing(database))
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise CheckError(f"{database} holds no design")
    return design, block


# evalTclString returns an error message as if it were a result, so errors are marked and raised.
def tcl(design, command):
    result = design.evalTclString(
        "if {[catch {%s} check_result]} {set check_result \"%s$check_result\"}; set check_result"
        % (command, TCL_ERROR))
    if result.startswith(TCL_ERROR):
        raise CheckError(f"'{command.strip()[:80]}' failed: {result[len(TCL_ERROR):]}")
    return result


def standard_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")


# register name without bit indexes and the synthesis suffix
def register_path(name):
    return re.sub(r"\\?\[\d+\\?\]", "", name.split("$")[0])


def placed(block):
    unplaced = [inst.getName() for inst in block.getInsts() if inst.getPlacementStatus() not in
                ("PLACED", "FIRM", "LOCKED", "COVER")]
    return len(unplaced) == 0, unplaced


def routed(block):
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            return True
    return False


# sinks of every net from the clock port through buffers, inverters and clock gates
def clock_network(block, port_name):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        raise CheckError(f"no connected port {port_name}")
    fanout = {}
    buffers = 0
    pending = [port.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = [term for term in net.getITerms() if term.isInputSignal()]
        fanout[net.getName()] = len(sinks)
        for term in sinks:
            master = term.getInst().getMaster().getName()
            if BUFFER.match(master) or CLOCK_GATE.match(master):
                buffers += 1 if BUFFER.match(master) else 0
                for output in term.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return fanout, buffers


# A built tree leaves no clock net with more sinks than a cluster, while before it the
# port's net and every gated net drive their registers directly.
def clock_tree_built(block, port_name, largest_fanout):
    fanout, buffers = clock_network(block, port_name)
    widest = sorted(fanout.items(), key=lambda item: -item[1])[:3]
    built = buffers > 0 and widest[0][1] <= largest_fanout
    summary = (f"{port_name} network: {len(fanout)} nets, {buffers} buffers and inverters, widest nets "
               + ", ".join(f"{name} ({count} sinks)" for name, count in widest))
    return built, summary


# The SDC goes before the parasitics, because estimate_parasitics needs the clocks to give
# the clock nets their own wire RC.
def slow_corner_timing(design, block, sdc, rc_script, spef=None, rcx_rules=None, tree_built=False):
    if tree_built:
        tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"source {existing(rc_script)}")
    os.environ.pop("SCAN_EN_FREE", None)
    tcl(design, f"read_sdc {existing(sdc)}")
    if tree_built:
        tcl(design, "set_propagated_clock [all_clocks]")

    if spef:
        tcl(design, f"read_spef {existing(spef)}")
        source = f"parasitics from {spef}"
    elif routed(block):
        folder = tempfile.mkdtemp(prefix="check_rcx_")
        try:
            tcl(design, "define_process_corner -ext_model_index 0 X")
            tcl(design, f"extract_parasitics -ext_model_file {existing(rcx_rules)}")
            tcl(design, f"write_spef {folder}/extracted.spef")
            tcl(design, f"read_spef {folder}/extracted.spef")
        finally:
            shutil.rmtree(folder, ignore_errors=True)
        source = "parasitics extracted from the routed database"
    else:
        is_placed, unplaced = placed(block)
        if not is_placed:
            raise CheckError(f"{len(unplaced)} instances are not placed (first {unplaced[0]}), "
                             "so there are no parasitics to time with")
        tcl(design, "estimate_parasitics -placement")
        source = "parasitics estimated from placement, not routed"

    # A full timing update builds the graph that the pin queries read.
    Timing(design).getWorstSlack(Timing.Max)
    clocks = "propagated clocks" if tree_built else "ideal clocks"
    return f"slow corner, {clocks}, {source}"
