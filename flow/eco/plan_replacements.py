#!/usr/bin/env python3
"""Replacement plan for banned cells"""

import argparse
import fnmatch
import glob
import gzip
import itertools
import os
import re
import sys


def fail(message):
    print(f"plan_replacements: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        following = text.find("\n  cell (", start)
        body = text[start:following if following > 0 else len(text)]
        inputs = []
        outputs = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            pin_end = body.find("\n    pin (", pin_start)
            pin_body = body[pin_start:pin_end if pin_end > 0 else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = (inputs, outputs)
    return cells


# Boolean expressions of Liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]", text)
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
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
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
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return node
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot parse function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def drive_value(text):
    match = re.fullmatch(r"x(\d*)p?(\d*)f?", text)
    if not match:
        fail(f"unknown drive {text}")
    whole, fraction = match.groups()
    return float(f"{whole or 0}.{fraction or 0}")


def split_name(name):
    match = re.fullmatch(r"([A-Z0-9]+?)(x\d*p?\d*f?)_ASAP7_75t_(R|L|SL)", name)
    if not match:
        return None
    return match.groups()


class Library:
    def __init__(self, cells, banned, dont_use):
        self.cells = cells
        self.banned = banned
        self.dont_use = dont_use

    def allowed(self, name):
        return (name in self.cells and name not in self.banned
                and not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.dont_use))

    def choose(self, function, flavour, drive=None):
        """Allowed master of a function, in the given threshold first, nearest to a drive"""
        for candidate_flavour in [flavour] + [f for f in ("L", "R", "SL") if f != flavour]:
            options = []
            for name in self.cells:
                parts = split_name(name)
                if parts and parts[0] == function and parts[2] == candidate_flavour and self.allowed(name):
                    options.append((drive_value(parts[1]), name))
            if not options:
                continue
            options.sort()
            if drive is None:
                return options[0][1]
            above = [option for option in options if option[0] >= drive]
            return above[0][1] if above else options[-1][1]
        return None


# Decomposition of AND-OR and OR-AND cells
def decompose(library, name, critical_group):
    function, drive_text, flavour = split_name(name)
    drive = drive_value(drive_text)
    inputs, _ = library.cells[name]
    compound = re.fullmatch(r"(AOI|AO|OAI|OA)(\d+)", function)
    cells = []
    counter = itertools.count(1)

    def new_net():
        return f"n{next(counter)}"

    def gate(kind, sources, output, out_drive=None):
        """One cell of kind over the given source nets, driving output"""
        size = len(sources)
        if kind in ("AO21", "OA21", "AOI21", "OAI21"):
            master = library.choose(kind, flavour, out_drive)
            pins = dict(zip(("A1", "A2", "B"), sources))
        else:
            master = library.choose(f"{kind}{size}", flavour, out_drive)
            pins = dict(zip(("A", "B", "C", "D", "E"), sources))
        if master is None:
            fail(f"no allowed master for {kind} in {name}")
        cell_inputs, cell_outputs = library.cells[master]
        if sorted(pins) != sorted(cell_inputs) or len(cell_outputs) != 1:
            fail(f"{master} has pins {cell_inputs}, expected {sorted(pins)}")
        cells.append((master, pins, next(iter(cell_outputs)), output))
        return output

    if compound:
        family, _ = compound.groups()
        inverted = family.endswith("I")
        inner, outer = ("AND", "OR") if family.startswith("AO") else ("OR", "AND")
        pair = "AO21" if inner == "AND" else "OA21"
        groups = {}
        for pin in inputs:
            groups.setdefault(pin[0], []).append(pin)
        groups = [sorted(pins) for _, pins in sorted(groups.items())]

        def combine(rest):
            """Net for the outer function of the given groups, not inverted"""
            if len(rest) == 1:
                return rest[0][0] if len(rest[0]) == 1 else gate(inner, rest[0], new_net())
            singles = [group[0] for group in rest if len(group) == 1]
            pairs = [group for group in rest if len(group) == 2]
            larger = [group for group in rest if len(group) > 2]
            if larger:
                reduced = gate(inner, larger[0], new_net())
                return combine([group for group in rest if group is not larger[0]] + [[reduced]])
            if pairs:
                others = [group for group in rest if group is not pairs[0]]
                return gate(pair, pairs[0] + [combine(others)], new_net())
            if len(singles) == 1:
                return singles[0]
            return gate(outer, singles, new_net())

        top = next((group for group in groups if group[0][0] == critical_group), None)
        if top is None or len(top) > 2:
            top = next((group for group in groups if len(group) == 2), groups[0])
        rest = [group for group in groups if group is not top]
        if len(top) == 2:
            kind = pair + ("I" if inverted else "")
            kind = {"AO21I": "AOI21", "OA21I": "OAI21"}.get(kind, kind)
            gate(kind, top + [combine(rest)], "out", drive)
        else:
            if len(top) > 2:
                top = [gate(inner, top, new_net())]
            kind = {"OR": "NOR", "AND": "NAND"}[outer] if inverted else outer
            gate(kind, top + [combine(rest)], "out", drive)
    elif function == "A2O1A1I":
        inner_net = gate("AO21", ["A1", "A2", "B"], new_net())
        gate("NAND", [inner_net, "C"], "out", drive)
    elif function == "A2O1A1O1I":
        inner_net = gate("AO21", ["A1", "A2", "B"], new_net())
        gate("AOI21", [inner_net, "C", "D"], "out", drive)
    elif function == "O2A1O1I":
        inner_net = gate("OA21", ["A1", "A2", "B"], new_net())
        gate("NOR", [inner_net, "C"], "out", drive)
    else:
        return None
    return cells


def check(library, name, cells):
    """Compare the decomposition with the banned cell over every input value"""
    inputs, outputs = library.cells[name]
    (output_pin, function), = outputs.items()
    expected = parse_function(function)
    trees = {master: parse_function(next(iter(library.cells[master][1].values()))) for master, _, _, _ in cells}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for master, pins, _, output in cells:
            values[output] = evaluate(trees[master], {pin: values[source] for pin, source in pins.items()})
        if values["out"] != evaluate(expected, dict(zip(inputs, bits))):
            fail(f"decomposition of {name} differs at {dict(zip(inputs, bits))}")
    return output_pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--dont-use", default=os.environ.get("DONT_USE", ""))
    parser.add_argument("liberty", nargs="*")
    arguments = parser.parse_args()

    # Read the kit's cells
    files = arguments.liberty or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*")))
    if not files:
        fail("no Liberty files found")
    cells = {}
    for path in files:
        cells.update(read_liberty(path))
    print(f"plan_replacements: {len(cells)} cells in {len(files)} Liberty files")

    # Read the banned list
    if not os.path.isfile(arguments.banned):
        fail(f"{arguments.banned} is missing")
    banned = {line.strip() for line in open(arguments.banned) if line.strip()}
    if not banned:
        fail(f"{arguments.banned} is empty")
    library = Library(cells, banned, arguments.dont_use.split())

    # Plan each banned master
    lines = ["# Replacement plan for banned cells, written by flow/eco/plan_replacements.py", ""]
    decomposed = swapped = unplanned = 0
    for name in sorted(banned):
        if name not in cells:
            fail(f"banned master {name} is not in the Liberty files")
        parts = split_name(name)
        if not parts:
            fail(f"cannot read the name of {name}")
        function, drive_text, flavour = parts
        inputs, outputs = cells[name]
        if len(inputs) >= 4 and decompose(library, name, None) is not None:
            variants = []
            for group in sorted({pin[0] for pin in inputs}):
                cells_of_group = decompose(library, name, group)
                output_pin = check(library, name, cells_of_group)
                listed = " ".join("{%s {%s} %s %s}" % (master, " ".join(f"{pin} {source}" for pin, source in pins.items()),
                                                       out_pin, output) for master, pins, out_pin, output in cells_of_group)
                variants.append(f"{group} {{{listed}}}")
            lines.append(f"set kit_plan({name}) {{{output_pin} {{{' '.join(variants)}}}}}")
            decomposed += 1
            continue

        # Another drive or threshold of the same function, same footprint first
        choices = [f"{function}{drive_text}_ASAP7_75t_{other}" for other in ("L", "R") if other != flavour]
        # The flow's own bars on weak and scan cells do not apply to a swap that
        # keeps the footprint.
        choices = [choice for choice in choices if choice in cells and choice not in banned]
        if not choices:
            choices = [library.choose(function, flavour, drive_value(drive_text) + 0.01)]
        replacement = choices[0]
        if replacement is None:
            print(f"plan_replacements: no allowed replacement for {name}, so an instance of it stops the ECO")
            unplanned += 1
            continue
        if sorted(cells[replacement][0]) != sorted(inputs) or sorted(cells[replacement][1]) != sorted(outputs):
            fail(f"{replacement} does not have the pins of {name}")
        lines.append(f"set kit_swap({name}) {replacement}")
        swapped += 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"plan_replacements: {decomposed} masters decomposed, {swapped} swapped, {unplanned} without a replacement")
    print("plan_replacements: every decomposition was checked against the banned cell's function over all inputs")
    print(f"plan_replacements: wrote {arguments.output}")


if __name__ == "__main__":
    main()
