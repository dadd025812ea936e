#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys

TAP_CLASSES = ("CORE WELLTAP", "ENDCAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"
BAND_BELOW = "fsa_bank"
HOLD_BUFFER = re.compile(r"hold\d+$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}


class Unread(Exception):
    pass


failures = []


def figure(name, value):
    print(f"FIGURE {name} {value}" if isinstance(value, int) else f"FIGURE {name} {value:.2f}")


def fail(reason):
    failures.append(reason)
    print(f"targets: {reason}")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = ["", None]
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name][0] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        raise Unread(f"{path}: size of {name} not read: {line.strip()}")
                    size = (float(match.group(1)), float(match.group(2)))
                    if kind == "MACRO":
                        masters[name][1] = size
                    else:
                        sites[name] = size
    for name, (kind, size) in masters.items():
        if size is None:
            raise Unread(f"LEF gives no size for {name}")
    return masters, sites


def read_def(path):
    layout = {"rows": [], "components": []}
    with open(path) as text:
        section = None
        statement = ""
        for line in text:
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise Unread(f"{path}: component not read: {' '.join(words)}")
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                layout["components"].append((words[1].replace("\\", ""), words[2], location))
            elif stripped.startswith("DIEAREA"):
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", stripped)
                if len(corners) != 2:
                    raise Unread(f"{path}: die area not read: {stripped}")
                (x1, y1), (x2, y2) = corners
                layout["die"] = (int(x1), int(y1), int(x2), int(y2))
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if not match:
                    raise Unread(f"{path}: row not read: {stripped}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                layout["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
    if "units" not in layout or "die" not in layout or not layout["rows"] or not layout["components"]:
        raise Unread(f"{path}: units, die area, rows or components missing")
    return layout


def read_netlist(path, module):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", source, flags=re.S)
    if not match:
        raise Unread(f"{path}: module {module} not found")
    body = match.group(1)
    header_end = body.find(";")
    instances = []
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        found = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not found:
            raise Unread(f"{path}: statement not read: {statement[:80]}")
        instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def area(masters, master):
    if master not in masters:
        raise Unread(f"no LEF for {master}")
    width, height = masters[master][1]
    return width * height


def kind_of(masters, master):
    if master not in masters:
        raise Unread(f"no LEF for {master}")
    kind = masters[master][0]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind.startswith("CORE SPACER"):
        return "fill"
    if kind.startswith(TAP_CLASSES):
        return "tap"
    return "cell"


def signoff_report(level, given):
    if level in given:
        candidates = [given[level]]
    else:
        candidates = sorted(glob.glob(f"build/signoff*/{level}/report.json"), key=os.path.getmtime, reverse=True)
    for path in candidates:
        with open(path) as text:
            report = json.load(text)
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        if any(item.get("name", "").startswith("drop/") for item in items):
            return path, report
        if level in given:
            raise Unread(f"{path} has no IR drop items")
    raise Unread(f"no sign-off report with IR drop for {level}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def measure_level(level, folder, masters, sites, arguments):
    layout = read_def(os.path.join(folder, "final.def"))
    units = layout["units"]
    netlist = read_netlist(os.path.join(folder, "final.v"), level)

    # core: the die within the flow's margin, which every row must keep to
    if level not in arguments.core_margin:
        raise Unread(f"no core margin for {level}")
    margin = arguments.core_margin[level]
    left, bottom, right, top = (value / units for value in layout["die"])
    core_box = (left + margin, bottom + margin, right - margin, top - margin)
    core = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    for row in layout["rows"]:
        box = row_box(row, sites, units)
        if box[0] < core_box[0] - 1e-6 or box[1] < core_box[1] - 1e-6 \
                or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3] + 1e-6:
            raise Unread(f"a row of {level} lies outside a core of margin {margin} um")

    sums = {"cell": 0.0, "macro": 0.0, "tap": 0.0, "fill": 0.0}
    placed = 0
    for name, master, location in layout["components"]:
        kind = kind_of(masters, master)
        sums[kind] += area(masters, master)
        placed += kind in ("cell", "macro")

    # Utilization is judged where the floorplan sizes the core: the synthesized netlist, each flop
    # counted at the size of its scan twin, and the macros, over the core. The placed and routed
    # figures also hold the clock tree, repair and hold buffers, and are only reported.
    figure(f"{level}_core_area_um2", core)
    if level in arguments.utilization:
        if level not in arguments.synth:
            raise Unread(f"no synthesized netlist for {level}")
        synthesized = 0.0
        for master, name in read_netlist(arguments.synth[level], level):
            twin = re.sub(r"^DFFHQN", "SDFH", master)
            synthesized += area(masters, twin if twin in masters else master)
        utilization = 100.0 * synthesized / core
        figure(f"{level}_floorplan_utilization_pct", utilization)
        target, tolerance = arguments.utilization[level]
        if abs(utilization - target) > tolerance:
            fail(f"{level} utilization {utilization:.1f}% at the floorplan against {target}% within {tolerance} points")
        if level not in arguments.placed:
            raise Unread(f"no placed layout for {level}")
        placed_layout = read_def(arguments.placed[level])
        placed_sums = sum(area(masters, master) for name, master, location in placed_layout["components"]
                          if kind_of(masters, master) in ("cell", "macro"))
        figure(f"{level}_placed_utilization_pct", 100.0 * placed_sums / core)

    # routed, taps and fill left out
    utilization = 100.0 * (sums["cell"] + sums["macro"]) / core
    figure(f"{level}_routed_utilization_pct", utilization)

    # Sign-off counts the taps too, and takes the rows' bounding box as the core. In the bank the
    # east column's halo spans the core's height, so its rows end 21 um short of the core's edge.
    boxes = [row_box(row, sites, units) for row in layout["rows"]]
    rows_area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) \
        * (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    with_taps = 100.0 * (sums["cell"] + sums["macro"] + sums["tap"]) / rows_area
    figure(f"{level}_rows_area_um2", rows_area)
    figure(f"{level}_utilization_over_rows_pct", with_taps)

    # cells of the netlist, which must be those of the layout
    cells = [(master, name) for master, name in netlist if kind_of(masters, master) in ("cell", "macro")]
    if len(cells) != placed:
        fail(f"{level} netlist holds {len(cells)} cells and macros, its DEF {placed}")
    standard = [(master, name) for master, name in cells if kind_of(masters, master) == "cell"]
    slvt = sum(master.endswith(SLVT_SUFFIX) for master, name in standard)
    figure(f"{level}_slvt_cells", slvt)
    figure(f"{level}_slvt_pct", 100.0 * slvt / len(standard))

    # hold buffers: repair_timing -hold names each buffer it inserts holdN
    cell_area = sum(area(masters, master) for master, name in standard)
    hold_area = sum(area(masters, master) for master, name in standard if HOLD_BUFFER.match(name))
    hold_count = sum(1 for master, name in standard if HOLD_BUFFER.match(name))
    figure(f"{level}_hold_buffers", hold_count)
    figure(f"{level}_hold_buffer_area_pct", 100.0 * hold_area / cell_area)
    if 100.0 * hold_area / cell_area >= arguments.hold_buffer_max_pct:
        fail(f"{level} hold buffers take {100.0 * hold_area / cell_area:.1f}% of the cell area")

    return {
        "layout": layout,
        "netlist": netlist,
        "cells": len(standard),
        "slvt": slvt,
        "utilization_over_rows": with_taps,
    }


def row_box(row, sites, units):
    site, x, y, count_x, count_y, step_x, step_y = row
    if site not in sites:
        raise Unread(f"no LEF for site {site}")
    width = (count_x - 1) * step_x / units + sites[site][0]
    height = (count_y - 1) * step_y / units + sites[site][1]
    return (x / units, y / units, x / units + width, y / units + height)


def outline(masters, master, location, units):
    width, height = masters[master][1]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def channels(level, measured, levels, masters, arguments):
    layout = measured["layout"]
    units = layout["units"]
    boxes = {}
    masters_of = {}
    for name, master, location in layout["components"]:
        if master in levels:
            masters_of[name] = master
            if location is None:
                raise Unread(f"partition {name} is not placed")
            boxes[name] = outline(masters, master, location, units)
    if len(boxes) < 2:
        raise Unread(f"{level} places fewer than two partitions")

    found = 0
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            # facing edges, west to east or south to north, with nothing between
            if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            else:
                continue
            if any(overlap(gap, box) for name, box in boxes.items() if name not in (first, second)):
                continue
            beside = a[2] <= b[0]
            width = gap[2] - gap[0] if beside else gap[3] - gap[1]
            # the merge band lies directly above the banks and is no channel
            if not beside and masters_of[first] == BAND_BELOW:
                figure(f"{level}_band_{first}_{second}_um", width)
                continue
            found += 1
            figure(f"{level}_channel_{first}_{second}_um", width)
            if width > arguments.channel_max_um:
                fail(f"channel between {first} and {second} is {width:.2f} um wide")
    if not found:
        raise Unread(f"{level} has no channel between partitions")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER with final.def and final.v")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-margin", action="append", default=[], help="LEVEL=MARGIN in um")
    parser.add_argument("--utilization", action="append", default=[], help="LEVEL=TARGET:TOLERANCE in percent")
    parser.add_argument("--synth", action="append", default=[], help="LEVEL=synthesized netlist")
    parser.add_argument("--placed", action="append", default=[], help="LEVEL=DEF of the detailed placement")
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--hold-buffer-max-pct", type=float, required=True)
    parser.add_argument("--channel-max-um", type=float, required=True)
    parser.add_argument("--ir-total-max-pct", type=float, required=True)
    parser.add_argument("--port-skew-max-ps", type=float, required=True)
    parser.add_argument("--clock-arrival", required=True)
    parser.add_argument("--clock-pairs", required=True)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json")
    arguments = parser.parse_args()
    levels = dict(item.split("=", 1) for item in arguments.level)
    arguments.utilization = {level: tuple(float(value) for value in rest.split(":"))
                             for level, rest in (item.split("=", 1) for item in arguments.utilization)}
    arguments.core_margin = {level: float(value) for level, value in (item.split("=", 1) for item in arguments.core_margin)}
    reports = dict(item.split("=", 1) for item in arguments.report)
    arguments.synth = dict(item.split("=", 1) for item in arguments.synth)
    arguments.placed = dict(item.split("=", 1) for item in arguments.placed)

    try:
        masters, sites = read_lef(arguments.lef)
    except (OSError, Unread) as error:
        fail(f"stopped: {error}")
        return finish()

    measured = {}
    for level, folder in levels.items():
        try:
            measured[level] = measure_level(level, folder, masters, sites, arguments)
        except (OSError, Unread) as error:
            fail(f"{level} not measured: {error}")

    # SLVT share, each level and the whole chip with every instance of a partition
    for level, figures in measured.items():
        if 100.0 * figures["slvt"] / figures["cells"] > arguments.slvt_max_pct:
            fail(f"{level} SLVT share {100.0 * figures['slvt'] / figures['cells']:.1f}%")
    if set(measured) == set(levels):
        top = measured[arguments.top]
        slvt = top["slvt"]
        cells = top["cells"]
        for master, name in top["netlist"]:
            if master in levels and master != arguments.top:
                slvt += measured[master]["slvt"]
                cells += measured[master]["cells"]
        figure("chip_cells", cells)
        figure("chip_slvt_pct", 100.0 * slvt / cells)
        if 100.0 * slvt / cells > arguments.slvt_max_pct:
            fail(f"chip SLVT share {100.0 * slvt / cells:.1f}%")
    else:
        fail("chip SLVT share not measured: a level is missing")

    # channels between the partitions at the top
    if arguments.top in measured:
        try:
            channels(arguments.top, measured[arguments.top], levels, masters, arguments)
        except Unread as error:
            fail(f"channels not measured: {error}")

    # sign-off's utilisation and IR drop, from a report of the same layout
    drops = {}
    for level, folder in levels.items():
        try:
            path, report = signoff_report(level, reports)
            layout = os.path.join(folder, "final.def")
            recorded = report.get("inputs", {}).get(layout)
            if recorded != sha256(layout):
                raise Unread(f"{path} is of another {layout}")
            print(f"targets: {level} sign-off figures from {path}")
            utilisation = report["figures"]["utilisation_pct"]
            figure(f"{level}_signoff_utilisation_pct", utilisation)
            if level in measured and abs(utilisation - measured[level]["utilization_over_rows"]) > 0.05:
                fail(f"{level} utilization over the rows {measured[level]['utilization_over_rows']:.2f}% "
                     f"against sign-off's {utilisation:.2f}%")
            for item in report["checks"]["ir"]["items"]:
                if not item["name"].startswith("drop/"):
                    continue
                value = re.match(r"\s*([\d.]+) %", item["text"])
                if not value:
                    raise Unread(f"{path}: {item['name']} not read: {item['text']}")
                rail = item["name"].split("/", 1)[1]
                drops.setdefault(rail, {})[level] = float(value.group(1))
                figure(f"{level}_ir_drop_{rail}_pct", float(value.group(1)))
        except (OSError, KeyError, ValueError, Unread) as error:
            fail(f"{level} sign-off figures not read: {error}")
    for rail, by_level in sorted(drops.items()):
        if arguments.top not in by_level:
            continue
        for level, drop in sorted(by_level.items()):
            if level == arguments.top:
                continue
            total = drop + by_level[arguments.top]
            figure(f"{level}_with_top_ir_drop_{rail}_pct", total)
            if total >= arguments.ir_total_max_pct:
                fail(f"{level} and top drop {total:.2f}% on {rail}")

    # clock arrival at the partitions against the top's own registers
    try:
        skew(arguments)
    except (OSError, ValueError, Unread) as error:
        fail(f"port skew not measured: {error}")

    return finish()


def skew(arguments):
    arrivals = {}
    with open(arguments.clock_arrival) as table:
        header = table.readline().split()
        if header != ["corner", "level", "kind", "pin", "arrival_ps"]:
            raise Unread(f"{arguments.clock_arrival}: header not read")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Unread(f"{arguments.clock_arrival} line {number} not read")
            corner, level, kind, pin, value = fields
            arrivals.setdefault(corner, {}).setdefault((level, kind), []).append(float(value))
    if not arrivals:
        raise Unread(f"{arguments.clock_arrival} holds no arrival")
    for corner, groups in sorted(arrivals.items()):
        if ("top", "register") not in groups:
            raise Unread(f"no register of the top at {corner}")
        registers = groups[("top", "register")]
        mean = sum(registers) / len(registers)
        figure(f"clock_{corner}_top_registers_mean_ps", mean)
        ports = []
        instances = sorted(level for level, kind in groups if kind == "clock_pin")
        if not instances:
            raise Unread(f"no partition clock pin at {corner}")
        for instance in instances:
            figure(f"clock_{corner}_{instance}_pin_ps", groups[(instance, "clock_pin")][0])
            if (instance, "port_register") not in groups:
                raise Unread(f"no port register of {instance} at {corner}")
            values = groups[(instance, "port_register")]
            ports += values
            figure(f"clock_{corner}_{instance}_port_registers_mean_ps", sum(values) / len(values))
            figure(f"clock_{corner}_{instance}_insertion_ps",
                   sum(values) / len(values) - groups[(instance, "clock_pin")][0])
            figure(f"clock_{corner}_{instance}_skew_ps", sum(values) / len(values) - mean)
        figure(f"clock_{corner}_port_registers_spread_ps", max(ports) - min(ports))
        figure(f"clock_{corner}_port_registers_from_top_mean_ps", max(abs(value - mean) for value in ports))

    # the registers at both ends of each path across a partition's edge
    pairs = {}
    with open(arguments.clock_pairs) as table:
        header = table.readline().split()
        if header != ["corner", "launch", "capture", "launch_ps", "capture_ps"]:
            raise Unread(f"{arguments.clock_pairs}: header not read")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Unread(f"{arguments.clock_pairs} line {number} not read")
            corner, launch, capture, launch_time, capture_time = fields
            pairs.setdefault(corner, []).append((float(capture_time) - float(launch_time), launch, capture))
    if sorted(pairs) != sorted(arrivals):
        raise Unread(f"{arguments.clock_pairs} holds corners {sorted(pairs)}, not {sorted(arrivals)}")
    for corner, found in sorted(pairs.items()):
        figure(f"clock_{corner}_boundary_pairs", len(found))
        gap, launch, capture = max(found, key=lambda pair: abs(pair[0]))
        figure(f"clock_{corner}_boundary_pairs_worst_ps", gap)
        over = sum(1 for pair in found if abs(pair[0]) > arguments.port_skew_max_ps)
        figure(f"clock_{corner}_boundary_pairs_over_bound", over)
        if over:
            fail(f"{over} pairs of registers across a partition's edge are clocked over "
                 f"{arguments.port_skew_max_ps:g} ps apart at {corner}, at worst {gap:+.1f} ps from {launch} to {capture}")


def finish():
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
