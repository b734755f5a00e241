#!/usr/bin/env python3
"""Mutants of the region's changed lines, run against the region bench and then the top's bench.

Every line of a watched file that a WATCHED pattern finds outside a comment (in region_slots.sv
a bank register of either crossing, a bank clock or the enable of a bank gate) must match
exactly one rule below, and every rule exactly one line. Another changed file joins with its own
patterns and rules.
Each mutant is one edit of its line in a copy of rtl/. The check stops before any build when a
watched line has no rule or a rule finds no line. A mutant that carries a reason is equivalent:
it is listed and not run, and with --equivalent it is run and must survive.

The unmutated design and every mutant are built with Verilator. A mutant meets the region bench
first, at every seed and start of its runs, and then the bench runs of the design file, and is
caught at its first run that fails or hangs. The unmutated design must pass every run of the
region bench, and every run of the top's bench once a mutant survives the region bench (or
always, with --top-original). The check fails when a mutant survives, an equivalent one is
caught, a build fails, the unmutated design fails a run, an input is missing or a run has no
verdict.

Both benches are built as make builds them, with a Verilator configuration that keeps the
watched modules and the modules below them out of inlining and the watched modules' variables
public. A mutant then changes no header and no C++ outside those modules, so it takes every
other object from the unmutated build.

Seen to fail, each with exit 1:
- on a copy of rtl/ with 'assign spare_ok = ok_bank_earlier;' added, it stopped at that line,
  which matched no rule
- on a copy of rtl/ with the line 'ring_bank_earlier <= ring_bank_later;' twice, it stopped at
  the rule of that line, which matched two lines
- on the region_slots.sv of 4ce4100~1 (both banks of a part in one array, written from two
  always blocks), it stopped at the declaration of inner_bank, which matched no rule
- on the region_slots.sv of 0f55bc7 (the banks under later_bank), it stopped at the same line
- on a copy of rtl/ whose L1 writer drops the second word, the unmutated design failed all nine
  region runs and no mutant was judged
- with --seeds 1 --starts zeros --run +test=workload, edges_both_earlier survived (before the
  region bench checked stubs)
"""

import argparse
import glob
import json
import re
import shutil
import sys
import threading
import time
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from mask_mutants import (KIT_MODELS, Build, CheckError, Jobs, code_of, enclosing_instance, header_changed,
                          run_name, run_verdict)

Watch = namedtuple("Watch", "file pattern instance", defaults=(None,))
Rule = namedtuple("Rule", "file pattern mutants instance reason", defaults=(None, None))

WATCHED = [
    Watch("rtl/region_slots.sv", r"\b(ok|inner|outer|edge|ring)_bank(_later|_earlier)?\b"),
    Watch("rtl/region_slots.sv", r"\bbank_clock_(inner|outer)\b"),
    Watch("rtl/region_slots.sv", r"^\.enable\b", "u_inner_gate"),
    Watch("rtl/region_slots.sv", r"^\.enable\b", "u_outer_gate"),
]

CLOCK_DECLARATION = ("a narrowed vector leaves index 1 out of range, which Verilator reports (SELRANGE), "
                     "and every use of the vector has mutants")
ONE_BIT = "a one-bit register cannot be narrowed, and both of its uses have mutants"
CLOCK_COPIES = ("the four bank clocks come from gates with the same clock, enable and scan_en, so "
                "they are one clock")
EARLIER_OK_RESET = ("ok_bank_earlier takes ok_bank_later at every write, and after a reset no stage loads "
                    "before the first write, so its reset value is never read")
# run rises in a phase-0 cycle and stays 1 until the next core reset (ctrl_in in doc/interface.rst)
RELEASE_OK = ("crossing_ok is 0 throughout a core reset and no write comes while rst_n is low, so "
              "ok_bank_later takes its reset value when rst_n rises")
FALLING_OK = ("half a cycle after a write, crossing_ok covers the crossing's phase-1 cycle and the "
              "next phase-0 cycle, and as run changes only at a phase 0 or in a reset these have "
              "the crossing's own run")
LATER_OK = ("slots_ok[1] reaches only the match's window_ok = slots_ok[0] && slots_ok[1], and since "
            "run falls only in a reset the later crossing is ok whenever the earlier one is")

# mutants as (name, text in the line, replacement), or with a reason when equivalent
RULES = [
    # declarations
    Rule("rtl/region_slots.sv", r"^logic \[1:0\]\s+bank_clock_inner;$", [], reason=CLOCK_DECLARATION),
    Rule("rtl/region_slots.sv", r"^logic \[1:0\]\s+bank_clock_outer;$", [], reason=CLOCK_DECLARATION),
    Rule("rtl/region_slots.sv", r"^logic \[SLOTS-1:0\]\[HIT_W-1:0\]\s+inner_bank_later;$", [
        ("inner_later_narrowed", "[SLOTS-1:0]", "[SLOTS-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic \[SLOTS-1:0\]\[HIT_W-1:0\]\s+inner_bank_earlier;$", [
        ("inner_earlier_narrowed", "[SLOTS-1:0]", "[SLOTS-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic \[SLOTS-1:0\]\[HIT_W-1:0\]\s+outer_bank_later;$", [
        ("outer_later_narrowed", "[SLOTS-1:0]", "[SLOTS-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic \[SLOTS-1:0\]\[HIT_W-1:0\]\s+outer_bank_earlier;$", [
        ("outer_earlier_narrowed", "[SLOTS-1:0]", "[SLOTS-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic \[SLOTS-1:0\]\s+edge_bank_later;$", [
        ("edge_later_narrowed", "[SLOTS-1:0]", "[SLOTS-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic \[SLOTS-1:0\]\s+edge_bank_earlier;$", [
        ("edge_earlier_narrowed", "[SLOTS-1:0]", "[SLOTS-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic\s+ok_bank_later;$", [], reason=ONE_BIT),
    Rule("rtl/region_slots.sv", r"^logic\s+ok_bank_earlier;$", [], reason=ONE_BIT),
    Rule("rtl/region_slots.sv", r"^logic \[RING_W-1:0\]\s+ring_bank_later;$", [
        ("ring_later_top_bit_dropped", "[RING_W-1:0]", "[RING_W-2:0]"),
    ]),
    Rule("rtl/region_slots.sv", r"^logic \[RING_W-1:0\]\s+ring_bank_earlier;$", [
        ("ring_earlier_top_bit_dropped", "[RING_W-1:0]", "[RING_W-2:0]"),
    ]),

    # bank gates
    Rule("rtl/region_slots.sv", r"^\.enable\s+\(write\),$", [
        ("inner_gate_enable_scan_en", "(write)", "(scan_en)"),
        ("inner_gate_enable_stuck_1", "(write)", "(1'b1)"),
        ("inner_gate_earlier_every_cycle", "(write)", "(write || b == 0)"),
    ], instance="u_inner_gate"),
    Rule("rtl/region_slots.sv", r"^\.gclk\s+\(bank_clock_inner\[b\]\)$", [
        ("inner_gates_drive_earlier", "[b]", "[0]"),
        ("inner_gates_drive_later", "[b]", "[1]"),
        ("inner_gates_swapped", "[b]", "[1 - b]", CLOCK_COPIES),
    ], instance="u_inner_gate"),
    Rule("rtl/region_slots.sv", r"^\.enable\s+\(write\),$", [
        ("outer_gate_enable_scan_en", "(write)", "(scan_en)"),
        ("outer_gate_enable_stuck_1", "(write)", "(1'b1)"),
        ("outer_gate_earlier_every_cycle", "(write)", "(write || b == 0)"),
    ], instance="u_outer_gate"),
    Rule("rtl/region_slots.sv", r"^\.gclk\s+\(bank_clock_outer\[b\]\)$", [
        ("outer_gates_drive_earlier", "[b]", "[0]"),
        ("outer_gates_drive_later", "[b]", "[1]"),
        ("outer_gates_swapped", "[b]", "[1 - b]", CLOCK_COPIES),
    ], instance="u_outer_gate"),

    # later crossing
    Rule("rtl/region_slots.sv", r"^always_ff @\(posedge bank_clock_inner\[1\] or negedge rst_n\) begin$", [
        ("ok_later_reset_dropped", " or negedge rst_n", ""),
        ("ok_later_reset_on_release", "negedge rst_n", "posedge rst_n", RELEASE_OK),
        ("ok_later_falling_edge", "posedge bank_clock_inner", "negedge bank_clock_inner", FALLING_OK),
        ("ok_later_outer_clock", "bank_clock_inner[1]", "bank_clock_outer[1]", CLOCK_COPIES),
    ]),
    Rule("rtl/region_slots.sv", r"^if \(!rst_n\) ok_bank_later <= 1'b0;$", [
        ("ok_later_reset_to_1", "1'b0", "1'b1"),
    ]),
    Rule("rtl/region_slots.sv", r"^else ok_bank_later <= crossing_ok;$", [
        ("ok_later_stuck_1", "crossing_ok", "1'b1"),
        ("ok_later_from_earlier", "crossing_ok", "ok_bank_earlier"),
    ]),
    Rule("rtl/region_slots.sv", r"^always_ff @\(posedge bank_clock_inner\[1\]\) begin$", [
        ("inner_later_falling_edge", "posedge", "negedge"),
        ("inner_later_earlier_clock", "[1]", "[0]", CLOCK_COPIES),
    ]),
    Rule("rtl/region_slots.sv", r"^inner_bank_later <= inner_new;$", [
        ("inner_later_from_outer", "inner_new", "outer_new"),
        ("inner_later_from_earlier", "inner_new", "inner_bank_earlier"),
    ]),
    Rule("rtl/region_slots.sv", r"^ring_bank_later <= ring;$", [
        ("ring_later_from_earlier", "ring;", "ring_bank_earlier;"),
    ]),
    Rule("rtl/region_slots.sv", r"^always_ff @\(posedge bank_clock_outer\[1\]\) begin$", [
        ("outer_later_falling_edge", "posedge", "negedge"),
    ]),
    Rule("rtl/region_slots.sv", r"^outer_bank_later <= outer_new;$", [
        ("outer_later_from_inner", "outer_new", "inner_new"),
        ("outer_later_from_earlier", "outer_new", "outer_bank_earlier"),
    ]),
    Rule("rtl/region_slots.sv", r"^edge_bank_later <= edge_new;$", [
        ("edge_later_stuck_0", "edge_new", "'0"),
        ("edge_later_inverted", "edge_new", "~edge_new"),
    ]),

    # earlier crossing
    Rule("rtl/region_slots.sv", r"^always_ff @\(posedge bank_clock_inner\[0\] or negedge rst_n\) begin$", [
        ("ok_earlier_falling_edge", "posedge bank_clock_inner", "negedge bank_clock_inner"),
        ("ok_earlier_reset_dropped", " or negedge rst_n", "", EARLIER_OK_RESET),
    ]),
    Rule("rtl/region_slots.sv", r"^if \(!rst_n\) ok_bank_earlier <= 1'b0;$", [
        ("ok_earlier_reset_to_1", "1'b0", "1'b1", EARLIER_OK_RESET),
    ]),
    Rule("rtl/region_slots.sv", r"^else ok_bank_earlier <= ok_bank_later;$", [
        ("ok_earlier_from_input", "ok_bank_later", "crossing_ok"),
        ("ok_earlier_stuck_1", "ok_bank_later", "1'b1"),
    ]),
    Rule("rtl/region_slots.sv", r"^always_ff @\(posedge bank_clock_inner\[0\]\) begin$", [
        ("inner_earlier_falling_edge", "posedge", "negedge"),
    ]),
    Rule("rtl/region_slots.sv", r"^inner_bank_earlier <= inner_bank_later;$", [
        ("inner_earlier_from_input", "inner_bank_later", "inner_new"),
        ("inner_earlier_from_outer", "inner_bank_later", "outer_bank_later"),
    ]),
    Rule("rtl/region_slots.sv", r"^ring_bank_earlier <= ring_bank_later;$", [
        ("ring_earlier_from_input", "ring_bank_later", "ring"),
        ("ring_earlier_stuck_0", "ring_bank_later", "'0"),
    ]),
    Rule("rtl/region_slots.sv", r"^always_ff @\(posedge bank_clock_outer\[0\]\) begin$", [
        ("outer_earlier_falling_edge", "posedge", "negedge"),
    ]),
    Rule("rtl/region_slots.sv", r"^outer_bank_earlier <= outer_bank_later;$", [
        ("outer_earlier_from_input", "outer_bank_later", "outer_new"),
        ("outer_earlier_from_inner", "outer_bank_later", "inner_bank_later"),
    ]),
    Rule("rtl/region_slots.sv", r"^edge_bank_earlier <= edge_bank_later;$", [
        ("edge_earlier_from_input", "edge_bank_later", "edge_new"),
        ("edge_earlier_inverted", "edge_bank_later", "~edge_bank_later"),
    ]),

    # outputs
    Rule("rtl/region_slots.sv", r"^assign inner_slot = \{inner_bank_later, inner_bank_earlier\};$", [
        ("inner_slots_swapped", "{inner_bank_later, inner_bank_earlier}", "{inner_bank_earlier, inner_bank_later}"),
        ("inner_slots_both_earlier", "{inner_bank_later, inner_bank_earlier}", "{2{inner_bank_earlier}}"),
        ("inner_slots_both_later", "{inner_bank_later, inner_bank_earlier}", "{2{inner_bank_later}}"),
    ]),
    Rule("rtl/region_slots.sv", r"^assign outer_slot = \{outer_bank_later, outer_bank_earlier\};$", [
        ("outer_slots_swapped", "{outer_bank_later, outer_bank_earlier}", "{outer_bank_earlier, outer_bank_later}"),
        ("outer_slots_both_earlier", "{outer_bank_later, outer_bank_earlier}", "{2{outer_bank_earlier}}"),
        ("outer_slots_both_later", "{outer_bank_later, outer_bank_earlier}", "{2{outer_bank_later}}"),
    ]),
    Rule("rtl/region_slots.sv", r"^assign outer_edge = \{edge_bank_later, edge_bank_earlier\};$", [
        ("edges_swapped", "{edge_bank_later, edge_bank_earlier}", "{edge_bank_earlier, edge_bank_later}"),
        ("edges_both_earlier", "{edge_bank_later, edge_bank_earlier}", "{2{edge_bank_earlier}}"),
        ("edges_both_later", "{edge_bank_later, edge_bank_earlier}", "{2{edge_bank_later}}"),
    ]),
    Rule("rtl/region_slots.sv", r"^assign slots_ok = \{ok_bank_later, ok_bank_earlier\};$", [
        ("slots_ok_swapped", "{ok_bank_later, ok_bank_earlier}", "{ok_bank_earlier, ok_bank_later}"),
        ("slots_ok_both_earlier", "{ok_bank_later, ok_bank_earlier}", "{2{ok_bank_earlier}}", LATER_OK),
        ("slots_ok_both_later", "{ok_bank_later, ok_bank_earlier}", "{2{ok_bank_later}}"),
    ]),
    Rule("rtl/region_slots.sv", r"^assign earlier_ring = ring_bank_earlier;$", [
        ("earlier_ring_from_later", "ring_bank_earlier", "ring_bank_later"),
    ]),
]

REGION_TOP = "region_tb"
REGION_RTL = ["rtl/weymouth_pkg.sv", "rtl/clock_gate.sv", "rtl/region_*.sv", "rtl/region.sv"]
REGION_BENCH = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/weymouth_model.sv", "tb/region_tb.sv"]
REGION_OPTIONS = ["--x-initial", "unique", "--x-assign", "unique"]
SEEDS = "1 2 3"
STARTS = "zeros ones seed1"


def start_plusargs(start):
    """Verilator's start state, named as the region bench names it."""
    if start == "zeros":
        return ""
    if start == "ones":
        return " +verilator+rand+reset+1"
    found = re.fullmatch(r"seed(\d+)", start)
    if found:
        return f" +verilator+rand+reset+2 +verilator+seed+{found.group(1)}"
    raise CheckError(f"unknown start '{start}'")


def read_codes(path):
    body = path.read_text().splitlines(keepends=True)
    codes = []
    in_block = False
    for text in body:
        code, in_block = code_of(text, in_block)
        codes.append(code)
    return body, codes


def plan_mutants(src, equivalent):
    """Every watched line matched to exactly one rule, and each rule to exactly one line."""
    files = sorted({w.file for w in WATCHED})
    used = [[] for _ in RULES]
    mutants = []
    notes = []
    modules = []
    for name in files:
        path = src / name
        if not path.is_file():
            raise CheckError(f"no watched file {path}")
        body, codes = read_codes(path)
        module = re.search(r"^\s*module\s+(\w+)", "".join(codes), re.M)
        if not module:
            raise CheckError(f"{name} declares no module")
        modules.append(module.group(1))
        for index, code in enumerate(codes):
            line = code.strip()
            if not line:
                continue
            instance = enclosing_instance(codes, index)
            if not any(w.file == name and w.instance in (None, instance) and re.search(w.pattern, line)
                       for w in WATCHED):
                continue
            hits = [i for i, rule in enumerate(RULES) if rule.file == name
                    and rule.instance in (None, instance) and re.search(rule.pattern, line)]
            if len(hits) != 1:
                raise CheckError(f"{name}:{index + 1}: watched line '{line}' matches {len(hits)} rules")
            rule = RULES[hits[0]]
            used[hits[0]].append(index + 1)
            if not rule.mutants:
                notes.append(f"NOTE {name}:{index + 1} '{line}': no mutant, {rule.reason}")
            for mutant, old, new, *reason in rule.mutants:
                edited = body[index].replace(old, new, 1)
                if edited == body[index]:
                    raise CheckError(f"mutant {mutant}: '{old}' not in '{line}'")
                entry = {"name": mutant, "file": name, "line": index + 1, "text": edited.strip(),
                         "body": "".join(body[:index] + [edited] + body[index + 1:]),
                         "equivalent": reason[0] if reason else None}
                if entry["equivalent"] and not equivalent:
                    notes.append(f"NOTE {mutant} ({where(entry)}): not run, equivalent, {entry['equivalent']}")
                    continue
                mutants.append(entry)
    for rule, lines in zip(RULES, used):
        if len(lines) != 1:
            scope = f" in {rule.instance}" if rule.instance else ""
            raise CheckError(f"rule {rule.pattern}{scope} of {rule.file} matches {len(lines)} lines")
    names = [m[0] for rule in RULES for m in rule.mutants]
    if len(set(names)) != len(names):
        raise CheckError("two mutants share a name")
    return mutants, notes, modules


def where(mutant):
    return f"{mutant['file']}:{mutant['line']} '{mutant['text']}'"


def kept_modules(watched, files):
    """The watched modules and every module below them, which Verilator must not inline."""
    children = {}
    for path in files:
        _, codes = read_codes(Path(path))
        for block in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", "".join(codes), re.M | re.S):
            children[block.group(1)] = re.findall(
                r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?u_\w+\s*\(", block.group(2), re.M)
    kept = []
    waiting = list(watched)
    while waiting:
        name = waiting.pop(0)
        if name in children and name not in kept:
            kept.append(name)
            waiting += children[name]
    return kept


def resolve(src, patterns, what):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(src / pattern)))
        if not found:
            raise CheckError(f"{what}: {pattern} matches no file in {src}")
        files += [f for f in found if f not in files]
    return files


class Level:
    """One bench: its sources, runs and unmutated build."""

    def __init__(self, name, work, src, rtl, others, top, options, runs, verilator):
        rtl_dir = (src / "rtl").resolve()
        for f in rtl:
            if Path(f).resolve().parent != rtl_dir:
                raise CheckError(f"{f} is not in {rtl_dir}")
        for f in others:
            if not Path(f).is_file():
                raise CheckError(f"no bench file {f}")
        if not runs:
            raise CheckError(f"the {name} bench has no runs")
        self.name = name
        self.work = work / name
        self.rtl_dir = rtl_dir
        self.rtl_names = [Path(f).name for f in rtl]
        self.others = [str(Path(f).resolve()) for f in others]
        self.top = top
        self.options = options
        self.runs = runs
        self.verilator = verilator
        self.built = threading.Event()
        self.reference = None
        self.verdicts = None
        self.error = None
        self.maker = None
        self.made = None
        self.starter = None
        self.lock = threading.Lock()

    def new_build(self, folder):
        build = Build(self.work / folder, self.rtl_dir, self.rtl_names, self.others, self.top, self.verilator)
        build.command[1:1] = self.options
        return build

    def has(self, mutant):
        return Path(mutant["file"]).name in self.rtl_names

    def make_reference(self, jobs, period, timeout):
        """The unmutated build and its verdict of every run; the runs go side by side."""
        try:
            self.reference = self.new_build("original")
            with jobs.slot():
                self.reference.verilate()
                self.reference.compile(jobs)
        except CheckError as error:
            self.error = f"unmutated {self.name} build: {error}"
            raise CheckError(self.error)
        finally:
            self.built.set()

        def verdict(run):
            label, plusargs = run
            with jobs.slot():
                return label, run_verdict(self.reference.binary, plusargs, period,
                                          self.reference.folder / f"{label}.log", timeout)

        with ThreadPoolExecutor(max_workers=len(self.runs)) as pool:
            self.verdicts = dict(pool.map(verdict, self.runs))
        bad = [label for label, result in self.verdicts.items() if result != "pass"]
        if bad:
            raise CheckError(f"the unmutated design fails {len(bad)} of {len(self.runs)} {self.name} runs "
                             f"({', '.join(bad)})")

    def start_reference(self, jobs, period, timeout):
        """The unmutated build and runs in a thread of their own, started once."""
        with self.lock:
            if self.maker is not None:
                return

            def make():
                try:
                    self.make_reference(jobs, period, timeout)
                    self.made = True
                except BaseException as error:
                    self.made = error
                    self.built.set()

            self.maker = threading.Thread(target=make, daemon=True)
            self.maker.start()

    def finish_reference(self):
        """Raises what the unmutated build or one of its runs ended with."""
        self.maker.join()
        if self.made is not True:
            raise self.made if isinstance(self.made, CheckError) else CheckError(f"{self.name}: {self.made}")

    def built_reference(self):
        """The unmutated build, once compiled; its runs are judged apart."""
        if self.starter is not None:
            self.starter()
        self.built.wait()
        if self.error:
            raise CheckError(self.error)
        return self.reference


def try_mutant(level, build, mutant, jobs, period, timeout, verilated):
    """(caught, text): the level's runs of one mutant, up to its first failure."""
    try:
        if not verilated:
            with jobs.slot():
                (build.folder / mutant["file"]).write_text(mutant["body"])
                build.verilate()
        reference = level.built_reference()
        with jobs.slot():
            build.compile(jobs, reference)
            built = f"built in {build.seconds:.0f} s with {build.reused} objects reused"
            for number, (label, plusargs) in enumerate(level.runs, 1):
                start = time.monotonic()
                verdict = run_verdict(build.binary, plusargs, period, build.folder / f"{label}.log", timeout)
                if verdict != "pass":
                    how = "hung in" if verdict == "hang" else "caught by"
                    return True, (f"{how} {level.name} {label} after {time.monotonic() - start:.1f} s, run {number} "
                                  f"of {len(level.runs)}, {built}")
            return False, f"survived {len(level.runs)} {level.name} runs, {built}"
    finally:
        if build.obj.exists():
            shutil.rmtree(build.obj)


def judge_mutant(mutant, levels, builds, jobs, period, timeout):
    """caught, survived, equivalent or error, and the report line."""
    equivalent = mutant["equivalent"]
    texts = []
    try:
        for level in levels:
            build = builds.get(level.name)
            verilated = build is not None
            if build is None:
                build = level.new_build(mutant["name"])
            caught, text = try_mutant(level, build, mutant, jobs, period, timeout, verilated)
            texts.append(text)
            if caught:
                break
    except CheckError as error:
        return "error", f"FAIL {mutant['name']} ({where(mutant)}): {error}"
    found = "; ".join(texts)
    if caught and equivalent:
        return "error", f"FAIL {mutant['name']} ({where(mutant)}): {found}, though its rule calls it equivalent"
    if caught:
        return "caught", f"PASS {mutant['name']} ({where(mutant)}): {found}"
    if equivalent:
        return "equivalent", f"NOTE {mutant['name']} ({where(mutant)}): {found}, equivalent, {equivalent}"
    return "survived", f"FAIL {mutant['name']} ({where(mutant)}): {found}"


def prepare_mutant(mutant, level, jobs):
    """The mutant's first build, verilated; None, or the report line of a failure."""
    try:
        build = level.new_build(mutant["name"])
        with jobs.slot():
            (build.folder / mutant["file"]).write_text(mutant["body"])
            build.verilate()
    except CheckError as error:
        return None, f"FAIL {mutant['name']} ({where(mutant)}): {error}"
    return build, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", default=".", help="the checkout, or a copy with rtl/ and tb/")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/region_mutants")
    parser.add_argument("--report", help="file that receives the report as well")
    parser.add_argument("--region-rtl", default=" ".join(REGION_RTL), help="the region bench's RTL, in src")
    parser.add_argument("--region-bench", default=" ".join(REGION_BENCH), help="the region bench's other files")
    parser.add_argument("--seeds", default=SEEDS, help="the region bench's seeds")
    parser.add_argument("--starts", default=STARTS, help="the region bench's starts: zeros, ones or seedN")
    parser.add_argument("--run", action="append", help="plusargs of a top run instead of the design file's")
    parser.add_argument("--equivalent", action="store_true", help="run the equivalent mutants too")
    parser.add_argument("--top-original", action="store_true",
                        help="build and run the unmutated top even if no mutant reaches it")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4, help="builds, compiles and runs at a time")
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
        mutants, notes, modules = plan_mutants(src, args.equivalent)

        # both benches and their runs
        design = Path(args.design)
        if not design.is_file():
            raise CheckError(f"no design file {design}")
        config = json.loads(design.read_text())
        period = config["clocks"][0]["period_ns"]
        region_runs = [(f"seed={seed}.{start}", f"+seed={seed}{start_plusargs(start)}")
                       for seed in args.seeds.split() for start in args.starts.split()]
        top_runs = [(run_name(p), p) for p in (args.run or config["bench"]["plusargs"])]
        keep = work / "watched.vlt"
        region_rtl = resolve(src, args.region_rtl.split(), "region RTL")
        region_bench = resolve(src, args.region_bench.split(), "region bench")
        top_rtl = resolve(src, config["files"], args.design)
        top_bench = resolve(src, KIT_MODELS + config["bench"]["files"], args.design)
        levels = [
            Level("region", work, src, region_rtl, region_bench, REGION_TOP, REGION_OPTIONS + [str(keep)],
                  region_runs, args.verilator),
            Level("top", work, src, top_rtl, top_bench, config["bench"]["top"], [str(keep)], top_runs,
                  args.verilator),
        ]
        missing = [m for m in modules if m not in kept_modules(modules, region_rtl + top_rtl)]
        if missing:
            raise CheckError(f"no module {', '.join(missing)} in the RTL")
        for mutant in mutants:
            for level in levels:
                if not level.has(mutant):
                    raise CheckError(f"the {level.name} bench does not build {mutant['file']}")
        for note in notes:
            say(note)

        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        # Watched modules keep their own classes and variables, so that a mutant changes no header.
        keep.write_text("`verilator_config\n"
                        + "".join(f'no_inline -module "{m}"\n' for m in kept_modules(modules, region_rtl + top_rtl
                                                                                        + region_bench + top_bench))
                        + "".join(f'public_flat_rw -module "{m}" -var "*"\n' for m in modules))
        jobs = Jobs(work / "jobs", args.jobs)
        region, top = levels

        # The top's unmutated build starts with the first mutant that survives the region bench,
        # or at once with --top-original. Threads wait for it without holding a job, so there are
        # more of them than jobs.
        top.starter = lambda: top.start_reference(jobs, period, args.timeout)
        if args.top_original:
            top.starter()
        with ThreadPoolExecutor(max_workers=2 * args.jobs) as pool:
            pending = []
            try:
                original = pool.submit(region.make_reference, jobs, period, args.timeout)
                prepared = [pool.submit(prepare_mutant, m, region, jobs) for m in mutants]
                pending = [original] + prepared
                original.result()
                say(f"PASS original: {len(region.runs)} region runs pass, built in {region.reference.seconds:.0f} s")
                builds = [f.result() for f in prepared]

                # the mutants that must compile every file first, so that the short ones finish
                order = sorted((i for i, (b, _) in enumerate(builds) if b is not None),
                               key=lambda i: not header_changed(region.reference.obj, builds[i][0].obj,
                                                                region.reference.prefix))
                judged = {i: pool.submit(judge_mutant, mutants[i], levels, {"region": builds[i][0]}, jobs, period,
                                         args.timeout) for i in order}
                pending = list(judged.values())
                results = []
                for i, (_, failure) in enumerate(builds):
                    results.append(("error", failure) if failure else judged[i].result())
                    say(results[-1][1])
                if top.maker is not None:
                    top.finish_reference()
                    say(f"PASS original: {len(top.runs)} top runs pass, built in {top.reference.seconds:.0f} s")
                else:
                    say("NOTE original: the top bench was not built, since the region bench caught every mutant")
            except BaseException:
                for future in pending:
                    future.cancel()
                raise
        counts = {k: sum(1 for r, _ in results if r == k) for k in ("caught", "survived", "equivalent", "error")}
        say(f"SUMMARY {len(mutants)} mutants, {counts['caught']} caught, {counts['survived']} survived, "
            f"{counts['equivalent']} equivalent survived, {counts['error']} failed otherwise; "
            f"{len(region.runs)} region and {len(top.runs)} top runs, {args.jobs} jobs, "
            f"{time.monotonic() - started:.0f} s")
        if counts["survived"] == 0 and counts["error"] == 0:
            status = 0
    except CheckError as error:
        say(f"FAIL {error}")
    finally:
        if args.report:
            Path(args.report).write_text("".join(f"{line}\n" for line in report))
    return status


if __name__ == "__main__":
    sys.exit(main())
