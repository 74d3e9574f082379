#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', required=True)
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(r'^module\s+' + re.escape(args.top) + r'\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S)
    if not module:
        sys.exit(f'drop_ports: no module {args.top} in {args.netlist}')

    header, body = module.group(1), module.group(2)
    for port in args.port:
        header, listed = re.subn(r'\s*\b' + re.escape(port) + r'\b\s*,|,\s*\b' + re.escape(port) + r'\b(?=\s*$)',
                                 '', header, count=1)
        body, declared = re.subn(r'^(\s*)output(\s+(?:\[[^\]]+\]\s*)?' + re.escape(port) + r'\s*;)',
                                 r'\1wire\2', body, count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit(f'drop_ports: no output {port} in the ports of {args.top}')

    with open(args.out, 'w') as handle:
        handle.write(text[:module.start(1)] + header + ');' + body + text[module.end(2):])


if __name__ == '__main__':
    main()
