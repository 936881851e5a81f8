"""Sections and entries of a DEF file as text, so that entries can be compared and replaced byte for byte."""
import re

SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;\n", re.M)
ENTRY_START = re.compile(r"^\s*- (\S+)")


class DefError(Exception):
    pass


class DefText:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.sections = {}
        for match in SECTION.finditer(self.text):
            name = match.group(1)
            end = self.text.find(f"\nEND {name}\n", match.end() - 1)
            if end < 0:
                raise DefError(f"{path}: section {name} has no end")
            self.sections[name] = (match.start(), match.end(), end + 1, int(match.group(2)))

    def has(self, name):
        return name in self.sections

    def body(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        start, body_start, body_end, count = self.sections[name]
        return self.text[body_start:body_end]

    def entries(self, name):
        """Ordered (name, text) pairs of a section, each text with its own line ends."""
        body = self.body(name)
        found = []
        current = None
        lines = []
        for line in body.splitlines(keepends=True):
            if current is None:
                match = ENTRY_START.match(line)
                if match is None:
                    if line.strip():
                        raise DefError(f"{self.path}: {name}: line outside an entry: {line.strip()[:80]}")
                    continue
                current = match.group(1)
            lines.append(line)
            if line.rstrip().endswith(";"):
                found.append((current, "".join(lines)))
                current = None
                lines = []
        if current is not None:
            raise DefError(f"{self.path}: {name}: entry {current} has no end")
        declared = self.sections[name][3]
        if len(found) != declared:
            raise DefError(f"{self.path}: {name} declares {declared} entries and holds {len(found)}")
        return found

    def entry_map(self, name):
        result = {}
        for key, text in self.entries(name):
            if key in result:
                raise DefError(f"{self.path}: {name}: {key} appears twice")
            result[key] = text
        return result


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path}: no net names")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names


CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def net_connections(entry):
    """Pins of a net entry, from the part before its first property."""
    head = entry.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head))


WIRING_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
WIRING = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (\S+)")
VIA_AFTER_POINT = re.compile(r"\) (?!RECT\b)([A-Za-z_][\w\[\]]*)")


def wiring(entry):
    """The wiring statements of a net entry, or an empty string for a net without wires."""
    match = WIRING_START.search(entry)
    return entry[match.start():] if match else ""


def wiring_layers(entry, via_layers):
    """Routing and cut layers that a net's wiring uses; via_layers maps via names to their layers."""
    statements = wiring(entry)
    layers = set(WIRING.findall(statements))
    for via in VIA_AFTER_POINT.findall(statements):
        if via not in via_layers:
            raise DefError(f"via {via} has no known layers")
        layers.update(via_layers[via])
    return layers


def tech_via_layers(lef_path):
    """Layers of every via that a technology LEF defines."""
    result = {}
    with open(lef_path) as handle:
        text = handle.read()
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        result[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M))
    return result


def def_via_layers(definition):
    """Layers of a via defined in a DEF VIAS section, by rule or by shapes."""
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", definition)
    if match:
        return set(match.groups())
    return set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", definition))
