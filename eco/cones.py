#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design.

Registers, macros and ports keep their names from one synthesis to the
next, gates and nets do not, and a second synthesis of unchanged RTL can
map it to other gates. So every node of both netlists is simulated over
the same random values of registers, macros and input ports, and an
endpoint (register or macro input, output port) is changed when it is new
or its values differ. The changed endpoints' cones are copied gate by gate
from the new netlist, down to registers, ports, constants and nodes whose
values an existing net of the database already carries. The patch (JSON)
is applied to the database by eco/patch.tcl. Random simulation can take
two different functions for equal; the sign-off's equivalence proof of
the patched netlist against the new synthesis stands behind it.
"""
import argparse
import gzip
import importlib.util
import json
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location(
    "scan_flush", os.path.join(HERE, "..", "scripts", "scan_flush", "scan_flush.py"))
netlist = importlib.util.module_from_spec(spec)
spec.loader.exec_module(netlist)

PREFIX = "eco1_"
WIDTH = 4096
MASK = (1 << WIDTH) - 1


# CELL FUNCTIONS

def compile_function(text):
    # Liberty's !, *, + and ^ as Python on integers of WIDTH bits.
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return "(MASK ^ %s)" % primary()
        if item == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            return "(%s)" % inner
        return "v[%r]" % item

    def product():
        parts = [primary()]
        while peek() in ("*", "^") or (peek() not in (None, "+", ")", "*", "^")):
            if peek() in ("*", "^"):
                operator = "&" if take() == "*" else "^"
                parts.append(operator)
            else:
                parts.append("&")
            parts.append(primary())
        result = parts[0]
        for index in range(1, len(parts), 2):
            result = "(%s %s %s)" % (result, parts[index], parts[index + 1])
        return result

    def expression():
        parts = [product()]
        while peek() == "+":
            take()
            parts.append(product())
        return " | ".join(parts)

    code = expression()
    if position != len(items):
        raise ValueError(text)
    return eval("lambda v: " + code, {"MASK": MASK})


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = netlist.base_cell(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    # Flops and latches name their state (IQN), which is no function of the pins.
                    try:
                        functions[(cell, pin)] = compile_function(match.group(1))
                    except (ValueError, IndexError, SyntaxError):
                        pass
    return functions


def read_abstracts(paths):
    # Output pins of macros from their LEF abstracts.
    found = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    found.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = re.sub(r"\[.*", "", words[1])
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    found[macro].add(pin)
    return found


# NETLISTS

class Netlist:
    def __init__(self, path, models, functions):
        with open(path) as handle:
            modules = netlist.Parser(handle.read()).modules()
        instantiated = {cell for module in modules.values() for cell, name, pins in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            sys.exit("%s: cannot tell the top among %s" % (path, ", ".join(tops)))
        self.path = path
        self.top = modules[tops[0]]
        self.design = netlist.Design(modules, models)
        self.local = self.design.elaborate(tops[0], "")
        if self.design.unknown:
            sys.exit("%s: cells without a model: %s" % (path, ", ".join(sorted(self.design.unknown))))
        self.find = self.design.find
        self.functions = functions

        self.drivers = {}
        self.instances = {}
        for index, (path_name, cell, pins, outputs) in enumerate(self.design.instances):
            self.instances[path_name] = index
            for pin in outputs:
                for position, node in enumerate(pins.get(pin, [])):
                    root = self.find(node)
                    if root in self.drivers:
                        sys.exit("%s: node of %s/%s has two drivers" % (path, path_name, pin))
                    self.drivers[root] = (index, pin if len(pins[pin]) == 1 else "%s[%d]" % (pin, position))
        self.ports = {}
        for name, direction in self.top.directions.items():
            high, low = self.top.signals.get(name, (None, None))
            indices = [None] if high is None else range(min(high, low), max(high, low) + 1)
            for index in indices:
                root = self.find(self.local[(name, index)])
                self.ports[(name, index)] = (direction, root)
                if direction == "input":
                    self.drivers.setdefault(root, ("port", name, index))
        self.values = {}

    def cell(self, index):
        return self.design.instances[index]

    def sequential(self, index):
        path_name, cell, pins, outputs = self.cell(index)
        if cell.startswith(("TIELO", "TIEHI")):
            return False
        if netlist.cell_kind(cell) in ("scan", "flop", "gate"):
            return True
        return not any((netlist.base_cell(cell), pin) in self.functions for pin in outputs)

    def leaf(self, root):
        # The name that gives a node its random values, or None for a gate.
        if root < 3:
            return "const%d" % root
        driver = self.drivers.get(root)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return "port:%s[%s]" % (driver[1], driver[2])
        index, pin = driver
        cell = self.cell(index)[1]
        if cell.startswith("TIELO"):
            return "const0"
        if cell.startswith("TIEHI"):
            return "const1"
        if self.sequential(index):
            return "q:%s:%s" % (self.cell(index)[0], pin)
        return None

    def value(self, node):
        root = self.find(node)
        stack = [root]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name = self.leaf(current)
            if name is not None:
                if name == "const1":
                    self.values[current] = MASK
                elif name in ("const0", "const2", "undriven"):
                    self.values[current] = 0
                else:
                    self.values[current] = random.Random(name).getrandbits(WIDTH)
                stack.pop()
                continue
            index, pin = self.drivers[current]
            path_name, cell, pins, outputs = self.cell(index)
            inputs = {name: self.find(bits[0]) for name, bits in pins.items() if name not in outputs and bits}
            missing = [node for node in inputs.values() if node not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(netlist.base_cell(cell), pin)]
            self.values[current] = function({name: self.values[node] for name, node in inputs.items()}) & MASK
            stack.pop()
        return self.values[root]

    def endpoints(self):
        found = {}
        for index, (path_name, cell, pins, outputs) in enumerate(self.design.instances):
            if not self.sequential(index):
                continue
            for pin, bits in sorted(pins.items()):
                if pin in outputs:
                    continue
                for position, bit in enumerate(bits):
                    found[("pin", path_name, pin if len(bits) == 1 else "%s[%d]" % (pin, position))] = bit
        for (name, index), (direction, root) in self.ports.items():
            if direction == "output":
                found[("port", name, index)] = root
        return found


# PATCH

def db_name(path_name):
    # The database escapes brackets in every part of a hierarchical name.
    return "/".join(re.sub(r"([\[\]])", r"\\\1", part) for part in path_name.split("/"))


def scope(path_name):
    return path_name.rsplit("/", 1)[0] + "/" if "/" in path_name else ""


def informative(value):
    # A value that random inputs seldom move (a wide AND, say) matches too
    # many other nodes to stand for one.
    ones = bin(value).count("1")
    return WIDTH // 20 < ones < WIDTH - WIDTH // 20


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--model", action="append", default=[], help="Verilog of the cells, for their outputs")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells, for their functions")
    parser.add_argument("--lef", action="append", default=[], help="LEF abstracts of the macros")
    parser.add_argument("--database", required=True, help="instance names and masters of the database")
    parser.add_argument("--out", required=True, help="patch (JSON)")
    arguments = parser.parse_args()

    models = netlist.read_cells(arguments.model)
    models.update(read_abstracts(arguments.lef))
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old, models, functions)
    new = Netlist(arguments.new, models, functions)
    existing = {}
    with open(arguments.database) as handle:
        for line in handle:
            name, master = line.split()
            existing[name] = master

    # CHANGED ENDPOINTS
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    removed = sorted(key for key in old_ends if key not in new_ends)
    if removed:
        sys.exit("endpoints of the old netlist that the new one lacks: %s" % removed[:10])
    changed = [key for key in sorted(new_ends, key=str)
               if key not in old_ends or old.value(old_ends[key]) != new.value(new_ends[key])]

    new_registers = sorted(path_name for path_name, index in new.instances.items()
                           if path_name not in old.instances and new.sequential(index))
    for path_name in new_registers:
        cell = new.cell(new.instances[path_name])[1]
        # Only flops with a scan twin can join a chain.
        if not re.match(r"DFF[HL]QNx[123]_ASAP7_75t_(R|L|SL)$", cell):
            sys.exit("new sequential cell %s (%s) is not a plain flop" % (path_name, cell))

    # EXISTING NETS
    # Every node of the old netlist whose driver the database still holds
    # under its name and pin, by its values.
    carried = {}
    for root, driver in old.drivers.items():
        if driver[0] == "port":
            continue
        index, pin = driver
        path_name = old.cell(index)[0]
        if db_name(path_name) not in existing:
            continue
        value = old.value(root)
        if old.sequential(index) or informative(value):
            carried.setdefault(value, (db_name(path_name), pin, old.sequential(index)))

    # CONE COPY
    cells = {}
    nets = {}
    pending = []
    reused = {}

    def net_of(node):
        root = new.find(node)
        if root < 3:
            return {"const": root}
        driver = new.drivers.get(root)
        if driver is None:
            sys.exit("undriven node in a changed cone")
        if driver[0] == "port":
            return {"port": driver[1], "index": driver[2]}
        index, pin = driver
        path_name, cell, pins, outputs = new.cell(index)
        if new.leaf(root) in ("const0", "const1"):
            return {"const": 0 if new.leaf(root) == "const0" else 1}
        if path_name in new_registers:
            pending.append(index)
            return {"net": output_net(root, path_name)}
        value = new.value(root)
        if new.sequential(index):
            if db_name(path_name) not in existing:
                sys.exit("%s is not in the database" % path_name)
            return {"inst": db_name(path_name), "pin": pin}
        if value in carried:
            inst, old_pin, sequential = carried[value]
            reused[(inst, old_pin)] = reused.get((inst, old_pin), 0) + 1
            return {"inst": inst, "pin": old_pin}
        pending.append(index)
        return {"net": output_net(root, path_name)}

    def output_net(root, path_name):
        if root not in nets:
            nets[root] = db_name(scope(path_name) + PREFIX + "n%d" % len(nets))
        return nets[root]

    endpoint_nets = []
    for key in changed:
        kind, name, pin = key
        if kind == "pin" and name in new_registers:
            continue
        if kind == "pin" and pin == "CLK":
            sys.exit("the clock of %s changed; the patch leaves clocks to the tree" % name)
        reference = net_of(new_ends[key])
        if kind == "port":
            endpoint_nets.append({"port": name, "index": pin, "net": reference})
        else:
            endpoint_nets.append({"inst": db_name(name), "pin": pin, "net": reference})

    for path_name in new_registers:
        pending.append(new.instances[path_name])
    clock_of = {}
    while pending:
        index = pending.pop()
        if index in cells:
            continue
        path_name, cell, pins, outputs = new.cell(index)
        register = path_name in new_registers
        name = path_name if register else scope(path_name) + PREFIX + path_name.rsplit("/", 1)[-1]
        entry = {"name": db_name(name), "master": cell, "register": register, "pins": {}}
        cells[index] = entry
        for pin, bits in sorted(pins.items()):
            if not bits:
                continue
            if register and pin == "CLK":
                clock_of[path_name] = old.leaf(old.find(old_ends[("pin", path_name, "CLK")])) \
                    if ("pin", path_name, "CLK") in old_ends else new.leaf(new.find(bits[0]))
                continue
            if pin in outputs:
                entry["pins"][pin] = {"net": output_net(new.find(bits[0]), path_name)}
            else:
                entry["pins"][pin] = net_of(bits[0])

    # Neighbours for each new register: old registers on the same clock,
    # from which the database gives the clock net, scan enable and chain.
    for path_name in new_registers:
        clock = clock_of[path_name]
        partners = []
        for old_path, old_index in old.instances.items():
            old_pins = old.cell(old_index)[2]
            if netlist.cell_kind(old.cell(old_index)[1]) != "flop" or "CLK" not in old_pins:
                continue
            if old.leaf(old.find(old_pins["CLK"][0])) == clock and db_name(old_path) in existing:
                partners.append(db_name(old_path))
        if not partners:
            sys.exit("no register of the old netlist shares the clock of %s (%s)" % (path_name, clock))
        cells[new.instances[path_name]]["clock"] = clock
        cells[new.instances[path_name]]["clock_partners"] = partners

    patch = {
        "changed_endpoints": ["%s %s %s" % key for key in changed],
        "new_registers": [db_name(name) for name in new_registers],
        "cells": [cells[index] for index in sorted(cells)],
        "nets": sorted(nets.values()),
        "endpoints": endpoint_nets,
        "reused": ["%s %s" % key for key in sorted(reused)],
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    print("changed endpoints: %d" % len(changed))
    for key in changed:
        print("  %s %s %s" % key)
    print("new registers: %d" % len(new_registers))
    print("cells to add: %d (%d registers)" % (len(cells), len(new_registers)))
    for entry in patch["cells"]:
        pins = " ".join("%s=%s" % (pin, reference.get("net") or reference.get("inst", "") + "/" + reference.get("pin", "")
                                   if "const" not in reference and "port" not in reference
                                   else "%s=%s" % (pin, reference)) for pin, reference in sorted(entry["pins"].items()))
        print("  %-26s %s %s" % (entry["master"], entry["name"], pins))
    print("existing nets read: %d" % len(reused))
    for key in sorted(reused):
        print("  %s %s" % key)


if __name__ == "__main__":
    main()
