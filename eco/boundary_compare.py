#!/usr/bin/env python3
"""Boundary DEF comparison"""

import re
import sys


def sections(path):
    """The die area line and each pin's text, from a boundary DEF."""
    with open(path) as boundary:
        text = boundary.read()
    die = re.findall(r"^DIEAREA .*;$", text, re.MULTILINE)
    pins_block = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.MULTILINE | re.DOTALL)
    if len(die) != 1 or pins_block is None:
        sys.exit(f"FAIL {path}: no single DIEAREA line or no PINS section")
    pins = {}
    for entry in re.split(r"\n\s*;\n", pins_block.group(2)):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) ", entry)
        if not match:
            sys.exit(f"FAIL {path}: unread pin entry '{entry[:80]}'")
        pins[match.group(1)] = entry
    if len(pins) != int(pins_block.group(1)):
        sys.exit(f"FAIL {path}: PINS says {pins_block.group(1)}, {len(pins)} read")
    return die[0], pins


reference_path, candidate_path = sys.argv[1:3]
print(f"boundary: comparing {candidate_path} with {reference_path}")
reference_die, reference_pins = sections(reference_path)
candidate_die, candidate_pins = sections(candidate_path)

failures = 0
if reference_die != candidate_die:
    print(f"FAIL die area: {candidate_die} differs from {reference_die}")
    failures += 1
for name in sorted(set(reference_pins) | set(candidate_pins)):
    if name not in candidate_pins:
        print(f"FAIL pin {name}: missing")
    elif name not in reference_pins:
        print(f"FAIL pin {name}: not in the reference")
    elif reference_pins[name] != candidate_pins[name]:
        print(f"FAIL pin {name}: {candidate_pins[name]}")
        print(f"     reference: {reference_pins[name]}")
    else:
        continue
    failures += 1

if failures:
    print(f"FAIL boundary: {failures} differences in the die area and pins")
    sys.exit(1)
print(f"PASS boundary: die area and {len(reference_pins)} pins equal")
