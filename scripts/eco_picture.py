#!/usr/bin/env python3
"""Picture of a metal-only change around the spare cells that it uses, drawn in batch.

    python3 scripts/eco_picture.py --before BEFORE.gds --after AFTER.gds --def AFTER.def \
        --spares SPARES.txt --png OUT.png [--reach 40] [--width 1200]

Both GDS files are read flat in a window around the used spare cells (their places from the DEF,
the window widened by --reach um). Shapes on M1, V1, M2, V2 and M3 that the change added are drawn
in bright colours over the dimmed layout after the change, shapes that it removed in blue, both
widened by 0.04 um so that wires of 18 nm show at this scale, and each used spare cell as a green
box with its name. The picture is cut to the added shapes and the spares with
a small margin. Fails (exit 1) when a file is missing, a spare is not in the DEF or nothing changed.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers (layer, datatype) of the kit's layer properties
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0)}
# colours of the layout after the change, and of the shapes that the change added
BASE_COLOURS = {"M1": 0x283040, "V1": 0x404040, "M2": 0x2c382c, "V2": 0x484848, "M3": 0x382c38}
ADDED_COLOURS = {"M1": 0xff4040, "V1": 0xffffff, "M2": 0xff3030, "V2": 0xffff00, "M3": 0xff9900}
REMOVED_COLOUR = 0x3399ff
SPARE_COLOUR = 0x33ff33


def fail(message):
    print(f"eco_picture: FAIL {message}")
    sys.exit(1)


def spare_places(def_path, names):
    """Places (x, y in um) and masters of the named components of a DEF."""
    wanted = set(names)
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.match(line)
            if match and match.group(1) in wanted:
                places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    missing = wanted - set(places)
    if missing:
        fail(f"spare cells not placed in {def_path}: {', '.join(sorted(missing))}")
    return places


def read_window(gds_path, window):
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{gds_path}: {error}")
    top = layout.top_cell()
    box = db.Box(db.DBox(*window).to_itype(layout.dbu))
    regions = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        regions[name] = region.merged()
    return layout.dbu, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--reach", type=float, default=40.0)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    with open(options.spares) as handle:
        names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"no spare cells named in {options.spares}")
    places = spare_places(options.def_path, names)
    xs = [x for _, x, _ in places.values()]
    ys = [y for _, _, y in places.values()]
    window = (min(xs) - options.reach, min(ys) - options.reach, max(xs) + options.reach, max(ys) + options.reach)

    dbu, before = read_window(options.before, window)
    _, after = read_window(options.after, window)
    added = {name: after[name] - before[name] for name in LAYERS}
    removed = {name: before[name] - after[name] for name in LAYERS}
    widen = int(round(0.04 / dbu))
    changed = db.Region()
    for name in LAYERS:
        changed += added[name] + removed[name]
    if changed.is_empty():
        fail("no shape on M1 to M3 changed around the spare cells")
    for name in LAYERS:
        print(f"eco_picture: {name}: {added[name].count()} shapes added, {removed[name].count()} removed in the window")

    # picture layout: the layers after the change, the change on layers of its own, the spares
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("eco")
    properties = []
    for name in LAYERS:
        index = picture.layer(LAYERS[name][0], LAYERS[name][1], name)
        cell.shapes(index).insert(after[name])
        properties.append((index, BASE_COLOURS[name], 0.35, name))
    for offset, name in enumerate(LAYERS):
        index = picture.layer(200 + offset, 0, f"{name} added")
        cell.shapes(index).insert(added[name].sized(widen))
        properties.append((index, ADDED_COLOURS[name], 1.0, f"{name} added"))
        index = picture.layer(220 + offset, 0, f"{name} removed")
        cell.shapes(index).insert(removed[name].sized(widen))
        properties.append((index, REMOVED_COLOUR, 1.0, f"{name} removed"))
    spare_layer = picture.layer(240, 0, "spares")
    extent = changed.bbox()
    # names stacked above each group of spares, one line each
    lines_at = {}
    for name, (master, x, y) in sorted(places.items(), key=lambda item: (item[1][2], item[1][1])):
        box = db.DBox(x, y, x + 0.5, y + 0.27).to_itype(dbu)
        cell.shapes(spare_layer).insert(box)
        group = (round(x / 4.0), round(y / 4.0))
        line = lines_at.get(group, 0)
        lines_at[group] = line + 1
        label = f"{name} ({master.replace('_ASAP7_75t_L', '')})"
        anchor = db.DPoint(x, y + 0.6 + 0.7 * line).to_itype(dbu)
        cell.shapes(spare_layer).insert(db.Text(label, db.Trans(anchor.x, anchor.y)))
        extent += box
        extent += db.Box(anchor.x, anchor.y, anchor.x + int(len(label) * 0.3 / dbu), anchor.y + int(0.6 / dbu))
    properties.append((spare_layer, SPARE_COLOUR, 0.0, "spares"))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "0.3")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, colour, dither_density, name in properties:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.source = f"{picture.get_info(index).layer}/{picture.get_info(index).datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.width = 2 if dither_density >= 1.0 or dither_density == 0 else 1
        node.dither_pattern = 0 if dither_density >= 1.0 else (1 if dither_density == 0 else 5)
        view.insert_layer(view.end_layers(), node)
    margin = 3.0 / dbu
    frame = db.Box(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + margin)
    view.zoom_box(frame.to_dtype(dbu))
    height = max(200, int(options.width * frame.height() / max(frame.width(), 1)))
    view.max_hier()
    view.save_image(options.png, options.width, height)
    print(f"eco_picture: {options.png}, {frame.width() * dbu:.1f} x {frame.height() * dbu:.1f} um around "
          f"{len(places)} spare cells")


if __name__ == "__main__":
    main()
