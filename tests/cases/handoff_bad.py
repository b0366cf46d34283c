#!/usr/bin/env python3
# Bad hand-off cases

# Make copies of a hand-off folder, each with one bad view, for
# scripts/handoff_check.py to fail: the slow model given as the fast one, an abstract
# whose M7 obstruction covers the whole layer, the functional constraints as written,
# with their variables and expressions, a slow model without scan_en's arcs and shift
# constraints that hold scan_en high.

import os
import re
import sys

good, bad, constraints = sys.argv[1:4]
DESIGN = "portofino_pex"


def copy_folder(name, replace):
    folder = os.path.join(bad, name)
    os.makedirs(folder, exist_ok=True)
    for view in os.listdir(good):
        path = os.path.join(good, view)
        target = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.lexists(target):
            continue
        if view in replace:
            with open(target, "w") as stream:
                stream.write(replace[view])
        else:
            os.symlink(path, target)
    print(f"handoff_bad: wrote {folder}")


with open(os.path.join(good, f"{DESIGN}_slow.lib")) as stream:
    copy_folder("corners", {f"{DESIGN}_fast.lib": stream.read()})

with open(os.path.join(good, f"{DESIGN}.lef")) as stream:
    lef = stream.read()
whole, count = re.subn(r"(\n    LAYER M7 ;\n)(?:     RECT [^\n]*\n)+", r"\1     RECT 0 0 331 222 ;\n", lef)
if count != 1:
    sys.exit("handoff_bad: no M7 obstruction in the abstract")
copy_folder("tracks", {f"{DESIGN}.lef": whole})

with open(constraints) as stream:
    copy_folder("unresolved", {f"{DESIGN}_func.sdc": stream.read()})

with open(os.path.join(good, f"{DESIGN}_slow.lib")) as stream:
    liberty = stream.read()
pin = re.search(r'\n( +)pin\("scan_en"\) \{(.*?)\n\1\}', liberty, re.S)
if not pin or "timing()" not in pin.group(2):
    sys.exit("handoff_bad: no scan_en arcs in the slow model")
body = re.sub(r"\n( +)timing\(\) \{.*?\n\1\}", "", pin.group(2), flags=re.S)
copy_folder("scan_arcs", {f"{DESIGN}_slow.lib": liberty[:pin.start(2)] + body + liberty[pin.end(2):]})

with open(os.path.join(good, f"{DESIGN}_shift.sdc")) as stream:
    shift = stream.read()
copy_folder("scan_held", {f"{DESIGN}_shift.sdc": shift + "set_case_analysis 1 [get_ports {scan_en}]\n"})
