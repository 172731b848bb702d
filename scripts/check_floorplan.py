#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PORTS = ("cpu", "dsp", "mot")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"), sram]


def read_settings(path):
    settings = {}
    for line in open(path):
        listed = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}", line)
        if listed:
            settings[listed.group(1)] = listed.group(2).split()
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size, class and pins (direction, rectangles) of every macro."""
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        in_obs = in_properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = key != "END"
                continue
            if key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "MACRO":
                macro = {"name": words[1], "pins": {}, "class": ""}
                macros[words[1]] = macro
                in_obs = False
            elif macro is None:
                if site and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE" and pin is None:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "RECT" and not in_obs:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
                in_obs = False
    return macros, sites


def statements(lines):
    """Split a DEF section into statements, each a list of words without escapes."""
    words = []
    for line in lines:
        for word in line.replace("\\", "").split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"rows": [], "tracks": [], "components": {}, "pins": {}, "blockages": [],
              "regions": {}, "groups": {}, "nets": {}}
    sections = defaultdict(list)
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current:
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "NETS", "SPECIALNETS", "VIAS"):
            current = words[0]
        elif words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "count": int(words[7]), "step": int(words[11])})
        elif words[0] == "TRACKS":
            design["tracks"].append({"axis": words[1], "start": int(words[2]), "step": int(words[6]),
                                     "layers": words[8:words.index(";")]})

    for words in statements(sections["COMPONENTS"]):
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": 0, "y": 0, "orient": "N", "region": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
                entry["orient"] = words[index + 5]
            elif word == "REGION":
                entry["region"] = words[index + 1]
        design["components"][name] = entry

    for words in statements(sections["PINS"]):
        name = words[1]
        entry = {"direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
        design["pins"][name] = entry

    for words in statements(sections["BLOCKAGES"]):
        if words[1] == "PLACEMENT":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[:4]))

    for words in statements(sections["REGIONS"]):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        design["regions"][words[1]] = boxes

    for words in statements(sections["NETS"]):
        name = words[1]
        connections = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        design["nets"][name] = connections
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, check, ok, detail):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {check:<22} {detail}")


def box_of(component, macros, dbu):
    master = macros[component["master"]]
    width, height = master["width"] * dbu, master["height"] * dbu
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width), component["y"] + round(height))


def overlap(first, second):
    return max(0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0, min(first[3], second[3]) - max(first[1], second[1]))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def inside_any(point, boxes):
    return any(inside(point, box) for box in boxes)


def pin_face(component, macros):
    """The edge that holds the macro's signal pins once it is placed."""
    master = macros[component["master"]]
    ys = [(rect[1] + rect[3]) / 2 for pin in master["pins"].values()
          if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    low = sum(ys) / len(ys) < master["height"] / 2
    flipped = component["orient"] in ("S", "FS")
    return "south" if low != flipped else "north"


def check_outline(report, floorplan, macros, settings):
    dbu = floorplan["dbu"]
    x0, y0, x1, y1 = floorplan["die"]
    area = (x1 - x0) * (y1 - y0)
    used = 0
    for component in floorplan["components"].values():
        if component["master"] in macros:
            box = box_of(component, macros, dbu)
            used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = used / area
    target = settings["core_utilization"]
    report.line("utilization", abs(utilization - target) <= 0.01,
                f"{100 * utilization:.1f}% of {area / dbu / dbu / 1e6:.3f} mm2 at the floorplan, target {100 * target:.0f}%")
    aspect = (x1 - x0) / (y1 - y0)
    report.line("aspect ratio", abs(aspect - settings["core_aspect_ratio"]) <= 0.02,
                f"{(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {aspect:.3f} to 1")


def find_macros(design, macros):
    found = {}
    for name, component in design["components"].items():
        if macros.get(component["master"], {}).get("class") == "BLOCK":
            for port in PORTS:
                for channel in ("rd", "wr"):
                    if name.startswith(f"u_fifo_{port}_{channel}."):
                        found[f"{port}_{channel}"] = component
            for index in (0, 1):
                if name.startswith(f"u_frame_buffer_{index}."):
                    found[f"frame_{index}"] = component
    return found


def check_macros(report, design, macros, settings, found):
    dbu = design["dbu"]
    die = design["die"]
    grid = round(0.005 * dbu)
    expected = [f"{port}_{channel}" for port in PORTS for channel in ("rd", "wr")] + ["frame_0", "frame_1"]
    missing = [key for key in expected if key not in found]
    report.line("macros found", not missing, f"{len(found)} of 8" + (f", missing {missing}" if missing else ""))
    if missing:
        return False
    boxes = {key: box_of(found[key], macros, dbu) for key in expected}
    off_grid = [key for key in expected if found[key]["x"] % grid or found[key]["y"] % grid]
    outside = [key for key in expected if not (die[0] <= boxes[key][0] and boxes[key][2] <= die[2]
                                               and die[1] <= boxes[key][1] and boxes[key][3] <= die[3])]
    overlaps = [(a, b) for i, a in enumerate(expected) for b in expected[i + 1:] if overlap(boxes[a], boxes[b])]
    report.line("macro legality", not (off_grid or outside or overlaps),
                f"off grid {off_grid}, outside {outside}, overlapping {overlaps}")

    wrong = []
    for key in expected:
        want = "north" if key.endswith("_rd") or key == "frame_0" else "south"
        if pin_face(found[key], macros) != want:
            wrong.append(f"{key} ({found[key]['orient']})")
    report.line("macro orientation", not wrong,
                "read fifos and frame buffer 0 face north, the others south" + (f"; wrong: {wrong}" if wrong else ""))

    column = [boxes[key] for key in expected[:6]]
    stacked = all(column[i][3] <= column[i + 1][1] for i in range(5))
    aligned = len({box[0] for box in column}) == 1
    gaps = [(column[i + 1][1] - column[i][3]) / dbu for i in (1, 3)]
    flush = column[0][1] == die[1] and column[5][3] == die[3]
    channels = [(column[i + 1][1] - column[i][3]) / dbu for i in (0, 2, 4)]
    column_x = abs(column[0][0] / dbu - settings["fifo_column_x"]) < 1.0
    report.line("fifo column", stacked and aligned and flush and min(gaps) >= 0.21 and column_x,
                f"x {column[0][0] / dbu:.2f} um, channels {', '.join(f'{c:.1f}' for c in channels)} um, "
                f"back-to-back gaps {', '.join(f'{g:.2f}' for g in gaps)} um, flush {flush}")
    report.line("fifo channels", min(channels) >= settings["channel_min_height"],
                f"narrowest {min(channels):.1f} um, at least {settings['channel_min_height']:.0f} um")

    low, high = boxes["frame_0"], boxes["frame_1"]
    channel = (high[1] - low[3]) / dbu
    north = high[3] == die[3]
    east = low[0] >= column[0][2] and high[0] == low[0]
    report.line("frame buffers", east and north and abs(channel - settings["frame_buffer_channel"]) < 1.0,
                f"channel {channel:.1f} um, flush with the north edge {north}, east of the fifo column {east}")
    return True


def check_keepouts(report, design, macros, settings, found):
    dbu = design["dbu"]
    sides = round(settings["macro_halo_sides"] * dbu)
    pins = round(settings["macro_halo_pins"] * dbu)
    sites = design["sites"]
    bad_rows = bad_cells = 0
    keepouts = []
    for component in found.values():
        box = box_of(component, macros, dbu)
        keepouts.append((box[0] - sides, box[1] - pins, box[2] + sides, box[3] + pins))
    for row in design["rows"]:
        width, height = sites[row["site"]]
        span = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + round(height * dbu))
        if any(overlap(span, keepout) for keepout in keepouts):
            bad_rows += 1
    cells = [component for component in design["components"].values()
             if component["master"] in macros and macros[component["master"]]["class"] == "CORE"]
    row_ys = {row["y"] for row in design["rows"]}
    legal = all(component["y"] in row_ys for component in cells)
    if legal:
        for component in cells:
            if any(overlap(box_of(component, macros, dbu), keepout) for keepout in keepouts):
                bad_cells += 1
    report.line("macro keep-outs", bad_rows == 0 and bad_cells == 0,
                f"{settings['macro_halo_sides']:.0f} um at the ends, {settings['macro_halo_pins']:.0f} um along the pin faces; "
                f"{bad_rows} rows inside, " + (f"{bad_cells} cells inside" if legal else "cells not yet legalized"))


def check_pins(report, design, settings, found, macros):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    boxes = {key: box_of(component, macros, dbu) for key, component in found.items()}
    centres = {port: (boxes[f"{port}_rd"][3] + boxes[f"{port}_wr"][1]) / 2 for port in PORTS}
    layers = LAYERS[LAYERS.index(settings["min_routing_layer"]):LAYERS.index(settings["max_routing_layer"]) + 1]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        x, y = pin["x"], pin["y"]
        edge = "west" if x <= x0 + dbu else "east" if x >= x1 - dbu else "south" if y <= y0 + dbu else \
            "north" if y >= y1 - dbu else "inside"
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("snp_"):
            port = base.split("_")[1]
            nearest = min(PORTS, key=lambda other: abs(centres[other] - y))
            ok = edge == "west" and nearest == port
        elif base in ("clk_core", "rst_core_n"):
            ok = edge == "west"
        elif base.startswith("fs_") or base in ("clk_mac", "rst_mac_n"):
            ok = edge == "east"
        else:
            ok = edge == "south" and x >= boxes["frame_0"][0]
        if not ok or any(layer not in layers for layer in pin["layers"]):
            wrong.append(f"{name} ({edge}, {'/'.join(pin['layers'])})")
    report.line("pin sides", not wrong and count > 0,
                f"{count} signal pins; snoop west at its channel, stream east, register and test south"
                + (f"; wrong: {wrong[:8]}{' ...' if len(wrong) > 8 else ''}" if wrong else ""))


def rows_area(design, box):
    total = 0
    for row in design["rows"]:
        height = round(design["sites"][row["site"]][1] * design["dbu"])
        span = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height)
        total += overlap(span, box)
    return total


def check_regions(report, design, floorplan, macros, settings, found):
    """Density per region at the floorplan, from the cells assigned to it."""
    dbu = design["dbu"]
    limit = settings["region_density_max"]
    cells = [(name, component, box_of(component, macros, dbu)) for name, component in design["components"].items()
             if component["master"] in macros and macros[component["master"]]["class"] == "CORE"]
    if not floorplan["regions"]:
        report.line("region density", False, "no regions in the floorplan")
        return
    assigned = defaultdict(float)
    for component in floorplan["components"].values():
        master = macros.get(component["master"])
        if component["region"] and master and master["class"] == "CORE":
            assigned[component["region"]] += master["width"] * master["height"] * dbu * dbu
    strays = 0
    for name, boxes in sorted(floorplan["regions"].items()):
        area = sum(rows_area(floorplan, box) for box in boxes)
        density = assigned[name] / area if area else 1.0
        placed = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cells if inside_any(centre(b), boxes))
        report.line(f"density {name}", density <= limit,
                    f"{100 * density:.1f}% of {area / dbu / dbu:.0f} um2 at the floorplan, at most {100 * limit:.0f}%; "
                    f"{100 * placed / area if area else 0:.1f}% as placed")
        allowed = list(design["regions"].get(name, boxes))
        if name == "frame_output":
            # read-data pin registers, moved to the frame buffers' pins after global placement
            allowed += design["regions"].get("packer", floorplan["regions"].get("packer", []))
        strays += sum(1 for _, component, b in cells if component["region"] == name
                      and not inside_any(centre(b), allowed))
    report.line("region members", strays == 0, f"{strays} cells outside their own region")

    # the plan's places for the units, tested on their named cells
    boxes = {key: box_of(component, macros, dbu) for key, component in found.items()}
    x0, y0, x1, y1 = design["die"]
    column_west, column_east = boxes["cpu_rd"][0], boxes["cpu_rd"][2]
    bands = {}
    for index, port in enumerate(PORTS):
        low = boxes[f"{port}_rd"][1] if index else y0
        high = boxes[f"{port}_wr"][3] if index < 2 else y1
        bands[port] = (low, high)
    places = []
    for port in PORTS:
        west = (x0, bands[port][0], column_west, bands[port][1])
        places.append((f"u_capture_{port}", west))
        places.append((f"u_compressor_{port}_(rd|wr)", west))
        places.append((f"u_fifo_{port}_(rd|wr)", (column_west, boxes[f"{port}_rd"][3], column_east, boxes[f"{port}_wr"][1])))
    frame_west, frame_east = boxes["frame_0"][0], boxes["frame_0"][2]
    places.append(("u_prefetch_[a-z]+_(rd|wr)", (column_east, y0, x1, boxes["frame_0"][1])))
    places.append(("u_packer", (frame_west, boxes["frame_0"][3], frame_east, boxes["frame_1"][1])))
    # the output's read-data pin registers sit at the frame buffers' pins, in the packer's channel
    channel = (frame_west, boxes["frame_0"][3], frame_east, boxes["frame_1"][1])
    places.append(("u_frame_out", [(frame_east, boxes["frame_0"][1], x1, boxes["frame_1"][3]), channel]))
    places.append(("u_regs", (frame_west, y0, x1, boxes["frame_0"][1])))
    misplaced = []
    for pattern, area in places:
        members = [b for name, _, b in cells if re.match(pattern + r"[./]", name)]
        areas = area if isinstance(area, list) else [area]
        away = sum(1 for b in members if not inside_any(centre(b), areas))
        if not members or away:
            misplaced.append(f"{pattern}: {away} of {len(members)}")
    report.line("unit places", not misplaced,
                "captures and compressors west of their channel, fifo registers in the channels, prefetch "
                "east of the column and south of the frame buffers, packer between them, output east (its pin registers "
                "at the frame buffers' pins), registers south"
                + (f"; away: {misplaced}" if misplaced else ""))


def pairs(words):
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def check_spares(report, design, floorplan, macros, settings):
    """Spare cells of each region against the plan's clusters and mix."""
    if "spare_cluster" not in settings or "spare_clusters" not in settings:
        report.line("spare cells", False, "flow/settings.tcl gives no spare_cluster or spare_clusters")
        return
    dbu = design["dbu"]
    mix = dict(pairs(settings["spare_cluster"]))
    clusters = dict(pairs(settings["spare_clusters"]))

    # ties of a cluster: its inputs held low and its resets held off
    held_low = sum(count * sum(1 for pin, entry in macros[master]["pins"].items()
                               if entry.get("direction") == "INPUT" and pin not in ("CLK", "SCD", "SCE", "RESET_B"))
                   for master, count in mix.items() if master != "sg13g2_antennanp")
    held_high = sum(count for master, count in mix.items() if "RESET_B" in macros[master]["pins"])
    fanout = int(settings["tie_fanout"])
    mix["sg13g2_tielo"] = -(-held_low // fanout)
    mix["sg13g2_tiehi"] = -(-held_high // fanout)
    regions = floorplan["regions"] or design["regions"]
    counted = defaultdict(lambda: defaultdict(int))
    untied = []
    tie_nets = {name for name in design["nets"] if name.startswith("spare_")}
    pins_on_ties = {connection for name in tie_nets for connection in design["nets"][name]}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        box = box_of(component, macros, dbu)
        point = centre(box)
        region = "none"
        nearest = 20 * dbu
        for region_name, boxes in regions.items():
            for region_box in boxes:
                distance = max(region_box[0] - point[0], point[0] - region_box[2], 0) + \
                    max(region_box[1] - point[1], point[1] - region_box[3], 0)
                if distance <= nearest:
                    region, nearest = region_name, distance
        counted[region][component["master"]] += 1
        master = macros[component["master"]]
        for pin, entry in master["pins"].items():
            if entry.get("direction") == "INPUT" and pin not in ("CLK", "SCD", "SCE") \
                    and component["master"] != "sg13g2_antennanp" and (name, pin) not in pins_on_ties:
                untied.append(f"{name}/{pin}")
    differing = []
    for region in sorted(set(clusters) | set(counted)):
        for master in sorted(set(mix) | set(counted[region])):
            planned = clusters.get(region, 0) * mix.get(master, 0)
            if counted[region][master] != planned:
                differing.append((planned > 0, f"{region} {master} {counted[region][master]} of {planned}"))
    differing = [text for _, text in sorted(differing)]
    total = sum(sum(masters.values()) for masters in counted.values())
    report.line("spare cells", not differing,
                f"{total} spare cells, {sum(clusters.values())} clusters of {sum(mix.values())} by region and master"
                + (f"; differing: {differing[:8]}" if differing else ""))
    report.line("spare inputs tied", total > 0 and not untied,
                f"{len(untied)} spare inputs not on a spare tie net" + (f": {untied[:8]}" if untied else ""))


def check_counts(report, design, macros, settings):
    """Each prefetch buffer's pending-word count kept together."""
    dbu = design["dbu"]
    limit = settings["prefetch_count_span"]
    spans = {}
    for name, component in design["components"].items():
        match = re.match(r"u_prefetch_([a-z]+_[a-z]+)\.pending_words", name)
        if match and component["status"]:
            spans.setdefault(match.group(1), []).append(centre(box_of(component, macros, dbu)))
    wide = []
    for unit, points in sorted(spans.items()):
        span = (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points)) / dbu
        if span > limit:
            wide.append(f"u_prefetch_{unit} {span:.0f} um")
    report.line("prefetch counts", len(spans) == 6 and not wide,
                f"{len(spans)} of 6 counts found, registers of each within a half-perimeter of {limit:.0f} um"
                + (f"; wider: {wide}" if wide else ""))


def check_chains(report, design, macros, settings):
    pins_of = defaultdict(dict)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pins_of["PIN"][pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pins_of[instance][pin] = net
            master = macros.get(design["components"].get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))

    def is_flop(name):
        master = macros.get(design["components"].get(name, {}).get("master"), {})
        return "CLK" in master.get("pins", {}) and ("D" in master["pins"] or "SCD" in master["pins"])

    def clock_of(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 16:
            return None
        if driver[0] == "PIN":
            return driver[1]
        upstream = pins_of[driver[0]]
        return clock_of(upstream.get("CLK", upstream.get("A")), depth + 1)

    flops = [name for name in design["components"] if is_flop(name)]
    plain = [name for name in flops if "SCD" not in macros[design["components"][name]["master"]]["pins"]]
    report.line("scan flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan")

    domain = {name: clock_of(pins_of[name].get("CLK")) for name in flops}
    want = {index: "clk_core" for index in range(int(settings["scan_chains_core"]))}
    want[len(want)] = "clk_mac"
    want[len(want)] = "clk_reg"
    seen = set()
    problems = []
    lengths = {}
    def terminals(net):
        """The scan inputs and ports that a net reaches, through buffers that repair added."""
        found, todo, visited = [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in loads[current]:
                master = design["components"].get(instance, {}).get("master", "")
                if instance == "PIN" or pin == "SCD":
                    found.append((instance, pin))
                elif master.startswith("sg13g2_buf_") and pin == "A":
                    todo.append(pins_of[instance].get("X"))
        return found

    for index, clock in want.items():
        net = pins_of["PIN"].get(f"scan_in[{index}]")
        chain = []
        ends = False
        while net is not None:
            reached = terminals(net)
            ends = ("PIN", f"scan_out[{index}]") in reached
            nxt = [instance for instance, pin in reached if pin == "SCD"]
            if len(nxt) != 1:
                break
            flop = nxt[0]
            if flop in seen:
                problems.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = pins_of[flop].get("Q")
        lengths[index] = len(chain)
        if not chain or not ends:
            problems.append(f"chain {index} not stitched from scan_in to scan_out")
            continue
        clocks = {domain[flop] for flop in chain}
        if clocks != {clock}:
            problems.append(f"chain {index} on {sorted(str(c) for c in clocks)}, not {clock}")
        tail = chain[-1]
        driver = drivers.get(pins_of[tail].get("D"))
        while driver is not None and driver[0] != "PIN" and \
                design["components"][driver[0]]["master"].startswith("sg13g2_buf_"):
            driver = drivers.get(pins_of[driver[0]].get("A"))
        if driver is None or driver[0] == "PIN" or \
                design["components"][driver[0]]["master"].startswith("sg13g2_tie") or \
                (is_flop(driver[0]) and domain.get(driver[0]) != domain[tail]):
            problems.append(f"chain {index} ends on {tail}, whose D comes from another clock, a port or a tie")
    left = len(set(flops) - seen)
    core = [lengths.get(index, 0) for index, clock in want.items() if clock == "clk_core"]
    if core and max(core) - min(core) > 1:
        problems.append(f"clk_core chains uneven: {core}")
    if left:
        problems.append(f"{left} flops on no chain")
    report.line("scan chains", not problems,
                f"lengths {[lengths.get(index, 0) for index in want]}" + (f"; {problems[:6]}" if problems else ""))


def check_layers(report, design, settings):
    dbu = design["dbu"]
    ok = settings["min_routing_layer"] == "Metal2" and settings["max_routing_layer"] == "Metal5"
    pitches = {}
    for track in design["tracks"]:
        for layer in track["layers"]:
            pitches.setdefault(layer, {})[track["axis"]] = track["step"] / dbu
    wrong = [layer for layer in LAYERS[:5]
             if pitches.get(layer) != {"X": settings["track_pitch_x"], "Y": settings["track_pitch_y"]}]
    report.line("routing layers", ok and not wrong,
                f"signals on {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                f"tracks {settings['track_pitch_x']} x {settings['track_pitch_y']} um"
                + (f"; tracks off on {wrong}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed btu to its floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF written at the floorplan, for utilization (default: --def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: the kit's)")
    parser.add_argument("--spares", action="store_true", help="the spare cells and the prefetch counts only")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    macros, sites = read_lef(arguments.lef or kit_lefs())
    design = read_def(arguments.placed)
    design["sites"] = sites
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else design
    floorplan["sites"] = sites

    report = Report()
    if arguments.spares:
        check_spares(report, design, floorplan, macros, settings)
        check_counts(report, design, macros, settings)
        print(f"spare check: {report.failed} failed")
        return 1 if report.failed else 0
    check_outline(report, floorplan, macros, settings)
    found = find_macros(design, macros)
    if check_macros(report, design, macros, settings, found):
        check_keepouts(report, design, macros, settings, found)
        check_pins(report, design, settings, found, macros)
        check_regions(report, design, floorplan, macros, settings, found)
    check_spares(report, design, floorplan, macros, settings)
    check_counts(report, design, macros, settings)
    check_chains(report, design, macros, settings)
    check_layers(report, design, settings)
    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
