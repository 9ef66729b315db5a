import argparse
import collections
import re

from openroad import Timing

from check_common import (FLOP, CheckError, clock_tree_built, load, register_path, run,
                          slow_corner_timing, tcl, verdict)

LEVELS = ["coefficient", "carry-save", "carry-propagate", "rounding"]


def expected_stages():
    stages = ["u_forward_fft input"]
    stages += [f"u_forward_fft.u_stage{number}" for number in range(1, 7)]
    stages += [f"u_forward_fft.u_twiddle{number} {level}" for number in (1, 2) for level in LEVELS]
    stages += [f"u_correction {level}" for level in LEVELS[:3] + ["saturation"]]
    stages += [f"u_inverse_fft.u_stage{number}" for number in range(1, 8)]
    stages += [f"u_inverse_fft.u_twiddle{number} {level}" for number in (1, 2, 3) for level in LEVELS]
    return stages


def multiplier_level(name):
    if re.fullmatch(r"u_multiplier\.(ac|ad|bc|bd)_(one|two|negative)", name):
        return "coefficient"
    if re.fullmatch(r"u_multiplier\.(real|imag)_(sum|carry)_q", name):
        return "carry-save"
    if re.fullmatch(r"u_multiplier\.(real|imag)_(low|low_carry|tie|high_sum|high_carry)_q", name):
        return "carry-propagate"
    if re.fullmatch(r"u_multiplier\.product_(real|imag)", name):
        return "rounding"
    return None


# A butterfly stage captures its output and its feedback from one adder, so it is one level,
# while a multiplier has four: the Booth digits of the coefficient (after the twiddle table or
# the tap read), carry-save, the low half of the add, and the high half with the rounding. In
# the correction the last level also saturates. Stream flags join the last level.
def stage_of(path):
    unit, _, rest = path.partition(".")
    if unit not in ("u_forward_fft", "u_correction", "u_inverse_fft"):
        return None
    match = re.match(r"(u_stage\d+)\.", rest)
    if match and unit != "u_correction":
        return f"{unit}.{match.group(1)}"
    match = re.fullmatch(r"u_(twiddle|table)(\d+)\.(.+)", rest)
    if match and unit != "u_correction":
        twiddle = f"{unit}.u_twiddle{match.group(2)}"
        if match.group(1) == "table":
            return f"{twiddle} coefficient"
        if re.fullmatch(r"first_pipe|tag_pipe|out_tag", match.group(3)):
            return f"{twiddle} rounding"
        level = multiplier_level(match.group(3))
        return f"{twiddle} {level}" if level else "unknown"
    if unit == "u_forward_fft" and re.fullmatch(r"data|first|tag", rest):
        return "u_forward_fft input"
    if unit == "u_correction":
        level = multiplier_level(rest)
        if level:
            return f"u_correction {level}"
        if re.fullmatch(r"lead_position|tap_\w+", rest):
            return "u_correction coefficient"
        if re.fullmatch(r"out_data|(zero|upper)_(real|imag|pipe)|first_pipe|valid_pipe", rest):
            return "u_correction saturation"
    return "unknown"


def check():
    parser = argparse.ArgumentParser(description="spread of the worst setup slack over the pipeline stages")
    parser.add_argument("database")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty, macros included")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer and wire RC script")
    parser.add_argument("--spef")
    parser.add_argument("--rcx-rules")
    parser.add_argument("--max-spread-ps", type=float, default=120.0)
    parser.add_argument("--tree-fanout", type=int, default=64)
    arguments = parser.parse_args()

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

    timing = Timing(design)
    worst = {}
    counts = collections.Counter()
    unknown = set()
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        path = register_path(inst.getName())
        stage = stage_of(path)
        if stage is None:
            continue
        if stage == "unknown":
            unknown.add(path)
            continue
        data = inst.findITerm("D")
        if data is None:
            raise CheckError(f"{inst.getName()} ({inst.getMaster().getName()}) has no D pin")
        slack = min(timing.getPinSlack(data, Timing.Rise, Timing.Max),
                    timing.getPinSlack(data, Timing.Fall, Timing.Max))
        if timing.isTimeInf(slack) or abs(slack) > 1e-6:
            continue
        counts[stage] += 1
        if stage not in worst or slack < worst[stage][0]:
            worst[stage] = (slack, inst.getName())

    if unknown:
        raise CheckError(f"{len(unknown)} registers of the pipeline fit no stage: "
                         + ", ".join(sorted(unknown)[:8]))

    expected = expected_stages()
    missing = [stage for stage in expected if stage not in worst]
    extra = [stage for stage in worst if stage not in expected]
    if extra:
        raise CheckError("stages found that are not expected: " + ", ".join(extra))

    print(f"database {arguments.database}")
    print(f"timing: {setting}, paths from register-file read pins aside")
    print(f"{'worst slack ps':>14s} {'endpoints':>9s}  stage, worst endpoint")
    for stage in expected:
        if stage in worst:
            slack, endpoint = worst[stage]
            print(f"{slack * 1e12:14.1f} {counts[stage]:9d}  {stage}, {endpoint}")
        else:
            print(f"{'none':>14s} {0:9d}  {stage}")
    print(f"stages found: {len(worst)} of {len(expected)}")
    if missing:
        print("FAIL: expected stages without timed endpoints: " + ", ".join(missing))
        return False

    slacks = [slack for slack, _ in worst.values()]
    spread = (max(slacks) - min(slacks)) * 1e12
    low = min(worst, key=lambda stage: worst[stage][0])
    high = max(worst, key=lambda stage: worst[stage][0])
    print(f"lowest {low}, highest {high}")
    return verdict("stage slack spread", f"{spread:.1f} ps",
                   f"at most {arguments.max_spread_ps:g} ps", spread <= arguments.max_spread_ps)


run(check)
