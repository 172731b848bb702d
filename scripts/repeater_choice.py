#!/usr/bin/env python3
"""Repeater cell and spacing for long wires, from the library and the layer RC.

Reads the slow-corner Liberty and the flow's wire model (flow/layer_rc.tcl,
the signal wire values of the slow corner) and prints, for each buffer
size, the spacing that gives the least delay per millimetre of a repeated
wire, that delay, the energy of one transition per millimetre and the area
per millimetre. A stage is the buffer's table delay into the wire and the
next buffer's input, plus the wire's Elmore delay; the input slew of each
stage is the slew that the stage before gives, found by iteration.

usage: repeater_choice.py SLOW.lib flow/layer_rc.tcl
"""
import re
import sys

CELLS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]


def block(text, start):
    depth = 0
    for i in range(text.index("{", start), len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[start:i + 1]
    raise ValueError("unbalanced braces")


def table(cell_text, name):
    match = re.search(name + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);",
                      cell_text)
    if not match:
        raise ValueError(f"no {name} table")
    index_1 = [float(v) for v in match.group(1).split(",")]
    index_2 = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return index_1, index_2, rows


def lookup(tab, x, y):
    index_1, index_2, rows = tab

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - tx) * (1 - ty) * rows[i][j] + tx * (1 - ty) * rows[i + 1][j]
            + (1 - tx) * ty * rows[i][j + 1] + tx * ty * rows[i + 1][j + 1])


def cell(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        raise ValueError(f"no cell {name}")
    cell_text = block(text, start)
    area = float(re.search(r"area\s*:\s*([\d.]+)", cell_text).group(1))
    pin_a = block(cell_text, cell_text.index("pin (A)"))
    cap = float(re.search(r"capacitance\s*:\s*([\d.]+)", pin_a).group(1))
    tables = {key: table(cell_text, key) for key in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                                     "rise_power", "fall_power")}
    return {"area": area, "cap": cap, **tables}


def stage(buf, slew, length, r, c):
    """delay (ns), output slew at the next input (ns), energy (pJ) of one stage"""
    load = c * length + buf["cap"]
    delay = 0.5 * (lookup(buf["cell_rise"], slew, load) + lookup(buf["cell_fall"], slew, load))
    out = 0.5 * (lookup(buf["rise_transition"], slew, load) + lookup(buf["fall_transition"], slew, load))
    wire = r * length * (c * length / 2 + buf["cap"])
    internal = 0.5 * (lookup(buf["rise_power"], slew, load) + lookup(buf["fall_power"], slew, load))
    return delay + wire, (out ** 2 + (2.2 * wire) ** 2) ** 0.5, internal


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: repeater_choice.py SLOW.lib layer_rc.tcl")
    text = open(sys.argv[1]).read()
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    rc = open(sys.argv[2]).read()
    match = re.search(r"set_wire_rc -corner slow -signal -resistance (\S+) -capacitance (\S+)", rc)
    if not match:
        sys.exit("FAIL no slow-corner signal wire values in " + sys.argv[2])
    r, c = float(match.group(1)), float(match.group(2))  # kilohm and picofarad per micrometre
    print(f"signal wire at the slow corner: {r * 1e3:.3f} ohm/um, {c * 1e3:.4f} fF/um; {voltage} V")
    print(f"{'cell':<14} {'spacing um':>10} {'ns/mm':>7} {'slew ns':>8} {'pJ/mm':>7} {'um2/mm':>7}")
    for name in CELLS:
        buf = cell(text, name)
        best = None
        for length in range(50, 3001, 25):
            slew = 0.1
            for _ in range(20):
                delay, slew, internal = stage(buf, slew, length, r, c)
            per_mm = 1000.0 / length
            energy = (internal + (c * length + buf["cap"]) * voltage ** 2 / 2) * per_mm
            row = (delay * per_mm, length, slew, energy, buf["area"] * per_mm)
            if best is None or row[0] < best[0]:
                best = row
        delay, length, slew, energy, area = best
        print(f"{name:<14} {length:>10} {delay:>7.3f} {slew:>8.3f} {energy:>7.3f} {area:>7.1f}")


if __name__ == "__main__":
    main()
