# ============================================================================
# stream_gds.py  Merges a routed DEF with its cell and block layouts
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class MergeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def settings_lefs(level, results):
    """Technology, cell and macro LEFs in the order the layout flow reads them."""
    script = (
        "source flow/settings.tcl\n"
        f"source flow/{level}/settings.tcl\n"
        "puts [list $tech_lef]\n"
        "puts $cell_lefs\n"
        "puts $macro_lefs\n"
    )
    environment = dict(os.environ, FLOW_RESULTS=results)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        raise MergeError(f"flow settings of level {level} do not read: {run.stderr.strip()}")
    lines = run.stdout.splitlines()
    if len(lines) != 3:
        raise MergeError(f"flow settings of level {level} gave {len(lines)} lines, not 3")
    technology, cells, macros = (line.split() for line in lines)
    if len(technology) != 1 or not cells:
        raise MergeError(f"flow settings of level {level} name no technology LEF or no cell LEFs")
    return technology + cells + macros


def cut_layers(technology_file):
    """GDS layer and datatype of every via cut that the layer map names."""
    cuts = {}
    for symbol in ElementTree.parse(technology_file).getroot().iter("symbols"):
        match = re.fullmatch(r"\s*(V\d+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if match:
            cuts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not cuts:
        raise MergeError(f"{technology_file} names no via layer V1 .. V9")
    return cuts


def lef_via_names(lef_file):
    with open(lef_file) as lef:
        return {match.group(1) for match in re.finditer(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE)}


def def_counts(def_file, lef_vias):
    """Design name, declared components, via placements and undefined via names of the DEF.

    A via is the word after a point of a routed or special net, past an
    optional MASK and its number.
    """
    design = None
    components = None
    defined = set(lef_vias)
    used = {}
    section = None
    previous = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and design is None:
                    design = words[1]
                elif words[0] in {"VIAS", "COMPONENTS", "NETS", "SPECIALNETS"}:
                    section = words[0]
                    if section == "COMPONENTS":
                        components = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                defined.add(words[1])
                continue
            if section not in {"NETS", "SPECIALNETS"}:
                continue
            tokens = re.findall(r"[()]|[^\s()]+", line)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if previous == ")" and token == "MASK":
                    index += 2
                    continue
                if previous == ")" and token not in {"(", ")", "+", ";", "NEW", "RECT", "VIRTUAL"}:
                    count = 1
                    # A via array: NAME DO columns BY rows STEP x y
                    if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                        count = int(tokens[index + 2]) * int(tokens[index + 4])
                    used[token] = used.get(token, 0) + count
                previous = token
                index += 1
    if design is None or components is None:
        raise MergeError(f"{def_file} has no DESIGN or COMPONENTS line")
    undefined = sorted(name for name in used if name not in defined)
    return design, components, sum(used.values()), undefined


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def reader_options(technology_file, lef_files, via_prefix):
    """LEF and DEF reader options of the layer map, with every LEF named explicitly.

    The layer map's own LEF list counts from the DEF's folder, and a via whose
    LEF is not found is dropped with only a warning, so the list is replaced
    and read relative to the working folder.
    """
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.via_cellname_prefix = via_prefix

    # Cells come from their own layouts, never from LEF geometry
    config.macro_resolution_mode = 2

    # Placement blockages and regions are no mask layers
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return options


def merge(def_file, technology_file, lef_files, gds_files, design):
    layout = db.Layout()
    layout.read(def_file, reader_options(technology_file, lef_files, f"{design}_VIA_"))

    # Each layout fills the empty cells of its name, and a filled cell keeps its first layout
    filling = db.LoadLayoutOptions()
    filling.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in gds_files:
        layout.read(path, filling)

    # Unused library cells
    for cell in list(layout.top_cells()):
        if cell.name != design:
            layout.prune_cell(cell.cell_index(), -1)
    return layout


# ----------------------------------------------------------------------------
# Checks of the written file
# ----------------------------------------------------------------------------

def check(gds_file, design, cuts, allowed_empty, components, def_vias):
    layout = db.Layout()
    layout.read(gds_file)
    faults = []
    figures = {}

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise MergeError(f"top cells are {tops}, not [{design}]")
    top = layout.cell(design)

    # Cells without layout
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    missing = [name for name in empty if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed_empty)]
    if missing:
        faults.append(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
    figures["empty_macros"] = len(empty) - len(missing)

    # Placements and vias of the DEF
    cut_indexes = [layout.find_layer(number, datatype) for number, datatype in cuts.values()]
    cut_indexes = [index for index in cut_indexes if index is not None]
    via_prefix = f"{design}_VIA_"
    via_places = 0
    via_cuts = 0
    placed = 0
    cutless = set()
    for instance in top.each_inst():
        count = instance.size() if instance.is_regular_array() else 1
        cell = instance.cell
        if cell.name.startswith(via_prefix):
            shapes = sum(cell.shapes(index).size() for index in cut_indexes)
            if shapes == 0:
                cutless.add(cell.name)
            via_places += count
            via_cuts += count * shapes
        else:
            placed += count
    via_cuts += sum(top.shapes(index).size() for index in cut_indexes)
    figures.update(components=placed, via_places=via_places, via_cuts=via_cuts)

    if placed != components:
        faults.append(f"{placed} cells placed, the DEF declares {components}")
    if via_cuts == 0:
        faults.append("no via cut shapes")
    if cutless:
        faults.append(f"{len(cutless)} vias have no cut shape: {' '.join(sorted(cutless)[:10])}")
    if via_places != def_vias:
        faults.append(f"{via_places} vias placed, the DEF places {def_vias}")
    return figures, faults


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with its cell and block layouts into GDS")
    parser.add_argument("--level", required=True, choices=["host", "top"], help="flow settings that list the LEFs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--gds", action="append", default=[], help="cell or block layout, in order")
    parser.add_argument("--empty", action="append", default=[], help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # An earlier layout must not outlive a failed merge
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        results = os.environ.get("FLOW_RESULTS", os.path.dirname(arguments.def_file))
        lef_files = settings_lefs(arguments.level, results)
        inputs = [arguments.def_file, arguments.tech] + lef_files + arguments.gds
        absent = [path for path in inputs if not os.path.isfile(path)]
        if absent:
            raise MergeError(f"missing input {' '.join(absent)}")
        if not arguments.gds:
            raise MergeError("no cell layout given")

        cuts = cut_layers(arguments.tech)
        design, components, def_vias, undefined = def_counts(arguments.def_file, lef_via_names(lef_files[0]))
        layout = merge(arguments.def_file, arguments.tech, lef_files, arguments.gds, design)

        # Written without timestamps, so that equal inputs give an equal file
        partial = arguments.out + ".partial"
        writing = db.SaveLayoutOptions()
        writing.format = "GDS2"
        writing.gds2_write_timestamps = False
        layout.write(partial, writing)

        figures, faults = check(partial, design, cuts, arguments.empty, components, def_vias)
        if undefined:
            faults.append(f"{len(undefined)} via names of the DEF are defined nowhere: {' '.join(undefined[:10])}")
    except MergeError as error:
        print(f"gds: FAIL {error}")
        return 1

    for name, value in figures.items():
        print(f"gds: {name:<14} {value}")
    if faults:
        for fault in faults:
            print(f"gds: FAIL {fault}")
        print(f"gds: {partial} kept for inspection")
        return 1
    os.replace(partial, arguments.out)
    print(f"gds: PASS {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
