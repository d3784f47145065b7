"""Measures the scan chains of a placed layout. For each chain it prints the link from the head to the
next flop, the longest link, the total length, the links over 100 um and 300 um, and the distance from
the tail to its scan-out multiplexer, all Manhattan distances between cell centres.

usage: python3 tests/scan/chain_links.py CHAINS DEF [--lef FILE]... [--max-head-um UM]
Exits 1 on an unreadable or inconsistent input, or on a head link longer than --max-head-um.
"""
import argparse
import os
import re
import sys

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append",
                    default=[os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])
parser.add_argument("--max-head-um", type=float)
args = parser.parse_args()


def fail(message):
    print(f"chain_links: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# chain file
chains = []
for number, line in enumerate(read(args.chains).splitlines(), 1):
    fields = line.split()
    if line.startswith("chain ") and len(fields) == 6 and fields[1].isdigit() and fields[5].isdigit():
        if int(fields[1]) != len(chains):
            fail(f"{args.chains}:{number}: chain {fields[1]} out of order")
        chains.append({"domain": fields[2], "in": fields[3], "out": fields[4],
                       "length": int(fields[5]), "members": []})
    elif line.startswith("  ") and len(fields) == 1 and chains:
        chains[-1]["members"].append(fields[0])
    else:
        fail(f"{args.chains}:{number}: cannot parse {line!r}")
if not chains:
    fail(f"{args.chains} lists no chain")
seen = set()
for index, chain in enumerate(chains):
    if len(chain["members"]) != chain["length"] or chain["length"] < 2:
        fail(f"chain {index} declares {chain['length']} flops and lists {len(chain['members'])}")
    for name in chain["members"]:
        if name in seen:
            fail(f"{name} is listed twice")
        seen.add(name)

# cell sizes
sizes = {}
for path in args.lef:
    for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                           read(path), re.M | re.S):
        sizes[macro] = (float(width), float(height))
if not sizes:
    fail("no cell size in " + " ".join(args.lef))

# placed flops
text = read(args.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    fail(f"{args.def_file} has no units or no components")
dbu = int(units.group(1))
centres = {}
masters = {}
placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
for record in section.group(2).split(";"):
    match = placed.search(record)
    if not match:
        continue
    name = match.group(1).replace("\\", "")
    master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    masters[name] = master
    if master not in sizes:
        if name in seen:
            fail(f"{name} is a {master}, which no LEF sizes")
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centres[name] = (x / dbu + width / 2, y / dbu + height / 2)
missing = seen - set(centres)
if missing:
    fail(f"{len(missing)} chain flops not placed in {args.def_file}, such as {sorted(missing)[0]}")

# nets, the pad nets among the special ones
sections = re.findall(r"^(?:SPECIAL)?NETS \d+ ;\n(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S)
if len(sections) != 2:
    fail(f"{args.def_file} has no nets or no special nets")
nets = []
net_of = {}
for record in ";".join(sections).split(";"):
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)]
    for pin in pins:
        net_of[pin] = len(nets)
    nets.append(pins)


def on_net(inst, pin):
    return nets[net_of[(inst, pin)]] if (inst, pin) in net_of else []


def driver(inst, pin):
    drivers = [other for other, other_pin in on_net(inst, pin) if other_pin == "X"]
    return drivers[0] if len(drivers) == 1 else ""


# scan-out multiplexers, found from the pads back through buffers, each fed by its tail through buffers
buffers = ("sg13g2_buf", "sg13g2_dlygate")
outputs = []
for chain in chains:
    pads = [inst for inst, pin in on_net("PIN", chain["out"]) if pin == "pad" and (inst, "c2p") in net_of]
    mux = driver(pads[0], "c2p") if len(pads) == 1 else ""
    while masters.get(mux, "").startswith(buffers):
        mux = driver(mux, "A")
    if not masters.get(mux, "").startswith("sg13g2_mux2") or mux not in centres:
        fail(f"no scan multiplexer drives the pad of {chain['out']}")
    tail = chain["members"][-1]
    todo = [net_of[(tail, "Q")]] if (tail, "Q") in net_of else []
    visited = set()
    while todo:
        net = todo.pop()
        visited.add(net)
        todo += [net_of[(inst, "X")] for inst, pin in nets[net]
                 if pin == "A" and masters.get(inst, "").startswith(buffers)
                 and (inst, "X") in net_of and net_of[(inst, "X")] not in visited]
    if not any((mux, pin) in net_of and net_of[(mux, pin)] in visited for pin in ("A0", "A1")):
        fail(f"tail {tail} does not reach the multiplexer of {chain['out']}")
    outputs.append(centres[mux])

# links
print(f"{'chain':>5} {'domain':<10} {'flops':>5} {'head um':>8} {'longest um':>10} {'total um':>9} "
      f"{'>100':>5} {'>300':>5} {'out um':>7}")
sums = {"total": 0.0, "over100": 0, "over300": 0}
worst_head = 0.0
for index, chain in enumerate(chains):
    points = [centres[name] for name in chain["members"]]
    links = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
    out = abs(points[-1][0] - outputs[index][0]) + abs(points[-1][1] - outputs[index][1])
    over100 = sum(link > 100 for link in links)
    over300 = sum(link > 300 for link in links)
    print(f"{index:>5} {chain['domain']:<10} {chain['length']:>5} {links[0]:>8.1f} {max(links):>10.1f} "
          f"{sum(links):>9.0f} {over100:>5} {over300:>5} {out:>7.1f}")
    sums["total"] += sum(links)
    sums["over100"] += over100
    sums["over300"] += over300
    worst_head = max(worst_head, links[0])
print(f"{'all':>5} {'':<10} {len(seen):>5} {worst_head:>8.1f} {'':>10} {sums['total']:>9.0f} "
      f"{sums['over100']:>5} {sums['over300']:>5}")
print(f"longest chain {max(chain['length'] for chain in chains)} flops")
if args.max_head_um is not None and worst_head > args.max_head_um:
    fail(f"a head link of {worst_head:.1f} um exceeds {args.max_head_um} um")
