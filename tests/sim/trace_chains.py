import argparse
import json
import sys

from netlist import NetlistError, base_name, clock_root, pin_net, read_cell_pins, read_netlist, resolve

# level that a flip-flop's clock pin holds just after its active edge
LAUNCH_LEVEL = {"SDFH": 1, "SDFL": 0}
# clock pin level at which a latch is transparent
OPEN_LEVEL = {"DLL": 0, "DHL": 1}


def trace(netlist, index):
    """walks back from scan_out[index]; returns the chain in shift order or raises NetlistError"""
    elements = []
    inverted = False
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        if net is None:
            raise NetlistError(f"an open pin after {len(elements)} elements from scan_out[{index}]")
        net = resolve(netlist, net)
        if net in visited:
            raise NetlistError(f"loop at net {net}")
        visited.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                raise NetlistError(f"reaches input port {driver[1]}, not scan_in[{index}]")
            break
        instance = netlist.instances[driver[0]]
        base = base_name(instance.master)
        kind = base[:4]
        if base.startswith(("BUF", "HB")):
            net = pin_net(instance, "A")
        elif base.startswith("INV"):
            inverted = not inverted
            net = pin_net(instance, "A")
        elif kind in LAUNCH_LEVEL and driver[1] == "QN":
            inverted = not inverted
            elements.append(("flop", instance))
            net = pin_net(instance, "SI")
        elif kind[:3] in OPEN_LEVEL and driver[1] == "Q":
            elements.append(("latch", instance))
            net = pin_net(instance, "D")
        elif base.startswith("TIE"):
            raise NetlistError(f"scan_out[{index}] traces back to tie cell {instance.name} ({instance.master}): "
                               "chain not stitched")
        else:
            raise NetlistError(f"passes through {instance.name} ({instance.master}) pin {driver[1]}")
    elements.reverse()
    return elements, inverted


def check_clocks(netlist, elements):
    """clock of each flip-flop; a lockup latch wherever the clock changes, open on the launch clock's low phase"""
    problems = []
    roots = []
    launch = None
    latches_since = []
    for kind, instance in elements:
        root, inverted = clock_root(netlist, instance)
        if kind == "latch":
            if launch is None:
                problems.append(f"latch {instance.name} stands before the first flip-flop")
                continue
            launch_root, launch_inverted, launch_level = launch
            open_level = OPEN_LEVEL[base_name(instance.master)[:3]]
            # transparent exactly when the launching flip-flop's clock pin is away from its launch level
            opens_at = open_level ^ inverted ^ launch_inverted
            if root != launch_root or opens_at == launch_level:
                problems.append(f"latch {instance.name} ({instance.master}, clock {root}) is not closed "
                                f"in the launch phase of {launch_root}")
            latches_since.append(instance)
            continue
        if root not in ("clk_core", "pclk"):
            problems.append(f"flip-flop {instance.name} is clocked by {root}")
        level = LAUNCH_LEVEL[base_name(instance.master)[:4]]
        if launch is not None and (root, inverted) != launch[:2] and not latches_since:
            problems.append(f"clock changes from {launch[0]} to {root} at {instance.name} with no lockup latch")
        roots.append(root)
        launch = (root, inverted, level)
        latches_since = []
    clocks = list(dict.fromkeys(map(str, roots)))
    return clocks, problems


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, read_cell_pins(arguments.models))
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist not read: {error}")
        with open(arguments.json, "w") as output:
            json.dump({"chains": []}, output)
        with open(arguments.plusargs, "w"):
            pass
        return 1

    failed = 0
    chains = []
    for index in range(arguments.chains):
        try:
            elements, inverted = trace(netlist, index)
        except NetlistError as error:
            print(f"FAIL chain {index}: {error}")
            failed += 1
            continue
        flops = [instance.name for kind, instance in elements if kind == "flop"]
        latches = [instance.name for kind, instance in elements if kind == "latch"]
        if not flops:
            print(f"FAIL chain {index}: no flip-flop between scan_in[{index}] and scan_out[{index}]")
            failed += 1
            continue
        clocks, problems = check_clocks(netlist, elements)
        for problem in problems:
            print(f"FAIL chain {index}: {problem}")
        failed += bool(problems)
        print(f"{'NOTE' if problems else 'PASS'} chain {index} traced: {len(flops)} flip-flops, "
              f"{len(latches)} lockup latches, clock {'+'.join(clocks)}, "
              f"{'inverting' if inverted else 'not inverting'}")
        chains.append({"index": index, "length": len(flops), "inverted": inverted, "clocks": clocks,
                       "latches": latches, "flops": flops})

    scan_flops = [name for name, instance in netlist.instances.items()
                  if base_name(instance.master).startswith(tuple(LAUNCH_LEVEL))]
    on_chain = sum(chain["length"] for chain in chains)
    print(f"NOTE {on_chain} of {len(scan_flops)} scan flip-flops lie on the traced chains")

    with open(arguments.json, "w") as output:
        json.dump({"netlist": arguments.netlist, "chains": chains}, output, indent=1)
    with open(arguments.plusargs, "w") as output:
        mask = sum(1 << chain["index"] for chain in chains)
        output.write(f"+chain_mask={mask:x}\n")
        for chain in chains:
            output.write(f"+length_{chain['index']}={chain['length']}\n")
            output.write(f"+inverted_{chain['index']}={int(chain['inverted'])}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
