#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Sign-off supply feed points from the bump map
# ============================================================================

import argparse
import sys
import tomllib

RAILS = ("VDD", "VSS", "VDDA")
POINTS_A_PAD = 9


def read_sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", {}).get("sources", {})
    return {rail: [tuple(point) for point in sources.get(rail, [])] for rail in RAILS}


def write_block(points):
    lines = []
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        rail_points = points[rail]
        for start in range(0, len(rail_points), POINTS_A_PAD):
            group = rail_points[start:start + POINTS_A_PAD]
            text = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in group)
            lines.append(f"  {text},")
        lines.append("]")
    return "\n".join(lines)


def compare(points, config):
    faults = []
    for rail in RAILS:
        wanted = {(layer, round(x, 3), round(y, 3)) for layer, x, y in points[rail]}
        given = {(layer, round(x, 3), round(y, 3)) for layer, x, y in config[rail]}
        if not wanted:
            faults.append(f"{rail}: the flow wrote no feed point")
        for layer, x, y in sorted(given - wanted)[:3]:
            faults.append(f"{rail}: configured point {layer} {x} {y} is not a bump feed point")
        for layer, x, y in sorted(wanted - given)[:3]:
            faults.append(f"{rail}: bump feed point {layer} {x} {y} is missing from the configuration")
        if given != wanted:
            faults.append(f"{rail}: {len(given - wanted)} configured points differ, {len(wanted - given)} missing")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points", help="bump_points.toml written by the top floorplan")
    parser.add_argument("--check", metavar="CONFIG", help="sign-off configuration to compare")
    args = parser.parse_args()

    points = read_sources(args.points)
    if not args.check:
        print(write_block(points))
        return 0

    faults = compare(points, read_sources(args.check))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"bump sources: {args.check} does not match {args.points}")
        return 1
    counts = ", ".join(f"{rail} {len(points[rail])}" for rail in RAILS)
    print(f"bump sources: PASS, {counts} feed points match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
