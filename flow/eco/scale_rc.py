#!/usr/bin/env python3
# Wire capacitance of the kit update

import argparse
import os
import re
import sys
from pathlib import Path

FACTOR = 1.10
METALS = range(2, 8)

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+{NUMBER}\s+-capacitance\s+)({NUMBER})(\s*)$")
VIA_RC = re.compile(rf"^set_layer_rc\s+-via\s+V\d+\s+-resistance\s+{NUMBER}\s*$")
WIRE_RC = re.compile(rf"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+{NUMBER}\s+-capacitance\s+)({NUMBER})(\s*)$")

SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$")
TABLE_OVER_UNDER = re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)$")
DIST = re.compile(rf"^DIST count (\d+) width {NUMBER}(?: diag_width {NUMBER} diag_dist {NUMBER})?$")
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
HEADER = re.compile(rf"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate(\s+{NUMBER})+|"
                    rf"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:(\s+{NUMBER})*\s*)$")


def fail(message):
    print(f"scale_rc: FAIL {message}")
    sys.exit(1)


def scaled(text):
    value = float(text)
    return "0" if value == 0 else f"{value * FACTOR:.6g}"


def scale_set_rc(source):
    lines = source.read_text().splitlines(keepends=True)
    output = []
    layers = {}
    wires = {}
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        layer = LAYER_RC.match(text)
        wire = WIRE_RC.match(text)
        if layer:
            metal = int(layer.group(2))
            if metal in layers:
                fail(f"{source}:{number}: M{metal} is set twice")
            layers[metal] = layer.group(3)
            if metal in METALS:
                text = layer.group(1) + f"{float(layer.group(3)) * FACTOR:.5E}" + layer.group(4)
        elif wire:
            wires[wire.group(2)] = wire.group(3)
            text = wire.group(1) + f"{float(wire.group(3)) * FACTOR:.5E}" + wire.group(4)
        elif not (text.strip() == "" or text.lstrip().startswith("#") or VIA_RC.match(text)):
            fail(f"{source}:{number}: line not classified: {text}")
        output.append(text + ("\n" if line.endswith("\n") else ""))
    missing = [f"M{m}" for m in METALS if m not in layers] + [w for w in ("signal", "clock") if w not in wires]
    if missing:
        fail(f"{source}: no capacitance for {', '.join(missing)}")
    for metal in sorted(layers):
        note = f"{layers[metal]} -> {float(layers[metal]) * FACTOR:.5E}" if metal in METALS else "unchanged"
        print(f"scale_rc: setRC M{metal} capacitance {note}")
    for kind in ("signal", "clock"):
        print(f"scale_rc: setRC {kind} wire capacitance {wires[kind]} -> {float(wires[kind]) * FACTOR:.5E}")
    return "".join(output)


def scale_rules(source):
    output = []
    metal = None
    kind = None
    table = None
    in_dist = False
    expected = 0
    rows_left = 0
    counts = {}
    for number, line in enumerate(source.read_text().splitlines(), 1):
        where = f"{source}:{number}"

        # Rows of an open table
        if in_dist and line != "END DIST":
            row = ROW.match(line)
            if not row or not rows_left:
                fail(f"{where}: expected {expected} rows in Metal {metal} {kind} table, found: {line}")
            rows_left -= 1
            columns = list(row.groups())
            # Scale coupling and fringe, the second and third columns, of capacitance
            # tables only. A RESOVER row holds two spacings, a third spacing and the
            # resistance, so it stays as it is.
            if metal in METALS and kind != "RESOVER":
                columns[1] = scaled(columns[1])
                columns[2] = scaled(columns[2])
            counts[metal][kind][1] += 1
            output.append(" ".join(columns))
            continue

        section = SECTION.match(line)
        single = TABLE.match(line)
        over_under = TABLE_OVER_UNDER.match(line)
        dist = DIST.match(line)
        if section:
            metal = int(section.group(1))
            kind = section.group(2)
            table = None
        elif (single or over_under) and not in_dist:
            found = int((single or over_under).group(1))
            found_kind = single.group(2) if single else "OVERUNDER"
            if found != metal or found_kind != kind:
                fail(f"{where}: table {line} outside its Metal {found} {found_kind} section")
            table = line
        elif dist:
            if table is None or in_dist:
                fail(f"{where}: DIST outside a table")
            in_dist = True
            expected = rows_left = int(dist.group(1))
            counts.setdefault(metal, {}).setdefault(kind, [0, 0])[0] += 1
        elif line == "END DIST":
            if not in_dist or rows_left:
                fail(f"{where}: END DIST outside a table or before its {expected} rows")
            in_dist = False
            table = None
        elif line.strip() == "" or HEADER.match(line):
            pass
        else:
            fail(f"{where}: line not classified: {line}")
        output.append(line)
    if table is not None or in_dist:
        fail(f"{source}: file ends inside table {table}")
    for wanted in METALS:
        if not any(counts.get(wanted, {}).get(k, [0, 0])[1] for k in ("OVER", "UNDER", "OVERUNDER")):
            fail(f"{source}: no capacitance row found for Metal {wanted}")
    total = 0
    for found in sorted(counts):
        parts = []
        for found_kind, (tables, rows) in counts[found].items():
            parts.append(f"{found_kind} {tables} tables {rows} rows")
            if found in METALS and found_kind != "RESOVER":
                total += rows
        action = "capacitance scaled, RESOVER kept" if found in METALS else "unchanged"
        print(f"scale_rc: rules Metal {found} {action}: " + ", ".join(parts))
    print(f"scale_rc: rules {total} rows scaled by {FACTOR}")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Raise wire capacitance on M2 to M7 by 10%.")
    parser.add_argument("--platform", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--set-rc", help="setRC.tcl to scale (default: the platform's)")
    parser.add_argument("--rules", help="OpenRCX rules to scale (default: the platform's rcx_patterns.rules)")
    parser.add_argument("--output-dir", help="output folder (default: $ECO_BUILD_DIR or build/eco)")
    arguments = parser.parse_args()

    platform = arguments.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            fail("neither --platform nor FLOW_HOME is given")
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    platform = Path(platform)
    set_rc = Path(arguments.set_rc or platform / "setRC.tcl")
    rules = Path(arguments.rules or platform / "rcx_patterns.rules")
    default_out = Path(__file__).resolve().parents[2] / "build" / "eco"
    out = Path(arguments.output_dir or os.environ.get("ECO_BUILD_DIR") or default_out)
    for path in (set_rc, rules):
        if not path.is_file():
            fail(f"cannot read {path}")

    # Scale the router's and estimator's layer values
    print(f"scale_rc: reading {set_rc}")
    set_rc_text = scale_set_rc(set_rc)

    # Scale the extraction tables
    print(f"scale_rc: reading {rules}")
    rules_text = scale_rules(rules)

    # Write both only when both were read
    out.mkdir(parents=True, exist_ok=True)
    for name, text in (("setRC_kit_update.tcl", set_rc_text), ("rcx_kit_update.rules", rules_text)):
        (out / name).write_text(text)
        print(f"scale_rc: wrote {out / name}")


if __name__ == "__main__":
    main()
