#!/usr/bin/env python3
"""Mutants of the trigger-mask ECO's own logic, run against the patched bench.

Every added line of the RTL patch that holds logic must have a rule below. Each mutant of a
rule is one edit of that line in a copy of the patched RTL, built with Verilator and run with
every bench run of the ECO's design file. A mutant is caught when some run fails or hangs.
The check fails when a mutant survives, a build fails, the unmutated design fails a run, an
input is missing or a run's output cannot be read.

Seen to fail: with --run +test=workload alone, a bench without the mask test, seven of the ten
mutants survived (trigger_mask_stuck_0, write_dropped, write_data_bit_0, write_data_bit_2,
read_bit_2, read_dropped, read_swapped). With --src on a copy that has the RTL patch but not
the bench patch, the unmutated design failed +test=mask ("unknown test mask"). Both exited 1.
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

# rule: file, pattern of the added line, mutants as (name, text in the line, replacement)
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


def patch_lines(patch):
    """Added lines as (file, line), and removed lines by file, paths without the a/ or b/ prefix."""
    if not patch.is_file():
        raise CheckError(f"no patch {patch}")
    added = []
    removed = {}
    current = None
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            current = None
        elif line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            current = name[2:] if name.startswith("b/") else name
        elif current is None:
            continue
        elif line.startswith("+"):
            added.append((current, line[1:]))
        elif line.startswith("-"):
            removed.setdefault(current, []).append(line[1:])
    if not added:
        raise CheckError(f"{patch} adds no line")
    return added, removed


def holds_logic(text):
    code = text.split("//")[0].strip()
    return "=" in code


def plan_mutants(patch, src):
    """Every logic line of the patch matched to exactly one rule, and each rule to one line."""
    used = [0] * len(RULES)
    mutants = []
    added, removed = patch_lines(patch)
    for name, text in added:
        if not holds_logic(text):
            continue
        line = text.strip()
        # a statement that the patch only moves, such as into a begin-end block, is not new logic
        if any(line in old for old in removed.get(name, [])):
            print(f"NOTE {name}: '{line}' is moved, not added")
            continue
        hits = [i for i, (f, pattern, _) in enumerate(RULES) if f == name and re.search(pattern, line)]
        if len(hits) != 1:
            raise CheckError(f"{name}: added logic line '{line}' matches {len(hits)} rules")
        used[hits[0]] += 1
        target = src / name
        if not target.is_file():
            raise CheckError(f"no patched file {target}")
        body = target.read_text().splitlines(keepends=True)
        places = [n for n, b in enumerate(body) if b.strip() == line]
        if len(places) != 1:
            raise CheckError(f"{target}: '{line}' found {len(places)} times")
        for mutant, old, new in RULES[hits[0]][2]:
            edited = body[places[0]].replace(old, new, 1)
            if edited == body[places[0]]:
                raise CheckError(f"mutant {mutant}: '{old}' not in '{line}'")
            mutants.append({"name": mutant, "file": name, "line": places[0] + 1,
                            "text": edited.strip(), "body": body[:places[0]] + [edited] + body[places[0] + 1:]})
    for i, count in enumerate(used):
        if count != 1:
            raise CheckError(f"rule {RULES[i][1]} of {RULES[i][0]} matches {count} added lines")
    return mutants


def design_sources(design, design_src, src):
    """RTL and bench files of the design file, with its source copy replaced by src."""
    if not design.is_file():
        raise CheckError(f"no design file {design}")
    config = json.loads(design.read_text())
    prefix = design_src.rstrip("/") + "/"

    def resolve(pattern):
        if pattern.startswith(prefix):
            pattern = str(src / pattern[len(prefix):])
        files = sorted(glob.glob(pattern))
        if not files:
            raise CheckError(f"{design}: {pattern} matches no file")
        return files

    rtl = [f for p in config["files"] for f in resolve(p)]
    bench = [f for p in config["bench"]["files"] for f in resolve(p)]
    runs = list(config["bench"]["plusargs"])
    period = config["clocks"][0]["period_ns"]
    return rtl, bench, config["bench"]["top"], runs, period


def build(verilator, top, rtl, bench, obj, jobs):
    obj.mkdir(parents=True, exist_ok=True)
    command = [verilator, "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--top-module", top, "-Mdir", str(obj)] + rtl + KIT_MODELS + bench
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
    parser.add_argument("--src", default="build/eco/src", help="patched copy with rtl/ and tb/")
    parser.add_argument("--patch", default="eco/trigger_mask_rtl.patch")
    parser.add_argument("--design", default="design_eco.json")
    parser.add_argument("--design-src", default="build/eco/src", help="the copy that the design file names")
    parser.add_argument("--work", default="build/eco/mutants")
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
        for f in KIT_MODELS:
            if not Path(f).is_file():
                raise CheckError(f"no kit model {f}")
        mutants = plan_mutants(Path(args.patch), src)
        rtl, bench, top, runs, period = design_sources(Path(args.design), args.design_src, src)
        if args.run:
            runs = args.run
        for f in rtl:
            if Path(f).resolve().parent != (src / "rtl").resolve():
                raise CheckError(f"{f} is not in {src / 'rtl'}")
        if work.exists():
            shutil.rmtree(work)

        # unmutated design
        binary = build(args.verilator, top, rtl, bench, work / "original" / "obj", args.jobs)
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
                binary = build(args.verilator, top, mutated, bench, folder / "obj", args.jobs)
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
