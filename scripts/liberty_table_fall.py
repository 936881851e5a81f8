#!/usr/bin/env python3
"""Compare the timing tables of two Liberty views of one cell and print the largest fall of each kind."""
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|related_pin\s*:\s*"?([^";]+)"?\s*;'
                   r'|timing_type\s*:\s*"?([^";]+)"?\s*;|values\s*\(([^;]*)\)\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:e-?\d+)?')


def read_tables(path):
    with open(path) as liberty:
        text = liberty.read()
    stack = []
    timing = None
    tables = {}
    for match in TOKEN.finditer(text):
        group, name, related, timing_type, values = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == "timing":
                timing = {"related": "", "type": ""}
        elif match.group(0) == "}":
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            stack.pop()
        elif related is not None and timing is not None:
            timing["related"] = related.strip()
        elif timing_type is not None and timing is not None:
            timing["type"] = timing_type.strip()
        elif values is not None and any(kind == "timing" for kind, _ in stack):
            pins = [name for kind, name in stack if kind == "pin"]
            if not pins:
                raise SystemExit(f"{path}: a timing table outside a pin")
            key = (pins[0], timing["related"], timing["type"], stack[-1][0])
            tables.setdefault(key, []).append([float(number) for number in NUMBER.findall(values)])
    if not tables:
        raise SystemExit(f"{path}: no timing tables")
    return tables


def kind_of(key):
    timing_type, table = key[2], key[3]
    if "constraint" not in table:
        return "delay or slew"
    for check in ("setup", "hold", "recovery", "removal", "minimum_period", "min_pulse_width"):
        if check in timing_type:
            return check
    return timing_type


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: liberty_table_fall.py REFERENCE.lib OTHER.lib")
    reference = read_tables(sys.argv[1])
    other = read_tables(sys.argv[2])
    if set(reference) != set(other):
        raise SystemExit("the two views do not hold the same timing groups")

    worst = {}
    changed = 0
    for key, reference_values in reference.items():
        if len(reference_values) != len(other[key]):
            raise SystemExit(f"table count differs on {key}")
        for first, second in zip(reference_values, other[key]):
            if len(first) != len(second):
                raise SystemExit(f"table size differs on {key}")
            if max(abs(a - b) for a, b in zip(first, second)) <= 0.005:
                continue
            changed += 1
            fall = max(a - b for a, b in zip(first, second))
            kind = kind_of(key)
            if kind not in worst or fall > worst[kind][0]:
                worst[kind] = (fall, key)

    print(f"tables changed: {changed}")
    for kind, (fall, key) in sorted(worst.items()):
        pin, related, timing_type, table = key
        print(f"{kind}: largest fall {fall:.2f} ps at {pin} from {related} ({timing_type}, {table})")


if __name__ == "__main__":
    main()
