#!/usr/bin/env python3
"""Prints the [power] sources of the top's sign-off configuration from its routed DEF.

The GPU's bump array feeds each rail from bumps 50 um apart. A bump's 16 um pad sits over one M9 strap of
its rail, and the sources are five points on that strap under the pad. VDD bumps stand on the VDD straps a
whole number of 50 um from the westmost one (every eighth at the top's pitch of 6.25 um) and on rows 50 um
apart; VSS bumps sit halfway between them in both directions."""
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINTS = 5


def straps(def_path, layer):
    found = {}
    net = None
    scale = None
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(n) for n in re.findall(r'-?\d+', line)]
                die = [n / scale for n in numbers]
            match = re.match(r'\s*-\s+(\S+)', line)
            if match:
                net = match.group(1)
            stripe = re.search(rf'\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
            if stripe and net in ('VDD', 'VSS'):
                x0, y0, x1, y1 = (int(stripe.group(i)) / scale for i in range(2, 6))
                if x0 == x1:
                    found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return found, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--layer', default='M9')
    args = parser.parse_args()

    found, die = straps(args.def_path, args.layer)
    if set(found) != {'VDD', 'VSS'}:
        sys.exit(f'bump_sources: no vertical {args.layer} straps of both rails in {args.def_path}')
    lines = []
    for net, x_shift, y_first in (('VDD', 0.0, PITCH / 2), ('VSS', PITCH / 2, PITCH)):
        columns = sorted(found[net])
        west = columns[0][0] + x_shift
        bumps = [c for c in columns if abs(((c[0] - west) / PITCH) - round((c[0] - west) / PITCH)) < 1e-6 and c[0] >= west]
        points = []
        for x, bottom, top in bumps:
            y = y_first
            while y + PAD / 2 <= top:
                if y - PAD / 2 >= bottom:
                    for k in range(POINTS):
                        points.append((x, y - PAD / 2 + k * PAD / (POINTS - 1)))
                y += PITCH
        if not points:
            sys.exit(f'bump_sources: no bump of {net} falls on its straps')
        text = ', '.join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f'sources.{net} = [{text}]')
        print(f'# {net}: {len(points) // POINTS} bumps on {len(bumps)} straps', file=sys.stderr)
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
