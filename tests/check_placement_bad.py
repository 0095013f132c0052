#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_placement_bad.py  Spoiled placements that check_placement must fail
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# Each case spoils the placed DEF in one way and names the item that must fail
CASES = {
    "pin_sides": (r"\+ LAYER M5 ", "+ LAYER M4 ", 0),
    "macro_orientation": (r"(fakeram7_128x64 \+ FIXED \( -?\d+ -?\d+ \)) FN ;", r"\1 S ;", 1),
    "scan_chains": (r"\( \S+ SI \) ", "", 1),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the spoiled copies")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_placement.py")
    os.makedirs(arguments.out, exist_ok=True)
    missed = []
    for item, (pattern, replacement, count) in CASES.items():
        spoiled, changes = re.subn(pattern, replacement, text, count=count)
        if changes == 0:
            print(f"{item}: the DEF has nothing to spoil")
            missed.append(item)
            continue
        path = os.path.join(arguments.out, f"{item}.def")
        with open(path, "w") as handle:
            handle.write(spoiled)
        result = subprocess.run([sys.executable, checker, "--def", path, "--config", arguments.config,
                                 "--lef", *arguments.lef], capture_output=True, text=True)
        caught = result.returncode == 1 and re.search(rf"^FAIL  {item} ", result.stdout, re.M)
        print(f"{item}: {'caught' if caught else 'MISSED'} (exit {result.returncode})")
        if not caught:
            print(result.stdout)
            missed.append(item)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
