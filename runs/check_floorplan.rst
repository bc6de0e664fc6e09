Floorplan check on a damaged database
=====================================

``scripts/check_floorplan.py`` must fail when the placed design leaves the floorplan. We made a copy of
``build/sat_engine/placed.odb`` with one pin on the wrong edge and one line-buffer macro turned the wrong
way, and pointed the check at it with ``CHECK_FLOORPLAN_ODB``. The copy was made in an ``openroad -python``
session:

.. code-block:: python

    tech = Tech()
    design = Design(tech)
    design.readDb("build/sat_engine/placed.odb")
    block = design.getBlock()
    bterm = block.findBTerm("pix_valid")
    odb.dbBPin.destroy(next(iter(bterm.getBPins())))
    pin = odb.dbBPin.create(bterm)
    die = block.getDieArea()
    odb.dbBox.create(pin, block.getDataBase().getTech().findLayer("Metal2"),
                     1200000, die.yMax() - 800, 1200200, die.yMax())
    pin.setPlacementStatus("PLACED")
    lb3 = sorted((i for i in block.getInsts()
                  if i.getMaster().getName() == "RM_IHPSG13_1P_512x32_c2_bm_bist"),
                 key=lambda i: i.getName())[3]
    box = lb3.getBBox()
    lb3.setPlacementStatus("PLACED")
    lb3.setOrient("R90")
    lb3.setLocation(box.xMin(), box.yMin())
    design.writeDb("build/sat_engine/placed_damaged.odb")

The check, with the flow settings in the environment as ``make check-floorplan`` sets them::

    CHECK_FLOORPLAN_ODB=build/sat_engine/placed_damaged.odb openroad -no_splash -python -exit scripts/check_floorplan.py

exited with status 1::

    FAIL macro LB3 R90 pins E: status PLACED, pins face E, planned W
    FAIL halo 40 um around each macro: 926 cells inside, first _35636_ by u_line_buffer\/g_row\[3\].u_sram\/u_macro
    FAIL pins on their sides: 1 misplaced: pix_valid not on side W
    check_floorplan: 3 failed

The turned macro also moved, since its location counts from the rotated origin, so the halo check caught
cells under it as well. On the placed database itself the same command passes every item.

Earlier faults the check found in the flow itself: buffers that repair added after the power grid had no
supply connection (9,408 unconnected supply pins, fixed by ``global_connect`` after each repair), and
sizing had replaced 34 scan flops by ``sg13g2_sdfrbpq_2``; the check now accepts any flop with scan
inputs and lists the masters it found.

Signal wires above Metal5
-------------------------

The signal-layer item walked each net's shapes through ``odb.getWireShapes``, behind a ``hasattr`` test.
The installed OpenROAD's Python module has no such function, so the loop ran over an empty list and the
item passed on every database without reading a wire. It now decodes each routed net's wire with
``odb.dbWireDecoder`` (paths and both layers of each via), prints how many routed nets it read, and a
missing API stops the script, which fails the check.

A copy of the CI database of this commit (``build/sat_engine/ci_legal.odb``) got one wire on TopMetal1 on
``pix_data[0]`` in an ``openroad -python`` session:

.. code-block:: python

    design.readDb("build/sat_engine/ci_legal.odb")
    net = design.getBlock().findNet("pix_data[0]")
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire() or odb.dbWire.create(net))
    encoder.newPath(tech.getDB().getTech().findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(100000, 100000)
    encoder.addPoint(150000, 100000)
    encoder.end()
    design.writeDb("top_wire.odb")

The check on that copy exited with status 1::

    FAIL signal layers Metal2-Metal5, 1 routed nets read: net pix_data[0] on TopMetal1
    check_floorplan: 1 failed

On the unchanged CI database the item reads ``pass signal layers Metal2-Metal5, 0 routed nets read``,
since nothing is routed at placement. In ``make signoff`` the check runs on each design's final database,
where the item reads every routed net (the count is in each design's ``check_floorplan`` log).
