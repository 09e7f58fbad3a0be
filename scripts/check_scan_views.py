#!/usr/bin/env python3
# ============================================================================
# check_scan_views.py  Setup and hold checks at the scan inputs of a view
# ============================================================================
"""Checks that a block's Liberty view for the scan shift mode keeps a setup
and a hold check at each scan input. The pins that the patterns name must
number as many as expected, be inputs, and each have a setup and a hold
timing group (either edge) against a pin of the cell, with a constraint
table that holds values. Exits 1 when the file or the cell is missing, when
the count differs, or when a pin lacks either check."""

import argparse
import fnmatch
import re
import sys

# A group head 'name (args) {', a group's end, a simple attribute
# 'name : value ;' or a complex one 'name (args) ;'
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def read_cell(path, cell):
    """({pin: direction}, {pin: [(related pin, timing type, tables with values)]})"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'scan views: FAIL missing input {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    stack = []
    directions, checks = {}, {}
    seen_cell = False
    for token in TOKEN.finditer(text):
        if token.group(1):
            name = token.group(2).strip().strip('"')
            stack.append({'kind': token.group(1), 'name': name, 'attributes': {}, 'tables': 0})
            if token.group(1) == 'cell' and name == cell:
                seen_cell = True
            continue
        if token.group(0) == '}':
            if not stack:
                sys.exit(f'scan views: FAIL {path}: unbalanced braces')
            group = stack.pop()
            inside = [g for g in stack if g['kind'] == 'cell']
            if not inside or inside[-1]['name'] != cell:
                continue
            pins = [g['name'] for g in stack if g['kind'] == 'pin']
            if group['kind'] in ('rise_constraint', 'fall_constraint') and group['attributes'].get('values'):
                stack[-1]['tables'] += 1
            elif group['kind'] == 'timing' and pins:
                checks.setdefault(pins[-1], []).append((group['attributes'].get('related_pin'),
                                                        group['attributes'].get('timing_type'),
                                                        group['tables']))
            elif group['kind'] == 'pin':
                directions[group['name']] = group['attributes'].get('direction')
            continue
        if not stack:
            continue
        if token.group(3):
            stack[-1]['attributes'][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1]['attributes'][token.group(5)] = token.group(6).strip()
    if stack:
        sys.exit(f'scan views: FAIL {path}: {len(stack)} groups not closed')
    if not seen_cell:
        sys.exit(f'scan views: FAIL {path} holds no cell {cell}')
    return directions, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('lib', help='Liberty view of the scan shift mode')
    parser.add_argument('--cell', required=True, help='the block cell in the view')
    parser.add_argument('--pins', required=True, nargs='+', help='pin patterns, such as "scan_in*"')
    parser.add_argument('--count', type=int, required=True, help='number of pins that the patterns must match')
    args = parser.parse_args()

    directions, checks = read_cell(args.lib, args.cell)
    named = sorted(pin for pin in directions
                   if any(fnmatch.fnmatchcase(pin, pattern.replace('[', '[[]')) for pattern in args.pins))
    if len(named) != args.count:
        sys.exit(f'scan views: FAIL {args.lib}: {len(named)} pins match {" ".join(args.pins)}, '
                 f'{args.count} expected')
    missing = []
    clocks = set()
    for pin in named:
        if directions[pin] != 'input':
            missing.append(f'{pin} (direction {directions[pin]})')
            continue
        kinds = {(related, kind) for related, kind, tables in checks.get(pin, [])
                 if related and kind and tables > 0}
        setup = {related for related, kind in kinds if kind.startswith('setup_')}
        hold = {related for related, kind in kinds if kind.startswith('hold_')}
        clocks |= setup | hold
        absent = [name for name, found in (('setup', setup), ('hold', hold)) if not found]
        if absent:
            missing.append(f'{pin} (no {" and no ".join(absent)} check)')
    print(f'scan views: {args.lib}: {len(named)} pins, checked against {", ".join(sorted(clocks)) or "no clock"}')
    if missing:
        sys.exit(f'scan views: FAIL {len(missing)} of {len(named)} pins without setup and hold checks: '
                 f'{", ".join(missing[:8])}{" ..." if len(missing) > 8 else ""}')
    print(f'scan views: PASS {len(named)} pins with setup and hold checks')


if __name__ == '__main__':
    main()
