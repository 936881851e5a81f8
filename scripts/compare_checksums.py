#!/usr/bin/env python3
"""Compares built files with a record of their SHA-256 checksums."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")
COMMIT = re.compile(r"^commit ([0-9a-f]{40})$")


def read_record(path):
    """The checksums by path, and the commit that the record names, if any."""
    recorded = {}
    commit = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = COMMIT.match(line)
        if match:
            if commit:
                raise ValueError(f"{path} names a commit twice")
            commit = match.group(1)
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"line {number} of {path} is not a checksum and a path, nor a commit: {line!r}")
        checksum, name = match.groups()
        if name in recorded:
            raise ValueError(f"{path} gives {name} twice")
        recorded[name] = checksum
    return recorded, commit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="checksum record, one 'SHA256  PATH' line a file, at most one 'commit HASH' "
                        "line, # for comments")
    parser.add_argument("root", help="folder that the record's paths are relative to")
    parser.add_argument("files", nargs="*",
                        help="every path that the record must hold, and no other, as NAME or NAME=PATH where the "
                        "file that the record names NAME lies at PATH under the root; without any, every path "
                        "of the record")
    parser.add_argument("--commit", help="full hash of the commit that the files were built from, which must be "
                        "the record's")
    args = parser.parse_args()

    try:
        recorded, commit = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"CHECKSUMS FAIL: {error}")
        return 1
    if not recorded:
        print(f"CHECKSUMS FAIL: {args.record} holds no checksum")
        return 1
    if args.commit and commit is None:
        print(f"CHECKSUMS FAIL: {args.record} names no commit")
        return 1
    if args.commit and args.commit != commit:
        print(f"CHECKSUMS FAIL: the files were built from commit {args.commit}, and {args.record} names {commit}")
        return 1

    entries = args.files or sorted(recorded)
    places = dict(entry.split("=", 1) if "=" in entry else (entry, entry) for entry in entries)

    missing = [name for name in places if name not in recorded]
    extra = sorted(set(recorded) - set(places))
    if missing or extra:
        for name in missing:
            print(f"CHECKSUMS FAIL: {args.record} has no checksum of {name}")
        for name in extra:
            print(f"CHECKSUMS FAIL: {args.record} names {name}, which is not compared")
        return 1

    failed = 0
    for name, place in places.items():
        path = Path(args.root) / place
        if not path.is_file():
            print(f"FAIL {name}: {path} is missing")
            failed += 1
            continue
        built = sha256(path)
        if built == recorded[name]:
            print(f"match {name} {built}")
        else:
            print(f"FAIL {name}: recorded {recorded[name]}, built {built}")
            failed += 1

    if failed:
        print(f"CHECKSUMS FAIL: {failed} of {len(places)} files differ from {args.record}")
        return 1
    print(f"CHECKSUMS PASS: all {len(places)} files match {args.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
