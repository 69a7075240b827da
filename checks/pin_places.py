#!/usr/bin/env python3
"""Compare the outline and signal pin shapes of two LEF views of the block."""

import argparse
import re
import sys


def read_view(path):
    try:
        with open(path) as view:
            text = view.read()
    except OSError as error:
        sys.exit(f"pin places: cannot read {path}: {error.strerror}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin places: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit(f"pin places: pin {name} of {path} has no shape")
        pins[name] = sorted(shapes)
    if not pins:
        sys.exit(f"pin places: {path} has no signal pin")
    return (size.group(1), size.group(2)), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF view whose pin places are kept")
parser.add_argument("view", help="LEF view that must keep them")
arguments = parser.parse_args()

reference_size, reference_pins = read_view(arguments.reference)
size, pins = read_view(arguments.view)
faults = []
if size != reference_size:
    faults.append(f"outline {size[0]} x {size[1]} um, not {reference_size[0]} x {reference_size[1]} um")
for name in sorted(set(reference_pins) | set(pins)):
    if name not in pins:
        faults.append(f"pin {name} is missing")
    elif name not in reference_pins:
        faults.append(f"pin {name} is not in {arguments.reference}")
    elif pins[name] != reference_pins[name]:
        layer, rect = pins[name][0]
        faults.append(f"pin {name} is on {layer} at {' '.join(f'{value:g}' for value in rect)}, "
                      f"not as in {arguments.reference}")

for fault in faults[:20]:
    print(f"pin places: {fault}")
if faults:
    sys.exit(f"pin places: {len(faults)} {'difference' if len(faults) == 1 else 'differences'} from {arguments.reference}")
print(f"pin places: outline {size[0]} x {size[1]} um and {len(pins)} signal pins as in {arguments.reference}")
