import argparse
import collections
import re

from openroad import Timing

from check_common import (FLOP, CheckError, clock_tree_built, load, register_path, run,
                          slow_corner_timing, tcl, verdict)

# Register rules of each element: role, position relative to the element's base, pattern.
# Data and Booth-digit registers are the ones that make a rank exist. A rule with an
# indexed offset adds the register's first index, divided by the word width, to its offset.
# Synthesis may name a register after a wire that it drives alone, so the butterfly selects
# also go by the names of their per-half aliases.
SCOPE = r"(g_\w+\.)?"

BUTTERFLY = [
    ("data", 0, r"out_data"),
    ("delay", 0, SCOPE + r"(line|write_data|write_address|read_address|read_data_q|delayed)"),
    ("flag", 0, r"out_first|out_tag|tag_hold|aligned|filled"),
    ("select", -1, r"position|select_pair(_plain|_rotated)?"),
    ("select", -1, r"(real|imag)_(output|feedback)_(plus|minus)"),
]

MULTIPLIER = [
    ("booth", -1, r"u_multiplier\.(ac|ad)_(one|two|negative)"),
    ("data", 0, r"u_multiplier\.(real|imag)_(sum|carry)_q"),
    ("data", 1, r"u_multiplier\.(real|imag)_(low|low_carry|tie|high_sum|high_carry)_q"),
    ("data", 2, r"u_multiplier\." + SCOPE + r"product_(real|imag)"),
]

TABLE = [
    ("address", -2, r"address"),
    ("flag", 0, r"aligned"),
]

# tap reads run four positions ahead of the bins, and the bin class follows them
CORRECTION = MULTIPLIER[:3] + [
    ("data", 2, r"out_data"),
    ("flag", ("indexed", 0, 1), r"first_pipe|valid_pipe"),
    ("flag", ("indexed", -4, 1), r"zero_pipe|upper_pipe"),
    ("lead", -2, r"tap_arrived"),
    ("lead", -3, r"tap_arriving"),
    ("lead", -4, r"tap_read|tap_bin"),
    ("lead", -5, r"lead_position|tap_pair_(start|valid)"),
]


def twiddle(tag_width):
    return MULTIPLIER + [
        ("flag", ("indexed", 0, 1), r"first_pipe"),
        ("flag", ("indexed", 0, tag_width), r"tag_pipe"),
        ("flag", 2, r"out_first|out_tag"),
    ]


# Units as chains of elements with the position of each element's base register: a
# butterfly's output register or a multiplier's carry-save register. Position 0 is the unit's
# input word, whose data register belongs to the unit before.
def chain(start, names, tag_width):
    elements = []
    position = start
    for name in names:
        if name.startswith("u_stage"):
            elements.append((name, position, BUTTERFLY))
            position += 1
        else:
            number = name[len("u_twiddle"):]
            elements.append((name, position, twiddle(tag_width)))
            elements.append((f"u_table{number}", position, TABLE))
            position += 3
    return elements


FORWARD = ["u_stage1", "u_stage2", "u_twiddle1", "u_stage3", "u_stage4", "u_twiddle2",
           "u_stage5", "u_stage6"]
INVERSE = ["u_stage1", "u_stage2", "u_twiddle1", "u_stage3", "u_stage4", "u_twiddle2",
           "u_stage5", "u_stage6", "u_twiddle3", "u_stage7"]

UNITS = {
    "u_forward_fft": chain(1, FORWARD, 2),
    "u_correction": [("", 1, CORRECTION)],
    "u_inverse_fft": chain(1, INVERSE, 1),
}

INDEX = re.compile(r"\\?\[(\d+)\\?\]")


def compiled():
    units = {}
    for unit, elements in UNITS.items():
        rules = []
        for element, base, element_rules in elements:
            prefix = re.escape(element + ".") if element else ""
            for role, offset, pattern in element_rules:
                rules.append((re.compile(prefix + "(" + pattern + ")"), role, base, offset))
        units[unit] = rules
    return units


# ranks of a unit: every position that holds one of its data or Booth-digit registers
def unit_ranks(rules):
    ranks = set()
    for _, role, base, offset in rules:
        if role in ("data", "booth"):
            ranks.add(base + offset)
    return sorted(ranks)


def position_of(rules, rest, name):
    for pattern, role, base, offset in rules:
        if not pattern.fullmatch(rest):
            continue
        if isinstance(offset, tuple):
            _, first, width = offset
            indexes = INDEX.findall(name.split("$")[0])
            if not indexes:
                raise CheckError(f"{name}: a pipe register without an index")
            return role, base + first + int(indexes[0]) // width
        return role, base + offset
    return None, None


def check():
    parser = argparse.ArgumentParser(description="spread of the worst setup slack over the pipeline ranks")
    parser.add_argument("database")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty, macros included")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer and wire RC script")
    parser.add_argument("--spef")
    parser.add_argument("--rcx-rules")
    parser.add_argument("--max-spread-ps", type=float, default=120.0)
    parser.add_argument("--tree-fanout", type=int, default=64)
    arguments = parser.parse_args()

    units = compiled()
    ranks = {unit: unit_ranks(rules) for unit, rules in units.items()}

    design, block = load(arguments.database, arguments.liberty)
    tree_built, _ = clock_tree_built(block, "clk_core", arguments.tree_fanout)

    # register-file reads aside
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise CheckError("no register-file macro found")
    read_pins = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in macros
                 for term in inst.getITerms() if term.isOutputSignal()]
    if not read_pins:
        raise CheckError("the register files have no output pins")

    setting = slow_corner_timing(design, block, arguments.sdc, arguments.rc, arguments.spef,
                                 arguments.rcx_rules, tree_built)
    tcl(design, "set check_read_pins [get_pins {%s}]" % " ".join(read_pins))
    found = int(tcl(design, "llength $check_read_pins"))
    if found != len(read_pins):
        raise CheckError(f"found {found} of {len(read_pins)} register-file output pins in the timer")
    tcl(design, "set_false_path -through $check_read_pins")

    # rank of every register of the three units
    timing = Timing(design)
    worst = {}
    counts = collections.Counter()
    defined = collections.defaultdict(set)
    unmatched = set()
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        # a copy made by the cloning after global placement stands with its register
        path = re.sub(r"_clone\d+", "", register_path(inst.getName()))
        unit, _, rest = path.partition(".")
        if unit not in units:
            continue
        role, position = position_of(units[unit], rest, inst.getName())
        if role is None:
            unmatched.add(path)
            continue

        # registers loaded ahead of the unit's first rank count in it
        position = max(position, ranks[unit][0])
        if position not in ranks[unit]:
            unmatched.add(f"{path} (position {position})")
            continue
        rank = (unit, position)

        data = inst.findITerm("D")
        if data is None:
            raise CheckError(f"{inst.getName()} ({inst.getMaster().getName()}) has no D pin")
        slack = min(timing.getPinSlack(data, Timing.Rise, Timing.Max),
                    timing.getPinSlack(data, Timing.Fall, Timing.Max))
        if timing.isTimeInf(slack) or abs(slack) > 1e-6:
            continue
        counts[rank] += 1
        if role in ("data", "booth"):
            defined[rank].add(rest)
        if rank not in worst or slack < worst[rank][0]:
            worst[rank] = (slack, inst.getName())

    if unmatched:
        raise CheckError(f"{len(unmatched)} registers of the pipeline match no rank: "
                         + ", ".join(sorted(unmatched)[:8]))

    expected = [(unit, position) for unit in units for position in ranks[unit]]
    missing = [rank for rank in expected if not defined[rank]]

    print(f"database {arguments.database}")
    print(f"timing: {setting}, paths from register-file read pins aside")
    print(f"{'worst slack ps':>14s} {'endpoints':>9s}  rank, data or Booth-digit registers, worst endpoint")
    for rank in expected:
        unit, position = rank
        label = f"{unit} {position}"
        if rank in missing:
            print(f"{'none':>14s} {counts[rank]:9d}  {label}, no timed data or Booth-digit register")
            continue
        slack, endpoint = worst[rank]
        names = sorted(defined[rank])
        shown = " ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        print(f"{slack * 1e12:14.1f} {counts[rank]:9d}  {label}, {shown}, {endpoint}")
    print(f"ranks found: {len(expected) - len(missing)} of {len(expected)}")
    if missing:
        print("FAIL: ranks without a timed data or Booth-digit register: "
              + ", ".join(f"{unit} {position}" for unit, position in missing))
        return False

    slacks = {rank: worst[rank][0] for rank in expected}
    spread = (max(slacks.values()) - min(slacks.values())) * 1e12
    low = min(slacks, key=slacks.get)
    high = max(slacks, key=slacks.get)
    print(f"lowest {low[0]} {low[1]}, highest {high[0]} {high[1]}")
    return verdict("rank slack spread", f"{spread:.1f} ps",
                   f"at most {arguments.max_spread_ps:g} ps", spread <= arguments.max_spread_ps)


run(check)
