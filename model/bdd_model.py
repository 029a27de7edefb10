import math
import os

import numpy as np

SIZE = 64
MAX_PEAKS = 16


# ROM TABLES

def twiddle_table():
    cos_table = []
    sin_table = []
    for k in range(32):
        angle = 2.0 * math.pi * k / 64.0
        cos_table.append(math.floor(16384.0 * math.cos(angle) + 0.5))
        sin_table.append(math.floor(16384.0 * math.sin(angle) + 0.5))
    return cos_table, sin_table


def kernel_value(t):
    if t % 64 == 0:
        return 1.0
    return math.sin(math.pi * t) / (64.0 * math.tan(math.pi * t / 64.0))


def kernel_table():
    table = []
    for q in range(256):
        if q % 4 == 0:
            # Integer offsets are set exactly, since sin(pi t) is only close to zero in double precision.
            table.append(16384 if q == 0 else 0)
        else:
            table.append(math.floor(16384.0 * kernel_value(q / 4.0) + 0.5))
    return table


COS_TABLE, SIN_TABLE = (np.array(table, dtype=np.int64) for table in twiddle_table())
KERNEL_TABLE = np.array(kernel_table(), dtype=np.int64)


# ARITHMETIC PRIMITIVES

def sat16(value):
    return np.clip(value, -32768, 32767)


def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.left_shift(np.int64(1), np.maximum(shift - 1, 0))
    return np.where(shift == 0, value, (value + half) >> shift)


def cmul(x_re, x_im, w_re, w_im, shift):
    real = x_re * w_re - x_im * w_im
    imag = x_re * w_im + x_im * w_re
    return sat16(rnd(real, shift)), sat16(rnd(imag, shift))


def neg16(value):
    return sat16(-value)


def bitrev6(value):
    result = 0
    for bit in range(6):
        if value & (1 << bit):
            result |= 1 << (5 - bit)
    return result


# BLOCK EXPONENT

def block_level(re, im):
    def beyond(limit):
        return bool(np.any(re >= limit) or np.any(re < -limit) or np.any(im >= limit) or np.any(im < -limit))

    if beyond(16384):
        return 2
    if beyond(8192):
        return 1
    return 0


# FFT PASSES

def butterfly_pairs(distance):
    index = np.arange(SIZE)
    top = index[(index % (2 * distance)) < distance]
    return top, top + distance


def forward_stage(re, im, stage):
    distance = 32 >> stage
    top, bottom = butterfly_pairs(distance)
    k = (top % distance) << stage
    a_re, a_im = re[:, top], im[:, top]
    b_re, b_im = re[:, bottom], im[:, bottom]

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, top] = sat16(a_re + b_re)
    out_im[:, top] = sat16(a_im + b_im)
    diff_re = sat16(a_re - b_re)
    diff_im = sat16(a_im - b_im)
    out_re[:, bottom], out_im[:, bottom] = cmul(diff_re, diff_im, COS_TABLE[k], -SIN_TABLE[k], 14)
    return out_re, out_im


def inverse_stage(re, im, stage):
    distance = 1 << stage
    top, bottom = butterfly_pairs(distance)
    k = (top % distance) << (5 - stage)
    a_re, a_im = re[:, top], im[:, top]

    # The inverse rotation is conj(C - jS) = C + jS.
    t_re, t_im = cmul(re[:, bottom], im[:, bottom], COS_TABLE[k], SIN_TABLE[k], 14)

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, top] = sat16(a_re + t_re)
    out_im[:, top] = sat16(a_im + t_im)
    out_re[:, bottom] = sat16(a_re - t_re)
    out_im[:, bottom] = sat16(a_im - t_im)
    return out_re, out_im


# HYBRID CORRELATION

def hybrid_multiply(re, im, template_re, template_im):
    return cmul(re, im, template_re, neg16(template_im), 14)


def floor_log2(value):
    result = np.zeros_like(value)
    for bit in range(1, 24):
        result += (value >> bit) > 0
    return result


def hybrid_gain(re, im, power):
    a = np.abs(re)
    b = np.abs(im)
    large = np.maximum(a, b)
    small = np.minimum(a, b)
    magnitude = large + (small >> 2) + (small >> 3)

    safe = np.maximum(magnitude, 1)
    n = floor_log2(safe)
    fraction = ((safe << 6) >> n) - 64
    log_value = 64 * n + fraction

    x = power * (768 - log_value)
    e = (x + 32) >> 6
    e_int = e >> 6
    e_frac = e - 64 * e_int
    gain = 16384 + 256 * e_frac
    return magnitude, gain, e_int


def hybrid_scale(re, im, power):
    # A zero magnitude only comes from P = 0, which the multiply keeps at 0 whatever the gain.
    _, gain, e_int = hybrid_gain(re, im, power)
    return cmul(re, im, gain, np.zeros_like(gain), 14 - e_int)


# PASS SEQUENCE

def pass_list():
    passes = []
    for stage in range(6):
        passes.append(("fwd_row%d" % stage, "forward", "row", stage))
    for stage in range(6):
        passes.append(("fwd_col%d" % stage, "forward", "column", stage))
    passes.append(("hyb_mul", "hyb_mul", None, None))
    passes.append(("hyb_scale", "hyb_scale", None, None))
    for stage in range(6):
        passes.append(("inv_row%d" % stage, "inverse", "row", stage))
    for stage in range(6):
        passes.append(("inv_col%d" % stage, "inverse", "column", stage))
    return passes


def run_pass(kind, axis, stage, re, im, shift, template=None, power=0):
    re = rnd(re, shift)
    im = rnd(im, shift)
    if kind == "hyb_mul":
        return hybrid_multiply(re, im, template[0], template[1])
    if kind == "hyb_scale":
        return hybrid_scale(re, im, power)
    stage_function = forward_stage if kind == "forward" else inverse_stage
    if axis == "row":
        return stage_function(re, im, stage)
    out_re, out_im = stage_function(re.T, im.T, stage)
    return out_re.T.copy(), out_im.T.copy()


def channel_levels(re, im, kind, axis):
    index = np.arange(SIZE)
    owner = (index // 2) % 4
    levels = []
    for channel in range(4):
        if kind in ("forward", "inverse") and axis == "column":
            share = (slice(None), owner == channel)
        else:
            share = (owner == channel, slice(None))
        levels.append(block_level(re[share], im[share]))
    return levels


def run_passes(re, im, template, power, selected=None, shift=0, dump_dir=None):
    log = []
    for index, (name, kind, axis, stage) in enumerate(pass_list()):
        if selected is not None and kind not in selected:
            continue
        re, im = run_pass(kind, axis, stage, re, im, shift, template, power)
        level = block_level(re, im)
        log.append({
            "index": index,
            "name": name,
            "kind": kind,
            "shift": shift,
            "level": level,
            "channel_levels": channel_levels(re, im, kind, axis),
        })
        if dump_dir is not None:
            write_complex_dump(os.path.join(dump_dir, "pass%02d_%s.hex" % (index, name)), re, im)
        shift = level
    return re, im, log


def forward_fft(re, im):
    return run_passes(re, im, None, 0, selected=("forward",))


def inverse_fft(re, im, shift=0):
    return run_passes(re, im, None, 0, selected=("inverse",), shift=shift)


def map_exponent(log):
    return sum(entry["shift"] for entry in log if entry["kind"] == "inverse")


def mantissa_threshold(threshold, exponent):
    if exponent >= 32:
        value = 1 if threshold > 0 else 0
    else:
        value = -((-threshold) >> exponent)
    return min(value, (1 << 17) - 1)


# NON-MAXIMUM SUPPRESSION

def neighbor(values, row_offset, col_offset):
    return np.roll(values, (-row_offset, -col_offset), axis=(0, 1))


def candidate_mask(values, threshold):
    mask = values >= threshold
    for offset in ((-1, -1), (-1, 0), (-1, 1), (0, -1)):
        mask &= values > neighbor(values, *offset)
    for offset in ((0, 1), (1, -1), (1, 0), (1, 1)):
        mask &= values >= neighbor(values, *offset)
    return mask


def quarter_rows(channel):
    return range(32 * (channel >> 1), 32 * (channel >> 1) + 32)


def quarter_cols(channel):
    return range(32 * (channel & 1), 32 * (channel & 1) + 32)


def nms(values, threshold):
    mask = candidate_mask(values, threshold)
    row_up = neighbor(values, 1, 0) > neighbor(values, -1, 0)
    col_up = neighbor(values, 0, 1) > neighbor(values, 0, -1)

    candidates = []
    for channel in range(4):
        for row in quarter_rows(channel):
            for col in quarter_cols(channel):
                if mask[row, col]:
                    candidates.append({
                        "channel": channel,
                        "row": row,
                        "col": col,
                        "value": int(values[row, col]),
                        "row_up": bool(row_up[row, col]),
                        "col_up": bool(col_up[row, col]),
                    })
    return candidates


# SORTER

def sort_key(candidate):
    return (-candidate["value"], candidate["row"], candidate["col"])


def sort_candidates(candidates):
    return sorted(candidates, key=sort_key)[:MAX_PEAKS]


# REFINEMENT

def grid_offsets(up):
    return (-1, 0, 1, 2) if up else (-2, -1, 0, 1)


def refine(values, peak):
    row0 = peak["row"]
    col0 = peak["col"]
    row_offsets = grid_offsets(peak["row_up"])
    col_offsets = grid_offsets(peak["col_up"])
    index = np.arange(SIZE)

    # W AND W' FOR EVERY ROW
    w_short = np.zeros((SIZE, 4), dtype=np.int64)
    for v, offset in enumerate(col_offsets):
        kernel = KERNEL_TABLE[(4 * (col0 - index) + offset) % 256]
        w_full = values @ kernel
        w_short[:, v] = sat16(rnd(w_full, 14))

    # PARTIAL GRIDS PER ROW BAND
    partial = np.zeros((4, 4, 4), dtype=np.int64)
    for channel in range(4):
        rows = index[16 * channel:16 * channel + 16]
        for u, offset in enumerate(row_offsets):
            kernel = KERNEL_TABLE[(4 * (row0 - rows) + offset) % 256]
            partial[channel, u, :] = kernel @ w_short[rows, :]

    # FIRST LARGEST, U MAJOR
    total = partial.sum(axis=0)
    best = int(np.argmax(total.reshape(16)))
    u, v = divmod(best, 4)
    return {
        "row_q": (4 * row0 + row_offsets[u]) % 256,
        "col_q": (4 * col0 + col_offsets[v]) % 256,
        "grid": total,
        "partial": partial,
        "index": best,
    }


# PEAK RECORDS

def pack_record(frame, rank, last, empty, exponent, row_q, col_q, value, more=False):
    record = (frame & 0xFFFF) << 48
    record |= (rank & 0xF) << 44
    record |= (1 if last else 0) << 43
    record |= (1 if empty else 0) << 42
    record |= (exponent & 0x3F) << 36
    record |= (1 if more else 0) << 35
    record |= (row_q & 0xFF) << 24
    record |= (col_q & 0xFF) << 16
    record |= value & 0xFFFF
    return record


def unpack_record(record):
    value = record & 0xFFFF
    if value >= 0x8000:
        value -= 0x10000
    return {
        "frame": (record >> 48) & 0xFFFF,
        "rank": (record >> 44) & 0xF,
        "last": bool((record >> 43) & 1),
        "empty": bool((record >> 42) & 1),
        "exponent": (record >> 36) & 0x3F,
        "more": bool((record >> 35) & 1),
        "reserved": (record >> 32) & 0x7,
        "row_q": (record >> 24) & 0xFF,
        "col_q": (record >> 16) & 0xFF,
        "value": value,
    }


def pattern_records(frame, exponent, kept, refined, more=False):
    if not kept:
        return [pack_record(frame, 0, True, True, 0, 0, 0, 0)]
    records = []
    for rank, (peak, result) in enumerate(zip(kept, refined)):
        last = rank == len(kept) - 1
        records.append(pack_record(frame, rank, last, False, exponent, result["row_q"], result["col_q"], peak["value"],
                                   more=last and more))
    return records


# BINNING

def bin_frame(quadrants):
    binned = np.zeros((SIZE, SIZE), dtype=np.int64)
    for link, pixels in enumerate(quadrants):
        pixels = np.asarray(pixels, dtype=np.int64).reshape(64, 64)
        sums = pixels[0::2, 0::2] + pixels[0::2, 1::2] + pixels[1::2, 0::2] + pixels[1::2, 1::2]
        row = 32 * (link >> 1)
        col = 32 * (link & 1)
        binned[row:row + 32, col:col + 32] = sums
    return binned


def split_quadrants(sensor):
    sensor = np.asarray(sensor, dtype=np.int64)
    return [sensor[64 * (link >> 1):64 * (link >> 1) + 64, 64 * (link & 1):64 * (link & 1) + 64] for link in range(4)]


# MEMORY LAYOUT

def tile_bank(tile_row, tile_col):
    return (tile_row + tile_col) % 4


def tile_address(tile_row, tile_col):
    return 8 * tile_row + tile_col // 4


def point_location(row, col):
    tile_row, i = divmod(row, 2)
    tile_col, j = divmod(col, 2)
    return tile_bank(tile_row, tile_col), tile_address(tile_row, tile_col), 2 * i + j


def point_word(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def tile_word(re, im, tile_row, tile_col):
    word = 0
    for i in range(2):
        for j in range(2):
            row = 2 * tile_row + i
            col = 2 * tile_col + j
            word |= point_word(re[row, col], im[row, col]) << (32 * (2 * i + j))
    return word


def taddr_position(taddr):
    tile, point = divmod(taddr, 4)
    tile_row, tile_col = divmod(tile, 32)
    i, j = divmod(point, 2)
    return 2 * tile_row + i, 2 * tile_col + j


def template_points(spectrum_re, spectrum_im):
    points = []
    for taddr in range(4096):
        row, col = taddr_position(taddr)
        frequency_row = bitrev6(row)
        frequency_col = bitrev6(col)
        points.append((int(spectrum_re[frequency_row, frequency_col]), int(spectrum_im[frequency_row, frequency_col])))
    return points


def template_grid(points):
    re = np.zeros((SIZE, SIZE), dtype=np.int64)
    im = np.zeros((SIZE, SIZE), dtype=np.int64)
    for taddr, (point_re, point_im) in enumerate(points):
        row, col = taddr_position(taddr)
        re[row, col] = point_re
        im[row, col] = point_im
    return re, im


# DEBUG DUMPS

def write_complex_dump(path, re, im):
    with open(path, "w") as handle:
        for row in range(SIZE):
            for col in range(SIZE):
                handle.write("%08x\n" % point_word(re[row, col], im[row, col]))


def write_summary(path, result):
    lines = []
    lines.append("THRESHOLD %d POWER %d" % (result["threshold"], result["power"]))
    for entry in result["passes"]:
        lines.append("pass %-10s shift %d level %d channels %s" % (
            entry["name"], entry["shift"], entry["level"], " ".join(str(level) for level in entry["channel_levels"])))
    lines.append("exponent %d mantissa_threshold %d" % (result["exponent"], result["mantissa_threshold"]))
    lines.append("candidates %d" % len(result["candidates"]))
    for candidate in result["candidates"]:
        lines.append("cand ch %d row %2d col %2d value %6d row_up %d col_up %d" % (
            candidate["channel"], candidate["row"], candidate["col"], candidate["value"],
            candidate["row_up"], candidate["col_up"]))
    for rank, (peak, refined) in enumerate(zip(result["kept"], result["refined"])):
        lines.append("peak %2d row %2d col %2d value %6d grid index %2d row_q %3d col_q %3d" % (
            rank, peak["row"], peak["col"], peak["value"], refined["index"], refined["row_q"], refined["col_q"]))
        for channel in range(4):
            lines.append("  partial ch %d %s" % (channel, " ".join("%d" % value for value in refined["partial"][channel].reshape(16))))
    for record in result["records"]:
        lines.append("record %016x" % record)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PATTERN

def process_pattern(quadrants, points, threshold, power, frame=0, dump_dir=None):
    if dump_dir is not None:
        os.makedirs(dump_dir, exist_ok=True)

    binned = bin_frame(quadrants)
    re = binned
    im = np.zeros_like(binned)
    if dump_dir is not None:
        write_complex_dump(os.path.join(dump_dir, "binned.hex"), re, im)
    template = template_grid(points)
    re, im, passes = run_passes(re, im, template, power, dump_dir=dump_dir)

    exponent = map_exponent(passes)
    mantissa = mantissa_threshold(threshold, exponent)
    values = re
    candidates = nms(values, mantissa)
    kept = sort_candidates(candidates)
    refined = [refine(values, peak) for peak in kept]
    records = pattern_records(frame, exponent, kept, refined, more=len(candidates) > MAX_PEAKS)

    result = {
        "threshold": threshold,
        "power": power,
        "binned": binned,
        "map": values,
        "passes": passes,
        "exponent": exponent,
        "mantissa_threshold": mantissa,
        "candidates": candidates,
        "kept": kept,
        "refined": refined,
        "records": records,
    }
    if dump_dir is not None:
        write_summary(os.path.join(dump_dir, "summary.txt"), result)
    return result


def run_pattern(quadrants, template_points, threshold, k, dump_dir=None, frame=0):
    return process_pattern(quadrants, template_points, threshold, k, frame, dump_dir)["records"]
