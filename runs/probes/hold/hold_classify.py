"""Tally the hold paths and hold buffers that hold_paths.tcl wrote for one run."""
import collections
import json
import os
import re
import statistics
import sys

folder = sys.argv[1]
margin = 15e-12


def register_name(pin):
    # strip the cell suffix that synthesis appends, so that runs compare by register
    return re.sub(r"\$_[A-Z0-9_]+_", "", pin)


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def endpoint_class(pin, cell):
    if cell.startswith("fakeregfile"):
        return "regfile"
    if cell.startswith("ICG"):
        return "gate_enable"
    if cell.startswith("SDF"):
        return {"SI": "scan", "D": "data", "SE": "scan_enable"}.get(pin.rsplit("/", 1)[1], "other")
    return "other"


def clock_info(points, owner):
    """Arrival at the register clock pin, and the tree elements on the way."""
    info = {"arrival": None, "tap": None, "tap_arrival": None, "gate": None, "branch": None, "region": None}
    for point in points:
        instance = point.get("instance", "")
        cell = point.get("cell", "")
        pin = point["pin"]
        match = re.fullmatch(r"clkbuf_tap_(\d+)_(\d+)/Y", pin)
        if match:
            info["tap"] = instance
            info["region"] = int(match.group(1))
            info["tap_arrival"] = point["arrival"]
        if re.fullmatch(r"clkbuf_branch_\d+/Y", pin):
            info["branch"] = instance
        if cell.startswith("ICG") and pin.endswith("/GCLK"):
            info["gate"] = instance
        if re.fullmatch(r"clkbuf_ungated_\d+_\d+/Y", pin) or re.fullmatch(r"clkbuf_regfile\d*/Y", pin):
            info["gate"] = instance
        if instance == owner and pin.rsplit("/", 1)[1] in ("CLK", "rclk", "wclk"):
            info["arrival"] = point["arrival"]
            break
    return info


def relation_of(launch, capture):
    if launch["arrival"] is None or capture["arrival"] is None:
        return "unclocked launch"
    if launch["region"] is None or capture["region"] is None:
        return "other tree"
    if launch["gate"] == capture["gate"]:
        return "same gate"
    if launch["region"] == capture["region"]:
        return "same region, other gate"
    if launch["branch"] == capture["branch"]:
        return "other region, same branch"
    return "other branch"


def load_checks(path):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise SystemExit(f"{path}: empty report")
    checks = {}
    for check in json.loads(text)["checks"]:
        endpoint = check["endpoint"]
        last = check["source_path"][-1]
        start = check["startpoint"]
        start_owner = start.rsplit("/", 1)[0] if "/" in start else start
        launch = clock_info(check.get("source_clock_path", []), start_owner)
        capture = clock_info(check["target_clock_path"], last["instance"])
        entry = {
            "slack": check["slack"] * 1e12,
            "class": endpoint_class(endpoint, last["cell"]),
            "unit": unit_of(endpoint),
            "start": start,
            "crpr": check.get("crpr", 0.0) * 1e12,
            "relation": relation_of(launch, capture),
            "skew": None,
            "timed": None,
            "above": None,
        }
        if entry["relation"] != "unclocked launch":
            # Launch arrivals are early and capture arrivals late, so the raw difference holds
            # the derates and the min-max slew spread of the whole tree. The reconvergence
            # credit takes back the part above the last common pin.
            entry["skew"] = (capture["arrival"] - launch["arrival"]) * 1e12
            entry["timed"] = entry["skew"] + entry["crpr"]
            if launch["tap"] is not None and launch["tap"] == capture["tap"]:
                entry["above"] = 0.0
            elif launch["tap"] is not None and capture["tap"] is not None:
                entry["above"] = (capture["tap_arrival"] - launch["tap_arrival"]) * 1e12 + entry["crpr"]
        checks[endpoint] = entry
    return checks


corners = {corner: load_checks(f"{folder}/min_{corner}.json") for corner in ("slow", "fast")}
union = {}
for corner, checks in corners.items():
    for endpoint, check in checks.items():
        if check["slack"] >= margin * 1e12:
            continue
        if endpoint not in union or check["slack"] < union[endpoint]["slack"]:
            union[endpoint] = dict(check, corner=corner)

print(f"== {folder}")
print("endpoints under the 15 ps margin, and under 0 ps, per corner and class")
for corner, checks in corners.items():
    under = collections.Counter(c["class"] for c in checks.values() if c["slack"] < 15)
    negative = collections.Counter(c["class"] for c in checks.values() if c["slack"] < 0)
    worst = min(c["slack"] for c in checks.values()) if checks else float("nan")
    print(f"  {corner}: {sum(under.values())} under margin {dict(sorted(under.items()))}; "
          f"{sum(negative.values())} negative {dict(sorted(negative.items()))}; worst {worst:.1f} ps")
driving = collections.Counter((c["corner"], c["class"]) for c in union.values())
both = sum(1 for e in union if all(e in corners[k] and corners[k][e]["slack"] < 15 for k in corners))
print(f"  either corner: {len(union)} endpoints, {both} under margin at both")
print(f"  worst corner per endpoint: {dict(sorted(driving.items()))}")

print("endpoints under the margin by unit and class (worst corner)")
by_unit = collections.defaultdict(collections.Counter)
for check in union.values():
    by_unit[check["unit"]][check["class"]] += 1
for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
    print(f"  {unit:22s} {sum(by_unit[unit].values()):5d} {dict(sorted(by_unit[unit].items()))}")

print("clock on those paths at the worst corner, ps means: capture late minus launch early arrival,")
print("reconvergence credit, timed skew (the two added), of it above the region taps and below them")
groups = collections.defaultdict(list)
for check in union.values():
    groups[(check["relation"], check["class"])].append(check)
    groups[(check["relation"], "all")].append(check)
    if check["relation"] != "unclocked launch":
        groups[("every clocked path", "all")].append(check)


def mean(values):
    values = [v for v in values if v is not None]
    return f"{statistics.mean(values):6.1f}" if values else "   n/a"


for key in sorted(groups):
    rows = groups[key]
    if key[0] == "unclocked launch":
        print(f"  {key[0]:27s} {key[1]:12s} {len(rows):5d}")
        continue
    print(f"  {key[0]:27s} {key[1]:12s} {len(rows):5d}  raw {mean(r['skew'] for r in rows)}"
          f"  credit {mean(r['crpr'] for r in rows)}  timed {mean(r['timed'] for r in rows)}"
          f"  above taps {mean(r['above'] for r in rows)}"
          f"  below taps {mean(r['timed'] - r['above'] if r['above'] is not None else None for r in rows)}"
          f"  slack {mean(r['slack'] for r in rows)}")

table = f"{folder}/hold_buffers.tsv"
if os.path.exists(table):
    print("hold buffers by the class of the endpoints they feed")
    buffer_class = collections.Counter()
    buffer_unit = collections.Counter()
    with open(table) as handle:
        next(handle)
        for line in handle:
            name, _, endpoints = line.rstrip("\n").partition("\t")
            found = [item.rsplit(":", 1) for item in endpoints.split()] if endpoints else []
            kinds = sorted({kind for _, kind in found})
            buffer_class["+".join(kinds) if kinds else "none found"] += 1
            units = sorted({unit_of(pin) for pin, _ in found})
            buffer_unit[units[0] if len(units) == 1 else "several" if units else "none found"] += 1
    print(f"  {sum(buffer_class.values())} buffers: {dict(buffer_class.most_common())}")
    print(f"  by unit: {dict(buffer_unit.most_common())}")

with open(f"{folder}/endpoints.tsv", "w") as handle:
    handle.write("endpoint\tregister\tclass\tunit\tcorner\tslack_ps\tslow_ps\tfast_ps\trelation\t"
                 "raw_skew_ps\tcredit_ps\ttimed_skew_ps\tabove_taps_ps\tstart\n")
    for endpoint, check in sorted(union.items()):
        slow = corners["slow"].get(endpoint, {}).get("slack")
        fast = corners["fast"].get(endpoint, {}).get("slack")

        def text(value):
            return "" if value is None else f"{value:.1f}"

        handle.write("\t".join([endpoint, register_name(endpoint), check["class"], check["unit"], check["corner"],
                                text(check["slack"]), text(slow), text(fast), check["relation"],
                                text(check["skew"]), text(check["crpr"]), text(check["timed"]),
                                text(check["above"]), check["start"]]) + "\n")
