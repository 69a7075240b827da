#!/usr/bin/env python3
"""Compare the derivative's own RTL files with the release sources they were taken from."""

import argparse
import re
import sys

BANKS_DEFAULT = re.compile(r"^(\s*parameter\s+int\s+NUM_BANKS\s*=\s*)(\d+)(.*)$")


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        sys.exit(f"derivative sources: cannot read {path}: {error.strerror}")


def banks_default(line):
    match = BANKS_DEFAULT.match(line)
    return (match.group(1), match.group(3), int(match.group(2))) if match else None


def compare(copy, source, banks=None):
    copy_lines = read_lines(copy)
    source_lines = read_lines(source)
    banks_line = None
    for number in range(1, max(len(copy_lines), len(source_lines)) + 1):
        if number > len(copy_lines):
            return f"{copy} ends at line {number - 1}, where {source} goes on with: {source_lines[number - 1].strip()}"
        if number > len(source_lines):
            return f"{copy} line {number} is not in {source}: {copy_lines[number - 1].strip()}"
        copy_line = copy_lines[number - 1]
        source_line = source_lines[number - 1]
        if banks is not None and banks_default(copy_line):
            banks_line = number
            copy_default = banks_default(copy_line)
            source_default = banks_default(source_line)
            if copy_default[2] != banks:
                return f"{copy} line {number} sets NUM_BANKS = {copy_default[2]}, not the level's {banks}"
            if source_default and source_default[:2] == copy_default[:2]:
                continue
        if copy_line != source_line:
            return f"{copy} line {number} differs from {source}: {copy_line.strip()}"
    if banks is not None and banks_line is None:
        return f"{copy} has no default for NUM_BANKS"
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--cfg", nargs=2, metavar=("COPY", "SOURCE"), required=True)
parser.add_argument("--top", nargs=2, metavar=("COPY", "SOURCE"), required=True)
parser.add_argument("--banks", type=int, required=True)
arguments = parser.parse_args()

# The register block is the release's, line for line. The top differs in the NUM_BANKS default
# alone, which must be the level's bank count.
failures = [
    message
    for message in (compare(*arguments.cfg), compare(*arguments.top, banks=arguments.banks))
    if message
]
for message in failures:
    print(f"derivative sources: {message}")
if failures:
    sys.exit(1)
print(f"derivative sources: {arguments.cfg[0]} equals {arguments.cfg[1]}, and {arguments.top[0]} equals "
      f"{arguments.top[1]} but for NUM_BANKS = {arguments.banks}")
