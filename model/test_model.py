import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdd_model as model
import make_cases

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def bit_reversed(re, im):
    order = [model.bitrev6(index) for index in range(model.SIZE)]
    spectrum = np.zeros((model.SIZE, model.SIZE), dtype=complex)
    spectrum[np.ix_(order, order)] = re + 1j * im
    return spectrum


def total_shift(log):
    return sum(entry["shift"] for entry in log)


def random_counts(seed):
    return np.random.default_rng(seed).integers(0, 1021, (model.SIZE, model.SIZE)).astype(np.int64)


# TABLES

@test
def tables():
    check(model.COS_TABLE[0] == 16384 and model.SIN_TABLE[0] == 0, "C(0), S(0)")
    check(model.COS_TABLE[16] == 0 and model.SIN_TABLE[16] == 16384, "C(16), S(16)")
    check(model.KERNEL_TABLE[0] == 16384, "Dq(0)")
    check(all(model.KERNEL_TABLE[q] == 0 for q in range(4, 256, 4)), "Dq at integer offsets")
    check(all(model.KERNEL_TABLE[q] == model.KERNEL_TABLE[(256 - q) % 256] for q in range(256)), "Dq symmetry")


# FFT

@test
def forward_matches_numpy():
    # Errors are counted in output LSBs (2^shift). The block exponent leaves about 13 bits beside the
    # DC term, so a few LSBs of error are expected.
    for seed in range(3):
        counts = random_counts(seed)
        re, im, log = model.forward_fft(counts, np.zeros_like(counts))
        scale = 2.0 ** total_shift(log)
        error = np.abs(bit_reversed(re, im) * scale - np.fft.fft2(counts)) / scale
        check(error.max() <= 16.0, "seed %d max error %.2f LSB" % (seed, error.max()))
        check(np.sqrt(np.mean(error ** 2)) <= 2.0, "seed %d rms error too large" % seed)


@test
def inverse_of_forward():
    for seed in range(3):
        counts = random_counts(seed)
        re, im, forward_log = model.forward_fft(counts, np.zeros_like(counts))
        re, im, inverse_log = model.inverse_fft(re, im, forward_log[-1]["level"])
        scale = 2.0 ** (total_shift(forward_log) + total_shift(inverse_log)) / model.SIZE ** 2
        error = np.abs(re * scale - counts)
        check(np.sqrt(np.mean(error ** 2)) <= 8.0, "seed %d rms error %.2f" % (seed, np.sqrt(np.mean(error ** 2))))
        check(error[1:, 1:].max() <= 24.0, "seed %d max error %.2f" % (seed, error[1:, 1:].max()))

        # Round half up in the block exponent shifts adds a small positive bias to every shifted point,
        # and the transforms gather it in row 0 and column 0, so those get a looser bound.
        check(error.max() <= 320.0, "seed %d error in row 0 or column 0 %.2f" % (seed, error.max()))
        check(np.abs(im * scale).max() <= 320.0, "seed %d imaginary part" % seed)


@test
def channel_levels_cover_pass():
    counts = random_counts(7)
    _, _, log = model.forward_fft(counts, np.zeros_like(counts))
    for entry in log:
        check(max(entry["channel_levels"]) == entry["level"], "levels of %s" % entry["name"])


# HYBRID

@test
def hybrid_identity_at_zero_power():
    rng = np.random.default_rng(11)
    re = rng.integers(-8192, 8192, (model.SIZE, model.SIZE))
    im = rng.integers(-8192, 8192, (model.SIZE, model.SIZE))
    out_re, out_im = model.hybrid_scale(re, im, 0)
    check(np.array_equal(out_re, re) and np.array_equal(out_im, im), "k = 0 must pass P unchanged")


@test
def hybrid_whitens_at_full_power():
    rng = np.random.default_rng(12)
    magnitude = np.exp(rng.uniform(np.log(64.0), np.log(8000.0), 4096))
    phase = rng.uniform(0.0, 2.0 * np.pi, 4096)
    re = np.floor(magnitude * np.cos(phase) + 0.5).astype(np.int64)
    im = np.floor(magnitude * np.sin(phase) + 0.5).astype(np.int64)
    out_re, out_im = model.hybrid_scale(re, im, 64)
    ratio = np.hypot(out_re, out_im) / 4096.0

    # The straight-line log2 and exp2 and the magnitude estimate together leave up to about +18 %.
    check(ratio.min() >= 0.9 and ratio.max() <= 1.2, "magnitude range %.3f to %.3f" % (ratio.min(), ratio.max()))


# THRESHOLD

@test
def mantissa_threshold():
    check(model.mantissa_threshold(100, 3) == 13, "ceil")
    check(model.mantissa_threshold(96, 3) == 12, "exact")
    check(model.mantissa_threshold(0, 5) == 0, "zero")
    check(model.mantissa_threshold(5, 40) == 1 and model.mantissa_threshold(0, 40) == 0, "large exponent")
    check(model.mantissa_threshold(0xFFFFFFFF, 0) == (1 << 17) - 1, "cap")


# NMS

@test
def plateau_gives_one_candidate():
    values = np.zeros((model.SIZE, model.SIZE), dtype=np.int64)
    values[31:33, 30:34] = 500
    values[10:13, 50:52] = 300
    candidates = model.nms(values, 1)
    places = [(candidate["channel"], candidate["row"], candidate["col"]) for candidate in candidates]
    check(places == [(0, 31, 30), (1, 10, 50)], "candidates %s" % places)


@test
def boundary_disk_reported_once():
    disks = [(31.5, 31.5, 60.0), (31.5, 12.0, 60.0), (12.0, 31.5, 60.0), (47.0, 32.0, 60.0)]
    sensor = make_cases.sensor_frame(np.random.default_rng(21), disks, background=4.0, floor=1.0)
    result = model.process_pattern(model.split_quadrants(sensor), make_cases.probe_template(), 1 << 12, 0)
    found = make_cases.matches(result, disks, 1.0)
    check(found == [1, 1, 1, 1], "reports per disk %s" % found)


# SORT AND REFINEMENT

@test
def sort_is_order_free():
    rng = random.Random(5)
    candidates = [{"row": rng.randrange(64), "col": rng.randrange(64), "value": rng.randrange(40)} for _ in range(200)]
    first = model.sort_candidates(candidates)
    rng.shuffle(candidates)
    check(model.sort_candidates(candidates) == first, "order changes the result")
    keys = [(-entry["value"], entry["row"], entry["col"]) for entry in first]
    check(keys == sorted(keys) and len(first) == 16, "order")


@test
def synthetic_disks_found():
    disks = []
    for i, row_fraction in enumerate((0.0, 0.25, 0.5, 0.75)):
        for j, col_fraction in enumerate((0.0, 0.5, 0.25)):
            disks.append((9.0 + 15.0 * i + row_fraction, 10.0 + 20.0 * j + col_fraction, 60.0))
    sensor = make_cases.sensor_frame(np.random.default_rng(31), disks, background=6.0, floor=1.0)
    points = make_cases.probe_template()
    for power in (0, 32):
        probe = model.process_pattern(model.split_quadrants(sensor), points, 0, power)
        threshold = make_cases.threshold_keeping([probe], len(disks))
        result = model.process_pattern(model.split_quadrants(sensor), points, threshold, power)
        found = make_cases.matches(result, disks, 0.5)
        check(found == [1] * len(disks), "k = %d reports per disk %s" % (power, found))


@test
def zero_offset_needs_no_multiply():
    rng = np.random.default_rng(41)
    values = rng.integers(-3000, 3000, (model.SIZE, model.SIZE))
    peak = {"row": 20, "col": 40, "row_up": True, "col_up": False, "value": int(values[20, 40])}
    grid = model.refine(values, peak)["grid"]
    zero_u = 1
    zero_v = 2
    check(grid[zero_u, zero_v] == 16384 * values[20, 40], "Z at the integer peak")


# RECORDS AND LAYOUT

@test
def record_round_trip():
    rng = random.Random(6)
    for _ in range(500):
        fields = {
            "frame": rng.randrange(1 << 16),
            "rank": rng.randrange(16),
            "last": rng.random() < 0.5,
            "empty": False,
            "exponent": rng.randrange(64),
            "more": rng.random() < 0.5,
            "reserved": 0,
            "row_q": rng.randrange(256),
            "col_q": rng.randrange(256),
            "value": rng.randrange(-32768, 32768),
        }
        record = model.pack_record(fields["frame"], fields["rank"], fields["last"], fields["empty"],
                                   fields["exponent"], fields["row_q"], fields["col_q"], fields["value"],
                                   more=fields["more"])
        check(model.unpack_record(record) == fields, "record %016x" % record)
    check(model.pattern_records(0x1234, 7, [], []) == [0x1234000000000000 | (1 << 43) | (1 << 42)], "empty record")
    check(model.pattern_records(0x1234, 7, [], [], more=True) == [0x1234000000000000 | (1 << 43) | (1 << 42)],
          "more on an empty record")
    peaks = [{"value": 100 - rank} for rank in range(16)]
    refined = [{"row_q": 0, "col_q": 0}] * 16
    flags = [model.unpack_record(record)["more"] for record in model.pattern_records(1, 0, peaks, refined, more=True)]
    check(flags == [False] * 15 + [True], "more outside the last record")


@test
def template_layout():
    spectrum_re = np.arange(4096).reshape(64, 64)
    spectrum_im = -spectrum_re
    points = model.template_points(spectrum_re, spectrum_im)
    check(points[0] == (0, 0) and points[1] == (32, -32) and points[2] == (2048, -2048), "TADDR order")
    re, im = model.template_grid(points)
    for row in range(0, 64, 7):
        for col in range(0, 64, 5):
            frequency = (model.bitrev6(row), model.bitrev6(col))
            check(re[row, col] == spectrum_re[frequency] and im[row, col] == spectrum_im[frequency], "grid")


@test
def lockstep_banks_differ():
    for k in range(8):
        for index in range(32):
            rows = {model.tile_bank(4 * k + channel, index) for channel in range(4)}
            cols = {model.tile_bank(index, 4 * k + channel) for channel in range(4)}
            check(len(rows) == 4 and len(cols) == 4, "bank clash at k %d index %d" % (k, index))
    check(model.point_location(63, 63) == ((31 + 31) % 4, 8 * 31 + 7, 3), "point location")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
