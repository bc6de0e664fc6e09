"""Antenna check of a layout's GDS, with the metal and gates inside its macros.

Sign-off's antenna check runs check_antennas on the routed database, which sees an SRAM only through its
LEF abstract. The kit's KLayout antenna deck reads the GDS, macros included, but counts a net as guarded as
soon as any diffusion of over 0.16 um2 lies on it, whichever metal joins that diffusion to the gate. This check
runs a stricter copy of that deck: on each layer, a driver's or diode's diffusion counts only once the metal up
to that layer joins it to the gate, so each layer's area adds to the cumulative ratio until then (rule Ant.b,
against the technology LEF's limit of 200 on every metal; Ant.d on the vias). The copy is made at run time
from the kit's deck in the work folder, with the substitutions below, each of which must apply exactly once.

The copy is pessimistic (a gate's net is charged with every layer below the one that joins its
diffusion), and a cumulative metal ratio up to --allowance (220 against the limit of 200) may stand: a gate
whose items are all of rule Ant.b, at or under the allowance, is listed as standing and does not fail the
check. Every other item of every rule fails it. So does a deck that does not run to its end, a report that is
missing, unreadable or short of a rule, and a kit deck that the substitutions no longer fit.

Under OpenROAD's Python with --db, each item also names the instance whose outline holds the marker and,
for a macro, its nearest input pin (the nearest pin, not a traced net).
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (pattern, replacement, regular expression): diodes never flag a whole net, and each layer's ratio is zero
# only where the diffusion on the net, as joined up to that layer, exceeds 0.16 um2
SUBSTITUTIONS = [
    ("area(d) > 0.16 ? 1 : 0", "0", False),
    ("{ var =>", '{ "d" => diode, var =>', False),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", False),
    (r"^ *script_dir = .*$", None, True),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck's cumulative figure for each rule
SUMS = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
        "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
        "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3",
        "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2"}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS] +
         [f"Ant.e_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


def fail(message):
    print(f"FAIL gds_antenna: {message}")
    sys.exit(1)


def strict_deck(kit_dir, out_path):
    source = os.path.join(kit_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, regex in SUBSTITUTIONS:
        if regex:
            replacement = f"script_dir = '{kit_dir}'"
            text, count = re.subn(pattern, lambda _match: replacement, text, flags=re.MULTILINE)
        else:
            count = text.count(pattern)
            text = text.replace(pattern, replacement)
        if count != 1:
            fail(f"the kit deck has {count} places for the substitution of {pattern!r}, not one")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {path} can't be read: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = category.findtext("description") or ""
    items = []
    items_node = root.find("items")
    for item in (items_node if items_node is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def points(values):
    """Coordinates (um) of the first polygon or box among an item's values"""
    for value in values:
        match = re.match(r"\s*(polygon|box|edge|path)\s*:\s*\(?(.*)", value)
        if match:
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(2))]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


def properties(values):
    """The figures that the deck attached to an item, by name (the ratios per layer and their sums)"""
    found = {}
    for value in values:
        match = re.match(r"\s*\[#?([A-Za-z0-9_]+)\]\s*float:\s*(\S+)", value)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


class Namer:
    def __init__(self, db_path):
        import odb  # OpenROAD's Python
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, db_path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def name(self, x, y):
        px, py = round(x * self.dbu), round(y * self.dbu)
        for inst in self.block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
                master = inst.getMaster()
                if master.getName().startswith("sg13g2_fill") or master.getName().startswith("sg13g2_decap"):
                    continue
                text = f"in {inst.getName()} ({master.getName()})"
                if master.isBlock():
                    nearest = None
                    for iterm in inst.getITerms():
                        if iterm.getMTerm().getIoType() != "INPUT" or iterm.getNet() is None:
                            continue
                        pin = iterm.getBBox()
                        distance = abs((pin.xMin() + pin.xMax()) / 2 - px) + abs((pin.yMin() + pin.yMax()) / 2 - py)
                        if nearest is None or distance < nearest[0]:
                            nearest = (distance, iterm)
                    if nearest:
                        iterm = nearest[1]
                        text += (f", nearest input pin {iterm.getMTerm().getName()} (net {iterm.getNet().getName()})"
                                 f" {nearest[0] / self.dbu:.0f} um away")
                else:
                    nets = sorted(f"{it.getMTerm().getName()}={it.getNet().getName()}" for it in inst.getITerms()
                                  if it.isInputSignal() and it.getNet() is not None)
                    if nets:
                        text += ", inputs " + " ".join(nets)
                return text
        return "outside every instance"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--db", help="the layout's database, to name the instance at each item (OpenROAD's Python)")
    parser.add_argument("--allowance", type=float, default=220.0,
                        help="cumulative metal ratio (Ant.b) up to which a gate may stand")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for the deck")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    lyrdb = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna_deck.log")
    for stale in (lyrdb, log):
        if os.path.exists(stale):
            os.remove(stale)
    strict_deck(os.path.join(pdk, DECK_DIR), deck)

    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={lyrdb}", "-rd", f"log={log}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {args.timeout} s")
    except OSError as error:
        fail(f"klayout can't run: {error}")
    seconds = time.time() - start
    with open(os.path.join(args.work, "klayout.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"klayout exited with {result.returncode}")
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    if errors:
        fail(f"klayout reported {errors[0]}")
    if "Executing rule Ant.i" not in result.stdout:
        fail("the deck's log does not reach its last rule (Ant.i)")
    if not os.path.isfile(lyrdb):
        fail(f"the deck wrote no report {lyrdb}")
    categories, items = read_report(lyrdb)
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report has no category for {', '.join(missing)}")
    unknown = sorted({category for category, _ in items if category not in categories})
    if unknown:
        fail(f"items of unknown categories {', '.join(unknown)}")

    namer = Namer(args.db) if args.db and items else None
    lines = [f"GDS antenna check of {args.gds} (cell {args.top}), strict copy of the kit's antenna deck",
             f"deck time {seconds:.0f} s at {args.threads} threads; {len(categories)} rules read, {len(items)} items",
             f"a gate stands where all its items are of rule Ant.b at a ratio of at most {args.allowance:.0f}", ""]
    counts = {}
    for category, _ in items:
        counts[category] = counts.get(category, 0) + 1
    for rule in RULES:
        lines.append(f"{rule:<16} {counts.get(rule, 0)}")
    lines.append("")
    # One line per gate: the rules it breaks, in the deck's order, and the cumulative ratio at the first and
    # at the worst of them
    gates = {}
    for category, values in items:
        where = points(values)
        key = (round(where[0], 3), round(where[1], 3)) if where else ("unread", len(gates))
        gate = gates.setdefault(key, {"rules": [], "figures": {}, "where": where})
        gate["rules"].append(category)
        gate["figures"].update(properties(values))
    failing = 0
    standing = 0
    for key, gate in gates.items():
        rules = sorted(gate["rules"], key=RULES.index)
        figures = [(rule, gate["figures"].get(SUMS.get(rule, ""))) for rule in rules]
        known = [(rule, value) for rule, value in figures if value is not None]
        stands = (all(rule.startswith("Ant.b_") for rule in rules) and len(known) == len(rules) and
                  max(value for _, value in known) <= args.allowance)
        if stands:
            standing += 1
        else:
            failing += 1
        where = gate["where"]
        text = "STANDS " if stands else "FAIL "
        text += f"at {where[0]:.2f} {where[1]:.2f} um: " if where else "at an unread place: "
        text += ", ".join(rules)
        if known:
            worst = max(known, key=lambda pair: pair[1])
            text += f"; ratio {known[0][1]:.0f} at {known[0][0]}"
            if worst[1] > known[0][1]:
                text += f", {worst[1]:.0f} at {worst[0]}"
        if namer and where:
            text += "; " + namer.name(*where)
        lines.append(text)
    verdict = "PASS" if not failing else "FAIL"
    lines.append("")
    lines.append(f"{verdict} gds_antenna: {len(items)} items on {len(gates)} gates, {failing} failing, "
                 f"{standing} standing at a ratio of at most {args.allowance:.0f}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    sys.exit(0 if not failing else 1)


if __name__ == "__main__":
    main()
