#!/usr/bin/env python3
"""Design description of the byte-lane mask ECO."""

import json
import sys

frozen_path, source, mask_bench = sys.argv[1:4]

with open(frozen_path) as frozen_file:
    design = json.load(frozen_file)

# Point every source at the patched copy
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["model"] = f"{source}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{source}/{path}" for path in bench["files"]]

# Add the mask tests ahead of the testbench top
top = bench["files"].pop()
bench["files"] += [f"{source}/{mask_bench}", top]

# Run the mask cases after the ECC run, since the bench allows no more runs
if "+test=ecc" not in bench["plusargs"]:
    sys.exit("eco: design.json has no +test=ecc run for the mask cases to follow")
bench["plusargs"] = ["+test=ecc +masks" if run == "+test=ecc" else run for run in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
