import argparse
import re
import sys

CHAINS = 16
DEPTH = 1024

# order fixed by the testbench
ROLES = ([f"u_core.u_regs.sync_count[{bit}]" for bit in range(16)]
         + [f"u_core.u_regs.sync_length[{bit}]" for bit in range(16)]
         + ["u_core.u_regs.sync_out", "u_core.u_rewrite.sync_pulse",
            "u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2",
            "u_core.u_pipe_reset.stage1", "u_core.u_pipe_reset.stage2",
            "u_core.pipe_run"])


def fail(message):
    print(f"sync_after_shift: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_chains(path):
    chains = []
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if line.startswith("chain ") and len(fields) == 6 and fields[1].isdigit() and fields[5].isdigit():
            if int(fields[1]) != len(chains):
                fail(f"{path}:{number}: chain {fields[1]} out of order")
            chains.append({"in": fields[3], "out": fields[4], "length": int(fields[5]), "members": []})
        elif line.startswith("  ") and len(fields) == 1 and chains:
            chains[-1]["members"].append(fields[0])
        else:
            fail(f"{path}:{number}: cannot parse {line!r}")
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for number, chain in enumerate(chains):
        if len(chain["members"]) != chain["length"]:
            fail(f"{path}: chain {number} lists {len(chain['members'])} flops for a length of {chain['length']}")
        if chain["length"] > DEPTH:
            fail(f"{path}: chain {number} is longer than {DEPTH} flops")
    return chains


def pin_index(pin, ports):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match or match.group(1) not in ports or int(match.group(2)) > 7:
        fail(f"{pin} is not a scan pin")
    return int(match.group(2)) + 8 * ports.index(match.group(1))


def find_flops(chains):
    places = {}
    for number, chain in enumerate(chains):
        for index, name in enumerate(chain["members"]):
            places.setdefault(name.split("$")[0], []).append((number, index, name))
    found = []
    for role in ROLES:
        if len(places.get(role, [])) != 1:
            fail(f"{role} is {'not in any chain' if role not in places else 'in the chains twice'}")
        found.append(places[role][0])
    return found


def instance(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        fail(f"flop {name} is not in the netlist")
    line = text.rfind("\n", 0, start) + 1
    end = text.index(");", start)
    return text[line:start].split()[0], text[start:end + 2]


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^)\s]+)\s*\)", body)
    if not match:
        fail(f"no {pin} pin in {body.split()[0]}")
    return match.group(1)


# a flop that resets to 1 on a cell with a reset pin only holds the inverse of its register bit
def inverted(cell, body, name):
    if ".SCD(" not in body:
        fail(f"{name} is a {cell}, not a scan flop")
    match = re.search(r"\$_DFFE?_[PN]([PN])([01])", name)
    if not match or match.group(2) == "0":
        return 0
    if ".SET_B(" in body:
        return 0
    if ".RESET_B(" in body:
        return 1
    fail(f"cannot tell the polarity of {name} on a {cell}")


def positions(args):
    chains = read_chains(args.chains)
    text = read(args.netlist)
    with open(f"{args.work}/chains.hex", "w") as out:
        for chain in chains:
            out.write("%x\n%x\n%x\n" % (pin_index(chain["in"], ["p0_rx_data", "p1_rx_data"]),
                                         pin_index(chain["out"], ["p0_tx_data", "p1_tx_data"]),
                                         chain["length"]))
    with open(f"{args.work}/roles.hex", "w") as out:
        for role, (number, index, name) in zip(ROLES, find_flops(chains)):
            cell, body = instance(text, name)
            invert = inverted(cell, body, name)
            out.write("%x\n%x\n%x\n" % (number, index, invert))
            print(f"{role:32} chain {number:2} flop {index:3}{'  inverted' if invert else ''}")


# the bad copy takes a trigger only while sync_out is low. Every load of the trigger flop's output
# except the next flop's scan input sees the trigger gated by sync_out
def patch(args):
    chains = read_chains(args.chains)
    text = read(args.netlist)
    flops = dict(zip(ROLES, find_flops(chains)))
    _, pulse_body = instance(text, flops["u_core.u_rewrite.sync_pulse"][2])
    _, out_body = instance(text, flops["u_core.u_regs.sync_out"][2])
    pulse = pin_net(pulse_body, "Q")
    sync_out = pin_net(out_body, "Q")
    gated = "\\sync_rule_patch.pulse "

    load = re.compile(r"\.(\w+)\(" + re.escape(pulse.rstrip()) + r"\s*\)")
    moved = 0

    def rewire(match):
        nonlocal moved
        if match.group(1) in ("Q", "SCD"):
            return match.group(0)
        moved += 1
        return f".{match.group(1)}({gated})"

    text = load.sub(rewire, text)
    if moved == 0:
        fail(f"the trigger net {pulse.strip()} drives no logic")
    cell = (f" wire {gated};\n"
            f" sg13g2_nor2b_1 \\sync_rule_patch.gate  (.Y({gated}),\n"
            f"    .A({sync_out}),\n"
            f"    .B_N({pulse}));\n")
    end = text.rindex("endmodule")
    with open(args.out, "w") as out:
        out.write(text[:end] + cell + text[end:])
    print(f"sync_after_shift: {moved} loads of {pulse.strip()} gated by {sync_out.strip()}")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("positions")
step.add_argument("chains")
step.add_argument("netlist")
step.add_argument("work")
step.set_defaults(run=positions)
step = steps.add_parser("patch")
step.add_argument("chains")
step.add_argument("netlist")
step.add_argument("out")
step.set_defaults(run=patch)
args = parser.parse_args()
args.run(args)
