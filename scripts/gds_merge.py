# txsched GDS merge

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def component_masters(path):
    names = set()
    inside = False
    with open(path) as layout_def:
        for line in layout_def:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[2])
    return names


# inputs, given to KLayout by -rd NAME=VALUE
def_path = def_file
lef_paths = lef_files.split()
gds_paths = gds_files.split()
allowed = re.compile(allow_empty)
if not lef_paths or not gds_paths:
    fail("no LEF or no GDS files given")

# every cell of the DEF needs its LEF
masters = macro_names(lef_paths)
unknown = sorted(component_masters(def_path) - masters)
if unknown:
    fail(f"{len(unknown)} cells of the DEF are in no LEF given: {' '.join(unknown[:5])}")

# Read the DEF with the kit's layer map, but with the LEFs named here by their full paths. The
# technology file names its LEF relative to the DEF's folder, and a via it can't find is dropped
# with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_path}", flush=True)
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_path} gives more than one top cell")

# empty the cells that the LEF abstracts drew, then take their layouts from the GDS files
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters:
        cell.clear()
        used.add(cell.name)
for path in gds_paths:
    print(f"gds: reading {path}", flush=True)
    layout.read(path)

# every used cell needs a layout, unless its name is allowed to stay empty
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
refused = [name for name in empty if not allowed.fullmatch(name)]
for name in empty:
    print(f"gds: {name} has no layout{' (allowed)' if name not in refused else ''}")
if refused:
    fail(f"{len(refused)} cells have no layout")

# layers of the same number from DEF and GDS are one layer
merged = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in merged:
        layout.move_layer(index, merged[key])
        layout.delete_layer(index)
    else:
        merged[key] = index

# write the design's cell and what it calls
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file} with {len(used)} cell masters, top {top.name}")
