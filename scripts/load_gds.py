#!/usr/bin/env python3
"""Open a level's GDS as a chip integrator would, and compare it with the level's LEF abstract and netlist."""
import re
import sys

import klayout.db as db


def lef_macro(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO (\S+)\n.*?^\s+SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
    if match is None:
        sys.exit(f"{path}: no MACRO with a SIZE")
    return match.group(1), float(match.group(2)), float(match.group(3))


def netlist_blocks(path, names):
    """Instances of each named master in the netlist."""
    with open(path) as handle:
        text = handle.read()
    return {name: len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.M)) for name in names}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: load_gds.py GDS LEF NETLIST [BLOCK ...]")
    gds_path, lef_path, netlist_path, *blocks = sys.argv[1:]
    name, width, height = lef_macro(lef_path)

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{gds_path}: {layout.cells()} cells, {layout.layers()} layers, top cells {' '.join(tops)}")
    faults = []
    if tops != [name]:
        faults.append(f"top cells {' '.join(tops)}, the LEF macro is {name}")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        print(f"extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != \
                (0.0, 0.0, round(width, 3), round(height, 3)):
            faults.append(f"extent {box.width():.3f} by {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
                          f"the LEF size is {width:.3f} by {height:.3f} um")
        expected = netlist_blocks(netlist_path, blocks)
        for block in blocks:
            cell = layout.cell(block)
            drawn = 0
            if cell is not None:
                drawn = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
                if cell.is_empty():
                    print(f"{block}: {drawn} instances of an empty cell (abstract only)")
            print(f"{block}: {drawn} instances in the GDS, {expected[block]} in the netlist")
            if drawn != expected[block] or drawn == 0:
                faults.append(f"{block} is placed {drawn} times in the GDS and {expected[block]} in the netlist")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"LOAD GDS {verdict} {name}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
