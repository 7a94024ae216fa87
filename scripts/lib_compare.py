#!/usr/bin/env python3
"""Compare two timing models of the block arc by arc.

Reads two Liberty files as written by the flow's views stage (one cell,
scalar and one-dimensional tables) and pairs every table by pin, related
pin, timing type and table name. It fails when the two files do not hold
the same pins and the same tables, when table indices differ, when a line
is not understood, or, with --limit, when any delay, transition or
constraint value differs by more than the limit (ns). Otherwise it prints
the largest difference of each table kind, with its arc, and passes.

Usage: lib_compare.py BASE.lib OTHER.lib [--limit NS] [--report FILE]
"""

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')


class ParseError(Exception):
    pass


def numbers(text):
    text = text.strip().strip('"')
    return [float(v) for v in re.split(r'[,\s"]+', text) if v]


def parse(path):
    """Return ({pin: capacitance}, {(pin, related, type, table, n): (index, values)})."""
    pins = {}
    tables = {}
    stack = []          # (group kind, name, attributes)
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.strip().startswith('/*'):
            continue
        match = GROUP.match(line)
        if match:
            stack.append((match.group(1), match.group(2), {}))
            continue
        if CLOSE.match(line):
            if not stack:
                raise ParseError(f'{path}:{number}: unbalanced brace')
            kind, name, attrs = stack.pop()
            if kind == 'pin':
                if 'capacitance' not in attrs:
                    raise ParseError(f'{path}:{number}: pin {name} without capacitance')
                pins[name] = float(attrs['capacitance'])
            elif stack and stack[-1][0] == 'timing':
                timing = stack[-1][2]
                pin = [s for s in stack if s[0] == 'pin']
                if not pin or 'values' not in attrs:
                    raise ParseError(f'{path}:{number}: table {kind} outside a pin or without values')
                key = (pin[-1][1], timing.get('related_pin', ''),
                       timing.get('timing_type', ''), kind)
                count = timing.setdefault('_count', {})
                count[key] = count.get(key, 0) + 1
                tables[key + (count[key],)] = (tuple(attrs.get('index_1', ())),
                                                tuple(attrs['values']))
            continue
        match = SIMPLE.match(line)
        if match and stack:
            stack[-1][2][match.group(1)] = match.group(2).strip()
            continue
        match = COMPLEX.match(line)
        if match and stack:
            name, value = match.group(1), match.group(2)
            if name in ('values', 'index_1'):
                stack[-1][2][name] = numbers(value)
            else:
                stack[-1][2][name] = value
            continue
        raise ParseError(f'{path}:{number}: line not understood: {line.strip()}')
    if stack:
        raise ParseError(f'{path}: {len(stack)} group(s) not closed')
    if not pins or not tables:
        raise ParseError(f'{path}: no pins or no timing tables found')
    return pins, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base')
    parser.add_argument('other')
    parser.add_argument('--limit', type=float, default=None,
                        help='largest allowed difference of any table value, ns')
    parser.add_argument('--report', default=None)
    args = parser.parse_args()

    out = []
    failures = 0
    try:
        base_pins, base_tables = parse(args.base)
        other_pins, other_tables = parse(args.other)
    except (OSError, ValueError, ParseError) as error:
        print(f'FAIL {error}')
        return 1

    for name, items in (('pins', (base_pins, other_pins)),
                        ('tables', (base_tables, other_tables))):
        only_base = sorted(set(items[0]) - set(items[1]))
        only_other = sorted(set(items[1]) - set(items[0]))
        for key in only_base:
            out.append(f'FAIL {name[:-1]} only in {args.base}: {key}')
        for key in only_other:
            out.append(f'FAIL {name[:-1]} only in {args.other}: {key}')
        failures += len(only_base) + len(only_other)

    worst = {}
    for key in sorted(set(base_tables) & set(other_tables)):
        (index_a, values_a), (index_b, values_b) = base_tables[key], other_tables[key]
        if index_a != index_b or len(values_a) != len(values_b):
            out.append(f'FAIL table index or size differs: {key}')
            failures += 1
            continue
        signed = max((b - a for a, b in zip(values_a, values_b)), key=abs)
        diff = abs(signed)
        kind = (key[2], key[3])
        if kind not in worst or diff > abs(worst[kind][0]):
            worst[kind] = (signed, key)
        if args.limit is not None and diff > args.limit:
            out.append(f'FAIL {diff:.5f} ns over the limit {args.limit}: {key}')
            failures += 1

    cap = max((abs(base_pins[p] - other_pins[p]), p)
              for p in set(base_pins) & set(other_pins))
    out.append(f'pins {len(base_pins)} and {len(other_pins)}, tables '
               f'{len(base_tables)} and {len(other_tables)}')
    out.append(f'largest pin capacitance difference {cap[0]:.4f} pF at {cap[1]}')
    out.append('largest value difference per timing type and table, '
               'second file minus first (ns):')
    for kind in sorted(worst):
        diff, key = worst[kind]
        out.append(f'  {kind[0]:22s} {kind[1]:18s} {diff:+.5f}  {key[0]} from {key[1] or "-"}')
    verdict = 'PASS' if failures == 0 else f'FAIL {failures} difference(s)'
    out.append(f'{verdict} timing models {args.base} against {args.other}'
               + (f' (limit {args.limit} ns)' if args.limit is not None else ''))
    text = '\n'.join(out) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    return 0 if failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
