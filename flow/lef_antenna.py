"""Antenna areas of the signal pins, added to the abstract LEF that write_abstract_lef leaves without them.

Each signal pin gets the gate and diffusion area of the cell pins on its net inside the block, from the
cells' own LEF antenna data, and the block's own metal and cut area of that net per layer. Gate and
diffusion area are given on the pin's layer, so the chip's checker sees the gates from that layer up.
A pin whose net reaches no gate gets a comment in place of a gate area. Supply pins get nothing.
"""
import argparse
import os
import sys

import odb
from openroad import Design, Tech


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="final database of the revision")
    parser.add_argument("--lef", required=True, help="abstract LEF as written by write_abstract_lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="table of the values per pin")
    args = parser.parse_args()
    for path in (args.db, args.lef):
        if not os.path.isfile(path):
            sys.exit(f"lef_antenna: no file {path}")
    return args


def top_entry(entries):
    """Value of the entry on the highest layer, which holds everything connected by then."""
    best = None
    for value, layer in entries:
        number = layer.getNumber() if layer is not None else -1
        if best is None or number >= best[0]:
            best = (number, value)
    return best[1] if best else 0.0


def gate_area(mterm):
    if mterm.getIoType() not in ("INPUT", "INOUT") or not mterm.hasDefaultAntennaModel():
        return 0.0
    return top_entry(mterm.getDefaultAntennaModel().getGateArea())


def diff_area(mterm):
    return top_entry(mterm.getDiffArea())


def union_area(rects):
    """Area in DBU squared covered by rectangles (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def via_boxes(shape):
    """Boxes of a via shape on its metal and cut layers, placed at the via's origin."""
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        boxes.append((layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def wire_areas(net, dbu):
    """Metal and cut area of the net's routing per layer, in square microns."""
    wire = net.getWire()
    if wire is None:
        return {}
    rects = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                for layer, rect in via_boxes(shape):
                    rects.setdefault(layer, []).append(rect)
            else:
                box = shape.getBox()
                rects.setdefault(shape.getTechLayer(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return {layer: union_area(layer_rects) / dbu / dbu for layer, layer_rects in rects.items()}


def pin_layer(bterm):
    layers = {box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        sys.exit(f"lef_antenna: pin {bterm.getName()} has shapes on {len(layers)} layers")
    return layers.pop()


def pin_antenna(bterm, dbu):
    net = bterm.getNet()
    gates = []
    diff = 0.0
    for iterm in net.getITerms():
        area = gate_area(iterm.getMTerm())
        if area > 0:
            gates.append(area)
        diff += diff_area(iterm.getMTerm())
    return {
        "name": bterm.getName(),
        "direction": bterm.getIoType(),
        "layer": pin_layer(bterm),
        "gate": sum(gates),
        "gates": len(gates),
        "diff": diff,
        "wire": wire_areas(net, dbu),
    }


def statements(antenna):
    layer = antenna["layer"].getName()
    lines = []
    ordered = sorted(antenna["wire"].items(), key=lambda item: item[0].getNumber())
    for wire_layer, area in ordered:
        if wire_layer.getType() == "ROUTING":
            lines.append(f"ANTENNAPARTIALMETALAREA {area:.4f} LAYER {wire_layer.getName()} ;")
    for wire_layer, area in ordered:
        if wire_layer.getType() == "CUT":
            lines.append(f"ANTENNAPARTIALCUTAREA {area:.4f} LAYER {wire_layer.getName()} ;")
    if antenna["diff"] > 0:
        lines.append(f"ANTENNADIFFAREA {antenna['diff']:.4f} LAYER {layer} ;")
    if antenna["gate"] > 0:
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"  ANTENNAGATEAREA {antenna['gate']:.4f} LAYER {layer} ;")
    elif antenna["direction"] in ("INPUT", "INOUT"):
        lines.append("# no gate on this pin's net inside the block")
    return lines


def annotate(text, antennas, script):
    """Abstract LEF with the statements after each signal pin's USE line."""
    lines = text.splitlines()
    if any(line.lstrip().startswith("ANTENNA") for line in lines):
        sys.exit("lef_antenna: the input LEF has antenna statements already")
    out = [f"# Antenna areas of the signal pins generated by {script} from the block's final database"]
    pin = None
    seen = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        out.append(line)
        if pin in antennas and words[:1] == ["USE"]:
            indent = line[:len(line) - len(line.lstrip())]
            out.extend(indent + statement for statement in statements(antennas[pin]))
            seen.add(pin)
    missing = sorted(set(antennas) - seen)
    if missing:
        sys.exit(f"lef_antenna: pins without a USE line in the LEF: {' '.join(missing)}")
    return "\n".join(out) + "\n"


def main():
    args = arguments()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    antennas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        antennas[bterm.getName()] = pin_antenna(bterm, dbu)

    with open(args.lef) as source:
        text = annotate(source.read(), antennas, "flow/lef_antenna.py")
    with open(args.out, "w") as target:
        target.write(text)

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"{'pin':<20} {'dir':<6} {'layer':<7} {'gates':>5} {'gate um2':>9} {'diff um2':>9} "
                         f"{'metal um2':>10}\n")
            for name, antenna in sorted(antennas.items()):
                metal = sum(area for layer, area in antenna["wire"].items() if layer.getType() == "ROUTING")
                report.write(f"{name:<20} {antenna['direction']:<6} {antenna['layer'].getName():<7} "
                             f"{antenna['gates']:>5} {antenna['gate']:>9.4f} {antenna['diff']:>9.4f} "
                             f"{metal:>10.4f}\n")
    print(f"lef_antenna: {len(antennas)} signal pins annotated in {args.out}")


main()
