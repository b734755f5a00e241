#!/usr/bin/env python3
"""Port budgets of both levels from the SDCs, the RTL port lists and sign-off's entries"""

import argparse
import difflib
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "scripts/port_budgets.py"
MODES = ("func", "shift")

# Names that scale a budget to a mode or a clock rather than name its class.
SCALE_NAMES = {"scale", "core_scale", "reg_scale", "core_period", "shift_period", "reg_period",
               "reg_chain", "bit"}

# sign-off's percentages are rounded down to two places
PCT_TOLERANCE = 0.05
NS_TOLERANCE = 0.0005

# Every SDC command that the constraints use is recorded or ignored here. Any other command
# is an error, so a new kind of constraint can't pass by unseen.
TCL_PRELUDE = r"""
proc emit {args} { puts [join [lmap field $args {string map {"\t" " " "\n" " "} $field}] "\t"] }
proc caller_text {level} {
    set frame [info frame $level]
    set where ?
    if {[dict exists $frame file]} { set where "[file tail [dict get $frame file]]:[dict get $frame line]" }
    return [list $where [dict get $frame cmd]]
}
proc get_ports {args} {
    set patterns [join $args]
    foreach pattern $patterns { emit pattern $pattern {*}[caller_text -2] }
    return [list PORTS {*}$patterns]
}
proc get_clocks {args} { return [list CLOCKS {*}[join $args]] }
proc all_clocks {} { return [list CLOCKS *] }
proc all_inputs {} { return [list INPUTS] }
proc all_outputs {} { return [list OUTPUTS] }
proc current_design {} { return [list DESIGN] }
proc get_lib_cells {args} { return [list LIBCELLS {*}$args] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
foreach command {set_clock_uncertainty set_driving_cell set_load set_max_transition set_timing_derate} {
    proc $command {args} {}
}
rename source tcl_source
proc source {path} {
    # the sign-off procedure file that defines at_mean_arrival, which is stubbed above
    if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} { return }
    uplevel #0 [list tcl_source $path]
}
proc create_clock {args} {
    set name ""
    set period ""
    set ports {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -name { set name [lindex $args [incr i]] }
            -period { set period [lindex $args [incr i]] }
            default { set ports [lindex $args $i] }
        }
    }
    emit clock $name $period [join [lrange $ports 1 end] " "]
}
proc set_case_analysis {value ports} {
    emit case $value [join [lrange $ports 1 end] " "]
}
proc port_delay {kind arguments} {
    set clock ""
    set bound both
    set value ""
    set ports {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr i]] }
            -reference_pin { incr i }
            -max { set bound max }
            -min { set bound min }
            -add_delay {}
            default {
                if {$value eq ""} { set value $word } else { set ports $word }
            }
        }
    }
    if {[lindex $ports 0] ne "PORTS"} { error "$kind: no get_ports in '$arguments'" }
    emit $kind $clock $bound $value [join [lrange $ports 1 end] " "] {*}[caller_text -3]
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_max_delay {args} {
    set value ""
    set from {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -ignore_clock_latency {}
            -from { set from [lindex $args [incr i]] }
            -to { incr i }
            default { set value [lindex $args $i] }
        }
    }
    if {[lindex $from 0] eq "PORTS"} { emit bound $value [join [lrange $from 1 end] " "] }
}
proc set_false_path {args} {
    set hold 0
    set from {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -hold { set hold 1 }
            -setup {}
            -from { set from [lindex $args [incr i]] }
            -to { incr i }
            default { error "set_false_path: '[lindex $args $i]' is not read" }
        }
    }
    if {[lindex $from 0] eq "PORTS"} {
        if {!$hold} { error "set_false_path: a setup false path from ports is not read" }
        emit nohold [join [lrange $from 1 end] " "]
    }
}
"""


class BudgetError(Exception):
    pass


# RTL

def package_params(path):
    params = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        params[name] = eval_width(expression, params)
    return params


def eval_width(expression, params):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: str(params[m.group(1)]), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise BudgetError(f"can't evaluate '{expression}'")
    return int(eval(text.replace("/", "//")))


def rtl_ports(path, params):
    text = path.read_text()
    header = re.search(r"^module\s+\w+.*?\(\s*(.*?)\);", text, re.S | re.M)
    if not header:
        raise BudgetError(f"{path}: no module header")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*,?", line)
        if not match:
            raise BudgetError(f"{path}: can't read the port line '{line}'")
        direction, _, msb, lsb, name = match.groups()
        width = eval_width(msb, params) - eval_width(lsb, params) + 1 if msb else 0
        ports.append((name, direction, width))
    if not ports:
        raise BudgetError(f"{path}: no ports")
    return ports


def bit_names(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


# SDC

def glob_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def match_bits(pattern, ports):
    regex = glob_regex(pattern)
    found = []
    for name, _direction, width in ports:
        if regex.match(name):
            found.extend(bit_names(name, width))
        else:
            found.extend(bit for bit in bit_names(name, width) if regex.match(bit))
    return found


def run_sdc(sdc, scan_held):
    with tempfile.TemporaryDirectory() as work:
        driver = Path(work) / "driver.tcl"
        driver.write_text(TCL_PRELUDE + f"\nsource {{{sdc.resolve()}}}\n")
        env = dict(os.environ)
        env.pop("PORT_DRIVERS", None)
        env.pop("SCAN_CONTROLS", None)
        if scan_held:
            env["SCAN_CONTROLS"] = "held"
        try:
            result = subprocess.run(["tclsh", str(driver)], capture_output=True, text=True, env=env,
                                    cwd=ROOT, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise BudgetError(f"{sdc}: tclsh did not run ({error})")
    if result.returncode != 0:
        raise BudgetError(f"{sdc}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'tclsh failed'}")
    return [line.split("\t") for line in result.stdout.splitlines() if line]


def budget_class(text):
    value = re.search(r"-max\s+(\[[^\]]*\]|\S+)", text)
    if not value:
        return ""
    names = [name for name in re.findall(r"\$(\w+)", value.group(1)) if name not in SCALE_NAMES]
    return ", ".join(dict.fromkeys(names))


def read_mode(level, mode, sdc, ports, rtl):
    """Per bit: clock period, delay bounds, case values and hold exclusion in one mode."""
    direction = {bit: d for name, d, width in ports for bit in bit_names(name, width)}
    bits = {bit: {} for bit in direction}
    periods = {}
    problems = []
    for record in run_sdc(sdc, scan_held=(mode == "func")):
        kind = record[0]
        if kind == "pattern":
            pattern, where = record[1], record[2]
            if not match_bits(pattern, ports):
                problems.append(f"{level} {mode}: {where} names port '{pattern}', which {rtl.name} lacks")
            continue
        if kind == "clock":
            name, period, patterns = record[1], float(record[2]), record[3].split()
            periods[name] = period
            for pattern in patterns:
                for bit in match_bits(pattern, ports):
                    bits[bit]["clock"] = (name, period)
            continue
        patterns = record[-1].split() if kind in ("case", "bound", "nohold") else record[4].split()
        targets = [bit for pattern in patterns for bit in match_bits(pattern, ports)]
        for bit in targets:
            entry = bits[bit]
            if kind == "case":
                entry["case"] = record[1]
            elif kind == "bound":
                entry["bound"] = float(record[1])
            elif kind == "nohold":
                entry["nohold"] = True
            else:
                clock, bound, value, where, text = record[1], record[2], float(record[3]), record[5], record[6]
                wanted = "input" if direction[bit] == "input" else "output"
                if kind != wanted:
                    problems.append(f"{level} {mode}: {where} sets an {kind} delay on the {direction[bit]} {bit}")
                    continue
                if clock not in periods:
                    problems.append(f"{level} {mode}: {where} counts {bit} on clock '{clock}', which is not created")
                    continue
                if bound in ("max", "both"):
                    entry["max"] = value
                    entry["clock_of"] = clock
                    entry["class"] = budget_class(text)
                if bound in ("min", "both"):
                    entry["min"] = value
    for bit, entry in bits.items():
        if "clock_of" in entry:
            entry["period"] = periods[entry["clock_of"]]
    return bits, periods, problems


def missing_budget(level, mode, bit, direction, entry):
    if "clock" in entry or "case" in entry:
        return None
    if direction == "input":
        if "max" not in entry and "bound" not in entry:
            return f"{level} {mode}: {bit} has no budget (no input delay, max delay, case value or clock)"
        if "min" not in entry and not entry.get("nohold"):
            return f"{level} {mode}: {bit} has no hold budget (no -min input delay or hold false path)"
    else:
        if "max" not in entry:
            return f"{level} {mode}: {bit} has no budget (no output delay)"
        if "min" not in entry:
            return f"{level} {mode}: {bit} has no hold budget (no -min output delay)"
    return None


# sign-off entries

def signoff_entries(config):
    """[[timing.port]] entries of a configuration and of the limits it includes, limits marked."""
    data = tomllib.loads(config.read_text())
    entries = [(entry, False) for entry in data.get("timing", {}).get("port", [])]
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        included = tomllib.loads((ROOT / name).read_text())
        locked = name.endswith(".limits.toml")
        entries = [(entry, locked) for entry in included.get("timing", {}).get("port", [])] + entries
    return entries


def signoff_limit(entries, bit, base, direction, mode):
    """sign-off's bounds on the bit in this mode, each as (kind, [min, max], from the limits file)."""
    found = []
    for item, is_limit in entries:
        if "modes" in item and mode not in item["modes"]:
            continue
        if not any(glob_regex(pattern).match(base) or glob_regex(pattern).match(bit) for pattern in item["name"]):
            continue
        key = "input" if direction == "input" else "output"
        if f"{key}_ns" in item:
            found.append(("ns", item[f"{key}_ns"], is_limit))
        elif f"{key}_pct" in item:
            found.append(("pct", item[f"{key}_pct"], is_limit))
    return found


# table

def cell(entry):
    if "clock" in entry:
        return f"clock, {entry['clock'][1]:.3f} ns"
    parts = []
    if "max" in entry:
        parts.append(f"{entry['max']:.3f}")
        if entry.get("min", 0.0) != 0.0:
            parts.append(f"min {entry['min']:.3f}")
    if "bound" in entry:
        parts.append(f"max delay {entry['bound']:.3f}")
    if "case" in entry:
        parts.append(f"held at {entry['case']}")
    return ", ".join(parts)


def share(entry):
    if "max" not in entry:
        return ""
    return f"{100.0 * entry['max'] / entry['period']:.2f}%"


def bit_ranges(name, width, keys):
    """Contiguous bit ranges of equal keys, as (label, first bit, count)."""
    if width == 0:
        return [(name, 0, 1)]
    ranges = []
    start = 0
    for bit in range(1, width + 1):
        if bit == width or keys[bit] != keys[start]:
            label = f"{name}[{bit - 1}:{start}]" if bit - 1 > start else f"{name}[{start}]"
            if bit - start == width:
                label = name
            ranges.append((label, start, bit - start))
            start = bit
    return ranges


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}" if value != "" else f"   {'*' if index == 0 else ' '} -")
    return lines


def note_text(lines):
    text = ""
    for line in lines:
        if text and not text.endswith((".", ",", ":")) and line[:1].isupper():
            text += "."
        text = f"{text} {line}".strip()
    first = text.split(" ", 1)[0]
    return text[:1].upper() + text[1:] if first.isalpha() else text


def derivation(budgets_tcl, classes):
    """Figures of the budget file that the port classes rest on, with the comment above each."""
    names = []
    comment = []
    after_blank = True
    block_after_blank = False
    for line in budgets_tcl.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            if not comment:
                block_after_blank = after_blank
            comment.append(stripped.lstrip("# ").strip())
            after_blank = False
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.*)", stripped)
        if match:
            # A block after a blank line starts with the label of its group, which is left out.
            if block_after_blank and len(comment) > 1 and not comment[0].endswith("."):
                comment = comment[1:]
            names.append((match.group(1), match.group(2), note_text(comment)))
        comment = []
        after_blank = not stripped
    script = f"source {{{budgets_tcl.resolve()}}}\n" + "".join(f"puts \"{name}\\t${name}\"\n" for name, _, _ in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, timeout=60)
    if result.returncode != 0:
        raise BudgetError(f"{budgets_tcl}: {result.stderr.strip()}")
    values = dict(line.split("\t") for line in result.stdout.splitlines())
    expressions = {name: expression for name, expression, _ in names}
    wanted = set()
    pending = [name for name in classes if name]
    while pending:
        name = pending.pop()
        if name in wanted:
            continue
        if name not in expressions:
            raise BudgetError(f"{budgets_tcl}: the SDC budget '{name}' is not set there")
        wanted.add(name)
        pending.extend(re.findall(r"\$(\w+)", expressions[name]))
    rows = []
    for name, expression, note in names:
        if name not in wanted:
            continue
        formula = re.sub(r"^\[expr \{(.*)\}\]$", r"\1", expression).replace("$", "")
        value = float(values[name])
        rows.append([f"``{name}``", f"{value:.3f}".rstrip("0").rstrip("."),
                     "" if formula == values[name] else f"``{formula}``", note])
    return rows


def build(args):
    params = package_params(args.package)
    levels = [("weymouth", args.top_rtl, args.top_func, args.top_shift, args.top_signoff),
              ("region", args.region_rtl, args.region_func, args.region_shift, args.region_signoff)]
    problems = []
    rows = []
    region_periods = {}
    for level, rtl, func_sdc, shift_sdc, config in levels:
        ports = rtl_ports(rtl, params)
        modes = {}
        for mode, sdc in (("func", func_sdc), ("shift", shift_sdc)):
            bits, periods, found = read_mode(level, mode, sdc, ports, rtl)
            problems.extend(found)
            modes[mode] = bits
            if level == "region":
                region_periods[mode] = periods.get("clk_core")
        entries = signoff_entries(config)
        for name, direction, width in ports:
            keys = []
            for bit in bit_names(name, width):
                key = []
                for mode in MODES:
                    entry = modes[mode][bit]
                    problem = missing_budget(level, mode, bit, direction, entry)
                    if problem:
                        problems.append(problem)
                    limits = signoff_limit(entries, bit, name, direction, mode)
                    for kind, bounds, _is_limit in limits:
                        if "max" not in entry:
                            continue
                        low, high = bounds
                        if kind == "ns":
                            wrong = abs(entry["max"] - high) > NS_TOLERANCE
                            shown = f"{high} ns"
                        else:
                            wrong = abs(100.0 * entry["max"] / entry["period"] - high) > PCT_TOLERANCE
                            shown = f"{high}%"
                        if wrong or (low != 0.0) != (entry.get("min", 0.0) != 0.0):
                            problems.append(f"{level} {mode}: {bit} has {cell(entry)} ns ({share(entry)}) in its SDC "
                                            f"against sign-off's {shown}")
                    key.append((cell(entry), share(entry), entry.get("clock_of", ""), entry.get("class", ""),
                                tuple((kind, tuple(bounds), is_limit) for kind, bounds, is_limit in limits)))
                keys.append(tuple(key))
            for label, first, count in bit_ranges(name, width, keys):
                func, shift = keys[first]
                signoff = {}
                for mode, (_, _, _, _, limits) in (("func", func), ("shift", shift)):
                    texts = [f"{bounds[1]:g} ns" if kind == "ns" else f"{bounds[1]:g}%" for kind, bounds, _ in limits]
                    marks = [" (spec)" if is_limit else "" for _, _, is_limit in limits]
                    if texts:
                        signoff[mode] = ", ".join(text + mark for text, mark in zip(texts, marks))
                if len(signoff) == 2 and signoff["func"] == signoff["shift"]:
                    signoff_text = signoff["func"]
                else:
                    signoff_text = ", ".join(f"{text} {mode}" for mode, text in signoff.items())
                rows.append([level, f"``{label}``", "in" if direction == "input" else "out", str(count),
                             func[2], func[0], func[1], shift[0], signoff_text,
                             f"``{func[3]}``" if func[3] and level == "region" else ""])
    if None in (region_periods.get("func"), region_periods.get("shift")):
        raise BudgetError("the region's SDCs create no clk_core in one of the modes")
    return rows, problems, region_periods


def page(rows, derivation_rows, region_periods):
    lines = [
        f".. Written by {GENERATOR} (make budgets) from the port lists in rtl/, the SDCs in",
        "   constraints/ and the [[timing.port]] entries in signoff/. Do not edit by hand.",
        "",
        "Port budgets",
        "============",
        "",
        "Every port of both levels is listed with its budget in the functional mode (``func``) and in",
        "scan shift (``shift``). An input budget is the delay that the outside takes before the pin,",
        "and an output budget the delay that it needs after the pin, both counted from the mean",
        "clock arrival at the registers. The share is the functional budget over its clock's period.",
        "The minimum delay is 0.0 ns wherever no other figure is shown. A port without a delay is",
        "listed with what bounds it instead: a clock period, a maximum delay from the pin or a value",
        "that case analysis holds in sign-off. The sign-off column gives the bound of sign-off's",
        "configuration, and ``(spec)`` marks a figure of the specification's limits.",
        "",
    ]
    lines += rst_table(["level", "port", "dir", "bits", "clock", "func (ns)", "share", "shift (ns)",
                        "sign-off", "class"], rows, [8, 20, 4, 4, 8, 14, 7, 14, 12, 12])
    lines += [
        "",
        "Region budgets",
        "--------------",
        "",
        "The region's budgets are derived by path class in ``constraints/region_budgets.tcl``, in ns",
        f"at the functional period of {region_periods['func']:g} ns. The class column above names the figure",
        f"that each port takes. The shift mode scales every one to its period of {region_periods['shift']:g} ns.",
        "",
    ]
    lines += rst_table(["figure", "ns", "derivation", "note"], derivation_rows, [14, 8, 30, 48])
    lines += ["", f"This page is written by ``{GENERATOR}`` (``make budgets``), and ``make check-budgets``",
              "fails when it no longer matches the constraints.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", type=Path, default=ROOT / "rtl/weymouth_pkg.sv")
    parser.add_argument("--top-rtl", type=Path, default=ROOT / "rtl/weymouth.sv")
    parser.add_argument("--region-rtl", type=Path, default=ROOT / "rtl/region.sv")
    parser.add_argument("--top-func", type=Path, default=ROOT / "constraints/weymouth_func.sdc")
    parser.add_argument("--top-shift", type=Path, default=ROOT / "constraints/weymouth_shift.sdc")
    parser.add_argument("--region-func", type=Path, default=ROOT / "constraints/region_func.sdc")
    parser.add_argument("--region-shift", type=Path, default=ROOT / "constraints/region_shift.sdc")
    parser.add_argument("--region-budgets", type=Path, default=ROOT / "constraints/region_budgets.tcl")
    parser.add_argument("--top-signoff", type=Path, default=ROOT / "signoff/weymouth.toml")
    parser.add_argument("--region-signoff", type=Path, default=ROOT / "signoff/region.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/budgets.rst")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    try:
        rows, problems, region_periods = build(args)
        classes = {name for row in rows if row[0] == "region" for name in row[-1].strip("`").split(", ")}
        text = page(rows, derivation(args.region_budgets, classes), region_periods)
    except (BudgetError, OSError, KeyError, IndexError, ValueError, subprocess.TimeoutExpired,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("BUDGETS FAIL")
        return 1
    for problem in dict.fromkeys(problems):
        print(f"FAIL {problem}")
    if problems:
        count = len(set(problems))
        print(f"BUDGETS FAIL: {count} problem{'' if count == 1 else 's'}")
        return 1

    if args.check:
        if not args.out.is_file():
            print(f"FAIL {args.out} is missing: run make budgets")
            print("BUDGETS FAIL")
            return 1
        committed = args.out.read_text()
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       str(args.out), "generated", n=1))
            print(f"FAIL {args.out} differs from the constraints: run make budgets")
            print("BUDGETS FAIL")
            return 1
        print(f"BUDGETS PASS: {len(rows)} rows, {args.out} matches")
        return 0
    args.out.write_text(text)
    print(f"BUDGETS PASS: {len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
