#!/usr/bin/env python3
# OpenROAD's antenna check leaves out a macro pin's ANTENNAPARTIALMETALAREA
# and ANTENNAMAXAREACAR, so the SRAM's own metal between pin and gates is not
# counted. The cumulative ratio above the pin is the routed wires' ratio plus
# the pin's internal ratio c, so it meets the limit R when the wires alone
# meet R - c. Scaling the pin's gate area by (R - c) / R makes the check and
# the repair hold the wires to that, less a margin for the kit's deck, which
# counts the same nets a few points higher.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='run-time SRAM abstract with scaled gate areas')
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--limit', type=float, default=200.0,
                        help='cumulative area ratio of the routing layers')
    parser.add_argument('--margin', type=float, default=0.0,
                        help='ratio points kept free below the limit')
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split('\n')

    # each pin's internal cumulative ratio, the largest over its layers
    internal = {}
    pin = None
    for line in lines:
        match = re.match(r'\s*PIN\s+(\S+)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER', line)
        if match and pin is not None:
            internal[pin] = max(internal.get(pin, 0.0), float(match.group(1)))
        if re.match(r'\s*END\s+' + re.escape(pin or '\0') + r'\s*$', line):
            pin = None

    out = []
    scaled = 0
    pin = None
    for line in lines:
        match = re.match(r'\s*PIN\s+(\S+)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'(\s*ANTENNAGATEAREA\s+)([0-9.eE+-]+)(\s+LAYER.*)$', line)
        if match and pin in internal:
            ratio = internal[pin]
            allowed = args.limit - args.margin - ratio
            if allowed <= 0:
                sys.exit(f'{args.source}: pin {pin} has an internal ratio {ratio} that leaves the wires nothing')
            area = float(match.group(2)) * allowed / args.limit
            line = f'{match.group(1)}{area:.6f}{match.group(3)}'
            scaled += 1
        out.append(line)

    if scaled == 0:
        sys.exit(f'{args.source}: no gate area scaled')
    with open(args.target, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'{args.target}: {scaled} gate areas scaled, {len(internal)} pins with an internal ratio')


if __name__ == '__main__':
    main()
