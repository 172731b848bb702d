#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extracted routed block.

Reads the routed DEF of a run and the SPEF that OpenRCX extracted from the
same database, counts each net's routed length per layer and its vias, and
fits, over every net with at least --min-length um of wire:

  capacitance(net) = sum over layers of c_layer * length_layer
  resistance(net)  = sum over layers of r_layer * length_layer
                     + sum over cuts of r_cut * vias_cut

with r_cut fixed to the RESISTANCE of each cut layer in the technology LEF.
Each --corner NAME=FACTOR gives the capacitance of one analysis corner as
the fit times FACTOR, for flows that time corners at a minimum and maximum
RC. It writes a Tcl file of set_layer_rc and set_wire_rc commands that the flow
sources wherever it estimates parasitics. Any part of the input that it
cannot read, or a fit that comes out negative, ends it with an error.

usage: fit_layer_rc.py --def ROUTED.def --spef ROUTED.spef --lef TECH.lef
                       --run NAME --out flow/layer_rc.tcl
                       [--corner slow=1.12 --corner fast=0.88]
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
    r"(?:\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\))?(?:\s+(\w+))?")


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def read_def(path):
    """Per net: use, length per routing layer (um) and via count per cut."""
    nets = {}
    units = None
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                section = True
                continue
            if text.startswith("END NETS"):
                break
            if not section:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = {"use": "SIGNAL", "length": np.zeros(len(LAYERS)), "vias": np.zeros(len(CUTS))}
            if net is None:
                continue
            if "+ USE " in text:
                nets[net]["use"] = text.split("+ USE ")[1].split()[0]
            for match in SEGMENT.finditer(text):
                layer, x1, y1, x2, y2, via = match.groups()
                if x2 is not None and layer in LAYERS:
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    nets[net]["length"][LAYERS.index(layer)] += length / units
                if via is not None and via.startswith("Via"):
                    cut = re.match(r"(Via\d)", via).group(1)
                    if cut in CUTS:
                        nets[net]["vias"][CUTS.index(cut)] += 1
    if units is None or not nets:
        fail(f"{path}: no DEF units or no nets read")
    return nets


def read_spef(path):
    """Per net: total capacitance (pF) and the sum of its resistors (ohm)."""
    names = {}
    total = {}
    resistance = {}
    units = {}
    net = None
    block = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()
                units[key] = (float(value), unit)
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key)
                total[net] = float(cap)
                resistance[net] = 0.0
                block = None
                continue
            if line.startswith("*RES"):
                block = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                block = None
                continue
            if line.startswith("*END"):
                net = None
                block = None
                continue
            if net is None and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if block == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line: {line.strip()}")
                resistance[net] += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: expected *C_UNIT 1 PF and *R_UNIT 1 OHM, read {units}")
    if not total:
        fail(f"{path}: no nets read")
    return total, resistance


def read_cut_resistance(path):
    cuts = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "LAYER":
                layer = fields[1]
            elif len(fields) >= 2 and fields[0] == "RESISTANCE" and layer in CUTS:
                cuts[layer] = float(fields[1])
    if set(cuts) != set(CUTS):
        fail(f"{path}: cut resistances missing for {sorted(set(CUTS) - set(cuts))}")
    return np.array([cuts[cut] for cut in CUTS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--run", required=True, help="run name written into the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=FACTOR",
                        help="an analysis corner and the factor on its capacitance")
    args = parser.parse_args()
    corners = []
    for entry in args.corner:
        name, _, factor = entry.partition("=")
        try:
            corners.append((name, float(factor)))
        except ValueError:
            fail(f"corner {entry!r} is not NAME=FACTOR")

    nets = read_def(args.def_file)
    total, resistance = read_spef(args.spef)
    cut_ohms = read_cut_resistance(args.lef)

    keys = [name for name, net in nets.items()
            if name in total and net["use"] == "SIGNAL" and net["length"].sum() >= args.min_length]
    if len(keys) < 1000:
        fail(f"only {len(keys)} signal nets both routed and extracted; names of DEF and SPEF differ?")
    length = np.array([nets[name]["length"] for name in keys])
    vias = np.array([nets[name]["vias"] for name in keys])
    cap_ff = np.array([total[name] for name in keys]) * 1000.0
    ohms = np.array([resistance[name] for name in keys]) - vias @ cut_ohms

    cap_fit = np.linalg.lstsq(length, cap_ff, rcond=None)[0]        # fF/um
    res_fit = np.linalg.lstsq(length, ohms, rcond=None)[0]          # ohm/um
    # a wire estimated from placement has no vias of its own: its resistance
    # per um is fitted with the vias included
    total_ohms = ohms + vias @ cut_ohms
    res_with_vias = np.linalg.lstsq(length, total_ohms, rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any() or (res_with_vias <= 0).any():
        fail(f"fit not positive: capacitance {cap_fit}, resistance {res_fit}")
    residual = cap_ff / np.maximum(length @ cap_fit, 1e-9)

    usage = length.sum(axis=0)
    clock = [name for name, net in nets.items() if net["use"] == "CLOCK"]
    clock_usage = np.array([nets[name]["length"] for name in clock]).sum(axis=0) if clock else usage
    if clock_usage.sum() == 0:
        clock_usage = usage

    def mean(values, weights):
        return float(values @ weights / weights.sum())

    out = []
    out.append("# Wire resistance and capacitance per layer for the flow's parasitic estimates.")
    out.append(f"# Generated by scripts/fit_layer_rc.py from the routed DEF and the OpenRCX SPEF of run {args.run}")
    out.append(f"# ({len(keys)} signal nets of at least {args.min_length:g} um); do not edit, run the script again.")
    out.append("# Capacitance per layer is a least-squares fit of each net's extracted total to its routed length")
    out.append("# per layer; resistance likewise, after the vias at the technology LEF's cut resistance.")
    out.append("# Per net, extracted over fitted capacitance: "
               f"median {np.median(residual):.3f}, 10th percentile {np.percentile(residual, 10):.3f}, "
               f"90th {np.percentile(residual, 90):.3f}.")
    out.append("# Units: kilohm and picofarad per micrometre, kilohm per cut. Metal1 carries no routing")
    out.append("# (the routing layers start at Metal2) and takes Metal2's values.")
    if corners:
        out.append("# Per analysis corner, capacitance times "
                   + ", ".join(f"{factor:g} at {name}" for name, factor in corners) + ".")
    for name, factor in corners or [(None, 1.0)]:
        corner = f" -corner {name}" if name else ""
        out.append(f"set_layer_rc{corner} -layer Metal1 -resistance {res_fit[0] / 1000:.5E} "
                   f"-capacitance {factor * cap_fit[0] / 1000:.5E}")
        for index, layer in enumerate(LAYERS):
            out.append(f"set_layer_rc{corner} -layer {layer} -resistance {res_fit[index] / 1000:.5E} "
                       f"-capacitance {factor * cap_fit[index] / 1000:.5E}")
        out.append(f"set_wire_rc{corner} -signal -resistance {mean(res_with_vias, usage) / 1000:.5E} "
                   f"-capacitance {factor * mean(cap_fit, usage) / 1000:.5E}")
        out.append(f"set_wire_rc{corner} -clock -resistance {mean(res_with_vias, clock_usage) / 1000:.5E} "
                   f"-capacitance {factor * mean(cap_fit, clock_usage) / 1000:.5E}")
        for index, cut in enumerate(CUTS):
            out.append(f"set_layer_rc{corner} -via {cut} -resistance {cut_ohms[index] / 1000:.5E}")
    out.append("# signal and clock wires without a route take the layers' values weighted by the routed")
    out.append("# length, with resistance fitted with the vias included, of signal nets")
    out.append(f"# ({' '.join(f'{u:.0f}' for u in usage)} um on Metal2 to Metal5) and of clock nets")
    out.append(f"# ({' '.join(f'{u:.0f}' for u in clock_usage)} um)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
