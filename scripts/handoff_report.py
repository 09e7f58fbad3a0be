#!/usr/bin/env python3
# ============================================================================
# handoff_report.py  Hold-buffer and crossing-skew report of a hand-off
# ============================================================================

import argparse
import pathlib
import re
import sys
import textwrap

LINE = re.compile(r"^(?:FIGURE (\S+) +(\S+)|(PASS)|FAIL (\S.*))$")
BUS  = re.compile(r"^(\S+)_(bits|max_delay_ps|min_delay_ps|skew_ps)$")


class Fault(Exception):
    pass


def read_figures(path):
    """Figures in file order and the check's fault lines, failing on a line that does not read."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(f"missing input {path}: {error.strerror}")
    figures, faults, verdicts = {}, [], 0
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise Fault(f"{path}:{number}: line not read: {line[:80]}")
        name, value, _, fault = match.groups()
        if verdicts and name:
            raise Fault(f"{path}:{number}: figure after the verdict")
        if name:
            if name in figures:
                raise Fault(f"{path}:{number}: figure {name} given twice")
            figures[name] = value
        else:
            verdicts += 1
            if fault:
                faults.append(fault)
    if not verdicts:
        raise Fault(f"{path}: no PASS or FAIL line, so the check did not finish")
    return figures, faults


def number(path, figures, name, kind=float):
    if name not in figures:
        raise Fault(f"{path}: no figure {name}")
    try:
        return kind(figures[name])
    except ValueError:
        raise Fault(f"{path}: figure {name} is not a number: {figures[name]}")


def status(value, limit):
    return "met" if value <= limit else "missed"


def table(header, rows):
    """reStructuredText simple table, values aligned in columns."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def format_row(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule]


def title(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 88) + [""]


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

def hold_section(path):
    figures, faults = read_figures(path)
    count = number(path, figures, "hold_buffers", int)
    area = number(path, figures, "hold_area_um2")
    cells = number(path, figures, "standard_cells", int)
    standard = number(path, figures, "standard_area_um2")
    share = number(path, figures, "hold_share_pct")
    limit = number(path, figures, "hold_limit_pct")
    if "layout" not in figures:
        raise Fault(f"{path}: no figure layout")
    masters = [(name[len("hold_master_"):], figures[name]) for name in figures if name.startswith("hold_master_")]
    if count and not masters:
        raise Fault(f"{path}: {count} hold buffers but no figure by cell")

    lines = title("1 Hold buffers", "=")
    lines += paragraph(f"The hold buffers were counted on the routed layout ``{figures['layout']}``, from "
                       "which this folder's GDS and netlist are copied. A cell's area does not depend on "
                       "the corner or the mode, so each figure holds at SS, TT and FF in both modes. The "
                       "share is of the standard-cell area, without taps, fill and macros.")
    lines += paragraph("The following table gives the figures against the specification's limit.")
    every = "SS, TT, FF; func, shift"
    lines += table(("Figure", "Corner, mode", "Value", "Limit", "Status"), [
        ("Hold buffers", every, f"{count} cells", "", ""),
        ("Hold-buffer area", every, f"{area:.3f} um2", "", ""),
        ("Standard cells", every, f"{cells} cells, {standard:.3f} um2", "", ""),
        ("Hold-buffer share", every, f"{share:.2f}%", f"{limit:.1f}%", status(share, limit)),
    ])
    lines += [""] + paragraph("The hold buffers are of the following cells.")
    lines += table(("Cell", "Count"), masters or [("none", "0")])
    return lines, faults, share <= limit


# ----------------------------------------------------------------------------
# Crossing buses
# ----------------------------------------------------------------------------

def crossing_section(path, mode, corner, delay_limit, skew_limit):
    figures, faults = read_figures(path)
    buses = {}
    for name in figures:
        match = BUS.match(name)
        if not match:
            raise Fault(f"{path}: figure {name} is of no bus")
        buses.setdefault(match.group(1), set()).add(match.group(2))
    if not buses:
        raise Fault(f"{path}: no bus was measured")

    rows, met = [], True
    for bus in buses:
        bits = number(path, figures, f"{bus}_bits", int)
        longest = number(path, figures, f"{bus}_max_delay_ps")
        shortest = number(path, figures, f"{bus}_min_delay_ps")
        skew = number(path, figures, f"{bus}_skew_ps")
        verdict = "met" if longest <= delay_limit and skew <= skew_limit else "missed"
        met = met and verdict == "met"
        rows.append((bus, bits, f"{corner} {mode}", f"{shortest:.1f}", f"{longest:.1f}", f"{skew:.1f}", verdict))

    lines = title("2 Crossing buses", "=")
    lines += paragraph(f"Each bus was timed at {corner} in the {mode} mode on the routed netlists and the "
                       "extracted parasitics of that corner. A bus is a Gray pointer, a handshake bit with "
                       "the fields that it announces, or a single synchronized level, as the sign-off "
                       "configuration lists the crossings. The delay is the datapath from the launch clock "
                       "pin to the first register of the other clock, and the skew is the spread between "
                       "bits of launch clock arrival plus that delay.")
    lines += paragraph(f"The following table gives each bus against the specification's {delay_limit:.0f} ps "
                       f"of datapath delay and {skew_limit:.0f} ps of bit-to-bit skew.")
    lines += table(("Bus", "Bits", "Corner, mode", "Shortest ps", "Longest ps", "Skew ps", "Status"), rows)
    worst_delay = max(float(row[4]) for row in rows)
    worst_skew = max(float(row[5]) for row in rows)
    lines += [""] + paragraph(f"Over all {len(rows)} buses the longest delay is {worst_delay:.1f} ps and the "
                              f"largest skew {worst_skew:.1f} ps, at {corner} in the {mode} mode.")
    return lines, faults, met


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hold-buffer and crossing-skew report of one level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--hold", required=True, help="figures file of the hold-buffer check")
    parser.add_argument("--crossing", required=True, help="figures file of the crossing-skew check")
    parser.add_argument("--mode", required=True, help="mode of the crossing session")
    parser.add_argument("--corner", required=True, help="corner of the crossing session")
    parser.add_argument("--delay-limit", type=float, required=True, help="datapath limit in ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="bit-to-bit limit in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A failed report leaves nothing behind
    out = pathlib.Path(arguments.out)
    out.unlink(missing_ok=True)
    try:
        hold, hold_faults, hold_met = hold_section(arguments.hold)
        crossing, crossing_faults, crossing_met = crossing_section(
            arguments.crossing, arguments.mode, arguments.corner, arguments.delay_limit, arguments.skew_limit)
    except Fault as error:
        print(f"report: FAIL {error}", file=sys.stderr)
        return 1

    heading = f"{arguments.design} hold buffers and crossing skew"
    lines = [f".. {out.name}  Written by scripts/handoff_report.py from {arguments.hold}",
             f"   and {arguments.crossing}", "", "#" * len(heading), heading, "#" * len(heading), ""]
    lines += hold + [""] + crossing
    lines += title("3 Verdicts of the checks", "=")
    faults = [f"hold buffers: {fault}" for fault in hold_faults]
    faults += [f"crossing skew: {fault}" for fault in crossing_faults]
    if faults:
        lines += paragraph("The checks reported the following faults.") + [f"* {fault}" for fault in faults]
    else:
        lines += paragraph("Both checks passed and reported no fault.")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")

    summary = "every figure met" if hold_met and crossing_met else "a figure missed its limit"
    print(f"report: {out}, {summary}, {len(faults)} faults from the checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
