#!/usr/bin/env python3

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"\bSDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
flops = [flop for flop in flops if not flop.group(1).lstrip("\\").startswith("spare_")]
if len(flops) < 1001:
    sys.exit(f"{source} holds {len(flops)} scan flops, too few to rewire")

victim, donor = flops[100], flops[1000]
output = re.search(r"\.QN\(\s*([^)\s]+)\s*\)", donor.group(2)).group(1)
pins = re.sub(r"\.SI\([^)]*\)", f".SI({output})", victim.group(2), count=1)
open(target, "w").write(text[:victim.start(2)] + pins + text[victim.end(2):])
print(f"SI of {victim.group(1)} now reads {output}, the QN of {donor.group(1)}")
