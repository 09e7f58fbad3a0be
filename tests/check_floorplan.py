#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Holds a placed level to its floorplan and scan targets
# ============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Targets of the specification
UTILIZATION_TARGET = 53.0
UTILIZATION_BELOW  = 3.0
UTILIZATION_ABOVE  = 7.0
CHANNEL_LIMIT_UM   = 12.0
SCAN_CHAINS        = 8
ENABLE_FANOUT      = 16
LAYERS = {"host": ("M1", "M6", "M6"), "top": ("M1", "M7", "M9")}
ORDER  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings, read by the Tcl interpreter itself
# ----------------------------------------------------------------------------

def read_settings(level, path, results):
    script = f"""
        set ::env(FLOW_HOME) {{{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}}}
        set ::env(FLOW_RESULTS) {{{results}}}
        source {{{ROOT / 'flow' / 'settings.tcl'}}}
        source {{{path}}}
        foreach name [lsort [info vars]] {{
            if {{[string match tcl* $name] || $name in {{argv argv0 argc env auto_path errorInfo errorCode}}}} continue
            if {{[array exists $name]}} {{
                foreach key [lsort [array names $name]] {{ puts "${{name}}($key)\\t[set ${{name}}($key)]" }}
            }} else {{
                puts "$name\\t[set $name]"
            }}
        }}
    """
    run = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT)
    if run.returncode or run.stderr.strip():
        raise Fault(f"settings {path} do not read: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    for name in ("design", "pin_file", "max_layer", "min_layer", "core_margin_x", "core_margin_y",
                 "macro_halo", "pin_keepout", "pin_density", "scan_chains", "scan_exclude"):
        if name not in settings:
            raise Fault(f"settings {path} set no {name}")
    return settings


# ----------------------------------------------------------------------------
# LEF: sizes, classes, pin directions and pin shapes
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    text = pathlib.Path(path).read_text()
    for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
        if not size or not kind:
            raise Fault(f"{path}: macro {name} has no size or class")
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1\s", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            boxes = [tuple(map(float, box.groups())) for box in
                     re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "boxes": boxes,
            }
        masters[name] = {
            "width": float(size.group(1)), "height": float(size.group(2)),
            "class": kind.group(1), "subclass": kind.group(2) or "", "pins": pins,
        }


# ----------------------------------------------------------------------------
# DEF: die, components, pins, blockages and nets
# ----------------------------------------------------------------------------

SKIPPED = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "STYLES"}


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "routed_layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, found.groups())
        design["rows"].append([x / scale, y / scale, (x + count_x * step_x) / scale, y / scale])
    if len(design["rows"]) != len(re.findall(r"^ROW ", text, re.M)):
        raise Fault(f"{path}: row line not read")

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
        if not found:
            raise Fault(f"{path}: no {name} section")
        statements = [part.strip() for part in found.group(2).split(";")]
        return [statement for statement in statements if statement]

    for statement in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                         r"(?: \( (-?\d+) (-?\d+) \) (\w+))?", statement)
        if not found:
            raise Fault(f"{path}: component line not read: {statement[:80]}")
        name, master, status, x, y, orient = found.groups()
        if status == "UNPLACED":
            raise Fault(f"{path}: {name} is not placed")
        design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                      "orient": orient, "status": status}

    for statement in section("PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not found:
            raise Fault(f"{path}: pin line not read: {statement[:80]}")
        name = found.group(1)
        special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not special and (not layer or not place):
            raise Fault(f"{path}: pin {name} is not placed")
        design["pins"][name] = {
            "net": found.group(2), "special": bool(special),
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else "",
            "x": int(place.group(1)) / scale if place else 0.0,
            "y": int(place.group(2)) / scale if place else 0.0,
        }

    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for statement in section("BLOCKAGES"):
            found = re.match(r"- PLACEMENT(?: \+ (DENSITY|PARTIAL) ([\d.]+))?(?: \+ SOFT)?\s*"
                             r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if found:
                density = float(found.group(2)) if found.group(2) else 0.0
                box = [int(value) / scale for value in found.groups()[2:]]
                design["blockages"].append({"density": density, "box": box})
            elif not statement.startswith("- LAYER"):
                raise Fault(f"{path}: blockage line not read: {statement[:80]}")

    for statement in section("NETS"):
        found = re.match(r"- (\S+)((?:\s+\( \S+ \S+(?: \+ SYNTHESIZED)? \))*)", statement)
        if not found:
            raise Fault(f"{path}: net line not read: {statement[:80]}")
        terminals = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", found.group(2))
        design["nets"][found.group(1)] = terminals
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["routed_layers"].add(layer)
    return design


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(master, orient):
    # Side of the macro that holds its signal pins, after orientation
    xs = [box[0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for box in pin["boxes"]]
    if not xs:
        return None
    west = sum(1 for x in xs if x < master["width"] / 2)
    side = "west" if west > len(xs) / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_layers(level, settings, design, faults):
    low, high, supply = LAYERS[level]
    if settings["max_layer"] != high:
        faults.append(f"layers: settings route signals up to {settings['max_layer']}, not {high}")
    if ORDER.index(settings["min_layer"]) < ORDER.index(low):
        faults.append(f"layers: settings route signals from {settings['min_layer']}")
    if settings.get("min_clock_layer") and ORDER.index(settings["min_clock_layer"]) > ORDER.index(high):
        faults.append("layers: clock layers above the signal layers")
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if ORDER.index(pin["layer"]) > ORDER.index(high):
            faults.append(f"layers: pin {name} on {pin['layer']}")
    for layer in design["routed_layers"]:
        if layer in ORDER and ORDER.index(layer) > ORDER.index(high):
            faults.append(f"layers: signal wires on {layer}")
    return f"signals {settings['min_layer']} to {settings['max_layer']}, supply pins to {supply}"


def check_utilization(level, settings, design, masters, faults):
    x0, y0, x1, y1 = design["die"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core
    if level == "host":
        if not UTILIZATION_TARGET - UTILIZATION_BELOW <= utilization <= UTILIZATION_TARGET + UTILIZATION_ABOVE:
            faults.append(f"utilization: {utilization:.1f}% against {UTILIZATION_TARGET:.0f}%")
    elif utilization > 100.0:
        faults.append(f"utilization: {utilization:.1f}%")
    return f"{utilization:.1f}% of {core:.0f} um2 (cells {cells:.0f}, macros {macros:.0f})"


def check_macros(level, settings, design, masters, faults, legal):
    halo = float(settings["macro_halo"])
    keepout = float(settings["pin_keepout"])
    density = float(settings["pin_density"])
    keepout_masters = settings.get("keepout_masters", "").split()
    blocks = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            blocks.append((name, component, master, box_of(component, master)))
    if not blocks:
        faults.append("macros: none placed")
    for name, component, master, box in blocks:
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"macros: {name} is not fixed")
        if component["orient"] not in ("N", "FN"):
            faults.append(f"macros: {name} in {component['orient']}, not N or FN")
    block_names = {name for name, _, _, _ in blocks}

    # Rows and, once legalized, cells stay out of each macro's halo
    grown = [(name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]) for name, _, _, box in blocks]
    height = 0.27
    for row in design["rows"]:
        row_box = [row[0], row[1], row[2], row[1] + height]
        for name, around in grown:
            if overlaps(row_box, around):
                faults.append(f"keep-outs: a row at y {row[1]:.2f} enters the halo of {name}")
    if legal:
        for cell_name, component in design["components"].items():
            master = masters[component["master"]]
            if master["class"] == "BLOCK":
                continue
            cell_box = box_of(component, master)
            for name, around in grown:
                if overlaps(cell_box, around):
                    faults.append(f"keep-outs: {cell_name} lies within {halo} um of {name}")
                    break
    # Pin edges and the logic they face
    for name, component, master, box in blocks:
        if master["subclass"] == "" and component["master"] == settings.get("partition_master"):
            if component["orient"] != "N":
                faults.append(f"macros: partition {name} in {component['orient']}")
            continue
        side = pin_edge(master, component["orient"])
        if side is None:
            continue
        # The strip in front of the pin edge is open core, and most of the
        # cells level with it on the macro's own nets lie on that side
        front = [box[2], box[1], box[2] + keepout, box[3]] if side == "east" else \
                [box[0] - keepout, box[1], box[0], box[3]]
        x0, y0, x1, y1 = design["die"]
        if front[0] < x0 + float(settings["core_margin_x"]) - 1e-6 or front[2] > x1 - float(settings["core_margin_x"]) + 1e-6:
            faults.append(f"macros: {name} has its pins {side}, against the core edge")
        for other, _, _, other_box in blocks:
            if other != name and overlaps(front, other_box):
                faults.append(f"macros: {name} has its pins {side}, against {other}")
        beside = {"pin": 0, "back": 0}
        for net in design["nets"].values():
            macros_on_net = {instance for instance, _ in net if instance in block_names}
            if macros_on_net != {name}:
                continue
            for instance, _ in net:
                cell = design["components"].get(instance)
                if not cell or instance == name or masters[cell["master"]]["class"] == "BLOCK":
                    continue
                if not box[1] <= cell["y"] <= box[3]:
                    continue
                east = cell["x"] > (box[0] + box[2]) / 2
                beside["pin" if east == (side == "east") else "back"] += 1
        if beside["back"] > beside["pin"]:
            faults.append(f"macros: {name} has its pins {side}, but {beside['back']} of its "
                          f"{beside['pin'] + beside['back']} cells beside it lie behind it")
        # A two-clock macro has its write-side logic on one side of its row
        # and its read-side logic on the other
        if "wclk" in master["pins"] and "rclk" in master["pins"]:
            sides = {"write": [], "read": []}
            for net in design["nets"].values():
                for instance, pin in net:
                    if instance != name:
                        continue
                    port = "write" if pin.startswith(("wdata", "waddr", "wen")) else \
                           "read" if pin.startswith(("rdata", "raddr", "ren")) else None
                    if port:
                        sides[port] += [design["components"][other]["y"] for other, _ in net
                                        if other != name and other in design["components"]
                                        and masters[design["components"][other]["master"]]["class"] != "BLOCK"]
            # Their mean heights lie a quarter of a macro apart or more, and
            # not both beyond the same edge of the row
            if sides["write"] and sides["read"]:
                write_y = sum(sides["write"]) / len(sides["write"])
                read_y = sum(sides["read"]) / len(sides["read"])
                apart = abs(write_y - read_y) >= (box[3] - box[1]) / 4
                below = write_y < box[1] and read_y < box[1]
                above = write_y > box[3] and read_y > box[3]
                if not apart or below or above:
                    faults.append(f"macros: {name} has its write logic at y {write_y:.1f} and its "
                                  f"read logic at y {read_y:.1f}, not on two sides of its row")
        if keepout_masters and component["master"] not in keepout_masters:
            continue
        edge = box[0] if side == "west" else box[2]
        found = [blockage for blockage in design["blockages"]
                 if blockage["box"][1] <= box[1] + 1e-6 and blockage["box"][3] >= box[3] - 1e-6
                 and 0 < blockage["density"] <= density
                 and abs((blockage["box"][2] if side == "west" else blockage["box"][0]) - edge) < halo + 0.5
                 and blockage["box"][2] - blockage["box"][0] >= keepout - 1e-6]
        if not found:
            faults.append(f"keep-outs: no pin-edge keep-out of {keepout} um at {density}% beside {name}")
    return f"{len(blocks)} macros"


def check_channels(level, settings, design, masters, faults):
    if level != "top":
        return "no partitions"
    partitions = sorted((box_of(component, masters[component["master"]]), name)
                        for name, component in design["components"].items()
                        if component["master"] == settings["partition_master"])
    if len(partitions) != 4:
        faults.append(f"channels: {len(partitions)} partitions")
        return ""
    margin_y = float(settings["core_margin_y"])
    widths = []
    for (box, name), (next_box, next_name) in zip(partitions, partitions[1:]):
        channel = next_box[0] - box[2]
        widths.append(channel)
        if not 0 < channel <= CHANNEL_LIMIT_UM:
            faults.append(f"channels: {channel:.2f} um between {name} and {next_name}")
    for box, name in partitions:
        if abs(box[1] - margin_y) > 1e-3:
            faults.append(f"channels: {name} is not on the south edge")
    if [name for _, name in partitions] != [f"u_host{index}" for index in range(4)]:
        faults.append("channels: partitions are not host 0 to 3 from the west")
    return "channels " + ", ".join(f"{width:.2f}" for width in widths) + " um"


def read_pin_order(path):
    fields = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "field":
            if len(words) != 3 or words[2] not in ("south", "north", "west", "east"):
                raise Fault(f"{path}:{number}: bad field line")
            fields.append({"name": words[1], "edge": words[2], "pins": []})
        elif len(words) == 1 and fields:
            fields[-1]["pins"].append(words[0])
        else:
            raise Fault(f"{path}:{number}: line not read")
    return fields


def check_pins(level, settings, design, masters, faults):
    fields = read_pin_order(ROOT / settings["pin_file"])
    x0, y0, x1, y1 = design["die"]
    listed = set()
    aligned = settings.get("pin_align_fields", "").split()
    for field in fields:
        edge = field["edge"]
        along = []
        spots = {}
        for pin in field["pins"]:
            listed.add(pin)
            placed = design["pins"].get(pin)
            if placed is None:
                faults.append(f"pins: {pin} of the pin order is not in the layout")
                continue
            on_edge = {"south": abs(placed["y"] - y0) < 0.5, "north": abs(placed["y"] - y1) < 0.5,
                       "west": abs(placed["x"] - x0) < 0.5, "east": abs(placed["x"] - x1) < 0.5}[edge]
            if not on_edge:
                faults.append(f"pins: {pin} is not on the {edge} edge")
            if placed["layer"] != settings.get(f"pin_layer({edge})"):
                faults.append(f"pins: {pin} on {placed['layer']}")
            along.append(placed["x"] if edge in ("south", "north") else placed["y"])
            spots[pin] = along[-1]
        if any(b <= a for a, b in zip(along, along[1:])):
            faults.append(f"pins: field {field['name']} is out of order")
        if field["name"] in aligned:
            check_aligned(field, design, masters, faults)
            continue
        span = settings.get(f"pin_field({field['name']})")
        if not span:
            faults.append(f"pins: field {field['name']} has no span in the settings")
            continue
        low, high = map(float, span.split())
        if along and (min(along) < low - 0.1 or max(along) > high + 0.1):
            faults.append(f"pins: field {field['name']} leaves its span")
        for clock in ("host_clk", "core_clk", "mgmt_clk"):
            if clock in spots:
                spot = spots[clock]
                if abs(spot - (low + high) / 2) > 0.02 * (high - low):
                    faults.append(f"pins: {clock} at {spot:.2f}, not in the middle of field {field['name']}")
    if level == "top":
        core_clock = design["pins"].get("core_clk")
        if core_clock and abs(core_clock["x"] - (x0 + x1) / 2) > 0.02 * (x1 - x0):
            faults.append("pins: core_clk is not at the middle of the north edge")
    for name, pin in design["pins"].items():
        if not pin["special"] and name not in listed:
            faults.append(f"pins: {name} is not in the pin order")
    return f"{len(listed)} pins in {len(fields)} fields"


def check_aligned(field, design, masters, faults):
    # Each pin of an aligned field lies under the partition pin on its net
    for pin in field["pins"]:
        placed = design["pins"].get(pin)
        if placed is None:
            continue
        terminals = design["nets"].get(placed["net"], [])
        targets = [(instance, name) for instance, name in terminals if instance != "PIN"
                   and instance in design["components"]
                   and masters[design["components"][instance]["master"]]["class"] == "BLOCK"]
        if not targets:
            faults.append(f"pins: {pin} reaches no partition pin")
            continue
        instance, name = targets[0]
        component = design["components"][instance]
        boxes = masters[component["master"]]["pins"].get(name, {}).get("boxes", [])
        if not boxes:
            faults.append(f"pins: {instance}/{name} has no shape")
            continue
        spot = component["x"] + (boxes[0][0] + boxes[0][2]) / 2
        if abs(spot - placed["x"]) > 0.002:
            faults.append(f"pins: {pin} at {placed['x']:.3f} is not under {instance}/{name} at {spot:.3f}")


def check_chains(level, settings, design, masters, faults):
    components = design["components"]
    drivers = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                # An input port drives its net, an output port loads it
                port_input = design["pins"][pin]["direction"] == "INPUT"
                (drivers if port_input else loads).setdefault(net, []).append(("PIN", pin))
                continue
            master = masters[components[instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def clock_source(instance):
        master_name = components[instance]["master"]
        rising = not master_name.startswith(("SDFL", "DFFL"))
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = drivers.get(net, [])
            if not source:
                return None
            driver, pin = source[0]
            if driver == "PIN":
                return (pin, "rise" if rising else "fall")
            master_name = components[driver]["master"]
            if master_name.startswith("ICG"):
                net = net_of.get((driver, "CLK"))
            elif re.match(r"(BUF|HB)", master_name):
                net = net_of.get((driver, "A"))
            elif re.match(r"(INV|CKINV)", master_name):
                rising = not rising
                net = net_of.get((driver, "A"))
            else:
                return None
        return None

    excluded = settings["scan_exclude"].split()
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    chained = set()
    lengths = []
    ends = []
    chains = int(settings["scan_chains"])
    if chains != SCAN_CHAINS:
        faults.append(f"chains: settings give {chains} chains, not {SCAN_CHAINS}")
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        previous = None
        for _ in range(len(components) + 2):
            if net is None:
                faults.append(f"chains: chain {chain} is open after {len(members)} flops")
                break
            sinks = []
            pending = [net]
            for _ in range(64):
                if not pending:
                    break
                current = pending.pop()
                for instance, pin in loads.get(current, []):
                    if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components[instance]["master"]):
                        pending.append(net_of.get((instance, "Y")))
                    else:
                        sinks.append((instance, pin))
            if ("PIN", f"scan_out[{chain}]") in sinks:
                break
            step = [(instance, pin) for instance, pin in sinks
                    if (pin == "SI" and instance in scan_flops)
                    or (pin == "D" and components.get(instance, {}).get("master", "").startswith("DLL"))]
            if len(step) != 1:
                faults.append(f"chains: chain {chain} forks or ends after {len(members)} flops")
                break
            instance, pin = step[0]
            if pin == "SI":
                source = clock_source(instance)
                if source is None:
                    faults.append(f"chains: clock of {instance} not traced")
                if previous and previous[1] != source and previous[2] != "latch":
                    faults.append(f"chains: chain {chain} passes from {previous[1]} to {source} without a latch")
                if any(re.fullmatch(pattern.replace("*", ".*"), instance) for pattern in excluded):
                    faults.append(f"chains: excluded flop {instance} is in chain {chain}")
                members.append(instance)
                chained.add(instance)
                previous = (instance, source, "flop")
                net = net_of.get((instance, "QN"))
            else:
                previous = (instance, previous[1] if previous else None, "latch")
                net = net_of.get((instance, "Q"))
        lengths.append(len(members))
        if members:
            ends.append(members[-1])
    # No chain ends on a flop that takes its D straight from a flop of
    # another domain, as a synchronizer's first stage does
    def launching_flop(instance):
        net = net_of.get((instance, "D"))
        for _ in range(16):
            source = drivers.get(net, [])
            if not source or source[0][0] == "PIN":
                return None
            driver, _ = source[0]
            master_name = components[driver]["master"]
            if re.match(r"(BUF|HB|INV)", master_name):
                net = net_of.get((driver, "A"))
            elif re.match(r"(SDF|DFF|DHL|DLL)", master_name):
                return driver
            else:
                return None
        return None

    for chain, instance in enumerate(ends):
        source = launching_flop(instance)
        if source and clock_source(source) != clock_source(instance):
            faults.append(f"chains: chain {chain} ends on {instance}, which takes its D from "
                          f"{source} of another domain")
    # The excluded first stages exist and stay plain flip-flops
    kept = [name for name in components
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded)]
    if not kept:
        faults.append(f"chains: the exclusions {' '.join(excluded)} match no flop")
    for name in kept:
        if name in scan_flops:
            faults.append(f"chains: excluded flop {name} was made a scan flop")
    missing = scan_flops - chained
    if missing:
        faults.append(f"chains: {len(missing)} scan flops in no chain, {sorted(missing)[0]} first")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains: lengths {min(lengths)} to {max(lengths)}")
    # At the top, the partitions' chains pass straight through
    if level == "top":
        for host in range(4):
            for bit in range(SCAN_CHAINS):
                for port, pin in ((f"scan_in[{8 * host + 8 + bit}]", f"scan_in[{bit}]"),
                                  (f"scan_out[{8 * host + 8 + bit}]", f"scan_out[{bit}]")):
                    net = design["pins"].get(port, {}).get("net")
                    if (f"u_host{host}", pin) not in design["nets"].get(net, []):
                        faults.append(f"chains: {port} is not wired to u_host{host}/{pin}")
    # Scan enable tree
    enable = design["pins"].get("scan_en", {}).get("net")
    fanout = len(loads.get(enable, []))
    if fanout > ENABLE_FANOUT:
        faults.append(f"chains: scan_en drives {fanout} pins directly")
    reached = set()
    pending = [enable]
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            if pin == "SE":
                reached.add(instance)
            elif re.match(r"BUF", components[instance]["master"]) and pin == "A":
                pending.append(net_of.get((instance, "Y")))
    if scan_flops - reached:
        faults.append(f"chains: {len(scan_flops - reached)} scan enables not reached through buffers")
    return (f"{chains} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
            f"{len(kept)} first stages kept out")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("host", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--results")
    parser.add_argument("--legal", action="store_true", help="the cells are legalized")
    arguments = parser.parse_args()

    design_name = {"host": "mhfe_host", "top": "mhfe_top"}[arguments.level]
    settings_path = pathlib.Path(arguments.settings or ROOT / "flow" / arguments.level / "settings.tcl")
    results = pathlib.Path(arguments.results or ROOT / "build" / "pnr" / design_name)
    faults = []
    try:
        for path in (settings_path, pathlib.Path(arguments.def_path)):
            if not path.is_file():
                raise Fault(f"missing input {path}")
        settings = read_settings(arguments.level, settings_path, results.resolve())
        masters = {}
        lefs = settings["cell_lefs"].split() + settings["macro_lefs"].split()
        for lef in lefs:
            if not pathlib.Path(lef).is_file():
                raise Fault(f"missing input {lef}")
            read_lef(lef, masters)
        design = read_def(arguments.def_path)
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise Fault(f"{name} is of {component['master']}, which no LEF holds")
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                if instance == "PIN" and pin not in design["pins"]:
                    raise Fault(f"net {net} names port {pin}, which the layout lacks")
        lines = [
            ("layers", check_layers(arguments.level, settings, design, faults)),
            ("utilization", check_utilization(arguments.level, settings, design, masters, faults)),
            ("macros", check_macros(arguments.level, settings, design, masters, faults, arguments.legal)),
            ("channels", check_channels(arguments.level, settings, design, masters, faults)),
            ("pins", check_pins(arguments.level, settings, design, masters, faults)),
            ("chains", check_chains(arguments.level, settings, design, masters, faults)),
        ]
    except Fault as error:
        print(f"FLOORPLAN FAIL: {error}")
        return 1
    except Exception as error:
        # A check that cannot finish is a failed check
        print(f"FLOORPLAN FAIL: the check stopped on {type(error).__name__}: {error}")
        return 1
    for name, summary in lines:
        print(f"{name:12s} {summary}")
    # Each kind of fault shows its first ten
    shown = {}
    for fault in faults:
        kind = fault.split(":")[0]
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 10:
            print(f"fault: {fault}")
    for kind, count in shown.items():
        if count > 10:
            print(f"fault: {kind}: {count - 10} more")
    print(f"FLOORPLAN {'FAIL' if faults else 'PASS'}: {design_name}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
