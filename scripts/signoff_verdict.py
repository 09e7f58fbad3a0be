#!/usr/bin/env python3
# ============================================================================
# signoff_verdict.py  Reads a sign-off report's verdict
# ============================================================================
"""Exit 0 on SIGNOFF PASS, 3 on SIGNOFF OPEN whose every open item stands on
a pending row that starts with 'tool:', and 1 on anything else."""

import argparse
import json
import sys

OPEN_ON_TOOL_ROWS = 3


def items_left(report):
    for check, result in report["checks"].items():
        if result["status"] in ("pass", "n/a"):
            continue
        failing = [item for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if not failing:
            yield check, result["status"], None
        for item in failing:
            yield check, item.get("status"), item.get("pending")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        left = list(items_left(report))
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"verdict: FAIL {args.report} not read: {error}")
        return 1

    name = report.get("name", args.report)
    if verdict == "PASS":
        print(f"verdict: {name} SIGNOFF PASS")
        return 0
    if verdict != "OPEN":
        print(f"verdict: FAIL {name} SIGNOFF {verdict}")
        return 1

    others = [(check, status, pending) for check, status, pending in left
              if not (pending or "").startswith("tool:")]
    if others:
        for check, status, pending in others:
            print(f"verdict: FAIL {name} {check} is {status}" + (f" on the project's row: {pending}" if pending else ""))
        return 1
    checks = sorted({check for check, _, _ in left})
    print(f"verdict: {name} SIGNOFF OPEN, not signed off, only on the command's own items ({', '.join(checks)})")
    return OPEN_ON_TOOL_ROWS


if __name__ == "__main__":
    sys.exit(main())
