#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_eco_cap.py  ECO changes against the 6 % cap
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Fill, decap and tap cells are layout filler, not instances of the design
FILLER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


class CapError(Exception):
    pass


def own_instances(def_path):
    count = 0
    filler = 0
    declared = None
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if not match:
                    raise CapError(f"{def_path}: unread COMPONENTS line: {text}")
                declared = int(match.group(1))
                in_components = True
                continue
            if not in_components:
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text.startswith("-"):
                continue
            match = COMPONENT.match(text)
            if not match:
                raise CapError(f"{def_path}: unread component line: {text}")
            if FILLER.match(match.group(2)):
                filler += 1
            else:
                count += 1
    if declared is None:
        raise CapError(f"{def_path}: no COMPONENTS section")
    if count + filler != declared:
        raise CapError(f"{def_path}: {count + filler} components read, {declared} declared")
    if count == 0:
        raise CapError(f"{def_path}: no instances besides fill")
    return count, filler


def frozen_figures(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("frozen")
    if not check:
        raise CapError(f"{report_path}: no frozen check in the report")
    if check.get("status") != "pass":
        raise CapError(f"{report_path}: frozen check is {check.get('status')}, not pass")
    figures = check.get("figures", {})
    values = {}
    for name in ("cells_added", "cells_moved"):
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            raise CapError(f"{report_path}: no {name} figure in the frozen check")
        values[name] = figures[name]["value"]
    return values


def main():
    parser = argparse.ArgumentParser(description="ECO added and moved instances against the cap")
    parser.add_argument("report", help="report.json of the ECO's sign-off run")
    parser.add_argument("base_def", help="the base's routed DEF")
    parser.add_argument("--limit-pct", type=float, default=6.0)
    args = parser.parse_args()

    try:
        own, filler = own_instances(args.base_def)
        figures = frozen_figures(args.report)
    except (CapError, OSError, ValueError) as error:
        print(f"check_eco_cap: FAIL: {error}")
        return 1

    changed = figures["cells_added"] + figures["cells_moved"]
    share = 100.0 * changed / own
    print(f"base own instances   {own:8d}  (standard cells, SRAMs and partitions; {filler} fill, decap and tap cells left out)")
    print(f"added                {figures['cells_added']:8d}")
    print(f"moved                {figures['cells_moved']:8d}")
    print(f"added or moved       {share:8.2f} %  (cap {args.limit_pct:.1f} %)")
    if share > args.limit_pct:
        print("check_eco_cap: FAIL: over the cap")
        return 1
    print("check_eco_cap: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
