#!/usr/bin/env python3
import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL2_TEXT = (134, 25)
PITCH = 200.0

# name, wide line width, other line width, spacing, length of each line, offset of the other line
# along the run, vertical lines, fails
CASES = [
    ("wide_beside_narrow", 6.0, 2.0, 4.0, 60.0, 0.0, True, True),
    ("wide_beside_narrow_horizontal", 6.0, 2.0, 4.0, 60.0, 0.0, False, True),
    ("wide_beside_wide", 6.0, 8.0, 4.0, 60.0, 0.0, True, True),
    ("spacing_5_2", 6.0, 2.0, 5.2, 60.0, 0.0, True, False),
    ("spacing_5_0", 6.0, 2.0, 5.0, 60.0, 0.0, True, False),
    ("run_40", 6.0, 2.0, 4.0, 60.0, 20.0, True, False),
    ("run_50", 6.0, 2.0, 4.0, 60.0, 10.0, True, False),
    ("both_narrow", 4.5, 2.0, 3.0, 60.0, 0.0, True, False),
    ("width_5_0", 5.0, 2.0, 4.0, 60.0, 0.0, True, False),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("expected")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_bad")
    layer = layout.layer(*TOPMETAL2)
    text_layer = layout.layer(*TOPMETAL2_TEXT)
    expected = []

    for index, (name, wide, other, spacing, length, offset, vertical, fails) in enumerate(CASES):
        x0 = index * PITCH
        lines = [
            db.DBox(0.0, 0.0, wide, length),
            db.DBox(wide + spacing, offset, wide + spacing + other, offset + length),
        ]
        for line in lines:
            if not vertical:
                line = db.DBox(line.bottom, line.left, line.top, line.right)
            cell.shapes(layer).insert(line.moved(x0, 0.0))
        cell.shapes(text_layer).insert(db.DText(name, db.DTrans(x0, -10.0)))

        if fails:
            run = length - offset
            gap = (x0 + wide, offset, x0 + wide + spacing, length)
            if not vertical:
                gap = (x0 + offset, wide, x0 + length, wide + spacing)
            expected.append(f"VIOLATION  ({gap[0]:.3f}, {gap[1]:.3f}) to ({gap[2]:.3f}, {gap[3]:.3f}) um: "
                            f"spacing {spacing:.3f} um over a run of {run:.3f} um")

    layout.write(args.gds)
    with open(args.expected, "w") as output:
        output.write("".join(line + "\n" for line in sorted(expected)))


if __name__ == "__main__":
    main()
