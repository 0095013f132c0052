#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_route.py  Routed level against its overflow, DRC and slack targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")


def last_number(text, pattern, what):
    found = re.findall(pattern, text)
    if not found:
        raise ReportError(f"no {what} found")
    return float(found[-1])


def corner_slacks(text):
    """{corner: {"setup": slack, "hold": slack}} from the final corner report."""
    slacks = {}
    for block in re.split(r"^==== corner ", text, flags=re.M)[1:]:
        corner = block.split()[0]
        for kind in ("setup", "hold"):
            match = re.search(rf"^-- {kind}\n(.*?)(?=^-- |\Z)", block, re.S | re.M)
            values = re.findall(r"^\S+\s+(-?[\d.]+)\s*$", match.group(1), re.M) if match else []
            if not values:
                raise ReportError(f"no {kind} slack for corner {corner}")
            slacks.setdefault(corner, {})[kind] = min(float(value) for value in values)
    if not slacks:
        raise ReportError("no corner in the final corner report")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the flow's reports folder of the level")
    parser.add_argument("--logs", required=True, help="the flow's logs folder of the level")
    arguments = parser.parse_args()
    reports, logs = Path(arguments.reports), Path(arguments.logs)

    lines, failures = [], []

    def item(name, passed, detail):
        lines.append(f"{'pass' if passed else 'FAIL'}  {name:<16} {detail}")
        if not passed:
            failures.append(name)

    try:
        overflow = read(reports / "congestion_final.rpt").count("violation type:")
        markers = read(reports / "5_route_drc.rpt").count("violation type:")
        route_log = read(logs / "5_2_route.log")
        router = last_number(route_log, r"Number of violations = (\d+)", "router violation count")
        antennas = last_number(route_log, r"ANT-0002\] Found (\d+) net violations", "antenna count")
        slacks = corner_slacks(read(reports / "6_final_corners.rpt"))
        utilization = last_number(read(logs / "6_report.log"), r"Design area [\d.]+ um\^2 ([\d.]+)% utilization",
                                  "utilization")
    except ReportError as error:
        print(f"check_route: {error}")
        return 2

    item("global_route", overflow == 0, f"{overflow} gcell edges over capacity after the last global route")
    item("detailed_route", markers == 0 and router == 0,
         f"{int(router)} violations at the router's end, {markers} markers in 5_route_drc.rpt")
    item("antenna", antennas == 0, f"{int(antennas)} nets over the antenna ratio")
    for corner, values in sorted(slacks.items()):
        item(f"slack_{corner}", min(values.values()) >= 0,
             f"setup {values['setup']:.2f} ps, hold {values['hold']:.2f} ps")
    lines.append(f"info  utilization      {utilization:.0f} % with fill left out")

    print("\n".join(lines))
    if failures:
        print(f"check_route: FAIL ({', '.join(failures)})")
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
