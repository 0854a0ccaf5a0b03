"""Hold cells that each layout stage added, by master, with their area.

    python3 scripts/hold_cells.py --lef A.lef --lef B.lef STAGE=DEF [STAGE=DEF ...]

Hold repair names its cells hold<N>. A stage's own cells are those whose names the previous stage's
DEF did not hold; the last line (kept) gives the hold cells of the last DEF. Masters are given without
their Vt suffix, so that a cell that leakage recovery moved to RVT counts once.
"""

import argparse
import collections
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_hold_cells(path, sizes):
    cells = {}
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and match.group(1).startswith("hold"):
                name, master = match.groups()
                if master not in sizes:
                    sys.exit(f"hold_cells: FAIL {path}: no size for {master}")
                cells[name] = master
    if not in_components:
        sys.exit(f"hold_cells: FAIL {path} has no COMPONENTS section")
    return cells


def summary(label, cells, sizes):
    masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for master in cells.values())
    area = sum(sizes[master] for master in cells.values())
    parts = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    return f"hold_cells: {label:<10} {len(cells):6d} cells {area:9.2f} um2  {parts}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("stages", nargs="+")
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    previous = {}
    cells = {}
    for stage in arguments.stages:
        label, _, path = stage.partition("=")
        if not path:
            sys.exit(f"hold_cells: FAIL cannot read stage '{stage}'")
        cells = read_hold_cells(path, sizes)
        added = {name: master for name, master in cells.items() if name not in previous}
        print(summary(label, added, sizes))
        previous = cells
    print(summary("kept", cells, sizes))


if __name__ == "__main__":
    main()
