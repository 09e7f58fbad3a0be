#!/usr/bin/env python3
# ============================================================================
# compare_views.py  Timing arcs of two Liberty views of one block
# ============================================================================
"""Compares the delay and constraint tables of two Liberty views of the same
block, arc by arc. Exits 1 when an arc is in one view only, when a table's
largest or smallest value moves by more than the limit, or when a view has
no arc."""

import argparse
import re
import sys

KINDS = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')
NUMBER = r'-?\d+\.?\d*(?:e-?\d+)?'


def tables(path):
    """{(pin, related pin, timing type, kind): [values of each table]}"""
    found = {}
    pin = related = timing_type = kind = None
    values = None
    for line in open(path):
        match = re.match(r'\s*pin\s*\("?([^")]+)"?\)', line)
        if match:
            pin, related, timing_type = match.group(1), None, None
        if re.match(r'\s*timing\s*\(\s*\)', line):
            related, timing_type = None, None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*"?([^";]+)', line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*(' + '|'.join(KINDS) + r')\b', line)
        if match:
            kind, values = match.group(1), None
            continue
        if kind and 'values' in line:
            values = []
        if values is not None:
            values += [float(x) for x in re.findall(NUMBER, line.split('values')[-1])]
            if ')' in line:
                found.setdefault((pin, related, timing_type, kind), []).append(values)
                kind, values = None, None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before', help='Liberty view before the change')
    parser.add_argument('after', help='Liberty view after the change')
    parser.add_argument('--limit-ps', type=float, required=True, help='largest allowed move of a table extreme')
    args = parser.parse_args()

    before, after = tables(args.before), tables(args.after)
    if not before or not after:
        sys.exit(f'compare_views: no timing arc in {args.before if not before else args.after}')
    alone = sorted(set(before) ^ set(after), key=str)
    worst, worst_arc = 0.0, None
    for arc in set(before) & set(after):
        if len(before[arc]) != len(after[arc]):
            alone.append(arc)
            continue
        for old, new in zip(before[arc], after[arc]):
            if not old or not new:
                sys.exit(f'compare_views: empty table in arc {arc}')
            for extreme in (max, min):
                move = abs(extreme(old) - extreme(new))
                if move > worst:
                    worst, worst_arc = move, arc
    print(f'compare_views: {len(set(before) | set(after))} arcs, {len(alone)} in one view only, '
          f'largest move {worst:.2f} ps at {worst_arc}')
    if alone:
        sys.exit(f'compare_views: FAIL arcs in one view only: {alone[:5]}')
    if worst > args.limit_ps:
        sys.exit(f'compare_views: FAIL a table moved by {worst:.2f} ps, more than {args.limit_ps} ps')
    print('compare_views: PASS')


if __name__ == '__main__':
    main()
