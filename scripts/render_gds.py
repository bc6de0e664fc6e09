"""PNG of the block's GDS for the README: SRAM macros, power straps, signal routing and cell density, drawn by KLayout."""
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay
import numpy as np

# Between the widest signal wire (0.4 um clock trunk) and the narrowest power shape (0.62 um via pad)
POWER_MIN_WIDTH_UM = 0.5
STRAP_MIN_LENGTH_UM = 20.0
DENSITY_WINDOW_UM = 20.0
MARGIN_PX = 6

# Drawn bottom up: label, colour, opacity, coverage gain. A signal wire covers about a tenth of a pixel, so its
# coverage is scaled up until a few wires in one pixel make it opaque.
LAYERS = {
    "cells": ("standard cells", 0xcdb27a, 0.9, 1.0),
    "macros": ("SRAM macros", 0x9aa1ab, 1.0, 1.0),
    "Metal2": ("Metal2", 0x2f6fd0, 0.75, 3.0),
    "Metal3": ("Metal3", 0x1f9a48, 0.75, 3.0),
    "Metal4": ("Metal4", 0xf08a00, 0.75, 3.0),
    "Metal5": ("Metal5", 0xb02cc0, 0.75, 3.0),
    "Metal5 power": ("Metal5 straps", 0xc0141e, 0.6, 1.0),
    "TopMetal1 power": ("TopMetal1 straps", 0x14245e, 0.6, 1.0),
}
INK = 0x202020
MACRO_EDGE = 0x3d434c


def fail(message):
    sys.exit(f"render_gds: {message}")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    parser.add_argument("--title", help="title line (default: top cell, GDS file and the repository's commit)")
    parser.add_argument("--lyp", help="the kit's layer properties (default: under $PDK_ROOT)")
    args = parser.parse_args()
    if args.lyp is None:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set and no --lyp was given")
        args.lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(args.lyp):
        fail(f"missing layer properties {args.lyp}")
    if not os.path.isfile(args.gds):
        fail(f"missing GDS {args.gds}")
    if os.path.getsize(args.gds) == 0:
        fail(f"empty GDS {args.gds}")
    # KLayout reads any format it recognizes, so a DEF given here would load. It is refused by its first bytes.
    with open(args.gds, "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            fail(f"{args.gds} does not begin with a GDS header record")
    if args.width < 600:
        fail(f"width {args.width} px is too small for the legend")
    return args


def kit_layers(path, names):
    found = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name in names and source:
            number, datatype = source.split("@")[0].split("/")
            found[name] = db.LayerInfo(int(number), int(datatype))
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path} does not define {', '.join(missing)}")
    return found


def load(args):
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"no cell {args.top} in {args.gds} (top cells: {tops})")
    if top.bbox().empty():
        fail(f"cell {args.top} in {args.gds} is empty")
    return layout, top


def default_title(args):
    folder = os.path.dirname(os.path.abspath(__file__))
    try:
        result = subprocess.run(["git", "-C", folder, "describe", "--always", "--dirty", "--abbrev=7"],
                                capture_output=True, text=True)
        commit = f", commit {result.stdout.strip()}" if result.returncode == 0 else ""
    except OSError:
        commit = ""
    return f"{args.top}: {os.path.basename(args.gds)}{commit}"


def regions(layout, top, kit):
    found = {key: db.Region() for key in LAYERS}

    # Macros and logic cells by master name
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        if not name.startswith("sg13g2_"):
            found["macros"].insert(instance.bbox())
        elif not name.startswith(("sg13g2_fill", "sg13g2_decap")):
            found["cells"].insert(instance.bbox())

    # Signal routing of the top cell
    for metal in ["Metal2", "Metal3", "Metal4"]:
        index = layout.find_layer(kit[f"{metal}.drawing"])
        if index is not None:
            found[metal] = db.Region(top.shapes(index)).merged()

    # Power by opening, Metal5 signal as the rest
    half = int(POWER_MIN_WIDTH_UM / layout.dbu / 2)
    for metal in ["Metal5", "TopMetal1"]:
        index = layout.find_layer(kit[f"{metal}.drawing"])
        if index is None:
            fail(f"{top.name} has no {metal}")
        drawn = db.Region(top.shapes(index)).merged()
        power = drawn.sized(-half).sized(half) & drawn
        found[f"{metal} power"] = power
        if metal == "Metal5":
            found["Metal5"] = drawn - power
    return found


def smooth(values, size):
    kernel = np.ones(size) / size
    rows = np.apply_along_axis(np.convolve, 1, values, kernel, mode="same")
    return np.apply_along_axis(np.convolve, 0, rows, kernel, mode="same")


def composite(found, origin, pixel, columns, rows, dbu):
    picture = np.ones((rows, columns, 3))
    for key, (_, colour, opacity, gain) in LAYERS.items():
        coverage = np.array(found[key].rasterize(origin, db.Vector(pixel, pixel), columns, rows)) / pixel ** 2
        if key == "cells":
            coverage = smooth(coverage, max(1, round(DENSITY_WINDOW_UM / (pixel * dbu))))
        alpha = (np.clip(coverage * gain, 0.0, 1.0) * opacity)[..., None]
        rgb = np.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0
        picture = picture * (1.0 - alpha) + rgb * alpha
    return picture


def main():
    start = time.monotonic()
    args = arguments()
    kit = kit_layers(args.lyp, ["Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing",
                                "TopMetal1.drawing"])
    layout, top = load(args)
    dbu = layout.dbu
    die = top.bbox()
    found = regions(layout, top, kit)
    macros = found["macros"].count()
    straps = {metal: found[f"{metal} power"].with_bbox_max(int(STRAP_MIN_LENGTH_UM / dbu), None, False).count()
              for metal in ["Metal5", "TopMetal1"]}

    # The pixel is a whole number of database units and the margins whole pixels, so the picture lands on the
    # output grid unscaled.
    pixel = -(-die.width() // (args.width - 2 * MARGIN_PX))
    columns = -(-die.width() // pixel)
    rows = -(-die.height() // pixel)
    picture = composite(found, die.p1, pixel, columns, rows, dbu)
    image = lay.Image(columns, rows, db.DCplxTrans(pixel * dbu, 0, False, die.p1.to_dtype(dbu)),
                      *(picture[..., channel].ravel().tolist() for channel in range(3)))

    # Title, outlines and legend
    overlay = db.Layout()
    overlay.dbu = dbu
    canvas = overlay.create_cell("overlay")
    ink = overlay.layer(1, 0)
    edges = overlay.layer(2, 0)
    swatches = {key: overlay.layer(10 + index, 0) for index, key in enumerate(LAYERS)}
    canvas.shapes(edges).insert(die)
    canvas.shapes(edges).insert(found["macros"])
    unit = pixel * (args.width // 100)
    title = db.Text(args.title or default_title(args), db.Trans(db.Vector(die.left, die.top + unit)))
    title.size = int(1.4 * unit)
    title.font = 2
    canvas.shapes(ink).insert(title)
    for index, (key, (label, *_)) in enumerate(LAYERS.items()):
        x = die.left + (index % 4) * 20 * unit
        y = die.bottom - (2 + index // 4 * 2) * unit - unit // 2
        canvas.shapes(swatches[key]).insert(db.Box(x, y, x + int(1.8 * unit), y + int(1.2 * unit)))
        text = db.Text(label, db.Trans(db.Vector(x + int(2.4 * unit), y + unit // 10)))
        text.size = int(1.2 * unit)
        text.font = 2
        canvas.shapes(ink).insert(text)

    # Render
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-font", "2")]:
        view.set_config(key, value)
    cellview = view.show_layout(overlay, False)
    view.clear_layers()

    # Fill, frame, dither pattern (0 solid, 1 hollow) and frame width. Text gets no frame because KLayout marks
    # the origin of a framed text with a dot.
    styles = [(ink, INK, INK, 0, 0), (edges, MACRO_EDGE, MACRO_EDGE, 1, 1)] + \
        [(swatches[key], colour, MACRO_EDGE, 0, 1) for key, (_, colour, *_) in LAYERS.items()]
    for layer, fill, frame_colour, dither, width in styles:
        info = overlay.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(image)
    view.max_hier()

    # Write
    left = die.left - MARGIN_PX * pixel
    bottom = die.bottom - 6 * unit
    height = -(-(die.top + 3 * unit - bottom) // pixel)
    frame = db.Box(left, bottom, left + args.width * pixel, bottom + height * pixel)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame.to_dtype(dbu), False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"KLayout wrote no image to {args.out}")
    print(f"render_gds: {args.out}: {args.width} x {height} px, {macros} macros, {straps['Metal5']} Metal5 and "
          f"{straps['TopMetal1']} TopMetal1 straps, {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
