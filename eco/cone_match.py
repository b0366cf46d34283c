#!/usr/bin/env python3
"""Byte-lane mask ECO cone match"""

import collections
import glob
import gzip
import itertools
import json
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*=\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*|1'[bh][01])\s*;")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def split_concat(text):
    """Bits of a connection, least significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in reversed(text[1:-1].split(","))]
    return [net_name(text)]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith("fake")


def is_gate(master):
    return master.startswith("ICG")


def is_sequential(master):
    return is_register(master) or is_macro(master) or is_gate(master)


# Read the function of every output of every standard cell
def read_functions(folder):
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        sys.exit(f"cone_match: no cell functions in {folder}")
    return functions


def truth_table(expression, inputs):
    """On-set rows of a Liberty function over the given inputs."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    rows = []
    for values in itertools.product([0, 1], repeat=len(inputs)):
        if eval(python, {}, dict(zip(inputs, values))) & 1:
            rows.append("".join(str(v) for v in values))
    return rows


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.assigns = {}
        cell = None
        with open(path) as netlist:
            for line in netlist:
                line = line.rstrip("\n")
                if cell is None:
                    match = PORT.match(line)
                    if match:
                        direction, high, low, name = match.groups()
                        if high is None:
                            self.ports[name] = direction
                        else:
                            for bit in range(int(low), int(high) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                        continue
                    match = ASSIGN.match(line)
                    if match:
                        self.assigns[net_name(match.group(1))] = net_name(match.group(2))
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in KEYWORDS:
                        cell = [match.group(1), net_name(match.group(2)), {}]
                    continue
                match = PIN.match(line)
                if match:
                    cell[2][match.group(1)] = split_concat(match.group(2))
                elif line.strip() == ");":
                    self.cells[cell[1]] = (cell[0], cell[2])
                    cell = None
        if not self.cells:
            sys.exit(f"cone_match: no cells in {path}")

    def mark_drivers(self, outputs):
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if pin in outputs(master):
                    for bit, net in enumerate(nets):
                        self.driver[net] = (name, pin, bit)


def main():
    frozen_path, eco_path, library_folder, work = sys.argv[1:5]
    rectify_path = sys.argv[5] if len(sys.argv) > 5 else None
    os.makedirs(work, exist_ok=True)
    functions = read_functions(library_folder)
    frozen = Netlist(frozen_path)
    eco = Netlist(eco_path)

    # Outputs of each master: Liberty's for cells, *_out for macros, QN and GCLK for state
    def outputs(master):
        if is_macro(master):
            return OutputPins(lambda pin: pin.endswith("_out"))
        if is_register(master):
            return {"QN", "Q"}
        if is_gate(master):
            return {"GCLK"}
        if master not in functions:
            sys.exit(f"cone_match: no function for {master}")
        return set(functions[master])

    class OutputPins:
        def __init__(self, test):
            self.test = test

        def __contains__(self, pin):
            return self.test(pin)

    frozen.mark_drivers(outputs)
    eco.mark_drivers(outputs)
    print(f"cone_match: frozen {len(frozen.cells)} cells, eco {len(eco.cells)} cells", flush=True)

    # Signals of both netlists in one network, with the state outputs and inputs as cut points.
    # A register of the eco netlist in alias stands for the frozen register it equals.
    def sweep(alias, tag):
        signal_index = {}

        def signal(key):
            if key not in signal_index:
                signal_index[key] = f"s{len(signal_index)}"
            return signal_index[key]

        def net_signal(side, netlist, net):
            if net in CONSTANTS:
                return signal(("const", CONSTANTS[net]))
            if net in netlist.driver:
                name, pin, bit = netlist.driver[net]
                if is_sequential(netlist.cells[name][0]):
                    if side == "n":
                        name = alias.get(name, name)
                    return signal(("cut", name, pin, bit))
                return signal((side, net))
            return signal(("cut", "port", net, 0))

        lines = []
        observed = []
        for side, netlist in (("f", frozen), ("n", eco)):
            for name, (master, pins) in netlist.cells.items():
                if is_sequential(master):
                    continue
                inputs = [pin for pin in pins if pin not in outputs(master)]
                for pin in outputs(master):
                    if pin not in pins:
                        continue
                    out = pins[pin][0]
                    lines.append(".names " + " ".join(net_signal(side, netlist, pins[p][0]) for p in inputs)
                                 + " " + net_signal(side, netlist, out))
                    lines.extend(f"{row} 1" if row else "1" for row in truth_table(functions[master][pin], inputs))
                    observed.append(net_signal(side, netlist, out))
        cut_inputs = [code for key, code in signal_index.items() if key[0] == "cut"]
        constants = [(code, key[1]) for key, code in signal_index.items() if key[0] == "const"]
        blif = os.path.join(work, f"cones_{tag}.blif")
        with open(blif + ".new", "w") as out:
            out.write(".model cones\n.inputs " + " ".join(cut_inputs) + "\n")
            out.write(".outputs " + " ".join(f"o_{code}" for code in observed + cut_inputs) + "\n")
            for code, value in constants:
                out.write(f".names {code}\n" + ("1\n" if value == "1" else ""))
            out.write("\n".join(lines) + "\n")
            for code in observed + cut_inputs:
                out.write(f".names {code} o_{code}\n1 1\n")
            out.write(".end\n")
        swept = os.path.join(work, f"cones_{tag}_swept.blif")
        same = os.path.exists(swept) and os.path.exists(blif) and open(blif).read() == open(blif + ".new").read()
        os.replace(blif + ".new", blif)
        print(f"cone_match: {len(observed)} gate outputs and {len(cut_inputs)} cut points in {blif}", flush=True)

        # Merge equal signals by SAT sweeping; a merge that is not proved leaves two signals apart
        if same:
            print(f"cone_match: {swept} is up to date")
        else:
            if os.path.exists(swept):
                os.remove(swept)
            result = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; fraig -C 5000; write_blif {swept}"],
                                    capture_output=True, text=True)
            print(result.stdout[-600:], flush=True)
            if result.returncode != 0 or not os.path.exists(swept):
                sys.exit("cone_match: abc failed\n" + result.stderr[-2000:])

        # Each output's driver and polarity after the sweep
        node_of = {}
        with open(swept) as text:
            content = text.read().replace("\\\n", " ")
        for block in content.split(".names ")[1:]:
            head, *rows = block.strip().split("\n")
            names = head.split()
            target = names[-1]
            if not target.startswith("o_"):
                continue
            rows = [row.strip() for row in rows if row.strip() and not row.startswith(".")]
            if len(names) == 1:
                node_of[target[2:]] = ("const", "1" if rows == ["1"] else "0")
            elif len(names) == 2 and rows in (["1 1"], ["0 0"]):
                node_of[target[2:]] = (names[0], True)
            elif len(names) == 2 and rows in (["0 1"], ["1 0"]):
                node_of[target[2:]] = (names[0], False)
            else:
                node_of[target[2:]] = (target, True)

        # Follow an output named after another output to the node itself
        def settle(code, depth=0):
            where, polarity = node_of[code]
            if where != "const" and where.startswith("o_") and where[2:] != code and depth < 50:
                inner, inner_polarity = settle(where[2:], depth + 1)
                return (inner, inner_polarity == polarity)
            return (where, polarity)

        node_of = {code: settle(code) for code in node_of}
        if len(node_of) != len(observed) + len(cut_inputs):
            sys.exit(f"cone_match: {len(node_of)} outputs read back of {len(observed) + len(cut_inputs)}")

        def node(side, netlist, net):
            value = node_of.get(net_signal(side, netlist, net))
            if value is None:
                value = ("const", "1" if CONSTANTS.get(net) == "1" else "0")
            if value[0] == "const":
                return (("const", "0"), value[1] == "1")
            return value

        return node

    # Pair each register that only the eco netlist has with an equal one that only the frozen
    # netlist has, since synthesis keeps a different one of a set of merged registers
    def state_key(side, netlist, name, node):
        master, pins = netlist.cells[name]
        clock = pins.get("CLK", [""])[0]
        clock_source = netlist.driver.get(clock, ("clk",))[0]
        return (function_of(master), clock_source,
                tuple(node(side, netlist, nets[0]) for pin, nets in sorted(pins.items())
                      if pin not in outputs(master) and pin != "CLK"))

    def function_of(master):
        return re.sub(r"x\d+.*$", "", master)

    alias = {}
    for round_number in range(1, 5):
        node = sweep(alias, f"round{round_number}")
        frozen_only = {}
        for name, (master, _) in frozen.cells.items():
            if is_register(master) and name not in eco.cells:
                frozen_only.setdefault(state_key("f", frozen, name, node), []).append(name)
        paired = {}
        for name, (master, _) in eco.cells.items():
            if is_register(master) and name not in frozen.cells and name not in alias:
                match = frozen_only.get(state_key("n", eco, name, node))
                if match and len(match) == 1:
                    paired[name] = match[0]
        print(f"cone_match: round {round_number}, {len(paired)} more registers paired by function", flush=True)
        if not paired:
            break
        alias.update(paired)
    for name, frozen_name in sorted(alias.items()):
        print(f"  register {name} stands for {frozen_name}")

    # SAT sweeping cannot join parity trees that are summed in another order. Name the
    # output of an XOR or XNOR cell by the set of swept signals it sums instead.
    xor_masters = {}
    for master, pins in functions.items():
        if len(pins) != 1:
            continue
        expression = next(iter(pins.values()))
        names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
        if len(names) == 2:
            rows = truth_table(expression, names)
            if rows == ["01", "10"]:
                xor_masters[master] = False
            elif rows == ["00", "11"]:
                xor_masters[master] = True
    swept_node = node
    parity_memo = {}

    def parity(side, netlist, net):
        key = (side, net)
        if key not in parity_memo:
            driver = netlist.driver.get(net)
            master = netlist.cells[driver[0]][0] if driver else None
            if master in xor_masters:
                leaves, constant = set(), xor_masters[master]
                for pin, nets in netlist.cells[driver[0]][1].items():
                    if pin not in outputs(master):
                        sub_leaves, sub_constant = parity(side, netlist, nets[0])
                        leaves ^= sub_leaves
                        constant ^= sub_constant
                parity_memo[key] = (frozenset(leaves), constant)
            elif master is not None and master.startswith(("BUF", "HB")):
                parity_memo[key] = parity(side, netlist, netlist.cells[driver[0]][1]["A"][0])
            else:
                where, polarity = swept_node(side, netlist, net)
                if where == ("const", "0"):
                    parity_memo[key] = (frozenset(), polarity)
                else:
                    parity_memo[key] = (frozenset([where]), not polarity)
        return parity_memo[key]

    def parity_node(side, netlist, net):
        leaves, constant = parity(side, netlist, net)
        roots = set()
        for leaf in leaves:
            root, polarity = find((leaf, True))
            roots ^= {root}
            constant ^= not polarity
        if len(roots) > 1:
            return (("parity", frozenset(roots)), not constant)
        return swept_node(side, netlist, net)

    # Join equal signals by congruence: cells of one function whose inputs are equal have
    # equal outputs. A join also joins the two complements.
    parent = {}

    def find(literal):
        root = literal
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(literal, literal) != root:
            parent[literal], literal = root, parent[literal]
        return root

    def union(first, second):
        first, second = find(first), find(second)
        if first == second:
            return False
        parent[first] = second
        parent[find((first[0], not first[1]))] = find((second[0], not second[1]))
        return True

    gates = []
    for side, netlist in (("f", frozen), ("n", eco)):
        for name, (master, pins) in netlist.cells.items():
            if is_sequential(master) or master.startswith(("BUF", "HB")):
                continue
            inputs = sorted(pin for pin in pins if pin not in outputs(master))
            for pin in outputs(master):
                if pin in pins:
                    gates.append((side, netlist, functions[master][pin], [pins[p][0] for p in inputs], pins[pin][0]))
    for sweep_round in range(6):
        joined = 0
        for side, netlist, function_text, input_nets, out in gates:
            key = parity_node(side, netlist, out)
            if key[0][0] == "parity":
                joined += union(key, swept_node(side, netlist, out))
        by_function = {}
        for side, netlist, function_text, input_nets, out in gates:
            key = (function_text, tuple(find(swept_node(side, netlist, net)) for net in input_nets))
            previous = by_function.setdefault(key, find(swept_node(side, netlist, out)))
            joined += union(previous, find(swept_node(side, netlist, out)))
        print(f"cone_match: congruence round {sweep_round + 1}, {joined} joins", flush=True)
        if not joined:
            break

    def node(side, netlist, net):
        return find(swept_node(side, netlist, net))

    # Frozen signals by node, gates' outputs and cut points
    frozen_by_node = collections.defaultdict(list)
    for net, (name, pin, bit) in frozen.driver.items():
        master = frozen.cells[name][0]
        if is_register(master) or is_macro(master):
            frozen_by_node[node("f", frozen, net)].append(("cell", name, pin, bit))
        elif not is_gate(master) and not master.startswith(("BUF", "HB")):
            frozen_by_node[node("f", frozen, net)].append(("gate", name, pin, bit))
    for port, direction in frozen.ports.items():
        if direction == "input":
            frozen_by_node[node("f", frozen, port)].insert(0, ("port", port))

    # Walk each changed cone of the eco netlist back to signals that the frozen design has
    added = {}
    inverters = {}

    def source(net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net in eco.driver:
            name, pin, bit = eco.driver[net]
            master = eco.cells[name][0]
            if master.startswith(("BUF", "HB")):
                return source(eco.cells[name][1]["A"][0])
            if is_gate(master):
                if name not in frozen.cells:
                    add(name)
                return ("clock", name)
            if is_sequential(master) and name not in frozen.cells and name not in alias:
                add(name)
                return ("new", name, pin, bit)
        elif eco.ports.get(net) == "input" and net in ("clk",):
            return ("clock", "clk")
        elif eco.ports.get(net) == "input" and frozen.ports.get(net) == "input":
            # A port that reaches only state inputs (scan_en) never enters the sweep
            return ("frozen", ("port", net))
        where = node("n", eco, net)
        if where[0] == ("const", "0"):
            return ("const", "1" if where[1] else "0")
        if frozen_by_node.get(where):
            return ("frozen",) + tuple(frozen_by_node[where][:8])
        other = (where[0], not where[1])
        if frozen_by_node.get(other):
            inverter = inverters.setdefault(other, f"eco_inverter_{len(inverters)}")
            if inverter not in added:
                added[inverter] = {"master": "INVx1_ASAP7_75t_R",
                                   "pins": {"A": ("frozen",) + tuple(frozen_by_node[other][:8]),
                                            "Y": ("new", inverter, "Y", 0)}}
            return ("new", inverter, "Y", 0)
        if net not in eco.driver:
            sys.exit(f"cone_match: eco net {net} has no driver and no frozen equal")
        name, pin, bit = eco.driver[net]
        add(name)
        return ("new", name, pin, bit)

    def add(name):
        if name in added:
            return
        master, pins = eco.cells[name]
        entry = {"master": master, "pins": {}}
        added[name] = entry
        for pin, nets in pins.items():
            if pin in outputs(master):
                entry["pins"][pin] = ("new", name, pin, 0)
            elif is_macro(master):
                sys.exit(f"cone_match: new macro {name}")
            else:
                entry["pins"][pin] = source(nets[0])

    sys.setrecursionlimit(200000)
    rectified = read_rectify(rectify_path, functions, eco, frozen, source, added) if rectify_path else {}
    reconnect = []
    for name, (master, pins) in sorted(eco.cells.items()):
        if not is_sequential(master):
            continue
        if name not in frozen.cells and name not in alias:
            add(name)
            continue
        frozen_pins = frozen.cells[alias.get(name, name)][1]
        for pin, nets in pins.items():
            if pin in outputs(master) or pin in ("CLK", "clk"):
                continue
            for bit, net in enumerate(nets):
                before = frozen_pins[pin][bit]
                if node("n", eco, net) != node("f", frozen, before):
                    if (name, pin) in rectified:
                        reconnect.append((name, pin, bit, rectified.pop((name, pin))))
                    else:
                        reconnect.append((name, pin, bit, source(net)))
    if rectified:
        sys.exit(f"cone_match: {len(rectified)} rectified pins do not change, for example {next(iter(rectified))}")
    for port, direction in sorted(eco.ports.items()):
        if direction == "output" and node("n", eco, port) != node("f", frozen, port):
            reconnect.append(("port", port, 0, source(port)))

    kinds = collections.Counter()
    for name, entry in added.items():
        master = entry["master"]
        kinds["flip-flops" if is_register(master) else "clock gates" if is_gate(master)
              else "buffers" if master.startswith(("BUF", "HB")) else "logic"] += 1
    print(f"cone_match: {len(added)} cells to add ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(reconnect)} pins to reconnect")
    for changed in sorted({re.sub(r"\[\d+\]", "[]", item[0]) for item in reconnect}):
        count = sum(1 for item in reconnect if re.sub(r"\[\d+\]", "[]", item[0]) == changed)
        print(f"  reconnect {count:4d} x {changed}")

    # Write the plan as Tcl lists
    def tcl(value):
        if isinstance(value, (tuple, list)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    plan = os.path.join(work, "plan.tcl")
    with open(plan, "w") as out:
        out.write("# Generated by eco/cone_match.py\n")
        out.write("set eco_added {\n")
        for name, entry in sorted(added.items()):
            pins = " ".join(f"{{{pin}}} {tcl(value)}" for pin, value in sorted(entry["pins"].items()))
            out.write(f"  {{{name}}} {{{entry['master']}}} {{{pins}}}\n")
        out.write("}\nset eco_reconnect {\n")
        for name, pin, bit, value in reconnect:
            out.write(f"  {{{name}}} {{{pin}}} {bit} {tcl(value)}\n")
        out.write("}\n")
    print(f"cone_match: wrote {plan}")

    # The same plan as JSON, for the equivalence check
    with open(os.path.join(work, "plan.json"), "w") as out:
        json.dump({"added": {name: {"master": entry["master"], "pins": entry["pins"]}
                             for name, entry in sorted(added.items())},
                   "reconnect": reconnect, "alias": alias}, out, indent=0)


# Ports of the rectification module and the start or patched signals they stand for
def rectify_bindings():
    inputs, outputs = {}, {}
    for slice_index in range(4):
        for byte in range(16):
            register = f"g_slice[{slice_index}].u_slice.mismatch_mask[{byte}]$_SDFF_PP0_"
            inputs[f"compare_next[{16 * slice_index + byte}]"] = ("start", register, "D")
            outputs[f"compare_masked[{16 * slice_index + byte}]"] = (register, "D")
    for bit in range(64):
        register = f"u_control.response_value[{bit}]$_SDFFE_PP0P_"
        inputs[f"read_next[{bit}]"] = ("start", register, "D")
        outputs[f"read_masked[{bit}]"] = (register, "D")
    for bit in range(256):
        inputs[f"byte_mask_n[{bit}]"] = ("patched", f"u_control.byte_mask[{bit}]$_DFF_P_", "QN")
    for bit in range(4):
        inputs[f"compare_stream_n[{bit}]"] = ("patched", f"u_check.compare_stream[{bit}]$_DFF_P_", "QN")
    for bit in range(16):
        inputs[f"address_n[{bit}]"] = ("patched", f"u_control.address[{bit}]$_SDFFE_PP0P_", "QN")
    inputs["decode_n"] = ("patched", "u_control.state[7]$_DFF_P_", "QN")
    inputs["reset_q_n"] = ("patched", "u_reset_sync.reset_q$_DFF_P_", "QN")
    inputs["rst_n"] = ("port", "rst_n", None)
    inputs["scan_mode"] = ("port", "scan_mode", None)
    return inputs, outputs


# Add the rectification netlist's cells to the plan and return the source of each pin it drives.
# A start input is the net on a start register's pin before the patch moves it.
def read_rectify(path, functions, eco, frozen, source, added):
    module = Netlist(path)
    inputs, outputs = rectify_bindings()
    unbound = [port for port, direction in module.ports.items()
               if port not in (inputs if direction == "input" else outputs)]
    if unbound:
        sys.exit(f"cone_match: rectification ports without a binding: {unbound[:4]}")
    driver = {}
    for name, (master, pins) in module.cells.items():
        if master not in functions:
            sys.exit(f"cone_match: no function for {master} in {path}")
        for pin, nets in pins.items():
            if pin in functions[master]:
                driver[nets[0]] = (name, pin)
    for alias_net, target in module.assigns.items():
        driver.setdefault(alias_net, ("assign", target))

    def bound(port):
        kind, name, pin = inputs[port]
        if kind == "port":
            return source(name)
        if kind == "start":
            if name not in frozen.cells:
                sys.exit(f"cone_match: no start register {name}")
            return ("frozen", ("cell", name, pin, 0))
        if name not in eco.cells:
            sys.exit(f"cone_match: no patched register {name}")
        return source(eco.cells[name][1][pin][0])

    def rectify_source(net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net in inputs and module.ports.get(net) == "input":
            return bound(net)
        if net not in driver:
            sys.exit(f"cone_match: rectification net {net} has no driver")
        name, pin = driver[net]
        if name == "assign":
            return rectify_source(pin)
        cell = f"rectify{name}"
        if cell not in added:
            master, pins = module.cells[name]
            entry = {"master": master, "pins": {}}
            added[cell] = entry
            for other, nets in pins.items():
                entry["pins"][other] = (("new", cell, other, 0) if other in functions[master]
                                        else rectify_source(nets[0]))
        return ("new", cell, pin, 0)

    rectified = {target: rectify_source(port) for port, target in outputs.items()}
    print(f"cone_match: {len(rectified)} register pins rectified through {len(module.cells)} cells of {path}")
    return rectified


if __name__ == "__main__":
    main()
