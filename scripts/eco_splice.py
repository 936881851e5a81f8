#!/usr/bin/env python3
"""Put the new wiring of an ECO's changed nets, routed in a scratch session, into the patched DEF."""
import argparse
import os
import sys

from def_entries import VIA_AFTER_POINT, WIRING_START, DefError, DefText, read_names, wiring


def head_of(entry):
    """A net entry up to its wiring, without the closing semicolon of an entry that has none."""
    match = WIRING_START.search(entry)
    head = entry[:match.start()] if match else entry.rstrip()[:-1]
    return head.rstrip()


def splice(patched, scratch, names):
    # The scratch session must not have moved, sized or added anything.
    for section in ("COMPONENTS", "PINS"):
        if patched.body(section) != scratch.body(section):
            raise DefError(f"{section} of {scratch.path} differ from those of {patched.path}")

    patched_nets = patched.entry_map("NETS")
    scratch_nets = scratch.entry_map("NETS")
    new_entries = {}
    for name in names:
        if name not in patched_nets:
            raise DefError(f"changed net {name} is not in {patched.path}")
        if name not in scratch_nets:
            raise DefError(f"changed net {name} is not among the nets of {scratch.path}")
        if head_of(patched_nets[name]) != head_of(scratch_nets[name]):
            raise DefError(f"changed net {name} has other pins or properties in {scratch.path}")
        if not wiring(scratch_nets[name]) and head_of(patched_nets[name]).count("(") > 1:
            raise DefError(f"changed net {name} has no wiring in {scratch.path}")
        new_entries[name] = scratch_nets[name]

    # VIA DEFINITIONS
    patched_vias = patched.entry_map("VIAS") if patched.has("VIAS") else {}
    scratch_vias = scratch.entry_map("VIAS") if scratch.has("VIAS") else {}
    added = {}
    for entry in new_entries.values():
        for via in VIA_AFTER_POINT.findall(wiring(entry)):
            if via in scratch_vias and via not in patched_vias:
                added[via] = scratch_vias[via]
            elif via in scratch_vias and scratch_vias[via] != patched_vias[via]:
                raise DefError(f"via {via} is defined differently in the two files")
    if added and not patched.has("VIAS"):
        raise DefError(f"{patched.path} has no VIAS section for {len(added)} new vias")

    # The nets come after the vias, so the nets are replaced first and the
    # offsets of the vias section still hold.
    text = patched.text
    start, body_start, body_end, count = patched.sections["NETS"]
    body = "".join(new_entries.get(name, entry) for name, entry in patched.entries("NETS"))
    text = text[:body_start] + body + text[body_end:]
    if added:
        start, body_start, body_end, count = patched.sections["VIAS"]
        header = f"VIAS {count + len(added)} ;\n"
        text = text[:start] + header + text[body_start:body_end] + "".join(added.values()) + text[body_end:]
    return text, sorted(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF whose changed nets have no wires")
    parser.add_argument("scratch", help="DEF of the routing session, held nets special")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("output", help="routed DEF to write")
    args = parser.parse_args()
    try:
        names = read_names(args.nets)
        text, added = splice(DefText(args.patched), DefText(args.scratch), names)
    except DefError as error:
        sys.exit(f"FAIL splice: {error}")
    temporary = args.output + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)
    print(f"spliced {len(names)} nets into {args.output}" + (f", new vias {' '.join(added)}" if added else ""))


if __name__ == "__main__":
    main()
