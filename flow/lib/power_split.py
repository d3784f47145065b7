#!/usr/bin/env python3
"""Split a sign-off power run into the groups of the power chapter.

Reads the per-instance power of a sign-off run (power/instances.tsv), its clock-network cells
(power/clocks.log, the GROUP clock lines) and the final netlist, and writes two tables:

* by group: clock trees (root and trunk, middle, leaves, clock gates; each with the power inside
  its cells and the power of the wire and pins that it drives), flops, combinational logic, hold
  buffers, repair buffers, SRAMs, and pads (the board loads against the pad cells' own power);
* by clock: the same tree levels for each clock, traced from its pad.

The groups add up to the run's power_mw, which the script checks against report.json.

A tree cell is a leaf if it drives a register, gate or macro clock pin; root and trunk are the other
tree cells with at least 64 sinks below them, middle the rest. A cell behind a clock gate belongs to
the clock of that gate.
"""
import argparse
import collections
import csv
import json
import re
import sys


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat structural Verilog netlist."""
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    instances = {}
    statement = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
    pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
    for chunk in body.split(';'):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(('wire', 'input', 'output', 'inout', 'assign', 'endmodule', '//')):
            continue
        match = statement.match(chunk)
        if not match:
            continue
        cell, name, pins = match.groups()
        instances[plain(name)] = (cell, {p: plain(n) for p, n in pin.findall(pins)})
    if not instances:
        raise SystemExit('power split: no instances read from %s' % path)
    return instances


OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'p2c', 'pad', 'A_DOUT', 'B_DOUT'}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--run', required=True, help='sign-off run folder (build/signoff/NAME)')
    parser.add_argument('--netlist', required=True, help='final netlist of the layout that the run judged')
    parser.add_argument('--out', required=True, help='report to write')
    args = parser.parse_args()

    clock_cells = set()
    sequential = set()
    for line in open('%s/power/clocks.log' % args.run):
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] == 'GROUP':
            (clock_cells if fields[1] == 'clock' else sequential).add(fields[2].strip())
    if not clock_cells:
        raise SystemExit('power split: no clock cells in clocks.log')

    power = {}
    with open('%s/power/instances.tsv' % args.run) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            power[row['instance']] = (row['cell'], float(row['internal_w']), float(row['switching_w']),
                                      float(row['leakage_w']))
    if not power:
        raise SystemExit('power split: instances.tsv is empty')

    instances = read_netlist(args.netlist)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))

    def is_tree_cell(name):
        return name in clock_cells and instances.get(name, ('',))[0].startswith(('sg13g2_buf', 'sg13g2_inv'))

    def is_gate(name):
        return 'gcp' in instances.get(name, ('',))[0]

    def output_net(name):
        for pin_name, net in instances[name][1].items():
            if pin_name in OUTPUTS:
                return net
        return None

    # sinks below each tree cell, counted through buffers (a gate counts as one sink)
    memo = {}

    def sinks_below(name):
        if name in memo:
            return memo[name]
        memo[name] = 0
        total = 0
        for load, _ in loads.get(output_net(name), []):
            total += sinks_below(load) if is_tree_cell(load) else 1
        memo[name] = total
        return total

    # clock of a cell: follow drivers up through buffers and gates to a pad
    source_memo = {}

    def source_of(name):
        seen = []
        current = name
        while current not in source_memo:
            seen.append(current)
            cell, pins = instances[current]
            if cell.startswith('sg13g2_IOPad'):
                source_memo[current] = current.replace('u_pad_', '')
                break
            net = pins.get('A') or pins.get('CLK')
            driver = drivers.get(net)
            if driver is None or driver in seen:
                source_memo[current] = '?'
                break
            current = driver
        for cell_name in seen:
            source_memo[cell_name] = source_memo[current]
        return source_memo[name]

    groups = collections.OrderedDict()
    by_clock = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]))
    cell_types = collections.Counter()

    def add(group, name, values):
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index]

    for name, (cell, internal, switching, leakage) in power.items():
        values = (internal, switching, leakage)
        if cell.startswith('sg13g2_IOPad'):
            # an output pad's switching is the board load on its pin; the rest is the pad cell's own
            add('pads: board loads', name, (0.0, switching, 0.0))
            add('pads: pad cells', name, (internal, 0.0, leakage))
            continue
        if cell.startswith('RM_IHPSG13'):
            add('SRAMs', name, values)
            continue
        if name in clock_cells and name in instances:
            if is_gate(name):
                level = 'clock gates'
            elif is_tree_cell(name):
                net = output_net(name)
                leaf = any(not is_tree_cell(load) for load, _ in loads.get(net, []))
                level = 'tree: leaves' if leaf else ('tree: root and trunk' if sinks_below(name) >= 64 else 'tree: middle')
            else:
                level = 'tree: other'
            add(level, name, values)
            entry = by_clock[source_of(name)][level]
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += values[index]
            cell_types[(level, cell)] += 1
            continue
        if name in sequential:
            add('flops', name, values)
        elif name.startswith('hold'):
            add('hold buffers', name, values)
        elif re.match(r'(rebuffer|load_slew|fanout|split|max_length|wire)', name):
            add('repair buffers', name, values)
        elif cell.startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna', 'sg13g2_Filler', 'sg13g2_Corner', 'bondpad')):
            add('fill, decap and diodes', name, values)
        else:
            add('combinational logic', name, values)

    # leaves by the rate of their clock: at the full rate of an ungated clock, or behind a gate
    periods = {}
    for line in open('%s/power/clocks.log' % args.run):
        fields = line.split()
        if len(fields) == 4 and fields[0] == 'CLOCK':
            periods[fields[1]] = float(fields[2])
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.X\)" \{(\S+) (\S+)\}')
    for line in open('%s/activity/activity.tcl' % args.run):
        match = pattern.match(line)
        if match:
            density[match.group(1).replace('\\', '')] = float(match.group(2))
    leaf_rates = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        if name not in clock_cells or name not in instances or not is_tree_cell(name):
            continue
        net = output_net(name)
        if not any(not is_tree_cell(load) for load, _ in loads.get(net, [])):
            continue
        clock = source_of(name)
        if name not in density or clock not in periods:
            raise SystemExit('power split: no activity or clock period for leaf %s' % name)
        full = density[name] >= 0.95 * 2.0 / periods[clock]
        entry = leaf_rates[('full rate' if full else 'gated or idle', cell)]
        entry[0] += 1
        entry[1] += internal + switching + leakage

    report = json.load(open('%s/report.json' % args.run))
    figures = report.get('figures', {})
    if 'power_mw' not in figures:
        raise SystemExit('power split: report.json has no power_mw')
    total = sum(sum(entry[1:]) for entry in groups.values()) * 1e3
    clock_total = sum(sum(entry[1:]) for key, entry in groups.items() if key.startswith(('tree', 'clock gates'))) * 1e3

    lines = []
    lines.append('power split of sign-off run %s (function mode, workload, %s)' % (args.run.rstrip('/').split('/')[-1], 'typical corner'))
    lines.append('')
    lines.append('%-26s %7s %10s %10s %9s %10s' % ('group', 'cells', 'cells_mw', 'driven_mw', 'leak_mw', 'total_mw'))
    for key, (count, internal, switching, leakage) in groups.items():
        lines.append('%-26s %7d %10.3f %10.3f %9.3f %10.3f' % (key, count, internal * 1e3, switching * 1e3, leakage * 1e3,
                                                            (internal + switching + leakage) * 1e3))
    lines.append('%-26s %7s %41.3f' % ('sum', '', total))
    lines.append('%-26s %7s %41.3f' % ('power_mw of the run', '', figures['power_mw']))
    lines.append('%-26s %7s %41.3f' % ('clock trees and gates', '', clock_total))
    if 'clock_power_mw' in figures:
        lines.append('%-26s %7s %41.3f' % ('clock_power_mw of the run', '', figures['clock_power_mw']))
    lines.append('')
    lines.append('cells_mw: power inside the cells; driven_mw: the wire and pins that each cell drives')
    lines.append('')
    lines.append('clock trees by clock')
    lines.append('%-12s %-22s %7s %10s %10s %10s' % ('clock', 'level', 'cells', 'cells_mw', 'driven_mw', 'total_mw'))
    for clock in sorted(by_clock):
        for level in sorted(by_clock[clock]):
            count, internal, switching, leakage = by_clock[clock][level]
            lines.append('%-12s %-22s %7d %10.3f %10.3f %10.3f' % (clock, level, count, internal * 1e3, switching * 1e3,
                                                                (internal + switching + leakage) * 1e3))
    lines.append('')
    lines.append('leaves by rate (full rate: at least 95% of two edges a period of their clock)')
    for (rate, cell), (count, watts) in sorted(leaf_rates.items()):
        lines.append('  %-16s %-18s %6d %10.3f mW' % (rate, cell, count, watts * 1e3))
    lines.append('')
    lines.append('clock tree cells by type')
    for (level, cell), count in sorted(cell_types.items()):
        lines.append('  %-22s %-18s %6d' % (level, cell, count))
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if abs(total - figures['power_mw']) > 0.01 * figures['power_mw']:
        raise SystemExit('power split: the groups add up to %.3f mW, the run gave %.3f mW' % (total, figures['power_mw']))


if __name__ == '__main__':
    sys.exit(main())
