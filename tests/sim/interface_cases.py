import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from random_start import REPOSITORY, build

SUMMARY = re.compile(r"^(\w+): (\d+) beats taken, stream at (\d+) of (\d+), .*, (\d+) errors$")
MATCHED = re.compile(r"^\w+: output and status match (outcome \d+ of \d+)$")
BOUNDARY = re.compile(r"^\w+: boundary \d+ \((\w+) <= (\d+)\) lies in pairs (-?\d+) to (-?\d+)$")
HELD = re.compile(r"^\w+: block \d+ held at beat \d+ .* in which pair (\d+) reaches the correction$")
STOPPED = re.compile(r"^\w+: (\w+) band (\d+) samples ahead stopped the stream at PAIR_COUNT (\d+) .*, then a ([\w ]+)$")
CANCELLED = re.compile(r"^\w+: FIT_ENABLE low from pair (\d+) after the case's (\d+) beats .* the fit of pair (\d+) was "
                       r"cancelled")
FREED = re.compile(r"^\w+: FIT_COUNT (\w+) read ([\d.]+) ns after the write at pair (\d+), bound ([\d.]+) ns")
TROUBLE = re.compile(r"^%Error|Assertion failed|BENCH FAIL", re.M)
PERIOD = "+period_ns=0.889"

# the interface document's cases and their runs
CASES = (
    ("C-1", "offset_stream"),
    ("C-2", "length_change"),
    ("C-3", "fit_pause"),
    ("C-4", "offset_pair"),
    ("C-5", "threshold_edge"),
    ("C-6", "record_twice"),
    ("C-7", "record_offset"),
    ("C-8", "restart_fit"),
    ("C-9", "swap_stall"),
    ("C-10", "record_apb_reset"),
    ("C-11", "record_core_reset"),
    ("C-12", "lead_beyond"),
    ("C-13", "offset_range"),
    ("C-14", "lead_no_stop"),
    ("C-15", "lead_offset"),
    ("C-16", "lead_apb_reset"),
    ("C-17", "bubble_record"),
    ("C-18", "bubble_offset"),
    ("C-19", "bubble_length"),
    ("C-20", "bubble_enable"),
)


def simulate(program, work, test, seed, timeout):
    name = test if seed is None else f"{test} seed {seed}"
    log = work / (f"{test}.log" if seed is None else f"{test}.{seed}.log")
    command = [str(program), f"+test={test}"] + ([] if seed is None else [f"+seed={seed}"]) + [PERIOD]
    began = time.monotonic()
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return False, f"{name}: time-out after {timeout} s (log {log})"
    except OSError as error:
        return False, f"{name}: did not start: {error}"
    lines = log.read_text(errors="replace").splitlines()
    summary = next((SUMMARY.match(line) for line in reversed(lines) if SUMMARY.match(line)), None)
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    trouble = [line for line in lines if TROUBLE.search(line) or line.startswith("ERROR")]
    if summary is None or verdicts != ["BENCH PASS"] or trouble or status != 0:
        errors = f"{summary[5]} errors" if summary else "no summary line"
        first = trouble[0].strip()[:220] if trouble else ""
        return False, f"{name}: {errors}, exit {status}; {first} (log {log})"
    details = [f"{summary[3]} of {summary[4]} beats"]
    matched = next((MATCHED.match(line) for line in lines if MATCHED.match(line)), None)
    if matched:
        details.append(matched[1])
    for line in lines:
        boundary = BOUNDARY.match(line)
        if boundary:
            details.append(f"{boundary[1]} <= {boundary[2]} applied in pairs {boundary[3]} to {boundary[4]}")
    held = [match[1] for match in map(HELD.match, lines) if match]
    if held:
        plural = "s" if len(held) > 1 else ""
        details.append(f"datapath held in the slot{plural} of swap pair{plural} {' and '.join(held)}")
    for match in filter(None, map(STOPPED.match, lines)):
        details.append(f"{match[1]} band {match[2]} ahead stopped at pair {match[3]} until a {match[4]}")
    for match in filter(None, map(CANCELLED.match, lines)):
        details.append(f"after {match[2]} beats and a core reset, FIT_ENABLE low at pair {match[1]} cancelled "
                       f"the swap of the fit of pair {match[3]}")
    for match in filter(None, map(FREED.match, lines)):
        details.append(f"FIT_COUNT {match[1]} {match[2]} ns after the write at pair {match[3]} (bound {match[4]} ns)")
    return True, f"{name}: {', '.join(details)}, {time.monotonic() - began:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="The interface document's cases as bench runs on the RTL.")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"))
    parser.add_argument("--macros", default=str(REPOSITORY / "rtl" / "macros"))
    parser.add_argument("--bench", required=True, help="the project's bench, its module named as the file")
    parser.add_argument("--build", required=True)
    parser.add_argument("--cases", default="all", help="all, or case names such as C-1,C-8")
    parser.add_argument("--stall-seeds", default="1,2,3,4,5,6,7,8",
                        help="source and sink seeds of C-9, each a run of its own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    chosen = [case for case in CASES if arguments.cases == "all" or case[0] in arguments.cases.split(",")]
    unknown = set(arguments.cases.split(",")) - {case[0] for case in CASES} - {"all"}
    if unknown or not chosen:
        print(f"FAIL unknown cases {sorted(unknown)}" if unknown else "FAIL no case chosen")
        return 1

    work = Path(arguments.build)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    program, text = build(arguments.rtl, arguments.macros, work, arguments.timeout, Path(arguments.bench))
    if program is None:
        for case, test in chosen:
            print(f"FAIL {case} {test}: bench not built: {text}")
        print(f"0 passed, {len(chosen)} failed")
        return 1
    print(f"NOTE {text}, built in {time.monotonic() - started:.0f} s", flush=True)

    # C-9 repeats its run with other source gaps and sink phases, so the swap meets the
    # stalls at other points
    runs = []
    for case, test in chosen:
        seeds = [seed for seed in arguments.stall_seeds.split(",") if seed] if case == "C-9" else [None]
        runs += [(case, test, seed) for seed in seeds]
    with ThreadPoolExecutor(max_workers=max(1, min(4, arguments.jobs))) as pool:
        results = list(pool.map(lambda run: simulate(program, work, run[1], run[2], arguments.timeout), runs))

    passed = 0
    for case, test in chosen:
        own = [result for run, result in zip(runs, results) if run[0] == case]
        failed = [text for ok, text in own if not ok]
        if failed:
            print(f"FAIL {case} {test}: " + "; ".join(failed))
        else:
            passed += 1
            if len(own) == 1:
                print(f"PASS {case} {own[0][1]}")
            else:
                first = own[0][1].split(": ", 1)[1]
                print(f"PASS {case} {test}: {len(own)} of {len(own)} runs pass (first: {first})")
    print(f"NOTE interface cases took {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {len(chosen) - passed} failed")
    return 0 if passed == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
