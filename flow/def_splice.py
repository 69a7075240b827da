"""Splice of a metal-only ECO into the patched DEF, with the checks that keep it metal-only.

The patched DEF holds the patched netlist with the changed nets unrouted. The routed DEF comes
from the session that routed those nets alone. The output is the patched DEF with each changed
net's entry taken from the routed DEF. It fails when a cell, pin, supply or unchanged net differs
from the base layout, or when a changed net has wiring outside the ECO layers, and it reports
which masks the change draws on.
"""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Header lines, and each section as (opening line, entries, closing line)."""
    header, sections, order = [], {}, []
    with open(path) as stream:
        lines = stream.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(" ", 1)[0].strip()
        if word in SECTIONS:
            opening = line
            entries = {}
            names = []
            index += 1
            current = None
            while not lines[index].startswith("END " + word):
                text = lines[index]
                match = re.match(r"\s*- (\S+)", text)
                if match:
                    current = match.group(1)
                    names.append(current)
                    entries[current] = [text]
                elif current is None:
                    raise SystemExit(f"def_splice: {path}: unreadable line in {word}: {text.strip()}")
                else:
                    entries[current].append(text)
                index += 1
            sections[word] = (opening, names, entries, lines[index])
            order.append(word)
        else:
            if word.startswith("END") and word != "END":
                raise SystemExit(f"def_splice: {path}: unexpected {line.strip()}")
            header.append((len(order), line))
        index += 1
    for word in ("COMPONENTS", "PINS", "NETS"):
        if word not in sections:
            raise SystemExit(f"def_splice: {path} has no {word} section")
    return header, sections, order


def routing_layers(entry):
    """Layers that an entry's wiring draws on, with the cut layer of each via."""
    layers = set()
    for line in entry:
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\b", line):
            layers.add(layer)
        for lower, upper in re.findall(r"\bVIA(\d)(\d)\b", line):
            layers.add(f"V{lower}")
            layers.add(f"M{lower}")
            layers.add(f"M{upper}")
    return layers


def wiring(entry):
    """The wiring statements of an entry, without its connections."""
    text = "".join(entry)
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)
    return text[start.start():] if start else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base layout")
    parser.add_argument("--patched", required=True, help="patched DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed them")
    parser.add_argument("--layers", required=True, help="layers the ECO may draw on, as M1 V1 M2 ...")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    allowed = set(arguments.layers.split())
    _, base, _ = read_def(arguments.base)
    header, patched, order = read_def(arguments.patched)
    _, routed, _ = read_def(arguments.routed)
    failures = []

    # Cells, fill and taps, pins and supplies as in the base
    for word in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if word not in base or base[word][1:3] != patched[word][1:3]:
            failures.append(f"{word} differ from the base layout")

    # Changed nets: those whose entry differs from the base, or that the base lacks
    base_nets = base["NETS"][2]
    patched_nets = patched["NETS"][2]
    removed = sorted(set(base_nets) - set(patched_nets))
    if removed:
        failures.append("nets removed: " + " ".join(removed))
    changed = [name for name in patched["NETS"][1] if patched_nets[name] != base_nets.get(name)]
    routed_nets = routed["NETS"][2]

    rows = []
    masks = set()
    for name in changed:
        if name not in routed_nets:
            failures.append(f"net {name} is not in the routed DEF")
            continue
        entry = routed_nets[name]
        if wiring(patched_nets[name]):
            failures.append(f"net {name} still has wiring in the patched DEF")
        if not wiring(entry):
            failures.append(f"net {name} is unrouted")
        old_layers = routing_layers(base_nets.get(name, []))
        new_layers = routing_layers(entry)
        outside = sorted((old_layers | new_layers) - allowed)
        if outside:
            failures.append(f"net {name} draws on {' '.join(outside)}, outside the ECO layers")
        masks |= old_layers | new_layers
        rows.append((name, " ".join(sorted(old_layers)) or "-", " ".join(sorted(new_layers)) or "-"))
        patched_nets[name] = entry

    # Output: the patched DEF with the routed entries of the changed nets
    with open(arguments.output, "w") as stream:
        position = 0
        for section_index, word in enumerate(order + [None]):
            for index, line in header:
                if index == section_index:
                    stream.write(line)
            if word is None:
                break
            opening, names, entries, closing = patched[word]
            stream.write(opening)
            for name in names:
                stream.writelines(entries[name])
            stream.write(closing)

    def layer_key(layer):
        return (int(layer[1:]), layer[0] == "V")

    with open(arguments.report, "w") as stream:
        stream.write(f"Nets rerouted: {len(changed)}\n")
        stream.write(f"{'net':28s} {'base layers':30s} layers now\n")
        for name, old, new in rows:
            stream.write(f"{name:28s} {old:30s} {new}\n")
        stream.write("Masks changed: " + " ".join(sorted(masks, key=layer_key)) + "\n")
        stream.write("Cells, fill, taps, pins and supplies: " +
                     ("as in the base layout\n" if not any("differ" in f for f in failures) else "CHANGED\n"))
        for failure in failures:
            stream.write("ERROR: " + failure + "\n")

    if failures:
        for failure in failures:
            print("def_splice: ERROR: " + failure, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
