#!/usr/bin/env python3
"""Power of a layout by group, unit and corner, from the instance tables of flow/report_power.tcl.

usage: power_groups.py PINS.tsv CORNER=POWER.tsv ... --main CORNER --macro-mw CELL=MW --out REPORT
"""

import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("core_clk", "cfg_clk", "scan_clk")
GROUPS = (
    "SRAMs",
    "clock network",
    "registers",
    "combinational logic",
    "hold buffers",
    "repair and port buffers",
    "spares and tie cells",
)
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_power(path):
    corner = None
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#corner":
                corner = fields[1]
                continue
            if fields[0].startswith("#"):
                continue
            if len(fields) != 6:
                fail(f"{path}: unparsed line: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, clock_pin = (float(value) for value in fields[2:])
            rows[name] = (cell, internal, switching, leakage, clock_pin)
    if corner is None or not rows:
        fail(f"{path}: no corner line or no instances")
    return corner, rows


def read_pins(path):
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    register_clock = set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            inst, pin, direction, net, is_clock = fields
            if direction == "output":
                outputs[inst].append(net)
            else:
                loads[net].append(inst)
                if is_clock == "1":
                    register_clock.add((inst, net))
    if not outputs:
        fail(f"{path}: no pins")
    return loads, outputs, register_clock


def clock_network(rows, loads, outputs, register_clock):
    """Cells that the clocks pass through, from the clock ports to the register clock pins."""
    cells = set()
    nets = list(CLOCK_PORTS)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for inst in loads.get(net, ()):
            if inst not in rows:
                continue
            if (inst, net) in register_clock and not rows[inst][0].startswith("ICG"):
                continue
            if rows[inst][0].startswith("fakeram"):
                continue
            cells.add(inst)
            for out in outputs.get(inst, ()):
                if out not in seen:
                    seen.add(out)
                    nets.append(out)
    return cells


def unit_of_name(name):
    if "." not in name:
        return None
    first = name.split(".")[0]
    match = re.match(r"g_(\w+)\[(\d+)\]$", first)
    if match:
        return {"bank": "banks", "rob": "reorder buffers", "ingress": "ingress pipes"}.get(
            match.group(1), match.group(1))
    return {
        "u_table_port": "table port",
        "u_cfg": "configuration registers",
        "u_core_reset_sync": "resets and clock muxes",
        "u_cfg_reset_sync": "resets and clock muxes",
        "u_core_clock_mux": "resets and clock muxes",
        "u_cfg_clock_mux": "resets and clock muxes",
    }.get(first, first)


def units(rows, loads, outputs, clock_cells):
    """A cell without a unit in its name belongs to the unit of the cells that it drives."""
    unit = {}
    for name in rows:
        if name in clock_cells:
            unit[name] = "clock network"
        elif name.startswith("spare"):
            unit[name] = "spares"
        else:
            named = unit_of_name(name)
            if named:
                unit[name] = named

    def resolve(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in unit:
                stack.pop()
                continue
            pending = []
            for net in outputs.get(name, ()):
                for load in loads.get(net, ()):
                    if load not in unit and load in rows and load not in stack:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            votes = collections.Counter()
            for net in outputs.get(name, ()):
                for load in loads.get(net, ()):
                    if load in unit and unit[load] not in ("clock network", "spares"):
                        votes[unit[load]] += 1
                if not loads.get(net):
                    votes["top-level ports"] += 1
            unit[name] = votes.most_common(1)[0][0] if votes else "top-level registers"
            stack.pop()

    for name in rows:
        if name not in unit:
            resolve(name)
    return unit


def group_of(name, cell, clock_cells, registers):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if name.startswith("spare") or cell.startswith("TIE"):
        return "spares and tie cells"
    if name in clock_cells:
        return "clock network"
    if name in registers:
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if BUFFER_CELL.match(cell) and not name.startswith("_") and "." not in name:
        return "repair and port buffers"
    return "combinational logic"


def vt_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return vt
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("tables", nargs="+", help="CORNER=POWER.tsv")
    parser.add_argument("--main", required=True, help="corner of the group and unit tables")
    parser.add_argument("--macro-mw", action="append", default=[], help="CELL=MW added to each instance")
    parser.add_argument("--signoff-report", help="report.json of sign-off, whose power_mw the main corner must meet within 1%%")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = {}
    for item in args.tables:
        label, _, path = item.partition("=")
        corner, rows = read_power(path)
        if corner != label:
            fail(f"{path} holds corner {corner}, not {label}")
        corners[label] = rows
    if args.main not in corners:
        fail(f"no table for corner {args.main}")
    macro_mw = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        macro_mw[cell] = float(value)

    main_rows = corners[args.main]
    for label, rows in corners.items():
        if rows.keys() != main_rows.keys():
            fail(f"corner {label} has other instances than {args.main}")
    loads, outputs, register_clock = read_pins(args.pins)
    clock_cells = clock_network(main_rows, loads, outputs, register_clock)
    registers = {inst for inst, _ in register_clock
                 if inst in main_rows and inst not in clock_cells and not inst.startswith("spare")
                 and not main_rows[inst][0].startswith(("fakeram", "ICG"))}
    unit = units(main_rows, loads, outputs, clock_cells)

    lines = []
    if args.title:
        lines += [args.title, ""]

    # Groups at each corner, in mW
    # Dynamic power is internal plus switching. A register's clock pin share of its internal
    # power is counted in the clock network, as is the switching of the nets that the clock
    # cells drive. The SRAM allowance of the specification is added to the SRAMs' internal power.
    totals = {}
    for label, rows in corners.items():
        table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage, clock_pin) in rows.items():
            group = group_of(name, cell, clock_cells, registers)
            extra = macro_mw.get(cell, 0.0) * 1e-3
            entry = table[group]
            entry[0] += 1
            if group == "registers":
                table["clock network"][1] += clock_pin
                entry[1] += internal - clock_pin
            else:
                entry[1] += internal + extra
            entry[2] += switching
            entry[3] += leakage
        totals[label] = table
        total = [sum(table[g][i] for g in GROUPS) for i in range(4)]
        lines.append(f"Corner {label}: groups (mW)")
        lines.append(f"{'group':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'dynamic':>9s} {'leakage':>9s} {'total':>9s}")
        for g in GROUPS:
            count, internal, switching, leakage = table[g]
            lines.append(f"{g:26s} {count:7d} {internal*1e3:9.3f} {switching*1e3:9.3f} {(internal+switching)*1e3:9.3f} "
                         f"{leakage*1e3:9.3f} {(internal+switching+leakage)*1e3:9.3f}")
        lines.append(f"{'total':26s} {total[0]:7d} {total[1]*1e3:9.3f} {total[2]*1e3:9.3f} {(total[1]+total[2])*1e3:9.3f} "
                     f"{total[3]*1e3:9.3f} {(total[1]+total[2]+total[3])*1e3:9.3f}")
        sram = table["SRAMs"]
        logic = sum(total[1:]) - sum(sram[1:])
        lines.append(f"power {sum(total[1:])*1e3:.3f} mW, of which SRAMs {sum(sram[1:])*1e3:.3f} mW, "
                     f"logic and clock {logic*1e3:.3f} mW")
        lines.append("")

    # Leakage by corner and threshold voltage
    lines.append("Leakage by threshold voltage (mW)")
    lines.append(f"{'flavour':8s} {'cells':>7s} " + " ".join(f"{label:>9s}" for label in corners))
    counts = collections.Counter(vt_of(main_rows[name][0]) for name in main_rows)
    for vt in ("SLVT", "LVT", "RVT", "macro"):
        values = [sum(row[3] for row in rows.values() if vt_of(row[0]) == vt) for rows in corners.values()]
        lines.append(f"{vt:8s} {counts[vt]:7d} " + " ".join(f"{value*1e3:9.3f}" for value in values))
    values = [sum(row[3] for row in rows.values()) for rows in corners.values()]
    lines.append(f"{'total':8s} {len(main_rows):7d} " + " ".join(f"{value*1e3:9.3f}" for value in values))
    lines.append(f"SLVT share {100.0 * counts['SLVT'] / len(main_rows):.2f}% of {len(main_rows)} cells")
    lines.append("")

    # Units at the main corner
    lines.append(f"Corner {args.main}: units (mW)")
    lines.append(f"{'unit':26s} {'cells':>7s} {'dynamic':>9s} {'leakage':>9s} {'total':>9s}")
    table = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, clock_pin) in main_rows.items():
        extra = macro_mw.get(cell, 0.0) * 1e-3
        owner = unit[name]
        entry = table[owner]
        entry[0] += 1
        if name in registers:
            table["clock network"][1] += clock_pin
            entry[1] += internal - clock_pin + switching
        else:
            entry[1] += internal + switching + extra
        entry[2] += leakage
    for owner, (count, dynamic, leakage) in sorted(table.items(), key=lambda item: -sum(item[1][1:])):
        lines.append(f"{owner:26s} {count:7d} {dynamic*1e3:9.3f} {leakage*1e3:9.3f} {(dynamic+leakage)*1e3:9.3f}")
    lines.append("")

    # Clock network parts at the main corner
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, clock_pin) in main_rows.items():
        if name in clock_cells:
            part = "clock gates" if cell.startswith("ICG") else "tree buffers and muxes"
            parts[part][0] += 1
            parts[part][1] += internal + switching
            parts[part][2] += leakage
        elif name in registers:
            parts["register clock pins"][0] += 1
            parts["register clock pins"][1] += clock_pin
    lines.append(f"Corner {args.main}: clock network (mW)")
    lines.append(f"{'part':26s} {'cells':>7s} {'dynamic':>9s} {'leakage':>9s}")
    for part in ("tree buffers and muxes", "clock gates", "register clock pins"):
        count, dynamic, leakage = parts[part]
        lines.append(f"{part:26s} {count:7d} {dynamic*1e3:9.3f} {leakage*1e3:9.3f}")
    lines.append("")

    # Clock network cells by type
    kinds = collections.Counter(re.sub(r"x\w+$", "", main_rows[name][0].split("_ASAP7")[0]) for name in clock_cells)
    lines.append("Clock network cells: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))

    # Agreement with sign-off
    failed = False
    if args.signoff_report:
        with open(args.signoff_report) as report:
            figures = json.load(report).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{args.signoff_report} has no power_mw")
        table = totals[args.main]
        ours = sum(sum(table[g][1:]) for g in GROUPS) * 1e3
        theirs = figures["power_mw"]
        difference = 100.0 * (ours - theirs) / theirs
        failed = abs(difference) > 1.0
        lines.append(f"Sign-off power_mw {theirs:.3f}, this report {ours:.3f} at {args.main}: {difference:+.3f}%"
                     + (" (over 1%)" if failed else ""))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        fail("the total differs from sign-off's by over 1%")


if __name__ == "__main__":
    main()
