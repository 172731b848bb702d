#!/usr/bin/env python3
"""Placed cells of a DEF by the step that added them, from instance and cell names.

usage: cell_classes.py FINAL.def [--lef FILE.lef ...] [--power INSTANCES.tsv]

With --lef, each class's cell area in um2 from the masters' sizes; with
--power, each class's power in mW from a table of instance names and
powers in watts (the signoff command's per-instance power table; its header
names the columns 'instance' and 'total_w'). A cell of a DEF that the
table leaves out (antenna diodes aside), or a table row of no cell, fails.
"""
import argparse
import csv
import re
import sys
from collections import Counter

CLASSES = [
    ("fill", lambda name, master: name.startswith("FILLER") or "_fill_" in master or "decap" in master),
    ("macros", lambda name, master: master.startswith("RM_IHPSG13")),
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("ties", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clkleaf|clk_mac_|clkbuf_eco|port_balance_buf|delaybuf_|clkdelay_)", name) is not None
     or name.endswith("_clock_buf")),
    ("hold buffers", lambda name, master: re.match(r"hold\d", name) is not None),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name) is not None),
    ("wire repeaters", lambda name, master: re.match(r"wire\d", name) is not None),
    ("repair", lambda name, master: re.match(r"(fanout|rebuffer|load_slew|load|split|buffer|max_cap|weak_buf|limit_buf)\d|clone_|routed_antenna_buffer_", name) is not None),
    ("flops", lambda name, master: re.match(r"sg13g2_(s?dfr|sdfbb|dll|dlh)", master) is not None
     and (name.startswith("_") or name.startswith("u_") or name.startswith("\\"))),
    ("clock gates", lambda name, master: "lgcp" in master and (name.startswith("u_") or name.startswith("\\"))),
    ("synthesis", lambda name, master: name.startswith("_") or name.startswith("u_") or name.startswith("\\")),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = float(fields[1]) * float(fields[3].rstrip(";"))
    return sizes


def read_power(path):
    power = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or "instance" not in rows.fieldnames or "total_w" not in rows.fieldnames:
            sys.exit(f"FAIL {path} has no 'instance' and 'total_w' columns: {rows.fieldnames}")
        for row in rows:
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description="placed cells by class")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--power")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef) if args.lef else None
    power = read_power(args.power) if args.power else None
    counts = Counter()
    areas = Counter()
    powers = Counter()
    unknown = Counter()
    missing = []
    seen = set()
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if not inside or len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            for label, test in CLASSES:
                if test(name, master):
                    counts[label] += 1
                    if sizes is not None:
                        if master not in sizes:
                            sys.exit(f"FAIL no LEF size for {master}")
                        areas[label] += sizes[master]
                    plain = name.replace("\\", "")
                    if power is not None:
                        if plain in power:
                            powers[label] += power[plain]
                            seen.add(plain)
                        elif not master.startswith("sg13g2_antenna"):
                            missing.append(plain)
                    break
            else:
                unknown[re.sub(r"\d+$", "N", name)] += 1
    if not inside:
        sys.exit("FAIL no COMPONENTS section in " + args.def_file)
    if unknown:
        for name, count in unknown.most_common():
            print(f"unclassified {name} {count}")
        sys.exit("FAIL cells of no known class")
    if power is not None:
        extra = [name for name in power if name not in seen]
        if missing or extra:
            sys.exit(f"FAIL power table and DEF differ: {len(missing)} cells without power "
                     f"(first {missing[:3]}), {len(extra)} rows without a cell (first {extra[:3]})")
    placed = sum(count for label, count in counts.items() if label not in ("fill", "macros"))
    header = f"{'class':<14} {'cells':>7}"
    if sizes is not None:
        header += f" {'area um2':>11}"
    if power is not None:
        header += f" {'power mW':>9}"
    print(header)
    for label, _ in CLASSES:
        row = f"{label:<14} {counts[label]:>7}"
        if sizes is not None:
            row += f" {areas[label]:>11.0f}"
        if power is not None:
            row += f" {powers[label] * 1e3:>9.3f}"
        print(row)
    print(f"{'placed':<14} {placed:>7}")


if __name__ == "__main__":
    main()
