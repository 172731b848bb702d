#!/usr/bin/env python3
import re
import sys

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CONTROL_PINS = ("B_ADDR", "B_MEN", "B_REN", "B_WEN")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def main(path, macro_pattern):
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: nets_of(value) for pin, value in PIN.findall(body)}
        cells.append((master, name.lstrip("\\"), pins))

    drivers = {}
    for master, name, pins in cells:
        for pin in ("Q", "L_HI", "L_LO", "X", "Y"):
            for net in pins.get(pin, []):
                drivers[net] = (master, name, pin)
    tied_high = {net for net, (master, _, pin) in drivers.items() if pin == "L_HI"}
    tied_high.add("1'b1")

    macros = [cell for cell in cells if cell[0] == MACRO and re.search(macro_pattern, cell[1])]
    if not macros:
        print(f"FAIL  no macro matches {macro_pattern}")
        return 1

    failures = 0
    checked = 0
    for _, macro, pins in macros:
        for pin in CONTROL_PINS:
            for net in pins.get(pin, []):
                if net in tied_high or net == "1'b0" or drivers.get(net, ("", "", ""))[2] in ("L_HI", "L_LO"):
                    continue
                master, driver, _ = drivers.get(net, ("", "", ""))
                checked += 1
                if not master.startswith("sg13g2_") or "df" not in master:
                    print(f"FAIL  {macro}/{pin} net {net} is driven by {master or 'nothing'} {driver}, not a flop")
                    failures += 1
                    continue
                flop_pins = dict(next(c[2] for c in cells if c[1] == driver))
                reset = flop_pins.get("RESET_B", ["1'b1"])
                if reset[0] not in tied_high:
                    print(f"FAIL  {macro}/{pin} flop {driver} has its asynchronous reset on {reset[0]}")
                    failures += 1
    if checked == 0:
        print("FAIL  no port B control net found")
        return 1
    print(f"{'PASS' if failures == 0 else 'FAIL'}  port B controls: {checked} nets on {len(macros)} macros, "
          f"{failures} with an asynchronous reset or no flop")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_port_b_reset.py NETLIST MACRO_INSTANCE_REGEX")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
