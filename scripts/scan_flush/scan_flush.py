#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

CLOCK_PERIOD_NS = 10
PATTERN_CYCLES = 64
TAIL_CYCLES = 8

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>.)
""", re.S | re.X)


# NETLIST PARSING

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.signals = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError("expected %r, found %r near token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self, text):
        if "'" not in text:
            return int(text)
        size, value = text.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return None
        return int(digits, base)

    def constant_bits(self, text):
        size, value = text.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "").lower()
        width = int(size) if size else 32
        if base == "b":
            bits = ["C" + digit.replace("z", "x").replace("?", "x") for digit in digits]
        elif base == "h":
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits += ["Cx"] * 4
                else:
                    bits += ["C" + b for b in format(int(digit, 16), "04b")]
        else:
            bits = ["C" + b for b in format(int(digits, 8 if base == "o" else 10), "b")]
        bits = bits[-width:]
        return ["C0"] * (width - len(bits)) + bits

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take()
            parts = []
            first = self.expression()
            if self.peek() == "{":
                inner = self.expression()
                self.take("}")
                return ("repl", first, inner)
            parts.append(first)
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, value = self.items[self.position]
        if kind == "number":
            self.take()
            if "'" in value:
                return ("const", self.constant_bits(value))
            return ("number", int(value))
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = self.number(self.take())
            if self.peek() == ":":
                self.take()
                low = self.number(self.take())
                self.take("]")
                return ("range", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("name", name)

    def declaration(self, module, keyword):
        high = low = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take()
            high = self.number(self.take())
            self.take(":")
            low = self.number(self.take())
            self.take("]")
        while True:
            name = self.take()
            if name not in module.signals or high is not None:
                module.signals[name] = (high, low)
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            break

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take()
                direction = None
                high = low = None
                while self.peek() != ")":
                    value = self.take()
                    if value in ("input", "output", "inout"):
                        direction = value
                        high = low = None
                        continue
                    if value in ("wire", "reg", "signed", ","):
                        continue
                    if value == "[":
                        high = self.number(self.take())
                        self.take(":")
                        low = self.number(self.take())
                        self.take("]")
                        continue
                    module.ports.append(value)
                    if direction:
                        module.directions[value] = direction
                        module.signals[value] = (high, low)
                self.take(")")
            self.take(";")
            while True:
                keyword = self.peek()
                if keyword == "endmodule":
                    self.take()
                    break
                if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    self.take()
                    self.declaration(module, keyword)
                elif keyword == "assign":
                    self.take()
                    while True:
                        left = self.expression()
                        self.take("=")
                        right = self.expression()
                        module.assigns.append((left, right))
                        if self.peek() == ",":
                            self.take()
                            continue
                        self.take(";")
                        break
                elif keyword in ("parameter", "localparam", "defparam"):
                    self.skip_statement()
                else:
                    self.instance(module, self.take())
            found[module.name] = module
        return found


def read_cells(model_files):
    cells = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            outputs = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                names = re.sub(r"\b(reg|wire)\b|\[[^\]]*\]", " ", declaration.group(1))
                outputs.update(part.strip() for part in names.split(",") if part.strip())
            cells[name] = outputs
    return cells


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)


# ELABORATION

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.parent = [0, 1, 2]
        self.constants = {"C0": 0, "C1": 1, "Cx": 2}
        self.instances = []
        self.unknown = set()

    def node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second < 3:
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, local, expression):
        if expression is None:
            return []
        kind = expression[0]
        if kind == "const":
            return [self.constants[bit] for bit in expression[1]]
        if kind == "number":
            return [self.constants["C" + bit] for bit in format(expression[1], "032b")]
        if kind == "concat":
            result = []
            for part in expression[1]:
                result += self.bits(module, local, part)
            return result
        if kind == "repl":
            count = expression[1][1] if expression[1][0] == "number" else int("".join(b[1] for b in expression[1][1]), 2)
            return self.bits(module, local, expression[2]) * count
        name = expression[1]
        if kind == "bit":
            return [self.signal_bit(local, name, expression[2])]
        if kind == "range":
            high, low = expression[2], expression[3]
        else:
            high, low = module.signals.get(name, (None, None))
        if high is None:
            return [self.signal_bit(local, name, None)]
        step = -1 if high >= low else 1
        return [self.signal_bit(local, name, index) for index in range(high, low + step, step)]

    def signal_bit(self, local, name, index):
        key = (name, index)
        if key not in local:
            local[key] = self.node()
        return local[key]

    def elaborate(self, module_name, path):
        module = self.modules[module_name]
        local = {}
        for name in module.signals:
            high, low = module.signals[name]
            if high is None:
                self.signal_bit(local, name, None)
            else:
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    self.signal_bit(local, name, index)
        for left, right in module.assigns:
            left_bits = self.bits(module, local, left)
            right_bits = self.bits(module, local, right)
            for first, second in zip(reversed(left_bits), reversed(right_bits)):
                self.union(first, second)
        for cell, name, pins in module.instances:
            full = path + name
            if cell in self.modules:
                child = self.elaborate(cell, full + "/")
                child_module = self.modules[cell]
                for pin, expression in pins.items():
                    outer = self.bits(module, local, expression)
                    inner = self.bits(child_module, child, ("name", pin))
                    for first, second in zip(reversed(outer), reversed(inner)):
                        self.union(first, second)
                continue
            outputs = self.cells.get(base_cell(cell))
            if outputs is None:
                self.unknown.add(cell)
                outputs = set()
            connected = {}
            for pin, expression in pins.items():
                connected[pin] = self.bits(module, local, expression)
            self.instances.append((full, cell, connected, outputs))
        return local


# CHAIN TRACING

def cell_kind(cell):
    base = base_cell(cell)
    if re.match(r"SDF[HL]x\d", base):
        return "scan"
    if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", base):
        return "flop"
    if re.match(r"ICG", base):
        return "gate"
    if re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    return "logic"


class Tracer:
    def __init__(self, design, top_local, top_module):
        self.design = design
        self.drivers = {}
        for index, (path, cell, pins, outputs) in enumerate(design.instances):
            for pin in outputs:
                for node in pins.get(pin, []):
                    self.drivers.setdefault(design.find(node), []).append((index, pin))
        for name, direction in top_module.directions.items():
            if direction != "input":
                continue
            high, low = top_module.signals.get(name, (None, None))
            indices = [None] if high is None else range(min(high, low), max(high, low) + 1)
            for index in indices:
                node = design.find(top_local[(name, index)])
                self.drivers.setdefault(node, []).append(("port", name, index))

    def source(self, node, through_gates):
        design = self.design
        inversions = 0
        for _ in range(10000):
            root = design.find(node)
            if root < 3:
                return ("constant", "01x"[root]), inversions
            found = self.drivers.get(root, [])
            if len(found) != 1:
                return ("undriven" if not found else "contention", None), inversions
            driver = found[0]
            if driver[0] == "port":
                return driver, inversions
            index, pin = driver
            path, cell, pins, outputs = design.instances[index]
            kind = cell_kind(cell)
            if kind == "buffer":
                node = pins["A"][0]
            elif kind == "inverter":
                inversions += 1
                node = pins["A"][0]
            elif kind == "gate" and through_gates:
                node = pins["CLK"][0]
            else:
                return ("cell", index, pin), inversions
        return ("loop", None), inversions

    def describe(self, driver):
        if driver[0] == "port":
            return "port %s" % port_text(driver[1], driver[2])
        if driver[0] == "cell":
            path, cell, pins, outputs = self.design.instances[driver[1]]
            return "%s/%s (%s)" % (path, driver[2], cell)
        if driver[0] == "constant":
            return "constant %s" % driver[1]
        return driver[0]

    def chain(self, out_node, scan_in, scan_enable):
        stages = []
        result = self.walk(out_node, scan_in, scan_enable, stages)
        if isinstance(result, str):
            return {"error": result, "partial": [stage["flop"] for stage in stages]}
        return result

    def walk(self, out_node, scan_in, scan_enable, stages):
        design = self.design
        node = out_node
        seen = set()
        after = 0
        while True:
            driver, inversions = self.source(node, False)
            if driver[0] == "port" and driver[1] == scan_in:
                stages.reverse()
                return {"start": driver[2], "first_inversion": inversions % 2, "stages": stages, "last_inversion": after}
            if driver[0] != "cell" or cell_kind(design.instances[driver[1]][1]) != "scan" or driver[2] != "QN":
                where = stages[-1]["flop"] + "/SI" if stages else "scan-out"
                return "%s is driven by %s" % (where, self.describe(driver))
            index = driver[1]
            if index in seen:
                return "loop through %s" % design.instances[index][0]
            seen.add(index)
            path, cell, pins, outputs = design.instances[index]
            if not stages:
                after = inversions % 2
            missing = [pin for pin in ("CLK", "SE", "SI") if not pins.get(pin)]
            if missing:
                return "%s of %s is unconnected" % ("/".join(missing), path)
            clock, clock_inversions = self.source(pins["CLK"][0], True)
            if clock[0] != "port":
                return "clock of %s comes from %s" % (path, self.describe(clock))
            enable, enable_inversions = self.source(pins["SE"][0], False)
            if enable[0] != "port" or enable[1] != scan_enable or enable_inversions % 2:
                return "SE of %s comes from %s" % (path, self.describe(enable))
            falling = base_cell(cell).startswith("SDFL") != bool(clock_inversions % 2)
            stages.append({"flop": path, "cell": cell, "clock": clock[1], "falling": falling,
                           "inversion": inversions % 2 if stages else 0})
            node = pins["SI"][0]


def port_text(name, index):
    return name if index is None else "%s[%d]" % (name, index)


# IDEAL SHIFT MODEL
# scan_in changes 2 ns into each cycle, the shift clock rises at 5 ns and
# falls at 10 ns, and scan_out is sampled 1 ns into each cycle.

def expected_stream(chain, stimulus):
    stages = chain["stages"]
    state = [None] * len(stages)
    result = []
    for cycle, value in enumerate(stimulus):
        if stages:
            last = state[-1]
            result.append(None if last is None else last ^ chain["last_inversion"])
        else:
            result.append(None)
        for falling in (False, True):
            updated = list(state)
            for position, stage in enumerate(stages):
                if stage["falling"] != falling:
                    continue
                if position == 0:
                    data = value ^ chain["first_inversion"]
                else:
                    data = state[position - 1]
                    data = None if data is None else data ^ stages[position - 1]["inversion"]
                updated[position] = None if data is None else 1 - data
            state = updated
    return result


def measured_latency(observed, stimulus):
    for delay in range(len(observed)):
        for polarity in (0, 1):
            window = range(delay, len(observed))
            if len(window) < PATTERN_CYCLES // 2:
                return None
            if all(observed[t] is not None and observed[t] == stimulus[t - delay] ^ polarity for t in window):
                return delay
    return None


# BENCH

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_bench(path, top, ports, clocks, resets, scan_in, scan_out, scan_enables, cycles, width_in, width_out):
    lines = []
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module tb_scan_flush;")
    lines.append("")
    lines.append("  reg shift_clk = 1'b0;")
    lines.append("  reg [%d:0] scan_drive = 0;" % (width_in - 1))
    lines.append("  reg [%d:0] stimulus [0:%d];" % (width_in - 1, cycles - 1))
    lines.append("  wire [%d:0] scan_seen;" % (width_out - 1))
    lines.append("  integer cycle;")
    lines.append("")
    connections = []
    for name, direction, high, low in ports:
        width = 1 if high is None else abs(high - low) + 1
        if direction == "output":
            if name == scan_out:
                value = "scan_seen"
            else:
                value = ""
        elif name == scan_in:
            value = "scan_drive"
        elif name in clocks:
            value = "shift_clk"
        elif name in scan_enables or name in resets:
            value = "{%d{1'b1}}" % width
        else:
            value = "{%d{1'b0}}" % width
        connections.append("    .%s(%s)" % (verilog_name(name), value))
    lines.append("  %s dut (" % verilog_name(top))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #%g shift_clk = ~shift_clk;" % (CLOCK_PERIOD_NS / 2))
    lines.append("")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"stimulus.txt\", stimulus);")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      #1;")
    lines.append("      $display(\"SAMPLE %0d %b\", cycle, scan_seen);")
    lines.append("      #1;")
    lines.append("      scan_drive = stimulus[cycle];")
    lines.append("      #%d;" % (CLOCK_PERIOD_NS - 2))
    lines.append("    end")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The scan flops are read through wrappers that delay QN by 20 ps. In a
# zero-delay simulation a flop behind a deeper clock tree would otherwise
# take its neighbour's new value.
def write_wrappers(path):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in ["SDF%sx%d" % (edge, drive) for edge in "HL" for drive in range(1, 5)]:
        lines.append("module scan_flush_%s (output QN, input D, input SE, input SI, input CLK);" % cell)
        lines.append("  wire qn_model;")
        lines.append("  %s_ASAP7_75t_R u_cell (.QN(qn_model), .D(D), .SE(SE), .SI(SI), .CLK(CLK));" % cell)
        lines.append("  assign #0.02 QN = qn_model;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Hardened blocks can bring their own copy of a shared module (a clock gate
# wrapper, for example), so a module that an earlier file defines is renamed
# in the later file.
def read_netlists(files):
    texts = []
    defined = set()
    for number, path in enumerate(files):
        with open(path) as handle:
            text = handle.read()
        names = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
        for name in names:
            if name in defined:
                fresh = re.sub(r"\W", "_", name.lstrip("\\")) + "_n%d" % number
                pattern = r"^(\s*(?:module\s+)?)" + re.escape(name) + r"(?=[\s(;])"
                text = re.sub(pattern, lambda match: match.group(1) + fresh, text, flags=re.M)
        defined.update(names)
        texts.append(text)
    return texts


# The kit ships behavioural models for RVT only, so LVT and SLVT cells are
# mapped onto them in the simulation copies.
def write_netlists(out_dir, texts):
    written = []
    for number, text in enumerate(texts):
        text = re.sub(r"\bSDF([HL])x([1-4])_ASAP7_75t_(R|L|SL)\b", r"scan_flush_SDF\1x\2", text)
        text = re.sub(r"(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)
        target = os.path.join(out_dir, "netlist%d.v" % number)
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    return written


# COMMANDS

def prepare(arguments):
    texts = read_netlists(arguments.netlists)
    modules = {}
    for text in texts:
        modules.update(Parser(text).modules())
    instantiated = {cell for module in modules.values() for cell, name, pins in module.instances}
    top = arguments.top
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            sys.exit("cannot tell the top among %s; give --top" % ", ".join(tops))
        top = tops[0]
    cells = read_cells(arguments.model)
    design = Design(modules, cells)
    top_local = design.elaborate(top, "")
    top_module = modules[top]
    if design.unknown:
        sys.exit("cells without a model: %s" % ", ".join(sorted(design.unknown)))

    tracer = Tracer(design, top_local, top_module)
    scan_out_range = top_module.signals.get(arguments.scan_out)
    scan_in_range = top_module.signals.get(arguments.scan_in)
    if scan_out_range is None or scan_in_range is None:
        sys.exit("top %s has no %s or %s port" % (top, arguments.scan_in, arguments.scan_out))
    width_out = 1 if scan_out_range[0] is None else abs(scan_out_range[0] - scan_out_range[1]) + 1
    width_in = 1 if scan_in_range[0] is None else abs(scan_in_range[0] - scan_in_range[1]) + 1
    low_out = 0 if scan_out_range[0] is None else min(scan_out_range)
    low_in = 0 if scan_in_range[0] is None else min(scan_in_range)

    chains = []
    for bit in range(low_out, low_out + width_out):
        index = bit if scan_out_range[0] is not None else None
        node = top_local[(arguments.scan_out, index)]
        result = tracer.chain(node, arguments.scan_in, arguments.scan_enable)
        chain = {"scan_out": bit, "name": port_text(arguments.scan_out, index)}
        chain.update(result)
        if "error" not in result:
            chain["scan_in"] = result["start"] if result["start"] is not None else 0
        chains.append(chain)

    scan_flops = [path for path, cell, pins, outputs in design.instances if cell_kind(cell) == "scan"]
    plain_flops = [path for path, cell, pins, outputs in design.instances if cell_kind(cell) == "flop"]
    on_chains = {stage["flop"] for chain in chains for stage in chain.get("stages", [])}
    on_chains.update(flop for chain in chains for flop in chain.get("partial", []))
    off_chains = sorted(set(scan_flops) - on_chains)

    clocks = set(arguments.clock or [])
    resets = list(arguments.reset or [])
    description = os.path.join(arguments.designs, top + ".json") if arguments.designs else ""
    if os.path.isfile(description):
        with open(description) as handle:
            config = json.load(handle)
        clocks.update(clock["port"] for clock in config.get("clocks", []))
        for reset in [config.get("reset")] + config.get("more_resets", []):
            if reset and reset.get("active") == "low":
                resets.append(reset["port"])
    for chain in chains:
        for stage in chain.get("stages", []):
            clocks.add(stage["clock"])
    ports = []
    for name in top_module.ports:
        high, low = top_module.signals.get(name, (None, None))
        ports.append((name, top_module.directions.get(name, "input"), high, low))
    if not resets:
        resets = [name for name, direction, high, low in ports
                  if direction == "input" and re.search(r"rst_n|resetn", name)]

    longest = max([len(chain.get("stages", [])) for chain in chains] + [0])
    cycles = longest + PATTERN_CYCLES + TAIL_CYCLES
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(PATTERN_CYCLES)] + [0] * (cycles - PATTERN_CYCLES)
                for _ in range(width_in)]
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width_in))) + "\n")

    for chain in chains:
        if "stages" in chain:
            stimulus = patterns[chain["scan_in"] - low_in]
            chain["expected"] = expected_stream(chain, stimulus)
            impulse = [1] + [0] * (len(chain["stages"]) * 2 + 2)
            base = expected_stream(chain, [0] * len(impulse))
            moved = expected_stream(chain, impulse)
            changes = [cycle for cycle in range(len(impulse)) if moved[cycle] != base[cycle] and moved[cycle] is not None]
            chain["latency"] = changes[0] if changes else None

    write_bench(os.path.join(arguments.out, "tb_scan_flush.v"), top, ports, clocks, set(resets),
                arguments.scan_in, arguments.scan_out, {arguments.scan_enable, arguments.test_mode},
                cycles, width_in, width_out)
    write_wrappers(os.path.join(arguments.out, "scan_wrappers.v"))
    netlists = write_netlists(arguments.out, texts)

    summary = {"top": top, "cycles": cycles, "low_in": low_in, "low_out": low_out, "patterns": patterns,
               "chains": chains, "scan_flops": len(scan_flops), "plain_flops": len(plain_flops),
               "off_chains": off_chains, "clocks": sorted(clocks), "resets": resets,
               "netlists": netlists}
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(summary, handle)

    print("INFO top %s: %d scan flops, %d flops without scan, %d chains, shift clock on %s"
          % (top, len(scan_flops), len(plain_flops), len(chains), ", ".join(sorted(clocks))))
    for chain in chains:
        if "error" in chain:
            print("INFO %s: trace failed after %d flops: %s" % (chain["name"], len(chain["partial"]), chain["error"]))
        else:
            falling = sum(stage["falling"] for stage in chain["stages"])
            print("INFO %s from %s: %d flops (%d falling), latency %s cycles"
                  % (chain["name"], port_text(arguments.scan_in, chain["scan_in"] if scan_in_range[0] is not None else None),
                     len(chain["stages"]), falling, chain["latency"]))


def check(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        summary = json.load(handle)
    samples = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            parts = line.split()
            if parts[:1] == ["SAMPLE"]:
                samples[int(parts[1])] = parts[2]
            elif parts[:1] == ["DONE"]:
                finished = True
    passed = 0
    failed = 0

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
            print("PASS " + text)
        else:
            failed += 1
            print("FAIL " + text)

    result(finished and len(samples) == summary["cycles"],
           "simulation ran %d of %d shift cycles" % (len(samples), summary["cycles"]))
    off = summary["off_chains"]
    result(not off, "every scan flop is on a chain (%d of %d off chains%s)"
           % (len(off), summary["scan_flops"], ": " + ", ".join(off[:5]) if off else ""))

    width = len(next(iter(samples.values()))) if samples else 0
    for chain in summary["chains"]:
        name = chain["name"]
        position = chain["scan_out"] - summary["low_out"]
        observed = []
        for cycle in range(summary["cycles"]):
            text = samples.get(cycle)
            bit = text[width - 1 - position] if text else "x"
            observed.append(int(bit) if bit in "01" else None)
        if "error" in chain:
            result(False, "%s trace: %s" % (name, chain["error"]))
            known = sum(value is not None for value in observed)
            result(False, "%s shift: no traced chain to compare against (%d of %d samples known)"
                   % (name, known, len(observed)))
            continue
        result(True, "%s trace: %d flops from scan_in bit %d" % (name, len(chain["stages"]), chain["scan_in"]))
        stimulus = summary["patterns"][chain["scan_in"] - summary["low_in"]]
        expected = chain["expected"]
        compared = 0
        mismatches = []
        for cycle, want in enumerate(expected):
            if want is None:
                continue
            compared += 1
            if observed[cycle] != want:
                mismatches.append(cycle)
        measured = measured_latency(observed, stimulus)
        text = "%s shift: %d flops, latency %s traced and %s measured, %d samples compared" % (
            name, len(chain["stages"]), chain["latency"], "none" if measured is None else measured, compared)
        if mismatches:
            first = mismatches[0]
            text += ", %d mismatches, first at cycle %d (saw %s, expected %d)" % (
                len(mismatches), first, "x" if observed[first] is None else observed[first], expected[first])
        result(compared >= PATTERN_CYCLES and not mismatches, text)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("--out", required=True)
    preparing.add_argument("--top")
    preparing.add_argument("--model", action="append", required=True)
    preparing.add_argument("--clock", action="append")
    preparing.add_argument("--reset", action="append")
    preparing.add_argument("--designs")
    preparing.add_argument("--scan-in", default="scan_in")
    preparing.add_argument("--scan-out", default="scan_out")
    preparing.add_argument("--scan-enable", default="scan_en")
    preparing.add_argument("--test-mode", default="test_mode")
    preparing.add_argument("--seed", type=int, default=1)
    preparing.add_argument("netlists", nargs="+")
    copying = commands.add_parser("netlists")
    copying.add_argument("--out", required=True)
    copying.add_argument("netlists", nargs="+")
    checking = commands.add_parser("check")
    checking.add_argument("--out", required=True)
    checking.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    if arguments.command == "netlists":
        os.makedirs(arguments.out, exist_ok=True)
        write_wrappers(os.path.join(arguments.out, "scan_wrappers.v"))
        for path in write_netlists(arguments.out, read_netlists(arguments.netlists)):
            print(path)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
