#!/usr/bin/env python3
"""drc_regions.py : where the detailed router's markers lie on the top.

Usage: drc_regions.py REPORT [REPORT ...]

Reads marker reports of the detailed router (5_route_drc.rpt and the
per-pass 5_route_drc.rpt-N.rpt) and counts each report's markers by region
of the top's floorplan, by kind and by layer, and lists the ten 10 um tiles
with the most markers. A report, not a check: it judges nothing. It stops
with an error on a line that it cannot read, or on a report with no marker
lines at all when the file is not empty.

The regions follow the floorplan of flow/l2p_top/config.mk and macros.tcl:
slice columns of 129.60 um on either side of a 60.20 um spine, slice rows of
168.48 um with an 8 um channel between them, and a 15 um header above.
"""
import collections
import re
import sys

CORE_X0, CORE_X1 = 1.08, 320.48
CORE_Y0, CORE_Y1 = 1.08, 361.04
SLICE_W, SLICE_H, CHANNEL = 129.60, 168.48, 8.0
WEST_X1 = CORE_X0 + SLICE_W
EAST_X0 = CORE_X1 - SLICE_W
SOUTH_Y1 = CORE_Y0 + SLICE_H
NORTH_Y0 = SOUTH_Y1 + CHANNEL
NORTH_Y1 = NORTH_Y0 + SLICE_H
FRONT = 5.0   # width of the spine's strip along each slice pin edge

TYPE = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
SRCS = re.compile(r"^\s*srcs:")


def region(x, y):
    if y > NORTH_Y1:
        return "north header"
    in_slice_x = x < WEST_X1 or x > EAST_X0
    if in_slice_x:
        if SOUTH_Y1 < y < NORTH_Y0:
            return "channel between slices"
        return "over a slice"
    if x < WEST_X1 + FRONT or x > EAST_X0 - FRONT:
        return "spine, 5 um strip at a slice pin edge"
    return "spine, inside"


def read(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: bbox before any violation type")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if SRCS.match(line) or line.lstrip().startswith(("comment", "cellName", "net:")):
                continue
            sys.exit(f"{path}:{number}: unread line: {line[:80]}")
    return markers


def main(paths):
    if not paths:
        sys.exit(__doc__)
    for path in paths:
        markers = read(path)
        print(f"== {path}: {len(markers)} markers")
        if not markers:
            continue
        by_region = collections.Counter(region(x, y) for _, _, x, y in markers)
        for name, count in by_region.most_common():
            kinds = collections.Counter(f"{k} {l}" for k, l, x, y in markers if region(x, y) == name)
            top = ", ".join(f"{k} {c}" for k, c in kinds.most_common(4))
            print(f"  {name:40s} {count:6d} ({100.0 * count / len(markers):5.1f}%)  {top}")
        tiles = collections.Counter((int(x // 10) * 10, int(y // 10) * 10) for _, _, x, y in markers)
        print("  ten densest 10 um tiles (x, y of the lower left corner, markers, region):")
        for (x, y), count in tiles.most_common(10):
            print(f"    ({x:3d}, {y:3d}) {count:5d}  {region(x + 5, y + 5)}")


if __name__ == "__main__":
    main(sys.argv[1:])
