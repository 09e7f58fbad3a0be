#!/usr/bin/env python3
# ============================================================================
# slack_table.py  Flow against sign-off timing, by mode and corner
# ============================================================================
"""Compare the flow's routed timing with the sign-off timer's.

Reads the flow's slack reports (flow/slack.tcl, one per mode and corner)
and the sign-off run's timing folder of the same level. Prints the worst
setup and hold of each, the worst hold or removal at each padded test
input, and whether both loaded the same Liberty files. Exits 1 on a
missing or unread report and on any difference in the libraries.
"""

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys

MODES = ('func', 'shift')
CORNERS = ('SS', 'TT', 'FF')


def fail(message):
    sys.exit(f'slack_table: {message}')


def read_flow(folder, mode, corner):
    path = os.path.join(folder, f'{mode}_{corner}.txt')
    if not os.path.isfile(path):
        fail(f'no flow report {path}')
    found = {'ports': {}, 'unchecked': [], 'libs': []}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[2] in ('setup', 'hold') and words[4] == 'ps':
            found[words[2]] = float(words[3])
        elif len(words) == 6 and words[2] == 'port_hold' and words[4] == 'ps':
            found['ports'][words[5]] = float(words[3])
        elif len(words) == 4 and words[2] == 'port_none':
            found['unchecked'].append(words[3])
        elif len(words) == 5 and words[2] == 'reference':
            found.setdefault('reference', {})[words[3]] = words[4]
        elif words:
            fail(f'{path}: line not read: {line.strip()}')
    for key in ('setup', 'hold'):
        if key not in found:
            fail(f'{path}: no {key} slack')
    log = path[:-4] + '.log'
    if not os.path.isfile(log):
        fail(f'no flow log {log}')
    found['libs'] = [m.group(1) for m in re.finditer(r'^read (\S+\.lib(?:\.gz)?) ', open(log).read(), re.M)]
    if not found['libs']:
        fail(f'{log}: no Liberty file read')
    return found


def read_signoff(folder, mode, corner, ports):
    base = os.path.join(folder, 'timing', mode, corner)
    table = os.path.join(base, 'sta.tsv')
    script = os.path.join(base, 'sta.tcl')
    for path in (table, script):
        if not os.path.isfile(path):
            fail(f'no sign-off file {path}')
    found = {'ports': {}, 'reference': {}}
    for line in open(table):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'worst' and len(fields) == 3:
            found['setup' if fields[1] == 'max' else 'hold'] = float(fields[2]) * 1000.0
        elif fields[0] == 'reference' and len(fields) == 4:
            found['reference'][fields[1]] = fields[2]
        elif fields[0] == 'slack' and len(fields) == 7 and fields[1] == 'min':
            start = fields[6]
            if any(fnmatch.fnmatchcase(start, pattern) for pattern in ports):
                slack = float(fields[4]) * 1000.0
                found['ports'][start] = min(slack, found['ports'].get(start, slack))
    for key in ('setup', 'hold'):
        if key not in found:
            fail(f'{table}: no worst {key} slack')
    match = re.search(r'set ::so::libs \[list ([^\]]*)\]', open(script).read())
    if not match:
        fail(f'{script}: no library list')
    found['libs'] = re.findall(r'"([^"]+)"', match.group(1))
    return found


def digest(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--flow', required=True, help='folder of the flow slack reports')
    parser.add_argument('--signoff', required=True, help='sign-off build folder of the level')
    parser.add_argument('--ports', nargs='+', required=True, help='padded test inputs (patterns)')
    parser.add_argument('--signoff-corners', nargs='+', default=[], metavar='MODE:SS,TT,FF',
                        help="the sign-off run's names of a mode's corners, in the order SS TT FF")
    args = parser.parse_args()
    names = {}
    for entry in args.signoff_corners:
        match = re.fullmatch(r'(\w+):(\w+),(\w+),(\w+)', entry)
        if not match or match.group(1) not in MODES:
            fail(f'corner names not read: {entry}')
        names[match.group(1)] = dict(zip(CORNERS, match.groups()[1:]))

    mismatched = 0
    print(f'{"mode":5} {"corner":6} {"check":10} {"flow ps":>9} {"sign-off ps":>12} {"difference":>10}')
    for mode in MODES:
        for corner in CORNERS:
            flow = read_flow(args.flow, mode, corner)
            signoff = read_signoff(args.signoff, mode, names.get(mode, {}).get(corner, corner), args.ports)
            for key in ('setup', 'hold'):
                print(f'{mode:5} {corner:6} {key:10} {flow[key]:9.1f} {signoff[key]:12.1f} '
                      f'{flow[key] - signoff[key]:10.1f}')
            if mode == 'shift':
                if not flow['ports']:
                    fail(f'flow {mode} {corner}: no padded input reported')
                worst_flow = min(flow['ports'], key=flow['ports'].get)
                for port in sorted(flow['ports']):
                    if port not in signoff['ports']:
                        fail(f'sign-off {mode} {corner}: no hold or removal slack from {port}')
                for port in flow['unchecked']:
                    if port in signoff['ports']:
                        fail(f'flow {mode} {corner}: no check from {port}, which sign-off times')
                if flow['unchecked']:
                    print(f'{mode:5} {corner:6} unchecked  {len(flow["unchecked"])} inputs without a check '
                          f'at this level in either timer')
                worst = min(signoff['ports'], key=signoff['ports'].get)
                for label, port in (('port_flow', worst_flow), ('port_sign', worst)):
                    print(f'{mode:5} {corner:6} {label:10} {flow["ports"][port]:9.1f} '
                          f'{signoff["ports"][port]:12.1f} {flow["ports"][port] - signoff["ports"][port]:10.1f}  {port}')
                for clock, pin in sorted(flow.get('reference', {}).items()):
                    other = signoff['reference'].get(clock, 'none')
                    print(f'{mode:5} {corner:6} reference  {clock} flow {pin} sign-off {other}')
            flow_libs = {os.path.basename(p): p for p in flow['libs']}
            signoff_libs = {os.path.basename(p): p for p in signoff['libs']}
            if set(flow_libs) != set(signoff_libs):
                mismatched += 1
                print(f'{mode:5} {corner:6} libraries differ: flow only {sorted(set(flow_libs) - set(signoff_libs))}, '
                      f'sign-off only {sorted(set(signoff_libs) - set(flow_libs))}')
                continue
            differing = [name for name in flow_libs if digest(flow_libs[name]) != digest(signoff_libs[name])]
            if differing:
                mismatched += 1
                print(f'{mode:5} {corner:6} library contents differ: {differing}')
            else:
                print(f'{mode:5} {corner:6} libraries  {len(flow_libs)} files, the same content')
    if mismatched:
        fail(f'{mismatched} sessions load other libraries than sign-off')


if __name__ == '__main__':
    main()
