#!/usr/bin/env python3
"""Copies the L1 readout with the reset of l1_valid taken out of its output register."""

import sys

RESET_BRANCH = "if (!rst_n) begin\n      l1_valid <= 1'b0;\n"

source, target = sys.argv[1:3]
text = open(source).read()
if text.count(RESET_BRANCH) != 1:
    sys.exit(f"{source}: the reset of l1_valid is not where this case expects it")
open(target, "w").write(text.replace(RESET_BRANCH, "if (!rst_n) begin\n"))
