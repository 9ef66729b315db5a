import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
BENCH = REPOSITORY / "tb" / "sorong_bst_tb.sv"
SUMMARY = re.compile(r"^(\w+): (\d+) beats taken, stream at (\d+) of (\d+), .*, (\d+) errors$")
TROUBLE = re.compile(r"^%Error|Assertion failed|BENCH FAIL", re.M)


def build(rtl, macros, work, timeout, bench=BENCH):
    sources = sorted(Path(rtl).glob("*.sv"))
    models = sorted(Path(macros).glob("*.v"))
    if not sources or not models:
        return None, f"no RTL in {rtl} or no register-file models in {macros}"
    top = Path(bench).stem
    if not Path(bench).is_file():
        return None, f"no bench {bench}"
    program = work / "obj" / f"V{top}"
    program.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "--Mdir", str(work / "obj"),
               str(bench), *map(str, sources), *map(str, models)]
    log = work / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"verilator did not run: {error}"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not program.is_file():
        first = re.search(r"^%Error.*", result.stdout + result.stderr, re.M)
        return None, f"verilator failed: {first[0] if first else 'no program'} (see {log})"
    text = f"{len(sources)} RTL files from {rtl}, {len(models)} models from {macros}"
    return program, text if Path(bench) == BENCH else f"{text}, bench {bench}"


def simulate(program, work, test, start, timeout):
    # +verilator+rand+reset+2 starts every variable and memory word at random, +1 at all ones
    plusargs = ["+verilator+rand+reset+1"] if start == "ones" else \
        ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    name = f"{test} from {'all ones' if start == 'ones' else 'seed ' + start}"
    log = work / f"{test}.{start}.log"
    began = time.monotonic()
    try:
        with log.open("w") as handle:
            status = subprocess.run([str(program), f"+test={test}", *plusargs], stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=REPOSITORY, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return False, f"FAIL {name}: time-out after {timeout} s (log {log})"
    except OSError as error:
        return False, f"FAIL {name}: did not start: {error}"
    output = log.read_text(errors="replace")
    lines = output.splitlines()
    summary = next((SUMMARY.match(line) for line in reversed(lines) if SUMMARY.match(line)), None)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", output, re.M)
    if summary is None or verdicts != ["PASS"] or TROUBLE.search(output) or status != 0:
        if summary:
            detail = f"{summary[5]} errors, {summary[2]} beats taken, stream at {summary[3]} of {summary[4]}"
        else:
            detail = "no summary line"
        first = next((line for line in lines if TROUBLE.search(line) or line.startswith("ERROR")), "")
        return False, f"FAIL {name}: {detail}, exit {status}; {first.strip()[:160]} (log {log})"
    return True, f"PASS {name}: {summary[2]} of {summary[4]} beats, 0 errors, {time.monotonic() - began:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Bench runs on the RTL from random start states.")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"))
    parser.add_argument("--macros", default=str(REPOSITORY / "rtl" / "macros"))
    parser.add_argument("--bench", default=str(BENCH), help="bench file, its module named as the file")
    parser.add_argument("--build", required=True)
    parser.add_argument("--tests", default="clipped,offset_change,record,workload")
    parser.add_argument("--seeds", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--ones", action=argparse.BooleanOptionalAction, default=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    work = Path(arguments.build)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    program, text = build(arguments.rtl, arguments.macros, work, arguments.timeout, Path(arguments.bench))
    if program is None:
        print(f"FAIL {text}")
        print("0 passed, 1 failed")
        return 1
    print(f"NOTE {text}, built in {time.monotonic() - started:.0f} s", flush=True)

    starts = [seed for seed in arguments.seeds.split(",") if seed] + (["ones"] if arguments.ones else [])
    runs = [(test, start) for test in arguments.tests.split(",") if test for start in starts]
    with ThreadPoolExecutor(max_workers=max(1, min(4, arguments.jobs))) as pool:
        results = list(pool.map(lambda run: simulate(program, work, *run, arguments.timeout), runs))
    passed = sum(ok for ok, _ in results)
    for _, line in results:
        print(line)
    print(f"NOTE random start runs took {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
