#!/usr/bin/env python3
# Cells banned by the kit update

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

COMPOUND_NAMES = ("AO", "AOI", "OA", "OAI", "A2O1A1I", "A2O1A1O1I", "O2A1O1I")
MIN_INPUTS = 4
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EXPECTED_FAMILIES = ("INV", "BUF", "NAND2", "NOR2", "DFFHQN", "SDFH", "ICG", "DHL", "DLL")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL")

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
DRIVE = re.compile(r"^(?P<prefix>.+?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<variant>[A-Za-z]*)$")
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*(.*?)\s*\)\s*\{\s*\\?\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


def fail(message):
    print(f"banned_cells: FAIL {message}")
    sys.exit(1)


# Read the pins, state groups and attributes of each cell
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    in_comment = False
    try:
        with opener(path, "rt", errors="strict") as stream:
            for number, line in enumerate(stream, 1):

                # Drop comments, which may span lines
                if in_comment or "/*" in line:
                    text = ""
                    rest = line
                    while rest:
                        if in_comment:
                            end = rest.find("*/")
                            if end < 0:
                                rest = ""
                            else:
                                in_comment = False
                                rest = rest[end + 2:]
                        else:
                            start = rest.find("/*")
                            if start < 0:
                                text += rest
                                rest = ""
                            else:
                                text += rest[:start]
                                in_comment = True
                                rest = rest[start + 2:]
                    line = text

                opened = line.count("{")
                closed = line.count("}")
                if opened == 0 and closed == 0:
                    if len(stack) in (2, 3) and ":" in line:
                        match = ATTRIBUTE.match(line)
                        if match:
                            kind, name, record = stack[-1]
                            record[match.group(1)] = match.group(2).strip('"')
                    continue

                # Follow the group nesting
                if opened == 1 and closed == 0:
                    match = GROUP.match(line)
                    if not match:
                        fail(f"{path}:{number}: group opening not understood: {line.strip()}")
                    kind = match.group(1)
                    name = match.group(2).strip('"')
                    record = {}
                    if len(stack) == 1 and kind == "cell":
                        cells[name] = {"pins": {}, "state": [], "attributes": record}
                    elif len(stack) == 2 and stack[1][0] == "cell":
                        cell = cells[stack[1][1]]
                        if kind == "pin":
                            cell["pins"][name] = record
                        elif kind in SEQUENTIAL_GROUPS:
                            cell["state"].append((kind, record))
                    stack.append((kind, name, record))
                elif closed == 1 and opened == 0 and re.fullmatch(r"(.*;)?\s*\}\s*;?", line.strip()):
                    if not stack:
                        fail(f"{path}:{number}: closing brace without a group")
                    stack.pop()
                else:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
    except (OSError, EOFError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if stack:
        fail(f"{path}: file ends inside group {stack[-1][0]} ({stack[-1][1]})")
    if not cells:
        fail(f"{path}: no cells")
    return cells


# Parse a Liberty function into nested tuples
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unknown symbol in {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parenthesis in {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in {text!r}")
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing symbols in {text!r}")
    return tree


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# Tell whether a function is a unate sum of two or more products, one of them of two or more inputs
def is_and_or(tree, inputs):
    table = {}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table[bits] = evaluate(tree, dict(zip(inputs, bits)))

    # Find each input's polarity and give up on a binate one
    polarity = []
    for index in range(len(inputs)):
        rises = falls = False
        for bits, value in table.items():
            if bits[index]:
                continue
            flipped = bits[:index] + (True,) + bits[index + 1:]
            if table[flipped] and not value:
                rises = True
            if value and not table[flipped]:
                falls = True
        if rises and falls:
            return False
        polarity.append(not falls)

    # List the prime implicants of the function with every input made positive
    minterms = set()
    for bits, value in table.items():
        if value:
            minterms.add(frozenset(i for i, bit in enumerate(bits) if bit == polarity[i]))
    primes = [term for term in minterms if not any(other < term for other in minterms)]
    if len(primes) < 2:
        return False
    return any(len(term) >= 2 for term in primes)


def drive_of(base):
    match = DRIVE.match(base)
    if not match or not (match.group("whole") or match.group("fraction")):
        return None
    whole = int(match.group("whole") or 0)
    fraction = float("0." + match.group("fraction")) if match.group("fraction") else 0.0
    return match.group("prefix"), whole + fraction, match.group("variant")


def signature(cell):
    pins = cell["pins"]
    inputs = tuple(sorted(p for p, a in pins.items() if a.get("direction") == "input"))
    outputs = tuple(sorted(
        (p, a.get("function", ""), a.get("state_function", ""))
        for p, a in pins.items() if a.get("direction") == "output"))
    state = tuple(sorted((kind, tuple(sorted(record.items()))) for kind, record in cell["state"]))
    gating = cell["attributes"].get("clock_gating_integrated_cell", "")
    return inputs, outputs, state, gating


def main():
    parser = argparse.ArgumentParser(description="List the masters that the kit update bans.")
    parser.add_argument("liberty", nargs="*", help="SS Liberty files (default: $WC_NLDM_LIB_FILES)")
    parser.add_argument("--output", help="list to write (default: banned_cells.txt in $ECO_BUILD_DIR or build/eco)")
    arguments = parser.parse_args()

    paths = arguments.liberty or os.environ.get("WC_NLDM_LIB_FILES", "").split()
    if not paths:
        fail("no Liberty files given and WC_NLDM_LIB_FILES is empty")
    default_folder = Path(__file__).resolve().parents[2] / "build" / "eco"
    folder = Path(os.environ.get("ECO_BUILD_DIR") or default_folder)
    target = Path(arguments.output) if arguments.output else folder / "banned_cells.txt"

    # Read every library
    cells = {}
    for path in paths:
        library = read_liberty(path)
        print(f"banned_cells: read {len(library)} cells from {path}")
        for name, cell in library.items():
            if name in cells:
                fail(f"{name} is defined twice, last in {path}")
            cells[name] = cell

    # Sort the cells by flavour and family
    records = []
    left_out = []
    for name, cell in sorted(cells.items()):
        match = CELL_NAME.match(name)
        if not match:
            left_out.append(name)
            continue
        drive = drive_of(match.group("base"))
        if drive is None:
            fail(f"{name} has no drive strength suffix")
        prefix, strength, variant = drive
        inputs = sorted(p for p, a in cell["pins"].items() if a.get("direction") == "input")
        records.append({
            "name": name, "flavour": match.group("flavour"), "prefix": prefix,
            "strength": strength, "variant": variant, "inputs": inputs,
            "signature": signature(cell), "cell": cell})
    counts = {flavour: sum(r["flavour"] == flavour for r in records) for flavour in FLAVOURS}
    print("banned_cells: " + ", ".join(f"{counts[f]} {FLAVOURS[f]}" for f in FLAVOURS) + " cells")
    if left_out:
        print(f"banned_cells: {len(left_out)} cells of no threshold flavour left out, such as {left_out[0]}")
    for flavour in FLAVOURS:
        for family in EXPECTED_FAMILIES + COMPOUND_NAMES:
            if family in COMPOUND_NAMES:
                found = any(r["flavour"] == flavour and re.fullmatch(family + r"\d*", r["prefix"])
                            for r in records)
            else:
                found = any(r["flavour"] == flavour and r["prefix"] == family for r in records)
            if not found:
                fail(f"no {FLAVOURS[flavour]} cell of the {family} family")

    # Classify compound AND-OR and OR-AND cells by their function
    compound = {}
    for record in records:
        outputs = [a for a in record["cell"]["pins"].values()
                   if a.get("direction") == "output" and a.get("function")]
        named = any(re.fullmatch(family + r"\d*", record["prefix"]) for family in COMPOUND_NAMES)
        by_function = False
        for output in outputs if not record["cell"]["state"] else []:
            try:
                tree = parse_function(output["function"])
            except ValueError as error:
                fail(f"{record['name']}: {error}")
            if not variables(tree) <= set(record["inputs"]):
                fail(f"{record['name']}: function {output['function']} uses a pin that is not an input")
            by_function = by_function or is_and_or(tree, record["inputs"])
        if named and not by_function:
            fail(f"{record['name']} is named as a compound cell but its function is not AND-OR")
        if by_function and len(record["inputs"]) >= MIN_INPUTS:
            if not named:
                print(f"banned_cells: note {record['name']} is AND-OR by function, not by name")
            compound[record["name"]] = len(record["inputs"])
    for family in COMPOUND_NAMES:
        if not any(re.fullmatch(family + r"\d*", drive_of(CELL_NAME.match(n).group("base"))[0])
                   for n in compound):
            fail(f"no banned cell of the {family} family")

    # Group the SLVT cells into families of one function
    # Cells that share a name up to the drive but differ in function or pins
    # are split, so that each function keeps its own smallest drive.
    families = {}
    for record in records:
        if record["flavour"] != "SL":
            continue
        families.setdefault(record["prefix"], {}).setdefault(record["signature"], []).append(record)
    smallest = {}
    for prefix, variants in sorted(families.items()):
        split = len(variants) > 1
        if split:
            print(f"banned_cells: note family {prefix} splits into {len(variants)} functions")
        for index, members in enumerate(variants.values(), 1):
            family = f"{prefix}#{index}" if split else prefix
            low = min(m["strength"] for m in members)
            smallest[family] = sorted((m["name"] for m in members if m["strength"] == low))
            if len({m["variant"] for m in members if m["strength"] == low}) > 1:
                print(f"banned_cells: note {family} has several cells of its smallest drive")

    # Report by reason
    print()
    print(f"Compound AND-OR and OR-AND cells of {MIN_INPUTS} or more inputs, every flavour")
    for count in sorted(set(compound.values())):
        names = sorted(n for n, c in compound.items() if c == count)
        print(f"  {count} inputs ({len(names)}):")
        for name in names:
            print(f"    {name}")
    print()
    print("Smallest drive of each SLVT family")
    sequential = []
    for family, names in sorted(smallest.items()):
        marks = [n + (" (also compound)" if n in compound else "") for n in names]
        print(f"  {family}: {', '.join(marks)}")
        if family.startswith(SEQUENTIAL_PREFIXES):
            sequential.extend(names)
    print(f"  of which sequential or clock cells ({len(sequential)}): {', '.join(sorted(sequential))}")

    # Write the list
    slvt = {n for names in smallest.values() for n in names}
    banned = sorted(set(compound) | slvt)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(name + "\n" for name in banned))
    print()
    print(f"banned_cells: compound AND-OR/OR-AND with {MIN_INPUTS}+ inputs: {len(compound)}")
    for count in sorted(set(compound.values())):
        print(f"banned_cells:   {count} inputs: {sum(c == count for c in compound.values())}")
    print(f"banned_cells: smallest SLVT drive of {len(smallest)} families: {len(slvt)}"
          f" ({len(sequential)} sequential or clock, {len(slvt & set(compound))} also compound)")
    print(f"banned_cells: total {len(banned)} masters written to {target}")


if __name__ == "__main__":
    main()
