#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist and write what the shift test expects."""

import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        # pin -> list of (net, start, end), most significant bit first
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


def constant_bits(text, start, end):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [("1'b" + bit, start, end) for bit in bits]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
                       if not m.group(0).startswith(("//", "/*"))]
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            line = self.text.count("\n", 0, token[1]) + 1
            raise SyntaxError(f"{self.path}:{line}: expected '{expected}', found '{token[0]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[0] != ";":
            pass

    def number(self):
        return int(self.take()[0])

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token, start, end = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[0] == "}":
                    return bits
        if "'" in token:
            return constant_bits(token, start, end)
        name = token
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [(f"{name}[{i}]", start, end) for i in bit_range(msb, lsb)]
            end = self.take("]")[2]
            return [(f"{name}[{msb}]", start, end)]
        if name in module.ranges:
            return [(f"{name}[{i}]", start, end) for i in bit_range(*module.ranges[name])]
        return [(name, start, end)]

    def instance(self, module):
        master = self.take()[0]
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()[0]
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        instance = Instance(master, self.take()[0].lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[0]
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take()[0] != "module":
                continue
            module = Module(self.take()[0])
            self.skip_statement()
            while self.peek() != "endmodule":
                keyword = self.peek()
                if keyword in ("input", "output", "inout", "wire"):
                    self.take()
                    declared = self.declared_range()
                    while True:
                        name = self.take()[0]
                        if declared:
                            module.ranges[name] = declared
                        if keyword != "wire":
                            module.ports[name] = keyword
                        if self.take()[0] == ";":
                            break
                elif keyword == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    for out_bit, in_bit in zip(left, right):
                        alias = Instance("assign", f"assign {out_bit[0]}")
                        alias.pins = {"A": [in_bit], "Y": [out_bit]}
                        module.instances.append(alias)
                elif keyword in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                    self.skip_statement()
                else:
                    self.instance(module)
            self.take("endmodule")
            found[module.name] = module
        return found


def port_bits(module, name):
    if name in module.ranges:
        return [f"{name}[{i}]" for i in bit_range(*module.ranges[name])]
    return [name]


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.segments = 0
        self.first = None
        self.last = None
        self.out = None
        self.faults = []
        # scan input of each flop or partition segment, in shift order
        self.inputs = []


class Level:
    """Chains of one module, from each scan_in bit to the scan_out bit it reaches."""

    def __init__(self, module, modules, levels):
        self.module = module
        self.levels = levels
        self.sinks = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, (net, _, _) in enumerate(bits):
                    self.sinks.setdefault(net, []).append((instance, pin, position))
        self.submodules = {i.name: levels[i.master] for i in module.instances if i.master in levels}
        self.scan_flops = [i for i in module.instances if SCAN_FLOP.match(i.master)]
        self.flop_count = len(self.scan_flops) + sum(level.flop_count for level in self.submodules.values())
        self.faults = []
        self.chains = self.trace()
        self.check_enable()

    def net(self, instance, pin, bit=None):
        bits = instance.pins.get(pin, [])
        if bit is None:
            bit = len(bits) - 1
        return bits[bit][0] if 0 <= bit < len(bits) else None

    def follow(self, start):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        endpoints = []
        stack = [(start, 0)]
        seen = set()
        scan_out = set(port_bits(self.module, "scan_out"))
        while stack:
            net, invert = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in scan_out:
                endpoints.append(("out", net, invert))
            for instance, pin, position in self.sinks.get(net, []):
                master = instance.master
                if pin == "A" and (BUFFER.match(master) or master == "assign"):
                    stack.append((self.net(instance, "Y"), invert))
                elif pin == "A" and INVERTER.match(master):
                    stack.append((self.net(instance, "Y"), invert ^ 1))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    endpoints.append(("flop", instance, invert))
                elif pin == "scan_in" and instance.name in self.submodules:
                    width = len(instance.pins[pin])
                    endpoints.append(("segment", (instance, width - 1 - position), invert))
        return endpoints

    def trace(self):
        chains = []
        on_chain = {}
        used_segments = {}
        for bit in reversed(port_bits(self.module, "scan_in")):
            chain = Chain(len(chains))
            chains.append(chain)
            net = bit
            while True:
                endpoints = self.follow(net)
                if not endpoints:
                    chain.faults.append(f"scan path ends after {chain.length} flops at net {net}, "
                                        "which reaches no scan input and no scan_out")
                    break
                if len(endpoints) > 1:
                    names = ", ".join(describe(e) for e in endpoints)
                    chain.faults.append(f"scan path forks after {chain.length} flops at net {net} into {names}")
                    break
                kind, target, invert = endpoints[0]
                chain.invert ^= invert
                if kind == "out":
                    chain.out = int(target[target.index("[") + 1:-1]) if "[" in target else 0
                    if chain.out != chain.index:
                        chain.faults.append(f"scan path leaves at scan_out[{chain.out}]")
                    break
                if kind == "flop":
                    if target.name in on_chain:
                        chain.faults.append(f"scan path meets {target.name} of chain {on_chain[target.name]} again")
                        break
                    on_chain[target.name] = chain.index
                    chain.inputs.append((target, "SI", 0))
                    chain.length += 1
                    chain.invert ^= 1
                    chain.first = chain.first or target.name
                    chain.last = target.name
                    net = self.net(target, "QN")
                    continue
                instance, segment_bit = target
                inner = self.submodules[instance.name].chains[segment_bit]
                key = (instance.name, segment_bit)
                if key in used_segments:
                    chain.faults.append(f"scan path enters {instance.name} scan_in[{segment_bit}] again")
                    break
                used_segments[key] = chain.index
                chain.inputs.append((instance, "scan_in", len(instance.pins["scan_in"]) - 1 - segment_bit))
                if inner.faults or inner.out is None:
                    chain.faults.append(f"scan path enters {instance.name} scan_in[{segment_bit}], "
                                        "whose own chain is broken")
                    break
                chain.length += inner.length
                chain.invert ^= inner.invert
                chain.segments += 1
                chain.first = chain.first or f"{instance.name}/{inner.first}"
                chain.last = f"{instance.name}/{inner.last}"
                width = len(instance.pins["scan_out"])
                net = self.net(instance, "scan_out", width - 1 - inner.out)

        unchained = [f.name for f in self.scan_flops if f.name not in on_chain]
        if unchained:
            self.faults.append(("unchained", f"{len(unchained)} scan flops on no chain, such as "
                                + ", ".join(unchained[:3])))
        for name, level in self.submodules.items():
            unused = [b for b in range(len(level.chains)) if (name, b) not in used_segments]
            if unused:
                self.faults.append(("unchained", f"{name} scan_in bits {unused} on no chain"))
        self.on_chain = on_chain
        return chains

    def check_enable(self):
        """Every scan flop and partition must see scan_en itself, through buffers only."""
        reached = {}
        stack = [("scan_en", 0)]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin, _ in self.sinks.get(net, []):
                if pin == "A" and (BUFFER.match(instance.master) or instance.master == "assign"):
                    stack.append((self.net(instance, "Y"), invert))
                elif pin == "A" and INVERTER.match(instance.master):
                    stack.append((self.net(instance, "Y"), invert ^ 1))
                elif pin in ("SE", "scan_en"):
                    reached[instance.name] = invert
        for flop in self.scan_flops:
            if reached.get(flop.name) != 0:
                chain = self.on_chain.get(flop.name)
                message = f"scan enable of {flop.name} does not follow scan_en"
                if chain is None:
                    self.faults.append(("scan_en", message))
                else:
                    self.chains[chain].faults.append(message)
        for name in self.submodules:
            if reached.get(name) != 0:
                self.faults.append(("scan_en", f"scan_en of {name} does not follow scan_en"))


def describe(endpoint):
    kind, target, _ = endpoint
    if kind == "out":
        return target
    if kind == "flop":
        return f"SI of {target.name}"
    return f"{target[0].name} scan_in[{target[1]}]"


def read_level(top, netlists):
    modules = {}
    for path in netlists:
        with open(path) as source:
            modules.update(Parser(source.read(), path).modules())
    if top not in modules:
        sys.exit(f"FAIL netlist: no module {top} in {' '.join(netlists)}")

    # partitions before the level that holds them
    levels = {}

    def build(name):
        for instance in modules[name].instances:
            if instance.master in modules and instance.master not in levels:
                build(instance.master)
        levels[name] = Level(modules[name], modules, levels)

    build(top)
    return levels[top]


def write_include(path, level, netlists):
    lengths = ", ".join(str(-1 if c.faults else c.length) for c in level.chains)
    inverts = ", ".join(str(c.invert) for c in level.chains)
    longest = max([c.length for c in level.chains] + [level.flop_count // max(1, len(level.chains))])
    with open(path, "w") as out:
        out.write(f"// Generated by tests/gate/scan_chains.py from {' '.join(netlists)}\n")
        out.write(f"localparam int TRACED_CHAINS = {len(level.chains)};\n")
        out.write(f"localparam int SCAN_FLOPS = {level.flop_count};\n")
        out.write(f"localparam int LONGEST_CHAIN = {longest};\n")
        out.write(f"localparam int TRACED_LENGTH [TRACED_CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit TRACED_INVERT [TRACED_CHAINS] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan chains the level must have")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    level = read_level(args.top, args.netlists)

    failed = False
    if len(level.chains) != args.chains:
        print(f"FAIL chain count: {len(level.chains)} chains, {args.chains} expected")
        failed = True
    for chain in level.chains:
        polarity = "inverted" if chain.invert else "not inverted"
        parts = ""
        if chain.segments:
            parts = f", {chain.segments} partition segment{'s' if chain.segments > 1 else ''}"
        print(f"chain {chain.index}: {chain.length} flops{parts}, {polarity}, {chain.first} to {chain.last}")
        for fault in chain.faults:
            print(f"FAIL chain {chain.index}: {fault}")
            failed = True
    for key, fault in level.faults:
        print(f"FAIL {key}: {fault}")
        failed = True
    print(f"scan flops: {level.flop_count}")

    write_include(args.include, level, args.netlists)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
