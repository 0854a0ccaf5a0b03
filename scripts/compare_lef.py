#!/usr/bin/env python3
"""Compares two abstract LEF views of one macro, pin by pin and in any order.

    python3 scripts/compare_lef.py [--skip-obs-layers L1,L2] REFERENCE.lef OTHER.lef

The macro's name, class, origin, foreign reference and size, every pin (direction, use and port
shapes) and the obstructions must be the same. --skip-obs-layers leaves out the obstructions on the
layers named, such as the RVT implant layers that a low-power abstract adds, which no router reads. Pins may come in another order: a database read
from a DEF lists its ports in the order of the DEF's PINS section, where the supply pins come first,
while a database built from a netlist lists the signal ports first, so the abstract written from it
has the same pins in another order. Lines that start with '#' are left out. Exit 0 and
'compare_lef: PASS' when equal; 'compare_lef: FAIL ...' and exit 1 otherwise, also for a file that
holds no macro or a statement that is not read.
"""
import re
import sys


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(1)


def read_macro(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        fail(f"{path}: {error}")
    macros = [index for index, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    start = macros[0]
    name = lines[start].split()[1]
    header = lines[:start]
    body = {"header": header, "name": name, "fields": [], "pins": {}, "obs": []}
    index = start + 1
    while index < len(lines):
        line = lines[index]
        if line == f"END {name}":
            return body
        if line.startswith("PIN "):
            pin = line.split()[1]
            end = f"END {pin}"
            shapes = []
            index += 1
            while index < len(lines) and lines[index] != end:
                shapes.append(lines[index])
                index += 1
            if index == len(lines):
                fail(f"{path}: pin {pin} has no end")
            if pin in body["pins"]:
                fail(f"{path}: pin {pin} appears twice")
            body["pins"][pin] = shapes
        elif line == "OBS":
            index += 1
            while index < len(lines) and lines[index] != "END":
                body["obs"].append(lines[index])
                index += 1
            if index == len(lines):
                fail(f"{path}: obstructions have no end")
        elif re.match(r"^(CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE)\b", line):
            body["fields"].append(line)
        else:
            fail(f"{path}: line not read: {line}")
        index += 1
    fail(f"{path}: macro {name} has no end")


def drop_layers(obstructions, layers):
    kept = []
    skipping = False
    for line in obstructions:
        if line.startswith("LAYER "):
            skipping = line.split()[1] in layers
        if not skipping:
            kept.append(line)
    return kept


def main():
    arguments = sys.argv[1:]
    skipped = []
    if arguments[:1] == ["--skip-obs-layers"] and len(arguments) > 1:
        skipped = [layer for layer in arguments[1].split(",") if layer]
        arguments = arguments[2:]
    if len(arguments) != 2:
        fail("usage: python3 scripts/compare_lef.py [--skip-obs-layers L1,L2] REFERENCE.lef OTHER.lef")
    reference_path, other_path = arguments
    reference = read_macro(reference_path)
    other = read_macro(other_path)
    if skipped:
        reference["obs"] = drop_layers(reference["obs"], skipped)
        other["obs"] = drop_layers(other["obs"], skipped)
        print(f"compare_lef: obstructions on {', '.join(skipped)} left out")
    problems = []
    for key in ("header", "name", "fields", "obs"):
        if reference[key] != other[key]:
            problems.append(f"the macro's {key} differs")
    only_reference = sorted(set(reference["pins"]) - set(other["pins"]))
    only_other = sorted(set(other["pins"]) - set(reference["pins"]))
    if only_reference:
        problems.append(f"{len(only_reference)} pins only in {reference_path}: {', '.join(only_reference[:5])}")
    if only_other:
        problems.append(f"{len(only_other)} pins only in {other_path}: {', '.join(only_other[:5])}")
    changed = sorted(pin for pin in set(reference["pins"]) & set(other["pins"])
                     if reference["pins"][pin] != other["pins"][pin])
    for pin in changed[:10]:
        problems.append(f"pin {pin} differs")
    if len(changed) > 10:
        problems.append(f"{len(changed) - 10} more pins differ")
    reordered = list(reference["pins"]) != list(other["pins"])
    print(f"compare_lef: {reference['name']}, {len(reference['pins'])} pins in {reference_path}, "
          f"{len(other['pins'])} in {other_path}{', in another order' if reordered else ''}")
    if problems:
        for problem in problems:
            print(f"compare_lef: FAIL {problem}")
        sys.exit(1)
    print("compare_lef: PASS")


if __name__ == "__main__":
    main()
