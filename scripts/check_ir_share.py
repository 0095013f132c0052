#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_ir_share.py  Static IR drop of each level against its share
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import tomllib


class ShareError(Exception):
    pass


def level_drops(path):
    """Worst drop in percent and the drop of each supply net, from report.json."""
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ShareError(f"cannot read {path}: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ShareError(f"{path}: the ir check did not run")
    if check.get("status") not in ("pass", "fail"):
        raise ShareError(f"{path}: the ir check ended as {check.get('status')}")

    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise ShareError(f"{path}: no ir_drop_pct figure")

    nets = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        value = re.match(r"^\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if not value:
            raise ShareError(f"{path}: unreadable item {item.get('name')}: {item.get('text', '')[:60]}")
        nets[item["name"][len("drop/"):]] = float(value.group(1))
    return float(figure), nets


def level_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ShareError(f"cannot read {path}: {error}")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise ShareError(f"{path}: no [limits] ir_drop_pct")
    return float(limit)


def main():
    parser = argparse.ArgumentParser(description="IR drop of each level and of the levels together")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS"),
                        help="level name, its report.json or --out folder, and its limits file")
    parser.add_argument("--total", type=float, default=3.0, help="drop of all levels on one rail, percent")
    arguments = parser.parse_args()

    levels = []
    try:
        for name, report, limits in arguments.level:
            worst, nets = level_drops(report)
            levels.append((name, worst, nets, level_limit(limits)))
    except ShareError as error:
        print(f"check_ir_share: {error}")
        return 2

    failures = 0
    print(f"{'level':<10} {'net':<6} {'drop %':>7} {'limit %':>8}")
    for name, worst, nets, limit in levels:
        for net, drop in sorted(nets.items()):
            print(f"{name:<10} {net:<6} {drop:7.3f}")
        verdict = "pass" if worst <= limit else "FAIL"
        failures += verdict != "pass"
        print(f"{name:<10} {'worst':<6} {worst:7.3f} {limit:8.2f}  {verdict}")

    # Drops of the levels add on each rail. Where a level names no nets, its
    # worst drop stands for every rail.
    rails = sorted(set().union(*(nets for _, _, nets, _ in levels))) or ["all"]
    for rail in rails:
        total = sum(nets.get(rail, worst) for _, worst, nets, _ in levels)
        verdict = "pass" if total <= arguments.total else "FAIL"
        failures += verdict != "pass"
        print(f"{'together':<10} {rail:<6} {total:7.3f} {arguments.total:8.2f}  {verdict}")

    if failures:
        print(f"check_ir_share: FAIL, drops over their limits: {failures}")
        return 1
    print("check_ir_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
