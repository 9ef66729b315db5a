"""Holds the scan chains of a database with its clock tree (4_cts.odb or later) to the order
by clock group of flow/scan_restitch.tcl.

Beside the chain checks of scripts/check_floorplan.py (every scan flip-flop on one of the eight
chains, from scan_in[i] to scan_out[i], one clock per chain, no chain ending on a
synchronizer's first stage), it checks that:
  - the seven clk_core chains differ in length by at most 5% of the shortest;
  - inside a chain, the registers of one clock group (the first clock gate or ungated stand-in
    buffer above the clock pin) stand together, so that a chain crosses between groups only at
    a group's ends.
It prints how many neighbours share a group and a leaf net.

--selftest checks the database as it is (which must pass), then copies with one fault each:
two registers of different groups trade places in a chain, and half of chain 0 moves to the end
of chain 1. Each must fail. Exit status: 0 pass, 1 fail, 2 could not run.
"""
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, check_scan, follow_buffers, SCAN_CHAINS, PCLK_CHAIN  # noqa: E402

BALANCE_LIMIT = 0.05


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(2)
    block = db.getChip().getBlock()
    if block is None:
        print(f"{path}: no block", file=sys.stderr)
        raise SystemExit(2)
    return db, block


def clock_group(inst):
    """The first clock gate or ungated stand-in buffer above a register's clock pin."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG") or cell.getName().startswith("clkbuf_ungated_"):
            return cell.getName()
        if not re.match(r"(BUF|INV|HB)", master):
            break
        net = cell.findITerm("A").getNet()
    return "root"


def trace_chains(block):
    """Each chain's registers in order, from scan_in[i], through buffers."""
    chains = []
    seen = set()
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        chain = []
        loads = follow_buffers(port.getNet()) if port and port.getNet() else []
        while len(loads) == 1 and not isinstance(loads[0], odb.dbBTerm):
            inst = loads[0].getInst()
            if loads[0].getMTerm().getName() != "SI" or inst.getName() in seen:
                break
            chain.append(inst)
            seen.add(inst.getName())
            loads = [load for load in follow_buffers(inst.findITerm("QN").getNet())
                     if isinstance(load, odb.dbBTerm) or load.getMTerm().getName() == "SI"]
        chains.append(chain)
    return chains


def run_checks(block):
    report = Report()
    check_scan(report, block)
    chains = trace_chains(block)
    core = [len(chain) for index, chain in enumerate(chains) if index != PCLK_CHAIN]
    if min(core) == 0:
        report.check("balance", False, "a clk_core chain is empty")
    else:
        spread = (max(core) - min(core)) / min(core)
        report.check("balance", spread <= BALANCE_LIMIT,
                     f"clk_core chains of {min(core)} to {max(core)} registers differ by {100 * spread:.1f}%, "
                     f"above {100 * BALANCE_LIMIT:.0f}%")
    neighbours = same_group = same_leaf = 0
    groups_seen = 0
    for index, chain in enumerate(chains):
        runs = []
        for inst in chain:
            group = clock_group(inst)
            if not runs or runs[-1] != group:
                runs.append(group)
        split = sorted({group for group in runs if runs.count(group) > 1})
        report.check("groups", not split,
                     f"chain {index}: {len(split)} clock groups stand in more than one place, e.g. {split[:3]}")
        groups_seen += len(set(runs))
        for first, second in zip(chain, chain[1:]):
            neighbours += 1
            same_group += clock_group(first) == clock_group(second)
            same_leaf += first.findITerm("CLK").getNet() == second.findITerm("CLK").getNet()
    summary = (f"chains of {[len(chain) for chain in chains]} registers; {same_group} of {neighbours} "
               f"neighbours in one clock group, {same_leaf} on one leaf net; {groups_seen} group runs")
    return report, summary


def print_report(report, summary):
    print(summary)
    for group, message in report.failures:
        print(f"FAIL {group}: {message}")
    print("FAIL scan order" if report.failures else "PASS scan order")


def rewire(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def fault_trade_places(block):
    """Two registers of different groups, each inside its run, trade places in chain 0."""
    chain = trace_chains(block)[0]
    groups = [clock_group(inst) for inst in chain]
    inside = [i for i in range(1, len(chain) - 1) if groups[i - 1] == groups[i] == groups[i + 1]]
    for a in inside:
        for b in inside:
            if b > a + 2 and groups[b] != groups[a]:
                first, second = chain[a], chain[b]
                after_first, after_second = chain[a + 1], chain[b + 1]
                net_first = first.findITerm("SI").getNet()
                net_second = second.findITerm("SI").getNet()
                out_first = first.findITerm("QN").getNet()
                out_second = second.findITerm("QN").getNet()
                rewire(first.findITerm("SI"), net_second)
                rewire(second.findITerm("SI"), net_first)
                rewire(after_first.findITerm("SI"), out_second)
                rewire(after_second.findITerm("SI"), out_first)
                return "groups"
    raise SystemExit("selftest: no two registers inside runs of different groups in chain 0")


def fault_unbalanced(block):
    """The second half of chain 0 moves to the end of chain 1."""
    chains = trace_chains(block)
    zero, one = chains[0], chains[1]
    cut = len(zero) // 2
    out_zero = block.findInst("scan_out_buffer_0").findITerm("A")
    out_one = block.findInst("scan_out_buffer_1").findITerm("A")
    rewire(out_zero, zero[cut - 1].findITerm("QN").getNet())
    rewire(zero[cut].findITerm("SI"), one[-1].findITerm("QN").getNet())
    rewire(out_one, zero[-1].findITerm("QN").getNet())
    return "balance"


FAULTS = [fault_trade_places, fault_unbalanced]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("database", help="a database with its clock tree, e.g. 6_final.odb")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        print(f"{args.database}: missing", file=sys.stderr)
        return 2
    _, block = load(args.database)
    report, summary = run_checks(block)
    print_report(report, summary)
    if not args.selftest:
        return 1 if report.failures else 0
    broken = ["the clean database fails"] if report.failures else []
    for fault in FAULTS:
        _, block = load(args.database)
        group = fault(block)
        report, summary = run_checks(block)
        caught = group in {failed for failed, _ in report.failures}
        print(f"{fault.__name__}: " + (f"caught by {group}" if caught else "NOT caught"))
        for failed, message in report.failures[:3]:
            print(f"    {failed}: {message}")
        if not caught:
            broken.append(fault.__name__)
    if broken:
        print("FAIL selftest: " + ", ".join(broken))
        return 1
    print("selftest passed: every fault failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
