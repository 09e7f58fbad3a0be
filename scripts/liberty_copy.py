#!/usr/bin/env python3
# ============================================================================
# liberty_copy.py  Run-time copy of a cell library for timing
# ============================================================================
"""Copy a Liberty file with the conditions taken off its clock gates' arcs.

The kit's clock gates give the CLK to GCLK arc of their GCLK pin a 'when'
condition on ENA and SE. With either input held at 1 by case analysis, the static timer then
passes no clock edge through the gate and leaves its registers untimed. The
sign-off timer reads a copy with that condition blanked, and every flow
session reads the same copy.
"""

import argparse
import re
import sys

GATE_CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$')


def copy(lines):
    depth = 0
    pin = None
    pin_depth = None
    timing_depth = None
    blanked = 0
    out = []
    for line in lines:
        opened = re.match(r'^\s*pin \((\w+)\) \{\s*$', line)
        if opened:
            pin, pin_depth = opened.group(1), depth
        if timing_depth is None and re.match(r'^\s*timing \(\) \{\s*$', line):
            timing_depth = depth
        match = GATE_CONDITION.match(line)
        if match and timing_depth is not None and pin == 'GCLK':
            line = match.group(1)
            blanked += 1
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
        out.append(line)
    return out, blanked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('copy')
    parser.add_argument('--expect', type=int, required=True,
                        help='number of clock gate arcs that must be found')
    args = parser.parse_args()

    with open(args.source, newline='') as handle:
        lines = handle.read().split('\n')
    out, blanked = copy(lines)
    if blanked != args.expect:
        sys.exit(f'liberty_copy: {args.source}: {blanked} clock gate arcs found, '
                 f'{args.expect} expected')
    with open(args.copy, 'w', newline='') as handle:
        handle.write('\n'.join(out))
    print(f'liberty_copy: {args.copy}: {blanked} clock gate arcs')


if __name__ == '__main__':
    main()
