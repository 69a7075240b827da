#!/usr/bin/env python3
"""Hold a speed grade's RTL file list to the level that it was taken from."""

import argparse
import json
import os
import sys


def file_list(path):
    try:
        with open(path) as design:
            return json.load(design)["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"grade sources: cannot read the file list of {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("grade", help="design file of the grade")
parser.add_argument("base", help="design file of the level that the grade was taken from")
parser.add_argument("own", help="folder of the grade's own RTL files")
arguments = parser.parse_args()

grade = file_list(arguments.grade)
base = file_list(arguments.base)
own = {os.path.basename(name): name for name in grade if os.path.dirname(name) == arguments.own}

# The grade lists the base's files in the base's order, each either as it is or replaced by a
# file of the same name in the grade's own folder.
expected = [own.get(os.path.basename(name), name) for name in base]
faults = []
if grade != expected:
    for number, (name, want) in enumerate(zip(grade, expected), start=1):
        if name != want:
            faults.append(f"file {number} of {arguments.grade} is {name}, not {want}")
            break
    if len(grade) != len(expected):
        faults.append(f"{arguments.grade} lists {len(grade)} files, not {len(expected)}")
unused = sorted(set(own) - {os.path.basename(name) for name in base})
for name in unused:
    faults.append(f"{own[name]} replaces no file of {arguments.base}")
for name in grade:
    if not os.path.isfile(name):
        faults.append(f"{name} is missing")

for fault in faults:
    print(f"grade sources: {fault}")
if faults:
    sys.exit(1)
print(f"grade sources: {len(grade)} files, {len(grade) - len(own)} of them shared with {arguments.base}, "
      f"{len(own)} of the grade's own")
