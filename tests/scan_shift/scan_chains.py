#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : scan chains traced in a netlist, and their testbench
# ==========================================================================

import argparse
import fnmatch
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_|^fake")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


# ==========================================================================
# Netlist reading
# ==========================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def root(self, bit):
        path = []
        while self.parent.get(bit, bit) != bit:
            path.append(bit)
            bit = self.parent[bit]
        for item in path:
            self.parent[item] = bit
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"cannot read {text[position:match.start()][:40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()
    if position != len(text):
        raise NetlistError(f"cannot read {text[position:position + 40]!r}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected!r}, found {item!r}")
        self.at += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of an expression, most significant first."""
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        item = self.take()
        if "'" in item:
            width = int(item.split("'")[0])
            return [f"constant:{item}"] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read())
        while reader.peek() is not None:
            reader.take("module")
            module = Module(reader.take())
            reader.take("(")
            while reader.peek() != ")":
                item = reader.take()
                if item != ",":
                    module.ports.append(item)
            reader.take(")")
            reader.take(";")
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        item = reader.take()
        if item == "endmodule":
            return
        if item in ("input", "output", "inout", "wire"):
            bounds = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if bounds:
                    module.ranges[name] = bounds
                if item != "wire":
                    module.direction[name] = item
                if reader.take() == ";":
                    break
        elif item == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            for first, second in zip(left, right):
                module.join(first, second)
        else:
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(item, name, pins))


# ==========================================================================
# Tracing
# ==========================================================================

def clean(name):
    return name.replace("\\", "")


class Design:
    """A top module and the modules below it, indexed for tracing."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.top = top
        self.loads = {}
        for module in modules.values():
            loads = {}
            for index, instance in enumerate(module.instances):
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(module.root(bit), []).append((index, pin, position))
            self.loads[module.name] = loads

    def scan_out_bit(self, module, net):
        """The scan_out bit that a net is, if any."""
        for bit in module.bits("scan_out") if "scan_out" in module.direction else []:
            if module.root(bit) == net:
                return bit
        return None

    def step(self, context, net):
        """Scan targets reachable from a net through buffers, inverters and
        module boundaries: (kind, context, detail, inversions, buffers).
        Chains cross a boundary only by scan_in and scan_out."""
        found = []
        frontier = [(context, net, 0, 0)]
        seen = set()
        while frontier:
            context, net, inversions, buffers = frontier.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.module_of(context)
            port = self.scan_out_bit(module, net)
            if port is not None:
                if not context:
                    found.append(("port", context, port, inversions, buffers))
                else:
                    parent = self.module_of(context[:-1])
                    bits = parent.instances[context[-1]].pins.get("scan_out", [])
                    position = module.bits("scan_out").index(port)
                    if position < len(bits):
                        frontier.append((context[:-1], parent.root(bits[position]), inversions, buffers))
            for index, pin, position in self.loads[module.name].get(net, []):
                instance = module.instances[index]
                if instance.cell in self.modules:
                    if pin == "scan_in":
                        child = self.modules[instance.cell]
                        bit = child.bits(pin)[position]
                        frontier.append((context + (index,), child.root(bit), inversions, buffers))
                elif not LIBRARY_CELL.search(instance.cell):
                    if pin == "scan_in":
                        found.append(("block", context, f"{instance.name}.{pin}", inversions, buffers))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", context, index, inversions, buffers))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = instance.pins.get("Y", [])
                    if output:
                        flip = 1 if INVERTER.match(instance.cell) else 0
                        frontier.append((context, module.root(output[0]), inversions + flip, buffers + 1 - flip))
        return found

    def module_of(self, context):
        module = self.modules[self.top]
        for index in context:
            module = self.modules[module.instances[index].cell]
        return module

    def flop_name(self, context, index):
        names = []
        module = self.modules[self.top]
        for level in context:
            names.append(clean(module.instances[level].name))
            module = self.modules[module.instances[level].cell]
        names.append(clean(module.instances[index].name))
        return "/".join(names)

    def trace(self, port):
        """Flops from an input port to an output port, in shift order."""
        top = self.modules[self.top]
        net = top.root(port)
        context = ()
        flops, inversions, buffers = [], 0, 0
        seen = set()
        while True:
            targets = self.step(context, net)
            if len(targets) != 1:
                where = flops[-1] if flops else port
                kinds = ", ".join(f"{kind} {detail}" for kind, _, detail, _, _ in targets) or "nothing"
                raise NetlistError(f"chain from {port} forks or breaks after {where}: reaches {kinds}")
            kind, context, detail, flips, added = targets[0]
            inversions += flips
            buffers += added
            if kind == "port":
                return {"flops": flops, "out": detail, "inverters": inversions, "buffers": buffers}
            if kind == "block":
                return {"flops": flops, "block": detail}
            module = self.module_of(context)
            instance = module.instances[detail]
            name = self.flop_name(context, detail)
            if name in seen:
                raise NetlistError(f"chain from {port} loops at {name}")
            seen.add(name)
            flops.append(name)
            net = module.root(instance.pins["QN"][0])


def read_report(path):
    """Chains of the stitch report: 'chain K COUNT names...' a line."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) (\d+) (.*)$", line.strip())
            if not match:
                continue
            names = re.findall(r"\{([^}]*)\}|(\S+)", match.group(3))
            flops = [clean(braced or bare) for braced, bare in names]
            if len(flops) != int(match.group(2)):
                raise NetlistError(f"{path}: chain {match.group(1)} lists {len(flops)} flops, not {match.group(2)}")
            chains[int(match.group(1))] = flops
    if not chains:
        raise NetlistError(f"{path}: no chain")
    return chains


# ==========================================================================
# Commands
# ==========================================================================

def command_trace(arguments):
    design = Design(read_netlists(arguments.netlist), arguments.top)
    top = design.modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise NetlistError(f"{arguments.top} has no scan_in or scan_out bus")
    width = len(top.bits("scan_in"))

    reports = {}
    for item in arguments.report:
        pattern, _, path = item.partition("=")
        reports[pattern] = read_report(path)

    chains, faults, entering = [], [], []
    for index in range(width):
        port = f"scan_in[{index}]"
        chain = design.trace(port)
        if "block" in chain:
            entering.append(index)
            continue
        chain["in"] = index
        chain["length"] = len(chain["flops"])
        chain["invert"] = (chain["length"] + chain["inverters"]) % 2
        if chain["out"] != f"scan_out[{index}]":
            faults.append(f"chain from {port} ends on {chain['out']}")
        found, chain["numbers"] = compare(chain, reports)
        faults += found
        chains.append(chain)
        print(f"{port}: {chain['length']} flops to {chain['out']}, {chain['inverters']} inverters, "
              f"{chain['buffers']} buffers, {'inverting' if chain['invert'] else 'not inverting'}")

    if entering:
        print(f"scan_in[{entering[0]}] to scan_in[{entering[-1]}]: {len(entering)} chains enter blocks, "
              f"left to the assembled design")
    faults += check_ports(chains, width)
    for fault in faults:
        print(f"FAULT {fault}")
    if not chains:
        raise NetlistError("no chain to check")
    ports = [{"name": port, "direction": top.direction.get(port), "width": len(top.bits(port))}
             for port in top.ports]
    with open(arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "ports": ports, "chains": chains}, handle, indent=1)
    return 1 if faults else 0


def compare(chain, reports):
    """The chain against the stitch reports, level by level: the flops of
    each instance, in order, must be one of its report's chains.  Gives
    the faults and, for each instance, the number of that chain."""
    faults, numbers = [], {}
    pieces = {}
    for flop in chain["flops"]:
        prefix, _, name = flop.rpartition("/")
        pieces.setdefault(prefix, []).append(name)
    for prefix, flops in pieces.items():
        matched = [pattern for pattern in reports if fnmatch.fnmatchcase(prefix, pattern)]
        if not matched:
            faults.append(f"no stitch report for the flops of {prefix or 'the top'}")
            continue
        found = [number for number, listed in reports[matched[0]].items() if listed == flops]
        if found:
            numbers[prefix] = found[0]
        else:
            faults.append(f"chain from scan_in[{chain['in']}] differs from every chain of the stitch report "
                          f"in {prefix or 'the top'} ({len(flops)} flops from {flops[0]})")
    return faults, numbers


def check_ports(chains, width):
    """Slice chain k of slice s must run on scan_in[own + 8s + k], where
    own is the count of the top's own chains and 8 the chains a slice."""
    faults = []
    copies = {}
    for chain in chains:
        for prefix, number in chain["numbers"].items():
            match = re.fullmatch(r"u_slice(\d+)", prefix)
            if match:
                copies.setdefault(int(match.group(1)), set()).add(number)
    if not copies:
        return faults
    per_copy = max(len(numbers) for numbers in copies.values())
    own = width - per_copy * len(copies)
    for chain in chains:
        for prefix, number in chain["numbers"].items():
            match = re.fullmatch(r"u_slice(\d+)", prefix)
            if match and chain["in"] != own + per_copy * int(match.group(1)) + number:
                faults.append(f"slice chain {number} of {prefix} runs on scan_in[{chain['in']}], "
                              f"not scan_in[{own + per_copy * int(match.group(1)) + number}]")
    print(f"{own} chains of the top's own and {per_copy} in each of {len(copies)} slices")
    return faults


def command_bench(arguments):
    with open(arguments.chains) as handle:
        design = json.load(handle)
    held = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        held[name] = int(value, 0)
    for name in held:
        if name not in [port["name"] for port in design["ports"]]:
            raise NetlistError(f"{design['top']} has no port {name}")

    chains = design["chains"]
    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.bits
    lines = [
        "// ==========================================================================",
        "// scan_shift_tb.v : shift a pattern through every scan chain",
        "// ==========================================================================",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"    localparam integer CHAINS = {len(chains)};",
        f"    localparam integer CYCLES = {cycles};",
        "",
    ]
    connections = []
    for port in design["ports"]:
        name, width = port["name"], port["width"]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input":
            value = held.get(name, 0)
            lines.append(f"    reg  {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"    wire {vector}{name};")
        connections.append(f"        .{name}({name})")
    lines += [
        "",
        f"    {design['top']} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    always #5 clk = ~clk;",
        "",
        "    integer in_port [0:CHAINS-1];",
        "    integer out_port[0:CHAINS-1];",
        "    integer length  [0:CHAINS-1];",
        "    integer invert  [0:CHAINS-1];",
        "    integer errors  [0:CHAINS-1];",
        "    integer checked [0:CHAINS-1];",
        "    integer first   [0:CHAINS-1];",
        "    integer chain, cycle, failed;",
        "    reg expected, actual;",
        "",
        "    // Bit of a chain's pattern in a cycle, a hash with no period",
        "    function pattern(input integer chain, input integer cycle);",
        "        reg [31:0] mix;",
        "        begin",
        "            mix = chain * 32'h9E3779B9 ^ cycle * 32'h85EBCA6B ^ 32'hC2B2AE35;",
        "            mix = mix ^ (mix >> 15);",
        "            mix = mix * 32'h2C1B3C6D;",
        "            mix = mix ^ (mix >> 12);",
        "            mix = mix * 32'h297A2D39;",
        "            mix = mix ^ (mix >> 15);",
        "            pattern = mix[7];",
        "        end",
        "    endfunction",
        "",
        "    initial begin",
    ]
    for number, chain in enumerate(chains):
        out_index = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
        lines.append(f"        in_port[{number}] = {chain['in']}; out_port[{number}] = {out_index}; "
                     f"length[{number}] = {chain['length']}; invert[{number}] = {chain['invert']};")
    lines += [
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            errors[chain] = 0;",
        "            checked[chain] = 0;",
        "            first[chain] = -1;",
        "            scan_in[in_port[chain]] = pattern(chain, 0);",
        "        end",
        "",
        "        // After each rising edge, compare and present the next bit",
        "        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin",
        "            @(negedge clk);",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "                if (cycle >= length[chain]) begin",
        "                    expected = pattern(chain, cycle - length[chain]) ^ invert[chain];",
        "                    actual = scan_out[out_port[chain]];",
        "                    checked[chain] = checked[chain] + 1;",
        "                    if (actual !== expected) begin",
        "                        errors[chain] = errors[chain] + 1;",
        "                        if (first[chain] < 0)",
        "                            first[chain] = cycle;",
        "                    end",
        "                end",
        "                scan_in[in_port[chain]] = pattern(chain, cycle);",
        "            end",
        "        end",
        "",
        "        failed = 0;",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            if (errors[chain] == 0 && checked[chain] > 0)",
        "                $display(\"CHAIN %0d pass: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits checked\",",
        "                         chain, in_port[chain], out_port[chain], length[chain], checked[chain]);",
        "            else begin",
        "                $display(\"CHAIN %0d FAIL: scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong from cycle %0d\",",
        "                         chain, in_port[chain], out_port[chain], length[chain], errors[chain], checked[chain], first[chain]);",
        "                failed = failed + 1;",
        "            end",
        "        end",
        "        if (failed == 0)",
        "            $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
        "        else",
        "            $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def command_stub(arguments):
    modules = read_netlists([arguments.netlist])
    if arguments.module not in modules:
        raise NetlistError(f"no module {arguments.module}")
    module = modules[arguments.module]
    lines = [f"module {module.name} ("]
    declarations = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        declarations.append(f"    {module.direction[port]} {vector}{port}")
    lines.append(",\n".join(declarations))
    lines += [");", "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist and their shift testbench")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist", nargs="+")
    trace.add_argument("--top", required=True)
    trace.add_argument("--report", action="append", default=[],
                       help="PATTERN=FILE, the stitch report of the flops of instances matching PATTERN "
                            "(empty for the top's own)")
    trace.add_argument("-o", "--output", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("chains")
    bench.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input held still")
    bench.add_argument("--bits", type=int, default=64, help="bits checked beyond the longest chain")
    bench.add_argument("-o", "--output", required=True)

    stub = commands.add_parser("stub")
    stub.add_argument("netlist")
    stub.add_argument("--module", required=True)
    stub.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    handler = {"trace": command_trace, "bench": command_bench, "stub": command_stub}[arguments.command]
    try:
        return handler(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
