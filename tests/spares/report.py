#!/usr/bin/env python3
"""Spare cells of the final layout: clusters, counts, tie-offs and reach."""

import argparse
import os
import re
import sys
import textwrap
import traceback
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

GENERATOR = "tests/spares/report.py"

FUNCTION_KINDS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xnor2": "sg13g2_xnor2_1",
    "buf4": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1",
}
TIE_KINDS = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
KINDS = {**FUNCTION_KINDS, **TIE_KINDS}
TIE_LOADS = 8
SAMPLE_STEP_UM = 5.0
SHOWN = 4


class ReportError(Exception):
    pass


@dataclass
class Spare:
    cluster: str
    kind: str
    master: str
    instance: str
    x: float
    y: float


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Layout:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)


def plain(name):
    return name.replace("\\", "")


def shown(items):
    items = list(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# spare list

def read_list(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    spares = []
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) != 6:
            raise ReportError(f"{where}: {len(words)} fields, not 6")
        cluster, kind, master, instance = words[:4]
        if not re.fullmatch(r"spare_\d+", cluster):
            raise ReportError(f"{where}: cluster {cluster!r} is not spare_<number>")
        if kind not in KINDS:
            raise ReportError(f"{where}: unknown kind {kind!r}")
        if master != KINDS[kind]:
            raise ReportError(f"{where}: master {master} is not that of {kind} ({KINDS[kind]})")
        if not re.fullmatch(rf"{cluster}_{kind}_\d+", instance):
            raise ReportError(f"{where}: instance {instance!r} is not {cluster}_{kind}_<n>")
        try:
            x, y = float(words[4]), float(words[5])
        except ValueError:
            raise ReportError(f"{where}: place {words[4]!r} {words[5]!r} is not a number pair")
        if instance in seen:
            raise ReportError(f"{where}: {instance} listed twice")
        seen.add(instance)
        spares.append(Spare(cluster, kind, master, plain(instance), x, y))
    if not spares:
        raise ReportError(f"{path}: no spare listed")
    return spares


def read_used(path, spares):
    """Spares that a metal-only change has taken: instance, cluster, kind and master a line."""
    if path is None:
        return {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    by_name = {spare.instance: spare for spare in spares}
    used = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) != 4:
            raise ReportError(f"{where}: {len(words)} fields, not 4")
        instance, cluster, kind, master = words
        spare = by_name.get(plain(instance))
        if spare is None:
            raise ReportError(f"{where}: {instance} is not a listed spare")
        if (spare.cluster, spare.kind, spare.master) != (cluster, kind, master):
            raise ReportError(f"{where}: {instance} is listed as {spare.cluster} {spare.kind} {spare.master}")
        if kind in TIE_KINDS:
            raise ReportError(f"{where}: {instance} is a tie cell")
        if spare.instance in used:
            raise ReportError(f"{where}: {instance} given twice")
        used[spare.instance] = spare
    if not used:
        raise ReportError(f"{path}: no spare listed as used")
    return used


# cell library

def read_lef(path):
    macros = {}
    sites = {}
    macro = pin = site = None
    properties = False
    try:
        stream = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif key == "MACRO":
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif key == "SITE":
                    site = words[1]
                elif key == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
            elif pin is None:
                if key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["", "SIGNAL"]
                elif key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "END" and words[1:2] == [macro.name]:
                    macro = None
            elif key == "DIRECTION":
                macro.pins[pin][0] = words[1]
            elif key == "USE":
                macro.pins[pin][1] = words[1]
            elif key == "END" and words[1:2] == [pin]:
                pin = None
    missing = sorted(set(KINDS.values()) - set(macros))
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    return macros, sites


def signal_pins(macro, direction):
    return [name for name, (way, use) in macro.pins.items()
            if way == direction and use not in ("POWER", "GROUND")]


# final DEF

def read_components(layout, words):
    name, master = plain(words[1]), words[2]
    status, x, y, orient = "UNPLACED", None, None, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            status = word
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            break
    layout.components[name] = (master, status, x, y, orient)


def read_connections(words, start, pins):
    """Pins of a net's connection list from words[start:], and whether the list has ended."""
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            pins.append((plain(words[index + 1]), words[index + 2]))
            index = words.index(")", index)
        elif word == "+" or word == ";" or word.endswith(";"):
            return True
        index += 1
    return False


def read_def(path):
    layout = Layout()
    found = set()
    section = None
    statement = []
    net = None
    pins = []
    ended = True
    try:
        stream = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:

            # routing of nets is skipped without splitting
            if section == "NETS" and net is None and not ended:
                ended = line.rstrip().endswith(";")
                continue
            words = line.split()
            if not words:
                continue

            if section == "NETS":
                if net is None:
                    if words[0] == "END" and words[1:2] == ["NETS"]:
                        section = None
                        continue
                    if words[0] != "-":
                        ended = words[-1].endswith(";")
                        continue
                    net, pins = plain(words[1]), []
                    done = read_connections(words, 2, pins)
                else:
                    done = read_connections(words, 0, pins)
                if done:
                    layout.nets[net] = pins
                    for pin in pins:
                        layout.pin_net[pin] = net
                    net = None
                    ended = words[-1].endswith(";")
                continue

            if section == "COMPONENTS":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    section = None
                    continue
                statement += words
                if statement[-1].endswith(";"):
                    if statement[0] == "-" and len(statement) > 2:
                        read_components(layout, statement)
                    statement = []
                continue

            if section is not None:
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                continue

            key = words[0]
            if key in ("COMPONENTS", "NETS"):
                section = key
                found.add(key)
            elif key in ("VIAS", "PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                         "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES", "SLOTS"):
                section = key
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
                found.add("UNITS")
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
                found.add("DIEAREA")
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                columns, lines, step_x, step_y = 1, 1, 0, 0
                if "DO" in words:
                    at = words.index("DO")
                    columns, lines = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        step_x, step_y = int(words[at + 1]), int(words[at + 2])
                layout.rows.append((words[2], x, y, columns, lines, step_x, step_y))
                found.add("ROW")
    missing = [name for name in ("UNITS", "DIEAREA", "ROW", "COMPONENTS", "NETS") if name not in found]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    if net is not None or section is not None:
        raise ReportError(f"{path}: ends inside {section or 'NETS'}")
    return layout


# geometry

def centre(layout, macros, name):
    master, status, x, y, orient = layout.components[name]
    macro = macros.get(master)
    width, height = (macro.width, macro.height) if macro else (0.0, 0.0)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def row_sites(layout, sites):
    points = []
    for site, x, y, columns, lines, step_x, step_y in layout.rows:
        site_width, site_height = sites.get(site, (0.0, 0.0))
        length = ((columns - 1) * step_x) / layout.units + site_width
        along = np.append(np.arange(0.0, length, SAMPLE_STEP_UM), length)
        for line in range(lines):
            row_y = (y + line * step_y) / layout.units + site_height / 2
            points.append(np.column_stack([x / layout.units + along, np.full(along.shape, row_y)]))
    return np.concatenate(points)


def farthest(points, targets):
    """Largest distance from a point to its nearest target, and that point."""
    nearest = np.empty(len(points))
    for first in range(0, len(points), 8192):
        chunk = points[first:first + 8192]
        dx = chunk[:, 0:1] - targets[None, :, 0]
        dy = chunk[:, 1:2] - targets[None, :, 1]
        nearest[first:first + 8192] = (dx * dx + dy * dy).min(axis=1)
    worst = int(np.argmax(nearest))
    return float(np.sqrt(nearest[worst])), points[worst]


# report

class Results:
    def __init__(self):
        self.items = []

    def add(self, name, ok, detail):
        self.items.append((name, ok, detail))
        print(f"PASS {name}: {detail}" if ok else f"FAIL {name}: {detail}")

    def failed(self):
        return any(not ok for _, ok, _ in self.items)


def table(header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    ruler = "  ".join("=" * width for width in widths)
    return [ruler, line(header), ruler] + [line(row) for row in rows] + [ruler]


def check_connections(results, layout, macros, spares, used):
    by_name = {spare.instance: spare for spare in spares}
    present = {spare.instance for spare in spares if spare.instance in layout.components}
    taken = {name for name in present if name in used}
    function = {name for name in present if by_name[name].kind in FUNCTION_KINDS and name not in taken}
    ties = {name for name in present if by_name[name].kind in TIE_KINDS}

    def direction(pin):
        if pin[0] == "PIN" or pin[0] not in layout.components:
            return ""
        macro = macros.get(layout.components[pin[0]][0])
        return macro.pins.get(pin[1], [""])[0] if macro else ""

    def tie_output(pin):
        return pin[0] in ties and direction(pin) == "OUTPUT"

    def drives(pin):
        return direction(pin) != "INPUT"

    def label(pin):
        return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]} {pin[1]}"

    # function spare inputs
    floating, foreign_driven, other_cluster = [], [], []
    inputs = 0
    for name in sorted(function):
        macro = macros.get(layout.components[name][0])
        for pin_name in signal_pins(macro, "INPUT") if macro else []:
            pin = (name, pin_name)
            inputs += 1
            net = layout.pin_net.get(pin)
            if net is None:
                floating.append(f"{name} {pin_name}")
                continue
            drivers = [other for other in layout.nets[net] if other != pin and drives(other)]
            if not drivers:
                floating.append(f"{name} {pin_name} (net {net} has no driver)")
            elif len(drivers) > 1 or not tie_output(drivers[0]):
                foreign_driven.append(f"{name} {pin_name} on {net} driven by {shown(label(d) for d in drivers)}")
            elif by_name[drivers[0][0]].cluster != by_name[name].cluster:
                other_cluster.append(f"{name} {pin_name} tied by {drivers[0][0]}")
    results.add("spare inputs connected", not floating,
                f"{inputs:,} inputs on nets with a driver" if not floating
                else f"floating {shown(floating)}")
    results.add("spare inputs on spare tie nets", not foreign_driven,
                "each driven by one spare tie cell alone" if not foreign_driven
                else shown(foreign_driven))
    results.add("spare inputs tied in their own cluster", not other_cluster,
                "each tied in its own cluster" if not other_cluster else shown(other_cluster))

    # spare tie nets
    tie_nets = {}
    for name in ties:
        macro = macros.get(layout.components[name][0])
        for pin_name in signal_pins(macro, "OUTPUT") if macro else []:
            net = layout.pin_net.get((name, pin_name))
            if net is not None:
                tie_nets[net] = (name, pin_name)
    foreign_loads, overloaded = [], []
    most = 0
    for net, driver in sorted(tie_nets.items()):
        loads = [pin for pin in layout.nets[net] if pin != driver]
        most = max(most, len(loads))
        others = [label(pin) for pin in loads if not (pin[0] in function | taken and direction(pin) == "INPUT")]
        if others:
            foreign_loads.append(f"{net} loads {shown(others)}")
        if len(loads) > TIE_LOADS:
            overloaded.append(f"{net} ({len(loads)})")
    results.add("spare tie nets load only spare inputs", not foreign_loads,
                f"{len(tie_nets)} tie nets" if not foreign_loads else shown(foreign_loads))
    results.add(f"tie nets within {TIE_LOADS} loads", not overloaded,
                f"at most {most} loads" if not overloaded else f"over {TIE_LOADS}: {shown(overloaded)}")

    # function spare outputs
    joined = []
    outputs = 0
    for name in sorted(function):
        macro = macros.get(layout.components[name][0])
        for pin_name in signal_pins(macro, "OUTPUT") if macro else []:
            outputs += 1
            net = layout.pin_net.get((name, pin_name))
            others = [label(pin) for pin in layout.nets.get(net, []) if pin != (name, pin_name)]
            if others:
                joined.append(f"{name} {pin_name} on {net} with {shown(others)}")
    results.add("spare outputs open", not joined,
                f"{outputs:,} outputs without a load" if not joined else shown(joined))

    # spares that a change has taken: every output drives a function load, every input is on a
    # function net or on a tie of its own cluster
    if not used:
        return []
    rows, idle, missing = [], [], sorted(set(used) - present)
    for name in sorted(taken):
        spare = by_name[name]
        macro = macros.get(layout.components[name][0])
        for pin_name in signal_pins(macro, "OUTPUT") + signal_pins(macro, "INPUT") if macro else []:
            net = layout.pin_net.get((name, pin_name))
            others = [pin for pin in layout.nets.get(net, []) if pin != (name, pin_name)]
            if direction((name, pin_name)) == "OUTPUT":
                loads = [pin for pin in others if pin[0] not in ties]
                if not loads:
                    idle.append(f"{name} {pin_name}")
            else:
                drivers = [pin for pin in others if drives(pin)]
                if not drivers:
                    idle.append(f"{name} {pin_name} (no driver)")
                elif tie_output(drivers[0]) and by_name[drivers[0][0]].cluster != spare.cluster:
                    idle.append(f"{name} {pin_name} tied by {drivers[0][0]}")
            rows.append([spare.cluster, spare.kind, name, pin_name, net or "-", shown(label(pin) for pin in others) or "-"])
    results.add("used spares present", not missing,
                f"{len(taken)} used" if not missing else f"missing {shown(missing)}")
    results.add("used spares connected", not idle,
                "each output drives a function load and each input has a driver" if not idle else shown(idle))
    return rows


def report(args):
    results = Results()
    print(f"spare cells of {args.def_file} with {args.list}")
    print()
    try:
        spares = read_list(args.list)
    except ReportError as error:
        results.add("list file read", False, str(error))
        return results, None
    try:
        used = read_used(args.used, spares)
    except ReportError as error:
        results.add("used list read", False, str(error))
        return results, None
    try:
        macros, sites = read_lef(args.lef)
        layout = read_def(args.def_file)
    except ReportError as error:
        results.add("DEF and cell library read", False, str(error))
        return results, None

    # every kind in the list
    absent = [kind for kind in KINDS if not any(spare.kind == kind for spare in spares)]
    results.add("every kind listed", not absent, f"no {', '.join(absent)} in the list" if absent else f"{len(KINDS)} kinds")

    # presence, placement and masters
    missing, unplaced, resized = [], [], []
    found = []
    for spare in spares:
        component = layout.components.get(spare.instance)
        if component is None:
            missing.append(spare.instance)
        elif component[1] not in ("PLACED", "FIXED"):
            unplaced.append(spare.instance)
        elif component[0] != spare.master:
            resized.append(f"{spare.instance} ({component[0]}, listed {spare.master})")
            found.append(spare)
        else:
            found.append(spare)
    held = [spare for spare in found if layout.components[spare.instance][0] == spare.master]
    listed = {spare.instance for spare in spares}
    unlisted = sorted(name for name in layout.components
                      if re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+", name) and name not in listed)
    standard = sum(1 for master, status, *_ in layout.components.values()
                   if status in ("PLACED", "FIXED") and master in macros and macros[master].kind == "CORE")

    centres = {spare.instance: centre(layout, macros, spare.instance) for spare in found}
    offsets = [(np.hypot(centres[spare.instance][0] - spare.x, centres[spare.instance][1] - spare.y), spare.instance)
               for spare in found]

    # clusters
    clusters = {}
    for spare in spares:
        clusters.setdefault(spare.cluster, [])
    for spare in found:
        clusters[spare.cluster].append(spare)
    cluster_rows = []
    cluster_centres = []
    for name in sorted(clusters, key=lambda name: int(name.split("_")[1])):
        members = clusters[name]
        if members:
            xy = np.array([centres[spare.instance] for spare in members]).mean(axis=0)
            cluster_centres.append(xy)
            place = [f"{xy[0]:.2f}", f"{xy[1]:.2f}"]
        else:
            place = ["-", "-"]
        counts = [sum(spare.kind == kind for spare in members) for kind in KINDS]
        cluster_rows.append([name] + place + [str(count) if count else "-" for count in counts])
    cluster_lines = table(["cluster", "x (um)", "y (um)"] + list(KINDS), cluster_rows,
                          right=range(1, 3 + len(KINDS)))

    # counts by kind
    count_rows = []
    for kind, master in KINDS.items():
        planned = sum(spare.kind == kind for spare in spares)
        there = sum(spare.kind == kind for spare in held)
        taken = sum(spare.kind == kind for spare in held if spare.instance in used)
        count_rows.append([kind, master, f"{planned:,}", f"{there:,}", f"{taken:,}", f"{there - taken:,}"])
    share = 100.0 * len(held) / standard if standard else 0.0
    taken = sum(spare.instance in used for spare in held)
    count_rows.append(["total", "", f"{len(spares):,}", f"{len(held):,}", f"{taken:,}", f"{len(held) - taken:,}"])
    count_lines = table(["kind", "master", "listed", "in DEF", "used", "free"], count_rows, right=(2, 3, 4, 5))
    total_line = (f"{len(held):,} spare cells in {len(cluster_centres)} clusters, {share:.2f}% of the "
                  f"{standard:,} placed standard cells, spares included and fill, decap and antenna cells, "
                  f"pads and bond pads not counted")

    for line in cluster_lines + [""] + count_lines + ["", total_line]:
        print(line)
    if offsets:
        worst = max(offsets)
        print(f"largest distance of a spare's centre from its listed place: {worst[0]:.3f} um ({worst[1]})")
    if unlisted:
        print(f"spare cells in the DEF but not in the list: {shown(unlisted)}")
    print()

    # checks
    results.add("list file read", True, f"{len(spares):,} spares in {len(clusters)} clusters")
    x0, y0, x1, y1 = (value / layout.units for value in layout.die)
    results.add("DEF and cell library read", True,
                f"die {x1 - x0:,.2f} by {y1 - y0:,.2f} um, {len(layout.components):,} components, "
                f"{len(layout.nets):,} nets, {len(layout.rows):,} rows")
    results.add("spares present", not missing,
                f"{len(spares) - len(missing):,} of {len(spares):,}" if not missing
                else f"missing {shown(missing)}")
    results.add("spares placed", not unplaced,
                f"{len(found):,} placed" if not unplaced else f"unplaced {shown(unplaced)}")
    results.add("spare masters as listed", not resized,
                f"{len(held):,} as listed" if not resized else f"resized {shown(resized)}")
    used_rows = check_connections(results, layout, macros, spares, used)
    print()
    used_lines = []
    if used:
        used_lines = table(["cluster", "kind", "instance", "pin", "net", "joined pins"], used_rows)
        print("spares used by the change, with their connections")
        for line in used_lines:
            print(line)
        print()

    # reach from the rows
    points = row_sites(layout, sites)
    reach_rows = []
    for kind in FUNCTION_KINDS:
        targets = np.array([centres[spare.instance] for spare in found if spare.kind == kind and spare.instance not in used])
        if len(targets) == 0:
            reach_rows.append([kind, "0", "-", "-", "-"])
            continue
        distance, point = farthest(points, targets)
        reach_rows.append([kind, str(len(targets)), f"{distance:.1f}", f"{point[0]:.2f}", f"{point[1]:.2f}"])
    if cluster_centres:
        distance, point = farthest(points, np.array(cluster_centres))
        reach_rows.append(["any cluster", str(len(cluster_centres)), f"{distance:.1f}",
                           f"{point[0]:.2f}", f"{point[1]:.2f}"])
    reach_lines = table(["kind", "spares", "farthest (um)", "site x (um)", "site y (um)"], reach_rows,
                        right=(1, 2, 3, 4))
    print(f"farthest of {len(points):,} row sites, every {SAMPLE_STEP_UM:g} um and the end of each row, "
          f"from the nearest {'free ' if used else ''}spare")
    for line in reach_lines:
        print(line)
    print()

    tables = {"clusters": cluster_lines, "counts": count_lines, "reach": reach_lines, "sites": len(points),
              "total": (len(held), len(cluster_centres), share, standard), "used": used_lines}
    return results, tables


def write_rst(path, label, results, tables):
    check_rows = [[name, "pass" if ok else "FAIL", detail] for name, ok, detail in results.items]
    lines = [f".. generated by {GENERATOR} from {label}; edits are lost", ""]

    def paragraph(text):
        return textwrap.wrap(text, 79) + [""]

    if tables is None:
        lines += paragraph("The report could not read its inputs.")
        lines += table(["check", "result", "detail"], check_rows)
        Path(path).write_text("\n".join(lines) + "\n")
        return
    held, clusters, share, standard = tables["total"]
    lines += paragraph(f"The layout holds {held:,} spare cells in {clusters} clusters, {share:.2f}% of its "
                       f"{standard:,} placed standard cells. That count includes the spares and leaves out "
                       f"fill, decap and antenna cells, pads and bond pads.")
    lines += paragraph("The centre of a cluster is the mean of its cells' centres, and the other columns "
                       "count the cells of each kind it holds.")
    lines += tables["clusters"] + [""]
    lines += paragraph("Cells of each kind, as listed, as found in the layout, used by a metal-only change "
                       "and still free.")
    lines += tables["counts"] + [""]
    if tables["used"]:
        lines += paragraph("Spares that the change uses, each pin with its net and the other pins on that net.")
        lines += tables["used"] + [""]
    lines += paragraph("Connections of the spare cells.")
    lines += table(["check", "result", "detail"], check_rows) + [""]
    lines += paragraph(f"Largest distance from a standard-cell site ({tables['sites']:,} points, every "
                       f"{SAMPLE_STEP_UM:g} um along each row and at its end) to the centre of the nearest "
                       f"{'free ' if tables['used'] else ''}spare of each kind, and to the nearest cluster centre.")
    lines += tables["reach"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    parser = argparse.ArgumentParser(description="spare cell report of a final DEF")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--list", default="build/flow/spares.txt")
    parser.add_argument("--lef", default=str(kit / "lef" / "sg13g2_stdcell.lef"))
    parser.add_argument("--used", help="spares that a metal-only change uses: instance, cluster, kind, master")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    parser.add_argument("--label", help="source of the DEF, for the first line of the --rst file")
    args = parser.parse_args()

    # a crash of the report counts as a failure
    try:
        results, tables = report(args)
        if args.rst:
            write_rst(args.rst, args.label or args.def_file, results, tables)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL report ran: {type(error).__name__}: {error}")
        print("SPARE REPORT FAIL")
        return 1
    failed = results.failed()
    print("SPARE REPORT FAIL" if failed else "SPARE REPORT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
