#!/usr/bin/env python3
"""Count the scan flops of every chain in a stitched netlist, by clock domain."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=;]")
CLOCK_PORTS = ("core_clk", "ring_clk")
SLICE_COUNT = 4


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.instances = []
        self.drivers = {}
        self.aliases = {}


def net_name(tokens, index):
    """Read one net reference at tokens[index]; return its name and the next index."""
    token = tokens[index]
    if token.startswith("\\"):
        return token[1:], index + 1
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{token}[{tokens[index + 2]}]", index + 4
    return token, index + 1


def parse_instance(module, tokens):
    cell, name = tokens[0], tokens[1].lstrip("\\")
    pins = {}
    index = 3
    while index < len(tokens) and tokens[index] == ".":
        pin = tokens[index + 1]
        index += 3
        if tokens[index] in ("{", ")"):
            # Buses and open pins never carry a clock or a scan bit
            depth = 1
            while depth > 0:
                depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(tokens[index], 0)
                index += 1
        else:
            pins[pin], index = net_name(tokens, index)
            index += 1
        if tokens[index] == ",":
            index += 1
    module.instances.append((cell, name, pins))
    for pin in ("Y", "GCLK"):
        if pin in pins:
            module.drivers[pins[pin]] = (cell, pins)


def parse_netlist(path, modules):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in split_statements(match.group(2)):
            keyword = statement[0]
            if keyword == "input":
                if statement[1] == "[":
                    high, low = int(statement[2]), int(statement[4])
                    for bit in range(min(high, low), max(high, low) + 1):
                        module.inputs.add(f"{statement[6]}[{bit}]")
                else:
                    module.inputs.add(statement[1].lstrip("\\"))
            elif keyword in ("output", "inout", "wire"):
                continue
            elif keyword == "assign":
                target, index = net_name(statement, 1)
                module.aliases[target], _ = net_name(statement, index + 1)
            elif len(statement) > 2 and statement[2] == "(":
                parse_instance(module, statement)
        modules[module.name] = module


def split_statements(body):
    statement = []
    for token in TOKEN.findall(body):
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def clock_port(module, net):
    """Follow a clock net back through clock gates, buffers and inverters to its port."""
    for _ in range(32):
        if net in module.inputs:
            return net
        if net in module.aliases:
            net = module.aliases[net]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            return None
        cell, pins = driver
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif cell.startswith(("BUF", "HB", "INV", "CKINV")):
            net = pins.get("A")
        else:
            return None
    return None


def census(module):
    counts = dict.fromkeys(CLOCK_PORTS, 0)
    unscanned = []
    for cell, name, pins in module.instances:
        if cell.startswith("SDF"):
            port = clock_port(module, pins.get("CLK"))
            if port not in counts:
                sys.exit(f"scanshift: FAIL, {module.name}: {name} is clocked from '{port}', not a clock port")
            counts[port] += 1
        elif cell.startswith(("DFF", "DHL", "DLL", "ASYNC_DFF")):
            unscanned.append(name)
    if unscanned:
        sys.exit(f"scanshift: FAIL, {module.name} has {len(unscanned)} flops without scan "
                 f"(first: {unscanned[0]}), so its chains are not stitched")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--args", required=True, help="plusargs file for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        parse_netlist(path, modules)
    top = modules[options.top]
    counts = census(top)

    # Slice: chain 0 core_clk, chain 1 ring_clk. Top: chain 0 its own
    # core_clk flops, chain 1 its ring flops and then every slice's ring
    # chain, chains 2 to 5 the slices' core chains.
    if options.top == "vrf_slice":
        lengths = [counts["core_clk"], counts["ring_clk"]]
    else:
        slices = [name for cell, name, _ in top.instances if cell == "vrf_slice"]
        if len(slices) != SLICE_COUNT:
            sys.exit(f"scanshift: FAIL, {options.top} has {len(slices)} slices, not {SLICE_COUNT}")
        slice_counts = census(modules["vrf_slice"])
        lengths = [counts["core_clk"], counts["ring_clk"] + SLICE_COUNT * slice_counts["ring_clk"]]
        lengths += [slice_counts["core_clk"]] * SLICE_COUNT

    for chain, length in enumerate(lengths):
        clock = "ring_clk" if chain == 1 else "core_clk"
        print(f"scanshift: {options.top} chain {chain} ({clock}): {length} scan flops in the netlist")
        if length == 0:
            sys.exit(f"scanshift: FAIL, chain {chain} has no flops")
    with open(options.args, "w") as output:
        output.write(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")


if __name__ == "__main__":
    main()
