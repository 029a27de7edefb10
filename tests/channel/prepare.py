import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bdd_model as model


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--frame", type=int, default=0)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    dump_dir = os.path.join(arguments.out, "model")

    # CASE FILES
    params = read_hex(os.path.join(arguments.case, "params.hex"))
    threshold, power = params[0], params[1]
    words = read_hex(os.path.join(arguments.case, "template.hex"))
    points = [(signed16(word & 0xFFFF), signed16(word >> 16)) for word in words]
    pixels = np.array(read_hex(os.path.join(arguments.case, "frames.hex")), dtype=np.int64)
    pixels = pixels.reshape(-1, 4, 4096)[arguments.frame]
    quadrants = [pixels[link] for link in range(4)]

    result = model.process_pattern(quadrants, points, threshold, power, arguments.frame, dump_dir=dump_dir)

    # MEMORY IMAGE, SET 0 FRAME AND SET 3 TEMPLATE
    image = [0] * 4096
    binned = result["binned"]
    zeros = np.zeros_like(binned)
    template_re, template_im = model.template_grid(points)
    for tile_row in range(32):
        for tile_col in range(32):
            bank = model.tile_bank(tile_row, tile_col)
            address = model.tile_address(tile_row, tile_col)
            image[0 * 1024 + bank * 256 + address] = model.tile_word(binned, zeros, tile_row, tile_col)
            image[3 * 1024 + bank * 256 + address] = model.tile_word(template_re, template_im, tile_row, tile_col)
    write_lines(os.path.join(arguments.out, "mem_init.hex"), ["%032x" % word for word in image])

    # PASS DUMPS AND LEVELS
    for entry in result["passes"]:
        source = os.path.join(dump_dir, "pass%02d_%s.hex" % (entry["index"], entry["name"]))
        shutil.copyfile(source, os.path.join(arguments.out, "pass_%02d.hex" % entry["index"]))
    write_lines(os.path.join(arguments.out, "levels.hex"), ["%x" % entry["level"] for entry in result["passes"]])

    # NMS AND REFINEMENT
    settings = [result["mantissa_threshold"], power, len(result["kept"])]
    for peak in result["kept"]:
        settings.append(peak["row"] | peak["col"] << 6 | int(peak["row_up"]) << 12 | int(peak["col_up"]) << 13)
    settings += [0] * (3 + model.MAX_PEAKS - len(settings))
    write_lines(os.path.join(arguments.out, "settings.hex"), ["%x" % value for value in settings])

    candidates = []
    for candidate in result["candidates"]:
        candidates.append("%d %d %d %d %d %d" % (
            candidate["channel"], candidate["row"], candidate["col"], candidate["value"] & 0xFFFF,
            int(candidate["row_up"]), int(candidate["col_up"])))
    write_lines(os.path.join(arguments.out, "expected_candidates.txt"), sorted(candidates))

    partials = []
    for rank, refined in enumerate(result["refined"]):
        for channel in range(4):
            for index, value in enumerate(refined["partial"][channel].reshape(16)):
                partials.append("%d %d %d %010x" % (rank, channel, index, int(value) & 0xFFFFFFFFFF))
    write_lines(os.path.join(arguments.out, "expected_partials.txt"), partials)

    print("prepared %s frame %d: %d candidates, %d kept, exponent %d" % (
        arguments.case, arguments.frame, len(result["candidates"]), len(result["kept"]), result["exponent"]))


if __name__ == "__main__":
    main()
