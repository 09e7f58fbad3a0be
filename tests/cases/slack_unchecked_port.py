#!/usr/bin/env python3
# ============================================================================
# slack_unchecked_port.py  Writes a slack case with an unchecked flow port
# ============================================================================
"""Writes flow and sign-off slack reports in which the flow finds no check
from scan_in[9] while the sign-off timer times one, which the timing table
must reject."""

import os
import sys

LIBRARY = os.path.abspath(os.path.join(os.path.dirname(__file__), 'liberty_gate_arcs.lib'))

root = sys.argv[1]
for mode in ('func', 'shift'):
    for corner in ('SS', 'TT', 'FF'):
        flow = os.path.join(root, 'flow')
        os.makedirs(flow, exist_ok=True)
        with open(os.path.join(flow, f'{mode}_{corner}.txt'), 'w') as report:
            report.write(f'{mode} {corner} setup 20.0 ps\n{mode} {corner} hold 10.0 ps\n')
            if mode == 'shift':
                report.write(f'{mode} {corner} port_hold 30.0 ps scan_in[8]\n')
                report.write(f'{mode} {corner} port_none scan_in[9]\n')
        with open(os.path.join(flow, f'{mode}_{corner}.log'), 'w') as log:
            log.write(f'read {LIBRARY} \n')

        timing = os.path.join(root, 'signoff', 'timing', mode, corner)
        os.makedirs(timing, exist_ok=True)
        with open(os.path.join(timing, 'sta.tsv'), 'w') as table:
            table.write('worst\tmax\t0.020\nworst\tmin\t0.010\n')
            table.write('slack\tmin\thold\t0\t0.030\tu_a/SI\tscan_in[8]\n')
            table.write('slack\tmin\thold\t0\t0.025\tu_b/SI\tscan_in[9]\n')
        with open(os.path.join(timing, 'sta.tcl'), 'w') as script:
            script.write(f'set ::so::libs [list "{LIBRARY}"]\n')
