"""Table of setup slack at SS and hold slack at FF, before and after a metal ECO.

Reads the reports of flow/report_eco_paths.tcl from one folder (base_MODE_CORNER.txt and
release_MODE_CORNER.txt) and prints, for each mode, the registers whose slack moved, and the
worst of all of them.
"""

import os
import sys

folder = sys.argv[1]


def read(name):
    path = os.path.join(folder, name + ".txt")
    table = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3:
                raise SystemExit(f"eco_paths_table: unreadable line in {path}: {line.strip()}")
            table[words[0]] = (words[1], words[2])
    if not table:
        raise SystemExit(f"eco_paths_table: {path} is empty")
    return table


def number(text):
    return None if text == "-" else float(text)


print(f"{'mode':6s} {'register input':46s} {'setup SS':>17s} {'hold FF':>17s}")
print(f"{'':6s} {'':46s} {'base':>8s} {'ECO':>8s} {'base':>8s} {'ECO':>8s}")
for mode in ("func", "shift"):
    slow = {layout: read(f"{layout}_{mode}_slow") for layout in ("base", "release")}
    fast = {layout: read(f"{layout}_{mode}_fast") for layout in ("base", "release")}
    worst = {"setup": [None, None], "hold": [None, None]}
    for pin in sorted(slow["release"]):
        setup = [number(slow[layout].get(pin, ("-", "-"))[0]) for layout in ("base", "release")]
        hold = [number(fast[layout].get(pin, ("-", "-"))[1]) for layout in ("base", "release")]
        for kind, pair in (("setup", setup), ("hold", hold)):
            for index, value in enumerate(pair):
                if value is not None and (worst[kind][index] is None or value < worst[kind][index]):
                    worst[kind][index] = value
        moved = any(a is None or b is None or abs(a - b) >= 1.0 for a, b in (setup, hold))
        if moved:
            cells = [f"{value:8.1f}" if value is not None else f"{'-':>8s}" for value in setup + hold]
            print(f"{mode:6s} {pin:46s} {' '.join(cells)}")
    cells = [f"{value:8.1f}" if value is not None else f"{'-':>8s}" for value in worst["setup"] + worst["hold"]]
    print(f"{mode:6s} {'worst of ' + str(len(slow['release'])) + ' registers':46s} {' '.join(cells)}")
