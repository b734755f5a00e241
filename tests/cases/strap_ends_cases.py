#!/usr/bin/env python3
"""Small top layouts for the strap-end source list, one good and several with a single fault."""

import sys
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
"""

GOOD_VDD = [
    "      + ROUTED met4 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_1740_1600_1_1_1600_1600",
    "      NEW met5 1600 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )",
    "      NEW met5 1600 + SHAPE STRIPE ( 2760 60000 ) ( 197240 60000 )",
    "      NEW met4 1600 + SHAPE STRIPE ( 50000 2000 ) ( 50000 98000 )",
    "      NEW met1 480 + SHAPE FOLLOWPIN ( 2760 5440 ) ( 197240 5440 )",
]

GOOD_VSS = [
    "      + ROUTED met5 1600 + SHAPE STRIPE ( 0 40000 ) ( 200000 40000 )",
    "      NEW met5 1600 + SHAPE STRIPE ( 0 80000 ) ( 200000 * 500 )",
    "      NEW met4 1600 + SHAPE STRIPE ( 100000 2000 ) ( 100000 98000 )",
]


def write_def(path, vdd, vss, end=True, header=HEADER):
    lines = [header.rstrip("\n"), "SPECIALNETS 2 ;",
             "    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER"]
    lines += vdd
    lines[-1] += " ;"
    lines.append("    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND")
    lines += vss
    lines[-1] += " ;"
    if end:
        lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # The good layout gives one VSS strap as '*' and an extension, which DEF allows.
    write_def(out / "good.def", GOOD_VDD, GOOD_VSS)

    # straps moved, cut short or added
    moved = [line.replace("60000", "62720") for line in GOOD_VDD]
    write_def(out / "moved.def", moved, GOOD_VSS)
    short = [line.replace("( 197240 60000 )", "( 150000 60000 )") for line in GOOD_VDD]
    write_def(out / "short.def", short, GOOD_VSS)
    extra = GOOD_VSS + ["      NEW met5 1600 + SHAPE STRIPE ( 0 95000 ) ( 200000 95000 )"]
    write_def(out / "extra.def", GOOD_VDD, extra)

    # layouts that can't be read
    write_def(out / "truncated.def", GOOD_VDD, GOOD_VSS, end=False)
    jog = GOOD_VDD[:1] + ["      NEW met5 1600 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 ) ( 100000 30000 )"] + GOOD_VDD[2:]
    write_def(out / "jog.def", jog, GOOD_VSS)
    rect = GOOD_VDD + ["      + RECT met5 ( 0 0 ) ( 1600 1600 )"]
    write_def(out / "rect.def", rect, GOOD_VSS)
    no_straps = [line for line in GOOD_VSS if "met5" not in line]
    no_straps[0] = no_straps[0].replace("NEW", "+ ROUTED")
    write_def(out / "no_straps.def", GOOD_VDD, no_straps)
    write_def(out / "no_die.def", GOOD_VDD, GOOD_VSS, header=HEADER.replace("DIEAREA", "DIEAREAX"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
