#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# target_checks_bad.py  Faulty inputs for the target check scripts
# -----------------------------------------------------------------------------

# Deliberate test bugs: a partition DEF without its banks, a top DEF with
# u_part3 moved 6 um east, a DEF cut short, and sign-off reports with a
# partition drop over its share or with no drop figure.

import argparse
import json
import os
import re
import sys


def ir_report(drops, figure=True):
    check = {
        "status": "pass",
        "items": [{"name": f"drop/{net}", "status": "pass", "text": f"{value} % (at most 5), {value} mV at u_x (1, 1)"}
                  for net, value in drops.items()],
        "figures": {},
        "notes": [],
    }
    if figure:
        check["figures"]["ir_drop_pct"] = {"value": max(drops.values()), "recorded": False, "scale": None}
    return {"verdict": "PARTIAL", "figures": {}, "checks": {"ir": check}}


def main():
    parser = argparse.ArgumentParser(description="Write faulty inputs for the target checks")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Partition without its banks
    text = open(arguments.part_def).read()
    banks = re.compile(r"^\s*- \S+ fakeram\w* \+ [^;]*;\n", re.M)
    if not banks.search(text):
        print(f"target_checks_bad: no banks in {arguments.part_def}")
        return 2
    with open(os.path.join(arguments.out, "part_no_banks.def"), "w") as handle:
        handle.write(banks.sub("", text))
    with open(os.path.join(arguments.out, "part_cut.def"), "w") as handle:
        handle.write(text[:len(text) // 3])

    # u_part3 moved 6 um east, which widens its channel past 12 um
    text = open(arguments.top_def).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    place = re.compile(r"^(\s*- u_part3 \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)")
    lines = text.split("\n")
    moved = 0
    for index, line in enumerate(lines):
        match = place.match(line)
        if match:
            lines[index] = place.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + 6 * units}", line)
            moved += 1
    if moved != 1:
        print(f"target_checks_bad: u_part3 placed {moved} times in {arguments.top_def}")
        return 2
    with open(os.path.join(arguments.out, "top_wide_channel.def"), "w") as handle:
        handle.write("\n".join(lines))

    # Sign-off reports: sound, partition over its share, no figure
    reports = {
        "part_sound": ir_report({"VDD": 0.31, "VSS": 0.28}),
        "top_sound": ir_report({"VDD": 2.1, "VSS": 1.9}),
        "part_over": ir_report({"VDD": 0.62, "VSS": 0.28}),
        "part_no_figure": ir_report({"VDD": 0.31, "VSS": 0.28}, figure=False),
    }
    for name, report in reports.items():
        os.makedirs(os.path.join(arguments.out, name), exist_ok=True)
        with open(os.path.join(arguments.out, name, "report.json"), "w") as handle:
            json.dump(report, handle, indent=1)

    print(f"target_checks_bad: faulty inputs in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
