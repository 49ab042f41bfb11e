#!/usr/bin/env python3
"""Registers of the top netlist and its partitions for the reset check, as a testbench include."""

import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", re.S | re.M)
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def fail(message):
    sys.exit(f"reset xcheck: {message}")


def tokens_of(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        text = COMMENT.sub(" ", source.read())
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)


def net_name(tokens):
    return "".join(tokens)


def parse_connections(tokens, where):
    """Pins of an instance, from the tokens between its outer parentheses."""
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
            fail(f"{where}: unparsed connection near {' '.join(tokens[position:position + 6])}")
        pin = tokens[position + 1]
        depth = 0
        end = position + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(tokens):
                fail(f"{where}: unbalanced connection of pin {pin}")
        pins[pin] = net_name(tokens[position + 3:end])
        position = end + 1
    return pins


def parse(path, modules, instances=True):
    current = None
    for statement in statements(tokens_of(path)):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            current = Module(statement[1])
            modules[current.name] = current
        elif keyword == "endmodule":
            current = None
        elif current is None:
            continue
        elif keyword in DIRECTIONS:
            names = [token for token in statement[1:] if token not in ("wire", "reg", "logic", ",")]
            if names and names[0] == "[":
                names = names[names.index("]") + 1:]
            for name in names:
                current.ports[name] = keyword
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri", "assign", "always", "initial",
                         "parameter", "localparam", "specify", "endspecify", "begin", "end"):
            continue
        elif instances and len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            pins = parse_connections(statement[3:-1], f"{path}: {statement[1]}")
            current.instances.append((statement[0], statement[1], pins))
    return modules


def is_register(cell):
    return cell.ports.get("CLK") == "input" and "Q" in cell.ports and "GCLK" not in cell.ports


class Level:
    """Drivers and reset roots of one netlist module."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        for cell_name, instance, pins in module.instances:
            cell = library.get(cell_name)
            if cell is None:
                fail(f"{module.name}: no model of {cell_name} ({instance})")
            for pin, net in pins.items():
                if cell.ports.get(pin) == "output" and net:
                    self.drivers[net] = (cell_name, instance, pins)

    def reset_ports(self, net):
        """Input ports of this module reached backwards from net through logic and through the reset
        pins (not the data pins) of registers on the way, as on a reset synchronizer."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen or not net:
                continue
            seen.add(net)
            if self.module.ports.get(net.split("[")[0]) == "input":
                found.add(net)
                continue
            driver = self.drivers.get(net)
            if driver is None:
                continue
            cell_name, _, pins = driver
            cell = self.library[cell_name]
            if is_register(cell):
                pending.append(pins.get("RESET_B", ""))
            elif cell_name.startswith("sg13g2_tie") or not cell_name.startswith("sg13g2_"):
                continue
            else:
                pending.extend(net for pin, net in pins.items() if cell.ports.get(pin) == "input")
        return found

    def registers(self):
        for cell_name, instance, pins in self.module.instances:
            cell = self.library[cell_name]
            if not is_register(cell):
                continue
            if "SET_B" in cell.ports:
                fail(f"{self.module.name}: {instance} is a {cell_name} with a set pin, which this check does not model")
            yield cell_name, instance, pins


def child(scope, instance):
    """Hierarchical name of an instance, with the space that ends an escaped name."""
    return f"{scope}.{instance} " if instance.startswith("\\") else f"{scope}.{instance}"


def display(path):
    return path.replace("\\", "").replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="turriff_rhe")
    parser.add_argument("--partition", default="rhe_channel")
    parser.add_argument("--partition-reset", default="rst_n")
    parser.add_argument("--reset", action="append", required=True, help="reset port of the top")
    parser.add_argument("--cells", action="append", required=True, help="cell and SRAM models")
    parser.add_argument("--scope", default="u_dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.cells:
        parse(path, library, instances=False)
    netlists = {}
    parse(args.top_netlist, netlists)
    parse(args.partition_netlist, netlists)
    for name in (args.top, args.partition):
        if name not in netlists:
            fail(f"no module {name} in the netlists")
    if args.partition in library:
        fail(f"{args.partition} is also a cell model")
    library[args.partition] = netlists[args.partition]

    partition = Level(netlists[args.partition], library)
    top = Level(netlists[args.top], library)
    for reset in args.reset:
        if top.module.ports.get(reset) != "input":
            fail(f"{args.top} has no input {reset}")
    if partition.module.ports.get(args.partition_reset) != "input":
        fail(f"{args.partition} has no input {args.partition_reset}")

    # Registers as (scope, instance, pins, reset ports of the top)
    registers = []
    resets = set(args.reset)
    for _, instance, pins in top.registers():
        registers.append((args.scope, instance, pins, top.reset_ports(pins.get("RESET_B", "")) & resets))
    partitions = [(instance, pins) for cell, instance, pins in top.module.instances if cell == args.partition]
    if not partitions:
        fail(f"{args.top} has no instance of {args.partition}")
    partition_registers = list(partition.registers())
    for instance, pins in partitions:
        roots = top.reset_ports(pins.get(args.partition_reset, "")) & resets
        scope = child(args.scope, instance)
        for _, register, register_pins in partition_registers:
            reached = args.partition_reset in partition.reset_ports(register_pins.get("RESET_B", ""))
            registers.append((scope, register, register_pins, roots if reached else set()))

    count = len(registers)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "reset_flops.svh"), "w") as include:
        include.write(f"// Written by flow/reset_xcheck_flops.py from {args.top_netlist} and {args.partition_netlist}\n")
        include.write(f"localparam int RESET_FLOPS = {count};\n")
        include.write("wire [RESET_FLOPS-1:0] reset_flop_q;\n")
        include.write("wire [RESET_FLOPS-1:0] reset_flop_pin;\n")
        for index, (scope, instance, pins, _) in enumerate(registers):
            include.write(f"assign reset_flop_q[{index}] = {child(scope, instance)}.Q;\n")
            pin = f"{child(scope, instance)}.RESET_B" if "RESET_B" in pins else "1'b1"
            include.write(f"assign reset_flop_pin[{index}] = {pin};\n")
        for reset in args.reset:
            # A register under several resets, such as the crossing storage that is cleared only while
            # both sides are in reset, is left to the check with every reset applied.
            mask = sum(1 << index for index, register in enumerate(registers) if register[3] == {reset})
            include.write(f"localparam bit [RESET_FLOPS-1:0] RESET_MASK_{reset.upper()} = {count}'h{mask:x};\n")
        include.write("string reset_flop_name [RESET_FLOPS] = '{\n")
        names = [display(f"{scope}.{instance}") for scope, instance, _, _ in registers]
        include.write(",\n".join(f'  "{name}"' for name in names) + "\n};\n")

    summary = collections.Counter(" and ".join(sorted(register[3])) or "no reset" for register in registers)
    print(f"reset xcheck: {count} registers, {len(partitions)} partition instances of "
          f"{len(partition_registers)} registers each")
    for ports, number in sorted(summary.items()):
        print(f"reset xcheck: {number} registers under {ports}")


if __name__ == "__main__":
    main()
