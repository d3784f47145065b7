#!/usr/bin/env python3
"""Logic patch of a functional ECO.

Compares the released netlist with a netlist synthesized from the changed RTL
by random-pattern signatures, and writes the cells and connections that turn
the first into the second as a Tcl plan for the ECO script.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r'[{}]').search(text, index)
                depth += 1 if brace.group() == '{' else -1
                index = brace.end()
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'function\s*:\s*"([^"]*)"', head.split('\n    }')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            buses = {}
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus.end():bus.end() + 400])
                buses[bus.group(1)] = direction.group(1)
            state = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
            cells[name] = {'pins': pins, 'buses': buses, 'state': state}
    return cells


def direction_of(cell, pin):
    if pin in cell['pins']:
        return cell['pins'][pin][0]
    bus = pin.split('[')[0]
    if bus in cell['buses']:
        return cell['buses'][bus]
    raise ValueError(f'unknown pin {pin}')


def compile_function(text):
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*+^\']|[01]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(M ^ {primary()})'
        if token == '(':
            value = expression()
            if take() != ')':
                raise ValueError(text)
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'M'
        else:
            value = f'v[{token!r}]'
        while peek() == "'":
            take()
            value = f'(M ^ {value})'
        return value

    def product():
        value = primary()
        while peek() == '*' or (peek() not in (None, ')', '+', '^')):
            if peek() == '*':
                take()
            value = f'({value} & {primary()})'
        return value

    def exclusive():
        value = product()
        while peek() == '^':
            take()
            value = f'({value} ^ {product()})'
        return value

    def expression():
        value = exclusive()
        while peek() == '+':
            take()
            value = f'({value} | {exclusive()})'
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(f'unparsed function: {text}')
    return eval(f'lambda v, M: {code}')


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{};,.:]")


def clean(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.module = None
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        tokens = TOKEN.findall(text)
        index = 0
        statement = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == ';':
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == 'module':
            self.module = clean(tokens[1])
            return
        if head in ('input', 'output', 'inout'):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ',':
                    continue
                name = clean(name)
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = head
                else:
                    self.ports[name] = head
            return
        if head in ('wire', 'endmodule', 'assign', 'supply0', 'supply1'):
            if head == 'assign':
                raise ValueError('assign statements are not handled')
            return
        master = clean(head)
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == '.':
                pin = tokens[index + 1]
                depth = 0
                net = []
                index += 3
                while True:
                    token = tokens[index]
                    if token == '(':
                        depth += 1
                    elif token == ')':
                        if depth == 0:
                            break
                        depth -= 1
                    net.append(token)
                    index += 1
                if net and net[0] == '{':
                    parts = [[]]
                    for token in net[1:-1]:
                        if token == ',':
                            parts.append([])
                        else:
                            parts[-1].append(token)
                    for bit, part in enumerate(reversed(parts)):
                        pins[f'{pin}[{bit}]'] = self.net_name(part)
                elif net:
                    pins[pin] = self.net_name(net)
            index += 1
        self.insts[name] = (master, pins)

    @staticmethod
    def net_name(tokens):
        if len(tokens) == 1:
            token = tokens[0]
            if re.fullmatch(r"1'b[01]", token):
                return token
            return clean(token)
        if len(tokens) == 4 and tokens[1] == '[' and tokens[3] == ']':
            return f'{clean(tokens[0])}[{tokens[2]}]'
        raise ValueError(f'connection not handled: {" ".join(tokens)}')


class Graph:
    """Drivers and loads of a netlist, with its cells split into logic and leaves."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            if master not in cells:
                raise ValueError(f'no liberty cell for {master} ({name})')
            for pin, net in pins.items():
                direction = direction_of(cells[master], pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.functions = {}

    def is_logic(self, name):
        master = self.netlist.insts[name][0]
        cell = self.cells[master]
        if cell['state']:
            return False
        outputs = [pin for pin, (direction, function) in cell['pins'].items() if direction == 'output']
        return bool(outputs) and all(cell['pins'][pin][1] is not None for pin in outputs)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]['pins'][pin][1])
        return self.functions[key]


def leaf_key(graph, net):
    """Name of a value that both netlists share: a port, or a pin of a register, pad or macro."""
    if net in ("1'b0", "1'b1"):
        return net
    if net not in graph.driver:
        return f'port:{net}'
    name, pin = graph.driver[net]
    if graph.is_logic(name):
        return None
    return f'{register_name(name)}/{pin}'


def register_name(name):
    return name


def signatures(graph, leaf_values):
    values = {}
    visiting = set()
    for net in list(graph.driver) + [net for net in graph.loads if net not in graph.driver]:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            key = leaf_key(graph, current)
            if key is not None:
                values[current] = leaf_values(key)
                continue
            name, pin = graph.driver[current]
            master, pins = graph.netlist.insts[name]
            inputs = [p for p, (d, f) in graph.cells[master]['pins'].items() if d != 'output']
            if not expanded:
                if current in visiting:
                    raise ValueError(f'combinational loop through {current}')
                visiting.add(current)
                stack.append((current, True))
                stack.extend((pins[p], False) for p in inputs if p in pins and pins[p] not in values)
                continue
            arguments = {p: values[pins[p]] if p in pins else 0 for p in inputs}
            values[current] = graph.function(master, pin)(arguments, MASK) & MASK
            visiting.discard(current)
    return values


def make_leaf_values(seed, constants):
    """Random patterns in blocks of 64, each block with its own bias, so that wide decodes are reached."""
    cache = {}
    biases = [0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.3, 0.7]
    blocks = PATTERNS // 64

    def value(key):
        if key in cache:
            return cache[key]
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return MASK
        if key in constants:
            cache[key] = MASK if constants[key] else 0
            return cache[key]
        generator = random.Random(f'{seed}:{key}')
        result = 0
        for block in range(blocks):
            bias = biases[block % len(biases)] if block < blocks // 2 else generator.choice(biases)
            word = 0
            for bit in range(64):
                if generator.random() < bias:
                    word |= 1 << bit
            result |= word << (64 * block)
        cache[key] = result
        return result

    return value


def endpoints(graph):
    """Input pins of registers, pads, macros and clock gates, and output ports."""
    points = {}
    for name, (master, pins) in graph.netlist.insts.items():
        if graph.is_logic(name):
            continue
        for pin, net in pins.items():
            direction = direction_of(graph.cells[master], pin)
            if direction != 'output':
                points[f'{name}/{pin}'] = net
    for port, direction in graph.netlist.ports.items():
        if direction == 'output':
            points[f'port:{port}'] = port
    return points


WIDE = (1 << (2 * PATTERNS)) - 1


def informative(value):
    low = bin(value & MASK).count('1')
    high = bin(value >> PATTERNS).count('1')
    return all(16 <= count <= PATTERNS - 16 for count in (low, high))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old', required=True, help='released netlist')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--scan-pairs', nargs='*', default=[], help='plain:scan flop masters')
    parser.add_argument('--constants', nargs='*', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--damage', action='store_true',
                        help='reuse a wrong net on purpose, to show that the closing check fails')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    constants = {f'port:{item.split("=")[0]}': int(item.split('=')[1]) for item in args.constants}
    old = Graph(Netlist(args.old), cells)
    new = Graph(Netlist(args.new), cells)
    # two independent pattern sets; a net is reused only where both agree
    old_values = {}
    new_values = {}
    for seed in (1, 3):
        leaf = make_leaf_values(seed, constants)
        for values, graph in ((old_values, old), (new_values, new)):
            for net, value in signatures(graph, leaf).items():
                values[net] = (values[net] << PATTERNS) | value if net in values else value

    # changed endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    scan_twin = dict(pair.split(':') for pair in args.scan_pairs)
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        name, _, pin = point.rpartition('/')
        if point.startswith('port:'):
            name, pin = point, None
        if name not in old.netlist.insts and not point.startswith('port:'):
            added.append(point)
            continue
        if point not in old_points:
            raise ValueError(f'endpoint {point} has no counterpart in the released netlist')
        if new_values[net] != old_values[old_points[point]]:
            changed.append(point)
    lost = sorted(name for name in old.netlist.insts
                  if old.cells[old.netlist.insts[name][0]]['state'] and name not in new.netlist.insts)
    if lost:
        raise ValueError(f'registers removed by the change are not handled: {" ".join(lost[:5])}')
    new_registers = sorted({point.rpartition('/')[0] for point in added})

    # existing nets by signature
    # a reused net keeps room for two new loads under the fanout limit
    by_value = {}
    equivalents = {}
    for net, value in old_values.items():
        if net.startswith("1'b") or not informative(value):
            continue
        if net in old.netlist.ports and old.netlist.ports[net] == 'output':
            continue
        if len(old.loads[net]) > args.max_fanout - 2:
            continue
        by_value.setdefault(value, net)
        equivalents.setdefault(value, []).append(net)
    damaged = []

    # copy cones
    copied = {}
    new_cells = []
    connections = []
    inverted = {}

    def existing(net):
        value = new_values[net]
        key = leaf_key(new, net)
        if key is not None:
            if key.startswith('port:'):
                return net
            if key.startswith("1'b"):
                return None
            name, pin = key.rsplit('/', 1)
            if name not in old.netlist.insts:
                return None
            leaf_net = old.netlist.insts[name][1].get(pin)
            if leaf_net is not None and len(old.loads[leaf_net]) > args.max_fanout - 2 and value in by_value:
                return by_value[value]
            return leaf_net
        if value in by_value:
            if args.damage and not damaged:
                others = [candidate for candidate in by_value.values() if candidate != by_value[value]]
                damaged.append((net, others[0]))
                return others[0]
            return by_value[value]
        return None

    def copy(net):
        if net in copied:
            return copied[net]
        reuse = existing(net)
        if reuse is not None:
            copied[net] = reuse
            return reuse
        complement = (~new_values[net]) & WIDE
        if complement in by_value and leaf_key(new, net) is None:
            source = by_value[complement]
            if source not in inverted:
                cell = f'{args.prefix}_inv_{len(inverted)}'
                output = f'{args.prefix}_net_inv_{len(inverted)}'
                new_cells.append((cell, 'sg13g2_inv_1', hierarchy_of(source)))
                connections.append((cell, 'A', source))
                connections.append((cell, 'Y', output))
                inverted[source] = output
            copied[net] = inverted[source]
            return inverted[source]
        if net not in new.driver:
            raise ValueError(f'net {net} has no driver in the new netlist')
        name, pin = new.driver[net]
        if not new.is_logic(name):
            if name in new_registers:
                output = register_net(name, pin)
                copied[net] = output
                return output
            raise ValueError(f'{name} is neither logic nor a new register')
        master, pins = new.netlist.insts[name]
        cell = eco_name(args.prefix, name)
        output_net = f'{cell}_{pin}'
        copied[net] = output_net
        new_cells.append((cell, master, hierarchy_of(name)))
        for input_pin, input_net in sorted(pins.items()):
            direction = direction_of(cells[master], input_pin)
            if direction == 'output':
                connections.append((cell, input_pin, output_net if input_net == net else f'{cell}_{input_pin}'))
            else:
                connections.append((cell, input_pin, copy(input_net)))
        return output_net

    def register_net(name, pin):
        return re.sub(r'[^\w.]', '_', f'{args.prefix}_{name}_{pin}')

    reconnect = []
    for point in changed:
        if point.startswith('port:'):
            raise ValueError(f'output port {point} changed; ports are frozen')
        name, pin = point.rsplit('/', 1)
        reconnect.append((name, pin, copy(new_points[point])))
    flops = []
    for name in new_registers:
        master, pins = new.netlist.insts[name]
        scan_master = scan_twin.get(master)
        if scan_master is None:
            raise ValueError(f'new register {name} of {master} has no scan twin')
        flop_pins = {}
        for pin, net in sorted(pins.items()):
            direction = direction_of(cells[master], pin)
            if direction == 'output':
                flop_pins[pin] = register_net(name, pin)
            elif pin == 'RESET_B':
                # the reset comes by structure, from the registers that share it in the new netlist, so
                # that a test multiplexer between a synchronizer and its registers stays in the path
                siblings = [other for other, _ in new.loads[net] if other in old.netlist.insts]
                nets = sorted({old.netlist.insts[other][1][pin] for other in siblings
                               if pin in old.netlist.insts[other][1]})
                if not nets:
                    raise ValueError(f'no released register shares the reset of {name}')
                flop_pins[pin] = ('same', nets)
            elif pin == 'CLK':
                if new_values[net] not in by_value:
                    raise ValueError(f'no released clock net matches {net} of {name}')
                flop_pins[pin] = ('clock', by_value[new_values[net]])
            else:
                flop_pins[pin] = copy(net)
        flops.append((name, scan_master, hierarchy_of(name), flop_pins))

    # loads of new register outputs that stay in the released logic are changed endpoints already
    # released cells left without loads
    dropped_inputs = {(name, pin): old.netlist.insts[name][1][pin] for name, pin, _ in reconnect}
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for net in dropped_inputs.values():
        load_count[net] -= 1
    used = {n for _, _, n in connections} | {n for _, _, n in reconnect}
    for _, _, _, pins in flops:
        for item in pins.values():
            if isinstance(item, tuple):
                used |= set(item[1]) if item[0] == 'same' else {item[1]}
            else:
                used.add(item)
    remove = []
    queue = list(dropped_inputs.values())
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in old.driver or net in old.netlist.ports:
            continue
        name, _ = old.driver[net]
        if name in remove or not old.is_logic(name):
            continue
        master, pins = old.netlist.insts[name]
        outputs = [pins[p] for p, (d, f) in cells[master]['pins'].items() if d == 'output' and p in pins]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        if any(output in used for output in outputs):
            continue
        remove.append(name)
        for p, (d, f) in cells[master]['pins'].items():
            if d != 'output' and p in pins:
                load_count[pins[p]] -= 1
                queue.append(pins[p])

    # closing check: the patched released netlist must give the new netlist's values at every endpoint
    patched = patch_netlist(old.netlist, new_cells, connections, reconnect, flops, remove, new)
    check = Graph(patched, cells)
    leaf = make_leaf_values(2, constants)
    check_values = signatures(check, leaf)
    reference = signatures(new, leaf)
    mismatched = []
    check_points = endpoints(check)
    for point, net in sorted(new_points.items()):
        if point not in check_points:
            mismatched.append(f'{point} missing')
        elif check_values[check_points[point]] != reference[net]:
            mismatched.append(point)

    with open(args.report, 'w') as report:
        report.write(f'changed endpoints {len(changed)}\n')
        for point in changed:
            report.write(f'  {point}\n')
        report.write(f'new registers {len(new_registers)}\n')
        for name in new_registers:
            report.write(f'  {name}\n')
        report.write(f'cells added {len(new_cells) + len(flops)}\n')
        for cell, master, _ in new_cells:
            report.write(f'  {cell} {master}\n')
        report.write(f'cells removed {len(remove)}\n')
        for name in remove:
            report.write(f'  {name} {old.netlist.insts[name][0]}\n')
        report.write(f'nets reused {len({n for n in copied.values() if n in old_values})}\n')
        for wrong in damaged:
            report.write(f'damaged reuse: {wrong[0]} -> {wrong[1]}\n')
        report.write(f'closing check: {len(new_points)} endpoints, {len(mismatched)} differ\n')
        for point in mismatched[:50]:
            report.write(f'  {point}\n')

    with open(args.plan, 'w') as plan:
        plan.write('set eco_cells {\n')
        for cell, master, hierarchy in new_cells:
            plan.write(f'  {{{cell} {master}}}\n')
        plan.write('}\nset eco_connections {\n')
        for cell, pin, net in connections:
            plan.write(f'  {{{cell} {pin} {net}}}\n')
        plan.write('}\nset eco_reconnect {\n')
        for name, pin, net in reconnect:
            plan.write(f'  {{{name} {pin} {net}}}\n')
        plan.write('}\nset eco_flops {\n')
        for name, master, hierarchy, pins in flops:
            items = []
            for pin, net in pins.items():
                if isinstance(net, tuple) and net[0] == 'same':
                    items.append(f'{pin} {{same {{{" ".join(net[1])}}}}}')
                elif isinstance(net, tuple):
                    items.append(f'{pin} {{clock {net[1]}}}')
                else:
                    items.append(f'{pin} {net}')
            plan.write(f'  {{{name} {master} {{{" ".join(items)}}}}}\n')
        plan.write('}\nset eco_equivalents {\n')
        reused = sorted({net for net in copied.values() if net in old_values}
                        | {net[1] for _, _, _, pins in flops for net in pins.values()
                           if isinstance(net, tuple) and net[0] == 'clock'})
        for net in reused:
            group = equivalents.get(old_values[net], [net]) if net in old_values else [net]
            plan.write(f'  {{{net} {{{" ".join(group)}}}}}\n')
        plan.write('}\nset eco_remove {\n')
        for name in remove:
            plan.write(f'  {name}\n')
        plan.write('}\n')

    print(open(args.report).read().split('cells added')[0].rstrip())
    print(f'cells added {len(new_cells) + len(flops)}, removed {len(remove)}, closing check: '
          f'{len(mismatched)} of {len(new_points)} endpoints differ')
    if mismatched:
        sys.exit(1)


def hierarchy_of(name):
    return name.rpartition('.')[0]


def eco_name(prefix, name):
    hierarchy, _, local = name.rpartition('.')
    local = re.sub(r'\W', '', local)
    return f'{hierarchy}.{prefix}_{local}' if hierarchy else f'{prefix}_{local}'


def clock_source(graph, net):
    """The register, gate or pad pin at the root of a clock net, through buffers and inverters."""
    while net in graph.driver:
        name, pin = graph.driver[net]
        if not graph.is_logic(name):
            return f'{name}/{pin}'
        master, pins = graph.netlist.insts[name]
        inputs = [pins[p] for p, (d, f) in graph.cells[master]['pins'].items() if d != 'output' and p in pins]
        if len(inputs) != 1:
            return f'{name}/{pin}'
        net = inputs[0]
    return f'port:{net}'


class PatchedNetlist:
    def __init__(self, insts, ports):
        self.insts = insts
        self.ports = ports


def patch_netlist(old, new_cells, connections, reconnect, flops, remove, new):
    insts = {name: (master, dict(pins)) for name, (master, pins) in old.insts.items()}
    for name in remove:
        del insts[name]
    for cell, master, _ in new_cells:
        insts[cell] = (master, {})
    for cell, pin, net in connections:
        insts[cell][1][pin] = net
    for name, pin, net in reconnect:
        insts[name][1][pin] = net
    for name, master, _, pins in flops:
        plain = new.netlist.insts[name][0]
        connected = {}
        for pin, net in pins.items():
            if isinstance(net, tuple):
                connected[pin] = net[1][0] if net[0] == 'same' else net[1]
            else:
                connected[pin] = net
        insts[name] = (plain, connected)
    return PatchedNetlist(insts, old.ports)


if __name__ == '__main__':
    main()
