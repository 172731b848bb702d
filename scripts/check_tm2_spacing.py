#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TopMetal2 drawing layer and the kit's recommended rule TM2.bR
TOPMETAL2 = (134, 0)
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


# length over which the two edges of a pair face each other
def run_length(pair):
    first, second = pair.first, pair.second
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5

    def along(point):
        return ((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length

    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(length, max(along(second.p1), along(second.p2)))
    return max(0.0, high - low)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("top")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL  no layout {args.gds}")
        return 2
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        print(f"FAIL  no cell {args.top} in {args.gds}")
        return 2

    layer = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if layer is None else db.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL  {args.top} has no TopMetal2 shapes on {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 2

    dbu = layout.dbu
    half_width = int(round(WIDE_UM / 2 / dbu))
    space = int(round(MIN_SPACE_UM / dbu))
    longer_than = int(round(RUN_UM / dbu)) + 1

    # wide lines: what survives shrinking by half the width limit
    # A line exactly 5 um wide shrinks to nothing, so only wider lines stay.
    wide = metal.sized(-half_width).sized(half_width) & metal
    wide.merge()

    # Shielding is off because the edges of a wide line coincide in both inputs and would hide the
    # gap between two wide lines. A gap between two wide lines is then found from both sides.
    pairs = metal.separation_check(wide, space, False, db.Region.Projection, None, longer_than, None, False)

    violations = set()
    for pair in pairs.each():
        run = run_length(pair)
        if run < longer_than:
            continue
        box = pair.bbox()
        violations.add((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                        pair.distance() * dbu, run * dbu))

    for left, bottom, right, top, spacing, run in sorted(violations):
        print(f"VIOLATION  ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um: "
              f"spacing {spacing:.3f} um over a run of {run:.3f} um")

    print(f"TopMetal2 shapes: {metal.count()}, lines wider than {WIDE_UM:g} um examined: {wide.count()}")
    verdict = "PASS" if not violations else "FAIL"
    print(f"{verdict}  TM2.bR: {len(violations)} places under {MIN_SPACE_UM:g} um beside a wide line "
          f"over more than {RUN_UM:g} um")
    return 0 if not violations else 1


if __name__ == "__main__":
    sys.exit(main())
