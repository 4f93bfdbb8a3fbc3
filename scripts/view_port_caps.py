#!/usr/bin/env python3
"""Adds the wire capacitance of each input port's net, from a level's SPEF, to the pin capacitance of its
timing view. The view that the router writes gives an input only the capacitance of the first gate behind
it, so a level above would drive the port as if the wire inside the block were not there."""
import argparse
import re
import sys


def port_wire_caps(spef_path):
    names = {}
    units = 1.0
    caps = {}
    ports = set()
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                units = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*PORTS'):
                section = 'ports'
            elif line.startswith('*D_NET'):
                section = None
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                if name in ports:
                    caps[name] = float(total) * units
            elif section == 'names' and line.startswith('*'):
                key, name = line.split()[:2]
                names[key] = name.replace('\\', '')
            elif section == 'ports' and len(line.split()) >= 2:
                key, direction = line.split()[:2]
                if direction == 'I':
                    ports.add(names.get(key, key).replace('\\', ''))
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--spef', required=True)
    args = parser.parse_args()

    caps = port_wire_caps(args.spef)
    if not caps:
        sys.exit(f'view_port_caps: no input port nets in {args.spef}')
    text = open(args.lib).read()
    if not re.search(r'capacitive_load_unit\s*\(1,\s*fF\)', text):
        sys.exit(f'view_port_caps: {args.lib} does not give capacitance in fF')

    pin = re.compile(r'(pin\("(?P<name>[^"]+)"\)\s*\{\s*direction : input;)(?P<body>.*?)(?=\n\s*timing\(\)|\n\s*\}\n)', re.S)
    patched = 0

    def add(match):
        nonlocal patched
        name = match.group('name')
        if name not in caps:
            return match.group(0)
        wire = caps[name]
        patched += 1
        body = re.sub(r'(capacitance : )([0-9.]+)',
                      lambda m: f'{m.group(1)}{float(m.group(2)) + wire:.6f}', match.group('body'))
        body = re.sub(r'(capacitance_range \()([0-9.]+), ([0-9.]+)\)',
                      lambda m: f'{m.group(1)}{float(m.group(2)) + wire:.6f}, {float(m.group(3)) + wire:.6f})', body)
        return match.group(1) + body

    text = pin.sub(add, text)
    missing = sorted(set(caps) - set(re.findall(r'pin\("([^"]+)"\)', text)))
    if missing:
        sys.exit(f'view_port_caps: ports of the SPEF not in the view: {" ".join(missing[:5])}')
    with open(args.lib, 'w') as lib:
        lib.write(text)
    wires = sorted(caps.values())
    print(f'view_port_caps: {patched} input pins of {args.lib} take their port wires, '
          f'{wires[0]:.2f} to {wires[-1]:.2f} fF')


if __name__ == '__main__':
    main()
