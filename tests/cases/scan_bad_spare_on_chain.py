#!/usr/bin/env python3

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"\bSDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
spares = [flop for flop in flops if flop.group(1).lstrip("\\").startswith("spare_")]
chained = [flop for flop in flops if not flop.group(1).lstrip("\\").startswith("spare_")]
if not spares or len(chained) < 101:
    sys.exit(f"{source} holds {len(spares)} spare registers and {len(chained)} other scan flops")

# The spare takes the chain's net into the 100th flop and that flop's scan
# enable, and the flop now reads the spare's QN.
spare, victim = spares[0], chained[100]
chain_net = re.search(r"\.SI\(\s*([^)\s]+)\s*\)", victim.group(2)).group(1)
enable_net = re.search(r"\.SE\(\s*([^)\s]+)\s*\)", victim.group(2)).group(1)
splice = "spare_on_chain"
spare_pins = re.sub(r"\.SI\([^)]*\)", f".SI({chain_net})", spare.group(2), count=1)
spare_pins = re.sub(r"\.SE\([^)]*\)", f".SE({enable_net})", spare_pins, count=1) + f",\n    .QN({splice})"
victim_pins = re.sub(r"\.SI\([^)]*\)", f".SI({splice})", victim.group(2), count=1)
edits = sorted([(spare.start(2), spare.end(2), spare_pins), (victim.start(2), victim.end(2), victim_pins)])
for start, end, pins in reversed(edits):
    text = text[:start] + pins + text[end:]
module = re.search(r"\bmodule\s+dru_bank\b[^;]*;", text)
text = text[:module.end()] + f"\n wire {splice};" + text[module.end():]
open(target, "w").write(text)
print(f"{spare.group(1)} now sits on the chain ahead of {victim.group(1)}")
