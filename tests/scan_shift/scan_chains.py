#!/usr/bin/env python3
# chains of a flat netlist written by OpenROAD, followed from scan_in[k] to
# scan_out[k] through buffers, inverters, lockup latches and partitions

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path, module):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        body = None
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\(", text):
            if match.group(1).lstrip("\\") == module:
                end = text.find("endmodule", match.end())
                body = text[match.start():end]
        if body is None:
            fail(f"module {module} not found in {path}")

        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                equal = tokens.index("=")
                left = self.expression(tokens[1:equal])
                right = self.expression(tokens[equal + 1:])
                for a, b in zip(left, right):
                    self.union(a, b)
            else:
                self.instance(tokens)

        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    self.loads.setdefault(self.find(net), []).append((name, pin, len(bits) - 1 - index))
        self.port_of = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def declare(self, tokens):
        width = None
        names = tokens[1:]
        if len(tokens) > 5 and tokens[1] == "[":
            width = (int(tokens[2]), int(tokens[4]))
            names = tokens[6:]
        for name in names:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width:
                self.widths[name] = width
            if tokens[0] != "wire":
                self.ports[name] = tokens[0]

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
            elif "'" in token:
                width = int(token.split("'")[0])
                value = token.split("'")[1][1:]
                bits.extend([f"1'b{value[-1]}"] * width)
                position += 1
            elif position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                bits.append(f"{token.lstrip(chr(92))}[{tokens[position + 2]}]")
                position += 4
            else:
                bits.extend(self.bits(token.lstrip("\\")))
                position += 1
        return bits

    def instance(self, tokens):
        cell = tokens[0].lstrip("\\")
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 2
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expression(tokens[start + 1:end])
            position = end + 1
        self.instances[name] = (cell, pins)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, instance, pin, index=0):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - index])

    def next_stages(self, net, partitions, seen=None):
        # scan inputs that the net reaches through buffers and inverters
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for bit, direction in self.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", int(bit[9:-1]), 0, 0))
        for name, pin, index in self.loads.get(net, []):
            cell = self.instances[name][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, 0, 0))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, 0, 0))
            elif cell in partitions and pin == "scan_in":
                found.append(("partition", name, index, 0))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                invert = 1 if INVERTER.match(cell) else 0
                output = self.net(name, "Y")
                if output:
                    for kind, target, bit, polarity in self.next_stages(output, partitions, seen):
                        found.append((kind, target, bit, polarity ^ invert))
        return found


def trace(netlist, chain, first, partitions):
    net = netlist.find(f"scan_in[{chain}]")
    length = 0
    invert = 0
    lockups = 0
    while True:
        stages = netlist.next_stages(net, partitions)
        if len(stages) != 1:
            where = ", ".join(f"{stage[0]} {stage[1]}" for stage in stages) or "nothing"
            fail(f"chain {chain}: net {net} after {length} flip-flops leads to {where}")
        kind, target, index, polarity = stages[0]
        invert ^= polarity
        if kind == "port":
            if target != chain:
                fail(f"chain {chain} ends at scan_out[{target}]")
            return {"length": length, "invert": invert, "lockups": lockups}
        if kind == "flop":
            if target in first:
                fail(f"chain {chain}: {target} is already on chain {first[target]}")
            first[target] = chain
            length += 1
            invert ^= 1
            net = netlist.net(target, "QN")
        elif kind == "latch":
            lockups += 1
            net = netlist.net(target, "Q")
        else:
            inner = partitions[netlist.instances[target][0]]["chains"][index]
            length += inner["length"]
            invert ^= inner["invert"]
            lockups += inner["lockups"]
            net = netlist.net(target, "scan_out", index)
        if net is None:
            fail(f"chain {chain}: the output of {target} is not connected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--partition", action="append", default=[], metavar="TABLE",
                        help="chain table of a hardened partition that the netlist instantiates")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--testbench", required=True, help="folder for the testbench's include files")
    arguments = parser.parse_args()

    partitions = {}
    for path in arguments.partition:
        with open(path) as source:
            table = json.load(source)
        partitions[table["module"]] = table

    netlist = Netlist(arguments.netlist, arguments.module)
    if "scan_in" not in netlist.widths or "scan_out" not in netlist.widths:
        fail(f"{arguments.module} has no scan_in and scan_out buses")
    chains = netlist.widths["scan_in"][0] + 1

    first = {}
    results = []
    for chain in range(chains):
        result = trace(netlist, chain, first, partitions)
        results.append(result)
        print(f"chain {chain}: {result['length']} flip-flops, {result['lockups']} lockup latches, "
              f"{'inverted' if result['invert'] else 'true'}")

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    missed = [name for name in scan_flops if name not in first]
    if missed:
        fail(f"{len(missed)} scan flip-flops on no chain, such as {missed[0]}")
    print(f"{len(scan_flops)} scan flip-flops of {arguments.module} on {chains} chains")

    with open(arguments.table, "w") as table:
        json.dump({"module": arguments.module, "chains": results}, table, indent=1)

    clocks = {"clk_core", "clk_div2", "clk_div4", "pclk"}
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("scan_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lengths = ", ".join(str(result["length"]) for result in results)
    inverts = ", ".join(str(result["invert"]) for result in results)
    with open(f"{arguments.testbench}/chains.svh", "w") as include:
        include.write(f"localparam int CHAINS = {chains};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
    with open(f"{arguments.testbench}/dut.svh", "w") as include:
        include.write(f"{arguments.module} dut (\n  ")
        include.write(",\n  ".join(connections))
        include.write("\n);\n")


if __name__ == "__main__":
    main()
