#!/usr/bin/env python3
"""List the layers on which a patched GDS differs from the released one, with their names from the layer map."""
import argparse
import collections
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class GdsError(Exception):
    pass


def layer_names(tech_file):
    """(layer, datatype) to name, from the LEF/DEF layer map of the platform's KLayout technology."""
    root = ElementTree.parse(tech_file).getroot()
    node = root.find("./reader-options/lefdef/layer-map")
    if node is None or not node.text:
        raise GdsError(f"{tech_file}: no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", node.text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise GdsError(f"{tech_file}: the layer map names no layer")
    return names


def is_via(cell_name):
    return cell_name.startswith("VIA_")


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    """Instances of the top other than vias, by cell name and transformation."""
    result = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not is_via(name):
            result[(name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))] += 1
    return result


def cell_digest(layout, cell):
    """A digest of a cell's own shapes and instances, layer by layer."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(str(layout.get_info(index)).encode())
            digest.update("\n".join(shapes).encode())
    children = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}" for instance in cell.each_inst())
    digest.update("\n".join(children).encode())
    return digest.hexdigest()


def drawn(layout, top, index):
    """The top's own shapes on one layer with those of its vias, merged."""
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    selected = [top.cell_index()] + [cell.cell_index() for cell in layout.each_cell() if is_via(cell.name)]
    shapes.select_cells(selected)
    region = db.Region(shapes)
    region.merge()
    return region


def compare(base_path, patched_path, names):
    base, base_top = load(base_path)
    patched, patched_top = load(patched_path)
    if base_top.name != patched_top.name:
        raise GdsError(f"top cells {base_top.name} and {patched_top.name} differ")
    if abs(base.dbu - patched.dbu) > 1e-12:
        raise GdsError(f"database units {base.dbu} and {patched.dbu} differ")
    faults = []

    # INSTANCES
    before = placements(base, base_top)
    after = placements(patched, patched_top)
    for key in sorted(set(before) | set(after)):
        if before[key] != after[key]:
            faults.append(f"instance of {key[0]} at {key[1]}: {before[key]} before, {after[key]} after")

    # CELLS BELOW THE TOP
    # Standard cells, SRAMs and the bank must be drawn as released, so that
    # only the top's own wiring can differ.
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index() or is_via(cell.name):
            continue
        other = patched.cell(cell.name)
        if other is None:
            faults.append(f"cell {cell.name} is missing")
        elif cell_digest(base, cell) != cell_digest(patched, other):
            faults.append(f"cell {cell.name} is drawn differently")
    for cell in patched.each_cell():
        if base.cell(cell.name) is None and not is_via(cell.name):
            faults.append(f"cell {cell.name} is new")

    # LAYERS OF THE TOP
    infos = {}
    for layout in (base, patched):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    changed = []
    for key in sorted(infos):
        regions = []
        for layout, top in ((base, base_top), (patched, patched_top)):
            index = layout.find_layer(infos[key])
            regions.append(drawn(layout, top, index) if index is not None else db.Region())
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        if removed.is_empty() and added.is_empty():
            continue
        area = (removed.area() + added.area()) * base.dbu * base.dbu
        changed.append((key, names.get(key, "?"), removed.count(), added.count(), area))
    return changed, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="released GDS")
    parser.add_argument("patched", help="GDS of the ECO")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--allowed", help="file of layer names that the ECO may change, one a line")
    parser.add_argument("--report", help="file that gets the list of changed layers")
    args = parser.parse_args()

    try:
        names = layer_names(args.tech)
        changed, faults = compare(args.base, args.patched, names)
    except (GdsError, RuntimeError) as error:
        sys.exit(f"FAIL masks: {error}")

    lines = [f"{'layer':>8}  {'name':10}  {'removed':>8}  {'added':>8}  {'area_um2':>9}"]
    for (layer, datatype), name, removed, added, area in changed:
        lines.append(f"{layer:>5}/{datatype:<2}  {name:10}  {removed:>8}  {added:>8}  {area:9.4f}")
    lines.append(f"masks to remake: {' '.join(name for key, name, *rest in changed) or 'none'}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    unnamed = [f"{layer}/{datatype}" for (layer, datatype), name, *rest in changed if name == "?"]
    if unnamed:
        faults.append(f"layers outside the layer map differ: {' '.join(unnamed)}")
    if args.allowed:
        with open(args.allowed) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
        if not allowed:
            faults.append(f"{args.allowed} names no layer")
        extra = [name for key, name, *rest in changed if name not in allowed and name != "?"]
        if extra:
            faults.append(f"layers outside the changed nets' layers differ: {' '.join(extra)}")
    for fault in faults[:50]:
        print(f"FAIL masks: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS masks: {len(changed)} layers differ, instances and cells as released")


if __name__ == "__main__":
    main()
