#!/usr/bin/env python3
import argparse
import re
import sys

DUALS = {'NAND2': 'NOR2', 'NOR2': 'NAND2', 'AND2': 'OR2', 'OR2': 'AND2', 'XOR2': 'XNOR2', 'XNOR2': 'XOR2'}
PASSING = ('BUF', 'INV', 'HB')
INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);',
                      re.M | re.S)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


# the first gate behind an output port, through buffers and inverters, becomes its dual
def change_gate(text, port):
    drivers = {}
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match, cell, name.strip(), pins))
        for pin in ('Y', 'QN', 'Q'):
            if pins.get(pin):
                drivers[pins[pin]] = len(instances) - 1

    net = port
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        match, cell, name, pins = instances[drivers[net]]
        function = re.match(r'([A-Z]+[0-9]*)x', cell)
        function = function.group(1) if function else cell
        if function in DUALS:
            changed = cell.replace(function, DUALS[function], 1)
            start = match.start(1)
            print(f'break_netlist: {name} ({cell}) made {changed}, behind {port}')
            return text[:start] + changed + text[start + len(cell):]
        if not cell.startswith(PASSING) or 'A' not in pins:
            break
        net = pins['A']
    sys.exit(f'break_netlist: no two-input gate behind {port} through buffers and inverters')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--change-gate', metavar='PORT')
    group.add_argument('--cut', action='store_true')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.cut:
        lines = text.splitlines(keepends=True)
        text = ''.join(lines[:len(lines) // 2])
        print(f'break_netlist: {args.netlist} cut to {len(lines) // 2} of {len(lines)} lines')
    else:
        text = change_gate(text, args.change_gate)
    with open(args.netlist, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
