#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing_summary.py  Flat register and port slack by mode and corner
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a number") from None


def read_report(path):
    figures = {}
    references = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "reference" and len(fields) == 6:
            clock, pin = fields[1], fields[2]
            arrival, mean, mean_all = (number(field, where) for field in fields[3:])
            references[clock] = (pin, arrival, mean, mean_all)
        elif len(fields) == 2 and fields[0] in FIGURES:
            figures[fields[0]] = number(fields[1], where)
        elif len(fields) == 2 and fields[0] in ("corner", "mode"):
            continue
        else:
            raise ValueError(f"{where}: unparsed line '{line}'")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if not references:
        raise ValueError(f"{path}: no port references")
    return figures, references


def read_ports(path, references):
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    ports = []
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            raise ValueError(f"{where}: unparsed line '{line}'")
        name, direction, clock = fields[:3]
        setup, hold = (None if field == "none" else number(field, where) for field in fields[3:])
        if clock not in references and clock != "none":
            raise ValueError(f"{where}: {clock} has no port reference")
        ports.append((name, direction, clock, setup, hold))
    if not any(setup is not None or hold is not None for *_, setup, hold in ports):
        raise ValueError(f"{path}: no timed port path")
    return ports


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def cell(value, width):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    sessions = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                path = args.folder / f"{mode}_{corner}.rpt"
                if not path.is_file():
                    raise ValueError(f"{path}: missing")
                figures, references = read_report(path)
                ports = read_ports(args.folder / f"{mode}_{corner}.ports", references)
                sessions.append((mode, corner, figures, references, ports))
    except ValueError as error:
        print(f"flat_timing_summary: {error}")
        return 2

    failed = False
    print("Register to register paths (ps)")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}")
    for mode, corner, figures, _, _ in sessions:
        missed = figures["setup_wns"] < 0 or figures["hold_wns"] < 0
        failed |= missed
        print(f"{mode:6} {corner:6} {figures['setup_wns']:10.2f} {figures['setup_tns']:11.2f} "
              f"{figures['hold_wns']:9.2f} {figures['hold_tns']:10.2f}  {'fail' if missed else 'pass'}")

    # Port paths by clock
    print()
    print("Port paths by the clock of the port's delay (ps); the reference register is the top's")
    print("register nearest the mean clock arrival of the top's own registers, as at sign-off")
    print(f"{'mode':6} {'corner':6} {'clock':8} {'setup':>9} {'hold':>9}  {'':4}  {'reference':>9} "
          f"{'top mean':>9} {'all mean':>9}  reference register")
    for mode, corner, _, references, ports in sessions:
        for clock in sorted({port[2] for port in ports}):
            setup = worst(port[3] for port in ports if port[2] == clock)
            hold = worst(port[4] for port in ports if port[2] == clock)
            missed = any(value is not None and value < 0 for value in (setup, hold))
            failed |= missed
            pin, arrival, mean, mean_all = references.get(clock, ("", None, None, None))
            print(f"{mode:6} {corner:6} {clock:8} {cell(setup, 9)} {cell(hold, 9)}  {'fail' if missed else 'pass'}"
                  f"  {cell(arrival, 9)} {cell(mean, 9)} {cell(mean_all, 9)}  {pin}")
        untimed = sorted(port[0] for port in ports if port[3] is None and port[4] is None)
        if untimed:
            print(f"{'':14}{len(untimed)} ports without a timed path: {' '.join(untimed)}")

    # Port groups
    print()
    print("Worst slack of each port group, setup/hold (ps)")
    groups = {}
    for index, (_, _, _, _, ports) in enumerate(sessions):
        for name, direction, clock, setup, hold in ports:
            key = (re.sub(r"\[\d+\]$", "", name), direction, clock)
            slacks = groups.setdefault(key, [[None, None] for _ in sessions])[index]
            slacks[0] = worst((slacks[0], setup))
            slacks[1] = worst((slacks[1], hold))
    titles = [f"{mode} {corner}" for mode, corner, *_ in sessions]
    print(f"{'group':20} {'direction':9} {'clock':8}" + "".join(f" {title:>17}" for title in titles))
    for (group, direction, clock), slacks in sorted(groups.items()):
        columns = "".join(f" {cell(setup, 8)}/{cell(hold, 8).strip():<8}" for setup, hold in slacks)
        print(f"{group:20} {direction:9} {clock:8}{columns}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
