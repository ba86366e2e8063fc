#!/usr/bin/env python3
# Layout pictures from the flow's databases

import argparse
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
QUERY = os.path.join(ROOT, "scripts", "layout_picture.tcl")

# Fill, frame, frame width and fill pattern of each kind of shape, in
# drawing order, where pattern 0 is solid and 1 is hollow
# The strong colours are from the Okabe and Ito palette, which readers with
# a common colour deficiency can still tell apart, and large areas get pale
# tints so that the small shapes on them stand out.
STYLES = {
    "die": (0xffffff, 0x404040, 1, 0),
    "block": (0xd4e6f5, 0x0072b2, 1, 0),
    "cell": (0x009e73, 0x009e73, 1, 0),
    "quiet_cell": (0xc4c4c4, 0xc4c4c4, 1, 0),
    "zoom_cell": (0xdcdcdc, 0x9a9a9a, 1, 0),
    "macro": (0xe69f00, 0x8c5c00, 1, 0),
    "pin_north": (0xd55e00, 0xd55e00, 1, 0),
    "pin_south": (0x6a3d9a, 0x6a3d9a, 1, 0),
    "pin_side": (0x404040, 0x404040, 1, 0),
    "quiet_pin": (0x9a9a9a, 0x9a9a9a, 1, 0),
    "wire": (0x0072b2, 0x0072b2, 2, 0),
    "mark": (0xcc0066, 0x000000, 1, 0),
    "ring": (0xcc0066, 0xcc0066, 1, 0),
    "frame": (0x000000, 0x000000, 1, 1),
    "halo": (0xffffff, 0xffffff, 1, 0),
    "text": (0x202020, 0x202020, 1, 0),
}
ORIENTATIONS = {
    "R0": db.DTrans.R0, "R90": db.DTrans.R90, "R180": db.DTrans.R180, "R270": db.DTrans.R270,
    "MX": db.DTrans.M0, "MY": db.DTrans.M90, "MXR90": db.DTrans.M45, "MYR90": db.DTrans.M135,
}


def query(database, highlight=None):
    # Read one database in OpenROAD and collect its shapes
    environment = dict(os.environ, PICTURE_DB=database, PICTURE_HIGHLIGHT=highlight or "")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", QUERY],
                            env=environment, capture_output=True, text=True, timeout=900)
    shapes = {"DIE": [], "BLOCK": [], "CELL": [], "MARK": [], "PIN": [], "WIRE": [], "COUNT": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in shapes:
            shapes[fields[0]].append(fields[1:])
    if result.returncode != 0 or len(shapes["DIE"]) != 1 or not shapes["COUNT"]:
        print(result.stdout[-1500:] + result.stderr[-1500:])
        raise RuntimeError(f"OpenROAD could not read {database}")
    return shapes


def box(fields):
    return db.DBox(*(float(value) for value in fields[-4:]))


def label(cell, layer_of, text, x, y, height, centre=True):
    # Write text as polygons on a white halo, so that it scales with the picture and stands out
    dbu = cell.layout().dbu
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / (generator.dbu() * generator.height()))
    shift = region.bbox().width() // 2 if centre else 0
    region.move(int(round(x / dbu)) - shift, int(round(y / dbu)))
    cell.shapes(layer_of["text"]).insert(region)
    cell.shapes(layer_of["halo"]).insert(region.sized(int(round(0.12 * height / dbu))))
    return region.bbox().width() * dbu


def pin_marks(cell, layer_of, pins, die, pixel, quiet):
    # Draw each pin as a tick a few pixels long into the die, in its side's colour
    depth = 5 * pixel
    counts = {"north": 0, "south": 0, "side": 0}
    for fields in pins:
        pin = box(fields)
        centre = pin.center()
        distances = {
            "north": die.top - centre.y, "south": centre.y - die.bottom,
            "west": centre.x - die.left, "east": die.right - centre.x,
        }
        side = min(distances, key=distances.get)
        half = max(pin.width(), pin.height(), pixel) / 2
        if side == "north":
            mark = db.DBox(centre.x - half, die.top - depth, centre.x + half, die.top)
        elif side == "south":
            mark = db.DBox(centre.x - half, die.bottom, centre.x + half, die.bottom + depth)
        elif side == "west":
            mark = db.DBox(die.left, centre.y - half, die.left + depth, centre.y + half)
        else:
            mark = db.DBox(die.right - depth, centre.y - half, die.right, centre.y + half)
        group = side if side in ("north", "south") else "side"
        cell.shapes(layer_of["quiet_pin" if quiet else "pin_" + group]).insert(mark)
        counts[group] += 1
    return counts


def ring(centre, radius, width, dbu):
    # Draw a circle line around a point
    outer = db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(radius, radius), 48)
    inner = db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(radius - width, radius - width), 48)
    return db.Region(outer.to_itype(dbu)) - db.Region(inner.to_itype(dbu))


def zoom_panel(cell, layer_of, area, target):
    # Copy the shapes inside the area, magnified onto the target box
    dbu = cell.layout().dbu
    scale = target.width() / area.width()
    transform = db.ICplxTrans(scale, 0, False, db.DVector(target.left - area.left * scale,
                                                          target.bottom - area.bottom * scale) / dbu)
    clip = db.Region(area.to_itype(dbu))
    copies = {"quiet_cell": "zoom_cell", "macro": "macro", "mark": "mark", "wire": "wire"}
    for source, destination in copies.items():
        region = db.Region(cell.begin_shapes_rec(layer_of[source])) & clip
        cell.shapes(layer_of[destination]).insert(region.transformed(transform))
    cell.shapes(layer_of["die"]).insert(target)
    cell.shapes(layer_of["frame"]).insert(target)
    cell.shapes(layer_of["frame"]).insert(area)
    return scale


def legend(cell, layer_of, entries, left, bottom, pixel):
    # Put a swatch and a name for each colour in a row below the die
    size = 9 * pixel
    x = left
    y = bottom - 8 * pixel - size
    for style, text in entries:
        cell.shapes(layer_of[style]).insert(db.DBox(x, y, x + size, y + size))
        width = label(cell, layer_of, text, x + size + 4 * pixel, y + 1 * pixel, 8 * pixel, centre=False)
        x += size + width + 24 * pixel
    return y


def render(layout, layer_of, view_box, width, path):
    # Draw every layer filled in its colour, each later one on top
    height = int(round(width * view_box.height() / view_box.width()))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for style in layer_of:
        fill, frame, line_width, pattern = STYLES[style]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer_of[style]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.width = line_width
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(path, width, height, 0, 2, 0, view_box, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw a layout picture from OpenROAD databases")
    parser.add_argument("--database", required=True, help="the level to draw, an OpenROAD database")
    parser.add_argument("--block-database", help="a hardened block's database, whose macros are drawn in its instances")
    parser.add_argument("--highlight", help="instance name pattern of the cells to highlight, with their nets")
    parser.add_argument("--zoom", action="store_true", help="add a magnified panel of the highlighted cells")
    parser.add_argument("--labels", action="store_true", help="name each instance of the hardened block")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG file to write")
    arguments = parser.parse_args()
    if arguments.zoom and not arguments.highlight:
        parser.error("--zoom needs --highlight")
    started = time.time()

    # Read the databases
    for path in (arguments.database, arguments.block_database):
        if path and not os.path.exists(path):
            sys.exit(f"layout picture: {path} is missing")
    print(f"layout picture: reading {arguments.database}", flush=True)
    shapes = query(arguments.database, arguments.highlight)
    child = None
    if arguments.block_database:
        print(f"layout picture: reading {arguments.block_database}", flush=True)
        child = query(arguments.block_database)
    name = shapes["DIE"][0][0]
    die = box(shapes["DIE"][0])
    counts = dict(zip(shapes["COUNT"][0][0::2], shapes["COUNT"][0][1::2]))
    print(f"layout picture: {name} {die.width():.3f} x {die.height():.3f} um, {len(shapes['CELL'])} cells, "
          f"{len(shapes['BLOCK'])} blocks, {len(shapes['PIN'])} pin shapes", flush=True)
    if arguments.highlight:
        print(f"layout picture: {len(shapes['MARK'])} cells match {arguments.highlight}, "
              f"on {counts['nets']} signal nets with {len(shapes['WIRE'])} wire shapes", flush=True)
        if not shapes["MARK"]:
            sys.exit(f"layout picture: no cell of {name} matches {arguments.highlight}")

    # Set the scale from the width, leaving room for the zoomed panel
    margin = 0.02 * max(die.width(), die.height())
    span = die.width()
    if arguments.zoom:
        span += margin + die.height()
    pixel = (span + 2 * margin) / arguments.width

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layer_of = {}
    for number, style in enumerate(STYLES, start=1):
        layer_of[style] = layout.layer(number, 0)

    # Draw the die and the logic cells
    top.shapes(layer_of["die"]).insert(die)
    cell_style = "quiet_cell" if arguments.highlight else "cell"
    for fields in shapes["CELL"]:
        top.shapes(layer_of[cell_style]).insert(box(fields))

    # Draw the blocks, with the hardened block's own macros inside each instance
    child_cell = None
    if child:
        child_die = box(child["DIE"][0])
        child_cell = layout.create_cell(child["DIE"][0][0])
        for fields in child["BLOCK"]:
            child_cell.shapes(layer_of["macro"]).insert(box(fields).moved(-child_die.left, -child_die.bottom))
    blocks = 0
    macros = 0
    for fields in shapes["BLOCK"]:
        instance, master, orientation, x, y = fields[:5]
        outline = box(fields)
        if child_cell and master == child_cell.name:
            top.shapes(layer_of["block"]).insert(outline)
            transform = db.DTrans(ORIENTATIONS[orientation], db.DVector(float(x), float(y)))
            top.insert(db.DCellInstArray(child_cell.cell_index(), transform))
            blocks += 1
            macros += len(child["BLOCK"])
            if arguments.labels:
                label(top, layer_of, instance.replace("\\", ""), outline.center().x,
                      outline.top - 0.3 * outline.height(), 9 * pixel)
        else:
            top.shapes(layer_of["macro"]).insert(outline)
            macros += 1
    if child_cell:
        print(f"layout picture: {blocks} instances of {child_cell.name}, {macros} macros in all", flush=True)

    # Draw the pins as ticks that stay visible at any scale
    pins = pin_marks(top, layer_of, shapes["PIN"], die, pixel, arguments.highlight)
    print(f"layout picture: {pins['north']} north, {pins['south']} south and {pins['side']} side pin shapes",
          flush=True)

    # Draw the highlighted cells and their nets
    marked = db.DBox()
    for fields in shapes["MARK"]:
        top.shapes(layer_of["mark"]).insert(box(fields))
        marked += box(fields)
    for fields in shapes["WIRE"]:
        top.shapes(layer_of["wire"]).insert(box(fields))

    # Magnify the highlighted cells beside the die, in a square around them
    if arguments.zoom:
        side = max(marked.width(), marked.height()) * 1.3 + 4.0
        side = min(side, die.width(), die.height())
        area = db.DBox(marked.center(), marked.center()).enlarged(side / 2, side / 2)
        area = area.moved(max(die.left - area.left, 0) + min(die.right - area.right, 0),
                          max(die.bottom - area.bottom, 0) + min(die.top - area.top, 0))
        target = db.DBox(die.right + margin, die.bottom, die.right + margin + die.height(), die.top)
        scale = zoom_panel(top, layer_of, area, target)
        print(f"layout picture: zoomed {side:.1f} um around the highlighted cells by {scale:.1f}", flush=True)

        # Name each highlighted cell in the zoomed panel, without the pattern's common prefix
        prefix = arguments.highlight.split("*")[0].split("?")[0]
        for fields in shapes["MARK"]:
            cell_box = box(fields)
            x = target.left + (cell_box.right - area.left) * scale + 3 * pixel
            y = target.bottom + (cell_box.center().y - area.bottom) * scale - 3 * pixel
            label(top, layer_of, fields[0].replace("\\", "")[len(prefix):], x, y, 7 * pixel, centre=False)

    # Ring each highlighted cell, since it is a few pixels wide in the die
    for fields in shapes["MARK"]:
        top.shapes(layer_of["ring"]).insert(ring(box(fields).center(), 6 * pixel, pixel, layout.dbu))

    # Add the legend
    if arguments.highlight:
        entries = [("macro", "register file"), ("quiet_cell", "cells"),
                   ("mark", f"{arguments.highlight} ({len(shapes['MARK'])} cells)"), ("wire", "their nets")]
    else:
        entries = [("block", "bank"), ("macro", "register file"), ("cell", "top cells"),
                   ("pin_north", "north pins"), ("pin_south", "south pins")]
    bottom = legend(top, layer_of, entries, die.left, die.bottom, pixel)

    # Render
    view_box = db.DBox(die.left - margin, bottom - margin, die.left + span + margin, die.top + margin)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    height = render(layout, layer_of, view_box, arguments.width, arguments.output)
    print(f"layout picture: wrote {arguments.output}, {arguments.width} x {height} px, "
          f"in {time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
