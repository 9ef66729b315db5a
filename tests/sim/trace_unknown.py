import argparse
import bisect
import subprocess
import sys
from pathlib import Path

import netlist as netlist_reader
from run import TESTS, macro_models, platform_models

DUMP_MODULE = """module trace_dump;
    initial begin
        $dumpfile("{vcd}");
        $dumpvars(1, four_state_tb.dut);
    end
endmodule
"""


class Waves:
    """the top-level nets of one four-state run, from its VCD"""

    def __init__(self, path):
        self.codes = {}
        self.times = {}
        self.values = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("$var"):
                    fields = line.split()
                    self.codes[fields[4].lstrip("\\")] = fields[3]
                elif line.startswith("$enddefinitions"):
                    break
            time = 0
            for line in handle:
                kind = line[0]
                if kind == "#":
                    time = int(line[1:])
                elif kind in "01xz":
                    code = line[1:].strip()
                    self.times.setdefault(code, []).append(time)
                    self.values.setdefault(code, []).append(kind)

    def known(self, net):
        return net.startswith("'") or net in self.codes

    def value(self, net, time):
        if net.startswith("'"):
            return net[-1]
        code = self.codes.get(net)
        if code is None:
            return "?"
        times = self.times.get(code, [])
        index = bisect.bisect_right(times, time) - 1
        return self.values[code][index] if index >= 0 else "x"

    def unknown_since(self, net, time):
        """start of the unknown stretch that holds time"""
        code = self.codes.get(net)
        times = self.times.get(code, [])
        index = bisect.bisect_right(times, time) - 1
        while index >= 0 and self.values[code][index] in "xz":
            index -= 1
        return times[index + 1] if index + 1 < len(times) else 0

    def last_rise(self, net, time):
        code = self.codes.get(net)
        times = self.times.get(code, [])
        index = bisect.bisect_right(times, time) - 1
        while index > 0:
            if self.values[code][index] == "1" and self.values[code][index - 1] == "0":
                return times[index]
            index -= 1
        return None


def simulate(work, platform, timeout):
    """the four-state netlist run again, with its top-level nets dumped"""
    vcd = work / "trace.vcd"
    dump = work / "trace_dump.v"
    dump.write_text(DUMP_MODULE.format(vcd=vcd))
    sources = [TESTS / "four_state_tb.sv", work / "netlist_simulation.v", work / "cells_delayed.v",
               *platform_models(platform), *macro_models(), dump]
    image = work / "trace.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", "-s", "trace_dump"]
                   + [str(source) for source in sources], check=True, capture_output=True, timeout=timeout)
    subprocess.run(["vvp", "-n", str(image), "+phase=traffic"], check=True, capture_output=True, timeout=timeout)
    return vcd


def trace(netlist, pins, waves, net, time, steps):
    """follows the earliest unknown input back from net at time; prints one line per cell"""
    for _ in range(steps):
        net = netlist_reader.resolve(netlist, net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            print(f"{net} {waves.value(net, time)} at {time / 1000:.3f} ns: {'port' if driver else 'no driver'}")
            return
        instance = netlist.instances[driver[0]]
        directions = pins[netlist_reader.model_name(instance.master, pins)]
        inputs = [(pin, bits[0]) for pin, bits in instance.pins.items()
                  if directions.get(pin) == "input" and len(bits) == 1]
        since = waves.unknown_since(net, time)
        values = " ".join(f"{pin}={waves.value(netlist_reader.resolve(netlist, bit), time)}" for pin, bit in inputs)
        print(f"{time / 1000:9.3f} ns  {instance.master} {instance.name}  {values}  (unknown since {since / 1000:.3f} ns)")

        if instance.master.startswith("fakeregfile"):
            print("  register-file output: stop")
            return
        if netlist_reader.is_sequential(instance.master):
            if since == 0:
                print("  unknown from the start and never loaded: origin")
                return
            edge = waves.last_rise(netlist_reader.resolve(netlist, instance.pins["CLK"][0]), since)
            if edge is None:
                print("  no clock edge before the output went unknown: origin")
                return
            time = edge - 1
            scan_enable = dict(inputs).get("SE")
            if scan_enable and waves.value(netlist_reader.resolve(netlist, scan_enable), time) == "0":
                inputs = [(pin, bit) for pin, bit in inputs if pin not in ("SI", "SE")]

        unknown = [(waves.unknown_since(netlist_reader.resolve(netlist, bit), time), bit) for pin, bit in inputs
                   if waves.value(netlist_reader.resolve(netlist, bit), time) in "xz?"]
        if not unknown:
            print("  no input unknown: the output's unknown comes from inside the cell")
            return
        net = min(unknown)[1]
    print(f"  stopped after {steps} cells")


def main():
    parser = argparse.ArgumentParser(description="where an unknown in the four-state netlist run comes from")
    parser.add_argument("--work", required=True, help="the four-state netlist run's folder")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder of the flow")
    parser.add_argument("--start", required=True, help="a register (instance name) or net of the netlist")
    parser.add_argument("--time", type=float, required=True, help="ns at which the start is unknown")
    parser.add_argument("--steps", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    pins = netlist_reader.read_cell_pins([*platform_models(arguments.platform), *macro_models()])
    netlist = netlist_reader.read_netlist(work / "netlist.v", pins)
    waves = Waves(simulate(work, arguments.platform, arguments.timeout))

    start = arguments.start
    if start in netlist.instances:
        instance = netlist.instances[start]
        start = (instance.pins.get("QN") or instance.pins.get("Q"))[0]
    if not waves.known(netlist_reader.resolve(netlist, start)):
        sys.exit(f"{arguments.start} is not a net of the dumped netlist")
    trace(netlist, pins, waves, start, int(arguments.time * 1000), arguments.steps)


if __name__ == "__main__":
    main()
