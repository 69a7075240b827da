#!/usr/bin/env python3
"""Hold a speed grade's RTL file list and constraints to the level that it was taken from."""

import argparse
import json
import os
import re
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
parser.add_argument("--sdc", nargs=2, metavar=("GRADE", "BASE"), help="functional constraints of the grade and the base")
parser.add_argument("--numbers", nargs="*", default=[], metavar="BASE=GRADE", help="numbers of the base's constraints and the grade's")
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

# The grade's constraints are the base's line for line with the grade's numbers put in (periods,
# half periods, budgets and bounds, NUMBERS as base=grade), apart from the title line, so that a
# later change to one must reach the other.
if arguments.sdc:
    numbers = dict(pair.split("=", 1) for pair in arguments.numbers)
    grade_lines, base_lines = [], []
    for path, lines in zip(arguments.sdc, (grade_lines, base_lines)):
        try:
            with open(path) as constraints:
                lines.extend(constraints.read().splitlines())
        except OSError as error:
            sys.exit(f"grade sources: cannot read {path}: {error.strerror}")
    if len(grade_lines) != len(base_lines):
        faults.append(f"{arguments.sdc[0]} has {len(grade_lines)} lines, {arguments.sdc[1]} {len(base_lines)}")
    changed = 0
    for number, (grade_line, base_line) in enumerate(zip(grade_lines, base_lines), start=1):
        if number == 1:
            continue
        expected = re.sub(r"(?<![\w.])\d+(?![\w.])", lambda match: numbers.get(match.group(0), match.group(0)), base_line)
        if grade_line != expected:
            faults.append(f"{arguments.sdc[0]} line {number} is '{grade_line.strip()}', not '{expected.strip()}'")
        elif grade_line != base_line:
            changed += 1

for fault in faults:
    print(f"grade sources: {fault}")
if faults:
    sys.exit(1)
print(f"grade sources: {len(grade)} files, {len(grade) - len(own)} of them shared with {arguments.base}, "
      f"{len(own)} of the grade's own")
if arguments.sdc:
    print(f"grade sources: {arguments.sdc[0]} is {arguments.sdc[1]} with the grade's numbers on {changed} lines")
