#!/usr/bin/env python3
# Scan shift bench generator

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_[A-Z]+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[A-Z]+$")
HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$")
MEMBER = re.compile(r"^\s+(\S+)$")
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|.", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def check_count(chain, where):
    if len(chain["flops"]) != chain["length"]:
        raise Failure(f"{where}: chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")


def read_listing(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            if chains:
                check_count(chains[-1], f"{path}:{number}")
            index, input_port, output_port, clock, length = header.groups()
            chains.append({"index": int(index), "input": input_port, "output": output_port,
                           "clock": clock, "length": int(length), "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(unescape(member.group(1)))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise Failure(f"{path}: no chain")
    check_count(chains[-1], path)
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        raise Failure(f"{path}: a chain index is used twice")
    return chains


def read_netlist(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.isspace() and not token.startswith("//") and not token.startswith("/*")]
    modules = []
    ports = {}
    instances = {}
    position = 0

    def statement_end(start):
        depth = 0
        for end in range(start, len(tokens)):
            if tokens[end] in "({":
                depth += 1
            elif tokens[end] in ")}":
                depth -= 1
            elif tokens[end] == ";" and depth == 0:
                return end
        raise Failure(f"{path}: statement starting with {tokens[start]!r} has no end")

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            modules.append(plain(tokens[position + 1]))
            position = statement_end(position) + 1
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout"):
            end = statement_end(position)
            body = tokens[position + 1:end]
            msb = lsb = None
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                body = body[5:]
            for name in body:
                if name != ",":
                    ports[plain(name)] = (word, msb, lsb)
            position = end + 1
        elif word in KEYWORDS:
            position = statement_end(position) + 1
        else:
            name = tokens[position + 1]
            if name == "#":
                raise Failure(f"{path}: parameterized instance of {word} is not expected in a flat netlist")
            end = statement_end(position)
            if tokens[position + 2] != "(":
                raise Failure(f"{path}: unparsed statement starting with {word} {name}")
            instances[plain(name)] = word
            position = end + 1
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, the simulation needs one flat module")
    return modules[0], ports, instances


def read_models(paths):
    defined = set()
    sequential = set()
    for path in paths:
        for match in re.finditer(r"^module\s+(\S+?)\s*[(;](.*?)^endmodule", Path(path).read_text(), re.S | re.M):
            defined.add(match.group(1))
            if re.search(r"\balways\b", match.group(2)):
                sequential.add(match.group(1))
    return defined, sequential


def port_bit(ports, text, direction, role):
    match = PORT_BIT.match(text)
    if not match or match.group(1) not in ports:
        raise Failure(f"{role} {text} is not a port of the netlist")
    kind, msb, lsb = ports[match.group(1)]
    if kind != direction:
        raise Failure(f"{role} {text} is an {kind}, not an {direction}")
    if match.group(2) is None:
        if msb is not None:
            raise Failure(f"{role} {text} names a whole bus")
        return match.group(1), None
    bit = int(match.group(2))
    if msb is None or not min(msb, lsb) <= bit <= max(msb, lsb):
        raise Failure(f"{role} {text} is outside its port")
    return match.group(1), bit


def check_structure(chains, instances, sequential):
    errors = []
    listed = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            where = f"chain {chain['index']} position {position}"
            if flop in listed:
                errors.append(f"{where}: {flop} is also listed at {listed[flop]}")
            listed[flop] = where
            if flop not in instances:
                errors.append(f"{where}: {flop} is not in the netlist")
            elif not SCAN_FLOP.match(instances[flop]):
                errors.append(f"{where}: {flop} is a {instances[flop]}, not a scan flop")
    for name, cell in instances.items():
        if (SCAN_FLOP.match(cell) or cell in sequential) and name not in listed:
            errors.append(f"{name} ({cell}) is in no chain")
    return errors


def write_cells(path, instances, defined):
    lines = ["// Generated cell wrappers", ""]
    missing = {}
    for cell in sorted(set(instances.values())):
        if cell in defined:
            continue
        if CLOCK_GATE.match(cell):
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif PHYSICAL_ONLY.match(cell):
            lines += [f"module {cell};", "endmodule", ""]
        else:
            missing[cell] = sum(1 for used in instances.values() if used == cell)
    if missing:
        raise Failure("no simulation model for " + ", ".join(f"{cell} ({count} instances)" for cell, count in missing.items()))
    Path(path).write_text("\n".join(lines))


def write_table(path, chains, domains):
    lines = ["// Generated chain table", "",
             f"localparam CHAINS = {len(chains)};",
             f"localparam DOMAINS = {len(domains)};",
             f"localparam LONGEST = {max(chain['length'] for chain in chains)};", ""]
    tables = [("integer", "length_of", "chain", [str(chain["length"]) for chain in chains]),
              ("integer", "domain_of", "chain", [str(domains.index(chain["clock"])) for chain in chains]),
              ("integer", "index_of", "chain", [str(chain["index"]) for chain in chains]),
              ("string", "input_of", "chain", [f'"{chain["input"]}"' for chain in chains]),
              ("string", "output_of", "chain", [f'"{chain["output"]}"' for chain in chains]),
              ("string", "clock_of", "domain", [f'"{clock}"' for clock in domains])]
    for kind, function, argument, values in tables:
        lines.append(f"function automatic {kind} {function}(input integer {argument});")
        lines.append(f"  case ({argument})")
        for number, value in enumerate(values):
            lines.append(f"    {number}: {function} = {value};")
        lines.append(f"    default: {function} = {'0' if kind == 'integer' else chr(34) * 2};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_netlist_side(path, top, ports, chains, domains, scan_enable):
    drives = {}
    roles = {}

    def claim(name, bit, role, expression):
        key = (name, bit)
        if key in roles:
            raise Failure(f"port {name}{'' if bit is None else f'[{bit}]'} is both {roles[key]} and {role}")
        roles[key] = role
        drives[key] = expression

    enable, enable_bit = port_bit(ports, scan_enable, "input", "scan enable")
    claim(enable, enable_bit, "the scan enable", "1'b1")
    for number, clock in enumerate(domains):
        name, bit = port_bit(ports, clock, "input", "clock")
        claim(name, bit, f"clock {clock}", f"domain_clock[{number}]")
    outputs = []
    for number, chain in enumerate(chains):
        name, bit = port_bit(ports, chain["input"], "input", f"chain {chain['index']} input")
        claim(name, bit, f"chain {chain['index']} input", f"chain_input[{number}]")
        name, bit = port_bit(ports, chain["output"], "output", f"chain {chain['index']} output")
        claim(name, bit, f"chain {chain['index']} output", None)
        outputs.append(f"assign chain_output[{number}] = port_{name}{'' if bit is None else f'[{bit}]'};")

    lines = ["// Generated netlist side", ""]
    connections = []
    for name, (kind, msb, lsb) in ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if kind == "input":
            if msb is None:
                value = drives.get((name, None), "1'b0")
            else:
                step = -1 if msb >= lsb else 1
                value = "{" + ", ".join(drives.get((name, bit), "1'b0") for bit in range(msb, lsb + step, step)) + "}"
            lines.append(f"wire {width}port_{name} = {value};")
        else:
            lines.append(f"wire {width}port_{name};")
        connections.append(f"  .{name}(port_{name})")
    lines += ["", f"{top} dut ("] + [",\n".join(connections)] + [");", ""] + outputs + [""]

    lines.append("task automatic observe_flops(input integer chain, input integer shifts);")
    lines.append("  case (chain)")
    for number, chain in enumerate(chains):
        lines.append(f"    {number}: begin")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f'      check_flop({number}, {position}, "{flop}", dut.{verilog_name(flop)}.IQN, shifts);')
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)

    try:
        # Read the listing, the netlist and the models
        chains = read_listing(arguments.listing)
        print(f"scan_shift: listing has {len(chains)} chains and {sum(c['length'] for c in chains)} flops")

        top, ports, instances = read_netlist(arguments.netlist)
        defined, sequential = read_models(arguments.models)
        cells = list(instances.values())
        print(f"scan_shift: netlist {top} has {len(instances)} instances, "
              f"{sum(1 for cell in cells if SCAN_FLOP.match(cell))} scan flops, "
              f"{sum(1 for cell in cells if CLOCK_GATE.match(cell))} clock gates")

        # Match the listing against the netlist
        errors = check_structure(chains, instances, sequential)
        for error in errors[:40]:
            print(f"scan_shift: {error}")
        if len(errors) > 40:
            print(f"scan_shift: {len(errors) - 40} more listing errors")
        if errors:
            raise Failure("the listing does not match the netlist")

        # Write the bench sources
        domains = []
        for chain in chains:
            if chain["clock"] not in domains:
                domains.append(chain["clock"])
        write_cells(out / "cell_wrappers.v", instances, defined)
        write_table(out / "chain_table.svh", chains, domains)
        write_netlist_side(out / "chain_netlist.svh", top, ports, chains, domains, arguments.scan_enable)
        print(f"scan_shift: bench written for {len(domains)} clock domains ({', '.join(domains)})")
    except (Failure, OSError) as error:
        print(f"scan_shift: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
