import argparse
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}


def verdict(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    return 0 if ok else 1


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# LEF
# {pin: use} of the macro named after the level.
def lef_pins(path, level):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {level}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", match.group(2), re.M)
        if not re.search(r"^\s*PORT\s*$", match.group(2), re.M):
            raise ValueError(f"{path}: pin {match.group(1)} has no PORT")
        pins[match.group(1)] = use.group(1) if use else "SIGNAL"
    if not re.search(r"^\s*OBS\s*$", macro.group(1), re.M):
        raise ValueError(f"{path}: MACRO {level} has no OBS section")
    return pins


# NETLIST
# Ports of the level's module, buses expanded to bits.
def netlist_ports(path, level):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {level}")
    header = {name.strip() for name in module.group(1).split(",") if name.strip()}
    ports = set()
    declared = set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for match in re.finditer(pattern, module.group(2), re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            declared.add(name)
            ports.update(expand(name, match.group(2), match.group(3)))
    if declared != header:
        raise ValueError(f"{path}: header and declarations of {level} differ in {sorted(declared ^ header)[:5]}")
    return ports


# GDS
# Text labels in the level's cell, and the cells under it.
def gds_content(path, level):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(level):
        raise ValueError(f"{path} has no cell {level}")
    cell = layout.cell(level)
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return layout, labels, children


def shape_count(layout, name):
    cell = layout.cell(name)
    total = 0
    for index in cell.called_cells() + [cell.cell_index()]:
        for layer in layout.layer_indexes():
            total += layout.cell(index).shapes(layer).size()
    return total


def listed(names):
    names = sorted(names)
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("gds")
    parser.add_argument("--merged", action="append", default=[], metavar="CELL:COUNT",
                        help="a block whose layout must be in the GDS, placed COUNT times")
    options = parser.parse_args()
    level = options.level
    failed = 0

    try:
        pins = lef_pins(options.lef, level)
        ports = netlist_ports(options.netlist, level)
        layout, labels, children = gds_content(options.gds, level)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {level}: {error}")
        return 1

    # PINS
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    supplies = set(pins) - signals
    failed += verdict(len(ports) > 0, f"{level}: {len(ports)} netlist ports")
    failed += verdict(signals == ports, f"{level}: LEF signal pins equal the netlist ports"
                      + ("" if signals == ports else
                         f" (LEF only: {listed(signals - ports)}; netlist only: {listed(ports - signals)})"))
    failed += verdict(supplies == SUPPLIES, f"{level}: LEF supply pins {listed(supplies) or 'none'}")
    failed += verdict(labels == signals | supplies, f"{level}: GDS labels equal the LEF pins"
                      + ("" if labels == signals | supplies else
                         f" (GDS only: {listed(labels - (signals | supplies))}; LEF only: {listed((signals | supplies) - labels)})"))

    # MERGED BLOCKS
    for entry in options.merged:
        name, count = entry.split(":")
        placed = children.get(name, 0)
        failed += verdict(placed == int(count), f"{level}: {name} placed {placed} times in the GDS, {count} expected")
        shapes = shape_count(layout, name) if layout.has_cell(name) else 0
        failed += verdict(shapes > 0, f"{level}: layout of {name} merged ({shapes} shapes)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
