#!/usr/bin/env python3
"""Mutants of the stub-mask ECO's own lines, run against the patched bench.

Every line that the RTL patch adds, other than blank lines and comments, must match exactly one
rule below, and every rule exactly one added line. Each mutant of a rule is one edit of that
line in a copy of the patched RTL, built with Verilator and run with every bench run of the
ECO's design file. A mutant is caught when some run fails or hangs. The check fails when a
mutant survives, a build fails, the unmutated design fails a run, an input is missing or a
run's output cannot be read.

Seen to fail: with --src on a copy that has the RTL patch but not the bench patch, the
unmutated design failed +test=mask and +test=stub_mask. With a patch that also adds
'logic [3:0] spare_mask;' to top_concentrator.sv, that line matched no rule. Both exited 1.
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

# The two port connections in weymouth.sv differ only in spacing, so a rule can name the
# instance that holds its line.
# rule: file, instance or None, pattern of the added line, mutants as (name, text, replacement)
MASK_BITS = "{{2{stub_mask[3]}}, {2{stub_mask[2]}}, {2{stub_mask[1]}}, {2{stub_mask[0]}}}"
RULES = [
    ("rtl/top_concentrator.sv", None, r"^input\s+logic \[3:0\]\s+stub_mask,$", [
        ("concentrator_port_narrowed", "[3:0]", "[2:0]"),
    ]),
    ("rtl/top_concentrator.sv", None, r"^logic \[7:0\] kept_valid;$", [
        ("kept_narrowed", "[7:0]", "[6:0]"),
    ]),
    ("rtl/top_concentrator.sv", None, r"^assign kept_valid = in_valid & ~\{.*\};$", [
        ("mask_not_inverted", "& ~{", "& {"),
        ("mask_or", "in_valid & ~", "in_valid | ~"),
        ("mask_stuck_0", "~" + MASK_BITS, "~8'h00"),
        ("regions_2_3_swapped", "{2{stub_mask[3]}}, {2{stub_mask[2]}}", "{2{stub_mask[2]}}, {2{stub_mask[3]}}"),
        ("regions_reversed", MASK_BITS,
         "{{2{stub_mask[0]}}, {2{stub_mask[1]}}, {2{stub_mask[2]}}, {2{stub_mask[3]}}}"),
        ("region_0_first_entry_only", "{2{stub_mask[0]}}", "1'b0, stub_mask[0]"),
        ("region_3_second_entry_only", "{2{stub_mask[3]}}", "stub_mask[3], 1'b0"),
        ("region_2_takes_bit_1", "{2{stub_mask[2]}}", "{2{stub_mask[1]}}"),
    ]),
    ("rtl/top_concentrator.sv", "u_sort", r"^\.in_valid\s+\(kept_valid\),$", [
        ("mask_bypassed", "(kept_valid)", "(in_valid)"),
    ]),
    ("rtl/top_reg_file.sv", None, r"^output logic \[3:0\]\s+stub_mask,$", [
        ("reg_file_port_narrowed", "[3:0]", "[2:0]"),
    ]),
    ("rtl/top_reg_file.sv", None, r"^stub_mask <= '0;$", [
        ("reset_ones", "'0", "'1"),
        ("reset_region_0", "'0", "4'b0001"),
        ("reset_region_3", "'0", "4'b1000"),
    ]),
    ("rtl/top_reg_file.sv", None, r"^stub_mask <= request_wdata\[5:2\];$", [
        ("write_dropped", "request_wdata[5:2]", "stub_mask"),
        ("write_bits_4_1", "[5:2]", "[4:1]"),
        ("write_bits_6_3", "[5:2]", "[6:3]"),
        ("write_bits_5_4_swapped", "request_wdata[5:2]", "{request_wdata[4], request_wdata[5], request_wdata[3:2]}"),
        ("write_bit_5_stuck_0", "request_wdata[5:2]", "{1'b0, request_wdata[4:2]}"),
    ]),
    ("rtl/top_reg_file.sv", None, r"^ADDR_CTRL: read_value = 16'\(\{stub_mask, l1_mask, enable\}\);$", [
        ("read_dropped", "16'({stub_mask, l1_mask, enable})", "16'({l1_mask, enable})"),
        ("read_shifted", "{stub_mask, l1_mask", "{stub_mask, 1'b0, l1_mask"),
        ("read_reversed", "{stub_mask,", "{{stub_mask[0], stub_mask[1], stub_mask[2], stub_mask[3]},"),
        ("read_bit_2_stuck_0", "{stub_mask,", "{stub_mask[3:1], 1'b0,"),
    ]),
    ("rtl/weymouth.sv", None, r"^logic \[3:0\]\s+stub_mask;$", [
        ("top_net_narrowed", "[3:0]", "[2:0]"),
    ]),
    ("rtl/weymouth.sv", "u_reg_file", r"^\.stub_mask\s+\(stub_mask\),$", [
        ("reg_file_output_open", "(stub_mask)", "()"),
    ]),
    ("rtl/weymouth.sv", "u_concentrator", r"^\.stub_mask\s+\(stub_mask\),$", [
        ("concentrator_tied_0", "(stub_mask)", "(4'b0000)"),
        ("concentrator_reversed", "(stub_mask)", "({stub_mask[0], stub_mask[1], stub_mask[2], stub_mask[3]})"),
        ("concentrator_rotated", "(stub_mask)", "({stub_mask[2:0], stub_mask[3]})"),
    ]),
]

KIT_MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
RUN_ARGS = ["+verilator+error+limit+50"]


class CheckError(Exception):
    pass


def patch_lines(patch):
    """Added lines as (file, line number in the patched file, text), paths without b/."""
    if not patch.is_file():
        raise CheckError(f"no patch {patch}")
    added = []
    current = None
    number = 0
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            current = None
        elif line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            current = name[2:] if name.startswith("b/") else name
        elif current is None:
            continue
        elif line.startswith("@@"):
            found = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
            if not found:
                raise CheckError(f"{patch}: unreadable hunk header '{line}'")
            number = int(found.group(1))
        elif line.startswith("+"):
            added.append((current, number, line[1:]))
            number += 1
        elif line.startswith(" ") or line == "":
            number += 1
        elif not line.startswith("-") and not line.startswith("\\"):
            raise CheckError(f"{patch}: unreadable line '{line}'")
    if not added:
        raise CheckError(f"{patch} adds no line")
    return added


def is_code(text):
    return text.split("//")[0].strip() != ""


def enclosing_instance(body, index):
    """Name of the instance whose port list holds line index, or None."""
    for n in range(index, -1, -1):
        code = body[n].split("//")[0]
        found = re.match(r"^\s*\w+\s+(?:#\(.*\)\s*)?(u_\w+)\s*\($", code.rstrip())
        if found:
            return found.group(1)
        if n < index and re.search(r"\);\s*$", code):
            return None
    return None


def plan_mutants(patch, src):
    """Every added code line of the patch matched to exactly one rule, and each rule to one line."""
    used = [0] * len(RULES)
    mutants = []
    bodies = {}
    for name, number, text in patch_lines(patch):
        if not is_code(text):
            continue
        line = text.strip()
        if name not in bodies:
            target = src / name
            if not target.is_file():
                raise CheckError(f"no patched file {target}")
            bodies[name] = target.read_text().splitlines(keepends=True)
        body = bodies[name]
        index = number - 1
        if index >= len(body) or body[index].rstrip("\n") != text:
            raise CheckError(f"{src / name}:{number}: not the patch's line '{line}'")
        instance = enclosing_instance(body, index)
        hits = [i for i, (f, inst, pattern, _) in enumerate(RULES)
                if f == name and inst in (None, instance) and re.search(pattern, line)]
        if len(hits) != 1:
            raise CheckError(f"{name}:{number}: added line '{line}' matches {len(hits)} rules")
        used[hits[0]] += 1
        for mutant, old, new in RULES[hits[0]][3]:
            edited = body[index].replace(old, new, 1)
            if edited == body[index]:
                raise CheckError(f"mutant {mutant}: '{old}' not in '{line}'")
            mutants.append({"name": mutant, "file": name, "line": number,
                            "text": edited.strip(), "body": body[:index] + [edited] + body[index + 1:]})
    for i, count in enumerate(used):
        if count != 1:
            raise CheckError(f"rule {RULES[i][2]} of {RULES[i][0]} matches {count} added lines")
    names = [m["name"] for m in mutants]
    if len(set(names)) != len(names):
        raise CheckError("two mutants share a name")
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
    parser.add_argument("--patch", default="eco/stub_mask_rtl.patch")
    parser.add_argument("--design", default="design_eco.json")
    parser.add_argument("--design-src", default="build/eco/src", help="the copy that the design file names")
    parser.add_argument("--work", default="build/eco/mutants")
    parser.add_argument("--run", action="append", help="plusargs of a run instead of the design file's")
    parser.add_argument("--extra-run", action="append", default=[],
                        help="plusargs of a run beside the design file's, as sign-off's extra bench")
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
        runs = runs + args.extra_run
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
