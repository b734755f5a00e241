#!/usr/bin/env python3
"""Mutants of both CTRL masks, l1_mask and stub_mask, run against the top's bench.

Every line of rtl/ that names l1_mask or stub_mask outside a comment, and every line of the
concentrator that names kept_valid, must match exactly one rule below, and every rule exactly
one line. The read-back of CTRL holds both fields, so its rule has mutants of each. The port
connections of weymouth.sv look alike, so those rules name the instance that holds the line.
Each mutant is one edit of its line in a copy of rtl/. The check stops before any build when a
mask line has no rule or a rule finds no line.

The unmutated design and every mutant are built with Verilator and run with the bench runs of
the design file, the +test=masks run first. A mutant is caught at its first run that fails or
hangs, and its remaining runs are skipped. The unmutated design must pass every run. The check
fails when a mutant survives, a build fails, the unmutated design fails a run, an input is
missing, a run has no verdict or the design file has no +test=masks run.

Every build is made in a folder of the same depth from sources at the same relative paths, so
Verilator writes the same C++ wherever the design is unchanged. A mutant's build takes the
unmutated build's object of every file whose source and headers are identical, and compiles
only the rest. Objects that use the precompiled header are taken only when the header's own
inputs are identical too.

Seen to fail, each with exit 1:
- on the design file of b5a3dcc, which has +test=mask and no +test=masks: "has no run
  '+test=masks'", before any build
- with --run +test=workload --first +test=workload, 34 of the 44 mutants survived
- on a copy whose bench has no masks test and whose design file has +test=masks, the unmutated
  design failed that run ("unknown test masks") and no mutant was judged
- on a copy of rtl/ with '& ~l1_mask' added to the enable write of top_reg_file.sv, it stopped
  at that line, which matched no rule
- on a copy of rtl/ without the reset of stub_mask, the rule of that line found no line
- on the RTL of release 1.4 (a126571), which has no stub_mask, it stopped at the read-back of
  CTRL, which matched no rule
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from contextlib import contextmanager
from pathlib import Path

MASK_NAMES = ("l1_mask", "stub_mask")
# region_select.sv has a register of the same name
DERIVED_NAMES = {"rtl/top_concentrator.sv": ("kept_valid",)}
FIRST_RUN = "+test=masks"

Rule = namedtuple("Rule", "file pattern mutants instance reason", defaults=(None, None))

MASK_BITS = "{{2{stub_mask[3]}}, {2{stub_mask[2]}}, {2{stub_mask[1]}}, {2{stub_mask[0]}}}"
ONE_BIT = "a 1-bit declaration has no width to cut, and its connections have mutants"

# mutants as (name, text in the line, replacement)
RULES = [
    # trigger mask
    Rule("rtl/top_ctrl.sv", r"^input\s+logic\s+l1_mask,$", [], reason=ONE_BIT),
    Rule("rtl/top_ctrl.sv", r"^assign trigger = .*& ~l1_mask;$", [
        ("l1_mask_trigger_inverted", "& ~l1_mask", "& l1_mask"),
        ("l1_mask_trigger_stuck_0", "& ~l1_mask", "& ~1'b0"),
        ("l1_mask_trigger_stuck_1", "& ~l1_mask", "& ~1'b1"),
    ]),
    Rule("rtl/top_reg_file.sv", r"^output logic\s+l1_mask,$", [], reason=ONE_BIT),
    Rule("rtl/top_reg_file.sv", r"^l1_mask <= 1'b0;$", [
        ("l1_mask_reset_value_1", "1'b0", "1'b1"),
    ]),
    Rule("rtl/top_reg_file.sv", r"^l1_mask <= request_wdata\[1\];$", [
        ("l1_mask_write_dropped", "request_wdata[1]", "l1_mask"),
        ("l1_mask_write_data_bit_0", "request_wdata[1]", "request_wdata[0]"),
        ("l1_mask_write_data_bit_2", "request_wdata[1]", "request_wdata[2]"),
    ]),
    Rule("rtl/weymouth.sv", r"^logic\s+l1_mask;$", [], reason=ONE_BIT),
    Rule("rtl/weymouth.sv", r"^\.l1_mask\s+\(l1_mask\),$", [
        ("l1_mask_reg_file_output_open", "(l1_mask)", "()"),
    ], instance="u_reg_file"),
    Rule("rtl/weymouth.sv", r"^\.l1_mask\s+\(l1_mask\),$", [
        ("l1_mask_ctrl_tied_0", "(l1_mask)", "(1'b0)"),
        ("l1_mask_ctrl_tied_1", "(l1_mask)", "(1'b1)"),
    ], instance="u_ctrl"),

    # both fields
    Rule("rtl/top_reg_file.sv", r"^ADDR_CTRL: read_value = 16'\(\{stub_mask, l1_mask, enable\}\);$", [
        ("l1_mask_read_dropped", "l1_mask, enable}", "1'b0, enable}"),
        ("l1_mask_read_inverted", "l1_mask, enable}", "~l1_mask, enable}"),
        ("l1_mask_read_swapped", "l1_mask, enable}", "enable, l1_mask}"),
        ("l1_mask_read_bit_2", "{stub_mask, l1_mask,", "{stub_mask[3:1], l1_mask, stub_mask[0],"),
        ("stub_mask_read_dropped", "16'({stub_mask, l1_mask, enable})", "16'({l1_mask, enable})"),
        ("stub_mask_read_shifted", "{stub_mask, l1_mask", "{stub_mask, 1'b0, l1_mask"),
        ("stub_mask_read_reversed", "{stub_mask,", "{{stub_mask[0], stub_mask[1], stub_mask[2], stub_mask[3]},"),
        ("stub_mask_read_bit_2_stuck_0", "{stub_mask,", "{stub_mask[3:1], 1'b0,"),
        ("stub_mask_read_bit_5_stuck_0", "{stub_mask,", "{1'b0, stub_mask[2:0],"),
    ]),

    # stub mask
    Rule("rtl/top_concentrator.sv", r"^input\s+logic \[3:0\]\s+stub_mask,$", [
        ("stub_mask_concentrator_port_narrowed", "[3:0]", "[2:0]"),
    ]),
    Rule("rtl/top_concentrator.sv", r"^logic \[7:0\] kept_valid;$", [
        ("stub_mask_kept_narrowed", "[7:0]", "[6:0]"),
    ]),
    Rule("rtl/top_concentrator.sv", r"^assign kept_valid = in_valid & ~\{.*\};$", [
        ("stub_mask_not_inverted", "& ~{", "& {"),
        ("stub_mask_or", "in_valid & ~", "in_valid | ~"),
        ("stub_mask_stuck_0", "~" + MASK_BITS, "~8'h00"),
        ("stub_mask_regions_2_3_swapped", "{2{stub_mask[3]}}, {2{stub_mask[2]}}",
         "{2{stub_mask[2]}}, {2{stub_mask[3]}}"),
        ("stub_mask_regions_reversed", MASK_BITS,
         "{{2{stub_mask[0]}}, {2{stub_mask[1]}}, {2{stub_mask[2]}}, {2{stub_mask[3]}}}"),
        ("stub_mask_region_0_first_entry_only", "{2{stub_mask[0]}}", "1'b0, stub_mask[0]"),
        ("stub_mask_region_3_second_entry_only", "{2{stub_mask[3]}}", "stub_mask[3], 1'b0"),
        ("stub_mask_region_2_takes_bit_1", "{2{stub_mask[2]}}", "{2{stub_mask[1]}}"),
    ]),
    Rule("rtl/top_concentrator.sv", r"^\.in_valid\s+\(kept_valid\),$", [
        ("stub_mask_bypassed", "(kept_valid)", "(in_valid)"),
    ], instance="u_sort"),
    Rule("rtl/top_reg_file.sv", r"^output logic \[3:0\]\s+stub_mask,$", [
        ("stub_mask_reg_file_port_narrowed", "[3:0]", "[2:0]"),
    ]),
    Rule("rtl/top_reg_file.sv", r"^stub_mask <= '0;$", [
        ("stub_mask_reset_ones", "'0", "'1"),
        ("stub_mask_reset_region_0", "'0", "4'b0001"),
        ("stub_mask_reset_region_3", "'0", "4'b1000"),
    ]),
    Rule("rtl/top_reg_file.sv", r"^stub_mask <= request_wdata\[5:2\];$", [
        ("stub_mask_write_dropped", "request_wdata[5:2]", "stub_mask"),
        ("stub_mask_write_bits_4_1", "[5:2]", "[4:1]"),
        ("stub_mask_write_bits_6_3", "[5:2]", "[6:3]"),
        ("stub_mask_write_bits_5_4_swapped", "request_wdata[5:2]",
         "{request_wdata[4], request_wdata[5], request_wdata[3:2]}"),
        ("stub_mask_write_bit_5_stuck_0", "request_wdata[5:2]", "{1'b0, request_wdata[4:2]}"),
    ]),
    Rule("rtl/weymouth.sv", r"^logic \[3:0\]\s+stub_mask;$", [
        ("stub_mask_top_net_narrowed", "[3:0]", "[2:0]"),
    ]),
    Rule("rtl/weymouth.sv", r"^\.stub_mask\s+\(stub_mask\),$", [
        ("stub_mask_reg_file_output_open", "(stub_mask)", "()"),
    ], instance="u_reg_file"),
    Rule("rtl/weymouth.sv", r"^\.stub_mask\s+\(stub_mask\),$", [
        ("stub_mask_concentrator_tied_0", "(stub_mask)", "(4'b0000)"),
        ("stub_mask_concentrator_reversed", "(stub_mask)",
         "({stub_mask[0], stub_mask[1], stub_mask[2], stub_mask[3]})"),
        ("stub_mask_concentrator_rotated", "(stub_mask)", "({stub_mask[2:0], stub_mask[3]})"),
    ], instance="u_concentrator"),
]

KIT_MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
VERILATOR_OPTIONS = ["--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-TIMESCALEMOD"]
# One file a part and small parts, so that a mutant's edit changes few of the files to compile.
SPLIT_OPTIONS = ["--output-groups", "0", "--output-split", "3000"]
# Verilator's -Os took 148 s of compiler time for the whole bench, -Og 98 s, and the runs are
# about a third slower at -Og.
MAKE_OPTIONS = ["OPT_FAST=-Og"]
RUN_ARGS = ["+verilator+error+limit+50"]


class CheckError(Exception):
    pass


def code_of(text, in_block):
    """The text of a line outside comments, and whether a block comment is still open."""
    code = ""
    while text:
        if in_block:
            end = text.find("*/")
            if end < 0:
                return code, True
            text = text[end + 2:]
            in_block = False
        start_line = text.find("//")
        start_block = text.find("/*")
        if start_block >= 0 and (start_line < 0 or start_block < start_line):
            code += text[:start_block]
            text = text[start_block + 2:]
            in_block = True
        else:
            code += text if start_line < 0 else text[:start_line]
            break
    return code, in_block


def enclosing_instance(codes, index):
    """Name of the instance whose port list holds line index, or None."""
    for n in range(index, -1, -1):
        found = re.match(r"^\s*\w+\s+(?:#\(.*\)\s*)?(u_\w+)\s*\($", codes[n].rstrip())
        if found:
            return found.group(1)
        if n < index and re.search(r"\);\s*$", codes[n]):
            return None
    return None


def plan_mutants(src):
    """Every mask line of rtl/ matched to exactly one rule, and each rule to exactly one line."""
    files = sorted(p for p in (src / "rtl").iterdir() if p.suffix in (".sv", ".svh", ".v"))
    if not files:
        raise CheckError(f"no RTL in {src / 'rtl'}")
    used = [[] for _ in RULES]
    mutants = []
    notes = []
    for path in files:
        name = f"rtl/{path.name}"
        names = MASK_NAMES + DERIVED_NAMES.get(name, ())
        body = path.read_text().splitlines(keepends=True)
        codes = []
        in_block = False
        for text in body:
            code, in_block = code_of(text, in_block)
            codes.append(code)
        for index, code in enumerate(codes):
            if not any(re.search(rf"\b{n}\b", code) for n in names):
                continue
            line = code.strip()
            instance = enclosing_instance(codes, index)
            hits = [i for i, rule in enumerate(RULES) if rule.file == name
                    and rule.instance in (None, instance) and re.search(rule.pattern, line)]
            if len(hits) != 1:
                raise CheckError(f"{name}:{index + 1}: mask line '{line}' matches {len(hits)} rules")
            rule = RULES[hits[0]]
            used[hits[0]].append(index + 1)
            if not rule.mutants:
                notes.append(f"NOTE {name}:{index + 1} '{line}': no mutant, {rule.reason}")
            for mutant, old, new in rule.mutants:
                edited = body[index].replace(old, new, 1)
                if edited == body[index]:
                    raise CheckError(f"mutant {mutant}: '{old}' not in '{line}'")
                mutants.append({"name": mutant, "file": name, "line": index + 1, "text": edited.strip(),
                                "body": "".join(body[:index] + [edited] + body[index + 1:])})
    for rule, lines in zip(RULES, used):
        if len(lines) != 1:
            scope = f" in {rule.instance}" if rule.instance else ""
            raise CheckError(f"rule {rule.pattern}{scope} of {rule.file} matches {len(lines)} lines")
    names = [m["name"] for m in mutants]
    if len(set(names)) != len(names):
        raise CheckError("two mutants share a name")
    return mutants, notes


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


def order_runs(runs, first, where):
    if first not in runs:
        raise CheckError(f"{where} has no run '{first}'")
    return [first] + [r for r in runs if r != first]


def compile_rules(obj):
    """(dependency file, target, inputs) of every object and precompiled header in obj."""
    rules = []
    for path in sorted(obj.glob("*.d")):
        targets, _, inputs = path.read_text().replace("\\\n", " ").partition(":")
        targets = targets.split()
        if len(targets) == 1 and targets[0].endswith((".o", ".gch")):
            rules.append((path.name, targets[0], inputs.split()))
    return rules


class Comparison:
    """Which inputs of the reference's compile are identical in another build's folder."""

    def __init__(self, reference, obj, prefix):
        self.reference = reference
        self.obj = obj
        self.same = {}
        self.rules = compile_rules(reference)
        self.header = f"{prefix}__pch.h"
        self.header_same = all(self.unchanged(i) for _, t, inputs in self.rules if t.endswith(".gch")
                               for i in inputs)

    def unchanged(self, name):
        if os.path.isabs(name):
            return True
        if name not in self.same:
            here = self.obj / name
            self.same[name] = here.is_file() and here.read_bytes() == (self.reference / name).read_bytes()
        return self.same[name]

    def reusable(self):
        for depends, target, inputs in self.rules:
            if not (self.reference / target).is_file():
                continue
            if self.header in inputs and not self.header_same:
                continue
            if all(self.unchanged(i) for i in inputs):
                yield depends, target


def header_changed(reference, obj, prefix):
    return not Comparison(reference, obj, prefix).header_same


def reuse_objects(reference, obj, prefix):
    """Copy the reference's objects whose inputs are identical here; returns their count."""
    copied = []
    for depends, target in list(Comparison(reference, obj, prefix).reusable()):
        shutil.copyfile(reference / target, obj / target)
        shutil.copyfile(reference / depends, obj / depends)
        copied.append(obj / target)

    # one time for all, so that no object is older than the header it was compiled with
    now = time.time()
    for path in copied:
        os.utime(path, (now, now))
    return len(copied)


class Jobs:
    """Job slots shared by this script and every make it starts, through make's jobserver."""

    def __init__(self, path, count):
        os.mkfifo(path)
        self.fd = os.open(path, os.O_RDWR)
        os.write(self.fd, b"+" * count)
        self.env = dict(os.environ, MAKEFLAGS=f"-j --jobserver-auth=fifo:{path}")

    @contextmanager
    def slot(self):
        token = os.read(self.fd, 1)
        try:
            yield
        finally:
            os.write(self.fd, token)


class Build:
    """One copy of rtl/, verilated and compiled in its own folder."""

    def __init__(self, folder, rtl_dir, rtl_names, others, top, verilator):
        self.folder = folder
        self.obj = folder / "obj"
        self.log = folder / "build.log"
        self.binary = self.obj / f"V{top}"
        self.prefix = f"V{top}"
        self.command = [verilator] + VERILATOR_OPTIONS + SPLIT_OPTIONS + ["--top-module", top, "-Mdir", "obj"] \
            + [f"rtl/{n}" for n in rtl_names] + others
        self.seconds = 0.0
        self.reused = 0
        (folder / "rtl").mkdir(parents=True)
        for n in rtl_names:
            shutil.copyfile(rtl_dir / n, folder / "rtl" / n)

    def verilate(self):
        start = time.monotonic()
        with open(self.log, "w") as log:
            result = subprocess.run(self.command, cwd=self.folder, stdout=log, stderr=subprocess.STDOUT)
        self.seconds += time.monotonic() - start
        if result.returncode != 0:
            raise CheckError(f"Verilator failed in {self.folder}, see {self.log}")

    def compile(self, jobs, reference=None):
        start = time.monotonic()
        if reference is not None:
            self.reused = reuse_objects(reference.obj, self.obj, self.prefix)
        with open(self.log, "a") as log:
            log.write(f"{self.reused} objects taken from the unmutated build\n")
            log.flush()
            result = subprocess.run(["make", "-C", "obj", "-f", f"{self.prefix}.mk"] + MAKE_OPTIONS + [self.prefix],
                                    cwd=self.folder, env=jobs.env, stdout=log, stderr=subprocess.STDOUT)
        self.seconds += time.monotonic() - start
        if result.returncode != 0 or not self.binary.is_file():
            raise CheckError(f"build in {self.folder} failed, see {self.log}")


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


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def where(mutant):
    return f"{mutant['file']}:{mutant['line']} '{mutant['text']}'"


def prepare_mutant(mutant, build, jobs):
    """The mutant's edit and Verilator's C++; None, or the report line of a failure."""
    try:
        with jobs.slot():
            (build.folder / mutant["file"]).write_text(mutant["body"])
            build.verilate()
    except CheckError as error:
        return f"FAIL {mutant['name']} ({where(mutant)}): {error}"
    return None


def judge_mutant(mutant, build, jobs, reference, runs, period, timeout):
    """caught, survived, unbuilt or error, and the report line."""
    try:
        with jobs.slot():
            build.compile(jobs, reference)
            built = f"built in {build.seconds:.0f} s with {build.reused} objects reused"
            for number, plusargs in enumerate(runs, 1):
                start = time.monotonic()
                verdict = run_verdict(build.binary, plusargs, period, build.folder / f"{run_name(plusargs)}.log",
                                      timeout)
                if verdict != "pass":
                    how = "hung in" if verdict == "hang" else "caught by"
                    return "caught", (f"PASS {mutant['name']} ({where(mutant)}): {how} {plusargs} after "
                                      f"{time.monotonic() - start:.1f} s, run {number} of {len(runs)}, {built}")
            return "survived", f"FAIL {mutant['name']} ({where(mutant)}): survived all {len(runs)} runs, {built}"
    except CheckError as error:
        kind = "error" if build.binary.is_file() else "unbuilt"
        return kind, f"FAIL {mutant['name']} ({where(mutant)}): {error}"
    finally:
        if build.obj.exists():
            shutil.rmtree(build.obj)


def make_reference(build, jobs, runs, period, timeout):
    """The unmutated design's verdict of every run."""
    with jobs.slot():
        build.verilate()
        build.compile(jobs)
        return {p: run_verdict(build.binary, p, period, build.folder / f"{run_name(p)}.log", timeout) for p in runs}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", default=".", help="the checkout, or a copy with rtl/ and tb/")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/mask_mutants")
    parser.add_argument("--report", help="file that receives the report as well")
    parser.add_argument("--run", action="append", help="plusargs of a run instead of the design file's")
    parser.add_argument("--first", default=FIRST_RUN, help="the run that each mutant meets first")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--jobs", type=int, default=8, help="builds, compiles and runs at a time")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds; a mutant's run that takes longer hangs")
    args = parser.parse_args()

    started = time.monotonic()
    src = Path(args.src).resolve()
    work = Path(args.work).resolve()
    report = []

    def say(line):
        report.append(line)
        print(line, flush=True)

    status = 1
    try:
        for tool in (args.verilator, "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"no {tool}")
        models = [src / f for f in KIT_MODELS]
        for f in models:
            if not f.is_file():
                raise CheckError(f"no kit model {f}")
        rtl, bench, top, runs, period = design_sources(Path(args.design), src)
        rtl_dir = (src / "rtl").resolve()
        for f in rtl:
            if Path(f).resolve().parent != rtl_dir:
                raise CheckError(f"{f} is not in {rtl_dir}")
        rtl_names = [Path(f).name for f in rtl]
        others = [str(f) for f in models] + [str(Path(f).resolve()) for f in bench]
        runs = order_runs(args.run or runs, args.first, "--run" if args.run else args.design)
        mutants, notes = plan_mutants(src)
        for note in notes:
            say(note)
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        jobs = Jobs(work / "jobs", args.jobs)

        def new_build(name):
            return Build(work / name, rtl_dir, rtl_names, others, top, args.verilator)

        reference = new_build("original")
        builds = [new_build(m["name"]) for m in mutants]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            pending = []
            try:
                # every build verilated, the unmutated one compiled and run as soon as it is
                original = pool.submit(make_reference, reference, jobs, runs, period, args.timeout)
                prepared = [pool.submit(prepare_mutant, m, b, jobs) for m, b in zip(mutants, builds)]
                pending = [original] + prepared
                bad = [f"{p} {v}" for p, v in original.result().items() if v != "pass"]
                if bad:
                    raise CheckError(f"original: {', '.join(bad)}; {len(bad)} of {len(runs)} runs fail, "
                                     "no mutant judged")
                failures = [f.result() for f in prepared]

                # The mutants that must compile every file go first, so that the last to finish
                # are the short ones.
                order = sorted((i for i, f in enumerate(failures) if f is None),
                               key=lambda i: not header_changed(reference.obj, builds[i].obj, reference.prefix))
                judged = {i: pool.submit(judge_mutant, mutants[i], builds[i], jobs, reference, runs, period,
                                         args.timeout) for i in order}
                pending = list(judged.values())
                say(f"PASS original: {len(runs)} runs pass, built in {reference.seconds:.0f} s")
                results = []
                for i, failure in enumerate(failures):
                    results.append(("unbuilt", failure) if failure else judged[i].result())
                    say(results[-1][1])
            except BaseException:
                for future in pending:
                    future.cancel()
                raise
        counts = {k: sum(1 for r, _ in results if r == k) for k in ("caught", "survived", "unbuilt", "error")}
        say(f"SUMMARY {len(mutants)} mutants, {counts['caught']} caught, {counts['survived']} survived, "
            f"{counts['unbuilt']} not built, {counts['error']} without a verdict; {len(runs)} runs, "
            f"{args.jobs} jobs, {time.monotonic() - started:.0f} s")
        if counts["caught"] == len(mutants):
            status = 0
    except CheckError as error:
        say(f"FAIL {error}")
    finally:
        if args.report:
            Path(args.report).write_text("".join(f"{line}\n" for line in report))
    return status


if __name__ == "__main__":
    sys.exit(main())
