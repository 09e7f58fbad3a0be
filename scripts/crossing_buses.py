#!/usr/bin/env python3
# ============================================================================
# crossing_buses.py  Bus list of the skew check from sign-off crossings
# ============================================================================

import argparse
import sys
import tomllib

# Held fields and the handshake bit that qualifies them, by the first field
# of each qualified crossing. The fields and that bit form one bus, since
# the fields must arrive with the bit that announces them.
HANDSHAKES = {
    "u_regs.request_wdata":         "u_regs.request_toggle",
    "u_regs.answer_rdata":          "u_regs.answer_toggle",
    "u_cfg_regs.hold_addr":         "u_cfg_regs.request_level",
    "u_cfg_regs.core_answer_rdata": "u_cfg_regs.answer_level",
}


def crossings_of(path, seen=()):
    """Crossings of a configuration, those of its included files first, as
    the sign-off command reads them; an include path counts from the
    repository's root, where make runs."""
    if path in seen:
        sys.exit(f"{path}: included again by itself")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    crossings = []
    for name in included:
        crossings.extend(crossings_of(name, seen + (path,)))
    crossings.extend(config.get("crossing", []))
    return crossings


def buses_of(path):
    """(name, [(pattern, kind)]) of each bus, and notes on crossings left out."""
    synchronized = []
    qualified = []
    notes = []
    for crossing in crossings_of(path):
        if "func" not in crossing.get("modes", ["func"]):
            continue
        scheme = crossing.get("scheme")
        if scheme == "synchroniser":
            synchronized.extend(crossing["from"])
        elif scheme == "qualified":
            # Stored words read below a synchronized pointer are written long
            # before they are read, so their bits have no skew to keep
            if "to" in crossing:
                notes.append(f"store {', '.join(crossing['from'])}: read under a pointer, no bus")
            else:
                qualified.append(crossing["from"])

    buses = {pattern: [(pattern, "synchronized")] for pattern in synchronized}
    for fields in qualified:
        handshake = HANDSHAKES.get(fields[0])
        if handshake is None:
            sys.exit(f"{path}: qualified crossing {fields[0]} has no handshake bit in {__file__}")
        if handshake not in buses:
            sys.exit(f"{path}: handshake bit {handshake} of {fields[0]} is no synchronized crossing")
        buses[handshake].extend((field, "field") for field in fields)
    return list(buses.items()), notes


def tcl_list(words):
    return "{" + " ".join(words) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True, help="sign-off configuration of the level")
    parser.add_argument("--partition", help="sign-off configuration of the partition, for a flat top")
    parser.add_argument("--out", required=True, help="Tcl file of the bus list")
    options = parser.parse_args()

    lines = [f"# Written by scripts/crossing_buses.py from {options.toml}"
             + (f" and {options.partition}" if options.partition else ""),
             "set crossing_buses {}"]
    levels = [(options.toml, "level")]
    if options.partition:
        levels.append((options.partition, "partition"))
    for path, scope in levels:
        buses, notes = buses_of(path)
        if not buses:
            sys.exit(f"{path}: no synchronized crossing")
        lines.extend(f"# {note}" for note in notes)
        for name, members in buses:
            words = [tcl_list([pattern, kind]) for pattern, kind in members]
            lines.append(f"lappend crossing_buses {tcl_list([name, scope, tcl_list(words)])}")
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
