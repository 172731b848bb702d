#!/usr/bin/env python3
import json
import sys


def main(design_path, prefix):
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(paths):
        return [f"{prefix}/{path}" for path in paths]

    # sources and bench
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = moved(bench.get(key, []))

    # specification and model
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = f"{prefix}/{design[key]}"

    # the flow's Makefile and constraints are not copied and keep their paths
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON PREFIX")
    main(sys.argv[1], sys.argv[2].rstrip("/"))
