#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_manifests.py  Files alike in two hand-off manifests
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*(\d+)\s+([0-9a-f]{64})\s+(\S+)$")
HEADER = re.compile(r"^#|^(revision|commit|run)\s|^\s*size\s+sha256\s+file$")


class ManifestError(Exception):
    pass


def read_manifest(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or HEADER.match(text):
                continue
            match = ENTRY.match(text)
            if not match:
                raise ManifestError(f"{path}:{number}: unread line: {text}")
            entries[match.group(3)] = (int(match.group(1)), match.group(2))
    if not entries:
        raise ManifestError(f"{path}: no files listed")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Files that two hand-off manifests must give alike")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        first = read_manifest(args.first)
        second = read_manifest(args.second)
    except (ManifestError, OSError) as error:
        print(f"compare_manifests: FAIL: {error}")
        return 1

    failed = False
    for name in args.files:
        if name not in first or name not in second:
            print(f"compare_manifests: FAIL: {name} is not in both manifests")
            failed = True
            continue
        size, digest = first[name]
        if second[name] != (size, digest):
            print(f"compare_manifests: FAIL: {name} differs: {digest} against {second[name][1]}")
            failed = True
            continue
        print(f"same  {digest}  {size:>10}  {name}")
    if failed:
        return 1
    print(f"compare_manifests: PASS, {len(args.files)} files alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
