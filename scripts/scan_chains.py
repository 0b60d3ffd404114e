#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import glob
import re
import sys

CHAIN_CLOCKS = ["core_clk", "core_clk", "core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
DOMAINS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
SRAMS = ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")
REPORTED = 10

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= REPORTED:
        print(f"scan_chains: FAIL {message}", flush=True)


def read_outputs(platform):
    """Output pins of every cell and SRAM, from the kit's LEF views."""
    outputs = {}
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    files += [f"{platform}/lef/{name}.lef" for name in SRAMS]
    if not files:
        sys.exit(f"scan_chains: no LEF views under {platform}/lef")
    for path in files:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    outputs[cell] = set()
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[cell].add(pin)
    return outputs


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"scan_chains: cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


def constant_bits(token):
    """Bits of a sized constant, least significant first."""
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        sys.exit(f"scan_chains: unknown bits in constant {token}")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width or 32))]


class Netlist:
    """Flat structural netlist of one module."""

    def __init__(self, path, top):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.cells = []
        self.aliases = []
        self.read_module(top)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            sys.exit(f"scan_chains: expected '{expected}' but found '{token}' (token {self.index})")
        self.index += 1
        return token

    def read_module(self, top):
        found = False
        while self.index < len(self.tokens):
            if self.take() != "module":
                continue
            name = self.take()
            if name != top:
                while self.peek() not in ("endmodule", ""):
                    self.take()
                self.take("endmodule")
                continue
            if found:
                sys.exit(f"scan_chains: module {top} is defined twice")
            found = True
            self.read_body()
        if not found:
            sys.exit(f"scan_chains: no module {top} in the netlist")

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def read_body(self):
        # Skip the header's port list
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                width = self.read_range()
                while True:
                    name = self.take()
                    self.ranges[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.read_expression()
                self.take("=")
                source = self.read_expression()
                self.take(";")
                if len(target) != len(source):
                    sys.exit(f"scan_chains: assign of unequal widths {target[:2]} = {source[:2]}")
                self.aliases.extend(zip(target, source))
            elif word in ("supply0", "supply1", "tri", "wor", "wand"):
                sys.exit(f"scan_chains: unsupported declaration '{word}'")
            else:
                self.read_instance(word)
        self.take("endmodule")

    def read_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return list(reversed(constant_bits(token)))
        if token.startswith("\\"):
            return [token]
        name = token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def read_instance(self, cell):
        if self.peek() == "#":
            sys.exit(f"scan_chains: parameters on an instance of {cell}")
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.read_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append((cell, name, pins))


class Graph:
    """Drivers and loads of every net, with assigned nets merged."""

    def __init__(self, netlist, outputs):
        self.parent = {}
        for target, source in netlist.aliases:
            self.union(target, source)
        self.driver = {}
        self.cells = {}
        self.port_of = {}
        self.unknown = set()
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit, None))
                self.port_of.setdefault(net, []).append(bit)
        for cell, name, pins in netlist.cells:
            if cell not in outputs:
                self.unknown.add(cell)
            connections = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    connections[pin] = self.find(nets[0])
                if pin in outputs.get(cell, ()):
                    for net in nets:
                        self.set_driver(self.find(net), ("cell", name, pin))
            self.cells[name] = (cell, connections)
        for bit in ("1'b0", "1'b1"):
            self.set_driver(self.find(bit), ("constant", bit, None))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            fail(f"net {net} has two drivers: {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def trace(self, net):
        """Driver behind buffers and inverters, with the inversions passed."""
        inversions = 0
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            if driver[0] != "cell":
                return driver, inversions
            cell = self.cells[driver[1]][0]
            if not re.match(r"(BUF|HB|INV|CKINV)", cell):
                return driver, inversions
            if "INV" in cell:
                inversions += 1
            net = self.cells[driver[1]][1].get("A")
            if net is None:
                return None, inversions
        return None, inversions

    def clock_source(self, net):
        """Clock port behind buffers, inverters and clock gates."""
        inversions = 0
        for _ in range(1000):
            driver, passed = self.trace(net)
            inversions += passed
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions % 2
            if driver[0] == "cell" and self.cells[driver[1]][0].startswith("ICG"):
                net = self.cells[driver[1]][1].get("CLK")
                continue
            return f"{self.cells[driver[1]][0]} {driver[1]}" if driver[0] == "cell" else driver[1], inversions % 2
        return None, inversions


def describe(graph, driver):
    if driver is None:
        return "nothing"
    if driver[0] == "cell":
        return f"{graph.cells[driver[1]][0]} {driver[1]}.{driver[2]}"
    return f"{driver[0]} {driver[1]}"


def trace_chains(graph, chain_clocks):
    scan_flops = {name for name, (cell, pins) in graph.cells.items() if "SI" in pins and "QN" in pins}
    plain_flops = [name for name, (cell, pins) in graph.cells.items() if re.match(r"(DFF|DHL|DLL)", cell)]
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan", flush=True)
    placed = {}
    chains = []
    for chain, expected_clock in enumerate(chain_clocks):
        output = graph.find(f"scan_out[{chain}]")
        driver, inversions = graph.trace(output)
        if driver is None or driver[0] != "cell" or not graph.cells[driver[1]][0].startswith("AND2"):
            fail(f"chain {chain}: scan_out[{chain}] is driven by {describe(graph, driver)}, not by an AND with scan_mode")
            chains.append(None)
            continue

        # Find the scan mode input of the output gate
        gate = graph.cells[driver[1]][1]
        tail = None
        for pin, other in (("A", "B"), ("B", "A")):
            mode, mode_inversions = graph.trace(gate.get(pin))
            if mode == ("port", "scan_mode", None) and mode_inversions % 2 == 0:
                tail = gate.get(other)
        if tail is None:
            fail(f"chain {chain}: the gate {driver[1]} on scan_out[{chain}] is not enabled by scan_mode")
            chains.append(None)
            continue

        # Walk from the output back to the input
        flops = []
        source, passed = graph.trace(tail)
        inversions += passed
        broken = False
        while True:
            if source is None:
                where = f"the SI of {flops[-1]}" if flops else f"scan_out[{chain}]"
                fail(f"chain {chain}: {where} is undriven")
                broken = True
                break
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    fail(f"chain {chain}: starts at port {source[1]}, not scan_in[{chain}]")
                    broken = True
                break
            if source[0] != "cell" or source[1] not in scan_flops or source[2] != "QN":
                where = f"the SI of {flops[-1]}" if flops else f"scan_out[{chain}]"
                fail(f"chain {chain}: {where} is driven by {describe(graph, source)}")
                broken = True
                break
            if source[1] in placed:
                fail(f"chain {chain}: {source[1]} is already on chain {placed[source[1]]}")
                broken = True
                break
            placed[source[1]] = chain
            flops.append(source[1])
            inversions += 1
            source, passed = graph.trace(graph.cells[source[1]][1].get("SI"))
            inversions += passed
        flops.reverse()
        if broken:
            chains.append(None)
            continue
        if not flops:
            fail(f"chain {chain}: no flop between scan_in[{chain}] and scan_out[{chain}]")
            chains.append(None)
            continue

        # Check the clock and shift enable of every flop
        clocks = {}
        for flop in flops:
            clock = graph.clock_source(graph.cells[flop][1].get("CLK"))
            clocks.setdefault(clock, []).append(flop)
            enable, enable_inversions = graph.trace(graph.cells[flop][1].get("SE"))
            if enable != ("port", "scan_en", None) or enable_inversions % 2:
                fail(f"chain {chain}: the SE of {flop} comes from {describe(graph, enable)}")
        if len(clocks) > 1 or (expected_clock, 0) not in clocks:
            found = ", ".join(f"{len(names)} on {clock[0]}{' inverted' if clock[1] else ''}"
                              for clock, names in clocks.items())
            fail(f"chain {chain}: flops are clocked {found}, expected {expected_clock} alone")
        chains.append({"clock": expected_clock, "flops": flops, "invert": inversions % 2})
        print(f"scan_chains: chain {chain} on {expected_clock}, {len(flops)} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", flush=True)

    # Find scan flops on no chain
    strays = sorted(scan_flops - set(placed))
    if strays:
        fail(f"{len(strays)} scan flops are on no chain, such as {', '.join(strays[:3])}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="flycatcher_dpd")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--order", help="write every chain's flops, scan input first")
    parser.add_argument("--arguments", help="write the chain lengths as testbench arguments")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    print(f"scan_chains: reading {options.netlist}", flush=True)
    netlist = Netlist(options.netlist, options.top)
    for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    print(f"scan_chains: {len(netlist.cells)} instances, {len(netlist.aliases)} assigned bits", flush=True)
    graph = Graph(netlist, read_outputs(options.platform))
    if graph.unknown:
        fail(f"cells without a view: {', '.join(sorted(graph.unknown)[:5])}")
    chains = trace_chains(graph, CHAIN_CLOCKS)

    if options.order:
        with open(options.order, "w") as order:
            order.write("chain,position,clock,instance\n")
            for chain, found in enumerate(chains):
                for position, flop in enumerate(found["flops"] if found else []):
                    order.write(f"{chain},{position},{found['clock']},{flop}\n")

    # Write the testbench arguments
    if options.arguments:
        with open(options.arguments, "w") as arguments:
            arguments.write(f"+seed={options.seed}\n")
            for chain, found in enumerate(chains):
                if found:
                    arguments.write(f"+length{chain}={len(found['flops'])}\n")
                    arguments.write(f"+invert{chain}={found['invert']}\n")
                    arguments.write(f"+domain{chain}={DOMAINS.index(found['clock'])}\n")

    if failures:
        print(f"scan_chains: FAIL, {len(failures)} faults", flush=True)
        return 1
    total = sum(len(found["flops"]) for found in chains)
    print(f"scan_chains: {len(chains)} chains, {total} flops traced", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
