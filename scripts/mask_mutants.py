#!/usr/bin/env python3
"""Mutants of the trigger mask's own lines in the RTL, run against the top's bench.

Every line of the RTL that holds logic of CTRL.l1_mask must match exactly one rule below, and
every rule exactly one line. Each mutant of a rule is one edit of that line in a copy of rtl/,
built with Verilator and run with every bench run of the design file. A mutant is caught when
some run fails or hangs. The check fails when a mutant survives, a build fails, the unmutated
design fails a run, an input is missing or a run's output has no verdict.

Seen to fail: with --run +test=workload alone, seven of the ten mutants survived
(trigger_mask_stuck_0, write_dropped, write_data_bit_0, write_data_bit_2, read_bit_2,
read_dropped, read_swapped). With --src on a copy that has the RTL of rtl/ and the bench of
release 1.2, which has no mask test, the unmutated design failed +test=mask ("unknown test
mask"). On a copy of the RTL of release 1.2 no rule found its line, and a copy with the mask
added to the BC0 gate stopped at that line, which no rule matched. All four exited 1.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

MASK = "l1_mask"

# rule: file, pattern of the line, mutants as (name, text in the line, replacement)
RULES = [
    ("rtl/top_ctrl.sv", r"^assign trigger = .*& ~l1_mask;$", [
        ("trigger_mask_inverted", "& ~l1_mask", "& l1_mask"),
        ("trigger_mask_stuck_0", "& ~l1_mask", "& ~1'b0"),
        ("trigger_mask_stuck_1", "& ~l1_mask", "& ~1'b1"),
    ]),
    ("rtl/top_reg_file.sv", r"^l1_mask <= request_wdata\[1\];$", [
        ("write_dropped", "request_wdata[1]", "l1_mask"),
        ("write_data_bit_0", "request_wdata[1]", "request_wdata[0]"),
        ("write_data_bit_2", "request_wdata[1]", "request_wdata[2]"),
    ]),
    ("rtl/top_reg_file.sv", r"^ADDR_CTRL: read_value = 16'\(\{l1_mask, enable\}\);$", [
        ("read_bit_2", "{l1_mask, enable}", "{l1_mask, 1'b0, enable}"),
        ("read_dropped", "16'({l1_mask, enable})", "16'(enable)"),
        ("read_swapped", "{l1_mask, enable}", "{enable, l1_mask}"),
    ]),
    ("rtl/top_reg_file.sv", r"^l1_mask <= 1'b0;$", [
        ("reset_value_1", "1'b0", "1'b1"),
    ]),
]

KIT_MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
RUN_ARGS = ["+verilator+error+limit+50"]


class CheckError(Exception):
    pass


def holds_mask_logic(text):
    code = text.split("//")[0]
    return re.search(rf"\b{MASK}\b", code) is not None and "=" in code


def plan_mutants(src, rtl):
    """Every mask logic line of the RTL matched to exactly one rule, and each rule to one line."""
    used = [0] * len(RULES)
    mutants = []
    for path in rtl:
        name = f"rtl/{Path(path).name}"
        body = Path(path).read_text().splitlines(keepends=True)
        for number, text in enumerate(body):
            if not holds_mask_logic(text):
                continue
            line = text.strip()
            hits = [i for i, (f, pattern, _) in enumerate(RULES) if f == name and re.search(pattern, line)]
            if len(hits) != 1:
                raise CheckError(f"{name}:{number + 1}: mask line '{line}' matches {len(hits)} rules")
            used[hits[0]] += 1
            for mutant, old, new in RULES[hits[0]][2]:
                edited = text.replace(old, new, 1)
                if edited == text:
                    raise CheckError(f"mutant {mutant}: '{old}' not in '{line}'")
                mutants.append({"name": mutant, "file": name, "line": number + 1,
                                "text": edited.strip(), "body": body[:number] + [edited] + body[number + 1:]})
    for i, count in enumerate(used):
        if count != 1:
            raise CheckError(f"rule {RULES[i][1]} of {RULES[i][0]} matches {count} lines in {src / 'rtl'}")
    return mutants


def design_sources(design, src):
    """RTL and bench files of the design file, taken from src."""
    if not design.is_file():
        raise CheckError(f"no design file {design}")
    config = json.loads(design.read_text())

    def resolve(pattern):
        files = sorted(glob.glob(str(src / pattern)))
        if not files:
            raise CheckError(f"{design}: {pattern} matches no file in {src}")
        return files

    rtl = [f for p in config["files"] for f in resolve(p)]
    bench = [f for p in config["bench"]["files"] for f in resolve(p)]
    runs = list(config["bench"]["plusargs"])
    period = config["clocks"][0]["period_ns"]
    return rtl, bench, config["bench"]["top"], runs, period


def build(verilator, top, rtl, models, bench, obj, jobs):
    obj.mkdir(parents=True, exist_ok=True)
    command = [verilator, "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--top-module", top, "-Mdir", str(obj)] + rtl + models + bench
    with open(obj / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = obj / f"V{top}"
    if result.returncode != 0 or not binary.is_file():
        raise CheckError(f"build in {obj} failed, see {obj / 'build.log'}")
    return binary


def run_verdict(binary, plusargs, period, log_path, timeout):
    """pass, fail or hang; output that says neither is an error."""
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"] + RUN_ARGS
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log_path.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        return "hang"
    log_path.write_text(result.stdout)
    lines = [l for l in result.stdout.splitlines() if not l.startswith("- ")]
    if any(re.search(r"%Error|Error:|BENCH FAIL", l) for l in lines):
        return "fail"
    if lines and lines[-1] == "BENCH PASS" and result.returncode == 0:
        return "pass"
    raise CheckError(f"{log_path}: no verdict (exit {result.returncode})")


def run_all(binary, runs, period, logs, timeout):
    logs.mkdir(parents=True, exist_ok=True)
    verdicts = {}
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        verdicts[name] = run_verdict(binary, plusargs, period, logs / f"{name}.log", timeout)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", default=".", help="the checkout, or a copy with rtl/ and tb/")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/mask_mutants")
    parser.add_argument("--run", action="append", help="plusargs of a run instead of the design file's")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds; a mutant's run that takes longer hangs")
    args = parser.parse_args()

    src = Path(args.src)
    work = Path(args.work)
    failed = False
    try:
        if shutil.which(args.verilator) is None:
            raise CheckError(f"no {args.verilator}")
        models = [str(src / f) for f in KIT_MODELS]
        for f in models:
            if not Path(f).is_file():
                raise CheckError(f"no kit model {f}")
        rtl, bench, top, runs, period = design_sources(Path(args.design), src)
        for f in rtl:
            if Path(f).resolve().parent != (src / "rtl").resolve():
                raise CheckError(f"{f} is not in {src / 'rtl'}")
        mutants = plan_mutants(src, rtl)
        if args.run:
            runs = args.run
        if work.exists():
            shutil.rmtree(work)

        # unmutated design
        binary = build(args.verilator, top, rtl, models, bench, work / "original" / "obj", args.jobs)
        verdicts = run_all(binary, runs, period, work / "original", args.timeout)
        bad = [n for n, v in verdicts.items() if v != "pass"]
        if bad:
            print(f"FAIL original: {', '.join(f'{n} {verdicts[n]}' for n in bad)}")
            print(f"SUMMARY the unmutated design fails {len(bad)} of {len(runs)} runs, no mutant run")
            return 1
        print(f"PASS original: {len(runs)} runs pass")

        caught = 0
        unbuilt = 0
        for m in mutants:
            folder = work / m["name"]
            (folder / "rtl").mkdir(parents=True)
            for f in rtl:
                shutil.copy(f, folder / "rtl" / Path(f).name)
            (folder / m["file"]).write_text("".join(m["body"]))
            mutated = [str(folder / "rtl" / Path(f).name) for f in rtl]
            where = f"{m['file']}:{m['line']} '{m['text']}'"
            try:
                binary = build(args.verilator, top, mutated, models, bench, folder / "obj", args.jobs)
            except CheckError as error:
                print(f"FAIL {m['name']} ({where}): {error}")
                unbuilt += 1
                failed = True
                continue
            verdicts = run_all(binary, runs, period, folder, args.timeout)
            shutil.rmtree(folder / "obj")
            catching = [f"{n} {v}" if v == "hang" else n for n, v in verdicts.items() if v != "pass"]
            if catching:
                caught += 1
                print(f"PASS {m['name']} ({where}): caught by {', '.join(catching)}")
            else:
                print(f"FAIL {m['name']} ({where}): survived all {len(runs)} runs")
                failed = True
        print(f"SUMMARY {len(mutants)} mutants, {caught} caught, {len(mutants) - caught - unbuilt} survived, "
              f"{unbuilt} not built")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
