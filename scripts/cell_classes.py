#!/usr/bin/env python3
"""Placed cells of a DEF by the step that added them, from instance and cell names."""
import re
import sys
from collections import Counter

CLASSES = [
    ("fill", lambda name, master: name.startswith("FILLER") or "_fill_" in master or "decap" in master),
    ("macros", lambda name, master: master.startswith("RM_IHPSG13")),
    ("diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("ties", lambda name, master: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clkleaf|clk_mac_|clkbuf_eco|port_balance_buf)", name) is not None
     or name.endswith("_clock_buf")),
    ("hold buffers", lambda name, master: re.match(r"(hold|delaybuf)", name) is not None),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name) is not None),
    ("repair", lambda name, master: re.match(r"(fanout|wire|rebuffer|load_slew|load|split|buffer)\d|clone_|routed_antenna_buffer_", name) is not None),
    ("synthesis", lambda name, master: name.startswith("_") or name.startswith("u_") or name.startswith("\\")),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_classes.py FINAL.def")
    counts = Counter()
    unknown = Counter()
    inside = False
    with open(sys.argv[1]) as handle:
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
                    break
            else:
                unknown[re.sub(r"\d+$", "N", name)] += 1
    if not inside:
        sys.exit("FAIL no COMPONENTS section in " + sys.argv[1])
    if unknown:
        for name, count in unknown.most_common():
            print(f"unclassified {name} {count}")
        sys.exit("FAIL cells of no known class")
    placed = sum(count for label, count in counts.items() if label not in ("fill", "macros"))
    print(f"{'class':<14} {'cells':>7}")
    for label, _ in CLASSES:
        if label not in ("fill", "macros"):
            print(f"{label:<14} {counts[label]:>7}")
    print(f"{'placed':<14} {placed:>7}")
    print(f"{'macros':<14} {counts['macros']:>7}")
    print(f"{'fill':<14} {counts['fill']:>7}")


if __name__ == "__main__":
    main()
