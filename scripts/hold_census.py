#!/usr/bin/env python3
# ============================================================================
# hold_census.py
# Hold buffers of a routed netlist by what they delay
# ============================================================================

"""Counts the hold buffers (instances named holdN) of a flat Verilog netlist
by the pins that their chain ends at: a register's data pin, an SRAM or tile
input, or an output port. A chain is followed through every combinational
cell, at most DEPTH cells deep, and a buffer that reaches several classes
counts a share in each.

    hold_census.py NETLIST [--top N]
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN'}
SEQUENTIAL = re.compile(r'(SDF|DFF|ICG|DHL|DLL|fake|rdr_tile)')


def nets_of(text):
    text = text.strip()
    if text.startswith('{'):
        return [net.strip() for net in text.strip('{}').split(',') if net.strip()]
    return [text] if text else []


def read_netlist(path):
    text = open(path).read()
    ports = set(re.findall(r'^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);', text, re.M))
    masters = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        name = name.strip()
        masters[name] = master
        for pin, connected in CONNECTION.findall(body):
            for net in nets_of(connected):
                if pin in OUTPUT_PINS:
                    outputs[name] = net
                else:
                    loads[net].append((name, pin))
    return masters, loads, outputs, ports


def sink_class(name, pin, masters):
    master = masters.get(name, '')
    if master.startswith('rdr_tile'):
        return 'tile input'
    if master.startswith('fake'):
        return 'SRAM input'
    base = re.sub(r'\\', '', name).split('$')[0]
    base = re.sub(r'\[\d+\]', '[]', base)
    return f'{base}/{pin}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', type=int, default=20)
    parser.add_argument('--depth', type=int, default=12)
    arguments = parser.parse_args()

    masters, loads, outputs, ports = read_netlist(arguments.netlist)
    holds = [name for name in masters if re.fullmatch(r'hold\d+', name)]
    if not holds:
        sys.exit(f'FAIL no hold buffer (instance named holdN) in {arguments.netlist}')

    census = collections.Counter()
    for hold in holds:
        sinks = set()
        frontier = [(outputs.get(hold), 0)]
        seen = set()
        while frontier:
            net, depth = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.split('[')[0] in ports:
                sinks.add('output port ' + re.sub(r'\[\d+\]', '[]', net))
            for name, pin in loads.get(net, []):
                master = masters.get(name, '')
                combinational = not SEQUENTIAL.match(master) and name in outputs
                if combinational and (re.match(r'(BUF|HB)', master) or depth < arguments.depth):
                    frontier.append((outputs[name], depth + (0 if re.match(r'(BUF|HB)', master) else 1)))
                elif combinational:
                    sinks.add('beyond the depth limit')
                else:
                    sinks.add(sink_class(name, pin, masters))
        if not sinks:
            sys.exit(f'FAIL hold buffer {hold} reaches no pin')
        for sink in sinks:
            census[sink] += 1.0 / len(sinks)

    kinds = collections.Counter(masters[name] for name in holds)
    print(f'{len(holds)} hold buffers in {arguments.netlist}')
    for master, count in kinds.most_common():
        print(f'  {count:6d}  {master}')
    print('by the pin their chain ends at:')
    for sink, count in census.most_common(arguments.top):
        print(f'  {count:8.1f}  {sink}')
    rest = sum(census.values()) - sum(count for _, count in census.most_common(arguments.top))
    if rest > 0:
        print(f'  {rest:8.1f}  others')


if __name__ == '__main__':
    main()
