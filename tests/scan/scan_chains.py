#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate netlist and write a shift testbench for them."""

import argparse
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOR = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(match.group()[1:])
        elif kind not in ("space", "comment"):
            tokens.append(match.group())
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "`":
                raise NetlistError(f"{self.path}: compiler directives are not read")
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                while True:
                    name = self.take()
                    if bits:
                        module.ranges[name] = bits
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.peek() == ";":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"{self.path}: instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return (cell, name, pins)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.replace("_", "").zfill(int(width))[-int(width):]
            return [f"<const {digit}>" for digit in digits]
        if self.peek() == "[":
            selected = self.range_or_bit()
            return [f"{token}[{bit}]" for bit in selected]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    def range_or_bit(self):
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return list(range(first, last + step, step))
        self.take("]")
        return [first]


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


class Design:
    """Flat view: leaf cells with their pin nets, nets merged through assigns."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.elaborate(modules[top], "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # a constant stays the name of the merged net
        if second.startswith("<const"):
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, outside):
        def net(bit):
            if bit.startswith("<const"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    inner = port_bits(child, pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"width of pin {pin} on {prefix}{name}")
                    for inner_bit, outer_bit in zip(inner, bits):
                        mapping[inner_bit] = net(outer_bit)
                self.elaborate(child, f"{prefix}{name}/", mapping)
            else:
                connected = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        for position, bit in enumerate(reversed(bits)):
                            connected[f"{pin}[{position}]"] = net(bit)
                    elif bits:
                        connected[pin] = net(bits[0])
                self.cells.append((cell, prefix + name, connected))


def trace_chains(design, top, chains, input_port, output_port):
    """Follow each chain from its input port through SI and QN to its output port."""
    loads = defaultdict(list)
    scan_cells = {}
    for cell, name, pins in design.cells:
        if "SI" in pins and ("QN" in pins or "Q" in pins):
            scan_cells[name] = pins
            loads[design.find(pins["SI"])].append(("scan", name))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins and "Y" in pins:
            kind = "inverter" if INVERTER.match(cell) else "buffer"
            loads[design.find(pins["A"])].append((kind, design.find(pins["Y"])))
    for chain in range(chains):
        loads[design.find(f"{output_port}[{chain}]")].append(("port", chain))

    def next_stage(start, where):
        found = []
        pending = [(design.find(start), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, target in loads.get(net, []):
                if kind in ("buffer", "inverter"):
                    pending.append((target, inversions + (kind == "inverter")))
                else:
                    found.append((kind, target, inversions))
        if len(found) != 1:
            names = ", ".join(str(target) for _, target, _ in found) or "nothing"
            raise NetlistError(f"{where}: net {start} reaches {len(found)} scan inputs or outputs ({names})")
        return found[0]

    results = []
    on_chain = set()
    for chain in range(chains):
        net = f"{input_port}[{chain}]"
        members = []
        inversions = 0
        while True:
            where = f"chain {chain} after {members[-1] if members else input_port}"
            kind, target, stage_inversions = next_stage(net, where)
            inversions += stage_inversions
            if kind == "port":
                if target != chain:
                    raise NetlistError(f"chain {chain} ends at {output_port}[{target}]")
                break
            if target in on_chain:
                raise NetlistError(f"chain {chain}: {target} is reached twice")
            on_chain.add(target)
            members.append(target)
            pins = scan_cells[target]
            if "QN" in pins:
                net = pins["QN"]
                inversions += 1
            else:
                net = pins["Q"]
        results.append({"chain": chain, "members": members, "inversions": inversions})

    missing = sorted(set(scan_cells) - on_chain)
    return results, missing


def write_bench(path, module, level, results, margin, seed, clock_port, enable_port, test_port,
                input_port, output_port):
    chains = len(results)
    lengths = [len(result["members"]) for result in results]
    parities = [result["inversions"] % 2 for result in results]
    cycles = 2 * max(lengths) + margin
    random_bits = random.Random(seed)
    lines = []
    lines.append(f"// Scan shift of {level}, {chains} chains")
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int length [CHAINS];")
    lines.append("  bit parity [CHAINS];")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append(f"  logic [CHAINS-1:0] {input_port};")
    lines.append(f"  wire [CHAINS-1:0] {output_port};")
    lines.append("")
    lines.append("  always #5 clk = !clk;")
    lines.append("")
    connections = []
    for port in module.ports:
        width = port_bits(module, port)
        if port == clock_port:
            connections.append(f".{port}(clk)")
        elif port in (enable_port, test_port):
            connections.append(f".{port}(1'b1)")
        elif port == input_port:
            connections.append(f".{port}({input_port})")
        elif port == output_port:
            connections.append(f".{port}({output_port})")
        elif module.directions.get(port) == "input":
            connections.append(f".{port}({len(width)}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chains):
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    parity[{chain}] = {parities[chain]};")
    for cycle in range(cycles):
        value = random_bits.getrandbits(chains)
        lines.append(f"    pattern[{cycle}] = {chains}'h{value:x};")
    lines.append("  end")
    lines.append("")
    lines.append("  // shift")
    lines.append("  // The pattern bit driven before rising edge n reaches the output port after edge")
    lines.append("  // n + length - 1, so the falling edge n + length shows it, inverted once per stage.")
    lines.append("  int errors [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  initial begin")
    lines.append("    int failed;")
    lines.append("    failed = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      errors[chain] = 0;")
    lines.append("      checked[chain] = 0;")
    lines.append("    end")
    lines.append("    for (int cycle = 0; cycle <= CYCLES; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          logic expected;")
    lines.append("          expected = pattern[cycle - length[chain]][chain] ^ parity[chain];")
    lines.append("          checked[chain]++;")
    lines.append(f"          if ({output_port}[chain] !== expected) begin")
    lines.append("            errors[chain]++;")
    lines.append("            if (errors[chain] <= 5) begin")
    lines.append(f"              $display(\"MISMATCH chain %0d cycle %0d: {output_port} %b, expected %b\", chain, cycle,")
    lines.append(f"                       {output_port}[chain], expected);")
    lines.append("            end")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle < CYCLES) begin")
    lines.append(f"        {input_port} = pattern[cycle];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"CHAIN %0d length %0d parity %0d checked %0d errors %0d\", chain, length[chain],")
    lines.append("               parity[chain], checked[chain], errors[chain]);")
    lines.append("      if (errors[chain] != 0 || checked[chain] < length[chain]) begin")
    lines.append("        failed++;")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (failed == 0) begin")
    lines.append(f"      $display(\"SCAN PASS: {level}, %0d chains, %0d shift cycles\", CHAINS, CYCLES);")
    lines.append("    end else begin")
    lines.append(f"      $display(\"SCAN FAIL: {level}, %0d of %0d chains\", failed, CHAINS);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module (psr_channel or psr_top)")
    parser.add_argument("--netlist", required=True, action="append", help="gate netlist, repeatable")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--bench", required=True, help="testbench to write")
    parser.add_argument("--simulated", help="netlist copy to write, RVT cell names")
    parser.add_argument("--report", required=True, help="chain list to write")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    modules = {}
    texts = []
    try:
        for path in arguments.netlist:
            with open(path) as handle:
                text = handle.read()
            texts.append(text)
            modules.update(Parser(tokenize(text, path), path).modules())
        if arguments.level not in modules:
            raise NetlistError(f"no module {arguments.level} in the netlist")
        top = modules[arguments.level]
        for port in ("clk", "scan_en", "scan_in", "scan_out"):
            if port not in top.ports:
                raise NetlistError(f"{arguments.level} has no port {port}")
        width = len(port_bits(top, "scan_in"))
        if width != arguments.chains or len(port_bits(top, "scan_out")) != arguments.chains:
            raise NetlistError(f"{arguments.level} has {width} scan inputs, expected {arguments.chains}")
        design = Design(modules, arguments.level)
        results, missing = trace_chains(design, top, arguments.chains, "scan_in", "scan_out")
    except (NetlistError, OSError, ValueError, KeyError) as problem:
        print(f"SCAN FAIL: {problem}")
        return 1

    with open(arguments.report, "w") as handle:
        for result in results:
            handle.write(f"chain {result['chain']} length {len(result['members'])} "
                         f"inversions {result['inversions']}\n")
            for member in result["members"]:
                handle.write(f"  {member}\n")
    for result in results:
        print(f"TRACE chain {result['chain']}: {len(result['members'])} flops, "
              f"{result['inversions']} inversions, {result['members'][0] if result['members'] else '-'} "
              f"to {result['members'][-1] if result['members'] else '-'}")
    if missing:
        print(f"SCAN FAIL: {len(missing)} scan flops are on no chain, first {missing[0]}")
        return 1
    if any(not result["members"] for result in results):
        print("SCAN FAIL: a chain holds no flop")
        return 1

    test_port = "test_mode" if "test_mode" in top.ports else None
    write_bench(arguments.bench, top, arguments.level, results, arguments.margin, arguments.seed,
                "clk", "scan_en", test_port, "scan_in", "scan_out")
    if arguments.simulated:
        with open(arguments.simulated, "w") as handle:
            for text in texts:
                handle.write(FLAVOR.sub(r"\1_R", text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
