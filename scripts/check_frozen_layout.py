"""ECO revision's final database against the base's: macros and supply wiring exactly as in the base.

The ECO's sign-off keeps no placement frozen, since the ECO moves cells, and it cannot freeze Metal5, which
carries signals beside the supply straps, so the macros and the special wiring are compared here. A missing
database and a base without macros or Metal5 straps fail too.

    openroad -no_splash -python -exit scripts/check_frozen_layout.py --base build/sat_engine/final.odb \
        --eco build/sat_engine_eco/final.odb
"""
import argparse
import collections
import os
import sys

import odb

STRAP_LAYER = "Metal5"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base revision's final database")
    parser.add_argument("--eco", required=True, help="ECO revision's final database")
    parser.add_argument("--show", type=int, default=5, help="differences printed per item")
    return parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        print(f"check_frozen_layout: FAIL no database {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"check_frozen_layout: FAIL no block in {path}")
        sys.exit(1)
    return database, chip.getBlock()


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                     inst.getPlacementStatus())
    return found


def special_shapes(block):
    """Every box of the special wiring, as a count of (net, layers, kind, geometry)."""
    shapes = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    key = (net.getName(), layers, f"via {via.getName()}", tuple(box.getViaXY()),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax())
                else:
                    layers = (box.getTechLayer().getName(),)
                    key = (net.getName(), layers, f"wire {box.getWireShapeType()}", (box.getDirection(),),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes[key] += 1
    return shapes


def describe(key, dbu):
    net, layers, kind, _, x0, y0, x1, y1 = key
    return (f"{net} {kind} on {'/'.join(layers)} ({x0 / dbu:.3f} {y0 / dbu:.3f}) to "
            f"({x1 / dbu:.3f} {y1 / dbu:.3f})")


def main():
    args = arguments()
    base_db, base = read_block(args.base)
    eco_db, eco = read_block(args.eco)
    dbu = base.getDbUnitsPerMicron()
    failures = []

    def check(message, differences):
        if differences:
            failures.append(message)
            print(f"FAIL {message}")
            for line in differences[:args.show]:
                print(f"  {line}")
            if len(differences) > args.show:
                print(f"  and {len(differences) - args.show} more")
        else:
            print(f"pass {message}")

    # Macros
    base_macros = macros(base)
    eco_macros = macros(eco)
    differences = []
    for name in sorted(set(base_macros) | set(eco_macros)):
        before = base_macros.get(name)
        after = eco_macros.get(name)
        if before != after:
            differences.append(f"{name}: base {before}, ECO {after}")
    if not base_macros:
        differences.append(f"no macros in {args.base}")
    check(f"{len(base_macros)} macros in the base, {len(eco_macros)} in the ECO, master, location, "
          f"orientation and status alike", differences)

    # Supply grid
    base_shapes = special_shapes(base)
    eco_shapes = special_shapes(eco)
    for label, keep in ((f"{STRAP_LAYER} special wires and vias", lambda key: STRAP_LAYER in key[1]),
                        ("special wires and vias on every layer", lambda key: True)):
        before = collections.Counter({key: count for key, count in base_shapes.items() if keep(key)})
        after = collections.Counter({key: count for key, count in eco_shapes.items() if keep(key)})
        differences = [f"only in the base: {describe(key, dbu)}" for key in sorted(before - after)]
        differences += [f"only in the ECO: {describe(key, dbu)}" for key in sorted(after - before)]
        if not before:
            differences.append(f"none in {args.base}")
        check(f"{label}: {sum(before.values())} in the base, {sum(after.values())} in the ECO", differences)

    straps = sum(count for key, count in base_shapes.items()
                 if key[1] == (STRAP_LAYER,) and key[2].startswith("wire STRIPE"))
    check(f"{STRAP_LAYER} straps in the base: {straps}",
          [] if straps else [f"no {STRAP_LAYER} strap in {args.base}"])

    if failures:
        print(f"check_frozen_layout: {len(failures)} failed")
        sys.exit(1)
    print("check_frozen_layout: all passed")


if __name__ == "__main__":
    main()
