#!/usr/bin/env python3
"""List every spare cell of a DEF by group, with its master, origin, orientation, clock net for registers and,
after a metal-only patch, its use."""
import bisect
import re
import sys

SPARE_NAME = re.compile(r"^(spare_(\d+)_(\d+))_([a-z]+\d+)$")


def read_roles(path):
    """The (role, cell) pairs of spare_roles in a level's settings."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set spare_roles \{(.*?)\}", text, re.M | re.S)
    if match is None:
        sys.exit(f"{path}: no spare_roles")
    words = match.group(1).split()
    if not words or len(words) % 2:
        sys.exit(f"{path}: spare_roles is not a list of role and cell pairs")
    return list(zip(words[0::2], words[1::2]))


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        sys.exit(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    for name, match in (("DESIGN", design), ("UNITS", units)):
        if match is None:
            sys.exit(f"{path}: no {name} statement")
    return design.group(1), int(units.group(1)), section(text, "COMPONENTS", path), section(text, "NETS", path)


def pin_nets(nets):
    """The net on every connected pin of the spare cells, by cell name and pin."""
    starts = []
    names = []
    for match in re.finditer(r"^\s*- (\S+)", nets, re.M):
        starts.append(match.start())
        names.append(match.group(1))
    found = {}
    for match in re.finditer(r"\( (spare_\S+) (\S+) \)", nets):
        index = bisect.bisect_right(starts, match.start()) - 1
        if index >= 0:
            found.setdefault(match.group(1), {})[match.group(2)] = names[index]
    return found


def read_record(path):
    """The patch record: one line of instance, master and use, parted by tabs, for each spare that a patch used."""
    used = {}
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields) or SPARE_NAME.match(fields[0]) is None:
            sys.exit(f"{path} line {number} is not a spare's instance, master and use: {line!r}")
        if fields[0] in used:
            sys.exit(f"{path} lists {fields[0]} twice")
        used[fields[0]] = (fields[1], fields[2])
    return used


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: spares_list.py DEF SETTINGS OUTPUT SOURCE_NAME [PATCH_RECORD]")
    def_path, settings_path, out_path, source_name = sys.argv[1:5]
    used = read_record(sys.argv[5]) if len(sys.argv) == 6 else None
    roles = read_roles(settings_path)
    role_cells = dict(roles)
    design, units, components, nets = read_def(def_path)

    # SPARE CELLS
    spares = re.findall(r"^\s*- (spare_\S+) (\S+)([^;]*);", components, re.M)
    if not spares:
        sys.exit(f"{def_path}: no spare cells")
    groups = {}
    faults = []
    for name, master, tail in spares:
        parts = SPARE_NAME.match(name)
        if parts is None or parts.group(4) not in role_cells:
            faults.append(f"{name} has no role of the settings")
            continue
        group, row, column, role = parts.group(1), int(parts.group(2)), int(parts.group(3)), parts.group(4)
        if not master.startswith(role_cells[role] + "_"):
            faults.append(f"{name} is a {master}, not a {role_cells[role]}")
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", tail)
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        groups.setdefault((row, column, group), {})[role] = (name, master, int(place.group(1)), int(place.group(2)),
                                                             place.group(3))

    # GROUPS, CLOCKS AND USE
    # Registers are the roles whose cell is a flip-flop, and each must sit on a clock net. A spare with a pin other
    # than the clock off its group's tie net is used, and must be in the patch record, as every spare there must be
    # used.
    registers = {role for role, cell in roles if re.match(r"S?DF", cell)}
    connections = pin_nets(nets)
    unknown = set(used or {})
    lines = []
    leaf_nets = set()
    for row, column, group in sorted(groups):
        members = groups[(row, column, group)]
        for role, cell in roles:
            if role not in members:
                faults.append(f"{group} lacks role {role}")
                continue
            name, master, x, y, orient = members[role]
            pins = connections.get(name, {})
            clock = "-"
            if role in registers:
                clock = pins.get("CLK")
                if clock is None:
                    faults.append(f"{name} has no net on CLK")
                    continue
                leaf_nets.add(clock)
            wired = [f"{pin} on {net}" for pin, net in sorted(pins.items())
                     if pin != "CLK" and net != f"{group}_tie_net"]
            line = f"{name} {master} {x / units:.3f} {y / units:.3f} {orient} {group} {role} {clock}"
            if used is None:
                if wired:
                    faults.append(f"{name} is wired ({', '.join(wired)}) and no patch record was given")
                lines.append(line)
                continue
            use = "-"
            if name in used:
                unknown.discard(name)
                recorded_master, use = used[name]
                if recorded_master != master:
                    faults.append(f"{name} is a {master}, not the {recorded_master} of the patch record")
                if not wired:
                    faults.append(f"{name} is in the patch record for {use}, but still tied")
            elif wired:
                faults.append(f"{name} is wired ({', '.join(wired)}) but not in the patch record")
            lines.append(f"{line} {use}")
    faults += [f"{name} of the patch record is not a spare of the DEF" for name in sorted(unknown)]
    if faults:
        sys.exit(f"{def_path}: " + "\n".join(faults))

    summary = f"{len(groups)} groups, {len(lines)} spare cells, {len(registers) * len(groups)} registers on " \
        f"{len(leaf_nets)} clock leaf nets"
    header = [
        f"# Generated by scripts/spares_list.py from {source_name} (make views). Do not edit.",
        f"# {design}: {summary}",
        "# Origins are in um, orientations as in DEF. Only registers have a clock net.",
        "# name master x_um y_um orient group role clock_net",
    ]
    if used is not None:
        summary += f", {len(used)} used by the patch"
        header = [
            f"# Generated by scripts/spares_list.py from {source_name} and its patch record (make views). "
            "Do not edit.",
            f"# {design}: {summary}",
            "# Origins are in um, orientations as in DEF. Only registers have a clock net, and only used spares "
            "a use.",
            "# name master x_um y_um orient group role clock_net use",
        ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"{design}: {summary}")


if __name__ == "__main__":
    main()
