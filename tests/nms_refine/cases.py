import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bdd_model  # noqa: E402

CASES = ("random", "plateau", "ties", "boundary", "lowthr", "fullscale", "empty")

EDGE_PEAKS = ((0, 0), (63, 63), (0, 63), (63, 0), (15, 16), (16, 47), (31, 32), (32, 31), (47, 48), (48, 15))


# MAPS

def blob_map(generator, count, amplitude, noise):
    rows, cols = np.mgrid[0:64, 0:64]
    values = generator.integers(-noise, noise + 1, size=(64, 64)).astype(np.float64)
    for _ in range(count):
        row, col = generator.uniform(0, 64, size=2)
        sigma = generator.uniform(0.7, 2.5)
        height = generator.uniform(0.2, 1.0) * amplitude
        distance_row = (rows - row + 32) % 64 - 32
        distance_col = (cols - col + 32) % 64 - 32
        values += height * np.exp(-(distance_row ** 2 + distance_col ** 2) / (2 * sigma ** 2))
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def plateau_map(generator):
    values = generator.integers(0, 3, size=(16, 16)).repeat(4, axis=0).repeat(4, axis=1) * 5
    values = np.roll(values, (1, 3), axis=(0, 1))
    # flat tops across the quarter boundaries and the wrap
    values[31:33, 10:13] = 40
    values[50, 31:33] = 40
    values[63, 0] = 40
    values[0, 0] = 40
    values[20:23, 62:64] = 40
    values[20:23, 0:2] = 40
    return values.astype(np.int64)


def boundary_map(generator):
    values = generator.integers(-50, 51, size=(64, 64))
    lines = (0, 1, 30, 31, 32, 33, 62, 63)
    for row in lines:
        for col in lines:
            if (row + col) % 3 == 0:
                values[row, col] = 1000 + 10 * row + col
    # equal pairs that straddle a quarter boundary
    values[31, 40] = values[32, 40] = 2000
    values[10, 31] = values[10, 32] = 2000
    values[63, 20] = values[0, 20] = 2000
    values[45, 63] = values[45, 0] = 2000
    values[63, 63] = values[0, 0] = 2500
    # isolated points at the threshold and just below it, at every parity
    for row, col in ((10, 10), (10, 21), (21, 10), (21, 21), (44, 52), (45, 9)):
        values[row, col] = 1333
    for row, col in ((12, 40), (12, 45), (15, 40), (15, 45), (50, 24)):
        values[row, col] = 1332
    return values.astype(np.int64)


def make_case(name, generator):
    threshold = 1000
    if name == "random":
        values = blob_map(generator, 14, 20000, 300)
    elif name == "plateau":
        values = plateau_map(generator)
        threshold = 5
    elif name == "ties":
        values = generator.integers(0, 4, size=(64, 64)).astype(np.int64)
        threshold = 2
    elif name == "boundary":
        values = boundary_map(generator)
        # equal to the point at (30, 33), so that the test at the threshold is seen
        threshold = 1333
    elif name == "lowthr":
        values = generator.integers(-3000, 30001, size=(64, 64)).astype(np.int64)
        threshold = 0
    elif name == "fullscale":
        values = generator.choice(np.array([-32768, -32767, 32767, 30000, -30000]), size=(64, 64))
        values[::2, ::2] = 32767
        threshold = 0
    else:
        values = blob_map(generator, 6, 30000, 100)
        threshold = (1 << 17) - 1

    peaks = []
    kept = bdd_model.sort_candidates(bdd_model.nms(values, threshold))[:4]
    for candidate in kept:
        peaks.append((candidate["row"], candidate["col"], int(candidate["row_up"]), int(candidate["col_up"])))
    for number, (row, col) in enumerate(EDGE_PEAKS):
        peaks.append((row, col, number & 1, (number >> 1) & 1))
    return values, threshold, peaks


# FILES

def write_case(directory, values, threshold, peaks, generator):
    os.makedirs(directory, exist_ok=True)
    imag = generator.integers(-32768, 32768, size=(64, 64))
    with open(os.path.join(directory, "map.hex"), "w") as handle:
        for row in range(64):
            for col in range(64):
                handle.write("%08x\n" % bdd_model.point_word(values[row, col], imag[row, col]))
    with open(os.path.join(directory, "peaks.hex"), "w") as handle:
        for row, col, row_up, col_up in peaks:
            handle.write("%08x\n" % (row | (col << 6) | (row_up << 12) | (col_up << 13)))
        handle.write("00000000\n" * (64 - len(peaks)))
    with open(os.path.join(directory, "settings.hex"), "w") as handle:
        handle.write("%08x\n%08x\n00000000\n00000000\n" % (threshold, len(peaks)))


def read_case(directory):
    values = np.zeros((64, 64), dtype=np.int64)
    with open(os.path.join(directory, "map.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    for position, word in enumerate(words):
        real = word & 0xFFFF
        values[position // 64, position % 64] = real - 0x10000 if real >= 0x8000 else real
    with open(os.path.join(directory, "settings.hex")) as handle:
        threshold, count = [int(line, 16) for line in handle if line.strip()][:2]
    peaks = []
    with open(os.path.join(directory, "peaks.hex")) as handle:
        for line in list(handle)[:count]:
            word = int(line, 16)
            peaks.append({"row": word & 63, "col": (word >> 6) & 63,
                          "row_up": bool((word >> 12) & 1), "col_up": bool((word >> 13) & 1)})
    return values, threshold, peaks


# CHECKS

def check_case(directory):
    values, threshold, peaks = read_case(directory)
    failures = []

    expected = set()
    for candidate in bdd_model.nms(values, threshold):
        expected.add((candidate["channel"], candidate["row"], candidate["col"], candidate["value"],
                      int(candidate["row_up"]), int(candidate["col_up"])))
    for name in ("nms_out.txt", "nms_again.txt"):
        received = []
        with open(os.path.join(directory, name)) as handle:
            for line in handle:
                if line.strip():
                    received.append(tuple(int(field) for field in line.split()))
        if len(received) != len(set(received)):
            failures.append("%s: a candidate was sent twice" % name)
        for entry in sorted(expected - set(received))[:5]:
            failures.append("%s: missed %s" % (name, entry))
        for entry in sorted(set(received) - expected)[:5]:
            failures.append("%s: sent %s" % (name, entry))

    grids = {}
    with open(os.path.join(directory, "refine_out.txt")) as handle:
        for line in handle:
            if line.strip():
                peak, channel, index, data = (int(field) for field in line.split())
                grids[(peak, channel, index)] = data
    for number, peak in enumerate(peaks):
        partial = bdd_model.refine(values, peak)["partial"]
        for channel in range(4):
            for index in range(16):
                want = int(partial[channel, index // 4, index % 4])
                got = grids.get((number, channel, index))
                if got != want:
                    failures.append("peak %d (%d, %d, up %d %d) channel %d index %d: %s, expected %d" % (
                        number, peak["row"], peak["col"], peak["row_up"], peak["col_up"],
                        channel, index, got, want))

    print("CHECK %s: %d candidates, %d peaks, %d mismatches" % (
        os.path.basename(directory), len(expected), len(peaks), len(failures)))
    for failure in failures[:12]:
        print("  " + failure)
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Cases and checks for the NMS and refinement harness.")
    parser.add_argument("action", choices=("make", "check"))
    parser.add_argument("directory")
    parser.add_argument("case", nargs="?", choices=CASES)
    arguments = parser.parse_args()

    if arguments.action == "make":
        generator = np.random.default_rng(CASES.index(arguments.case) + 11)
        values, threshold, peaks = make_case(arguments.case, generator)
        write_case(arguments.directory, values, threshold, peaks, generator)
        return 0
    return 0 if check_case(arguments.directory) else 1


if __name__ == "__main__":
    sys.exit(main())
