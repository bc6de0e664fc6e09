#!/usr/bin/env python3
"""Port slack of each revision's Liberty model in a wrapper against flat timing of its layout."""
import argparse
import glob
import os
import re
import subprocess
import sys

REVISIONS = {
    "sat_engine": {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"},
    "sat_engine_eco": {"func": "eco/constraints/func.sdc", "shift": "eco/constraints/shift.sdc"},
    "sat_engine_125": {"func": "constraints/sat_engine_125/func.sdc", "shift": "constraints/sat_engine_125/shift.sdc"},
    "sat_engine_compact": {"func": "constraints/sat_engine_compact/func.sdc",
                           "shift": "constraints/sat_engine_compact/shift.sdc"},
}
CORNERS = ("slow", "fast")


def run(command, environment, log):
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"model_correlation: {' '.join(command)} failed, see {log}")


def load(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            direction, check, port, slack, other = line.rstrip("\n").split("\t")
            slacks[(direction, check, port)] = (float(slack), other)
    return slacks


def sdc_driver(path):
    """The one driving cell of the data inputs in a written SDC, or None."""
    clocks = set()
    cells = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"create_clock .*\[get_ports \{(\S+)\}\]", line)
            if match:
                clocks.add(match.group(1))
            match = re.match(r"set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]", line)
            if match:
                cells[match.group(2)] = match.group(1)
    found = {cell for port, cell in cells.items() if port not in clocks}
    return found.pop() if len(found) == 1 else None


def signoff_paths(folder, mode, corner):
    """Startpoint, endpoint and slack of each path in sign-off's setup and hold reports."""
    paths = {}
    found = glob.glob(os.path.join(folder, "timing", mode, f"{corner}_*"))
    if len(found) != 1:
        sys.exit(f"model_correlation: no single {corner} corner under {folder}/timing/{mode}")
    for check in ("setup", "hold"):
        start = end = None
        with open(os.path.join(found[0], f"{check}.rpt")) as lines:
            for line in lines:
                words = line.split()
                if line.startswith("Startpoint:"):
                    start = words[1]
                elif line.startswith("Endpoint:"):
                    end = words[1]
                elif len(words) >= 2 and words[1] == "slack":
                    paths[(check, start, end)] = float(words[0])
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder with one results folder per revision")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--count", type=int, default=5, help="worst paths per direction and check")
    parser.add_argument("--revisions", nargs="+", default=list(REVISIONS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--report", help="table as text")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="REVISION=FOLDER",
                        help="sign-off output whose reported port paths the flat side must equal")
    parser.add_argument("--drivers", nargs="*", default=os.environ.get("CORRELATION_DRIVERS", "").split(),
                        metavar="CELL", help="buffers that also drive every data input in place of the SDC's "
                        "driving cell, on both sides (default: CORRELATION_DRIVERS, else none)")
    arguments = parser.parse_args()

    libraries = {
        "slow": [os.environ["LIB_SLOW"]] + os.environ["SRAM_LIBS_SLOW"].split(),
        "fast": [os.environ["LIB_FAST"]] + os.environ["SRAM_LIBS_FAST"].split(),
    }
    signoff = dict(pair.split("=", 1) for pair in arguments.signoff)
    rows = []
    agreements = []
    checks = misses = 0
    for revision in arguments.revisions:
        for mode in arguments.modes:
            sdc = REVISIONS[revision][mode]
            for corner, driver in [(corner, driver) for corner in arguments.corners
                                   for driver in [None] + arguments.drivers]:
                results = os.path.join(arguments.build, revision)
                view = revision if mode == "func" else f"{revision}_{mode}"
                model = os.path.join(results, "views", f"{view}_{corner}.lib")
                work = os.path.join(arguments.work, f"{revision}_{mode}_{corner}" + (f"_{driver}" if driver else ""))
                os.makedirs(work, exist_ok=True)
                spef = os.path.join(results, f"final_{corner}.spef")
                for needed in (os.path.join(results, "final.odb"), spef, model):
                    if not os.path.exists(needed):
                        sys.exit(f"model_correlation: {needed} is missing")
                for stale in ("flat.txt", "model.txt", "wrapper.sdc", "wrapper.v"):
                    if os.path.exists(os.path.join(work, stale)):
                        os.remove(os.path.join(work, stale))
                environment = dict(os.environ, CORRELATION_CORNER=corner, CORRELATION_WORK=work,
                                   CORRELATION_RESULTS=results, CORRELATION_SDC=sdc, CORRELATION_MODEL=model,
                                   CORRELATION_DESIGN="sat_engine", TMPDIR="/tmp")
                environment.pop("CORRELATION_DRIVER", None)
                if driver:
                    environment["CORRELATION_DRIVER"] = driver
                threads = ["-threads", str(arguments.threads)]
                run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", *threads, "-exit",
                     "flow/model_correlation.tcl"],
                    dict(environment, CORRELATION_SIDE="flat", CORRELATION_LIBS=" ".join(libraries[corner])),
                    os.path.join(work, "flat.log"))
                run([os.environ.get("STA", "sta"), "-no_init", "-no_splash", *threads, "-exit",
                     "flow/model_correlation.tcl"],
                    dict(environment, CORRELATION_SIDE="model", CORRELATION_LIBS=libraries[corner][0]),
                    os.path.join(work, "model.log"))
                flat = load(os.path.join(work, "flat.txt"))
                wrapped = load(os.path.join(work, "model.txt"))
                drive = sdc_driver(os.path.join(work, "wrapper.sdc")) or "sdc"
                if driver and drive != driver:
                    sys.exit(f"model_correlation: the wrapper of {work} is driven by {drive}, not {driver}")

                # Flat slack of every port path that sign-off reports, to within 0.5 ps, with the SDC's own drive
                if revision in signoff and not driver:
                    matched = 0
                    for (check, start, end), slack in signoff_paths(signoff[revision], mode, corner).items():
                        for (direction, flat_check, port), (flat_slack, inner) in flat.items():
                            owner = inner.rsplit("/", 1)[0]
                            if flat_check != check or (start, end) != ((port, owner) if direction == "input"
                                                                       else (owner, port)):
                                continue
                            matched += 1
                            status = "ok" if abs(flat_slack - slack) <= 0.0005 else "MISS"
                            checks += 1
                            misses += status == "MISS"
                            agreements.append(f"{status:<6} {revision} {corner} {mode} {check} {start} -> {end}: "
                                              f"flat {flat_slack:.4f} ns, sign-off {slack:.4f} ns")
                    if not matched:
                        checks += 1
                        misses += 1
                        agreements.append(f"MISS   {revision} {corner} {mode}: no port path of sign-off's reports "
                                          "in the flat timing")

                # The worst ports of either side, so that a port that only the model puts low shows too
                for direction in ("input", "output"):
                    for check in ("setup", "hold"):
                        keys = [key for key in flat if key[:2] == (direction, check)]
                        worst = sorted(keys, key=lambda key: flat[key][0])[:arguments.count]
                        model_keys = [key for key in wrapped if key[:2] == (direction, check)]
                        for key in sorted(model_keys, key=lambda key: wrapped[key][0])[:arguments.count]:
                            if key not in worst:
                                worst.append(key)
                        if not worst:
                            worst = [(direction, check, "(none)")]
                        for key in worst:
                            flat_slack = flat.get(key, (None, ""))[0]
                            model_slack = wrapped.get(key, (None, ""))[0]
                            if flat_slack is None or model_slack is None:
                                difference = None
                                status = "MISS"
                            else:
                                difference = (model_slack - flat_slack) * 1000
                                status = "ok" if abs(difference) <= arguments.tolerance_ps else "MISS"
                            checks += 1
                            misses += status == "MISS"
                            inner = flat.get(key, wrapped.get(key, (None, "")))[1]
                            path = f"{key[2]} -> {inner}" if direction == "input" else f"{inner} -> {key[2]}"
                            rows.append((revision, corner, mode, drive, direction, check, path, flat_slack,
                                         model_slack, difference, status))

    # The driving cell gets a column only where more than the SDC's own was timed
    width = max(len(row[3]) for row in rows) if arguments.drivers and rows else 0
    lines = [f"{'revision':<15} {'corner':<5} {'mode':<5} " + (f"{'driver':<{width}} " if width else "") +
             f"{'path':<6} {'check':<6} {'flat ns':>9} {'model ns':>9} {'diff ps':>8}  status  startpoint -> endpoint"]
    for revision, corner, mode, drive, direction, check, path, flat_slack, model_slack, difference, status in rows:
        shown = [f"{value:9.4f}" if value is not None else f"{'-':>9}" for value in (flat_slack, model_slack)]
        lines.append(f"{revision:<15} {corner:<5} {mode:<5} " + (f"{drive:<{width}} " if width else "") +
                     f"{direction:<6} {check:<6} {shown[0]} {shown[1]} "
                     f"{difference if difference is None else round(difference, 1):>8}  {status:<6}  {path}")
    if agreements:
        lines.append("")
        lines.append("Flat timing against sign-off's reported port paths")
        lines.extend(agreements)
    lines.append(f"{checks - misses} passed, {misses} failed")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
