#!/usr/bin/env python3
# Cells and flip-flops per unit
"""Read the statistics of a hierarchical synthesis (Yosys `stat`, as the flow
writes it to synth_stat.txt) and print the logic cells, flip-flops, clock gates
and area of each unit of the block as a reStructuredText table."""

import re
import sys
from collections import defaultdict

MACRO_CELLS = ("fakeram_", "fakeregfile_")
FLOP_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
GATE_CELLS = ("ICG",)

UNIT_NAMES = {
    "g_stream": "Traffic streams (4)",
    "u_arbiter": "Arbiter",
    "u_tracker": "ID tracker",
    "u_response": "Response unit",
    "u_check": "Check unit",
    "g_slice": "Check slices (4)",
    "u_error_log": "Error log",
    "u_control": "Control unit",
    "u_reset_sync": "Reset synchronizer",
    "": "Top-level glue",
}


def unit_of(module):
    """Return the top-level instance that a module block belongs to."""
    if "$portofino_pex." not in module:
        return ""
    path = module.split("$portofino_pex.", 1)[1]
    return re.sub(r"\[\d+\]$", "", path.split(".")[0])


def read_blocks(path):
    """Yield (module, {cell type: (count, area)}) for every module block."""
    module = None
    cells = {}
    header = re.compile(r"^=== (.+) ===$")
    line_re = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
    with open(path) as stat:
        for line in stat:
            found = header.match(line.strip())
            if found:
                if module is not None and module != "design hierarchy":
                    yield module, cells
                module = found.group(1)
                cells = {}
                continue
            if module is None or module == "design hierarchy":
                continue
            parts = line_re.match(line.rstrip())
            if not parts:
                continue
            count, area, name = parts.groups()
            if name in ("cells", "submodules", "wires", "bits") or "$" in name:
                continue
            area_value = 0.0 if area == "-" else float(area)
            cells[name] = (int(count), area_value)
    if module is not None and module != "design hierarchy":
        yield module, cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_size.py synth_stat.txt")
    totals = defaultdict(lambda: defaultdict(float))
    blocks = 0
    for module, cells in read_blocks(sys.argv[1]):
        blocks += 1
        unit = unit_of(module)
        if unit not in UNIT_NAMES:
            sys.exit(f"unit_size: no unit name for module {module}")
        for name, (count, area) in cells.items():
            if name.startswith(MACRO_CELLS):
                totals[unit]["macros"] += count
                continue
            totals[unit]["cells"] += count
            totals[unit]["area"] += area
            if name.startswith(FLOP_CELLS):
                totals[unit]["flops"] += count
            if name.startswith(GATE_CELLS):
                totals[unit]["gates"] += count
    if blocks == 0 or "" not in totals:
        sys.exit("unit_size: no module statistics found in " + sys.argv[1])

    grand = sum(t["cells"] for t in totals.values())
    rows = [("Unit", "Logic cells", "Share", "Flip-flops", "Clock gates",
             "Cell area (um2)", "Macros")]
    for unit, title in UNIT_NAMES.items():
        t = totals.get(unit)
        if t is None:
            sys.exit(f"unit_size: unit {title} is missing from the statistics")
        rows.append((title, f"{int(t['cells']):,}",
                     f"{100.0 * t['cells'] / grand:.1f}%",
                     f"{int(t['flops']):,}", f"{int(t['gates'])}",
                     f"{t['area']:,.0f}", f"{int(t['macros'])}"))
    rows.append(("Total", f"{int(grand):,}", "100.0%",
                 f"{int(sum(t['flops'] for t in totals.values())):,}",
                 f"{int(sum(t['gates'] for t in totals.values()))}",
                 f"{sum(t['area'] for t in totals.values()):,.0f}",
                 f"{int(sum(t['macros'] for t in totals.values()))}"))

    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
        if index == 0 or index == len(rows) - 2:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
