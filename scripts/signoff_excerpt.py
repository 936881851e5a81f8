#!/usr/bin/env python3
"""Write a short excerpt of a sign-off run: its check lines and the key items of its report."""
import argparse
import json
import os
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

CHECK_LINE = re.compile(r"^(PASS|FAIL|N/A|OPEN|SIGNOFF) ")
# An absolute path of the machine, where a token starts
MACHINE_PATH = re.compile(r"(?<![\w./~-])/(?:var|work|tmp|home|root)(?:/\S*)?")
# Where a path ends: the separator or a character that cannot be part of one in these texts
PATH_END = r"(?=[/\s'\",;:)\]]|$)"


class ExcerptError(Exception):
    pass


def prefixes(folder, name):
    """(absolute form, name) for each way the folder can be spelled: as given and as resolved."""
    forms = {os.path.abspath(folder), os.path.realpath(folder)}
    return [(form, name) for form in forms if form != "/"]


def relative_paths(text, rewrites):
    # Longest first, so that a build folder inside the project wins over the project root.
    for form, name in sorted(rewrites, key=lambda pair: -len(pair[0])):
        start = r"(?<![\w./~-])" + re.escape(form)
        # Under the project root, a path reads relative to it, without "./".
        text = re.sub(start + "/", "" if name == "." else name + "/", text)
        text = re.sub(start + PATH_END, name, text)
    return text


def check_line(text, where):
    found = MACHINE_PATH.search(text)
    if found:
        raise ExcerptError(f"{where} keeps the absolute path {found.group(0)}, which lies under neither the "
                           f"project nor the build folder: {text}")
    return text


def read_report(report_path):
    try:
        with open(report_path) as report:
            run = json.load(report)
    except (OSError, ValueError) as error:
        raise ExcerptError(f"{report_path} cannot be read as a sign-off report: {error}")
    for key in ("name", "verdict", "checks"):
        if key not in run:
            raise ExcerptError(f"{report_path} has no '{key}': it is not a sign-off report")
    if not isinstance(run["checks"], dict):
        raise ExcerptError(f"{report_path}: 'checks' is not a table of checks")
    return run


def excerpt(log_path, report_path, rewrite):
    run = read_report(report_path)
    lines = [f"Excerpt of the sign-off run of {run['name']} (verdict {run['verdict']}): its check lines and key "
             f"items, written by scripts/signoff_excerpt.py."]
    try:
        with open(log_path) as log:
            log_lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        raise ExcerptError(f"the sign-off log cannot be read: {error}")
    checks = [(number, line) for number, line in enumerate(log_lines, 1) if CHECK_LINE.match(line)]
    if not checks:
        raise ExcerptError(f"{log_path} holds no check line of a sign-off run")
    for number, line in checks:
        lines.append(check_line(rewrite(line), f"{log_path}:{number}"))
    lines.append("")
    for name, pattern in KEY_ITEMS.items():
        items = run["checks"].get(name, {}).get("items", [])
        for index, item in enumerate(items):
            where = f"{report_path}: item {index} of check {name}"
            if not isinstance(item, dict) or not all(key in item for key in ("name", "status", "text")):
                raise ExcerptError(f"{where} lacks a name, status or text: {item!r}")
            if pattern is None or pattern.match(item["name"]):
                text = f"{name}:{item['name']}  {item['status']}  {rewrite(item['text'])[:160]}"
                lines.append(check_line(text, where))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the log of the sign-off run (its standard output)")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("out", help="the excerpt to write")
    parser.add_argument("--project", required=True, help="the project's root, the repository")
    parser.add_argument("--build", required=True,
                        help="the build folder of the run: the project's build link or the folder it resolves to")
    parser.add_argument("--build-name", default="build", help="how the excerpt names the build folder (build)")
    args = parser.parse_args()

    for folder, what in ((args.project, "project root"), (args.build, "build folder")):
        if not os.path.isdir(folder):
            sys.exit(f"FAIL signoff_excerpt: the {what} {folder} is not a folder")
    rewrites = prefixes(args.build, args.build_name) + prefixes(args.project, ".")
    try:
        lines = excerpt(args.log, args.report, lambda text: relative_paths(text, rewrites))
    except ExcerptError as error:
        sys.exit(f"FAIL signoff_excerpt: {error}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {len(lines)} lines")


if __name__ == "__main__":
    main()
