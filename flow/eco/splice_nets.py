#!/usr/bin/env python3
"""Puts the wiring of the scratch routing of a metal-only ECO into the full design's DEF.

A net routed anew takes the scratch design's entry in place of its own. A net that got a branch
keeps its entry, and the branch's wiring is added to it.
"""

import re
import sys


def net_entries(lines):
    """Start and end line of the NETS section and the entries by net name, as line ranges."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words or words[0] != "-":
            sys.exit(f"splice_nets: unexpected line {index + 1}: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[words[1]] = (first, index + 1)
        index += 1
    return start, end, entries


def inside_tap(line, layer, box):
    """True for a path of the branch on the tap's layer, with no via, that lies within the tap: the
    router's way into the tap's pin, which only doubles the old wire."""
    words = line.replace(";", " ").split()
    if len(words) < 2 or words[0] != "NEW" or words[1] != layer:
        return False
    numbers = []
    rest = " ".join(words[2:])
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest.split("RECT")[0])
    if re.search(r"\bVIA\w*|\bvia\w*", rest.split("RECT")[0]) or not points:
        return False
    x, y = int(points[0][0]), int(points[0][1])
    coordinates = [(x, y)]
    for px, py in points[1:]:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        coordinates.append((x, y))
    if rect:
        dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        coordinates += [(coordinates[0][0] + dx1, coordinates[0][1] + dy1),
                        (coordinates[0][0] + dx2, coordinates[0][1] + dy2)]
    x1, y1, x2, y2 = box
    return all(x1 <= px <= x2 and y1 <= py <= y2 for px, py in coordinates)


def main():
    design_path, routed_path, names_path, taps_path, out_path = sys.argv[1:6]
    taps = {}
    with open(taps_path) as handle:
        for line in handle:
            if line.strip():
                name, layer, *box = line.split()
                taps[name] = (layer, [int(value) for value in box])
    with open(design_path) as handle:
        design = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(names_path) as handle:
        nets = sorted({tuple(line.split()[:2]) for line in handle if line.strip()}, key=lambda item: item[1])
    _, _, design_entries = net_entries(design)
    _, _, routed_entries = net_entries(routed)

    # DEF escapes brackets in names
    def key(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    replaced = {}
    for kind, name in nets:
        found = key(name) if key(name) in design_entries else name
        if found not in design_entries or found not in routed_entries:
            sys.exit(f"splice_nets: net {name} is missing from a DEF")
        first, last = routed_entries[found]
        entry = routed[first:last]
        wiring = [index for index, line in enumerate(entry) if "+ ROUTED" in line]
        if not wiring:
            sys.exit(f"splice_nets: net {name} has no wiring in {routed_path}")
        if kind in ("reroute", "move"):
            replaced[design_entries[found][0]] = (design_entries[found][1], entry)
        elif kind == "branch":
            start, end = design_entries[found]
            own = design[start:end]
            if not any("+ ROUTED" in line for line in own):
                sys.exit(f"splice_nets: net {name} has no wiring of its own for a branch")
            branch = entry[wiring[0]:]
            branch[0] = branch[0].replace("+ ROUTED", "NEW", 1)
            branch = [line for line in branch if not inside_tap(line, *taps[name])]
            if not branch:
                sys.exit(f"splice_nets: the branch of net {name} lies within its tap")
            own[-1] = own[-1].rstrip().rstrip(";").rstrip() + "\n"
            branch[-1] = branch[-1].rstrip().rstrip(";").rstrip() + " ;\n"
            replaced[start] = (end, own + branch)
        else:
            sys.exit(f"splice_nets: unknown kind {kind} of net {name}")

    output = []
    index = 0
    while index < len(design):
        if index in replaced:
            last, entry = replaced[index]
            output.extend(entry)
            index = last
        else:
            output.append(design[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(output)
    print(f"splice_nets: {len(replaced)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
