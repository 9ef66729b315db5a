#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"

# top, extra sources and script lines per check
CHECKS = {
    "assembly_reset": {
        "top": "assembly_reset_check",
        "sources": ["assembly_reset_check.sv"],
        "variant": "sbst_assembly",
        "script": [],
        # registers whose next state the variant changes; none may reach out_data or a memory
        "cone": ["aligned"],
    },
    "first_flag": {
        "top": "first_flag_check",
        "sources": ["first_flag_check.sv"],
        "variant": None,
        "script": [],
        # pdr stalls on the lockstep counters of the FFT stages; abc's dprove closes it
        "engine": "dprove",
    },
    "divider_read": {
        "top": "sbst_fit",
        "sources": ["divider_read_check.sv"],
        "variant": None,
        # the cordic's outputs become free, which only widens what the sequencing sees
        "script": ["cutpoint w:cordic_x w:cordic_y w:cordic_z"],
    },
    "divider_pair": {
        "top": "divider_pair_check",
        "sources": ["divider_pair_check.sv"],
        "variant": "sbst_divider",
        "script": [],
        # a start loads every register that the quotient depends on, so 21 steps close the induction
        "engine": "induction",
        "depth": 21,
    },
}


PATCHED = {}


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [PATCHED.get(name, ROOT / name) for name in design["files"]]


def patch_design(patch, work):
    # a patch of a file that the check reads as it is, applied to a copy under the same module name
    target_name = re.search(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), flags=re.M).group(1)
    target = work / Path(target_name).name
    shutil.copyfile(ROOT / target_name, target)
    subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", str(target), str(patch)], check=True)
    PATCHED[target_name] = target


def make_variant(module, patch, work):
    source = ROOT / "rtl" / f"{module}.sv"
    target = work / f"{module}_variant.sv"
    shutil.copyfile(source, target)
    subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", str(target), str(patch)], check=True)
    text = target.read_text()
    text, count = re.subn(rf"^module {module}\b", f"module {module}_variant", text, flags=re.M)
    if count != 1:
        sys.exit(f"prove: module {module} not found in the patched copy")
    target.write_text(text)
    return target


def check_cone(check, registers, variant, work):
    module = check["variant"] + "_variant"
    files = " ".join(str(path) for path in design_files() + [variant])
    lines = [
        f"read_slang {files} --top {module}",
        "chformal -remove a:src=*/rtl/macros/*",
        f"prep -top {module}",
        "select -set cone " + " ".join(f"w:{name}" for name in registers) + " %co*",
        "select -list @cone t:$dff %i",
        "select -assert-none @cone w:out_data %i",
        "select -assert-none @cone t:$mem* %i",
        "",
    ]
    script = work / "cone.ys"
    script.write_text("\n".join(lines))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "cone.log"), str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode == 0


def write_config(check, sources, work, timeout, parameters):
    induction = check.get("engine") == "induction"
    files = " ".join(str(path) for path in design_files() + sources)
    overrides = "".join(f" -G {value}" for value in parameters)
    lines = [
        "[options]",
        "mode prove",
        f"timeout {timeout}",
        *([f"depth {check.get('depth', 20)}"] if induction else []),
        "",
        "[engines]",
        "smtbmc yices" if induction else "abc pdr",
        "",
        "[script]",
        f"read_slang {files} --top {check['top']}{overrides}",
        "chformal -remove a:src=*/rtl/macros/*",
        f"prep -top {check['top']}",
        *check["script"],
        "setundef -zero -init",
        "opt_clean",
        "",
    ]
    config = work / "check.sby"
    config.write_text("\n".join(lines))
    return config


def run_dprove(config, work, timeout):
    # SymbiYosys builds the AIGER model in a one-step run, and abc's dprove then decides it
    text = config.read_text().replace("mode prove", "mode bmc\ndepth 1").replace("abc pdr", "abc bmc3")
    config.write_text(text)
    built = subprocess.run(["sby", "-f", str(config), "-d", str(work / "run")],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    model = work / "run" / "model" / "design_aiger.aig"
    if not model.exists():
        return "ERROR", built.stdout
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {model}; fold; strash; print_stats; dprove -v"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    if "Networks are equivalent" in result.stdout:
        return "PASS", result.stdout
    if "Networks are NOT EQUIVALENT" in result.stdout or "Networks are not equivalent" in result.stdout:
        return "FAIL", result.stdout
    return "UNKNOWN", result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--variant", help="patch that makes the variant of the check's module")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the check's top")
    parser.add_argument("--engine", choices=["pdr", "dprove", "induction"], help="in place of the check's own")
    parser.add_argument("--cone", help="registers for the cone check in place of the check's own")
    arguments = parser.parse_args()

    check = dict(CHECKS[arguments.check])
    if arguments.engine:
        check["engine"] = arguments.engine
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    name = Path(arguments.variant).stem if arguments.variant else arguments.check
    wanted = arguments.expect.upper()
    sources = [FORMAL / source for source in check["sources"]]
    if check["variant"]:
        if not arguments.variant:
            sys.exit(f"prove: {arguments.check} needs --variant")
        variant = make_variant(check["variant"], Path(arguments.variant).resolve(), work)
        sources.insert(0, variant)
    elif arguments.variant:
        patch_design(Path(arguments.variant).resolve(), work)

    # the proof leaves out what the changed registers cannot reach
    if "cone" in check:
        registers = arguments.cone.split(",") if arguments.cone else check["cone"]
        if not check_cone(check, registers, variant, work):
            verdict = "ok" if wanted == "FAIL" else "MISMATCH"
            print(f"{name}: the cone of {', '.join(registers)} reaches out_data or a memory (FAIL), expected {wanted}: {verdict}")
            return 0 if wanted == "FAIL" else 1

    config = write_config(check, sources, work, arguments.timeout, arguments.parameter)
    if check.get("engine") == "dprove":
        status, output = run_dprove(config, work, arguments.timeout)
        (work / "abc.log").write_text(output)
        for line in output.splitlines():
            if "Networks are" in line or "proved unreachable" in line or "was asserted" in line:
                print(f"{name}: {line.strip()}")
        verdict = "ok" if status == wanted else "MISMATCH"
        print(f"{name}: {arguments.check} {status}, expected {wanted}: {verdict}")
        return 0 if status == wanted else 1

    result = subprocess.run(["sby", "-f", str(config), "-d", str(work / "run")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "sby.log").write_text(result.stdout)
    done = [line for line in result.stdout.splitlines() if "DONE (" in line]
    status = re.search(r"DONE \((\w+)", done[-1]).group(1) if done else "ERROR"
    for line in result.stdout.splitlines():
        if "summary:" in line and ("Elapsed clock" in line or "engine_0" in line):
            print(f"{name}: {line.split('summary: ', 1)[1]}")
    verdict = "ok" if status == wanted else "MISMATCH"
    print(f"{name}: {arguments.check} {status}, expected {wanted}: {verdict}")
    return 0 if status == wanted else 1


if __name__ == "__main__":
    sys.exit(main())
