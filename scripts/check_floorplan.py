"""Placed database against the floorplan, pin, macro, layer, scan and supply targets of the flow settings.

CHECK_FLOORPLAN_ODB names another database than the placed one. The check was seen to fail on a copy of
placed.odb with pix_valid moved to the north edge and LB3 turned R90, and on a copy with a signal wire on
TopMetal1; runs/check_floorplan.rst has the commands and the output.
"""
import os
import sys

import odb
from openroad import Design, Tech

SIDES = {"pix_": "W", "res_": "E", "d2d_": "N", "s_axi_": "S", "scan_": "S", "clk_": "S", "rst_": "S"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def setting(name):
    value = os.environ.get(name)
    if value is None or value == "":
        sys.exit(f"check_floorplan: flow setting {name} is not set")
    return value


def pin_side(inst):
    """Edge of a placed macro that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"W": x - box.xMin(), "E": box.xMax() - x, "S": y - box.yMin(), "N": box.yMax() - y}
    return min(distances, key=distances.get)


def wire_layers(wire):
    """Routing layers of a net's wire, vias by their top and bottom layers."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update((via.getTopLayer(), via.getBottomLayer()))
        elif operation == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update((via.getTopLayer(), via.getBottomLayer()))
        operation = decoder.next()
    return {layer.getName(): layer for layer in layers if layer is not None}.values()


def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main():
    odb_path = os.environ.get("CHECK_FLOORPLAN_ODB") or f"{setting('RESULTS')}/placed.odb"
    if not os.path.isfile(odb_path):
        sys.exit(f"check_floorplan: no database {odb_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    def passed(message):
        print(f"pass {message}")

    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Utilization: cells and macros over the core
    target = float(setting("UTILIZATION"))
    tolerance = float(setting("UTILIZATION_TOLERANCE"))
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if not inst.getMaster().isFiller())
    utilization = area / core.area()
    message = f"utilization {utilization:.1%}, target {target:.0%} +- {tolerance:.0%}"
    (passed if abs(utilization - target) <= tolerance else fail)(message)

    # Outline
    aspect = float(setting("ASPECT"))
    outline = die.dx() / die.dy()
    message = f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect {outline:.4f}, target {aspect} +- 1%"
    (passed if abs(outline / aspect - 1) <= 0.01 else fail)(message)

    # Outline fixed at RTL freeze
    frozen = [float(value) for value in setting("FROZEN_OUTLINE").split()]
    core_box = block.getCoreArea()
    actual = [die.dx() / dbu, die.dy() / dbu, core_box.xMin() / dbu, core_box.yMin() / dbu,
              core_box.xMax() / dbu, core_box.yMax() / dbu]
    message = "outline as frozen: " + " ".join(f"{value:.2f}" for value in actual)
    (passed if len(frozen) == 6 and all(abs(a - b) < 0.005 for a, b in zip(actual, frozen)) else fail)(message)

    # Macros: the planned set, inside the core, on the grid, apart, pins towards the channel or the centre band
    line_buffers = sorted((m for m in macros if m.getMaster().getName() == setting("LINE_BUFFER_MASTER")),
                          key=lambda inst: inst.getName())
    histograms = sorted((m for m in macros if m.getMaster().getName() == setting("HISTOGRAM_MASTER")),
                        key=lambda inst: inst.getName())
    if len(line_buffers) != 6 or len(histograms) != 4 or len(macros) != 10:
        fail(f"macros: {len(line_buffers)} line-buffer, {len(histograms)} histogram, {len(macros)} in all; "
             "expected 6, 4 and 10")
    grid = tech.getDB().getTech().getManufacturingGrid()
    expected = {}
    # Line-buffer columns face the channel between them; rows face the pixel channel, the upper row down
    rows = os.environ.get("MACRO_ARRANGEMENT", "columns") == "rows"
    for index, inst in enumerate(line_buffers):
        if rows:
            expected[inst.getName()] = (f"LB{index}", "S" if index < 3 else "N")
        else:
            expected[inst.getName()] = (f"LB{index}", "E" if index < 3 else "W")
    for index, inst in enumerate(histograms):
        expected[inst.getName()] = (f"H{index}", "S" if index < 2 else "N")
    for inst in macros:
        box = inst.getBBox()
        label, side = expected.get(inst.getName(), (inst.getName(), None))
        problems = []
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if not inside(box, core):
            problems.append("outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        if any(other is not inst and overlaps(box, other.getBBox()) for other in macros):
            problems.append("overlaps another macro")
        facing = pin_side(inst)
        if side and facing != side:
            problems.append(f"pins face {facing}, planned {side}")
        message = f"macro {label} {inst.getOrient()} pins {facing}"
        (fail(f"{message}: {', '.join(problems)}") if problems else passed(message))

    # Keep-outs: no cell within the halo of a macro
    halo = int(round(float(setting("MACRO_HALO")) * dbu))
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((inst, odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    intruders = [(cell, inst) for cell in cells for inst, keepout in keepouts
                 if cell.isPlaced() and overlaps(cell.getBBox(), keepout)]
    message = f"halo {setting('MACRO_HALO')} um around each macro: {len(intruders)} cells inside"
    if intruders:
        cell, inst = intruders[0]
        fail(f"{message}, first {cell.getName()} by {inst.getName()}")
    else:
        passed(message)
    unplaced = [cell for cell in cells if not cell.isPlaced()]
    message = f"placement: {len(unplaced)} unplaced cells"
    (fail if unplaced else passed)(message)

    # Pins: each interface on its edge
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for prefix, s in SIDES.items() if name.startswith(prefix)), None)
        pins = list(bterm.getBPins())
        if side is None or not pins:
            wrong.append(f"{name} unplanned or unplaced")
            continue
        box = pins[0].getBBox()
        actual = {"W": box.xMin() == die.xMin(), "E": box.xMax() == die.xMax(),
                  "S": box.yMin() == die.yMin(), "N": box.yMax() == die.yMax()}
        if not actual[side]:
            wrong.append(f"{name} not on side {side}")
    message = f"pins on their sides: {len(wrong)} misplaced"
    (fail(f"{message}: {', '.join(wrong[:5])}") if wrong else passed(message))

    # Signal layers
    allowed = [tech.getDB().getTech().findLayer(name) for name in SIGNAL_LAYERS]
    top = max(layer.getRoutingLevel() for layer in allowed)
    bottom = min(layer.getRoutingLevel() for layer in allowed)
    layers = [setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")]
    problems = [name for name in layers if name not in SIGNAL_LAYERS]
    stored = block.getMaxRoutingLayer()
    if stored and stored > top:
        problems.append(f"database routing layer level {stored}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if not bottom <= level <= top:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routed += 1
        for layer in wire_layers(net.getWire()):
            if layer.getRoutingLevel() > top:
                problems.append(f"net {net.getName()} on {layer.getName()}")
                break
    message = f"signal layers {layers[0]}-{layers[1]}, {routed} routed nets read"
    (fail(f"{message}: {', '.join(problems[:5])}") if problems else passed(message))

    # Scan: every flop has scan inputs; sizing may pick a stronger twin of the planned scan flop
    scan_flop = setting("SCAN_FLOP")
    flops = [cell for cell in cells if cell.getMaster().isSequential() and "gcp" not in cell.getMaster().getName()]
    plain = [cell for cell in flops
             if not {"SCD", "SCE"} <= {mterm.getName() for mterm in cell.getMaster().getMTerms()}]
    masters = {}
    for cell in flops:
        masters[cell.getMaster().getName()] = masters.get(cell.getMaster().getName(), 0) + 1
    message = f"scan: {len(flops) - len(plain)} of {len(flops)} flops are scan flops (" + \
        ", ".join(f"{count} {name}" for name, count in sorted(masters.items())) + ")"
    if not flops or scan_flop not in masters:
        fail(f"scan: no {scan_flop} found")
    elif plain:
        fail(f"{message}, first other {plain[0].getName()}")
    else:
        passed(message)

    # Supplies: every supply pin on its net, and each macro supply pin reached by the grid's vias
    loose = []
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    message = f"supply pins on their nets: {len(loose)} unconnected"
    (fail(f"{message}: {', '.join(loose[:5])}") if loose else passed(message))

    vias = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    vias.setdefault((net.getName(), via.getBottomLayer().getName()), []).append(
                        odb.Rect(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    # Via counts that the settings plan per macro label, on its supply pins in name order
    planned = os.environ.get("GRID_VIAS", "").split()
    planned = {planned[index]: [int(count) for count in planned[index + 1:index + 4]]
               for index in range(0, len(planned), 4)}
    for inst in macros:
        label = expected.get(inst.getName(), (inst.getName(), None))[0]
        outline = inst.getBBox()
        reached = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            count = 0
            for layer, shape in iterm.getGeometries():
                nearby = [box for box in vias.get((iterm.getNet().getName(), layer.getName()), [])
                          if overlaps(box, outline)]
                count += sum(1 for box in nearby if overlaps(box, shape))
            reached[iterm.getMTerm().getName()] = count
        missing = [name for name, count in reached.items() if count == 0]
        message = f"grid reaches {label}: " + ", ".join(f"{name} {count}" for name, count in sorted(reached.items()))
        counts = [count for _, count in sorted(reached.items())]
        if label in planned and counts != planned[label]:
            fail(f"{message}; planned {', '.join(str(count) for count in planned[label])}")
        else:
            (fail(f"{message}; no via on {', '.join(missing)}") if missing or not reached else passed(message))

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
