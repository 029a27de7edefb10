"""Corner spread of the kit's standard cells, SS and FF against TT."""
import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(items, position=0):
    """Groups as (name, args, children); attributes as (name, value)."""
    children = []
    while position < len(items):
        word = items[position]
        if word == "}":
            return children, position + 1
        if position + 1 < len(items) and items[position + 1] == ":":
            end = items.index(";", position)
            children.append((word, " ".join(items[position + 2:end])))
            position = end + 1
            continue
        if position + 1 < len(items) and items[position + 1] == "(":
            end = items.index(")", position)
            args = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                group, position = parse(items, position + 1)
                children.append((word, args, group))
            else:
                children.append((word, args))
                if position < len(items) and items[position] == ";":
                    position += 1
            continue
        position += 1
    return children, position


def table_values(group):
    for entry in group:
        if entry[0] == "values":
            numbers = []
            for row in entry[1]:
                numbers.extend(float(value) for value in row.split(","))
            return numbers
    return None


def arcs(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        items = tokens(handle.read())

    # Some of the kit's files close groups early, so cells, pins and timing
    # groups are taken in file order wherever the parse leaves them.
    tree, position = parse(items)
    while position < len(items):
        more, position = parse(items, position)
        tree.extend(more)

    found = {}
    cell = pin = None
    pending = list(reversed(tree))
    while pending:
        entry = pending.pop()
        if len(entry) != 3:
            continue
        if entry[0] == "cell":
            cell, pin = entry[1][0], None
        elif entry[0] in ("pin", "bus"):
            pin = entry[1][0]
        if entry[0] == "timing" and cell and pin:
            attributes = {item[0]: item[1] for item in entry[2] if len(item) == 2 and isinstance(item[1], str)}
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "").strip('"')
            for table in entry[2]:
                if len(table) == 3 and table[0] in DELAY_TABLES + CHECK_TABLES:
                    values = table_values(table[2])
                    if values:
                        found[(cell, pin, related, kind, table[0])] = values
        pending.extend(reversed(entry[2]))
    return found


def ratios(base, other, tables, kinds=None):
    result = []
    for key, values in base.items():
        if key[4] not in tables or key not in other:
            continue
        if kinds is not None and key[3] not in kinds:
            continue
        for typical, corner in zip(values, other[key]):
            if typical >= 5.0 and corner > 0:
                result.append((corner / typical, key))
    return result


def summary(name, values):
    numbers = sorted(value for value, _ in values)
    if not numbers:
        print(f"{name}: no arcs")
        sys.exit(1)
    low, high = numbers[0], numbers[-1]
    print(f"{name:44s} {len(numbers):7d} {low:6.2f} {statistics.median(numbers):6.2f} {high:6.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--groups", default="SEQ_RVT:220123,INVBUF_RVT:220122,SIMPLE_RVT:211120,AO_RVT:211120,OA_RVT:211120")
    arguments = parser.parse_args()

    print(f"{'arcs (corner / TT, every table entry over 5 ps)':44s} {'entries':>7s} {'min':>6s} {'median':>6s} {'max':>6s}")
    for group in arguments.groups.split(","):
        name, stamp = group.split(":")
        libs = {}
        for corner in ("TT", "SS", "FF"):
            matches = sorted(Path(arguments.lib_dir).glob(f"asap7sc7p5t_{name}_{corner}_nldm_{stamp}.lib*"))
            if not matches:
                print(f"missing Liberty for {name} {corner}")
                sys.exit(1)
            libs[corner] = arcs(matches[0])
        for corner in ("SS", "FF"):
            summary(f"{name} {corner} delay", ratios(libs["TT"], libs[corner], DELAY_TABLES))
            if name.startswith("SEQ"):
                summary(f"{name} {corner} clock to output", ratios(libs["TT"], libs[corner], DELAY_TABLES, {"rising_edge"}))
                summary(f"{name} {corner} setup", ratios(libs["TT"], libs[corner], CHECK_TABLES, {"setup_rising"}))
                summary(f"{name} {corner} hold", ratios(libs["TT"], libs[corner], CHECK_TABLES, {"hold_rising"}))


if __name__ == "__main__":
    main()
