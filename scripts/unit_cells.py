#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cell counts of a netlist by unit and threshold
# ============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
FLAVOUR  = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SPARE    = re.compile(r"^(BUF|TIE|HB)")


def read_cells(path):
    """(cell, instance) of every instance in the netlist's modules."""
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match[1] not in ("module", "input", "output", "wire", "assign"):
                found.append((match[1], match[2].lstrip("\\")))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells = read_cells(arguments.netlist)
    if not cells:
        sys.exit(f"{arguments.netlist}: no cell instances found")

    # Totals by unit path
    counts = collections.defaultdict(collections.Counter)
    flavours = collections.Counter()
    for cell, instance in cells:
        # Rows of a generate loop count as one unit
        path = [re.sub(r"\[\d+\]$", "[*]", part) for part in instance.split(".")[:-1]]
        kind = "macros" if not FLAVOUR.search(cell) else "registers" if REGISTER.match(cell) else "buffers" if SPARE.match(cell) else "logic"
        for depth in range(min(len(path), arguments.depth) + 1):
            unit = ".".join([arguments.top] + path[:depth])
            counts[unit][kind] += 1
            counts[unit]["cells"] += 1
        if FLAVOUR.search(cell):
            flavours[FLAVOUR.search(cell)[1]] += 1

    # Table
    width = max(len(unit) for unit in counts) + 2
    print(f"{'unit':<{width}}{'cells':>9}{'logic':>9}{'registers':>11}{'buffers':>9}{'macros':>8}")
    for unit in sorted(counts):
        count = counts[unit]
        print(f"{unit:<{width}}{count['cells']:>9}{count['logic']:>9}{count['registers']:>11}{count['buffers']:>9}{count['macros']:>8}")

    # Threshold shares of the standard cells
    standard = sum(flavours.values())
    print()
    print("threshold  cells     share")
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour + 'VT':<9}{flavours[flavour]:>7}{100.0 * flavours[flavour] / standard:>9.1f}%")


if __name__ == "__main__":
    main()
