#!/usr/bin/env python3
import hashlib
import sys
from decimal import Decimal, InvalidOperation

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MOST_SHOWN = 10


class LefError(Exception):
    pass


# READING THE LEF
def statements(path):
    """Statements as (line, words). A block line (MACRO, PIN, PORT, OBS, END) has no semicolon."""
    with open(path) as handle:
        for line, text in enumerate(handle, start=1):
            pieces = text.split("#", 1)[0].split(";")
            for piece in pieces[:-1]:
                words = piece.split()
                if not words:
                    raise LefError(f"line {line}: empty statement")
                yield line, words
            if pieces[-1].split():
                yield line, pieces[-1].split()


def number(text, line):
    try:
        value = Decimal(text) + 0
    except InvalidOperation:
        raise LefError(f"line {line}: {text} is not a number")
    return value


def canonical(value):
    return format(value.normalize(), "f")


def read_lef(path):
    """The one macro of a LEF as (name, outline items, pins)."""
    macros = []
    stream = statements(path)
    for line, words in stream:
        head = words[0]
        if head in LIBRARY_STATEMENTS:
            continue
        if head == "UNITS":
            for line, words in stream:
                if words == ["END", "UNITS"]:
                    break
            continue
        if words == ["END", "LIBRARY"]:
            break
        if head == "MACRO" and len(words) == 2:
            macros.append(read_macro(words[1], stream))
            continue
        raise LefError(f"line {line}: {' '.join(words[:3])} is not read by this listing")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, not one")
    return macros[0]


def read_macro(name, stream):
    outline = {"origin": "0 0"}
    pins = {}
    for line, words in stream:
        head = words[0]
        if head in MACRO_STATEMENTS:
            if head == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {line}: SIZE is not WIDTH BY HEIGHT")
                outline["size"] = f"{canonical(number(words[1], line))} by {canonical(number(words[3], line))}"
            elif head == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"line {line}: ORIGIN is not X Y")
                outline["origin"] = " ".join(canonical(number(word, line)) for word in words[1:])
            else:
                outline[head.lower()] = " ".join(words[1:])
            continue
        if head == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise LefError(f"line {line}: pin {words[1]} is declared twice")
            pins[words[1]] = read_pin(words[1], stream)
            continue
        if head == "OBS":
            for line, words in stream:
                if words == ["END"]:
                    break
            continue
        if words == ["END", name]:
            break
        raise LefError(f"line {line}: {' '.join(words[:3])} in macro {name} is not read by this listing")
    else:
        raise LefError(f"macro {name} has no END")
    for item in ("class", "size"):
        if item not in outline:
            raise LefError(f"macro {name} has no {item.upper()}")
    if not pins:
        raise LefError(f"macro {name} has no pins")
    return name, outline, pins


def read_pin(name, stream):
    attributes = {"direction": "none", "use": "signal"}
    ports = []
    for line, words in stream:
        head = words[0]
        if head in ("DIRECTION", "USE", "SHAPE"):
            attributes[head.lower()] = "_".join(words[1:]).lower()
            continue
        if words == ["PORT"]:
            ports.append(read_port(name, stream))
            continue
        if words == ["END", name]:
            break
        raise LefError(f"line {line}: {' '.join(words[:3])} in pin {name} is not read by this listing")
    if not ports:
        raise LefError(f"pin {name} has no port")
    fields = [attributes["direction"], attributes["use"]]
    if "shape" in attributes:
        fields += ["shape", attributes["shape"]]
    for shapes in sorted(ports):
        fields.append("port")
        for layer, *corners in shapes:
            fields.append(layer)
            fields.extend(canonical(value) for value in corners)
    return " ".join(fields)


def read_port(name, stream):
    layer = None
    shapes = []
    for line, words in stream:
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            continue
        if words[0] == "RECT" and len(words) == 5:
            if layer is None:
                raise LefError(f"line {line}: RECT of pin {name} before any LAYER")
            x1, y1, x2, y2 = (number(word, line) for word in words[1:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        if words == ["END"]:
            break
        raise LefError(f"line {line}: {' '.join(words[:3])} in a port of pin {name} is not read by this listing")
    if not shapes:
        raise LefError(f"a port of pin {name} has no shape")
    return tuple(sorted(shapes))


# WRITING AND COMPARING LISTINGS
def write(lef_path, out_path, source_name):
    name, outline, pins = read_lef(lef_path)
    with open(lef_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    lines = [
        f"# Generated by scripts/lef_listing.py from {source_name}. Do not edit.",
        f"# LEF sha256 {digest}",
        "# Outline items, then each pin by name: direction, use and each port's shapes as layer x1 y1 x2 y2 in um,",
        "# sorted. Obstructions are left out.",
        f"macro {name}",
    ]
    lines += [f"{item} {outline[item]}" for item in sorted(outline)]
    lines += [f"pin {pin} {pins[pin]}" for pin in sorted(pins)]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: {len(pins)} pins, size {outline['size']}")


def read_listing(path):
    outline = {}
    pins = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split(" ", 2)
            if words[0] == "pin" and len(words) == 3:
                if words[1] in pins:
                    raise LefError(f"{path} line {line_number}: pin {words[1]} listed twice")
                pins[words[1]] = words[2]
            elif words[0] != "pin" and len(words) >= 2 and words[0] not in outline:
                outline[words[0]] = " ".join(words[1:])
            else:
                raise LefError(f"{path} line {line_number}: not a listing line")
    if "macro" not in outline or not pins:
        raise LefError(f"{path}: no macro or no pins")
    return outline, pins


def pin_terms(listed):
    """A listed pin as its attributes and shapes, each shape named with its port."""
    words = listed.split()
    first_port = words.index("port") if "port" in words else len(words)
    terms = ["attributes " + " ".join(words[:first_port])]
    port = 0
    position = first_port
    while position < len(words):
        if words[position] == "port":
            port += 1
            position += 1
            continue
        terms.append(f"port {port} " + " ".join(words[position:position + 5]))
        position += 5
    return terms


def compare(reference_path, listing_path):
    reference_outline, reference_pins = read_listing(reference_path)
    outline, pins = read_listing(listing_path)
    faults = []
    for item in sorted(set(reference_outline) | set(outline)):
        if reference_outline.get(item) != outline.get(item):
            faults.append(f"{item}: reference {reference_outline.get(item, 'absent')}, "
                          f"now {outline.get(item, 'absent')}")

    missing = [pin for pin in sorted(reference_pins) if pin not in pins]
    extra = [pin for pin in sorted(pins) if pin not in reference_pins]
    changed = [pin for pin in sorted(reference_pins) if pin in pins and pins[pin] != reference_pins[pin]]
    for kind, names in (("missing", missing), ("extra", extra), ("changed", changed)):
        if names:
            shown = ", ".join(names[:MOST_SHOWN]) + (", ..." if len(names) > MOST_SHOWN else "")
            faults.append(f"{len(names)} {'pin' if len(names) == 1 else 'pins'} {kind}: {shown}")
    for pin in changed[:3]:
        reference_terms, terms = pin_terms(reference_pins[pin]), pin_terms(pins[pin])
        for term in [term for term in reference_terms if term not in terms][:4]:
            faults.append(f"pin {pin} reference {term}")
        for term in [term for term in terms if term not in reference_terms][:4]:
            faults.append(f"pin {pin} now       {term}")

    macro = outline["macro"]
    if faults:
        print(f"FAIL dropin {macro}: {listing_path} differs from {reference_path}")
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    print(f"PASS dropin {macro}: outline and {len(pins)} pins as in {reference_path}")


def main():
    actions = {"write": (write, 3), "compare": (compare, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in actions or len(sys.argv) != actions[sys.argv[1]][1] + 2:
        sys.exit("usage: lef_listing.py write LEF OUTPUT SOURCE_NAME | compare REFERENCE LISTING")
    try:
        actions[sys.argv[1]][0](*sys.argv[2:])
    except (LefError, OSError) as error:
        print(f"FAIL lef_listing: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
