#!/usr/bin/env python3
# ============================================================================
# measure_summary.py  Joins a check's session results into one report
# ============================================================================

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) +(-?\d+(?:\.\d+)?)$")
FAULT  = re.compile(r"^FAIL \S.*$")


def last_error(log):
    """The session's last error line, or where to look."""
    try:
        with open(log, errors="replace") as source:
            errors = [line.strip() for line in source if line.startswith("Error")]
    except FileNotFoundError:
        return f"no log {log}"
    return errors[-1][:200] if errors else f"stopped without an error line, see {log}"


def read_part(path, figures, faults):
    """Adds the figures and faults of one session's result file."""
    try:
        with open(path) as part:
            lines = part.read().splitlines()
    except FileNotFoundError:
        log = re.sub(r"\.txt$", ".log", path)
        faults.append(f"FAIL no result from {path}: {last_error(log)}")
        return
    if not lines:
        faults.append(f"FAIL {path} is empty")
    for number, line in enumerate(lines, 1):
        match = FIGURE.match(line)
        if match:
            name = match.group(1)
            if name in figures:
                faults.append(f"FAIL figure {name} given twice, again at {path}:{number}")
            figures[name] = match.group(2)
        elif FAULT.match(line):
            faults.append(line)
        else:
            faults.append(f"FAIL line not read at {path}:{number}: {line[:80]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="report of the check")
    parser.add_argument("parts", nargs="+", help="result file of each session")
    options = parser.parse_args()

    figures = {}
    faults = []
    for path in options.parts:
        read_part(path, figures, faults)

    width = max(len(name) for name in figures) if figures else 0
    lines = [f"FIGURE {name:<{width}} {value}" for name, value in figures.items()]
    lines.extend(faults if faults else ["PASS"])
    with open(options.out, "w") as report:
        report.write("\n".join(lines) + "\n")

    verdict = f"{len(faults)} failures" if faults else "PASS"
    print(f"{options.out}: {len(figures)} figures, {verdict}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
