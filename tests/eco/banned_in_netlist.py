#!/usr/bin/env python3
# Banned masters in a netlist

import re
import sys

SHOWN = 3
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam",
}

# Escaped names run to the next white space and may hold any other character.
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
    r"|\"(?:[^\"\\\n]|\\.)*\""
    r"|[()\[\]{},;.:#=~&|^+\-*/?<>!@]",
    re.S,
)


def fail(message):
    print(f"netlist: FAIL {message}")
    sys.exit(1)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"line {line}: cannot read {text[position:position + 20]!r}")
        value = match.group()
        if not (value[0].isspace() or value.startswith("//") or value.startswith("/*")):
            tokens.append((value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def is_name(value):
    return value[0] == "\\" or value[0].isalpha() or value[0] == "_"


def read_instances(tokens):
    instances = []
    modules = 0
    inside = False
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            where = tokens[index][1] if index < len(tokens) else "end"
            fail(f"line {where}: expected {value!r}")
        index += 1

    def skip_group():
        nonlocal index
        depth = 0
        while index < len(tokens):
            value = tokens[index][0]
            index += 1
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return
        fail("unbalanced parentheses at end of file")

    def skip_statement():
        nonlocal index
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        expect(";")

    while index < len(tokens):
        value, line = tokens[index]
        if value == "module" and not inside:
            modules += 1
            inside = True
            skip_statement()
        elif value == "endmodule" and inside:
            inside = False
            index += 1
        elif not inside:
            fail(f"line {line}: {value!r} outside a module")
        elif value in DECLARATIONS:
            skip_statement()
        elif is_name(value):
            master = value
            index += 1
            if index < len(tokens) and tokens[index][0] == "#":
                index += 1
                skip_group()
            while True:
                if index >= len(tokens) or not is_name(tokens[index][0]):
                    fail(f"line {line}: instance of {master} has no name")
                name = tokens[index][0]
                index += 1
                if index < len(tokens) and tokens[index][0] == "[":
                    while index < len(tokens) and tokens[index][0] != "]":
                        index += 1
                    expect("]")
                if index >= len(tokens) or tokens[index][0] != "(":
                    fail(f"line {line}: instance {name} of {master} has no connection list")
                skip_group()
                instances.append((master, name.lstrip("\\")))
                if index < len(tokens) and tokens[index][0] == ",":
                    index += 1
                    continue
                expect(";")
                break
        else:
            fail(f"line {line}: cannot read statement starting {value!r}")
    if inside:
        fail("last module has no endmodule")
    return modules, instances


def main():
    if len(sys.argv) != 3:
        fail("usage: banned_in_netlist.py LIST NETLIST")
    list_path, netlist_path = sys.argv[1:]

    # Read the banned list
    banned = set()
    with open(list_path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#"):
                banned.add(name)
    if not banned:
        fail(f"{list_path} names no master")

    # Read the netlist
    print(f"netlist: reading {netlist_path}")
    try:
        with open(netlist_path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{netlist_path} could not be read: {error}")
    modules, instances = read_instances(tokenize(text))
    print(f"netlist: {len(instances)} instances in {modules} modules, {len(banned)} banned masters listed")
    if modules == 0 or not instances:
        fail(f"{netlist_path} has no instance")

    # Report every banned master in use
    found = {}
    for master, name in instances:
        if master in banned:
            found.setdefault(master, []).append(name)
    for master in sorted(found):
        names = found[master]
        print(f"netlist: FAIL {master} count {len(names)}, such as {', '.join(names[:SHOWN])}")
    if found:
        hits = sum(len(names) for names in found.values())
        fail(f"{hits} banned instances of {len(found)} masters")
    print("netlist: PASS no banned instance")


main()
