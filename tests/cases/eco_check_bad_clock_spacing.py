"""Copy a routed ECO DEF with one more M3 wire on the first changed net, one track beside a clock rule wire."""
import re
import sys

routed, nets_file, output = sys.argv[1:4]
with open(routed) as handle:
    text = handle.read()
with open(nets_file) as handle:
    changed = handle.readline().strip()

# A vertical M3 segment of a net with a non-default rule, away from its pins
segment = re.compile(r"^\s+(?:\+ ROUTED|NEW) M3 \( (\d+) (\d+) \) \( \* (\d+) \)$", re.M)
found = None
for entry in re.finditer(r"^    - (\S+) .*?\+ NONDEFAULTRULE \S+\n(.*?);\n", text, re.M | re.S):
    for match in segment.finditer(entry.group(2)):
        x, low, high = (int(value) for value in match.groups())
        if abs(high - low) >= 400:
            found = (entry.group(1), x, min(low, high), max(low, high))
            break
    if found:
        break
if found is None:
    sys.exit("no M3 segment of a clock rule net")
name, x, low, high = found

start = text.find(f"\n    - {changed} ")
wiring = text.find("+ ROUTED ", start)
if start < 0 or wiring < 0 or wiring > text.find(";\n", start):
    sys.exit(f"changed net {changed} has no wiring")
extra = f"+ ROUTED M3 ( {x + 36} {low + 100} ) ( * {high - 100} )\n      NEW "
with open(output, "w") as handle:
    handle.write(text[:wiring] + extra + text[wiring + len("+ ROUTED "):])
print(f"{changed} gets an M3 wire at x {x + 36} beside {name}")
