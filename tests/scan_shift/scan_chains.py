#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracing and shift bench generation
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

CHAIN_LIMIT = 600
SCAN_PERIOD_NS = 10.0

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.aliases = []
        self.instances = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "d":
        text = format(int(digits), "b")
    else:
        text = "".join(format(int(digit, 8), "03b") for digit in digits)
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit.lower()}" for bit in text]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise SyntaxError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(identifier(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(identifier(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                declared = self.range_() if self.peek() == "[" else None
                while True:
                    name = identifier(self.take())
                    if token != "wire":
                        module.direction[name] = token
                    if declared:
                        module.range[name] = declared
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise SyntaxError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
                module.aliases.extend(zip(target, source))
            else:
                self.instance(module, identifier(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# Pin directions from the cell and macro models, bit by bit
def read_cell_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            ports = {}
            direction = width = None
            for token in re.findall(r"\[\s*\d+\s*:\s*\d+\s*\]|\w+|;", header + ";" + body):
                if token in ("input", "output", "inout"):
                    direction, width = token, None
                elif token == ";":
                    direction = None
                elif direction is None or token in ("reg", "wire", "logic"):
                    continue
                elif token.startswith("["):
                    width = [int(value) for value in re.findall(r"\d+", token)]
                elif width:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    ports[token] = ([f"{token}[{index}]" for index in range(msb, lsb + step, step)], direction)
                else:
                    ports[token] = ([token], direction)
            pins[cell_base(name)] = ports
    return pins


def module_pins(module):
    return {port: (module.bits(port), module.direction[port]) for port in module.ports}


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def cell_kind(cell):
    base = cell_base(cell)
    if base == cell:
        return "macro"
    if re.match(r"SDF[HL]x", base):
        return "scan"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "register"
    return "logic"


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.union(target, source)

        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.unknown = set()
        for cell, name, pins in module.instances:
            if cell in modules:
                interface, kind = module_pins(modules[cell]), "block"
            elif cell_base(cell) in cell_pins:
                interface, kind = cell_pins[cell_base(cell)], cell_kind(cell)
            else:
                if any(pins.values()):
                    self.unknown.add(cell)
                continue
            self.cells[name] = (cell, kind, {})
            single = {bit: direction for bits, direction in interface.values() for bit in bits}
            for pin, bits in pins.items():
                if pin in interface:
                    names, direction = interface[pin]
                elif pin in single:
                    names, direction = [pin], single[pin]
                else:
                    raise SyntaxError(f"{name} ({cell}) has no pin {pin}")
                if bits and len(names) != len(bits):
                    raise SyntaxError(f"{name}.{pin}: {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.cells[name][2][pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

        for bit in module.port_bits("input"):
            self.driver[self.find(bit)] = (None, bit)
        self.outputs = defaultdict(list)
        for bit in module.port_bits("output"):
            self.outputs[self.find(bit)].append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def pin_net(self, instance, pin):
        return self.cells[instance][2].get(pin)

    # Forward through buffers and inverters, to every other load
    def fanout(self, net):
        reached, seen, pending = [], set(), [(net, 0, 0)]
        while pending:
            net, parity, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                reached.append((None, port, parity, depth))
            for instance, pin in self.loads.get(net, []):
                cell, kind, pins = self.cells[instance]
                if kind in ("buffer", "inverter"):
                    onward = pins.get("Y")
                    if onward is not None:
                        pending.append((onward, parity ^ (kind == "inverter"), depth + 1))
                else:
                    reached.append((instance, pin, parity, depth))
        return reached

    # Backward through the clock network to its sources
    def clock_sources(self, net, cache):
        if net in cache:
            return cache[net]
        cache[net] = set()
        sources = set()
        if net.startswith("1'b"):
            sources.add(f"constant {net}")
        elif net not in self.driver:
            sources.add("undriven")
        else:
            instance, pin = self.driver[net]
            if instance is None:
                sources.add(pin)
            else:
                cell, kind, pins = self.cells[instance]
                if kind == "gate":
                    sources |= self.clock_sources(pins["CLK"], cache)
                elif kind in ("buffer", "inverter", "logic"):
                    for input_pin, input_net in pins.items():
                        if input_pin != pin:
                            sources |= self.clock_sources(input_net, cache)
                else:
                    sources.add(f"{instance}/{pin}")
        cache[net] = sources
        return sources


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def is_clock_port(name):
    return name.endswith("_clk")


def domain_of(sources):
    functional = sorted(source for source in sources if is_clock_port(source) and source != "scan_clk")
    other = sorted(source for source in sources if not is_clock_port(source) and source not in ("test_mode",))
    return functional + other


# Chains from each scan_in bit, with each block standing for its own chains
def trace_level(module, graph, blocks):
    chains = []
    clock_cache = {}
    problems = []

    # Pins that scan_en and test_mode reach through buffers alone
    enabled = set()
    tested = set()
    for port, reached in (("scan_en", enabled), ("test_mode", tested)):
        if port in module.direction:
            for instance, pin, parity, depth in graph.fanout(graph.find(port)):
                if instance is not None and parity == 0:
                    reached.add((instance, pin))

    # Domain of a clock net as the functional clocks that reach it
    def domain_at(net):
        if net is None:
            return ["unconnected"], False
        sources = graph.clock_sources(net, clock_cache)
        return domain_of(sources), "scan_clk" in sources

    used = set()
    used_block_chains = set()
    for in_bit in reversed(module.bits("scan_in")):
        chain = {"scan_in": in_bit, "scan_out": None, "flops": 0, "parity": 0, "domains": [],
                 "first": None, "last": None, "problems": [], "buffers": 0}

        # The functional SDCs except every path from scan_in. That is safe
        # only while each bit reaches one SI pin (or one block's scan_in)
        # through buffers and inverters, and nothing else.
        loads = graph.fanout(graph.find(in_bit))
        first_steps = [entry for entry in loads if entry[0] is not None and (
            graph.cells[entry[0]][1] == "scan" and entry[1] == "SI"
            or graph.cells[entry[0]][1] == "block" and entry[1].startswith("scan_in"))]
        names = [f"{entry[0]}.{entry[1]} ({graph.cells[entry[0]][0]})" if entry[0] else f"port {entry[1]}"
                 for entry in loads]
        listed = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        chain["extra_loads"] = len(loads) > 1 or bool(loads) and not first_steps
        if len(loads) > 1:
            chain["problems"].append(f"{in_bit} reaches more than its chain's first SI: {listed}")
        elif loads and not first_steps:
            chain["problems"].append(f"{in_bit} reaches {listed} instead of a chain's first SI")

        net, visited = graph.find(in_bit), set()
        while True:
            reached = graph.fanout(net)
            steps = [entry for entry in reached
                     if entry[0] is None and entry[1].startswith("scan_out")
                     or entry[0] is not None and graph.cells[entry[0]][1] == "scan" and entry[1] == "SI"
                     or entry[0] is not None and graph.cells[entry[0]][1] == "block" and entry[1].startswith("scan_in")]
            if len(steps) != 1:
                where = chain["last"] or in_bit
                if not steps:
                    chain["problems"].append(f"broken after {where}: its output reaches no scan input or scan_out")
                else:
                    names = ", ".join(f"{entry[0] or ''}.{entry[1]}" if entry[0] else entry[1] for entry in steps[:4])
                    chain["problems"].append(f"forks after {where} into {names}")
                break
            instance, pin, parity, depth = steps[0]
            chain["parity"] ^= parity
            chain["buffers"] += depth
            if instance is None:
                chain["scan_out"] = pin
                break
            if (instance, pin) in visited:
                chain["problems"].append(f"loops back to {instance}")
                break
            visited.add((instance, pin))
            cell, kind, pins = graph.cells[instance]

            if kind == "scan":
                used.add(instance)
                if not cell_base(cell).startswith("SDFH"):
                    chain["problems"].append(f"{instance} is a {cell}, clocked on the falling edge")
                if (instance, "SE") not in enabled:
                    chain["problems"].append(f"{instance} SE is not driven by scan_en")
                domain, from_scan = domain_at(pins.get("CLK"))
                if not from_scan:
                    chain["problems"].append(f"{instance} clock does not come from scan_clk")
                chain["flops"] += 1
                chain["parity"] ^= 1
                chain["domains"].append(domain)
                chain["first"] = chain["first"] or instance
                chain["last"] = instance
                net = pins.get("QN")
                if net is None:
                    chain["problems"].append(f"broken after {instance}: QN is unconnected")
                    break
            else:
                inner = blocks[cell]["chains"].get(pin)
                used_block_chains.add((instance, pin))
                if inner is None:
                    chain["problems"].append(f"{instance}.{pin} starts no chain of {cell}")
                    break
                for port in ("scan_en", "test_mode"):
                    if (instance, port) not in (enabled if port == "scan_en" else tested):
                        chain["problems"].append(f"{instance}.{port} is not driven by the top's {port}")
                if inner["problems"]:
                    chain["problems"].append(f"{instance}.{pin}: {cell} chain fails ({inner['problems'][0]})")
                    break
                if "scan_clk" not in graph.clock_sources(pins.get("scan_clk", "1'bz"), clock_cache):
                    chain["problems"].append(f"{instance}.scan_clk does not come from scan_clk")
                for ports in inner["domain_ports"]:
                    sources = set()
                    for port in ports or ["scan_clk"]:
                        if port in pins:
                            sources |= graph.clock_sources(pins[port], clock_cache)
                        else:
                            sources.add(f"{instance}/{port}")
                    chain["domains"].append(domain_of(sources))
                chain["flops"] += inner["flops"]
                chain["parity"] ^= inner["parity"]
                chain["buffers"] += inner["buffers"]
                chain["first"] = chain["first"] or f"{instance}/{inner['first']}"
                chain["last"] = f"{instance}/{inner['last']}"
                net = graph.pin_net(instance, inner["scan_out"])
                if net is None:
                    chain["problems"].append(f"broken after {instance}.{inner['scan_out']}: unconnected")
                    break

        distinct = sorted({" ".join(domain) for domain in chain["domains"]})
        chain["domain"] = " + ".join(name or "scan_clk" for name in distinct) or "none"
        if len(distinct) > 1:
            chain["problems"].append(f"mixes clock domains {', '.join(name or 'scan_clk' for name in distinct)}")
        if chain["flops"] > CHAIN_LIMIT:
            chain["problems"].append(f"{chain['flops']} flip-flops, over {CHAIN_LIMIT}")
        if chain["flops"] == 0 and not chain["problems"]:
            chain["problems"].append("holds no flip-flop")
        if chain["last"] and re.search(r"/first_stage\b", chain["last"]):
            chain["problems"].append(f"ends on a synchronizer's first stage ({chain['last']})")
        chains.append(chain)

    # Scan flip-flops and block chains that no chain passes
    registers = defaultdict(int)
    stray = []
    for name, (cell, kind, pins) in graph.cells.items():
        if kind == "scan" and name not in used:
            stray.append(name)
        elif kind == "register":
            registers[cell_base(cell)] += 1
        elif kind == "block":
            for pin in blocks[cell]["chains"]:
                if (name, pin) not in used_block_chains:
                    stray.append(f"{name}.{pin}")
    if stray:
        problems.append(f"{len(stray)} scan flip-flops or block chains lie on no chain, e.g. {', '.join(sorted(stray)[:3])}")
    if graph.unknown:
        problems.append(f"cells with connections but no model: {', '.join(sorted(graph.unknown))}")

    return chains, problems, dict(registers)


# A level's chains as the level above sees them, by scan_in bit
def summarize(chains):
    summary = {}
    for chain in chains:
        domain_ports = {tuple(domain) for domain in chain["domains"]}
        summary[chain["scan_in"]] = {
            "scan_out": chain["scan_out"], "flops": chain["flops"], "parity": chain["parity"],
            "buffers": chain["buffers"], "first": chain["first"], "last": chain["last"],
            "problems": chain["problems"], "domain_ports": sorted(list(ports) for ports in domain_ports),
        }
    return {"chains": summary}


# ----------------------------------------------------------------------------
# Shift patterns
# ----------------------------------------------------------------------------

def lfsr_bits(seed, count):
    state = seed & 0xFFFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) | bit) & 0xFFFFFFFF
        bits.append(bit)
    return bits


# Flushes of 0 and 1, then a random part that outlasts the longest chain, each
# chain with its own seed so that crossed chains show
def patterns(chains):
    longest = max([chain["flops"] for chain in chains if chain.get("simulate")] + [1])
    random_length = longest + 37
    cycles = 2 * longest + random_length + longest
    inputs = []
    for index, chain in enumerate(chains):
        bits = [0] * longest + [1] * longest + lfsr_bits(0x9E3779B9 * (index + 1), random_length)
        inputs.append(bits + [0] * (cycles - len(bits)))
    return longest, cycles, inputs


def hex_word(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return format(value, "x")


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(module, chains, inputs, cycles, folder):
    in_width = len(module.bits("scan_in"))
    out_bits = module.bits("scan_out")
    out_width = len(out_bits)
    position = {bit: index for index, bit in enumerate(reversed(out_bits))}
    in_position = {bit: index for index, bit in enumerate(reversed(module.bits("scan_in")))}

    stimulus = []
    expected = []
    mask = []
    for cycle in range(cycles):
        word = [0] * in_width
        for index, chain in enumerate(chains):
            word[in_position[chain["scan_in"]]] = inputs[index][cycle]
        stimulus.append(hex_word(word))

        # After cycle + 1 edges a chain of L flip-flops shows input bit cycle + 1 - L
        value = [0] * out_width
        valid = [0] * out_width
        for index, chain in enumerate(chains):
            if not chain.get("simulate"):
                continue
            source = cycle + 1 - chain["flops"]
            if source >= 0:
                bit = position[chain["scan_out"]]
                value[bit] = inputs[index][source] ^ chain["parity"]
                valid[bit] = 1
        expected.append(hex_word(value))
        mask.append(hex_word(valid))

    for name, words in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        with open(f"{folder}/{name}.hex", "w") as handle:
            handle.write("\n".join(words) + "\n")

    # Functional clocks run near 1 GHz, each on its own period, so that a
    # flip-flop left on one of them in shift mode loses the pattern
    clocks = [port for port in module.ports if module.direction[port] == "input" and is_clock_port(port)
              and port != "scan_clk"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam integer CYCLES = {cycles};")
    lines.append(f"  localparam integer IN_WIDTH = {in_width};")
    lines.append(f"  localparam integer OUT_WIDTH = {out_width};")
    lines.append("")
    lines.append("  reg [IN_WIDTH-1:0]  stimulus [0:CYCLES-1];")
    lines.append("  reg [OUT_WIDTH-1:0] expected [0:CYCLES-1];")
    lines.append("  reg [OUT_WIDTH-1:0] mask     [0:CYCLES-1];")
    lines.append("")
    lines.append("  // Clocks")
    lines.append("  reg scan_clk = 1'b0;")
    lines.append(f"  always #{SCAN_PERIOD_NS / 2:.3f} scan_clk = ~scan_clk;")
    for index, clock in enumerate(clocks):
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  always #{(1.0 + 0.0371 * index) / 2:.4f} {clock} = ~{clock};")
    lines.append("")

    lines.append("  // Shift mode")
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = len(module.bits(port))
        declared = f"[{width - 1}:0] " if port in module.range else ""
        if port in clocks or port == "scan_clk":
            pass
        elif direction == "input":
            if port in ("test_mode", "scan_en") or port.endswith("_rst_n"):
                value = "1'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
                lines.append(f"  wire {declared}{port} = {value};")
            elif port == "scan_in":
                lines.append(f"  reg {declared}{port};")
            else:
                # Functional inputs stay unknown: the chains must not depend on them
                value = "1'bx" if width == 1 else f"{{{width}{{1'bx}}}}"
                lines.append(f"  wire {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port} ({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  integer cycle;")
    lines.append("  integer bit_index;")
    lines.append("  integer compared [0:OUT_WIDTH-1];")
    lines.append("  integer failed   [0:OUT_WIDTH-1];")
    lines.append("  integer first    [0:OUT_WIDTH-1];")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemh("stimulus.hex", stimulus);')
    lines.append('    $readmemh("expected.hex", expected);')
    lines.append('    $readmemh("mask.hex", mask);')
    lines.append("    for (bit_index = 0; bit_index < OUT_WIDTH; bit_index = bit_index + 1) begin")
    lines.append("      compared[bit_index] = 0;")
    lines.append("      failed[bit_index]   = 0;")
    lines.append("      first[bit_index]    = -1;")
    lines.append("    end")
    lines.append("")
    lines.append("    // scan_in changes in the low phase, scan_out is read before the falling edge")
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      @(posedge scan_clk);")
    lines.append(f"      #{SCAN_PERIOD_NS * 0.4:.1f};")
    lines.append("      for (bit_index = 0; bit_index < OUT_WIDTH; bit_index = bit_index + 1) begin")
    lines.append("        if (mask[cycle][bit_index]) begin")
    lines.append("          compared[bit_index] = compared[bit_index] + 1;")
    lines.append("          if (scan_out[bit_index] !== expected[cycle][bit_index]) begin")
    lines.append("            failed[bit_index] = failed[bit_index] + 1;")
    lines.append("            if (first[bit_index] < 0) first[bit_index] = cycle;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      @(negedge scan_clk);")
    lines.append("    end")
    lines.append("")
    lines.append("    for (bit_index = 0; bit_index < OUT_WIDTH; bit_index = bit_index + 1)")
    lines.append('      $display("scan_out %0d compared %0d failed %0d first %0d", bit_index,')
    lines.append("               compared[bit_index], failed[bit_index], first[bit_index]);")
    lines.append('    $display("bench done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(f"{folder}/scan_shift_tb.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def trace_command(arguments):
    modules = read_netlists(arguments.netlists)
    cell_pins = read_cell_pins(arguments.cells)
    if arguments.level not in modules:
        sys.exit(f"module {arguments.level} is not in {' '.join(arguments.netlists)}")

    # Lower levels first, so that each level sees its blocks' chains
    blocks = {}
    order = []

    def visit(name):
        if name in order:
            return
        for cell, _, _ in modules[name].instances:
            if cell in modules and cell != name:
                visit(cell)
        order.append(name)

    visit(arguments.level)
    report = {"level": arguments.level, "levels": {}}
    for name in order:
        module = modules[name]
        graph = Graph(module, modules, cell_pins)
        if "scan_in" not in module.direction or "scan_out" not in module.direction:
            if name == arguments.level or any(cell in blocks for cell, _, _ in module.instances):
                sys.exit(f"{name} has no scan_in or scan_out port")
            blocks[name] = {"chains": {}}
            continue
        chains, problems, registers = trace_level(module, graph, blocks)
        blocks[name] = summarize(chains)
        cells = len(graph.cells)
        report["levels"][name] = {"chains": chains, "problems": problems, "registers": registers,
                                  "cells": cells}

    top = report["levels"][arguments.level]
    module = modules[arguments.level]
    for chain in top["chains"]:
        chain["simulate"] = not chain["problems"] and chain["scan_out"] is not None
    longest, cycles, inputs = patterns(top["chains"])
    report["cycles"] = cycles
    report["longest"] = longest
    write_bench(module, top["chains"], inputs, cycles, arguments.folder)
    with open(f"{arguments.folder}/chains.json", "w") as handle:
        json.dump(report, handle, indent=1)

    for name, level in report["levels"].items():
        flops = sum(chain["flops"] for chain in level["chains"])
        print(f"{name}: {level['cells']} cells, {len(level['chains'])} chains, {flops} scan flip-flops on them")
        if level["registers"]:
            print(f"{name}: flip-flops outside the chains: "
                  + ", ".join(f"{count} {cell}" for cell, count in sorted(level["registers"].items())))
        for problem in level["problems"]:
            print(f"{name}: FAIL {problem}")
        extra = [chain["scan_in"] for chain in level["chains"] if chain["extra_loads"]]
        if extra:
            print(f"{name}: FAIL {len(extra)} scan_in bits reach other pins than their chain's first SI: {', '.join(extra)}")
        else:
            print(f"{name}: no scan_in bit reaches other pins than its chain's first SI")
    print(f"shift: {cycles} cycles of scan_clk, longest chain {longest}")


def result_command(arguments):
    with open(f"{arguments.folder}/chains.json") as handle:
        report = json.load(handle)
    results = {}
    finished = False
    try:
        with open(arguments.log) as handle:
            for line in handle:
                found = re.match(r"scan_out (\d+) compared (\d+) failed (\d+) first (-?\d+)", line)
                if found:
                    results[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
                finished |= line.strip() == "bench done"
    except OSError:
        pass

    level = report["levels"][report["level"]]
    passed = failed = 0
    for chain in level["chains"]:
        index = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
        parity = "inverting" if chain["parity"] else "non-inverting"
        text = f"chain {index:3d}  {chain['domain']:<14s} {chain['flops']:4d} flops  {parity:<13s}"
        problems = list(chain["problems"])
        if chain["simulate"]:
            out_index = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
            if not finished or out_index not in results:
                problems.append("no simulation result")
            else:
                compared, wrong, first = results[out_index]
                text += f"  {compared - wrong}/{compared} bits"
                if compared < 2 * chain["flops"]:
                    problems.append(f"only {compared} bits compared")
                if wrong:
                    problems.append(f"{wrong} bits wrong, first in cycle {first}")
        else:
            problems.append("not simulated")
        if chain["scan_out"] and chain["scan_out"].replace("out", "in") != chain["scan_in"]:
            text += f"  ends at {chain['scan_out']}"
        if problems:
            failed += 1
            print(f"{text}  FAIL: {'; '.join(problems)}")
        else:
            passed += 1
            print(f"{text}  PASS")

    level_problems = [problem for name, data in report["levels"].items() for problem in data["problems"]]
    for problem in level_problems:
        print(f"FAIL {problem}")
    print(f"scan shift {report['level']}: {passed} passed, {failed} failed")
    verdict = failed == 0 and not level_problems and passed > 0
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", required=True)
    trace.add_argument("--folder", required=True)
    trace.add_argument("--cells", nargs="+", required=True)
    trace.add_argument("netlists", nargs="+")
    result = commands.add_parser("result")
    result.add_argument("--folder", required=True)
    result.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
        return 0
    return result_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
