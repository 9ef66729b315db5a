import argparse
import re

from check_common import BUFFER, FLOP, CheckError, load, placed, register_path, run, verdict

# Patterns end a register's path without bit indexes (u_forward_fft.u_stage2.real_output_plus),
# and a flop that matches neither list stops the check.
CONTROL = [
    # counters, addresses and pointers
    r"position", r"position_count", r"slot_position", r"lead_position", r"read_position",
    r"\w*count", r"cycle", r"index", r"step", r"record_age", r"\w*address\w*", r"\w+_pointer",
    r"read_index", r"word_index", r"pair_index", r"even_word", r"hop_base", r"free_limit",
    r"free_reads", r"zero_reads", r"fifo_free", r"tap_bin", r"tap_write_bin",
    r"step_add", r"step_shift", r"step_[xy]_(high|low)",
    # selects
    r"\w+_(output|feedback)_(plus|minus)", r"\w+_swap", r"select_\w+", r"bank_\w+", r"write_bank",
    r"role_\w+", r"mode_\w+", r"turn_\w+", r"tap_select_\w+", r"stage_bypass(_\w+)?", r"stage_half(_\w+)?",
    r"stage_zero_\w+", r"(ac|ad|bc|bd)_(one|two|negative)", r"band_pin",
    r"u_correction\.(zero|upper)_(real|imag|pipe)",
    # advance copies
    r"advance\w*", r"accept_enable",
    # stream flags and state
    r"\w*first\w*", r"\w*valid\w*", r"(\w+_)?tag(_\w+)?", r"aligned", r"kept_(last|write)",
    r"pair_(add|fresh|last|restart)", r"add_step_held", r"overlap_restart", r"\w*ready\w*", r"read_active",
    r"active", r"\w*enable_[ab]", r"\w+_read_start", r"tap_read", r"tap_arriv\w+",
    r"tap_pair_start", r"tap_write", r"tap_unity", r"\w*pending", r"record_(clear|done|state)",
    r"cancelled", r"accepted", r"fit_(done|cancel|accepted|rejected)", r"\w+_update",
    r"config_(applied|received)", r"latency_counting", r"request\w*", r"status_seen",
    r"send_state", r"state", r"m_axis_tlast", r"swap_pending",
    r"\w+_sync\.(data_out|stage_first)", r"u_\w*reset_sync\.[\w.]+",
]

DATA = [
    r"\w*data", r"\w+_data_pin", r"\w+_sample", r"line", r"delayed", r"storage", r"ring", r"product",
    r"product_(real|imag)", r"(real|imag)_(sum|carry|low|low_carry|tie|high_sum|high_carry)_q", r"lower_held",
    r"(base|addend)_held", r"tap_flip",
    r"u_cross_spectrum\.(lower|upper)_(real|imag)", r"\w+_bundle", r"\w*threshold",
    r"\w*accum_length", r"\w*offset_(lower|upper)", r"(lower|upper)_offset", r"\w*fit_enable",
    r"fit_(alpha|beta|gain_intercept|gain_slope|target_pair)", r"\w+_pair", r"latency",
    r"addend", r"bits", r"delta", r"difference", r"divisor_held", r"feed", r"remainder",
    r"gain", r"gain_[ab]", r"intercept", r"slope", r"seven", r"phase", r"theta", r"theta_previous",
    r"unwrapped", r"weighted", r"total", r"magnitude_\w+", r"power_(divided|even|odd|limit)",
    r"cross_limit", r"tap_(angle|magnitude)", r"[xyz]_(add|out|shifted)", r"apb_pslverr",
]


def compile_names(patterns):
    return [re.compile(r"(^|\.)" + pattern + "$") for pattern in patterns]


def output_terms(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def loads(net):
    return sum(1 for term in net.getITerms() if term.isInputSignal()) + \
        sum(1 for port in net.getBTerms() if port.getIoType() == "OUTPUT")


# sinks behind repair buffers and inverters, for information only
def sinks_through_buffers(net, seen):
    total = 0
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if BUFFER.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in output_terms(inst):
                total += sinks_through_buffers(output.getNet(), seen)
        else:
            total += 1
    return total + sum(1 for port in net.getBTerms() if port.getIoType() == "OUTPUT")


def check():
    parser = argparse.ArgumentParser(description="loads of control and counter flops after placement")
    parser.add_argument("database")
    parser.add_argument("--max-loads", type=int, default=24)
    parser.add_argument("--show", type=int, default=15, help="rows of the table, largest first")
    arguments = parser.parse_args()

    design, block = load(arguments.database)
    is_placed, unplaced = placed(block)
    if not is_placed:
        raise CheckError(f"{arguments.database}: {len(unplaced)} instances are not placed "
                         f"(first {unplaced[0]}); the check is for a placed database")

    control = compile_names(CONTROL)
    data = compile_names(DATA)
    rows = []
    unnamed = 0
    data_flops = 0
    unclassified = set()
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        path = register_path(inst.getName())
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
        behind = sum(sinks_through_buffers(term.getNet(), set()) for term in outputs)
        rows.append((own, behind, inst.getName()))

    if unclassified:
        names = ", ".join(sorted(unclassified)[:10])
        raise CheckError(f"{len(unclassified)} register names are neither control nor data: {names}")
    if not rows:
        raise CheckError("no control or counter flop found")

    rows.sort(reverse=True)
    print(f"database {arguments.database}")
    print(f"counted: input pins and output ports on the flop's own output net after placement, "
          f"scan input of the next flop included; {len(rows)} control and counter flops "
          f"({unnamed} unnamed flops judged as control), {data_flops} data flops aside")
    print(f"{'loads':>6s} {'behind buffers':>15s}  flop")
    for own, behind, name in rows[:arguments.show]:
        print(f"{own:6d} {behind:15d}  {name}")
    over = [row for row in rows if row[0] > arguments.max_loads]
    for own, behind, name in over[arguments.show:]:
        print(f"{own:6d} {behind:15d}  {name}")
    return verdict("largest control or counter flop load", f"{rows[0][0]} ({len(over)} over the limit)",
                   f"at most {arguments.max_loads}", not over)


run(check)
