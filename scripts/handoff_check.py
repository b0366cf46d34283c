#!/usr/bin/env python3
# Hand-off view check

import os
import re
import sys
import tkinter

DESIGN = "portofino_pex"
CLOCK = "clk"
SCAN_ENABLE = "scan_en"
LOAD_FF = 4.0
SDC_COMMANDS = (
    "current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock "
    "set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay "
    "set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_load "
    "set_driving_cell set_input_transition set_timing_derate set_max_transition "
    "set_max_capacitance set_max_fanout set_disable_timing set_units set_logic_zero set_logic_one"
).split()
SDC_OBJECTS = "get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins".split()

failures = []


def check(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read(path):
    with open(path) as stream:
        return stream.read()


# Boundary DEF: outline, pins, supply ports and reserved tracks
def read_boundary(path):
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins = {}
    for block in re.findall(r"^- (.*?)^  ;", text.split("PINS", 1)[1], re.M | re.S):
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block).group(1)
        layers = re.findall(r"\+ LAYER (\w+)", block)
        pins[name] = (use, layers)
    reserved = [(int(a) / units, int(b) / units)
                for a, b in re.findall(r"- LAYER M7 \+ PUSHDOWN RECT \( (\S+) \S+ \) \( (\S+) \S+ \)", text)]
    return die, pins, sorted(reserved)


# LEF abstract: size, pins and the M7 obstructions
def check_lef(path, die, pins, reserved):
    text = read(path)
    size = re.search(rf"MACRO {DESIGN}.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    width, height = float(size.group(1)), float(size.group(2))
    check(abs(width - die[2]) < 1e-3 and abs(height - die[3]) < 1e-3, "lef size",
          f"{width:g} x {height:g} um, boundary DEF {die[2]:g} x {die[3]:g} um")
    lef_pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S))
    missing = sorted(set(pins) - set(lef_pins))
    check(not missing and len(lef_pins) == len(pins), "lef pins",
          f"{len(lef_pins)} pins, boundary DEF {len(pins)}"
          + (f", missing {' '.join(missing[:5])}" if missing else ""))
    for name, (use, layers) in pins.items():
        if use not in ("POWER", "GROUND"):
            continue
        body = lef_pins.get(name, "")
        rects = len(re.findall(r"^\s*RECT\b", body, re.M))
        ok = f"USE {use}" in body and set(re.findall(r"LAYER (\w+)", body)) == {"M9"} and rects == len(layers)
        check(ok, f"lef supply {name}", f"{rects} shapes on M9, use {use}; boundary DEF {len(layers)} on {' '.join(sorted(set(layers)))}")
    obstructions = text.split("\n  OBS\n", 1)[1] if "\n  OBS\n" in text else ""
    layer = re.search(r"LAYER M7 ;\n(.*?)(?=\n    LAYER|\n  END)", obstructions, re.S)
    boxes = [tuple(map(float, b)) for b in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer.group(1))] if layer else []
    check(bool(boxes), "lef M7 obstructions", f"{len(boxes)} rectangles on M7")
    spacing = 0.032
    blocked = 0
    for low, high in reserved:
        for x_min, _, x_max, _ in boxes:
            if x_min < high + spacing - 1e-6 and x_max > low - spacing + 1e-6:
                blocked += 1
                break
    check(reserved and not blocked, "lef reserved tracks",
          f"{len(reserved) - blocked} of {len(reserved)} reserved M7 tracks of the boundary DEF open, "
          f"with {spacing * 1000:.0f} nm to each side")


# Liberty model: pins, arcs, setup and clock-to-output at the port load
def interpolate(index, values, at):
    for i in range(len(index) - 1):
        if index[i] <= at <= index[i + 1] or i == len(index) - 2:
            share = (at - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])


def read_liberty(path):
    text = read(path)
    pins = {}
    for _, name, body in re.findall(r'\n( +)pin\("([^"]+)"\) \{(.*?)\n\1\}', text, re.S):
        arcs = {}
        for _, timing in re.findall(r"\n( +)timing\(\) \{(.*?)\n\1\}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            if kind in ("setup_rising", "hold_rising"):
                value = max(float(v) for v in re.findall(r'_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', timing))
            elif kind == "rising_edge":
                tables = re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', timing)
                value = max(interpolate([float(v) for v in i.split(",")], [float(v) for v in t.split(",")], LOAD_FF)
                            for i, t in tables)
            elif kind.endswith("clock_tree_path"):
                value = float(re.search(r'cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)', timing).group(1))
            else:
                value = None
            arcs[kind] = value
        pins[name] = arcs
    pg_pins = re.findall(r'pg_pin\("([^"]+)"\)', text)
    return pins, pg_pins


def check_liberty(paths, pins):
    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}
    models = {}
    for corner, path in paths.items():
        lib_pins, pg_pins = read_liberty(path)
        models[corner] = lib_pins
        check(set(lib_pins) == signals and set(pg_pins) == supplies, f"liberty {corner} pins",
              f"{len(lib_pins)} pins and {len(pg_pins)} pg_pins, boundary DEF {len(signals)} and {len(supplies)}")
        counts = {}
        for arcs in lib_pins.values():
            for kind in arcs:
                counts[kind] = counts.get(kind, 0) + 1
        check(counts.get("setup_rising", 0) and counts.get("rising_edge", 0), f"liberty {corner} arcs",
              ", ".join(f"{counts[k]} {k}" for k in sorted(counts)))
        inputs = [n for n in signals if n.startswith("phy_") and n in lib_pins and not lib_pins[n].get("rising_edge")
                  and "clock_tree_path" not in " ".join(lib_pins[n])]
        outputs = [n for n in signals if n.startswith("phy_") and "rising_edge" in lib_pins.get(n, {})]
        unchecked = [n for n in signals if n.startswith("phy_") and n not in outputs
                     and not {"setup_rising", "hold_rising"} <= set(lib_pins.get(n, {}))]
        check(not unchecked, f"liberty {corner} phy_ ports",
              f"{len(outputs)} outputs with clock-to-output, {len(inputs) - len(unchecked)} inputs with setup and hold"
              + (f", none on {' '.join(sorted(unchecked)[:5])}" if unchecked else ""))
        scan_enable = lib_pins.get(SCAN_ENABLE, {})
        check("setup_rising" in scan_enable and "hold_rising" in scan_enable, f"liberty {corner} {SCAN_ENABLE}",
              f"setup {scan_enable['setup_rising']:.1f} ps, hold {scan_enable['hold_rising']:.1f} ps"
              if "setup_rising" in scan_enable and "hold_rising" in scan_enable else
              f"no setup or no hold arc ({', '.join(sorted(scan_enable)) or 'no arcs'})")
        tree = lib_pins.get(CLOCK, {})
        print(f"INFO liberty {corner}: clock insertion, rising edge, {tree.get('min_clock_tree_path', 0):.1f} to "
              f"{tree.get('max_clock_tree_path', 0):.1f} ps; phy_rd_data[0] setup "
              f"{lib_pins['phy_rd_data[0]'].get('setup_rising', float('nan')):.1f} ps, hold "
              f"{lib_pins['phy_rd_data[0]'].get('hold_rising', float('nan')):.1f} ps; phy_cmd_valid clock-to-output "
              f"{lib_pins['phy_cmd_valid'].get('rising_edge', float('nan')):.1f} ps at {LOAD_FF:g} fF")
        worst = max(outputs, key=lambda n: lib_pins[n]["rising_edge"])
        print(f"INFO liberty {corner}: latest phy_ output {worst} at {lib_pins[worst]['rising_edge']:.1f} ps, "
              f"largest phy_ setup {max(lib_pins[n].get('setup_rising', -1e9) for n in inputs):.1f} ps")
    slow, fast = models["slow"], models["fast"]
    outputs = [n for n in slow if n.startswith("phy_") and "rising_edge" in slow[n]]
    later = [n for n in outputs if fast.get(n, {}).get("rising_edge", 1e9) >= slow[n]["rising_edge"]]
    check(not later, "liberty corners",
          f"fast clock-to-output below slow on {len(outputs) - len(later)} of {len(outputs)} phy_ outputs"
          + (f", not on {' '.join(sorted(later)[:5])}" if later else ""))


# SDC: only constraint commands on literal values
def check_sdc(path, mode):
    tcl = tkinter.Tcl()
    tcl.eval("interp create -safe sdc")
    for command in tcl.eval("sdc eval {info commands}").split():
        if command != "list":
            tcl.eval(f"interp hide sdc {command}")
    tcl.eval("proc record {name args} { dict incr ::counts $name; return $name }")
    tcl.eval("set counts {}")
    for command in SDC_COMMANDS + SDC_OBJECTS:
        tcl.eval(f"interp alias sdc {command} {{}} record {command}")
    try:
        tcl.eval(f"interp invokehidden sdc source {{{path}}}")
    except tkinter.TclError as error:
        check(False, f"sdc {mode}", f"unresolved or unknown in {os.path.basename(path)}: {error}")
        return
    counts = dict(zip(*[iter(tcl.eval("set counts").split())] * 2))
    check("create_clock" in counts, f"sdc {mode}",
          f"{sum(int(v) for k, v in counts.items() if k not in SDC_OBJECTS)} commands, literal values only "
          f"({', '.join(f'{v} {k}' for k, v in sorted(counts.items()) if k not in SDC_OBJECTS)})")


# Shift constraints time scan_en at its budget
def check_scan_enable(path):
    lines = [line for line in read(path).splitlines() if re.search(rf"\b{SCAN_ENABLE}\b", line)]
    held = [line for line in lines if line.startswith("set_case_analysis")]
    delays = [line for line in lines if line.startswith("set_input_delay")]
    bounds = {bound for line in delays for bound in ("-min", "-max") if bound in line.split()}
    if held:
        check(False, f"sdc shift {SCAN_ENABLE}", f"held by {held[0]}")
    else:
        check(bounds == {"-min", "-max"}, f"sdc shift {SCAN_ENABLE}",
              f"{len(delays)} input delays, bounds {' '.join(sorted(bounds)) or 'none'}")


def main():
    folder = sys.argv[1]
    views = {
        "gds": f"{DESIGN}.gds", "lef": f"{DESIGN}.lef", "boundary": f"{DESIGN}_boundary.def",
        "netlist": f"{DESIGN}.v", "spef": f"{DESIGN}.spef", "slow": f"{DESIGN}_slow.lib",
        "fast": f"{DESIGN}_fast.lib", "func": f"{DESIGN}_func.sdc", "shift": f"{DESIGN}_shift.sdc",
    }
    paths = {key: os.path.join(folder, name) for key, name in views.items()}
    missing = [name for key, name in views.items() if not os.path.isfile(paths[key])]
    check(not missing, "views", f"{len(views) - len(missing)} of {len(views)} in {folder}"
          + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        print("HANDOFF CHECK FAILED")
        return 1

    die, pins, reserved = read_boundary(paths["boundary"])
    supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    print(f"INFO boundary: {die[2]:g} x {die[3]:g} um, {len(pins)} pins ({len(supplies)} supply), "
          f"{len(reserved)} reserved M7 tracks")
    check_lef(paths["lef"], die, pins, reserved)
    check_liberty({"slow": paths["slow"], "fast": paths["fast"]}, pins)
    for mode in ("func", "shift"):
        check_sdc(paths[mode], mode)
    check_scan_enable(paths["shift"])

    # Netlist and parasitics name the design
    netlist = read(paths["netlist"])
    header = re.search(rf"^module {DESIGN}\b.*?^endmodule", netlist, re.M | re.S)
    bits = 0
    for low, high in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;", header.group(0) if header else "", re.M):
        bits += abs(int(low) - int(high)) + 1 if low else 1
    signals = len(pins) - len(supplies)
    check(header and bits == signals, "netlist", f"module {DESIGN} with {bits} port bits, boundary DEF {signals} signal pins")
    with open(paths["spef"]) as stream:
        spef_head = stream.read(4096)
    check(f'*DESIGN "{DESIGN}"' in spef_head, "spef", f"*DESIGN {DESIGN}" if f'*DESIGN "{DESIGN}"' in spef_head else "no *DESIGN line for the design")

    # GDS top cell and outline
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(paths["gds"])
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.cell(DESIGN).dbbox() if layout.cell(DESIGN) else None
        check(tops == [DESIGN] and box is not None and box.width() <= die[2] + 1e-3 and box.height() <= die[3] + 1e-3,
              "gds", f"top cells {' '.join(tops) or 'none'}"
              + (f", shapes within {box.width():g} x {box.height():g} um" if box else ""))
    except ImportError:
        check(False, "gds", "the klayout module is missing, so the GDS was not read")

    print("Written:")
    for key, name in views.items():
        print(f"  {name:32s} {os.path.getsize(paths[key]) / 1e6:9.2f} MB")
    extra = os.path.join(folder, f"{DESIGN}_fast.spef")
    if os.path.isfile(extra):
        print(f"  {os.path.basename(extra):32s} {os.path.getsize(extra) / 1e6:9.2f} MB")
    print("HANDOFF CHECK FAILED" if failures else "HANDOFF CHECK PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
