import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import numpy as np

import bdd_model


def expected_words(channel, pixels):
    quadrants = [np.zeros((64, 64), dtype=np.int64) for _ in range(4)]
    quadrants[channel] = np.asarray(pixels, dtype=np.int64).reshape(64, 64)
    binned = bdd_model.bin_frame(quadrants)
    words = {}
    for tile_row in range(16 * (channel >> 1), 16 * (channel >> 1) + 16):
        for tile_col in range(16 * (channel & 1), 16 * (channel & 1) + 16):
            word = 0
            for i in range(2):
                for j in range(2):
                    word |= int(binned[2 * tile_row + i, 2 * tile_col + j]) << (32 * (2 * i + j))
            key = (bdd_model.tile_bank(tile_row, tile_col), bdd_model.tile_address(tile_row, tile_col))
            words[key] = word
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel", type=int, required=True)
    parser.add_argument("--pixels", required=True)
    parser.add_argument("--words", required=True)
    options = parser.parse_args()

    with open(options.pixels) as handle:
        pixels = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    expected = expected_words(options.channel, pixels)

    seen = {}
    with open(options.words) as handle:
        for line in handle:
            bank, address, data = line.split()
            key = (int(bank), int(address))
            if key in seen:
                print(f"ERROR word at bank {key[0]} address {key[1]} written twice")
                return 1
            seen[key] = int(data, 16)

    errors = 0
    for key, word in expected.items():
        if seen.get(key) != word:
            errors += 1
    errors += len(set(seen) - set(expected))
    print(f"model check: {len(seen)} words written, {len(expected)} expected, {errors} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
