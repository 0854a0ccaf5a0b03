#!/usr/bin/env python3
"""Replaces the entries of the named nets in the NETS section of a DEF with those of another DEF."""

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


def main():
    design_path, routed_path, names_path, out_path = sys.argv[1:5]
    with open(design_path) as handle:
        design = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(names_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    _, _, design_entries = net_entries(design)
    _, _, routed_entries = net_entries(routed)

    # DEF escapes brackets in names
    def key(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    replaced = {}
    for name in names:
        escaped = key(name)
        found = escaped if escaped in design_entries else name
        if found not in design_entries or found not in routed_entries:
            sys.exit(f"splice_nets: net {name} is missing from a DEF")
        first, last = routed_entries[found]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice_nets: net {name} has no wiring in {routed_path}")
        replaced[design_entries[found][0]] = (design_entries[found][1], entry)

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
