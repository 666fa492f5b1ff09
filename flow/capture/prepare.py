#!/usr/bin/env python3
"""Fault capture ECO: synthesis wrapper and cell list."""

import argparse
import re
import sys

# Ports of the capture module, in order, with their widths
PORTS = [
    ("clk", 1), ("reset", 1), ("scan_en", 1),
    ("request_synced", 1), ("request_low_seen", 1), ("acknowledge", 1), ("core_ready", 1),
    ("address", 12), ("write", 1), ("write_data", 2), ("strobe", 1), ("privileged", 1),
    ("enable", 1), ("normal", 1),
    ("p5_valid", 3), ("p5_from_queue", 3), ("p5_rank", 6), ("p5_check", 171),
    ("p5_memory_tag", 48), ("result_hit", 3), ("result_fault", 3),
]


def fail(message):
    print(f"capture_prepare: {message}", file=sys.stderr)
    sys.exit(1)


def read_taps(path):
    taps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("true", "inverted"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            taps[fields[0]] = (fields[1], fields[2])
    return taps


def port_name(bit_name):
    return re.sub(r"\[(\d+)\]", r"_\1", bit_name)


def wrapper_ports(taps):
    # Give each tapped net a port of its own, inverted where the tap is
    inputs = [("clk", None)]
    connections = [".clk(clk)"]
    used = set()
    by_net = {}
    for port, width in PORTS[1:]:
        bits = []
        for bit in reversed(range(width)):
            name = port if width == 1 else f"{port}[{bit}]"
            if name not in taps:
                bits.append("1'b0")
                continue
            used.add(name)
            net, sense = taps[name]
            if net not in by_net:
                by_net[net] = port_name(name)
                inputs.append((by_net[net], net))
            bits.append(by_net[net] if sense == "true" else f"~{by_net[net]}")
        connections.append(f".{port}({{{', '.join(bits)}}})")
    unknown = set(taps) - used
    if unknown:
        fail(f"taps for unknown inputs: {sorted(unknown)}")
    return inputs, connections


def write_wrapper(taps, path):
    inputs, connections = wrapper_ports(taps)
    lines = ["// Fault capture on tapped nets", "", "module tcu_fault_capture_eco ("]
    lines += [f"  input  logic {name}," for name, _ in inputs]
    lines += ["  output logic [31:0] read_value,", "  output logic keep_error", ");", ""]
    lines += ["  tcu_fault_capture u_fault_capture ("]
    lines += [f"    {connection}," for connection in connections]
    lines += ["    .read_value(read_value),", "    .keep_error(keep_error)", "  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"capture_prepare: wrapper with {len(inputs)} inputs written to {path}")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"module\s+tcu_fault_capture_eco\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"{path}: no module tcu_fault_capture_eco")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    cells = []
    # An instance names its master and itself on one line and connects by name.
    pattern = r"\n[ \t]*([A-Za-z0-9_]+)[ \t]+(\\\S+|[^\s(;]+)[ \t]*\(\s*(\..*?)\);"
    for master, name, pins in re.findall(pattern, body, re.S):
        connections = re.findall(r"\.(\w+)\(([^()]*)\)", pins)
        cells.append((master, name.lstrip("\\"), [(pin, net.strip()) for pin, net in connections]))
    expected = len(re.findall(r"^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s", body, re.M))
    if len(cells) != expected:
        fail(f"{path}: read {len(cells)} cells of the {expected} that the netlist instantiates")
    return ports, assigns, cells


def tcl_word(text):
    return "{" + text + "}"


def read_reference(path, prefix):
    # Name each register as the synthesis of the whole patched RTL does
    names = {}
    for name in re.findall(r"\n\s*[A-Za-z0-9_]+\s+\\(\S+)\s*\(", open(path).read()):
        if name.startswith(prefix) and "$" in name:
            local = name[len(prefix):]
            names[local.split("$")[0]] = local
    if not names:
        fail(f"{path}: no register under {prefix}")
    return names


def write_cells(taps, netlist, path, reference):
    ports, assigns, cells = read_netlist(netlist)
    inputs, _ = wrapper_ports(taps)
    if assigns:
        fail(f"{netlist}: assign statements are not supported: {assigns[:4]}")
    lines = ["# Fault capture cells, written by flow/capture/prepare.py from the synthesized netlist", ""]
    for name, net in inputs:
        if net is not None:
            lines.append(f"dict set capture_inputs {name} {tcl_word(net)}")
    for master, name, pins in cells:
        name = re.sub(r"^u_fault_capture\.", "", name)
        name = reference.get(name.split("$")[0], name)
        flat = " ".join(f"{pin} {tcl_word(re.sub(r'^u_fault_capture[.]', '', net.lstrip(chr(92))))}"
                        for pin, net in pins if net)
        if "'b" in flat:
            fail(f"{netlist}: {name} has a constant pin, which needs a tie cell")
        lines.append(f"lappend capture_cells {master} {tcl_word(name)} {{{flat}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {}
    for master, _, _ in cells:
        counts[master] = counts.get(master, 0) + 1
    print(f"capture_prepare: {len(cells)} cells of {len(counts)} masters written to {path}")
    for master in sorted(counts):
        print(f"capture_prepare:   {master:32s} {counts[master]:4d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--wrapper")
    parser.add_argument("--netlist")
    parser.add_argument("--cells")
    parser.add_argument("--reference", help="netlist of the whole patched RTL, for register names")
    arguments = parser.parse_args()
    taps = read_taps(arguments.taps)
    if arguments.wrapper:
        write_wrapper(taps, arguments.wrapper)
    if arguments.netlist and arguments.cells:
        reference = read_reference(arguments.reference, "u_regs.u_fault_capture.") if arguments.reference else {}
        write_cells(taps, arguments.netlist, arguments.cells, reference)


if __name__ == "__main__":
    main()
