#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist and writes their lengths and inversions."""

import argparse
import re
import sys

CHAIN_DOMAINS = ["clk_core"] * 5 + ["rx_fclk0", "rx_fclk1", "ring_clk"]
CLOCK_PORTS = ["clk_core", "rx_fclk0", "rx_fclk1", "ring_clk"]

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
FIRST_STAGE_NAME = re.compile(r"(^|[./])stage1_q")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text, path, lenient=False):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match.lastgroup == "other" and not lenient:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index]

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    def number(self):
        value = self.take(kind="number")
        if not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def range(self):
        if not self.accept("["):
            return None
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        """Returns a list of bits, most significant first: net names or constants."""
        token = self.peek()
        if token[1] == "{" and token[0] == "symbol":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if not self.accept(","):
                    break
            self.take("}")
            return bits
        if token[0] == "number":
            self.index += 1
            return [("constant", token[1])]
        name = self.take(kind="name")
        if self.accept("["):
            msb = self.number()
            lsb = msb
            if self.accept(":"):
                lsb = self.number()
            self.take("]")
            return [("select", name, msb, lsb)]
        return [("whole", name)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    parser = Parser(tokens, path)
    modules = []
    while parser.peek()[0] != "end":
        parser.take("module")
        module = Module(parser.take(kind="name"))
        if parser.accept("("):
            while not parser.accept(")"):
                parser.take(kind="name")
                parser.accept(",")
        parser.take(";")
        while parser.peek()[1] != "endmodule":
            statement = parser.peek()
            keyword = statement[1]
            if statement[0] != "name":
                parser.fail(f"unexpected '{keyword}'")
            if keyword in ("input", "output", "inout", "wire"):
                parser.index += 1
                bits = parser.range()
                while True:
                    name = parser.take(kind="name")
                    module.widths[name] = bits
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if not parser.accept(","):
                        break
                parser.take(";")
            elif keyword == "assign":
                parser.index += 1
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                module.assigns.append((left, right, statement[2]))
            else:
                cell = parser.take(kind="name")
                if parser.peek()[1] == "#":
                    parser.fail("parameterized instances are not expected in a flat netlist")
                name = parser.take(kind="name")
                pins = {}
                parser.take("(")
                while not parser.accept(")"):
                    parser.take(".")
                    pin = parser.take(kind="name")
                    parser.take("(")
                    pins[pin] = [] if parser.peek()[1] == ")" else parser.expression()
                    parser.take(")")
                    parser.accept(",")
                parser.take(";")
                module.instances.append((cell, name, pins, statement[2]))
        parser.take("endmodule")
        modules.append(module)
    return modules


def read_models(paths):
    """Returns {cell: {pin: (direction, width)}} from Verilog or SystemVerilog models."""
    keywords = {"wire", "logic", "reg", "signed", "unsigned"}
    models = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read(), path, lenient=True)
        pins = None
        direction = None
        width = 1
        index = 0
        while index < len(tokens):
            kind, value, _ = tokens[index]
            if kind == "name" and value == "module":
                pins = models.setdefault(tokens[index + 1][1], {})
                index += 1
            elif kind == "name" and value == "endmodule":
                pins = None
            elif pins is not None and kind == "name" and value in ("input", "output", "inout"):
                direction = value
                width = 1
            elif direction and kind == "symbol" and value == "[":
                width = abs(int(tokens[index + 1][1]) - int(tokens[index + 3][1])) + 1
                index += 4
            elif direction and kind == "name" and value not in keywords:
                pins[value] = (direction, width)
            elif kind == "symbol" and value in (";", ")"):
                direction = None
            index += 1
    return models


def bit_names(module, reference):
    if reference[0] == "constant":
        return [None]
    if reference[0] == "select":
        _, name, msb, lsb = reference
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    name = reference[1]
    bits = module.widths.get(name)
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    def __init__(self, module, models):
        self.module = module
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.sinks = {}
        self.stubs = set()

        for left, right, line in module.assigns:
            left_bits = [bit for reference in left for bit in bit_names(module, reference)]
            right_bits = [bit for reference in right for bit in bit_names(module, reference)]
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"line {line}: assign with unequal widths")
            for target, source in zip(left_bits, right_bits):
                if target is not None and source is not None:
                    self.join(target, source)

        for port, direction in module.ports.items():
            for bit in bit_names(module, ("whole", port)):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.sinks.setdefault(net, []).append(("port", bit))

        for cell, name, pins, line in module.instances:
            if cell in models:
                directions = models[cell]
            elif CLOCK_GATE.match(cell):
                directions = {"CLK": ("input", 1), "ENA": ("input", 1), "SE": ("input", 1), "GCLK": ("output", 1)}
            elif PHYSICAL_ONLY.match(cell) and not any(pins.values()):
                self.stubs.add(cell)
                continue
            else:
                raise NetlistError(f"line {line}: no model for cell {cell} ({name})")
            if name in self.cells:
                raise NetlistError(f"line {line}: instance {name} is declared twice")
            self.cells[name] = cell
            connections = {}
            for pin, expression in pins.items():
                if pin not in directions:
                    raise NetlistError(f"line {line}: {cell} has no pin {pin} ({name})")
                direction, width = directions[pin]
                bits = [bit for reference in expression for bit in bit_names(module, reference)]
                if bits and len(bits) != width:
                    raise NetlistError(f"line {line}: pin {pin} of {name} takes {width} bits, not {len(bits)}")
                for offset, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    net = self.find(bit)
                    connections[pin_bit] = net
                    table = self.drivers if direction == "output" else self.sinks
                    table.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = connections

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def describe(self, name):
        return f"{name} ({self.cells[name]})"


def clock_domain(design, name, cache):
    """Follows a flop's CLK pin back through buffers, inverters and clock gates to a clock port."""
    net = design.net(name, "CLK")
    path = []
    while net is not None:
        if net in cache:
            domain = cache[net]
            break
        path.append(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"clock of {design.describe(name)} has {len(drivers)} drivers on net {net}")
        driver, pin = drivers[0]
        if driver == "port":
            if pin not in CLOCK_PORTS:
                raise NetlistError(f"clock of {design.describe(name)} comes from port {pin}")
            domain = pin
            break
        cell = design.cells[driver]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = design.net(driver, "A")
        elif CLOCK_GATE.match(cell):
            net = design.net(driver, "CLK")
        else:
            raise NetlistError(f"clock of {design.describe(name)} comes from {design.describe(driver)}")
        if net in path:
            raise NetlistError(f"clock of {design.describe(name)} runs in a loop")
    else:
        raise NetlistError(f"clock of {design.describe(name)} does not reach a clock port")
    for visited in path:
        cache[visited] = domain
    return domain


def scan_endpoints(design, start):
    """Returns the SI pins and ports reached from a net through buffers and inverters, with the inversion."""
    endpoints = []
    pending = [(start, 0)]
    seen = {start}
    while pending:
        net, inversion = pending.pop()
        for sink, pin in design.sinks.get(net, []):
            if sink == "port":
                if pin.startswith("scan_out["):
                    endpoints.append(("port", pin, inversion))
                continue
            cell = design.cells[sink]
            if SCAN_FLOP.match(cell) and pin == "SI":
                endpoints.append((sink, pin, inversion))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = design.net(sink, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, inversion ^ bool(INVERTER.match(cell))))
    return endpoints


def direct_source(design, net):
    """Returns the flop that drives a net directly or through buffers and inverters, or None."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            return None
        driver = drivers[0][0]
        cell = design.cells[driver]
        if PLAIN_FLOP.match(cell):
            return driver
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        net = design.net(driver, "A")
    return None


def trace_chain(design, chain, owners, clocks):
    expected = CHAIN_DOMAINS[chain]
    start = design.find(f"scan_in[{chain}]")
    flops = []
    inversion = 0
    net = start
    previous = f"scan_in[{chain}]"
    while True:
        endpoints = scan_endpoints(design, net)
        if not endpoints:
            raise NetlistError(f"chain {chain} is broken after {previous}: it reaches no SI pin or scan_out")
        if len(endpoints) > 1:
            names = ", ".join(f"{name}.{pin}" if name != "port" else pin for name, pin, _ in endpoints[:4])
            raise NetlistError(f"chain {chain} branches after {previous} into {names}")
        name, pin, path_inversion = endpoints[0]
        inversion ^= path_inversion
        if name == "port":
            if pin != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {pin}")
            if not flops:
                raise NetlistError(f"chain {chain} holds no scan flop")
            return flops, inversion
        if name in owners:
            raise NetlistError(f"chain {chain} reaches {design.describe(name)} a second time")
        domain = clock_domain(design, name, clocks)
        if domain != expected:
            raise NetlistError(f"chain {chain} ({expected}) crosses into {domain} at {design.describe(name)}")
        if FIRST_STAGE_NAME.search(name):
            raise NetlistError(f"chain {chain} reaches the synchronizer first stage {design.describe(name)}")
        source = direct_source(design, design.net(name, "D"))
        if source is not None and clock_domain(design, source, clocks) != domain:
            raise NetlistError(f"chain {chain} reaches the synchronizer first stage {design.describe(name)}, "
                               f"whose D comes from {design.describe(source)}")
        owners[name] = chain
        flops.append(name)
        inversion ^= 1
        net = design.net(name, "QN")
        previous = name
        if net is None:
            raise NetlistError(f"chain {chain} is broken at {design.describe(name)}: QN is not connected")


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("netlist")
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--top", default="hatchettite_bert")
    arguments.add_argument("--table", required=True, help="chain table to write")
    arguments.add_argument("--header", required=True, help="SystemVerilog include to write")
    arguments.add_argument("--stubs", required=True, help="empty models of physical-only cells to write")
    options = arguments.parse_args()

    try:
        modules = {module.name: module for module in parse_netlist(options.netlist)}
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {options.netlist}")
        if len(modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(modules)}")
        design = Design(modules[options.top], read_models(options.models))
        for port in ("scan_in", "scan_out"):
            if design.module.widths.get(port) != (7, 0):
                raise NetlistError(f"port {port} is not [7:0]")

        owners = {}
        clocks = {}
        chains = [trace_chain(design, chain, owners, clocks) for chain in range(len(CHAIN_DOMAINS))]

        orphans = [name for name, cell in design.cells.items() if SCAN_FLOP.match(cell) and name not in owners]
        if orphans:
            raise NetlistError(f"{len(orphans)} scan flops are on no chain, for example {design.describe(orphans[0])}")
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        return 1

    with open(options.table, "w") as table:
        table.write("chain  domain    length  inversion  first flop / last flop\n")
        for chain, (flops, inversion) in enumerate(chains):
            table.write(f"{chain:<6} {CHAIN_DOMAINS[chain]:<9} {len(flops):>6}  {inversion:>9}  {flops[0]} / {flops[-1]}\n")

    inversions = "".join(str(inversion) for _, inversion in reversed(chains))
    with open(options.header, "w") as header:
        header.write(f"localparam logic [7:0] CHAIN_INVERSION = 8'b{inversions};\n\n")
        header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, (flops, _) in enumerate(chains):
            header.write(f"    {chain}: return {len(flops)};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n")

    with open(options.stubs, "w") as stubs:
        for cell in sorted(design.stubs):
            stubs.write(f"module {cell};\nendmodule\n\n")

    for chain, (flops, inversion) in enumerate(chains):
        print(f"chain {chain} {CHAIN_DOMAINS[chain]} length {len(flops)} inversion {inversion}")
    print(f"scan chains: {len(chains)} traced, {sum(len(flops) for flops, _ in chains)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
