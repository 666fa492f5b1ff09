#!/usr/bin/env python3
"""Hold margins by interface and clock arrival at the port registers."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Interfaces by port name, first match wins
INTERFACES = (
    ("request lanes", ("req",)),
    ("line-tag port", ("line_",)),
    ("policy link", ("pol_",)),
    ("APB", ("apb_",)),
    ("scan inputs", ("scan_in", "scan_apb_in")),
    ("scan enable", ("scan_en",)),
    ("resets", ("rst_n", "presetn")),
)


def fail(message):
    print(f"hold_margins: FAIL {message}")
    sys.exit(1)


def interface(start):
    if "/" in start:
        return "inside"
    for name, prefixes in INTERFACES:
        if start.startswith(prefixes):
            return name
    fail(f"start point {start} belongs to no interface")


def read_run(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    hold = {}
    setup = None
    arrival = {}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number} has {len(fields)} fields, not 7: {line}")
            side, check = fields[1], fields[2]
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                fail(f"{path}:{number} has no slack: {line}")
            rows += 1
            if side == "max" and check == "setup":
                setup = slack if setup is None else min(setup, slack)
            elif side == "min" and check == "hold":
                group = interface(fields[6])
                hold[group] = min(hold.get(group, slack), slack)
        elif fields[0] == "reference":
            if len(fields) != 4:
                fail(f"{path}:{number} has {len(fields)} fields, not 4: {line}")
            arrival[fields[1]] = float(fields[3]) * 1000
    if rows == 0 or setup is None or "inside" not in hold:
        fail(f"{path} holds no setup or no internal hold slack")
    return setup, hold, arrival


def pairs(text, kind):
    name, _, values = text.partition("=")
    if not values:
        fail(f"{kind} {text} is not NAME=VALUE")
    return name, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--interface", action="append", default=[],
                        help="NAME=PS, least hold at FF in the functional mode")
    parser.add_argument("--inside", type=float, help="least hold inside the block, every mode and corner")
    parser.add_argument("--arrival", action="append", default=[],
                        help="CLOCK=SS:PS,TT:PS,FF:PS, the mean arrival to keep")
    parser.add_argument("--window", type=float, default=5.0, help="largest arrival change in ps")
    arguments = parser.parse_args()

    runs = {}
    for mode in MODES:
        for corner in CORNERS:
            runs[mode, corner] = read_run(arguments.signoff / "timing" / mode / corner / "sta.tsv")

    # Report every run
    groups = ["inside"] + [name for name, _ in INTERFACES]
    print(f"hold_margins: {arguments.signoff}, slack in ps")
    print("  mode   corner   setup  " + "  ".join(f"{group:>13}" for group in groups))
    for (mode, corner), (setup, hold, arrival) in runs.items():
        cells = "  ".join(f"{hold[group]:13.2f}" if group in hold else f"{'-':>13}" for group in groups)
        print(f"  {mode:6} {corner:6} {setup:7.1f}  {cells}")
    for (mode, corner), (setup, hold, arrival) in runs.items():
        if mode == "func":
            text = ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(arrival.items()))
            print(f"  mean clock arrival at the port registers, {corner}: {text}")

    # Compare with the floors
    failures = []
    for text in arguments.interface:
        name, value = pairs(text, "interface")
        hold = runs["func", "FF"][1]
        if name not in hold:
            failures.append(f"no hold path from the {name} interface at FF")
        elif hold[name] < float(value):
            failures.append(f"{name} hold {hold[name]:.2f} ps at FF is below {value} ps")
        else:
            print(f"hold_margins: {name} {hold[name]:.2f} ps at FF, at least {value} ps")
    if arguments.inside is not None:
        for (mode, corner), (setup, hold, arrival) in runs.items():
            if hold["inside"] < arguments.inside:
                failures.append(f"hold inside the block {hold['inside']:.2f} ps in {mode} at {corner} "
                                f"is below {arguments.inside} ps")
        worst = min(run[1]["inside"] for run in runs.values())
        print(f"hold_margins: inside the block at least {worst:.2f} ps over both modes and three corners")
    for text in arguments.arrival:
        clock, values = pairs(text, "arrival")
        for item in values.split(","):
            corner, _, value = item.partition(":")
            arrival = runs["func", corner][2] if corner in CORNERS else {}
            if clock not in arrival:
                failures.append(f"no mean arrival of {clock} at {corner}")
                continue
            change = arrival[clock] - float(value)
            if abs(change) > arguments.window:
                failures.append(f"{clock} arrives {arrival[clock]:.1f} ps at {corner}, "
                                f"{change:+.1f} ps from {value} ps")
            else:
                print(f"hold_margins: {clock} arrives {arrival[clock]:.1f} ps at {corner}, {change:+.1f} ps from {value} ps")

    for failure in failures:
        print(f"hold_margins: {failure}")
    if failures:
        fail(f"{len(failures)} margins missed")
    print("hold_margins: PASS")


if __name__ == "__main__":
    main()
