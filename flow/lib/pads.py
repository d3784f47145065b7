#!/usr/bin/env python3
"""Pad list and bonding diagram of gaspeite_esc for the LQFP100 package."""

import argparse
import math
import re
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path
from xml.sax.saxutils import escape

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = "flow/lib/pads.py"

# package sides in lead order, counter-clockwise seen from the top
SIDES = ("west", "south", "east", "north")
LEADS_PER_SIDE = 25
NC_POSITION = 12

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

ROTATED = {"W", "E", "FW", "FE"}


class PadError(Exception):
    pass


@dataclass
class Pad:
    instance: str
    cell: str
    signal: str
    direction: str
    side: str = ""
    slot: int = 0
    x: float = 0.0
    y: float = 0.0
    lead: int = 0


@dataclass
class Layout:
    die: tuple
    pads: list


def format_um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# placed DEF

def def_statements(path, sections):
    """Yield (section, tokens) for every statement of the named sections."""
    section = None
    tokens = []
    wanted = set(sections)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2 and words[1] != ";":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                wanted.discard(section)
                section = None
                tokens = []
                if not wanted:
                    return
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        yield section, tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if wanted:
        raise PadError(f"{path}: no {' or '.join(sorted(wanted))} section")


def read_header(path):
    units = None
    die = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise PadError(f"{path}: the die area is not a rectangle")
                die = tuple(numbers)
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise PadError(f"{path}: no UNITS or DIEAREA before the components")
    return units, die


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def read_def(path):
    units, die = read_header(path)
    components = {}
    pins = {}
    for section, tokens in def_statements(path, ("COMPONENTS", "PINS")):
        if tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            place = placement(tokens)
            if place is not None:
                components[tokens[1]] = (tokens[2],) + place
            continue

        # each port of a pin: its shape centre, at the placed origin
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        centre = None
        for index, token in enumerate(tokens):
            if token == "LAYER":
                numbers = [int(tokens[index + k]) for k in (3, 4, 7, 8)]
                centre = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif token in ("PLACED", "FIXED", "COVER") and centre is not None:
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                dx, dy = orient_offset(centre, tokens[index + 5])
                pins.setdefault(net, []).append((x + dx, y + dy))
                centre = None
    return units, die, components, pins


def orient_offset(offset, orient):
    x, y = offset
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


# chip top

def read_top(path, module="gaspeite_esc"):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise PadError(f"{path}: no module {module}")
    body = match.group(1)

    # ports, declared in the header or in the body
    directions = {}
    kind = None
    for statement in re.findall(r"\b(?:input|output|inout)\b[^;]*", body):
        for item in statement.split(","):
            words = re.sub(r"\[[^\]]*\]|[^\w\s]", " ", item).split()
            if words and words[0] in ("input", "output", "inout"):
                kind = words[0]
            if words:
                directions[words[-1]] = {"input": "in", "output": "out", "inout": "inout"}[kind]

    pads = {}
    instance = re.compile(r"(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*?)\)\s*;", re.S)
    for cell, name, connections in instance.findall(body):
        if cell in SUPPLY_CELLS:
            pads[name] = (cell, SUPPLY_CELLS[cell], "supply")
            continue
        pin = re.search(r"\.pad\s*\(\s*([^)]*?)\s*\)", connections)
        if not pin or not pin.group(1):
            raise PadError(f"{path}: pad {name} has no net on its pad pin")
        signal = re.sub(r"\s+", "", pin.group(1))
        port = signal.split("[")[0]
        if port not in directions:
            raise PadError(f"{path}: pad {name} is on {signal}, which is no port of {module}")
        pads[name] = (cell, signal, directions[port])
    return directions, pads


# pads, sides and slots

def bond_size(master):
    match = re.search(r"(\d+(?:\.\d+)?)x(\d+(?:\.\d+)?)$", master)
    if not match:
        raise PadError(f"bond pad master {master} gives no size")
    return float(match.group(1)), float(match.group(2))


def read_layout(def_path, rtl_path):
    units, die, components, pins = read_def(def_path)
    _, rtl_pads = read_top(rtl_path)
    die_um = tuple(value / units for value in die)

    placed = {name: entry for name, entry in components.items() if entry[0].startswith("sg13g2_IOPad")}
    bonds = {name: entry for name, entry in components.items() if entry[0].startswith("bondpad_")}
    missing = sorted(set(rtl_pads) - set(placed))
    extra = sorted(set(placed) - set(rtl_pads))
    if missing or extra:
        raise PadError(f"pads in the RTL but not placed: {missing or 'none'}; placed but not in the RTL: {extra or 'none'}")

    pads = []
    used_bonds = set()
    for name in sorted(placed):
        cell, signal, direction = rtl_pads[name]
        if placed[name][0] != cell:
            raise PadError(f"{name} is {placed[name][0]} in the layout and {cell} in the RTL")
        bond = f"IO_BOND_{name}"
        if bond not in bonds:
            raise PadError(f"{name} has no bond pad {bond}")
        used_bonds.add(bond)

        master, x, y, orient = bonds[bond]
        width, height = bond_size(master)
        if orient in ROTATED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)

        # the port pin sits on the bond pad, which ties the signal to this position
        spots = [(px / units, py / units) for px, py in pins.get(signal, [])]
        if not any(abs(px - centre[0]) < 0.001 and abs(py - centre[1]) < 0.001 for px, py in spots):
            raise PadError(f"no pin of {signal} at the centre of {bond} ({format_um(centre[0])}, {format_um(centre[1])})")
        pads.append(Pad(name, cell, signal, direction, x=centre[0], y=centre[1]))

    stray = sorted(set(bonds) - used_bonds)
    if stray:
        raise PadError(f"bond pads without a pad: {stray}")

    place_on_sides(pads, die_um)
    return Layout(die_um, pads)


def read_gds(gds_path, rtl_path):
    """The pad ring of the streamed chip: pads and bond pads by instance name, signals by their labels."""
    import klayout.db as db

    _, rtl_pads = read_top(rtl_path)
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PadError(f"{gds_path}: {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    die_um = (box.left, box.bottom, box.right, box.top)

    placed = {}
    bonds = {}
    for inst in top.each_inst():
        master = inst.cell.name
        if master.startswith("sg13g2_IOPad") or master.startswith("bondpad_"):
            name = inst.property(1)
            if not name:
                raise PadError(f"{gds_path}: a {master} instance has no name property")
            (placed if master.startswith("sg13g2_IOPad") else bonds)[name] = (master, inst.dbbox())

    labels = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.append((shape.text.string, shape.dtext.x, shape.dtext.y))

    missing = sorted(set(rtl_pads) - set(placed))
    extra = sorted(set(placed) - set(rtl_pads))
    if missing or extra:
        raise PadError(f"pads in the RTL but not in the GDS: {missing or 'none'}; in the GDS but not in the RTL: {extra or 'none'}")

    pads = []
    for name in sorted(placed):
        cell, signal, direction = rtl_pads[name]
        if placed[name][0] != cell:
            raise PadError(f"{name} is {placed[name][0]} in the GDS and {cell} in the RTL")
        bond = f"IO_BOND_{name}"
        if bond not in bonds:
            raise PadError(f"{name} has no bond pad {bond}")
        area = bonds[bond][1]
        names = sorted({text for text, x, y in labels if area.left < x < area.right and area.bottom < y < area.top})
        if len(names) != 1:
            raise PadError(f"{bond} carries the labels {names or 'none'}, not exactly one")
        pads.append(Pad(name, cell, names[0], direction, x=area.center().x, y=area.center().y))

    stray = sorted(set(bonds) - {f"IO_BOND_{name}" for name in placed})
    if stray:
        raise PadError(f"bond pads without a pad: {stray}")
    place_on_sides(pads, die_um)
    return Layout(die_um, pads)


def place_on_sides(pads, die):
    x0, y0, x1, y1 = die
    for pad in pads:
        edges = {"west": pad.x - x0, "east": x1 - pad.x, "south": pad.y - y0, "north": y1 - pad.y}
        pad.side = min(edges, key=edges.get)
    for side in SIDES:
        row = sorted((pad for pad in pads if pad.side == side), key=lambda pad: along(pad.side, pad.x, pad.y))
        for slot, pad in enumerate(row):
            pad.slot = slot


def along(side, x, y):
    """Position along a side from its lower coordinate, as the floorplan counts slots."""
    return y if side in ("west", "east") else x


def ring_key(side, x, y):
    """Position in counter-clockwise order from the north end of the west side."""
    return (SIDES.index(side), {"west": -y, "south": x, "east": y, "north": -x}[side])


# leads

def side_leads(side):
    first = SIDES.index(side) * LEADS_PER_SIDE + 1
    return list(range(first, first + LEADS_PER_SIDE))


def nc_leads():
    return {side: side_leads(side)[NC_POSITION] for side in SIDES}


def assign_leads(pads):
    """Give the pads of each side their leads in ring order, skipping the side's middle lead."""
    for side in SIDES:
        row = sorted((pad for pad in pads if pad.side == side), key=lambda pad: ring_key(side, pad.x, pad.y))
        leads = [lead for lead in side_leads(side) if lead != nc_leads()[side]]
        if len(row) > len(leads):
            raise PadError(f"{len(row)} pads on the {side} side, which has {len(leads)} leads to bond")
        for pad, lead in zip(row, leads):
            pad.lead = lead


# lead frame model, fixed in the package with the die at its centre; the tips stand where they stood
# round the 3,077 um die of the earlier releases, so that wires of different dies compare
LEAD_PITCH = 200.0
LEAD_REACH = 2938.5
LEAD_LENGTH = 600.0
LEAD_WIDTH = 110.0


def lead_tip(lead, die):
    """Inner end of a lead, in die coordinates."""
    x0, y0, x1, y1 = die
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    side = SIDES[(lead - 1) // LEADS_PER_SIDE]
    offset = ((lead - 1) % LEADS_PER_SIDE - (LEADS_PER_SIDE - 1) / 2) * LEAD_PITCH
    reach = LEAD_REACH
    return side, {
        "west": (cx - reach, cy - offset),
        "south": (cx + offset, cy - reach),
        "east": (cx + reach, cy + offset),
        "north": (cx - offset, cy + reach),
    }[side]


def crossing(first, second):
    def turn(a, b, c):
        value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
        return (value > 1e-9) - (value < -1e-9)

    (a, b), (c, d) = first, second
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0


def wire(pad, die):
    """Length of the bond wire seen from the top, and its angle to the lead."""
    side, (tx, ty) = lead_tip(pad.lead, die)
    dx, dy = tx - pad.x, ty - pad.y
    length = (dx * dx + dy * dy) ** 0.5
    across = abs(dy) if side in ("west", "east") else abs(dx)
    return length, math.degrees(math.asin(across / length))


def check_wires(layout):
    wires = [(pad, ((pad.x, pad.y), lead_tip(pad.lead, layout.die)[1])) for pad in layout.pads]
    for index, (pad, wire) in enumerate(wires):
        for other, other_wire in wires[index + 1:]:
            if crossing(wire, other_wire):
                raise PadError(f"the wires of {pad.signal} and {other.signal} cross")


# pad list

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = "  ".join("=" * width for width in widths)
    lines = [ruler, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), ruler]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(ruler)
    return lines


def write_rst(layout, path, source):
    pads = sorted(layout.pads, key=lambda pad: pad.lead)
    x0, y0, x1, y1 = layout.die
    nc = nc_leads()
    by_lead = {pad.lead: pad for pad in pads}

    rows = []
    for lead in range(1, len(SIDES) * LEADS_PER_SIDE + 1):
        pad = by_lead.get(lead)
        if pad is None:
            side = SIDES[(lead - 1) // LEADS_PER_SIDE]
            rows.append([str(lead), side, "", "NC", "", "", "", "", ""])
            continue
        signal = f"``{pad.signal}``" if pad.direction != "supply" else pad.signal
        rows.append([str(pad.lead), pad.side, str(pad.slot), signal, pad.direction, pad.cell,
                     format_um(pad.x), format_um(pad.y), f"{wire(pad, layout.die)[0]:,.0f}"])
    wires = sorted((wire(pad, layout.die) + (pad,) for pad in pads), key=lambda item: item[0])
    shortest, longest = wires[0], wires[-1]
    steepest = max(wires, key=lambda item: item[1])
    mean = sum(item[0] for item in wires) / len(wires)

    supplies = {}
    for pad in pads:
        if pad.direction == "supply":
            supplies.setdefault(pad.signal, []).append(str(pad.lead))
    supply_rows = [[net, ", ".join(supplies[net])] for net in ("VDD", "VSS", "IOVDD", "IOVSS") if net in supplies]

    die = f"{x1 - x0:,.0f} by {y1 - y0:,.0f} um"
    per_side = len(pads) // len(SIDES)
    ranges = {side: f"{side_leads(side)[0]} to {side_leads(side)[-1]}" for side in SIDES}
    nc_list = ", ".join(str(nc[side]) for side in SIDES[:-1]) + f" and {nc[SIDES[-1]]}"
    paragraphs = [
        f"The die of ``gaspeite_esc`` ({die}) is assembled in a {len(SIDES) * LEADS_PER_SIDE}-lead LQFP. "
        f"Each of its {len(pads)} bond pads, {per_side} on each side, is bonded to one lead on the same side "
        f"of the package. A side of the package has {LEADS_PER_SIDE} leads, so one lead a side is left unbonded.",

        f"Leads are numbered counter-clockwise as seen from the top, starting with lead 1 at the top of "
        f"the west side. The west leads run {ranges['west']} from top to bottom, the south leads "
        f"{ranges['south']} from left to right, the east leads {ranges['east']} from bottom to top and "
        f"the north leads {ranges['north']} from right to left. The pads take the leads in the same "
        f"counter-clockwise order round the ring, which keeps the bond wires from crossing. The middle "
        f"lead of each side ({nc_list}) is not connected (NC), so that every side fans out "
        f"symmetrically about its middle.",

        "Bond pad centres are given in um from the lower left corner of the die, as placed in the "
        "layout. West and east slots count from south to north, north and south slots from west to "
        "east, as in the floorplan chapter. Directions are those of the chip's ports.",

        f"Wire lengths are seen from the top, from the bond pad centre to the inner tip of the lead. "
        f"The lead frame is a model, the same for every die in this package: the die sits at its "
        f"centre, and the inner tips stand {LEAD_REACH:,.1f} um from the centre, {format_um(LEAD_PITCH)} "
        f"um apart. The wires run from {shortest[0]:,.0f} um (``{shortest[2].signal}``, lead "
        f"{shortest[2].lead}) to {longest[0]:,.0f} um (``{longest[2].signal}``, lead {longest[2].lead}), "
        f"{mean:,.0f} um on average. The steepest leaves its lead's axis by {steepest[1]:.1f} degrees "
        f"(``{steepest[2].signal}``, lead {steepest[2].lead}). The assembly house's frame and bonding "
        f"rules decide whether these wires can be made.",
    ]
    lines = [
        f".. generated by {GENERATOR} from {source} and rtl/gaspeite_esc.v, do not edit",
        "",
        "Pads and bonding",
        "================",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 79) + [""]
    lines += [
        ".. figure:: bonding.svg",
        "   :width: 100%",
        "",
        "   Bonding diagram, top view, to scale. The lead frame is the model described",
        "   above.",
        "",
        "Pad list",
        "--------",
        "",
    ]
    lines += table(["lead", "side", "slot", "signal", "dir", "cell", "x (um)", "y (um)", "wire (um)"], rows)
    lines += [
        "",
        "Supply leads",
        "------------",
        "",
        "Every supply pad has a lead of its own, and the board must join all leads",
        "of a net.",
        "",
    ]
    lines += table(["net", "leads"], supply_rows)
    Path(path).write_text("\n".join(lines) + "\n")


# bonding diagram

def text(x, y, content, size, anchor, upright):
    """A label centred on y, or read from below when upright."""
    turn = " rotate(-90)" if upright else ""
    return (f'<text transform="translate({x} {y}){turn}" y="{format_um(size * 0.35)}" font-size="{size}" '
            f'text-anchor="{anchor}">{content}</text>')


def write_svg(layout, path, source):
    x0, y0, x1, y1 = layout.die
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half = LEAD_REACH + LEAD_LENGTH + 400.0
    left, top = cx - half, cy + half
    size = 2 * half

    def sx(x):
        return format_um(x - left)

    def sy(y):
        return format_um(top - y)

    out = [
        '<?xml version="1.0" encoding="UTF-8"?>',
        f"<!-- generated by {GENERATOR} from {source} and rtl/gaspeite_esc.v, do not edit -->",
        f'<svg xmlns="http://www.w3.org/2000/svg" width="1200" height="1200" viewBox="0 0 {format_um(size)} {format_um(size)}" font-family="sans-serif">',
        f'<rect x="0" y="0" width="{format_um(size)}" height="{format_um(size)}" fill="white"/>',
        f'<text x="100" y="180" font-size="130">gaspeite_esc, LQFP100, top view</text>',
    ]

    # legend
    for row, (colour, label) in enumerate((("#7a9cc6", "signal pad"), ("#c66a6a", "supply pad"), ("#e4e4e4", "lead not connected"))):
        out.append(f'<rect x="{format_um(size - 1250)}" y="{500 + row * 110}" width="70" height="70" fill="{colour}" stroke="black" stroke-width="4"/>')
        out.append(text(format_um(size - 1150), format_um(535 + row * 110), label, 70, "start", False))

    # die
    out.append(f'<rect x="{sx(x0)}" y="{sy(y1)}" width="{format_um(x1 - x0)}" height="{format_um(y1 - y0)}" '
               'fill="#eef2f6" stroke="black" stroke-width="8"/>')

    # leads
    nc = set(nc_leads().values())
    for lead in range(1, len(SIDES) * LEADS_PER_SIDE + 1):
        side, (tx, ty) = lead_tip(lead, layout.die)
        outward = {"west": (-1, 0), "south": (0, -1), "east": (1, 0), "north": (0, 1)}[side]
        ex, ey = tx + outward[0] * LEAD_LENGTH, ty + outward[1] * LEAD_LENGTH
        half = LEAD_WIDTH / 2
        lx, hx = min(tx, ex) - (half if outward[0] == 0 else 0), max(tx, ex) + (half if outward[0] == 0 else 0)
        ly, hy = min(ty, ey) - (half if outward[1] == 0 else 0), max(ty, ey) + (half if outward[1] == 0 else 0)
        fill = "#e4e4e4" if lead in nc else "#c8a048"
        out.append(f'<rect x="{sx(lx)}" y="{sy(hy)}" width="{format_um(hx - lx)}" height="{format_um(hy - ly)}" '
                   f'fill="{fill}" stroke="black" stroke-width="6"/>')
        label = f"{lead} NC" if lead in nc else str(lead)
        nx, ny = ex + outward[0] * 40, ey + outward[1] * 40
        anchor = {"west": "end", "east": "start", "south": "end", "north": "start"}[side]
        out.append(text(sx(nx), sy(ny), label, 70, anchor, side in ("south", "north")))

    # pin 1 mark
    _, (px, py) = lead_tip(1, layout.die)
    out.append(f'<circle cx="{sx(px + 250)}" cy="{sy(py + 250)}" r="60" fill="black"/>')

    # wires, bond pads and names
    for pad in sorted(layout.pads, key=lambda pad: pad.lead):
        _, (tx, ty) = lead_tip(pad.lead, layout.die)
        out.append(f'<line x1="{sx(pad.x)}" y1="{sy(pad.y)}" x2="{sx(tx)}" y2="{sy(ty)}" stroke="#555555" stroke-width="6"/>')
    for pad in layout.pads:
        colour = "#7a9cc6" if pad.direction != "supply" else "#c66a6a"
        out.append(f'<rect x="{sx(pad.x - 35)}" y="{sy(pad.y + 35)}" width="70" height="70" fill="{colour}" stroke="black" stroke-width="4"/>')
        inward = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[pad.side]
        nx, ny = pad.x + inward[0] * 55, pad.y + inward[1] * 55
        anchor = "start" if pad.side in ("west", "south") else "end"
        out.append(text(sx(nx), sy(ny), escape(pad.signal), 42, anchor, pad.side in ("south", "north")))

    out.append("</svg>")
    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_path", help="placed DEF of the chip")
    source.add_argument("--gds", default=str(ROOT / "build/flow/gaspeite_esc.gds"), help="final GDS of the chip")
    parser.add_argument("--rtl", default=str(ROOT / "rtl/gaspeite_esc.v"), help="chip top")
    parser.add_argument("--rst", default=str(ROOT / "doc/pads.rst"), help="pad list to write")
    parser.add_argument("--svg", default=str(ROOT / "doc/bonding.svg"), help="bonding diagram to write")
    parser.add_argument("--layout", default="", help="the commit and run that built the layout")
    args = parser.parse_args()

    try:
        if args.def_path:
            layout, origin = read_layout(args.def_path, args.rtl), "the placed DEF"
        else:
            layout, origin = read_gds(args.gds, args.rtl), "the final GDS"
        assign_leads(layout.pads)
        check_wires(layout)
    except (OSError, PadError) as error:
        print(f"pads: {error}", file=sys.stderr)
        return 1
    if args.layout:
        origin += f" of {args.layout}"
    write_rst(layout, args.rst, origin)
    write_svg(layout, args.svg, origin)
    counts = {side: sum(pad.side == side for pad in layout.pads) for side in SIDES}
    print("pads: " + ", ".join(f"{counts[side]} {side}" for side in SIDES)
          + f"; NC leads {', '.join(str(lead) for lead in nc_leads().values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
