import collections
import sys

import odb


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def box(layer, rect):
    return (layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


class Groups:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def net_shapes(net):
    """Routed shapes as nodes: each node is a list of boxes (layer, x1, y1, x2, y2)."""
    nodes = []
    wire = net.getWire()
    if wire is None:
        return nodes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = shape.getBox()
                parts = via.getBoxes()
                offset_x = outline.xMin() - min(part.xMin() for part in parts)
                offset_y = outline.yMin() - min(part.yMin() for part in parts)
                nodes.append([(part.getTechLayer().getName(), part.xMin() + offset_x, part.yMin() + offset_y,
                               part.xMax() + offset_x, part.yMax() + offset_y)
                              for part in parts if part.getTechLayer().getName().startswith("M")])
            else:
                nodes.append([box(shape.getTechLayer().getName(), shape.getBox())])
    return nodes


def main():
    odb_file, report_file = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    top = block.findInst("u_top")
    origin_x, origin_y = top.getLocation()
    top_box = top.getBBox()

    faults = []
    layer_use = collections.Counter()
    rows = []
    nets = [net for net in block.getNets() if net.getName().startswith("access_")]
    if not nets:
        faults.append("the parent has no sampled nets")
    overhead = 0
    crossing = 0
    for net in sorted(nets, key=lambda item: item.getName()):
        nodes = net_shapes(net)
        terminals = []
        for iterm in net.getITerms():
            boxes = []
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    boxes.append((geometry.getTechLayer().getName(), geometry.xMin() + origin_x,
                                  geometry.yMin() + origin_y, geometry.xMax() + origin_x, geometry.yMax() + origin_y))
            terminals.append(("top pin " + iterm.getMTerm().getName(), boxes))
        for bterm in net.getBTerms():
            boxes = [box(item.getTechLayer().getName(), item) for bpin in bterm.getBPins() for item in bpin.getBoxes()]
            terminals.append(("parent port " + bterm.getName(), boxes))
        expected = 3 if net.getName().startswith("access_over_") else 2
        if len(terminals) != expected:
            faults.append(f"net {net.getName()} has {len(terminals)} terminals, not {expected}")
            continue

        everything = nodes + [boxes for name, boxes in terminals]
        groups = Groups(len(everything))
        for first in range(len(everything)):
            for second in range(first + 1, len(everything)):
                if any(touches(a, b) for a in everything[first] for b in everything[second]):
                    groups.join(first, second)
        root = groups.find(len(nodes))
        open_terminals = [name for index, (name, boxes) in enumerate(terminals)
                          if groups.find(len(nodes) + index) != root]
        loose = sum(1 for index in range(len(nodes)) if groups.find(index) != root)
        if not nodes:
            faults.append(f"net {net.getName()} has no routed shapes")
        if open_terminals:
            faults.append(f"net {net.getName()}: {', '.join(open_terminals)} not reached")
        if loose:
            faults.append(f"net {net.getName()}: {loose} routed shapes apart from its pins")

        # A route over the top runs on M8 or M9 well inside its outline.
        if net.getName().startswith("access_over_"):
            overhead += 1
            inner = (top_box.xMin() + 5000, top_box.yMin() + 5000, top_box.xMax() - 5000, top_box.yMax() - 5000)
            if any(item[0] in ("M8", "M9") and item[1] < inner[2] and inner[0] < item[3]
                   and item[2] < inner[3] and inner[1] < item[4] for node in nodes for item in node):
                crossing += 1

        layers = sorted({item[0] for node in nodes if len(node) == 1 for item in node}, key=lambda name: int(name[1:]))
        layer_use.update(layers)
        pin_layer = terminals[0][1][0][0]
        from_above = any(len(node) > 1 and any(touches(item, pin) for item in node for pin in terminals[0][1])
                         and max(int(item[0][1:]) for item in node) > int(pin_layer[1:]) for node in nodes)
        rows.append((net.getName(), pin_layer, " ".join(layers), "yes" if from_above else "no",
                     len(open_terminals)))

    # The routes between the side ports may also go round the top, but with
    # M8 and M9 free over it some of them must cross.
    if overhead and not crossing:
        faults.append(f"none of the {overhead} routes from the side ports crosses the top on M8 or M9")

    # Parent straps that overlap the top's supply pins, on each layer
    supply_rows = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        iterm = top.findITerm(net_name)
        if net is None or iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net_name:
            faults.append(f"supply pin {net_name} of the top is not on a parent net {net_name}")
            continue
        pins = [(geometry.getTechLayer().getName(), geometry.xMin() + origin_x, geometry.yMin() + origin_y,
                 geometry.xMax() + origin_x, geometry.yMax() + origin_y)
                for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()]
        straps = [box(item.getTechLayer().getName(), item) for swire in net.getSWires() for item in swire.getWires()
                  if not item.isVia()]
        ports = len([bpin for bterm in net.getBTerms() for bpin in bterm.getBPins()])
        for layer in ("M8", "M9"):
            landed = sum(1 for pin in pins if pin[0] == layer and any(touches(strap, pin) for strap in straps))
            total = sum(1 for pin in pins if pin[0] == layer)
            supply_rows.append(f"SUPPLY {net_name} {layer} top straps met {landed} of {total}, parent ports {ports}")
            if landed == 0:
                faults.append(f"no parent strap meets the {net_name} pin on {layer}")

    with open(report_file, "w") as report:
        report.write("net pin_layer routed_layers via_from_above_on_pin unconnected\n")
        for row in rows:
            report.write(" ".join(str(item) for item in row).replace("  ", " ") + "\n")
    unconnected = sum(row[4] for row in rows)
    print(f"CONNECT nets {len(rows)} unconnected pins {unconnected}")
    print(f"CONNECT routes over the top {crossing} of {overhead}")
    print(f"CONNECT via from above on the pin {sum(1 for row in rows if row[3] == 'yes')}")
    for layer in sorted(layer_use, key=lambda name: int(name[1:])):
        print(f"CONNECT nets using {layer} {layer_use[layer]}")
    for row in supply_rows:
        print(row)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"CONNECT FAIL {len(faults)} faults")
        sys.exit(1)
    print("CONNECT PASS")


main()
