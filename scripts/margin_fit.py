#!/usr/bin/env python3
"""Repair margins from a stage's estimate and the extracted block, endpoint by endpoint.

usage: margin_fit.py ESTIMATE_endpoints.txt EXTRACTED_endpoints.txt

Each file holds lines 'check corner endpoint slack' (flow/timing_summary.tcl
writes them for every stage). For each check and corner, over the endpoints
that both files list, it prints how much the estimate was optimistic
(estimated slack less extracted slack): the median, the 90th, 99th and
largest values, and the margin that covers 99% of the endpoints. Endpoints
that only one file lists are counted, not compared. An unparsed line fails.
"""
import sys
from collections import defaultdict


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            check, corner, endpoint, slack = fields
            try:
                slacks[(check, corner, endpoint)] = float(slack)
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: slack is not a number: {slack}")
    if not slacks:
        sys.exit(f"FAIL {path} lists no endpoint")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: margin_fit.py ESTIMATE_endpoints.txt EXTRACTED_endpoints.txt")
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    groups = defaultdict(list)
    only = defaultdict(int)
    for key, slack in estimate.items():
        if key in extracted:
            groups[key[:2]].append(slack - extracted[key])
        else:
            only[key[:2]] += 1
    for key in extracted:
        if key not in estimate:
            only[key[:2]] += 1
    if not groups:
        sys.exit("FAIL no endpoint in both files")
    print(f"{'check':<6} {'corner':<6} {'compared':>8} {'one file':>8} {'median':>7} {'p90':>7} {'p99':>7} "
          f"{'largest':>7} {'margin':>7}")
    for (check, corner), optimism in sorted(groups.items()):
        print(f"{check:<6} {corner:<6} {len(optimism):>8} {only[(check, corner)]:>8} "
              f"{percentile(optimism, 0.5):>7.3f} {percentile(optimism, 0.9):>7.3f} {percentile(optimism, 0.99):>7.3f} "
              f"{max(optimism):>7.3f} {max(0.0, percentile(optimism, 0.99)):>7.3f}")


if __name__ == "__main__":
    main()
