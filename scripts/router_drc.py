"""Count the violations that detailed routing left, and fail unless signoff/pending lists them.

Usage: python3 router_drc.py REPORT [REPORT ...] --pending signoff/pending
"""

import argparse
import os
import re
import sys

KEY = "own:router_drc"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    total = 0
    for path in args.reports:
        if not os.path.isfile(path):
            sys.exit(f"router drc: no report {path}")
        with open(path) as handle:
            text = handle.read()
        count = len(re.findall(r"^violation type:", text, re.M))
        print(f"router drc: {path}: {count} violations")
        total += count

    with open(args.pending) as handle:
        listed = any(line.split()[0] == KEY for line in handle if line.strip() and not line.startswith("#"))
    if total == 0:
        print("router drc: PASS")
        return 0
    if listed:
        print(f"router drc: {total} violations, listed in {args.pending} as {KEY}")
        return 0
    print(f"router drc: FAIL, {total} violations not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
