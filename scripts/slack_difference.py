#!/usr/bin/env python3
# ============================================================================
# slack_difference.py
# Sign-off slack against the flow's, end by end
# ============================================================================

import argparse
import csv
import statistics
import sys

BINS = [-4.0, -3.0, -2.0, -1.0, 0.0, 1.0, 2.0]


class InputError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_flow(path, mode, path_delay):
    columns = ["mode", "corner", "path_delay", "role", "output", "end", "slack_ps", "start"]
    ends = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                raise InputError(f"{path}: header {header} is not {columns}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
                record = dict(zip(columns, row))
                if record["mode"] != mode or record["path_delay"] != path_delay:
                    continue
                try:
                    slack = float(record["slack_ps"])
                except ValueError:
                    raise InputError(f"{path}:{number}: slack '{record['slack_ps']}' is not a number")
                ends[(record["role"], record["end"])] = (slack, record["start"])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return ends


# The sign-off's timing facts hold a slack line for every end, in ns:
# slack, max or min, role, output flag, slack, end, start.
def read_signoff(path, path_delay):
    ends = {}
    lines = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    raise InputError(f"{path}:{number}: slack line with {len(fields)} fields, expected 7")
                lines += 1
                if fields[1] != path_delay:
                    continue
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise InputError(f"{path}:{number}: slack '{fields[4]}' is not a number")
                key = (fields[2], fields[5])
                if key not in ends or slack < ends[key][0]:
                    ends[key] = (slack, fields[6])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not ends:
        raise InputError(f"{path}: no {path_delay} slack among {lines} slack lines")
    return ends


# ============================================================================
# Comparison
# ============================================================================

def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def histogram(values):
    counts = [0] * (len(BINS) + 1)
    for value in values:
        counts[sum(value >= edge for edge in BINS)] += 1
    return counts


def compare(flow, signoff, role, limit, flow_limit):
    rows = []
    problems = []
    for key in sorted(set(flow) | set(signoff)):
        if key[0] != role:
            continue
        flow_slack = flow.get(key, (None, ""))[0]
        signoff_slack = signoff.get(key, (None, ""))[0]
        under = [slack for slack in (flow_slack, signoff_slack) if slack is not None and slack < limit]
        if not under:
            continue
        if signoff_slack is None:
            problems.append(f"{key[1]}: {flow_slack:.2f} ps in the flow, not in the sign-off's table")
            continue
        if flow_slack is None:
            problems.append(f"{key[1]}: {signoff_slack:.2f} ps by sign-off, over {flow_limit} ps or absent in the flow")
            continue
        rows.append((signoff_slack - flow_slack, key[1], flow_slack, signoff_slack, flow[key][1]))
    rows.sort()
    return rows, problems


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--check", required=True, choices=["setup", "hold"])
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--flow-limit", type=float, default=100.0)
    parser.add_argument("--ends", help="per-end table to write")
    arguments = parser.parse_args()

    path_delay = {"setup": "max", "hold": "min"}[arguments.check]
    name = f"{arguments.mode} {arguments.check}"
    try:
        flow = read_flow(arguments.flow, arguments.mode, path_delay)
        signoff = read_signoff(arguments.signoff, path_delay)
    except InputError as error:
        print(f"{name}: FAIL {error}")
        return 1

    rows, problems = compare(flow, signoff, arguments.check, arguments.limit, arguments.flow_limit)

    if arguments.ends:
        with open(arguments.ends, "w") as handle:
            handle.write("difference_ps\tend\tflow_ps\tsignoff_ps\tstart\n")
            for difference, end, flow_slack, signoff_slack, start in rows:
                handle.write(f"{difference:.3f}\t{end}\t{flow_slack:.3f}\t{signoff_slack:.3f}\t{start}\n")

    print(f"{name}: {len(rows)} ends under {arguments.limit:g} ps in the flow or by sign-off")
    if rows:
        values = [row[0] for row in rows]
        print(f"{name}: difference min {values[0]:+.2f} p1 {percentile(values, 0.01):+.2f}"
              f" median {statistics.median(values):+.2f} p99 {percentile(values, 0.99):+.2f}"
              f" max {values[-1]:+.2f} ps")
        labels = [f"<{BINS[0]:g}"] + [f"{low:g}..{high:g}" for low, high in zip(BINS, BINS[1:])] + [f">={BINS[-1]:g}"]
        print(f"{name}: bins " + " ".join(f"{label}:{count}" for label, count in zip(labels, histogram(values))))
        difference, end, flow_slack, signoff_slack, start = rows[0]
        print(f"{name}: worst {difference:+.2f} ps at {end} from {start}"
              f" (flow {flow_slack:.2f}, sign-off {signoff_slack:.2f})")
    for problem in problems:
        print(f"{name}: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
