#!/usr/bin/env python3
"""Byte-lane mask ECO equivalence"""

import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_match import CONSTANTS, Netlist, is_gate, is_macro, is_register, is_sequential, read_functions, truth_table


def fail(message):
    print(f"FAIL eco equivalence: {message}")
    print("eco_equiv: FAIL")
    sys.exit(1)


def main():
    start_path, patched_path, library_folder, plan_path, work = sys.argv[1:6]
    os.makedirs(work, exist_ok=True)
    functions = read_functions(library_folder)
    start = Netlist(start_path)
    patched = Netlist(patched_path)
    with open(plan_path) as text:
        plan = json.load(text)
    alias = plan["alias"]
    print(f"eco_equiv: start {len(start.cells)} cells, patched {len(patched.cells)} cells, "
          f"plan adds {len(plan['added'])} and moves {len(plan['reconnect'])} pins", flush=True)

    def outputs(master):
        if is_macro(master):
            return None
        if is_register(master):
            return {"QN", "Q"}
        if is_gate(master):
            return {"GCLK"}
        if master not in functions:
            fail(f"no function for {master}")
        return set(functions[master])

    def is_output(master, pin):
        names = outputs(master)
        return pin.endswith("_out") if names is None else pin in names

    # Apply the plan to the start netlist, resolving start signals as the layout does
    def start_net(source):
        kind = source[0]
        if kind == "const":
            return "1'b1" if source[1] == "1" else "1'b0"
        if kind == "new":
            return f"eco.{source[1]}.{source[2]}"
        if kind == "clock":
            return None
        if kind == "frozen":
            for candidate in source[1:]:
                if candidate[0] == "port":
                    return candidate[1]
                _, name, pin, bit = candidate
                if name in start.cells and pin in start.cells[name][1]:
                    return start.cells[name][1][pin][bit]
            fail(f"no start net for {source}")
        fail(f"unknown source {source}")

    cells = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
             for name, (master, pins) in start.cells.items()}
    for name, entry in plan["added"].items():
        pins = {}
        for pin, source in entry["pins"].items():
            net = start_net(source)
            if net is not None:
                pins[pin] = [net]
        # The layout gives every added cell but a flip-flop or clock gate the prefix eco_
        keep = is_register(entry["master"]) or is_gate(entry["master"])
        cells[name if keep else f"eco_{name}"] = (entry["master"], pins)
    for name, pin, bit, source in plan["reconnect"]:
        if name == "port":
            fail(f"output port {pin} changes its driver")
        cells[name][1][pin][bit] = start_net(source)

    # Every new flip-flop and clock gate must hang on the clock that the patched netlist gives it
    def clock_source(netlist_cells, drivers, name):
        net = netlist_cells[name][1].get("CLK", [None])[0]
        return drivers.get(net, ("clk",))[0]

    patched_drivers = {}
    for name, (master, pins) in patched.cells.items():
        for pin, nets in pins.items():
            if is_output(master, pin):
                for net in nets:
                    patched_drivers[net] = (name,)
    for name, entry in plan["added"].items():
        if is_register(entry["master"]) or is_gate(entry["master"]):
            planned = entry["pins"].get("CLK", ["clock", "clk"])
            expected = clock_source(patched.cells, patched_drivers, name)
            while expected in patched.cells and patched.cells[expected][0].startswith(("BUF", "HB")):
                expected = patched_drivers.get(patched.cells[expected][1]["A"][0], ("clk",))[0]
            if planned[0] != "clock" or planned[1] != expected:
                fail(f"{name} is clocked from {planned} in the plan and from {expected} in the patched netlist")
    print("eco_equiv: every added flip-flop and clock gate has the patched netlist's clock", flush=True)

    # Write one side as a network cut at its state elements and ports
    def write_side(tag, netlist_cells, ports, rename):
        driver = {}
        for name, (master, pins) in netlist_cells.items():
            for pin, nets in pins.items():
                if is_output(master, pin):
                    for bit, net in enumerate(nets):
                        driver[net] = (name, pin, bit)

        def signal(net):
            if net in CONSTANTS:
                return f"const{CONSTANTS[net]}"
            if net in driver:
                name, pin, bit = driver[net]
                if is_sequential(netlist_cells[name][0]):
                    return f"q.{rename.get(name, name)}.{pin}.{bit}"
                return f"n.{net}"
            return f"p.{net}"

        lines, checked, used = [], {}, set()
        for name, (master, pins) in netlist_cells.items():
            if is_sequential(master):
                for pin, nets in pins.items():
                    if not is_output(master, pin) and pin not in ("CLK", "clk"):
                        for bit, net in enumerate(nets):
                            checked[f"d.{rename.get(name, name)}.{pin}.{bit}"] = signal(net)
                continue
            inputs = [pin for pin in pins if not is_output(master, pin)]
            for pin, nets in pins.items():
                if is_output(master, pin):
                    ins = [signal(pins[p][0]) for p in inputs]
                    used.update(ins)
                    lines.append(".names " + " ".join(ins + [signal(nets[0])]))
                    lines.extend(f"{row} 1" if row else "1" for row in truth_table(functions[master][pin], inputs))
        for port, direction in ports.items():
            if direction == "output":
                checked[f"o.{port}"] = signal(port)
        used.update(checked.values())
        return lines, checked, {code for code in used if code.startswith(("q.", "p."))}

    eco_lines, eco_checked, eco_inputs = write_side("eco", cells, start.ports, {})
    patched_lines, patched_checked, patched_inputs = write_side("patched", patched.cells, patched.ports, alias)
    # Prove the pins that the plan moves or adds. Every other pin keeps a start signal that
    # the cone match's SAT sweep proved equal to the patched one.
    changed = {f"d.{name}.{pin}.{bit}" for name, pin, bit, _ in plan["reconnect"]}
    for name, entry in plan["added"].items():
        if is_sequential(entry["master"]):
            changed.update(f"d.{name}.{pin}.0" for pin in entry["pins"]
                           if pin not in ("CLK", "GCLK", "QN", "Q"))
    compared = sorted(changed & set(eco_checked) & set(patched_checked))
    missing = sorted(changed - set(compared))
    if missing:
        fail(f"{len(missing)} changed pins are missing from one side, for example {missing[:3]}")
    only_eco = sorted(set(eco_checked) - set(patched_checked))
    only_patched = sorted(set(patched_checked) - set(eco_checked))
    inputs = sorted(eco_inputs | patched_inputs)
    print(f"eco_equiv: {len(compared)} moved or added state inputs compared on {len(inputs)} cut points", flush=True)
    if only_patched:
        fail(f"{len(only_patched)} inputs of the patched netlist have no counterpart, for example {only_patched[:3]}")
    with open(os.path.join(work, "start_only.txt"), "w") as listing:
        listing.write("\n".join(only_eco) + "\n")
    print(f"eco_equiv: {len(only_eco)} inputs of start registers that the patched netlist merged away, "
          f"listed in start_only.txt", flush=True)

    for tag, lines, checked in (("eco", eco_lines, eco_checked), ("patched", patched_lines, patched_checked)):
        with open(os.path.join(work, f"{tag}.blif"), "w") as out:
            out.write(f".model {tag}\n.inputs {' '.join(inputs)}\n")
            out.write(".outputs " + " ".join(f"x.{key}" for key in compared) + "\n")
            out.write(".names const0\n.names const1\n1\n")
            out.write("\n".join(lines) + "\n")
            for key in compared:
                out.write(f".names {checked[key]} x.{key}\n1 1\n")
            out.write(".end\n")

    # Prove every compared signal equal
    command = f"cec -n {work}/eco.blif {work}/patched.blif"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    with open(os.path.join(work, "cec.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "eco_equiv: no output from abc")
    if result.returncode != 0 or "Networks are equivalent" not in result.stdout:
        fail(f"abc cec did not prove the networks equal, see {work}/cec.log")
    print(f"eco_equiv: PASS, {len(compared)} moved or added register and clock gate inputs proved equal")


if __name__ == "__main__":
    main()
