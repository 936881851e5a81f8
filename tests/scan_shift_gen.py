#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
# Spare registers are placed for metal-only changes and stay off the chains. One that a patch uses is a
# functional register from then on, and must be on a chain.
SPARE_PREFIX = "spare_"
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# NETLIST READING

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, bits, most significant first)
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: bits})
        self.assigns = []        # (lhs bits, rhs bits)

    def declare(self, direction, name, msb=None, lsb=None):
        if msb is None:
            bits = [name]
        else:
            self.ranges[name] = (msb, lsb)
            bits = bus_bits(name, msb, lsb)
        if direction in ("input", "output", "inout"):
            self.ports[name] = (direction, bits)


class Parser:
    """Reads the subset of Verilog that netlisters write: ports, wires, assigns and named-pin instances."""

    def __init__(self, text, source):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.source = source

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(name(self.take()))
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.position -= 1
                    self.declaration(module, ansi=True)
                elif token != ",":
                    module.port_order.append(name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            elif token in ("specify", "initial", "always", "function", "task", "generate"):
                raise NetlistError(f"{self.source}: module {module.name} is not a structural netlist")
            else:
                self.instance(module)

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def declaration(self, module, ansi=False):
        direction = self.take()
        msb = lsb = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            module.declare(direction, name(self.take()), msb, lsb)
            if ansi:
                module.port_order.append(name(self.tokens[self.position - 1]))
            if self.peek() != "," or (ansi and self.peek(1) in ("input", "output", "inout")):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["'x"] * int(width)
            number = int(digits, base)
            return [f"'{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        net = name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bus_bits(net, msb, lsb)
            self.take("]")
            return [f"{net}[{msb}]"]
        if net in module.ranges:
            return bus_bits(net, *module.ranges[net])
        return [net]

    def assign(self, module):
        self.take("assign")
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            module.assigns.append((lhs, rhs))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = name(self.take())
        if self.peek() == "#":
            self.skip_group()
        instance = name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = name(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, pins))


def name(token):
    return token[1:] if token.startswith("\\") else token


def cell_directions(paths):
    """Pin directions of every module in the cell and macro models, from their port declarations."""
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*([(#;].*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            direction = None
            depth = 0
            for token in TOKEN.findall(match.group(2)):
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif token in ("wire", "reg", "logic", "signed"):
                    continue
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", token):
                    pins[token] = direction
            directions[match.group(1)] = pins
    return directions


# CONNECTIVITY

class Design:
    def __init__(self, modules, directions):
        self.modules = {module.name: module for module in modules}
        self.directions = directions
        self.drivers = {}
        for module in modules:
            self.drivers[module.name] = self.find_drivers(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin][0]
        if cell not in self.directions:
            raise NetlistError(f"no model gives the pins of cell {cell}")
        if pin not in self.directions[cell]:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return self.directions[cell][pin]

    def find_drivers(self, module):
        drivers = {}

        def drive(bit, source):
            if bit.startswith("'"):
                return
            if bit in drivers:
                raise NetlistError(f"{module.name}: {bit} has two drivers")
            drivers[bit] = source

        for direction, bits in module.ports.values():
            if direction == "input":
                for bit in bits:
                    drive(bit, ("port",))
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs[::-1], rhs[::-1]):
                drive(target, ("assign", source))
        for index, (cell, _, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) == "output":
                    for position, bit in enumerate(bits):
                        drive(bit, ("cell", index, pin, position))
        return drivers

    def input_pin(self, cell):
        inputs = [pin for pin, direction in self.directions[cell].items() if direction == "input"]
        if len(inputs) != 1:
            raise NetlistError(f"cell {cell} is taken as a buffer but has inputs {inputs}")
        return inputs[0]

    def walk(self, module, bit, context, through_flops):
        """Follow a bit back through buffers, inverters and hierarchy.

        Yields ('flop', module, instance, context) for each scan flop passed when through_flops is set, and ends
        with ('start', port bit, inversions) at an input of the top, or ('stop', reason).
        """
        inversions = 0
        visited = set()
        context = list(context)
        while True:
            key = (tuple(id(level[1]) for level in context), module.name, bit)
            if key in visited:
                yield ("stop", f"loop at {path(context, bit)}")
                return
            visited.add(key)
            if bit.startswith("'"):
                yield ("stop", f"tied to {bit[1:]} at {path(context, bit)}")
                return
            source = self.drivers[module.name].get(bit)
            if source is None:
                yield ("stop", f"{path(context, bit)} has no driver")
                return
            if source[0] == "port":
                if not context:
                    yield ("start", bit, inversions)
                    return
                parent, instance = context.pop()
                port = re.sub(r"\[\d+\]$", "", bit)
                bits = module.ports[port][1]
                connection = instance[2].get(port, [])
                if len(connection) != len(bits):
                    yield ("stop", f"port {port} of {instance[1]} is not fully connected")
                    return
                module, bit = parent, connection[bits.index(bit)]
                continue
            if source[0] == "assign":
                bit = source[1]
                continue
            instance = module.instances[source[1]]
            cell, pin, position = instance[0], source[2], source[3]
            if cell in self.modules:
                context.append((module, instance))
                module = self.modules[cell]
                bit = module.ports[pin][1][position]
                continue
            if BUFFER.match(cell):
                bit = instance[2][self.input_pin(cell)][0]
            elif INVERTER.match(cell):
                inversions += 1
                bit = instance[2][self.input_pin(cell)][0]
            elif CLOCK_GATE.match(cell) and not through_flops and pin == "GCLK":
                bit = instance[2]["CLK"][0]
            elif SCAN_FLOP.match(cell) and through_flops and pin in ("Q", "QN"):
                inversions += pin == "QN"
                yield ("flop", module, instance, tuple(context))
                bit = instance[2]["SI"][0]
            else:
                yield ("stop", f"{path(context, instance[1])} ({cell}) drives pin {pin}")
                return


def path(context, leaf):
    return "/".join([level[1][1] for level in context] + [leaf])


# CHAINS

def trace_chains(design, top, ring_chains, max_length):
    faults = []
    chains = []
    clock_cache = {}

    def clock_of(module, instance, context):
        bit = instance[2]["CLK"][0]
        key = (tuple(id(level[1]) for level in context), module.name, bit)
        if key not in clock_cache:
            steps = list(design.walk(module, bit, context, through_flops=False))
            last = steps[-1]
            if last[0] == "start":
                clock_cache[key] = re.sub(r"\[\d+\]$", "", last[1]) + ("~" if last[2] % 2 else "")
            else:
                clock_cache[key] = f"none ({last[1]})"
        return clock_cache[key]

    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{top.name} has no scan_in and scan_out ports")
    outputs = top.ports["scan_out"][1][::-1]
    for index, out_bit in enumerate(outputs):
        flops = []
        end = None
        for step in design.walk(top, out_bit, [], through_flops=True):
            if step[0] == "flop":
                flops.append((path(step[3], step[2][1]), clock_of(step[1], step[2], step[3])))
            else:
                end = step
        flops.reverse()
        chain = {"index": index, "flops": flops, "length": len(flops), "inversions": None, "clock": None}
        chains.append(chain)
        if end[0] == "stop":
            faults.append(f"chain {index} is broken after {len(flops)} flops from scan_out[{index}]: {end[1]}")
            continue
        if end[1] != f"scan_in[{index}]":
            faults.append(f"chain {index} starts at {end[1]}, not scan_in[{index}]")
            continue
        chain["inversions"] = end[2]
        clocks = sorted({clock for _, clock in flops})
        chain["clock"] = ",".join(clocks)
        expected = "ring_clk" if index in ring_chains else "clk"
        if not flops:
            faults.append(f"chain {index} holds no flop")
        elif clocks != [expected]:
            faults.append(f"chain {index} is clocked by {chain['clock']}, expected {expected}")
        if len(flops) > max_length:
            faults.append(f"chain {index} holds {len(flops)} flops, more than {max_length}")
    owner = {}
    shared = {}
    for chain in chains:
        for flop, _ in chain["flops"]:
            if flop in owner:
                shared.setdefault((owner[flop], chain["index"]), []).append(flop)
            owner[flop] = chain["index"]
    for (first, second), flops in sorted(shared.items()):
        faults.append(f"{len(flops)} flops are on both chains {first} and {second}, from {flops[0]}")
    return chains, faults


def count_flops(design, module, pattern, used, spare=False, prefix=""):
    """Flops of the pattern below module, either the functional ones or the unused spare registers alone."""
    count = 0
    for cell, instance, _ in module.instances:
        if cell in design.modules:
            count += count_flops(design, design.modules[cell], pattern, used, spare, f"{prefix}{instance}/")
        elif pattern.match(cell) and is_unused_spare(prefix + instance, used) == spare:
            count += 1
    return count


def is_spare(instance):
    return instance.lstrip("\\").startswith(SPARE_PREFIX)


def is_unused_spare(flop, used):
    return is_spare(flop.split("/")[-1]) and flop not in used


# PATCH RECORD
# One line for each spare that a metal-only patch used: instance, master and use, parted by tabs. The names are
# those of the top module.

def read_used_spares(path):
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields) or not is_spare(fields[0]):
            raise NetlistError(f"{path} line {number} is not a spare's instance, master and use: {line!r}")
        if fields[0] in used:
            raise NetlistError(f"{path} lists {fields[0]} twice")
        used[fields[0]] = {"master": fields[1], "use": fields[2]}
    if not used:
        raise NetlistError(f"{path} lists no spare")
    return used


def used_registers(top, used, faults):
    """The used spares that are scan flops in the netlist, after checking each record line against it."""
    cells = {instance: cell for cell, instance, _ in top.instances}
    registers = {}
    for instance, entry in used.items():
        if instance not in cells:
            faults.append(f"used spare {instance} ({entry['use']}) is not an instance of {top.name}")
        elif cells[instance] != entry["master"]:
            faults.append(f"used spare {instance} is a {cells[instance]}, not a {entry['master']} as recorded")
        elif SCAN_FLOP.match(cells[instance]):
            registers[instance] = entry["use"]
    return registers


# TESTBENCH FILES

def write_bench_files(out, top, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = ", ".join(f"1'b{chain['inversions'] % 2}" for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    (out / "scan_shift_chains.svh").write_text(
        "// Generated by tests/scan_shift_gen.py from the netlist; do not edit.\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n"
        f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n")

    connections = []
    for port in top.port_order:
        direction, bits = top.ports[port]
        if port in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in ("rst_n", "ring_rst_n"):
            connections.append(f"    .{port}('1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    (out / "scan_shift_dut.svh").write_text(
        "// Generated by tests/scan_shift_gen.py from the netlist; do not edit.\n"
        f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a netlist and write the shift testbench's chain table and DUT.",
        epilog="Exits 0 when every chain is whole and within the rules, 1 when the chains are traced but break a "
               "rule (the testbench files are still written), and 2 when no chain table can be written.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, repeatable")
    parser.add_argument("--models", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--ring-chains", default="", help="comma-separated chains clocked by ring_clk")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--used-spares", help="patch record of the spares that a metal-only change used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift_chains.svh", "scan_shift_dut.svh"):
        (out / stale).unlink(missing_ok=True)
    ring_chains = {int(item) for item in args.ring_chains.split(",") if item}

    try:
        modules = []
        for netlist in args.netlist:
            modules += Parser(Path(netlist).read_text(errors="replace"), netlist).modules()
        design = Design(modules, cell_directions(args.models))
        if args.top not in design.modules:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        top = design.modules[args.top]
        used = read_used_spares(args.used_spares) if args.used_spares else {}
        chains, faults = trace_chains(design, top, ring_chains, args.max_length)
    except (NetlistError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 2

    registers = used_registers(top, used, faults)
    scan_flops = count_flops(design, top, SCAN_FLOP, registers)
    plain_flops = count_flops(design, top, PLAIN_FLOP, registers)
    spare_flops = count_flops(design, top, SCAN_FLOP, registers, spare=True)
    chained = 0
    places = []
    joined = set()
    for chain in chains:
        flops = [flop for flop, _ in chain["flops"]]
        for position, flop in enumerate(flops):
            if is_unused_spare(flop, registers):
                faults.append(f"spare register {flop} is on chain {chain['index']}"
                              + (", and the patch record does not use it" if used else ""))
                continue
            if flop in registers:
                joined.add(flop)
                before = flops[position - 1] if position > 0 else "scan_in"
                after = flops[position + 1] if position + 1 < len(flops) else "scan_out"
                places.append(f"used spare register {flop} ({registers[flop]}) is flop {position + 1} of chain "
                              f"{chain['index']}, between {before} and {after}")
            if chain["inversions"] is not None:
                chained += 1
    for flop in sorted(set(registers) - joined):
        faults.append(f"used spare register {flop} ({registers[flop]}) is on no chain")
    if not chains:
        faults.append("no scan chain found")
    if chained != scan_flops and all(chain["inversions"] is not None for chain in chains):
        faults.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")
    if plain_flops:
        faults.append(f"{plain_flops} flops have no scan input")

    lines = [f"{'chain':>5}  {'clock':<10} {'flops':>5}  {'inversions':>10}  first flop / last flop"]
    for chain in chains:
        first = chain["flops"][0][0] if chain["flops"] else "-"
        last = chain["flops"][-1][0] if chain["flops"] else "-"
        inversions = "-" if chain["inversions"] is None else chain["inversions"]
        lines.append(f"{chain['index']:>5}  {chain['clock'] or 'broken':<10} {chain['length']:>5}  "
                     f"{inversions:>10}  {first} / {last}")
    among = f" (used spare registers: {len(registers)})" if used else ""
    lines.append(f"{len(chains)} chains, {chained} of {scan_flops} scan flops chained{among}, "
                 f"{plain_flops} flops without scan, {spare_flops} spare registers off the chains")
    lines += places
    lines += [f"FAULT {fault}" for fault in faults]
    report = "\n".join(lines) + "\n"
    (out / "chains.rpt").write_text(report)
    print(report, end="")

    if any(chain["inversions"] is None for chain in chains) or not chains:
        print("SCAN TRACE FAIL: no chain table written")
        return 2
    write_bench_files(out, top, chains)
    print("SCAN TRACE FAIL" if faults else "SCAN TRACE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
