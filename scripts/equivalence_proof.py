"""Copies the ECO revision's equivalence proof out of its sign-off report: the equiv, rtl and frozen checks with
their items. Fails unless all three ran and passed. Seen to fail on a report of the base revision run with
--only routing,antenna,electrical, which holds none of the three:
    python3 scripts/equivalence_proof.py --report build/signoff/partial/report.json --out /tmp/proof.txt
"""
import argparse
import json
import sys

CHECKS = ("equiv", "rtl", "frozen")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report.json of the ECO revision's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"equivalence_proof: FAIL: cannot read {args.report}: {error}")

    lines = [f"Equivalence proof of {report.get('name')} (top {report.get('top')}), "
             f"sign-off {report.get('version')}, verdict {report.get('verdict')}", ""]
    failures = []
    for name in CHECKS:
        check = report.get("checks", {}).get(name)
        if check is None:
            failures.append(f"{name} did not run")
            continue
        lines.append(f"{name}: {check['status']}")
        for item in check.get("items", []):
            lines.append(f"  {item['status']:<5} {item['name']}: {item.get('text', '')}")
        if check["status"] != "pass":
            failures.append(f"{name} is {check['status']}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        sys.exit("equivalence_proof: FAIL: " + "; ".join(failures))
    print(f"equivalence_proof: pass ({', '.join(CHECKS)}), written to {args.out}")


if __name__ == "__main__":
    main()
