import fnmatch
import sys

import pya

# INPUTS
# Passed as -rd name=value: the DEF, the GDS to write, the platform's layer
# technology, LEF and GDS files separated by spaces, and name patterns of
# cells that may stay empty.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
block_gds_files = globals().get("block_gds_files", "").split()
allow_empty = globals().get("allow_empty", "").split()

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology's own LEF list counts from the DEF's folder, so it is
# replaced by full paths, and no LEF is picked up beside the DEF. Placement
# blockages and regions have no layer in the map and are left out.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Every cell that the DEF placed is emptied and takes its drawn layout from
# the GDS files. Vias drawn from the DEF stay.
placed = {}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    placed[cell.name] = cell

# CELL LIBRARIES
# The libraries stay loaded, since a block can use cells that the top does
# not place.
library_cells = {}
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    if library.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {library.dbu} differs from {layout.dbu}")
    for source in library.each_cell():
        library_cells[source.name] = (library, source)


def draw_library_cell(target):
    library, source = library_cells[target.name]
    for index in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))


for name, target in placed.items():
    if name in library_cells:
        draw_library_cell(target)


# HARDENED BLOCKS
# A block's GDS holds the same library cells under the same names. Those
# instances point at the cells read above, and the block's own cells (its
# vias and any other) are copied under the block's name, so that equal names
# in two DEFs cannot meet.
def copy_cell(source_layout, source, target, prefix, copied):
    for index in source_layout.layer_indexes():
        target.shapes(layout.layer(source_layout.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        if child.name in library_cells or child.name in placed:
            child_target = layout.cell(child.name)
            if child_target is None:
                child_target = layout.create_cell(child.name)
                if child.name in library_cells:
                    draw_library_cell(child_target)
        elif child.name in copied:
            child_target = copied[child.name]
        else:
            child_target = layout.create_cell(prefix + child.name)
            copied[child.name] = child_target
            copy_cell(source_layout, child, child_target, prefix, copied)
        array = instance.cell_inst.dup()
        array.cell_index = child_target.cell_index()
        target.insert(array)


for path in block_gds_files:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if block_top.name not in placed:
        sys.exit(f"{path}: {block_top.name} is not placed in {top.name}")
    if block.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {block.dbu} differs from {layout.dbu}")
    copy_cell(block, block_top, placed[block_top.name], block_top.name + "_", {})
    print(f"merged {block_top.name} from {path}")

# BLOCK PLACEMENT
# The DEF reader places a mirrored block by the cell's extent when it reads
# the DEF, which is still empty then, so a block placed FS lands one block
# height too low. Each block instance is moved so that its extent starts at
# the DEF's location, as DEF places every component.
import re

block_masters = set()
for path in block_gds_files:
    probe = pya.Layout()
    probe.read(path)
    block_masters.add(probe.top_cell().name)

locations = {}
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(2) in block_masters:
            locations.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))

def_units = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            def_units = int(match.group(1))
            break
scale = 1.0 / (def_units * layout.dbu)

for master, places in locations.items():
    wanted = [(round(x * scale), round(y * scale)) for x, y in places]
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name != master:
            continue
        box = instance.bbox()
        nearest = min(wanted, key=lambda point: abs(point[0] - box.left) + abs(point[1] - box.bottom)
                      + min(abs(point[1] - box.top), abs(point[1] - box.bottom)))
        shift = pya.Vector(nearest[0] - box.left, nearest[1] - box.bottom)
        if shift.x or shift.y:
            instance.transform(pya.Trans(shift))
            print(f"moved {master} at {box.left},{box.bottom} by {shift.x},{shift.y}")
        wanted.remove(nearest)

# CHECK
empty = sorted(
    name
    for name, cell in placed.items()
    if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty)
)
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:20])}")

# Without time stamps, equal layouts give equal files.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: {len(placed)} cells placed")
