#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", default="mem_rd_bank[0]")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Only the RVT Liberty files are read, so LVT and SLVT cells are mapped
    # onto their RVT twins, which have the same functions.
    text = re.sub(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)

    # PLANTED FAULT
    # The output port buffer of the named port gets a constant low input, so
    # that every channel instance drives that bit low.
    if arguments.plant != "none":
        port = re.escape(arguments.plant)
        driver = re.compile(
            r"(\bBUF\w*_ASAP7_75t_R\s+\S+\s*\(\s*\.A\()([^()]*)(\)\s*,\s*\.Y\(\s*" + port + r"\s*\)\s*\)\s*;)")
        found = driver.findall(text)
        if len(found) != 1:
            print("FAIL %d port buffers drive %s in %s, expected one" % (len(found), arguments.plant, arguments.netlist))
            return 1
        text = driver.sub(lambda match: match.group(1) + "1'b0" + match.group(3), text)
        print("INFO %s tied low at its port buffer (was %s)" % (arguments.plant, found[0][1].strip()))

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
