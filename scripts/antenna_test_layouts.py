"""Small layouts on which the GDS antenna check (check_gds_antenna.py) must fail or pass.

Each holds an sg13g2_inv_1 whose input A is joined by Via1 to a Metal2 plate, 1.415 um high, on a gate of
0.24 um2; the first three have a plate of 142 um2 (a ratio of about 590 on Metal2, against the limit of 200):
  bare     no diode: fails.
  late     an sg13g2_antennanp joined to the plate only through Metal3, so that its diffusion guards the gate
           from Metal3 up and not on Metal1 and Metal2: fails. The kit's own deck passes this one, since it
           counts any diffusion on the net.
  guarded  the same diode joined to the plate by Via1: passes.
  marginal no diode, with a plate of 50.7 um2 (a ratio of about 210): stands under the allowance of 220, so
           passes.
  over     no diode, with a plate of 55.6 um2 (about 230): fails.
The cells come from the kit's GDS at run time; the layouts are written to --out and never kept.
"""

import argparse
import os
import sys

import klayout.db as kdb

CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
DIODE_X = -50.0
# West end of the plate (um) in each case; its east end is at 0.62
PLATE_WEST = {"bare": -100.0, "late": -100.0, "guarded": -100.0, "marginal": -35.2, "over": -38.66}
CASES = list(PLATE_WEST)


def build(kit_gds, case, path):
    layout = kdb.Layout()
    layout.read(kit_gds)
    layout.dbu = 0.001
    cells = {name: layout.cell(name) for name in ("sg13g2_inv_1", "sg13g2_antennanp")}
    for name, cell in cells.items():
        if cell is None:
            sys.exit(f"antenna_test_layouts: no {name} in {kit_gds}")
    top = layout.create_cell("antenna_test")
    layer = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(kdb.DBox(x1, y1, x2, y2))

    top.insert(kdb.DCellInstArray(cells["sg13g2_inv_1"].cell_index(), kdb.DTrans(0, 0)))
    # Via1 on the inverter's pin A (Metal1 0.31 1.52 0.625 1.85 in its LEF) and the Metal2 plate
    box("Via1", 0.38, 1.59, 0.57, 1.78)
    box("Metal2", PLATE_WEST[case], 1.185, 0.62, 2.6)
    if case in ("late", "guarded"):
        top.insert(kdb.DCellInstArray(cells["sg13g2_antennanp"].cell_index(), kdb.DTrans(kdb.DVector(DIODE_X, 0))))
    if case == "guarded":
        # Via1 on the diode's pin A (Metal1 0.38 2.08 0.98 2.68), under the plate
        box("Via1", DIODE_X + 0.58, 2.29, DIODE_X + 0.77, 2.48)
    elif case == "late":
        # Via1 on the diode's lower pin A shape (Metal1 0.405 0.57 1.05 1.16) to a Metal2 pad clear of the plate,
        # Via2 to a Metal3 bridge, and Via2 down to the plate
        box("Via1", DIODE_X + 0.58, 0.70, DIODE_X + 0.77, 0.89)
        box("Metal2", DIODE_X + 0.45, 0.60, DIODE_X + 0.95, 1.00)
        box("Via2", DIODE_X + 0.60, 0.70, DIODE_X + 0.79, 0.89)
        box("Metal3", DIODE_X + 0.50, 0.60, DIODE_X + 0.90, 1.60)
        box("Via2", DIODE_X + 0.60, 1.30, DIODE_X + 0.79, 1.49)
    options = kdb.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("antenna_test_layouts: PDK_ROOT is not set")
    kit_gds = os.path.join(pdk, CELL_GDS)
    if not os.path.isfile(kit_gds):
        sys.exit(f"antenna_test_layouts: no {kit_gds}")
    os.makedirs(args.out, exist_ok=True)
    for case in CASES:
        path = os.path.join(args.out, f"{case}.gds")
        build(kit_gds, case, path)
        print(f"antenna_test_layouts: {path}")


if __name__ == "__main__":
    main()
