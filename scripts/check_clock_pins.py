#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_pins.py  SRAM and register clock pin slew by corner and mode
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^(corner|mode) (\S+)$")
REGISTERS = re.compile(r"^registers (\d+) worst_slew ([0-9.]+) (\S*)$")
SRAM_COUNT = re.compile(r"^srams (\d+)$")
SRAM = re.compile(r"^sram (\S+) slew ([0-9.]+) arrival (-?[0-9.]+) peers (\d+) "
                  r"peer_mean (-?[0-9.]+) offset (-?[0-9.]+)$")


def read_report(path):
    report = {"srams": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        for pattern, kind in ((HEADER, "header"), (REGISTERS, "registers"),
                              (SRAM_COUNT, "count"), (SRAM, "sram")):
            match = pattern.match(line)
            if match:
                break
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if kind == "header":
            report[match.group(1)] = match.group(2)
        elif kind == "registers":
            report["registers"] = (int(match.group(1)), float(match.group(2)), match.group(3))
        elif kind == "count":
            report["count"] = int(match.group(1))
        else:
            report["srams"].append({
                "pin": match.group(1), "slew": float(match.group(2)),
                "arrival": float(match.group(3)), "peers": int(match.group(4)),
                "offset": float(match.group(6))})
    for key in ("corner", "mode", "registers", "count"):
        if key not in report:
            raise ValueError(f"{path}: no '{key}' line")
    if report["count"] != len(report["srams"]):
        raise ValueError(f"{path}: {report['count']} SRAMs announced, {len(report['srams'])} listed")
    return report


def main():
    parser = argparse.ArgumentParser(description="Judge clock pin slew at every corner and mode")
    parser.add_argument("reports", type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--limit", type=float, default=60.0, help="clock pin slew limit, ps")
    parser.add_argument("--offset", type=float, default=44.4,
                        help="largest SRAM clock arrival from its registers' mean, ps "
                             "(5 %% of the 888 ps clock, as sign-off holds port registers)")
    args = parser.parse_args()

    failures = []
    print(f"{'corner':6} {'mode':6} {'registers':>9} {'reg. slew':>9} {'SRAM slew':>9} "
          f"{'SRAM pin':40} {'offset min':>10} {'offset max':>10}")
    try:
        for corner in args.corners:
            for mode in args.modes:
                path = args.reports / f"{mode}_{corner}.rpt"
                if not path.is_file():
                    raise ValueError(f"{path}: missing")
                report = read_report(path)
                if (report["corner"], report["mode"]) != (corner, mode):
                    raise ValueError(f"{path}: holds {report['corner']} {report['mode']}")
                if len(report["srams"]) != args.srams:
                    failures.append(f"{corner} {mode}: {len(report['srams'])} SRAM clock pins, "
                                    f"{args.srams} expected")
                registers, register_slew, register_pin = report["registers"]
                if registers == 0:
                    raise ValueError(f"{path}: no register clock pins")
                if register_slew > args.limit:
                    failures.append(f"{corner} {mode}: register {register_pin} at {register_slew:.2f} ps")
                worst = max(report["srams"], key=lambda sram: sram["slew"], default=None)
                for sram in report["srams"]:
                    if sram["slew"] > args.limit:
                        failures.append(f"{corner} {mode}: SRAM {sram['pin']} at {sram['slew']:.2f} ps")
                    if sram["peers"] == 0:
                        failures.append(f"{corner} {mode}: SRAM {sram['pin']} talks to no register")
                    elif abs(sram["offset"]) > args.offset:
                        failures.append(f"{corner} {mode}: SRAM {sram['pin']} clocked {sram['offset']:.2f} ps "
                                        f"from its registers' mean")
                offsets = [sram["offset"] for sram in report["srams"]] or [0.0]
                print(f"{corner:6} {mode:6} {registers:9d} {register_slew:9.2f} "
                      f"{worst['slew'] if worst else 0.0:9.2f} {worst['pin'] if worst else '-':40} "
                      f"{min(offsets):10.2f} {max(offsets):10.2f}")
    except ValueError as error:
        print(f"check_clock_pins: {error}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"check_clock_pins: PASS, every clock pin at or under {args.limit:.0f} ps, "
          f"every SRAM within {args.offset:.0f} ps of its registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
