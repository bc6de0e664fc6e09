#!/usr/bin/env python3
"""Delivered SPEF against sign-off's, byte for byte apart from the *DATE line."""
import argparse
import itertools
import sys


def significant(path):
    with open(path, "rb") as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith(b"*DATE"):
                yield number, line


def compare(delivered, signoff):
    for left, right in itertools.zip_longest(significant(delivered), significant(signoff)):
        if left is None or right is None:
            shorter = delivered if left is None else signoff
            return f"{shorter} ends early"
        if left[1] != right[1]:
            return (f"{delivered}:{left[0]} differs from {signoff}:{right[0]}\n"
                    f"  {left[1][:120]!r}\n  {right[1][:120]!r}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="DELIVERED=SIGNOFF")
    arguments = parser.parse_args()
    failed = 0
    for pair in arguments.pairs:
        delivered, _, signoff = pair.partition("=")
        try:
            difference = compare(delivered, signoff) if signoff else f"{pair}: no sign-off file named"
        except OSError as error:
            difference = str(error)
        if difference:
            failed += 1
            print(f"FAIL {difference}")
        else:
            print(f"PASS {delivered} = {signoff}")
    print(f"{len(arguments.pairs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
