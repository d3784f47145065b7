"""Splices the routes of an ECO's nets, routed in a scratch session, into the edited DEF."""

import argparse
import re
import sys


def fail(message):
    sys.stderr.write("eco splice: " + message + "\n")
    sys.exit(1)


def sections(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        fail("no %s section" % name)
    return match


def entries(body):
    found = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", body, re.S | re.M):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--start", required=True, help="the DEF that the change started from")
parser.add_argument("--layers", required=True, help="routing and cut layers that the routes may use")
parser.add_argument("--out", required=True)
args = parser.parse_args()

edited = open(args.edited).read()
routed = open(args.routed).read()
names = [line.strip() for line in open(args.nets) if line.strip()]
if not names:
    fail("no nets listed in " + args.nets)

# DEF escapes what the list gives plain
def_name = lambda name: re.sub(r"([\[\]])", r"\\\1", name) if "\\" not in name else name

edited_nets = sections(edited, "NETS")
routed_nets = sections(routed, "NETS")
edited_entries, order = entries(edited_nets.group(2))
routed_entries, _ = entries(routed_nets.group(2))
if len(order) != int(edited_nets.group(1)):
    fail("%s lists %s nets and holds %d" % (args.edited, edited_nets.group(1), len(order)))

for name in names:
    key = def_name(name)
    if key not in edited_entries:
        fail("net %s is not in %s" % (name, args.edited))
    if key not in routed_entries:
        fail("net %s is not in %s" % (name, args.routed))
    old = edited_entries[key]
    new = routed_entries[key]
    if "+ ROUTED" in old:
        fail("net %s still has wiring in %s" % (name, args.edited))
    if "+ ROUTED" not in new:
        fail("net %s has no route in %s" % (name, args.routed))
    # the connections must be the same in both
    connections = lambda entry: entry.split("+")[0].split()
    if connections(old) != connections(new):
        fail("net %s joins other pins in %s" % (name, args.routed))
    edited_entries[key] = new

# routes only on the layers that the change may touch
allowed = set(args.layers.split())
for name in names:
    route = routed_entries[def_name(name)].split("+ ROUTED", 1)[1]
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "ROUTED " + route):
        if layer not in allowed:
            fail("net %s is routed on %s" % (name, layer))
    for via in re.findall(r"\)\s+(Via\w+|TopVia\w+)", route):
        if via.split("_")[0] not in allowed:
            fail("net %s uses via %s" % (name, via))

# every via of the routes must be defined in the edited DEF
defined = set(re.findall(r"^    - (\S+)", sections(edited, "VIAS").group(2), re.M)) if re.search(r"^VIAS ", edited, re.M) else set()
technology = set()
for name in names:
    for via in re.findall(r"\b(Via\w+|\w+_via\w*)\b", routed_entries[def_name(name)]):
        technology.add(via)
missing = sorted(via for via in technology if via not in defined and not re.match(r"^(Via[1-4]|TopVia[12])_[XY][XY]$", via))
if missing:
    fail("routes use vias that the edited DEF does not define: " + " ".join(missing))

body = "".join(edited_entries[name] for name in order)
out = edited[:edited_nets.start(2)] + body + edited[edited_nets.end(2):]

# against the start: every other net, and every line outside the nets, unchanged byte for byte
start = open(args.start).read()
start_nets = sections(start, "NETS")
start_entries, start_order = entries(start_nets.group(2))
outside = lambda text, match: text[:match.start()] + text[match.end():]
if outside(start, start_nets) != outside(out, sections(out, "NETS")):
    fail("the DEF differs from %s outside its nets" % args.start)
listed = {def_name(name) for name in names}
changed = [name for name in start_order if name not in listed and edited_entries.get(name) != start_entries[name]]
if changed:
    fail("%d nets off the list differ from %s: %s" % (len(changed), args.start, " ".join(changed[:4])))
gone = [name for name in start_order if name not in edited_entries]
if gone:
    fail("nets of %s are gone: %s" % (args.start, " ".join(gone[:4])))
added = [name for name in order if name not in start_entries and name not in listed]
if added:
    fail("nets off the list are new: %s" % " ".join(added[:4]))
open(args.out, "w").write(out)
print("eco splice: %d nets spliced into %s" % (len(names), args.out))
