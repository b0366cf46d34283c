#!/usr/bin/env python3
# Bad hand-off cases

# Make three copies of a hand-off folder, each with one bad view, for
# scripts/handoff_check.py to fail: the slow model given as the fast one, an abstract
# whose M7 obstruction covers the whole layer, and the functional constraints as
# written, with their variables and expressions.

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
