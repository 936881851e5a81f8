#!/usr/bin/env python3
"""Write a short excerpt of a sign-off run: its check lines and the key items of its report."""
import json
import re
import sys

KEY_ITEMS = {
    "slack": re.compile(r"^(setup|hold)/(func|shift)/(SS|FF)$"),
    "ir": None,
    "drc": None,
    "lvs": None,
    "routing": None,
    "power": re.compile(r"^total$"),
    "clocks": re.compile(r"^port_skew/func/SS/clk$"),
    "levels": None,
}


def main():
    log_path, report_path, out_path = sys.argv[1:4]
    with open(report_path) as report:
        run = json.load(report)
    lines = [f"Excerpt of the sign-off run of {run['name']} (verdict {run['verdict']}): its check lines and key "
             f"items, written by scripts/signoff_excerpt.py."]
    with open(log_path) as log:
        lines += [line.rstrip("\n") for line in log if re.match(r"^(PASS|FAIL|N/A|OPEN|SIGNOFF) ", line)]
    checks = run["checks"]
    lines.append("")
    for name, pattern in KEY_ITEMS.items():
        for item in checks.get(name, {}).get("items", []):
            if pattern is None or pattern.match(item["name"]):
                lines.append(f"{name}:{item['name']}  {item['status']}  {item['text'][:160]}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
