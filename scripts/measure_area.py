#!/usr/bin/env python3
# ============================================================================
# measure_area.py  Hold-buffer, SLVT and outline figures of a layout
# ============================================================================

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Targets of the specification
HOLD_LIMIT_PCT        = {"host": 8.0, "top": 10.0}
SLVT_LIMIT_PCT        = 35.0
UTILIZATION_TARGET    = 53.0
UTILIZATION_ABOVE     = 5.0
CHANNEL_LIMIT_UM      = 12.0
ASPECT_TARGET         = 2.5
ASPECT_TOLERANCE      = 0.25

DESIGNS = {"host": "mhfe_host", "top": "mhfe_top"}
CHECKS  = {"host": ("hold_buffers", "slvt", "utilization"), "top": ("hold_buffers", "slvt", "channels")}
STAGES  = ("1_floorplan", "2_macros", "3_pins", "4_taps", "5_pdn", "6_scan", "7_global", "8_stitch",
           "9_placed", "10_cts", "11_groute", "12_shift", "13_route", "14_eco", "15_eco_shift", "final")

# Repair names each hold buffer hold<N> and reports each pass's count
HOLD_NAME   = re.compile(r"(?:^|/)hold\d+$")
HOLD_LOGGED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
DELAY_CELL  = re.compile(r"^(BUF|HB)")
FLAVOUR     = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings, read by the Tcl interpreter itself
# ----------------------------------------------------------------------------

def read_settings(level, results):
    script = f"""
        set ::env(FLOW_HOME) {{{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}}}
        set ::env(FLOW_RESULTS) {{{results}}}
        source {{{ROOT / 'flow' / 'settings.tcl'}}}
        source {{{ROOT / 'flow' / level / 'settings.tcl'}}}
        foreach name {{design tech_lef cell_lefs macro_lefs partition_master}} {{
            if {{[info exists $name]}} {{ puts "$name\\t[set $name]" }}
        }}
    """
    run = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT)
    if run.returncode or run.stderr.strip():
        raise Fault(f"flow settings of {level} do not read: {run.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)
    for name in ("design", "tech_lef", "cell_lefs", "macro_lefs"):
        if name not in settings:
            raise Fault(f"flow settings of {level} set no {name}")
    if level == "top" and "partition_master" not in settings:
        raise Fault("flow settings of top set no partition_master")
    return settings


# ----------------------------------------------------------------------------
# LEF: sites and macro sizes and classes
# ----------------------------------------------------------------------------

def read_lef(path, masters, sites):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(f"LEF {path} does not read: {error.strerror}")
    block = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if block is None:
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                block = {"kind": words[0], "name": words[1], "size": None, "class": None, "line": number}
            elif words[0] == "PROPERTYDEFINITIONS":
                block = {"kind": "PROPERTYDEFINITIONS", "name": "PROPERTYDEFINITIONS"}
            continue
        if words == ["END", block["name"]]:
            if block["kind"] != "PROPERTYDEFINITIONS" and block["size"] is None:
                raise Fault(f"{path}:{block['line']}: {block['name']} has no size")
            if block["kind"] == "SITE":
                sites[block["name"]] = block["size"]
            elif block["kind"] == "MACRO":
                if block["class"] is None:
                    raise Fault(f"{path}:{block['line']}: macro {block['name']} has no class")
                width, height = block["size"]
                masters[block["name"]] = {"area": width * height, "width": width, "height": height,
                                          "class": block["class"][0], "subclass": block["class"][1]}
            block = None
        elif block["kind"] != "PROPERTYDEFINITIONS" and words[0] == "SIZE" and block["size"] is None:
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise Fault(f"{path}:{number}: size line not read")
            block["size"] = (float(words[1]), float(words[3]))
        elif block["kind"] != "PROPERTYDEFINITIONS" and words[0] == "CLASS" and block["class"] is None:
            if words[-1] != ";" or len(words) not in (3, 4):
                raise Fault(f"{path}:{number}: class line not read")
            block["class"] = (words[1], words[2] if len(words) == 4 else "")
    if block is not None:
        raise Fault(f"{path}: {block['name']} has no END")


def kind_of(master):
    # Fill, decap, taps and end caps are physical, and every other core
    # cell counts as a standard cell, ties included
    if master["class"] == "BLOCK":
        return "macro"
    if master["class"] == "ENDCAP" or (master["class"] == "CORE" and master["subclass"] in ("SPACER", "WELLTAP")):
        return "physical"
    if master["class"] == "CORE":
        return "standard"
    return None


# ----------------------------------------------------------------------------
# DEF: units, die, rows and components
# ----------------------------------------------------------------------------

def read_component(statement):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise Fault(f"component line not read: {statement[:100]}")
    component = {"name": tokens[1], "master": tokens[2], "status": "", "x": 0, "y": 0, "orient": "",
                 "source": ""}
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise Fault(f"component line not read: {statement[:100]}")
        keyword = tokens[position + 1]
        rest = tokens[position + 2:]
        if keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and rest:
            if keyword == "SOURCE":
                component["source"] = rest[0]
            used = 1
        elif keyword in ("PLACED", "FIXED", "COVER", "FIRM") and len(rest) >= 5 and rest[0] == "(" \
                and rest[3] == ")" and re.fullmatch(r"-?\d+", rest[1]) and re.fullmatch(r"-?\d+", rest[2]):
            component.update(status=keyword, x=int(rest[1]), y=int(rest[2]), orient=rest[4])
            used = 5
        elif keyword == "UNPLACED":
            component["status"] = keyword
            used = 0
        elif keyword == "HALO" and len(rest) >= 4:
            used = 5 if rest[0] == "SOFT" else 4
        elif keyword == "ROUTEHALO" and len(rest) >= 3:
            used = 3
        elif keyword == "PROPERTY":
            used = next((index for index, token in enumerate(rest) if token == "+"), len(rest))
            if used < 2 or used % 2:
                raise Fault(f"component line not read: {statement[:100]}")
        else:
            raise Fault(f"component line not read: {statement[:100]}")
        position += 2 + used
    if position != len(tokens) or not component["status"]:
        raise Fault(f"component line not read: {statement[:100]}")
    return component


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Fault(f"DEF {path} does not read: {error.strerror}")
    # Everything read here comes before the wires
    end = re.search(r"^\s*END COMPONENTS\s*$", text, re.M)
    if end:
        text = text[:end.end()]
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", text)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        raise Fault(f"{path}: no design name, units or die area")
    layout = {"design": design.group(1), "scale": float(units.group(1)),
              "die": [int(value) for value in die.groups()], "rows": [], "components": []}

    row_lines = re.findall(r"^\s*ROW .*$", text, re.M)
    for line in row_lines:
        found = re.fullmatch(r"\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)"
                             r"(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;\s*", line)
        if not found:
            raise Fault(f"{path}: row line not read: {line.strip()[:100]}")
        _, site, x, y, _, count_x, count_y, step_x, step_y = found.groups()
        layout["rows"].append({"site": site, "x": int(x), "y": int(y),
                               "count_x": int(count_x or 1), "count_y": int(count_y or 1),
                               "step_x": int(step_x or 0), "step_y": int(step_y or 0)})

    section = re.search(r"^\s*COMPONENTS (\d+) ;\s*\n(.*?)^\s*END COMPONENTS\s*$", text, re.M | re.S)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        try:
            layout["components"].append(read_component(statement))
        except Fault as error:
            raise Fault(f"{path}: {error}")
    if len(layout["components"]) != int(section.group(1)):
        raise Fault(f"{path}: COMPONENTS {section.group(1)} declared, {len(layout['components'])} read")
    return layout


def core_box(layout, sites):
    # OpenROAD takes the core as the box around the rows
    boxes = []
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise Fault(f"row site {row['site']} is in no LEF")
        width, height = (round(value * layout["scale"]) for value in sites[row["site"]])
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
    if not boxes:
        raise Fault("the layout has no rows")
    return [min(box[0] for box in boxes) / layout["scale"], min(box[1] for box in boxes) / layout["scale"],
            max(box[2] for box in boxes) / layout["scale"], max(box[3] for box in boxes) / layout["scale"]]


# ----------------------------------------------------------------------------
# Stage logs beside the layout
# ----------------------------------------------------------------------------

def stage_logs(def_path):
    # Every stage up to the one that wrote the DEF
    stage = pathlib.Path(def_path).stem
    if stage not in STAGES:
        raise Fault(f"{def_path} is not a stage of the layout flow; name its logs with --log")
    last = STAGES.index(stage)
    logs = [pathlib.Path(def_path).with_name(f"{name}.log") for name in STAGES[:last + 1]]
    logs = [log for log in logs if log.is_file()]
    if not logs:
        raise Fault(f"no stage log beside {def_path}")
    return logs


def logged_hold_buffers(logs):
    counts = {}
    for log in logs:
        try:
            text = pathlib.Path(log).read_text(errors="replace")
        except OSError as error:
            raise Fault(f"log {log} does not read: {error.strerror}")
        counts[pathlib.Path(log).stem] = sum(int(count) for count in HOLD_LOGGED.findall(text))
    return counts


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def cell_sums(layout, masters):
    sums = collections.Counter()
    for component in layout["components"]:
        master = masters[component["master"]]
        kind = kind_of(master)
        sums[f"{kind}_cells"] += 1
        sums[f"{kind}_area"] += master["area"]
        if kind == "physical" and master["subclass"] == "WELLTAP":
            sums["tap_cells"] += 1
            sums["tap_area"] += master["area"]
    return sums


def check_hold(level, layout, masters, logs):
    figures, faults = [], []
    sums = cell_sums(layout, masters)
    buffers = [component for component in layout["components"] if HOLD_NAME.search(component["name"])]
    area = sum(masters[buffer["master"]]["area"] for buffer in buffers)
    share = 100.0 * area / sums["standard_area"] if sums["standard_area"] else 0.0
    with_taps = 100.0 * area / (sums["standard_area"] + sums["tap_area"]) if sums["standard_area"] else 0.0
    by_master = collections.Counter(buffer["master"] for buffer in buffers)
    logged = logged_hold_buffers(logs)
    logged_total = sum(logged.values())
    limit = HOLD_LIMIT_PCT[level]

    figures += [("hold_buffers", len(buffers)), ("hold_area_um2", f"{area:.3f}"),
                ("standard_cells", sums["standard_cells"]),
                ("standard_area_um2", f"{sums['standard_area']:.3f}"),
                ("tap_area_um2", f"{sums['tap_area']:.3f}"),
                ("hold_share_pct", f"{share:.2f}"), ("hold_share_with_taps_pct", f"{with_taps:.2f}"),
                ("hold_limit_pct", f"{limit:.1f}"),
                ("hold_buffers_logged", logged_total)]
    figures += [(f"hold_logged_{stage}", count) for stage, count in logged.items() if count]
    figures += [(f"hold_master_{master}", count) for master, count in sorted(by_master.items())]

    if not sums["standard_cells"]:
        faults.append("the layout has no standard cells")
    if share > limit:
        faults.append(f"hold buffers take {share:.2f}% of standard-cell area, over the specification's {limit:.0f}%")
    others = sorted(master for master in by_master if not DELAY_CELL.match(master))
    if others:
        faults.append(f"instances named as hold buffers of {', '.join(others)}, which are no buffer or delay cell")
    # Later repair may remove a hold buffer, never add one unlogged
    if not buffers and logged_total:
        faults.append(f"the stage logs report {logged_total} hold buffers inserted, the layout holds none named hold*")
    elif len(buffers) > logged_total:
        faults.append(f"the layout holds {len(buffers)} hold buffers, the stage logs report {logged_total} inserted")
    return figures, faults


def check_slvt(layout, masters):
    figures, faults = [], []
    counts, areas = collections.Counter(), collections.Counter()
    for component in layout["components"]:
        master = masters[component["master"]]
        if kind_of(master) != "standard":
            continue
        found = FLAVOUR.search(component["master"])
        flavour = found.group(1) if found else "other"
        counts[flavour] += 1
        areas[flavour] += master["area"]
    total, total_area = sum(counts.values()), sum(areas.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    area_share = 100.0 * areas["SL"] / total_area if total_area else 0.0
    figures += [("standard_cells", total), ("slvt_cells", counts["SL"]), ("lvt_cells", counts["L"]),
                ("rvt_cells", counts["R"]), ("other_cells", counts["other"] + counts["SRAM"]),
                ("slvt_share_pct", f"{share:.2f}"), ("slvt_area_um2", f"{areas['SL']:.3f}"),
                ("standard_area_um2", f"{total_area:.3f}"), ("slvt_area_share_pct", f"{area_share:.2f}"),
                ("slvt_limit_pct", f"{SLVT_LIMIT_PCT:.1f}")]
    if not total:
        faults.append("the layout has no standard cells")
    if counts["other"]:
        faults.append(f"{counts['other']} standard cells of no threshold flavour")
    if share > SLVT_LIMIT_PCT:
        faults.append(f"SLVT cells are {share:.2f}% of standard cells, over the specification's {SLVT_LIMIT_PCT:.0f}%")
    return figures, faults


def utilization(layout, masters, sites):
    core = core_box(layout, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sums = cell_sums(layout, masters)
    # Fill and decap leave the utilization as placed
    used = sums["standard_area"] + sums["tap_area"] + sums["macro_area"]
    unplaced = sum(1 for component in layout["components"] if component["status"] == "UNPLACED")
    figures = [("core_area_um2", f"{core_area:.3f}"), ("standard_area_um2", f"{sums['standard_area']:.3f}"),
               ("tap_area_um2", f"{sums['tap_area']:.3f}"), ("macro_area_um2", f"{sums['macro_area']:.3f}"),
               ("utilization_pct", f"{100.0 * used / core_area:.2f}"), ("unplaced_cells", unplaced)]
    return 100.0 * used / core_area, core, figures, unplaced


def check_utilization(layout, masters, sites):
    faults = []
    value, _, figures, unplaced = utilization(layout, masters, sites)
    limit = UTILIZATION_TARGET + UTILIZATION_ABOVE
    figures += [("utilization_target_pct", f"{UTILIZATION_TARGET:.1f}"), ("utilization_limit_pct", f"{limit:.1f}")]
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")
    if value > limit:
        faults.append(f"utilization {value:.2f}% is more than {UTILIZATION_ABOVE:.0f} points over "
                      f"the specification's {UTILIZATION_TARGET:.0f}%")
    return figures, faults


def check_channels(layout, masters, sites, partition_master):
    faults = []
    _, core, figures, unplaced = utilization(layout, masters, sites)
    scale = layout["scale"]
    die = [edge / scale for edge in layout["die"]]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    figures += [("die_width_um", f"{die[2] - die[0]:.3f}"), ("die_height_um", f"{die[3] - die[1]:.3f}"),
                ("aspect_ratio", f"{aspect:.3f}")]
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")
    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        faults.append(f"aspect ratio {aspect:.2f} to 1, not about the specification's {ASPECT_TARGET} to 1")

    master = masters[partition_master]
    partitions = []
    for component in layout["components"]:
        if component["master"] != partition_master:
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / scale, component["y"] / scale
        partitions.append((x, y, x + width, y + height, component["name"], component["status"]))
    partitions.sort()
    figures.append(("partitions", len(partitions)))
    if len(partitions) != 4:
        faults.append(f"{len(partitions)} partitions of {partition_master}, not 4")

    # One row on the south edge, of one height, with no row of cells
    # below them
    row_height = min(sites[row["site"]][1] for row in layout["rows"])
    for x0, y0, x1, y1, name, status in partitions:
        if status == "UNPLACED":
            faults.append(f"partition {name} is not placed")
        elif y0 - core[1] >= row_height - 1e-6:
            faults.append(f"partition {name} stands {y0 - die[1]:.3f} um above the south edge")
    if len({round(partition[1], 3) for partition in partitions}) > 1:
        faults.append("the partitions are not in one row")

    widths = []
    for left, right in zip(partitions, partitions[1:]):
        width = right[0] - left[2]
        widths.append(width)
        figures.append((f"channel_{left[4]}_{right[4]}_um", f"{width:.3f}"))
        if width <= 0:
            faults.append(f"{left[4]} and {right[4]} overlap by {-width:.3f} um")
        elif width > CHANNEL_LIMIT_UM:
            faults.append(f"channel of {width:.3f} um between {left[4]} and {right[4]}, over the "
                          f"specification's {CHANNEL_LIMIT_UM:.0f} um")
    figures += [("channel_widest_um", f"{max(widths):.3f}" if widths else "none"),
                ("channel_limit_um", f"{CHANNEL_LIMIT_UM:.1f}")]
    return figures, faults


# ----------------------------------------------------------------------------
# Figures files
# ----------------------------------------------------------------------------

def write_result(out, check, design, layout, figures, faults):
    lines = [f"FIGURE layout {layout}"] + [f"FIGURE {name} {value}" for name, value in figures]
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    path = pathlib.Path(out) / f"{check}_{design}.txt"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"{path}:")
    for line in lines:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description="hold-buffer, SLVT and outline figures of a layout")
    parser.add_argument("--level", choices=("host", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--check", action="append", help="one check; all of the level's by default")
    parser.add_argument("--macro-lef", action="append", help="macro LEF in place of the settings' list")
    parser.add_argument("--log", action="append", help="stage log in place of those beside the DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = DESIGNS[arguments.level]
    checks = arguments.check or list(CHECKS[arguments.level])
    for check in checks:
        if check not in CHECKS[arguments.level]:
            parser.error(f"check {check} is not one of {', '.join(CHECKS[arguments.level])}")

    results = {}
    try:
        settings = read_settings(arguments.level, (ROOT / "build" / "pnr" / design).resolve())
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
        lefs += arguments.macro_lef or settings["macro_lefs"].split()
        masters, sites = {}, {}
        for lef in lefs:
            read_lef(lef, masters, sites)
        if not pathlib.Path(arguments.def_path).is_file():
            raise Fault(f"missing input {arguments.def_path}")
        layout = read_def(arguments.def_path)
        if layout["design"] != design:
            raise Fault(f"{arguments.def_path} holds {layout['design']}, not {design}")
        for component in layout["components"]:
            master = masters.get(component["master"])
            if master is None:
                raise Fault(f"{component['name']} is of {component['master']}, which no LEF holds")
            if kind_of(master) is None:
                raise Fault(f"{component['name']} is of {component['master']}, of class {master['class']}")
    except Fault as error:
        results = {check: ([], [str(error)]) for check in checks}
    except Exception as error:
        results = {check: ([], [f"the check stopped on {type(error).__name__}: {error}"]) for check in checks}

    for check in checks:
        if check in results:
            continue
        try:
            if check == "hold_buffers":
                logs = arguments.log or stage_logs(arguments.def_path)
                results[check] = check_hold(arguments.level, layout, masters, logs)
            elif check == "slvt":
                results[check] = check_slvt(layout, masters)
            elif check == "utilization":
                results[check] = check_utilization(layout, masters, sites)
            else:
                results[check] = check_channels(layout, masters, sites, settings["partition_master"])
        except Fault as error:
            results[check] = ([], [str(error)])
        except Exception as error:
            # A check that cannot finish has failed
            results[check] = ([], [f"the check stopped on {type(error).__name__}: {error}"])

    failed = False
    for check in checks:
        figures, faults = results[check]
        write_result(arguments.out, check, design, arguments.def_path, figures, faults)
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
