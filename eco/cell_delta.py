#!/usr/bin/env python3
"""Cells and flip-flops that the byte-lane mask ECO adds to the synthesized netlist."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count_cells(path):
    """Count the instances of each cell in a flat netlist."""
    cells = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("fake"):
        return "macros"
    return "logic"


frozen_path, eco_path = sys.argv[1:3]
frozen = count_cells(frozen_path)
eco = count_cells(eco_path)
if not frozen or not eco:
    sys.exit("eco: a netlist has no cell instances")

# Sum each kind of cell in both netlists
print(f"{'kind':<12} {'frozen':>8} {'eco':>8} {'added':>8}")
for name in ["flip-flops", "clock gates", "logic", "buffers", "macros"]:
    before = sum(n for cell, n in frozen.items() if kind(cell) == name)
    after = sum(n for cell, n in eco.items() if kind(cell) == name)
    print(f"{name:<12} {before:>8} {after:>8} {after - before:>+8}")
print(f"{'all':<12} {sum(frozen.values()):>8} {sum(eco.values()):>8} {sum(eco.values()) - sum(frozen.values()):>+8}")

# List the cells whose counts moved
print()
for cell in sorted(set(frozen) | set(eco)):
    if frozen[cell] != eco[cell]:
        print(f"{cell:<28} {frozen[cell]:>8} {eco[cell]:>8} {eco[cell] - frozen[cell]:>+8}")
