#!/usr/bin/env python3
"""Worst arcs of the block's timing models for each interface, at one load.

Usage: lib_summary.py SLOW.lib TYP.lib FAST.lib [--load PF]

Setup is the slow corner's largest constraint, hold the largest over the
three corners, clock to output the slow corner's largest and the fast
corner's smallest delay at the load, read linearly between the two table
points around it. Fails on a file it cannot parse, an interface without
arcs or a load outside a table.
"""

import argparse
import sys

from lib_compare import ParseError, parse

INTERFACES = (
    ('Samples', ('smp_',)),
    ('Decisions', ('dec_',)),
    ('Frame header', ('hdr_',)),
    ('Tap messages', ('tap_',)),
    ('Register port', ('reg_req', 'reg_we', 'reg_addr', 'reg_wdata', 'reg_ack', 'reg_rdata')),
)


def interface(pin):
    for name, prefixes in INTERFACES:
        if pin.startswith(prefixes):
            return name
    return None


def at_load(index, values, load):
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ParseError(f'load {load} pF outside the table {index}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('slow')
    parser.add_argument('typ')
    parser.add_argument('fast')
    parser.add_argument('--load', type=float, default=0.020)
    args = parser.parse_args()

    worst = {name: {} for name, _ in INTERFACES}
    try:
        for corner, path in (('slow', args.slow), ('typ', args.typ), ('fast', args.fast)):
            _, tables = parse(path)
            for (pin, _, timing_type, table, _), (index, values) in tables.items():
                name = interface(pin)
                if name is None:
                    continue
                figures = worst[name]
                if timing_type.startswith('setup') and corner == 'slow':
                    figures['setup'] = max(figures.get('setup', float('-inf')), max(values))
                elif timing_type.startswith('hold'):
                    if max(values) > figures.get('hold', (float('-inf'), ''))[0]:
                        figures['hold'] = (max(values), corner)
                elif timing_type == 'rising_edge' and table in ('cell_rise', 'cell_fall'):
                    delay = at_load(index, values, args.load)
                    if corner == 'slow':
                        figures['output_max'] = max(figures.get('output_max', float('-inf')), delay)
                    elif corner == 'fast':
                        figures['output_min'] = min(figures.get('output_min', float('inf')), delay)
    except (OSError, ValueError, ParseError) as error:
        print(f'FAIL {error}')
        return 1

    print(f'interface | input setup, slow | input hold, worst corner | clock to output, slow max | '
          f'clock to output, fast min (ns, {args.load * 1000:g} fF)')
    failed = False
    for name, _ in INTERFACES:
        figures = worst[name]
        missing = [key for key in ('setup', 'hold', 'output_max', 'output_min') if key not in figures]
        if missing:
            print(f'FAIL {name}: no arcs for {", ".join(missing)}')
            failed = True
            continue
        hold, corner = figures['hold']
        print(f'{name} | {figures["setup"]:.3f} | {hold:.3f} ({corner}) | '
              f'{figures["output_max"]:.3f} | {figures["output_min"]:.3f}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
