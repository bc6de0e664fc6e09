"""Buffer trees for the synchronized resets and the scan enable, in place of the repair's buffer chains.

Every source that reaches more than --min-sinks pins of the named kinds through buffers gets a tree of
at most --fanout loads a net, built by splitting its sinks at the median, x and y in turn. Port buffers
stay, so each port keeps its buffer, and they hang on the source itself rather than on a leaf of the tree.
It was seen to fail on the unplaced netlist (sinks without a place).
"""
import argparse
import math
import os
import sys

import odb
from openroad import Design, Tech


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in-db", required=True)
    parser.add_argument("--out-db", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pins", nargs="+", default=["RESET_B", "SCE"])
    parser.add_argument("--min-sinks", type=int, default=200)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--leaf-buffer", default="sg13g2_buf_2")
    parser.add_argument("--buffer", default="sg13g2_buf_4")
    parser.add_argument("--root-buffer", default="sg13g2_buf_8")
    args = parser.parse_args()
    if not os.path.isfile(args.in_db):
        sys.exit(f"fanout_trees: no database {args.in_db}")
    return args


def is_buffer(inst):
    master = inst.getMaster()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return master.getName().startswith("sg13g2_buf_") and len(inputs) == 1


def output_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def is_port_buffer(inst):
    net = input_iterm(inst).getNet()
    return net is not None and net.getBTermCount() > 0


def source_net(net):
    """Net of the first driver back from a sink that is no repair buffer."""
    while True:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()) or is_port_buffer(driver.getInst()):
            return net
        upstream = input_iterm(driver.getInst()).getNet()
        if upstream is None:
            return net
        net = upstream


def collect(net, sinks, buffers, ports):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        below = output_iterm(inst).getNet() if is_buffer(inst) else None
        if below is not None and below.getBTermCount() > 0:
            # A buffer that drives an output port (d2d_ready is the core reset) is driven from the source, and
            # repair buffers the wire to it. As a third-level leaf of the tree at 8.0 ns, the port was 0.08 ns
            # short of its 4.7 ns budget on release 1.0's routed layout.
            ports.append(iterm)
            collect(below, sinks, buffers, ports)
        elif is_buffer(inst):
            buffers.append(inst)
            if below is not None:
                collect(below, sinks, buffers, ports)
        else:
            sinks.append(iterm)


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def split(points, parts, axis=0):
    """Points cut at medians into the given number of parts, alternating axes."""
    if parts <= 1 or len(points) <= 1:
        return [points]
    points = sorted(points, key=lambda point: point[axis])
    left_parts = parts // 2
    cut = round(len(points) * left_parts / parts)
    return split(points[:cut], left_parts, 1 - axis) + split(points[cut:], parts - left_parts, 1 - axis)


class TreeBuilder:
    def __init__(self, block, args, label):
        self.block = block
        self.args = args
        self.label = label
        self.count = 0
        self.masters = {name: block.getDataBase().findMaster(name)
                        for name in (args.leaf_buffer, args.buffer, args.root_buffer)}
        for name, master in self.masters.items():
            if master is None:
                sys.exit(f"fanout_trees: no master {name}")
        self.levels = 0

    def buffer(self, master_name, x, y, driver_net):
        self.count += 1
        name = f"{self.label}_buffer_{self.count}"
        inst = odb.dbInst_create(self.block, self.masters[master_name], name)
        master = inst.getMaster()
        inst.setLocation(int(x - master.getWidth() / 2), int(y - master.getHeight() / 2))
        inst.setPlacementStatus("PLACED")
        input_iterm(inst).connect(driver_net)
        net = odb.dbNet_create(self.block, f"{self.label}_net_{self.count}")
        output_iterm(inst).connect(net)
        return net

    def build(self, sinks, driver_net, depth=0):
        """sinks: list of (x, y, iterm)."""
        self.levels = max(self.levels, depth)
        fanout = self.args.fanout
        if len(sinks) <= fanout:
            for _, _, iterm in sinks:
                iterm.connect(driver_net)
            return
        below = math.ceil(math.log(len(sinks), fanout)) - 1
        parts = min(fanout, math.ceil(len(sinks) / fanout ** below))
        for part in split(sinks, parts):
            x = sum(point[0] for point in part) / len(part)
            y = sum(point[1] for point in part) / len(part)
            if len(part) <= fanout:
                master = self.args.leaf_buffer
            elif depth == 0:
                master = self.args.root_buffer
            else:
                master = self.args.buffer
            self.build(part, self.buffer(master, x, y, driver_net), depth + 1)


def main():
    args = arguments()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.in_db)
    block = design.getBlock()

    # Sources of the named pins
    sources = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() not in args.pins or iterm.getNet() is None:
                continue
            root = source_net(iterm.getNet())
            sources.setdefault(root.getId(), root)
    lines = []
    rebuilt = 0
    for root in sorted(sources.values(), key=lambda net: net.getName()):
        sinks = []
        buffers = []
        ports = []
        collect(root, sinks, buffers, ports)
        if len(sinks) < args.min_sinks:
            continue
        unplaced = [iterm for iterm in sinks if not iterm.getInst().isPlaced()]
        if unplaced:
            sys.exit(f"fanout_trees: {root.getName()} reaches the unplaced {unplaced[0].getInst().getName()}")

        for iterm in sinks + ports:
            iterm.disconnect()
        for inst in buffers:
            net = output_iterm(inst).getNet()
            odb.dbInst_destroy(inst)
            if net is not None and net.getITermCount() == 0 and net.getBTermCount() == 0:
                odb.dbNet_destroy(net)
        label = root.getName().replace("/", "_").replace("\\", "").replace("[", "_").replace("]", "")
        builder = TreeBuilder(block, args, f"tree_{label}")
        builder.build([(*location(iterm), iterm) for iterm in sinks], root)
        for iterm in ports:
            iterm.connect(root)
        rebuilt += 1
        lines.append(f"{root.getName()}: {len(sinks)} sinks, {len(buffers)} repair buffers removed, "
                     f"{builder.count} tree buffers in {builder.levels} levels, "
                     f"{len(ports)} port buffers on the source")
    if not rebuilt:
        sys.exit(f"fanout_trees: no source reaches {args.min_sinks} or more {' '.join(args.pins)} pins")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    with open(args.report, "w") as handle:
        handle.write(report)
    design.writeDb(args.out_db)


if __name__ == "__main__":
    main()
