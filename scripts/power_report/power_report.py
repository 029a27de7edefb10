#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORE_HZ = 1 / 0.943e-9
SRAM = "fakeram_256x128"
SRAM_CLOCK_PJ = 1.345
MACRO_FLOOR_MW = 4.0
FILLERS = ("DECAP", "FILLER", "TAPCELL")
CLOCK_PORTS = {"top": ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "pclk"],
               "channel": ["core_clk", "rx_clk"]}
PORT_HZ = {"core_clk": CORE_HZ, "pclk": 100e6, "rx_clk": 400e6,
           "rx_clk0": 400e6, "rx_clk1": 400e6, "rx_clk2": 400e6, "rx_clk3": 400e6}
PHASES = ["forward row", "forward column", "hybrid multiply", "hybrid scale", "inverse row",
          "inverse column", "NMS", "refine", "idle", "finish"]
SMALLEST_GATED_GROUP = 4


class Failure(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# LIBERTY
def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(pins):
        raise Failure(f"liberty function {text!r} names pins {sorted(names - set(pins))} that the cell lacks")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match[0]!r}]", expression)
    return compile(expression, "<liberty>", "eval"), sorted(names)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = text_of(path)
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
        if not starts:
            raise Failure(f"no cell in {path}")
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            pins = {}
            pin_starts = list(re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M))
            for number, pin in enumerate(pin_starts):
                pin_end = pin_starts[number + 1].start() if number + 1 < len(pin_starts) else len(body)
                block = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', block, re.M)
                pins[pin[1]] = {"direction": direction[1] if direction else "",
                                "function": function[1] if function else None,
                                "clock_gate_clock": "clock_gate_clock_pin : true" in block,
                                "clock_gate_out": "clock_gate_out_pin : true" in block,
                                "block": block}
            for bus in re.finditer(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?direction\s*:\s*"?(\w+)', body, re.M | re.S):
                pins.setdefault(bus[1], {"direction": bus[2], "function": None, "clock_gate_clock": False,
                                         "clock_gate_out": False, "block": ""})
            flop = re.search(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            cell = {"area": float(area[1]) if area else 0.0, "pins": pins,
                    "inputs": [name for name, pin in pins.items() if pin["direction"] == "input"],
                    "outputs": [name for name, pin in pins.items() if pin["direction"] == "output"],
                    "flop": bool(flop), "latch": bool(re.search(r"\blatch\s*\(", body)),
                    "icg": "clock_gating_integrated_cell" in body}
            if flop:
                clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', flop[3])
                cell["clock_pin"] = clocked[1].strip() if clocked else None
            cell["logic"] = {}
            if not (cell["flop"] or cell["latch"] or cell["icg"]):
                for name in cell["outputs"]:
                    function = pins[name]["function"]
                    if function:
                        cell["logic"][name] = compile_function(function, cell["inputs"])
            cells[start[1]] = cell
    return cells


# NETLIST
def read_netlist(path):
    text = text_of(path)
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Failure(f"no module header in {path}")
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);",
                                       text[header.end():], re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = direction
    body = text[header.end():text.rindex("endmodule")]
    instances = {}
    assigns = []
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire")):
            continue
        if statement.startswith("assign"):
            found = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;?$", statement)
            if not found:
                raise Failure(f"unparsed line in {path}: {statement[:100]}")
            assigns.append((found[1].lstrip("\\"), found[2].lstrip("\\")))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not found:
            raise Failure(f"unparsed line in {path}: {statement[:100]}")
        connections = {}
        for name, net in pin.findall(found[3]):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} \n").split(",")]
                connections.update({f"{name}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)})
            else:
                connections[name] = net.strip().lstrip("\\")
        instances[found[2].lstrip("\\")] = (found[1], connections)
    if not instances:
        raise Failure(f"no instance in {path}")
    return {"ports": ports, "instances": instances, "assigns": assigns}


def connect(netlist, library):
    drivers, sinks = {}, defaultdict(list)
    for name, (cell, pins) in netlist["instances"].items():
        known = library.get(cell)
        for pin, net in pins.items():
            if not net:
                continue
            base = pin.split("[")[0]
            direction = known["pins"][base]["direction"] if known and base in known["pins"] else None
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    for port, direction in netlist["ports"].items():
        if direction == "input":
            drivers[port] = (None, port)
    for left, right in netlist["assigns"]:
        sinks[right].append((None, left))
    return drivers, sinks


def pin_key(instance, pin):
    return pin if instance is None else f"{instance}/{pin}".replace("/", ".")


# ACTIVITY
SET_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity, raw = {}, []
    for line in text_of(path).splitlines():
        if line.startswith("set "):
            found = SET_LINE.match(line)
            if not found:
                raise Failure(f"unparsed line in {path}: {line[:100]}")
            name = re.sub(r"\\(.)", r"\1", found[1])
            activity[name] = (float(found[2]), float(found[3]))
            raw.append((found[1], name, found[2], found[3]))
    if not activity:
        raise Failure(f"no activity in {path}")
    return activity, raw


def trace_clocks(netlist, library, drivers, sinks, roots):
    """Clock nets and clock cells by root port, and for each the ICG above it, if any."""
    tree_of_net, tree_of_cell, gate_of = {}, {}, {}
    for root in roots:
        if root not in drivers:
            raise Failure(f"clock port {root} is not in the netlist")
        pending = [(root, None)]
        while pending:
            net, gate = pending.pop()
            if net in tree_of_net:
                continue
            tree_of_net[net] = root
            gate_of[net] = gate
            for instance, pin in sinks.get(net, []):
                if instance is None:
                    continue
                cell = library.get(netlist["instances"][instance][0])
                if not cell:
                    continue
                outputs = cell["outputs"]
                below = gate
                if cell["icg"] and cell["pins"][pin]["clock_gate_clock"]:
                    outputs = [name for name in outputs if cell["pins"][name]["clock_gate_out"]]
                    below = instance
                elif cell["flop"] or cell["latch"] or len(cell["inputs"]) != 1 or len(outputs) != 1:
                    continue
                tree_of_cell[instance] = root
                gate_of[instance] = gate if below == instance else below
                for output in outputs:
                    if net_out := netlist["instances"][instance][1].get(output):
                        pending.append((net_out, below))
    return tree_of_net, tree_of_cell, gate_of


def write_activities(arguments):
    library = read_liberty(liberty_paths(arguments.power_dir))
    netlist = read_netlist(arguments.netlist)
    drivers, sinks = connect(netlist, library)
    tree_of_net, _, _ = trace_clocks(netlist, library, drivers, sinks, CLOCK_PORTS[arguments.level])
    clock_keys = set(CLOCK_PORTS[arguments.level])
    for net in tree_of_net:
        driver = drivers.get(net)
        if driver and driver[0] is not None:
            clock_keys.add(pin_key(*driver))
        for instance, pin in sinks.get(net, []):
            if instance is not None:
                clock_keys.add(pin_key(instance, pin))
    _, raw = read_activity(Path(arguments.power_dir).parent / "activity" / "activity.tcl")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kept = 0
    with open(out / "full.tcl", "w") as full, open(out / "clock.tcl", "w") as clock:
        full.write("namespace eval ::power {}\n")
        clock.write("namespace eval ::power {}\n")
        for key, name, density, duty in raw:
            full.write(f'set "::power::activity({key})" {{{density} {duty}}}\n')
            if name in clock_keys:
                kept += 1
                clock.write(f'set "::power::activity({key})" {{{density} {duty}}}\n')
            else:
                clock.write(f'set "::power::activity({key})" {{0 {duty}}}\n')
    print(f"{arguments.level}: {len(tree_of_net)} clock nets, {kept} of {len(raw)} pins keep their activity")


def liberty_paths(power_dir):
    script = text_of(Path(power_dir) / "power.tcl")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not found:
        raise Failure(f"{power_dir}/power.tcl sets no ::so::libs")
    return re.findall(r'"([^"]+)"', found[1])


# POWER TABLES
def read_power(path):
    lines = text_of(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Failure(f"{path} has no instance table header")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"unparsed line in {path}: {line[:100]}")
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            raise Failure(f"unparsed line in {path}: {line[:100]}") from None
    if not rows:
        raise Failure(f"no instance in {path}")
    return rows


def figure(path, name):
    found = re.search(rf'"{name}":\s*([\d.eE+-]+)', text_of(path))
    if not found:
        raise Failure(f"{path} has no figure {name}")
    return float(found[1])


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(own glue)"


# LOAD ENABLES
def evaluate(cell, output, values):
    code, names = cell["logic"][output]
    return eval(code, {}, {"v": {name: values[name] for name in names}})


def load_enables(netlist, library, drivers, sinks, activity, tree_of_cell, tree_of_net):
    instances = netlist["instances"]
    flops = {}
    for name, (cell_name, pins) in instances.items():
        cell = library.get(cell_name)
        if not cell or not cell["flop"] or "D" not in pins:
            continue
        output = next(pin for pin in cell["outputs"])
        inverted = output.endswith("N")
        state_nets = {pins[output]: inverted}
        frontier = [pins[output]]
        for _ in range(3):
            following = []
            for net in frontier:
                for sink, pin in sinks.get(net, []):
                    if sink is None or sink in tree_of_cell:
                        continue
                    sink_cell = library.get(instances[sink][0])
                    if sink_cell and len(sink_cell["inputs"]) == 1 and len(sink_cell["logic"]) == 1:
                        out_pin, (code, _) = next(iter(sink_cell["logic"].items()))
                        out_net = instances[sink][1].get(out_pin)
                        if out_net and out_net not in state_nets:
                            flips = evaluate(sink_cell, out_pin, {pin: 0}) & 1 == 1
                            state_nets[out_net] = state_nets[net] ^ flips
                            following.append(out_net)
            frontier = following
        clock_net = pins.get(cell.get("clock_pin") or "CLK")
        flops[name] = {"cell": cell_name, "d": pins["D"], "q": pins[output], "q_pin": output,
                       "state_nets": state_nets, "clock_tree": tree_of_net.get(clock_net), "clock_net": clock_net,
                       "clock_density": activity.get(pin_key(name, cell.get("clock_pin") or "CLK"), (0, 0))[0]}
    for name, flop in flops.items():
        flop.update(find_enable(flop, library, instances, drivers, activity))
    return flops


def find_enable(flop, library, instances, drivers, activity):
    state_nets = flop["state_nets"]
    driver = drivers.get(flop["d"])
    mux = None
    if driver and driver[0] is not None:
        cell = library.get(instances[driver[0]][0])
        if cell and cell["logic"] and any(net in state_nets for pin, net in instances[driver[0]][1].items()
                                          if pin in cell["inputs"]):
            mux = driver[0]
    result = {"mux": mux, "enable": None, "hold_value": None, "load_share": None}
    for depth in (1, 2, 3, 4):
        found = enable_in_cone(flop, depth, library, instances, drivers, activity)
        if found is None:
            break
        if found:
            result.update(found)
            break
    return result


def enable_in_cone(flop, depth, library, instances, drivers, activity):
    """The hold condition of a flop's D cone cut at depth cells; None when the cone is too wide."""
    state_nets = flop["state_nets"]
    leaves, order = {}, []

    # Buffers and inverters do not count as a level, so that copies of one
    # enable on separate buffered nets become one leaf.
    def expand(net, left):
        if net in state_nets:
            return ("state", net)
        source = drivers.get(net)
        if not source or source[0] is None:
            return ("leaf", net)
        cell = library.get(instances[source[0]][0])
        if not cell or not cell["logic"] or source[1] not in cell["logic"]:
            return ("leaf", net)
        single = len(cell["logic"][source[1]][1]) == 1
        if left == 0 and not single:
            return ("leaf", net)
        inputs = {pin: expand(instances[source[0]][1].get(pin, ""), left if single else left - 1)
                  for pin in cell["logic"][source[1]][1]}
        return ("cell", cell, source[1], inputs)

    tree = expand(flop["d"], depth)

    def collect(node):
        if node[0] == "leaf" and node[1] not in leaves:
            leaves[node[1]] = len(order)
            order.append(node[1])
        elif node[0] == "cell":
            for child in node[3].values():
                collect(child)

    collect(tree)
    if len(order) > 14:
        return None
    size = 1 << (len(order) + 1)
    full = (1 << size) - 1
    state_mask = sum(1 << index for index in range(size) if index & 1)
    masks = [sum(1 << index for index in range(size) if index >> (position + 1) & 1) for position in range(len(order))]

    def value(node):
        if node[0] == "state":
            return state_mask ^ (full if state_nets[node[1]] else 0)
        if node[0] == "leaf":
            return masks[leaves[node[1]]]
        _, cell, output, inputs = node
        return eval(cell["logic"][output][0], {}, {"v": {pin: value(child) for pin, child in inputs.items()}}) & full

    equal = ~(value(tree) ^ state_mask) & full
    if equal == full:
        return {"enable": None, "hold_value": None, "load_share": 0.0}

    def where(position, hold):
        return masks[position] if hold else full & ~masks[position]

    def load(position, hold):
        duty = net_duty(order[position], drivers, activity)
        return None if duty is None else (duty if hold == 0 else 1 - duty)

    best = None
    for position in range(len(order)):
        for hold in (0, 1):
            region = where(position, hold)
            if equal & region == region and (share := load(position, hold)) is not None:
                if best is None or share < best[2]:
                    best = (order[position], hold, share)
    if best is None:
        for first in range(len(order)):
            for second in range(first + 1, len(order)):
                for hold_first in (0, 1):
                    for hold_second in (0, 1):
                        region = where(first, hold_first) & where(second, hold_second)
                        if not region or equal & region != region:
                            continue
                        shares = [(load(first, hold_first), first, hold_first), (load(second, hold_second), second, hold_second)]
                        if any(item[0] is None for item in shares):
                            continue
                        share, position, hold = max(shares)
                        if best is None or share < best[2]:
                            best = (order[position], hold, share)
    if best is None:
        return {}
    return {"enable": best[0], "hold_value": best[1], "load_share": best[2]}


def net_duty(net, drivers, activity):
    source = drivers.get(net)
    if not source:
        return None
    found = activity.get(pin_key(*source))
    return found[1] if found else None


def enable_kind(name):
    found = re.search(r"\$_(\w+?)_", name)
    if not found:
        return "unnamed"
    kind = found[1]
    if kind in ("DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE", "DLATCH"):
        return "enable"
    if kind in ("DFF", "SDFF", "DFFSR", "ALDFF"):
        return "plain"
    return "unnamed"


# PROBE
def read_probe(path):
    phases, accesses, releases = defaultdict(Counter), defaultdict(lambda: defaultdict(Counter)), []
    ended = None
    for line in text_of(path).splitlines():
        fields = line.split()
        if fields[:1] != ["PROBE"] or len(fields) < 3:
            raise Failure(f"unparsed line in {path}: {line[:100]}")
        if fields[1] == "phase" and len(fields) == 5:
            phases[int(fields[2])][int(fields[3])] += int(fields[4])
        elif fields[1] == "access" and len(fields) == 7:
            pattern, phase, macro, reads, writes = map(int, fields[2:])
            accesses[pattern][macro][phase] += reads + writes
            accesses[pattern][macro][("write", phase)] += writes
        elif fields[1] == "release" and len(fields) == 4:
            releases.append(int(fields[2]))
        elif fields[1] == "end" and len(fields) == 3:
            ended = int(fields[2])
        else:
            raise Failure(f"unparsed line in {path}: {line[:100]}")
    if ended is None or len(releases) < 3:
        raise Failure(f"{path} holds no complete probe run (end line and three patterns needed)")
    return phases, accesses, releases


# RESTRUCTUREDTEXT
def table(header, rows, note=None):
    rows = [[str(cell) if str(cell) else ".." for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n" + (f"\n{note}\n" if note else "")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return "n/a" if value is None else f"{100 * value:.1f} %"


def section(title, body):
    return f"{title}\n{'-' * len(title)}\n\n{body}\n"


def analyse_level(level, power_dir, netlist_path, build, library_cache):
    full = read_power(Path(build) / level / "full.tsv")
    clock_only = read_power(Path(build) / level / "clock.tsv")
    signoff = read_power(Path(power_dir) / "instances.tsv")
    paths = liberty_paths(power_dir)
    key = tuple(paths)
    if key not in library_cache:
        library_cache[key] = read_liberty(paths)
    library = library_cache[key]
    netlist = read_netlist(netlist_path)
    drivers, sinks = connect(netlist, library)
    tree_of_net, tree_of_cell, gate_of = trace_clocks(netlist, library, drivers, sinks, CLOCK_PORTS[level])
    activity, _ = read_activity(Path(power_dir).parent / "activity" / "activity.tcl")
    missing = set(netlist["instances"]) - set(full)
    if missing:
        raise Failure(f"{level}: {len(missing)} netlist instances have no power row, for example {sorted(missing)[0]}")
    flops = load_enables(netlist, library, drivers, sinks, activity, tree_of_cell, tree_of_net)
    return {"full": full, "clock": clock_only, "signoff": signoff, "library": library, "netlist": netlist,
            "drivers": drivers, "sinks": sinks, "tree_of_net": tree_of_net, "tree_of_cell": tree_of_cell,
            "gate_of": gate_of, "activity": activity, "flops": flops}


def kind_of(name, cell, data):
    if cell == SRAM:
        return "sram"
    if cell == "bdd_channel":
        return "partition"
    if cell.startswith(FILLERS):
        return "filler"
    if name in data["tree_of_cell"]:
        return "clock"
    if name in data["flops"] or (data["library"].get(cell) or {}).get("flop"):
        return "flop"
    return "logic"


def classes(data):
    parts = Counter()
    for name, (cell, internal, switching, leakage, total) in data["full"].items():
        kind = kind_of(name, cell, data)
        parts["leakage"] += leakage
        if kind == "clock":
            parts["clock network"] += internal + switching
        elif kind == "flop":
            clock_part = data["clock"][name][1] + data["clock"][name][2]
            parts["register clock pins"] += clock_part
            parts["register internal and data"] += internal + switching - clock_part
        elif kind == "sram":
            parts["SRAM macros (Liberty)"] += internal + switching
        else:
            parts["combinational"] += internal + switching
    return parts


def unit_rows(data, rate):
    units = defaultdict(lambda: Counter())
    enables = defaultdict(dict)
    for name, (cell, internal, switching, leakage, total) in data["full"].items():
        kind = kind_of(name, cell, data)
        if kind in ("clock", "filler", "sram", "partition"):
            continue
        unit = unit_of(name)
        row = units[unit]
        row["cells"] += 1
        row["power"] += total
        if kind == "flop":
            flop = data["flops"].get(name)
            clock_part = data["clock"][name][1] + data["clock"][name][2]
            row["flops"] += 1
            row["clock pins"] += clock_part
            if flop is None:
                continue
            tree_rate = rate.get(flop["clock_tree"], CORE_HZ)
            clocked = min(1.0, flop["clock_density"] / (2 * tree_rate)) if flop["clock_density"] else 0.0
            load = 1.0 if flop["load_share"] is None else flop["load_share"]
            row["load"] += clocked * load
            q_density = data["activity"].get(pin_key(name, flop["q_pin"]), (0, 0))[0]
            row["change"] += min(1.0, q_density / tree_rate)
            if enable_kind(name) == "enable":
                row["named enable"] += 1
            mux_power = 0.0
            if flop["mux"]:
                mux = data["full"][flop["mux"]]
                mux_power = mux[4]
                row["mux cells"] += 1
                row["mux area"] += data["library"][mux[0]]["area"]
                row["mux power"] += mux_power
            if flop["enable"]:
                row["found enable"] += 1
                enables[unit].setdefault(flop["enable"], []).append(
                    clock_part * (1 - flop["load_share"]) + mux_power)
    for unit, groups in enables.items():
        units[unit]["enable nets"] = len(groups)
        for savings in groups.values():
            if len(savings) >= SMALLEST_GATED_GROUP:
                units[unit]["gated groups"] += 1
                units[unit]["gated flops"] += len(savings)
                units[unit]["gated saving"] += sum(savings)
    return units


def icg_power(data):
    gates = [name for name in data["tree_of_cell"] if data["library"][data["full"][name][0]]["icg"]]
    if not gates:
        return None, 0
    return sum(data["full"][name][4] for name in gates) / len(gates), len(gates)


def report(arguments):
    cache = {}
    top = analyse_level("top", arguments.top_power, arguments.top_netlist, arguments.build, cache)
    channel = analyse_level("channel", arguments.channel_power, arguments.channel_netlist, arguments.build, cache)
    headline = figure(Path(arguments.top_power).parent / "report.json", "power_mw")
    channel_mw = figure(Path(arguments.channel_power).parent / "report.json", "power_mw")
    phases, accesses, releases = read_probe(arguments.probe)
    out = []

    # CHECK AGAINST THE SIGN-OFF
    check_rows = []
    for level, data in (("top", top), ("channel", channel)):
        mine = sum(row[4] for row in data["full"].values())
        theirs = sum(row[4] for row in data["signoff"].values())
        check_rows.append([level, mw(theirs), mw(mine), f"{100 * (mine - theirs) / theirs:+.3f} %"])
        if abs(mine - theirs) > 1e-3 * theirs:
            raise Failure(f"{level}: the rerun with the sign-off's activity gives {mw(mine)} mW against {mw(theirs)} mW")
    srams = sorted(name for name, row in top["full"].items() if row[0] == SRAM)
    if len(srams) != 16:
        raise Failure(f"expected 16 SRAM macros, found {len(srams)}")
    top_cells = sum(row[4] for row in top["full"].values())
    channel_total = sum(row[4] for row in channel["full"].values())
    block = top_cells + MACRO_FLOOR_MW * 1e-3 * len(srams) + 4 * channel_mw * 1e-3
    out.append(section("Rerun against the sign-off", table(
        ["Level", "Sign-off table (mW)", "Rerun (mW)", "Difference"], check_rows) +
        f"\nTop cells {mw(top_cells)} mW, SRAM floor {len(srams)} x {MACRO_FLOOR_MW:g} mW, channel "
        f"{channel_mw:.3f} mW x 4: {block * 1e3:.2f} mW against the headline {headline:.2f} mW.\n"))
    if abs(block * 1e3 - headline) > 0.05:
        raise Failure(f"the parts add to {block * 1e3:.2f} mW, not the headline {headline:.2f} mW")

    # CLASSES
    top_parts, channel_parts = classes(top), classes(channel)
    names = ["clock network", "register clock pins", "register internal and data", "combinational",
             "SRAM macros (Liberty)", "leakage"]
    rows = []
    for name in names:
        whole = top_parts[name] + 4 * channel_parts[name]
        rows.append([name, mw(top_parts[name]), mw(channel_parts[name]), mw(whole), f"{100 * whole / block:.1f} %"])
    floor = MACRO_FLOOR_MW * 1e-3 * len(srams)
    rows.append(["SRAM floor of the sign-off", "", "", mw(floor), f"{100 * floor / block:.1f} %"])
    rows.append(["total", mw(sum(top_parts.values())), mw(sum(channel_parts.values())),
                 mw(sum(top_parts.values()) + 4 * sum(channel_parts.values()) + floor), "100 %"])
    out.append(section("Power by class", table(["Class", "Top (mW)", "One channel (mW)", "Block (mW)", "Share"], rows)))

    # SRAMS
    rows = []
    clock_sum = other_sum = 0.0
    for name in srams:
        cell, internal, switching, leakage, total = top["full"][name]
        density = top["activity"].get(pin_key(name, "clk"))
        if density is None:
            raise Failure(f"no activity on {name}/clk")
        clock_pin = density[0] * SRAM_CLOCK_PJ * 1e-12
        clock_run = top["clock"][name][1]
        clock_sum += clock_pin
        other_sum += internal - clock_pin
        rows.append([name.replace("/u_ram", ""), f"{density[0]:.4g}", mw(clock_pin), mw(clock_run), mw(internal),
                     mw(internal - clock_pin), mw(switching), mw(leakage)])
    rows.append(["all 16", "", mw(clock_sum), mw(sum(top["clock"][name][1] for name in srams)),
                 mw(sum(top["full"][name][1] for name in srams)), mw(other_sum),
                 mw(sum(top["full"][name][2] for name in srams)), mw(sum(top["full"][name][3] for name in srams))])
    out.append(section("SRAM macros", table(
        ["Macro", "clk transitions per s", "clk pin (mW)", "clock-only run (mW)", "internal (mW)",
         "other pins (mW)", "switching (mW)", "leakage (mW)"], rows)))

    # UNITS
    rate = dict(PORT_HZ)
    for level, data, title in (("channel", channel, "Channel units (one channel)"), ("top", top, "Top units")):
        units = unit_rows(data, rate)
        rows = []
        for unit, row in sorted(units.items(), key=lambda item: -item[1]["power"]):
            flops = row["flops"]
            rows.append([unit, f"{row['cells']:.0f}", f"{flops:.0f}", mw(row["power"]), mw(row["clock pins"]),
                         share(row["load"] / flops if flops else None), share(row["change"] / flops if flops else None),
                         f"{row['named enable']:.0f}", f"{row['found enable']:.0f}", f"{row['enable nets']:.0f}",
                         f"{row['mux cells']:.0f}", f"{row['mux area']:.3f}", mw(row["mux power"])])
        total = Counter()
        for row in units.values():
            total.update(row)
        rows.append(["all", f"{total['cells']:.0f}", f"{total['flops']:.0f}", mw(total["power"]), mw(total["clock pins"]),
                     share(total["load"] / total["flops"]), share(total["change"] / total["flops"]),
                     f"{total['named enable']:.0f}", f"{total['found enable']:.0f}", f"{total['enable nets']:.0f}",
                     f"{total['mux cells']:.0f}", f"{total['mux area']:.3f}", mw(total["mux power"])])
        out.append(section(title, table(
            ["Unit", "Cells", "Flops", "Power (mW)", "Flop clock pins (mW)", "Load share", "Q change share",
             "Enable by name", "Enable found", "Enable nets", "Mux cells", "Mux area (um2)", "Mux power (mW)"], rows)))
        data["units"] = units

    # CLOCK TREES
    rows = []
    for level, data, copies in (("top", top, 1), ("channel", channel, 4)):
        trees = defaultdict(Counter)
        for root in CLOCK_PORTS[level]:
            trees[clock_group(level, root, root, None, False)]["cells"] += 0
        for name, root in data["tree_of_cell"].items():
            cell, internal, switching, leakage, total = data["full"][name]
            icg = data["library"][cell]["icg"]
            group = clock_group(level, name, root, data["gate_of"][name], icg)
            trees[group]["cells"] += 1
            trees[group]["power"] += total
            trees[group]["icg"] += icg
        for name, flop in data["flops"].items():
            if flop["clock_tree"]:
                source = data["drivers"].get(flop["clock_net"], (None, None))[0]
                group = clock_group(level, source or flop["clock_tree"], flop["clock_tree"],
                                    data["gate_of"].get(flop["clock_net"]), False)
                trees[group]["sinks"] += 1
                trees[group]["pins"] += data["clock"][name][1] + data["clock"][name][2]
        if level == "top":
            for name in srams:
                trees["top core_clk SRAM H"]["sram pins"] += top["activity"][pin_key(name, "clk")][0] * SRAM_CLOCK_PJ * 1e-12
        for group, row in trees.items():
            rows.append([group, f"{row['cells']:.0f}", f"{row['icg']:.0f}", mw(row["power"]), f"{row['sinks']:.0f}",
                         mw(row["pins"]), mw(row["sram pins"]) if row["sram pins"] else "",
                         mw(copies * (row["power"] + row["pins"] + row["sram pins"]))])
    out.append(section("Clock trees", table(
        ["Tree", "Cells", "ICGs", "Cells' power (mW)", "Flops", "Flop clock pins (mW)", "SRAM clk pins (mW)",
         "Block (mW)"], rows)))

    # SRAM ACCESS BY PHASE
    patterns = list(range(1, len(releases)))
    cycles = {phase: sum(phases[pattern][phase] for pattern in patterns) / len(patterns) for phase in range(len(PHASES))}
    per_pattern = sum(cycles.values())
    run_cycles = sum(sum(counter.values()) for counter in phases.values())
    header = ["Macro"] + [PHASES[phase] for phase in range(len(PHASES)) if cycles[phase] >= 0.5] + \
             ["all", "share of pattern", "share of run"]
    shown = [phase for phase in range(len(PHASES)) if cycles[phase] >= 0.5]
    rows = [["cycles"] + [f"{cycles[phase]:.0f}" for phase in shown] + [f"{per_pattern:.0f}", "", ""]]
    access_share, access_run = {}, {}
    for macro in range(16):
        name = f"u_bank{macro // 4}/u_sram{macro % 4}"
        counts = [sum(accesses[pattern][macro][phase] for pattern in patterns) / len(patterns) for phase in shown]
        everything = sum(sum(value for key, value in accesses[pattern][macro].items() if isinstance(key, int))
                         for pattern in accesses)
        access_share[name] = sum(counts) / per_pattern
        access_run[name] = everything / run_cycles
        rows.append([name] + [f"{count:.0f}" for count in counts] + [f"{sum(counts):.0f}", share(access_share[name]),
                                                                     share(access_run[name])])
    out.append(section("SRAM accesses by phase", table(header, rows) +
                       f"\nMean of patterns {patterns[0] + 1} to {patterns[-1] + 1} of the run (between releases); "
                       f"the run has {run_cycles} core cycles.\n"))

    # CANDIDATES
    gate_power, gate_count = icg_power(channel)
    rows, total_saving, total_run = [], 0.0, 0.0
    sram_saving = sram_run = 0.0
    for name in srams:
        base = name.replace("/u_ram", "")
        clock_pin = top["activity"][pin_key(name, "clk")][0] * SRAM_CLOCK_PJ * 1e-12
        sram_saving += clock_pin * (1 - access_share[base]) - gate_power
        sram_run += clock_pin * (1 - access_run[base]) - gate_power
    rows.append(["clock gate per SRAM, opened by its ce_in (16 ICGs)", mw(sram_saving), mw(sram_run), "1"])
    total_saving += sram_saving
    total_run += sram_run
    for level, data, copies in (("channel", channel, 4), ("top", top, 1)):
        for unit, row in sorted(data["units"].items(), key=lambda item: -item[1]["gated saving"]):
            gates = row["gated groups"]
            saving = row["gated saving"] - gates * gate_power
            if not gates or saving <= 0:
                continue
            rows.append([f"{level} {unit}: {gates:.0f} ICGs for {row['gated flops']:.0f} enable flops"
                         + (" in each channel" if copies > 1 else ""),
                         mw(copies * saving), mw(copies * saving), f"{copies}"])
            total_saving += copies * saving
            total_run += copies * saving
    bus = write_bus_power(top, srams)
    rows.append(["write data held still toward the two frame macros of a bank not written (upper bound)",
                 mw(bus["held"]), mw(bus["held"]), "1"])
    total_saving += bus["held"]
    total_run += bus["held"]
    rows.append(["all", mw(total_saving), mw(total_run), ""])
    target = 0.9 * headline
    out.append(section("Candidate changes", table(
        ["Change", "Saving, sustained (mW)", "Saving, whole run (mW)", "Copies"], rows) +
        f"\nICG power used for each new gate: {gate_power * 1e6:.2f} uW, the mean of the channel's {gate_count} "
        f"ICGs. Headline {headline:.2f} mW, target {target:.2f} mW, {headline - total_run * 1e3:.2f} mW after "
        f"every change (whole run).\n"
        f"\nWrite buses into the frame macros: {bus['nets']} nets from {bus['drivers']} drivers, whose switching "
        f"is {mw(bus['switching'])} mW.\n"))
    Path(arguments.out).write_text("\n".join(out))
    print(f"tables in {arguments.out}")


def write_bus_power(data, srams):
    nets = set()
    for name in srams:
        if not name.endswith("u_sram3/u_ram"):
            nets.update(net for pin, net in data["netlist"]["instances"][name][1].items() if pin.startswith("wd_in"))
    drivers = {data["drivers"][net][0] for net in nets if net in data["drivers"] and data["drivers"][net][0]}
    switching = sum(data["full"][name][2] for name in drivers)
    return {"nets": len(nets), "drivers": len(drivers), "switching": switching, "held": 2 / 3 * switching}


def clock_group(level, name, root, gate, icg):
    if level == "channel":
        return f"channel {root}" + (", gated branches" if gate or icg else "")
    if root != "core_clk":
        return f"top {root}"
    if gate or icg or "/" in name:
        return "top core_clk gated branches"
    for pattern, group in ((r"sram_clock", "SRAM H"), (r"delay", "delay chains"), (r"core_clk_regs|clkload", "register tree")):
        if re.search(pattern, name):
            return f"top core_clk {group}"
    return "top core_clk trunk"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("--level", choices=sorted(CLOCK_PORTS), required=True)
    activity.add_argument("--power-dir", required=True)
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--out", required=True)
    tables = commands.add_parser("report")
    tables.add_argument("--top-power", required=True)
    tables.add_argument("--top-netlist", required=True)
    tables.add_argument("--channel-power", required=True)
    tables.add_argument("--channel-netlist", required=True)
    tables.add_argument("--build", required=True)
    tables.add_argument("--probe", required=True)
    tables.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "activity":
            write_activities(arguments)
        else:
            report(arguments)
    except Failure as failure:
        print(f"power_report: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
