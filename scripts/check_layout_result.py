#!/usr/bin/env python3
# ============================================================================
# check_layout_result.py
# Routed slack and router faults against the open items
# ============================================================================

import argparse
import re
import sys


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def count_markers(path):
    with open(path) as report:
        return sum(1 for line in report if re.match(r"\s*violation type", line))


def open_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    try:
        figures = read_report(options.report)
        markers = count_markers(options.drc)
        listed = open_keys(options.pending)
        setup = float(figures["setup_wns_ps"])
        hold = float(figures["hold_wns_ps"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {options.level}: cannot read the layout result ({error})")
        return 1

    # Checks
    failures = 0
    results = [
        ("setup", setup >= 0.0, f"setup WNS {setup:+.1f} ps"),
        ("hold", hold >= 0.0, f"hold WNS {hold:+.1f} ps"),
        ("router", markers == 0, f"{markers} router faults"),
    ]
    for name, met, text in results:
        key = f"{options.level}_{name}"
        if met:
            print(f"ok    {key}: {text}")
        elif key in listed:
            print(f"open  {key}: {text}, listed in {options.pending}")
        else:
            print(f"FAIL  {key}: {text}, not listed in {options.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
