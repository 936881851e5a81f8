#!/usr/bin/env python3
"""Compare a routed ECO DEF with the released DEF: only the listed nets may change, and no cell."""
import argparse
import re
import sys

from def_entries import SECTION, DefError, DefText, def_via_layers, read_names, tech_via_layers, wiring, wiring_layers

COMPONENT = re.compile(
    r"^\s*- (?P<name>\S+) (?P<master>\S+)(?P<rest>.*?)"
    r"(?:\+ (?P<status>PLACED|FIXED|FIRM|COVER) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orient>\S+)|\+ (?P<unplaced>UNPLACED))",
    re.S,
)


def component_fields(name, entry, path):
    match = COMPONENT.match(entry)
    if match is None:
        raise DefError(f"{path}: component {name} cannot be read: {entry.strip()[:100]}")
    if match.group("unplaced"):
        return match.group("master"), "UNPLACED", None, None
    return (match.group("master"), match.group("status"), (int(match.group("x")), int(match.group("y"))),
            match.group("orient"))


def skeleton(definition):
    """The file without the bodies and counts of its sections."""
    text = definition.text
    parts = []
    last = 0
    for name, (start, body_start, body_end, count) in sorted(definition.sections.items(), key=lambda item: item[1][0]):
        parts.append(text[last:start])
        parts.append(f"<{name}>\n")
        last = body_end
    parts.append(text[last:])
    return "".join(parts)


class Check:
    def __init__(self):
        self.faults = []

    def fail(self, rule, message):
        self.faults.append((rule, message))


def compare(base, routed, names, via_layers, check):
    if skeleton(base) != skeleton(routed):
        check.fail("header", "the statements outside the sections differ (die, rows, tracks or grid)")

    # COMPONENTS
    base_cells = base.entry_map("COMPONENTS")
    routed_cells = routed.entry_map("COMPONENTS")
    for name in sorted(set(base_cells) ^ set(routed_cells)):
        check.fail("component", f"{name} is {'removed' if name in base_cells else 'added'}")
    labels = ("master", "status", "place", "orientation")
    for name in sorted(set(base_cells) & set(routed_cells)):
        if base_cells[name] == routed_cells[name]:
            continue
        before = component_fields(name, base_cells[name], base.path)
        after = component_fields(name, routed_cells[name], routed.path)
        changes = [f"{label} {old} -> {new}" for label, old, new in zip(labels, before, after) if old != new]
        check.fail("component", f"{name}: {', '.join(changes) or 'other attributes changed'}")

    # PINS, SUPPLY NETS AND RULES
    for section in ("PINS", "SPECIALNETS", "NONDEFAULTRULES"):
        if base.has(section) != routed.has(section):
            check.fail("section", f"{section} is in one file only")
            continue
        if not base.has(section):
            continue
        before = base.entry_map(section)
        after = routed.entry_map(section)
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                check.fail("section", f"{section} entry {name} differs")

    base_vias = base.entry_map("VIAS") if base.has("VIAS") else {}
    routed_vias = routed.entry_map("VIAS") if routed.has("VIAS") else {}
    for name, definition in base_vias.items():
        if routed_vias.get(name) != definition:
            check.fail("section", f"via {name} is changed or gone")
    for name, definition in routed_vias.items():
        via_layers.setdefault(name, def_via_layers(definition))
    added_vias = sorted(set(routed_vias) - set(base_vias))

    # NETS
    base_nets = base.entry_map("NETS")
    routed_nets = routed.entry_map("NETS")
    listed = set(names)
    for name in names:
        if name not in routed_nets:
            check.fail("net-list", f"listed net {name} is not in the routed DEF")
    held = 0
    for name in sorted(set(base_nets) | set(routed_nets)):
        if name in listed:
            continue
        if name not in routed_nets:
            check.fail("net-list", f"net {name} is removed but not listed")
        elif name not in base_nets:
            check.fail("net-list", f"net {name} is new but not listed")
        elif base_nets[name] != routed_nets[name]:
            kind = "wiring" if wiring(base_nets[name]) != wiring(routed_nets[name]) else "pins"
            check.fail("held-net", f"{name} is not listed and its {kind} changed")
        else:
            held += 1

    rows = []
    masks = set()
    for name in names:
        if name not in routed_nets:
            continue
        before = wiring_layers(base_nets[name], via_layers) if name in base_nets else set()
        after = wiring_layers(routed_nets[name], via_layers)
        if not after and routed_nets[name].split(" + ", 1)[0].count("(") > 1:
            check.fail("net-list", f"listed net {name} has no wiring")
        masks |= before | after
        rows.append((name, before, after))
    return held, len(base_cells), rows, masks, added_vias


def layer_order(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1)) if match else (99, layer)


def joined(layers):
    return ",".join(sorted(layers, key=layer_order)) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="released DEF")
    parser.add_argument("routed", help="routed DEF of the ECO")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--layers-out", help="file that gets the layers of the changed nets, before and after")
    args = parser.parse_args()

    check = Check()
    try:
        names = read_names(args.nets)
        via_layers = tech_via_layers(args.tech_lef)
        if not via_layers:
            raise DefError(f"{args.tech_lef}: no vias")
        held, cells, rows, masks, added_vias = compare(DefText(args.base), DefText(args.routed), names, via_layers,
                                                      check)
    except DefError as error:
        sys.exit(f"FAIL def-check: {error}")

    width = max([len(name) for name, before, after in rows] + [10])
    column = max([len(joined(before)) for name, before, after in rows] + [13])
    print(f"{'net':{width}}  {'layers before':{column}}  layers after")
    for name, before, after in rows:
        print(f"{name:{width}}  {joined(before):{column}}  {joined(after)}")
    print(f"layers of the changed nets: {joined(masks)}")
    if added_vias:
        print(f"vias defined anew: {' '.join(added_vias)}")
    if args.layers_out:
        with open(args.layers_out, "w") as handle:
            handle.write(joined(masks).replace(",", "\n") + "\n")

    for rule, message in check.faults[:50]:
        print(f"FAIL {rule}: {message}")
    if len(check.faults) > 50:
        print(f"... and {len(check.faults) - 50} more")
    if check.faults:
        sys.exit(1)
    print(f"PASS def-check: {held} other nets and {cells} components as released, {len(names)} nets changed")


if __name__ == "__main__":
    main()
