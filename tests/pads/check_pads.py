#!/usr/bin/env python3
"""Check the pad ring and the pad list against the Pads table of the specification."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "lib"))

import pads  # noqa: E402


def bus(name):
    return [f"{name}[{bit}]" for bit in range(16)]


SIGNALS = {
    "west": bus("p0_rx_data") + ["p0_rx_valid", "p0_rx_clk", "clk_core", "rst_n"],
    "south": bus("p0_tx_data") + ["p0_tx_valid", "p0_tx_clk", "tx_ref_clk", "sync_out"],
    "east": bus("p1_tx_data") + ["p1_tx_valid", "p1_tx_clk", "scan_en", "test_mode"],
    "north": bus("p1_rx_data") + ["p1_rx_valid", "p1_rx_clk", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
}
SUPPLIES = {
    "west": ["VDD", "VSS", "IOVDD", "IOVSS"],
    "south": ["VDD", "VSS", "IOVDD", "IOVSS"],
    "east": ["VDD", "VSS", "IOVDD", "IOVSS"],
    "north": ["VDD", "VSS"],
}
GROUPS = {"p0_rx": "west", "p1_rx": "north", "p1_tx": "east", "p0_tx": "south"}
CELLS = {"in": "sg13g2_IOPadIn", "out": "sg13g2_IOPadOut30mA"}
PADS_PER_SIDE = 24


# pad list

def read_list(path):
    """Rows of the pad list table, as dictionaries keyed by column heading."""
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("Pad list")
    except ValueError:
        raise pads.PadError(f"{path}: no Pad list section")
    rulers = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index])][:3]
    if len(rulers) < 3:
        raise pads.PadError(f"{path}: the pad list has no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]

    def cells(line):
        starts = [span[0] for span in spans] + [None]
        return [line[starts[index]:starts[index + 1]].strip() for index in range(len(spans))]

    header = cells(lines[rulers[0] + 1])
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        row = dict(zip(header, cells(line)))
        row["signal"] = row["signal"].strip("`")
        rows.append(row)
    return rows


# checks

class Results:
    def __init__(self):
        self.items = []

    def add(self, name, ok, detail=""):
        self.items.append((name, ok, detail))

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]

    def report(self):
        for name, ok, detail in self.items:
            print(f"PASS {name}" if ok else f"FAIL {name}: {detail}")
        failed = len(self.failed())
        print(f"{len(self.items) - failed} passed, {failed} failed")
        return failed


def read(layout_path, rtl_path):
    if str(layout_path).endswith(".gds"):
        return pads.read_gds(layout_path, rtl_path)
    return pads.read_layout(layout_path, rtl_path)


def check(layout_path, rtl_path, list_path):
    results = Results()
    try:
        layout = read(layout_path, rtl_path)
    except (OSError, pads.PadError) as error:
        results.add("pad ring read", False, str(error))
        return results
    results.add("pad ring read", True)

    sides = {side: sorted((pad for pad in layout.pads if pad.side == side), key=lambda pad: pad.slot)
             for side in pads.SIDES}

    # pads per side
    for side in pads.SIDES:
        count = len(sides[side])
        results.add(f"{side} pad count", count == PADS_PER_SIDE, f"{count} pads, not {PADS_PER_SIDE}")

    # signals and supplies per side
    for side in pads.SIDES:
        found = {pad.signal for pad in sides[side] if pad.direction != "supply"}
        missing = sorted(set(SIGNALS[side]) - found)
        extra = sorted(found - set(SIGNALS[side]))
        results.add(f"{side} signals", not missing and not extra,
                    f"missing {missing or 'none'}, not of this side {extra or 'none'}")
    for side in pads.SIDES:
        found = sorted(pad.signal for pad in sides[side] if pad.direction == "supply")
        results.add(f"{side} supplies", found == sorted(SUPPLIES[side]),
                    f"{' '.join(found) or 'none'}, not {' '.join(sorted(SUPPLIES[side]))}")
    supplies = [pad.signal for pad in layout.pads if pad.direction == "supply"]
    core = sum(signal in ("VDD", "VSS") for signal in supplies)
    ring = sum(signal in ("IOVDD", "IOVSS") for signal in supplies)
    results.add("supply pad count", (core, ring) == (8, 6), f"{core} core and {ring} I/O supply pads, not 8 and 6")

    # pad cells
    wrong = [f"{pad.signal} ({pad.cell})" for pad in layout.pads
             if pad.direction in CELLS and pad.cell != CELLS[pad.direction]]
    results.add("pad cells", not wrong, f"wrong cell on {', '.join(wrong)}")

    # port groups: together among the side's signal pads, clock in the middle
    for group, side in GROUPS.items():
        members = set(bus(f"{group}_data")) | {f"{group}_valid", f"{group}_clk"}
        order = [pad.signal for pad in sides[side] if pad.direction != "supply"]
        places = [index for index, signal in enumerate(order) if signal in members]
        if len(places) != len(members) or f"{group}_clk" not in order:
            results.add(f"{group} group", False, f"{len(places)} of its {len(members)} pads on the {side} side")
            continue
        between = [signal for signal in order[places[0]:places[-1] + 1] if signal not in members]
        clock = order.index(f"{group}_clk")
        before = sum(place < clock for place in places)
        after = len(places) - 1 - before
        if between:
            results.add(f"{group} group", False, f"split by {', '.join(between)}")
        else:
            results.add(f"{group} group", abs(before - after) <= 1,
                        f"{group}_clk has {before} group pads on one side and {after} on the other")

    # tx_ref_clk, nearest the corner of both transmit groups
    south = [pad.signal for pad in sides["south"]]
    results.add("tx_ref_clk at the east end of the south side", south[-1:] == ["tx_ref_clk"],
                f"the east end holds {south[-1] if south else 'nothing'}")

    # the pad list against the layout
    try:
        rows = read_list(list_path)
    except (OSError, pads.PadError) as error:
        results.add("pad list read", False, str(error))
        return results
    results.add("pad list read", True)

    bonded = [row for row in rows if row["signal"] != "NC"]
    listed = {(row["side"], row["signal"]): row for row in bonded}
    stale = []
    for pad in layout.pads:
        row = listed.get((pad.side, pad.signal))
        expected = [str(pad.slot), pad.direction, pad.cell, pads.format_um(pad.x), pads.format_um(pad.y)]
        if row is None or [row["slot"], row["dir"], row["cell"], row["x (um)"], row["y (um)"]] != expected:
            stale.append(pad.signal)
    if len(bonded) != len(layout.pads):
        stale.append(f"{len(bonded)} rows for {len(layout.pads)} pads")
    results.add("pad list matches the layout", not stale, f"differs on {', '.join(stale[:6])}")

    # leads: each once, one NC a side, lead order equal to ring order
    problems = []
    leads = sorted(int(row["lead"]) for row in rows)
    if leads != list(range(1, len(pads.SIDES) * pads.LEADS_PER_SIDE + 1)):
        problems.append("leads 1 to 100 not each listed once")
    for side in pads.SIDES:
        nc = [row["lead"] for row in rows if row["signal"] == "NC" and int(row["lead"]) in pads.side_leads(side)]
        if len(nc) != 1:
            problems.append(f"{len(nc)} NC leads on the {side} side")
    for row in bonded:
        if int(row["lead"]) not in pads.side_leads(row["side"]):
            problems.append(f"{row['signal']} on the {row['side']} side bonded to lead {row['lead']}")
    by_lead = [row["signal"] for row in sorted(bonded, key=lambda row: int(row["lead"]))]
    by_ring = [row["signal"] for row in sorted(
        bonded, key=lambda row: pads.ring_key(row["side"], float(row["x (um)"]), float(row["y (um)"])))]
    for first, second in zip(by_lead, by_ring):
        if first != second:
            problems.append(f"lead order has {first} where the ring has {second}")
            break
    results.add("bond wires do not cross", not problems, "; ".join(problems))
    return results


# damaged copies

def swap_pads(def_in, def_out, first, second):
    """Copy a DEF with the pads, bond pads and port pins of two signals exchanged."""
    names = {}
    for signal in (first, second):
        instance = "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", signal)
        names[instance] = signal
        names[f"IO_BOND_{instance}"] = signal
    placed = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) )(\( -?\d+ -?\d+ \) \S+)(.*)$")
    pin = re.compile(r"^(\s*- )(\S+)( \+ NET )(\S+)( .*)$")

    lines = Path(def_in).read_text().splitlines(keepends=True)
    spots = {}
    for index, line in enumerate(lines):
        match = placed.match(line)
        if match and match.group(2) in names:
            spots[match.group(2)] = (index, match)
    if len(spots) != 4:
        raise pads.PadError(f"found {len(spots)} of the 4 pads and bond pads of {first} and {second}")
    for name, (index, match) in spots.items():
        partner = [other for other in spots if other != name and other.startswith("IO_BOND_") == name.startswith("IO_BOND_")][0]
        other = spots[partner][1]
        lines[index] = match.group(1) + other.group(3) + match.group(4) + "\n"

    swapped = 0
    pairs = {first: second, second: first}
    for index, line in enumerate(lines):
        match = pin.match(line)
        if match and match.group(2) in pairs and match.group(4) == match.group(2):
            other = pairs[match.group(2)]
            lines[index] = f"{match.group(1)}{other}{match.group(3)}{other}{match.group(5)}\n"
            swapped += 1
    if swapped != 2:
        raise pads.PadError(f"found {swapped} of the 2 port pins of {first} and {second}")
    Path(def_out).write_text("".join(lines))


def swap_gds_pads(gds_in, gds_out, first, second):
    """Copy a GDS with the pads, bond pads and labels of two signals exchanged."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds_in))
    top = layout.top_cell()
    names = {}
    for signal in (first, second):
        instance = "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", signal)
        names[instance] = signal
        names[f"IO_BOND_{instance}"] = signal
    found = {inst.property(1): inst for inst in top.each_inst() if inst.property(1) in names}
    if len(found) != 4:
        raise pads.PadError(f"found {len(found)} of the 4 pads and bond pads of {first} and {second}")
    for name in [name for name in found if names[name] == first]:
        partner = [other for other in found if other != name and names[other] == second
                   and other.startswith("IO_BOND_") == name.startswith("IO_BOND_")][0]
        a, b = found[name], found[partner]
        trans_a, trans_b = a.trans, b.trans
        a.trans, b.trans = trans_b, trans_a

    swapped = 0
    pairs = {first: second, second: first}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text.string in pairs:
                text = shape.text
                text.string = pairs[text.string]
                shape.text = text
                swapped += 1
    if swapped != 2:
        raise pads.PadError(f"found {swapped} of the 2 labels of {first} and {second}")
    layout.write(str(gds_out))


def swap_leads(list_in, list_out, first, second):
    """Copy the pad list with the leads of two signals exchanged."""
    lines = Path(list_in).read_text().splitlines(keepends=True)
    row = re.compile(r"^(\d+ +)(\S+ +\d+ +``(\S+)``.*\n?)$")
    found = {}
    for index, line in enumerate(lines):
        match = row.match(line)
        if match and match.group(3) in (first, second):
            found[match.group(3)] = (index, match)
    if len(found) != 2:
        raise pads.PadError(f"found {len(found)} of the rows of {first} and {second} in the pad list")
    (index_a, a), (index_b, b) = found[first], found[second]
    lines[index_a] = b.group(1).strip().ljust(len(a.group(1))) + a.group(2)
    lines[index_b] = a.group(1).strip().ljust(len(b.group(1))) + b.group(2)
    Path(list_out).write_text("".join(lines))


DAMAGES = [
    ("tx_ref_clk and sync_out swapped", "pads", ("tx_ref_clk", "sync_out"),
     "tx_ref_clk at the east end of the south side"),
    ("p1_rx_clk and p1_rx_data[0] swapped", "pads", ("p1_rx_clk", "p1_rx_data[0]"), "p1_rx group"),
    ("p0_rx_data[3] and p1_tx_data[3] swapped", "pads", ("p0_rx_data[3]", "p1_tx_data[3]"), "west signals"),
    ("leads of p0_tx_data[4] and p0_tx_data[5] swapped", "leads", ("p0_tx_data[4]", "p0_tx_data[5]"),
     "bond wires do not cross"),
]


def self_test(layout_path, rtl_path, list_path):
    """Every damaged copy must fail on its item, which the original passes."""
    original = check(layout_path, rtl_path, list_path)
    gds = str(layout_path).endswith(".gds")
    passed = failed = 0
    with tempfile.TemporaryDirectory(prefix="check_pads.") as work:
        for index, (name, kind, signals, item) in enumerate(DAMAGES):
            bad_layout, bad_list = layout_path, list_path
            try:
                if kind == "pads" and gds:
                    bad_layout = Path(work) / f"damage{index}.gds"
                    swap_gds_pads(layout_path, bad_layout, *signals)
                elif kind == "pads":
                    bad_layout = Path(work) / f"damage{index}.def"
                    swap_pads(layout_path, bad_layout, *signals)
                else:
                    bad_list = Path(work) / f"damage{index}.rst"
                    swap_leads(list_path, bad_list, *signals)
            except (OSError, pads.PadError) as error:
                print(f"FAIL {name}: no damaged copy, {error}")
                failed += 1
                continue
            if item in original.failed():
                print(f"FAIL {name}: the original already fails on {item}")
                failed += 1
                continue
            results = check(bad_layout, rtl_path, bad_list)
            detail = [d for n, ok, d in results.items if n == item and not ok]
            if detail:
                print(f"PASS {name}: FAIL {item}: {detail[0]}")
                passed += 1
            else:
                print(f"FAIL {name}: {item} passed, failures were {results.failed() or 'none'}")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_path", help="placed DEF of the chip")
    source.add_argument("--gds", help="final GDS of the chip")
    parser.add_argument("--rtl", default=str(ROOT / "rtl/gaspeite_esc.v"), help="chip top")
    parser.add_argument("--list", default=str(ROOT / "doc/pads.rst"), help="pad list")
    parser.add_argument("--self-test", action="store_true", help="run on damaged copies, each of which must fail")
    args = parser.parse_args()

    layout_path = args.def_path or args.gds or str(ROOT / "build/flow/final.def")
    if args.self_test:
        failed = self_test(layout_path, args.rtl, args.list)
    else:
        failed = check(layout_path, args.rtl, args.list).report()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
