#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
#-------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = "rtl/models"
BENCH = "tests/scan/scan_shift_tb.sv"
SEQUENTIAL_MODELS = "tests/scan/scan_cells.v"

# The kit models only the RVT flavour, so every cell is simulated as its RVT twin.
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL|R)\b")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class ScanError(Exception):
    pass


#-------------------------------------------------------------------------------
# Netlist reader
#-------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, path):
        with open(path) as source:
            self.tokens = list(tokens_of(source.read()))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ScanError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.range[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise ScanError(f"{self.path}: parameters on {master} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{token}[{high}]"]


def cell_directions():
    """Output pins of every kit cell and macro model, by master name."""
    outputs = {}
    sources = [os.path.join(CELL_MODELS, name) for name in KIT_FILES + ["asap7sc7p5t_SEQ_RVT_TT_220101.v"]]
    sources += [os.path.join(PROJECT, MACRO_MODELS, name) for name in sorted(os.listdir(os.path.join(PROJECT, MACRO_MODELS)))]
    for path in sources:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = re.findall(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", body)
            outputs[name] = {pin.strip() for group in pins for pin in group.split(",")}
    return outputs


#-------------------------------------------------------------------------------
# Elaboration into one net graph
#-------------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.outputs = outputs
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.elaborate(self.top, "", {})
        self.inputs = {self.find(bit): bit for port in self.top.ports if self.top.direction.get(port) == "input"
                       for bit in self.top.bits(port)}
        self.pins = {}
        for leaf, (master, name, connections) in enumerate(self.leaves):
            for pin, net in connections.items():
                self.pins.setdefault(self.find(net), []).append((leaf, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay the root, so that a tied net is seen as tied.
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def elaborate(self, module, prefix, bound):
        def net(name):
            if name.startswith("1'b"):
                return name
            local = prefix + name
            return bound.get(name, local)

        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(net(left), net(right))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, bits in pins.items():
                    for bit_name, bit in zip(child.bits(pin), bits):
                        inner[bit_name] = net(bit)
                self.elaborate(child, path + "/", inner)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.leaves.append((master, path, connections))

    def driver(self, net):
        root = self.find(net)
        drivers = []
        if root.startswith("1'b"):
            drivers.append(("constant", root))
        if root in self.inputs:
            drivers.append(("port", self.inputs[root]))
        for leaf, pin in self.pins.get(root, []):
            master = self.leaves[leaf][0]
            kit_name = VT_SUFFIX.sub(r"\1_R", master)
            if re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(kit_name, ()):
                drivers.append(("cell", leaf, pin))
        if len(drivers) > 1:
            names = [self.leaves[found[1]][1] if found[0] == "cell" else found[1] for found in drivers]
            raise ScanError(f"net {root} has {len(drivers)} drivers: {', '.join(names)}")
        return drivers[0] if drivers else ("none", root)


#-------------------------------------------------------------------------------
# Chain trace
#-------------------------------------------------------------------------------

def is_scan_flop(master):
    return master.startswith("SDF")


def is_sequential(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ICG)", master) is not None


def trace(design, output, expected_input):
    """Walks back from a scan output to its input: the flops in shift order and the inversion."""
    flops = []
    inverted = 0
    net = output
    for _ in range(200000):
        found = design.driver(net)
        if found[0] == "port":
            if found[1] != expected_input:
                raise ScanError(f"{output} reaches port {found[1]}, not {expected_input}")
            return list(reversed(flops)), inverted
        if found[0] != "cell":
            raise ScanError(f"{output} is cut: net {found[1]} has no driver that a chain can pass")
        master, name, connections = design.leaves[found[1]]
        if is_scan_flop(master):
            if found[2] == "QN":
                inverted ^= 1
            flops.append(name)
            net = connections["SI"]
        elif re.match(r"(BUF|HB\d|CKBUF)", master):
            net = connections["A"]
        elif re.match(r"(INV|CKINV)", master):
            inverted ^= 1
            net = connections["A"]
        else:
            raise ScanError(f"{output} is cut: {name} ({master}) drives the chain at {found[2]}")
    raise ScanError(f"{output} runs in a loop")


#-------------------------------------------------------------------------------
# Bench and simulation
#-------------------------------------------------------------------------------

def write_netlist_copy(paths, copy):
    with open(copy, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for path in paths:
            with open(path) as source:
                out.write(VT_SUFFIX.sub(r"\1_R", source.read()))
                out.write("\n")


def write_dut(design, chains, path):
    top = design.top
    lines = [f"// Generated by scripts/scan_shift.py from the netlist of {top.name}", ""]
    connections = []
    for port in top.ports:
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif top.direction[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{top.name} dut (")
    lines.append(",\n".join(f"  {item}" for item in connections))
    lines.append(");")
    lines.append("")
    lines.append("initial begin")
    for chain, (flops, inverted) in enumerate(chains):
        lines.append(f"  chain_length[{chain}] = {len(flops) if flops is not None else -1};")
        lines.append(f"  chain_inverted[{chain}] = {inverted};")
    lines.append("end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(command, log):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=PROJECT)
        except FileNotFoundError:
            sys.exit(f"FAIL  {command[0]} is not installed")
    with open(log) as source:
        return result.returncode, source.read()


def main():
    parser = argparse.ArgumentParser(description="Trace and flush every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="module to test, cre_slice or cre_top")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's, then each block's")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--flush", type=int, default=128, help="pattern bits taken through each chain")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    # Structure
    modules = {}
    for path in arguments.netlist:
        if not os.path.isfile(path):
            sys.exit(f"FAIL  netlist missing: {path}")
        modules.update(Parser(path).modules())
    if arguments.top not in modules:
        sys.exit(f"FAIL  module {arguments.top} is in none of the netlists")
    design = Design(modules, arguments.top, cell_directions())
    top = design.top
    if "scan_in" not in top.range or "scan_out" not in top.range:
        sys.exit(f"FAIL  {top.name} has no scan_in and scan_out buses")
    inputs, outputs = top.bits("scan_in")[::-1], top.bits("scan_out")[::-1]
    width = len(inputs)

    chains = []
    on_chain = {}
    order = open(os.path.join(arguments.out, "chains.txt"), "w")
    for chain in range(width):
        try:
            flops, inverted = trace(design, outputs[chain], inputs[chain])
        except ScanError as error:
            failures.append(str(error))
            print(f"FAIL  chain {chain:2d}: {error}")
            chains.append((None, 0))
            continue
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
        chains.append((flops, inverted))
        order.write(f"chain {chain} {outputs[chain]} length {len(flops)} inverted {inverted}\n")
        order.writelines(f"  {flop}\n" for flop in flops)
        print(f"      chain {chain:2d}: {len(flops):5d} flops, {'inverting' if inverted else 'not inverting'}")
    order.close()

    scan_flops = [name for master, name, _ in design.leaves if is_scan_flop(master)]
    other = [f"{name} ({master})" for master, name, _ in design.leaves
             if is_sequential(master) and not is_scan_flop(master) and not master.startswith("ICG")]
    missing = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, found in on_chain.items() if len(found) > 1]
    print(f"      {len(scan_flops)} scan flops, {len(on_chain)} on a chain")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if twice:
        failures.append(f"{len(twice)} scan flops on two chains, first {twice[0]}")
    if other:
        failures.append(f"{len(other)} flops or latches without scan, first {other[0]}")

    # Simulation
    bench_dir = arguments.out
    netlist = os.path.join(bench_dir, "netlist.v")
    write_netlist_copy(arguments.netlist, netlist)
    write_dut(design, chains, os.path.join(bench_dir, "scan_dut.svh"))
    models = [os.path.join(CELL_MODELS, name) for name in KIT_FILES]
    models += [os.path.join(PROJECT, MACRO_MODELS, name) for name in sorted(os.listdir(os.path.join(PROJECT, MACRO_MODELS)))]
    binary = os.path.join(bench_dir, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", bench_dir,
                       f"-DSCAN_CHAINS={width}", f"-DSCAN_FLUSH={arguments.flush}",
                       f"-DSCAN_LONGEST={max([len(flops) for flops, _ in chains if flops] + [1])}",
                       os.path.join(PROJECT, BENCH), os.path.join(PROJECT, SEQUENTIAL_MODELS), netlist] + models
    status, log = run(compile_command, os.path.join(bench_dir, "compile.log"))
    if status != 0:
        print(log[-3000:])
        sys.exit(f"FAIL  the bench did not compile, see {bench_dir}/compile.log")
    status, log = run(["vvp", "-n", binary], os.path.join(bench_dir, "simulate.log"))
    for line in log.splitlines():
        if line.startswith("CHAIN") or line.startswith("SCAN"):
            print(f"      {line}")
    verdict = re.findall(r"^SCAN (PASS|FAIL)", log, re.M)
    if status != 0 or not verdict:
        failures.append(f"the simulation ended without a verdict, see {bench_dir}/simulate.log")
    elif verdict[-1] != "PASS":
        failures.append("the flush failed on at least one chain")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  scan shift of {top.name}: {width} chains, {len(on_chain)} flops")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
