import argparse
import pathlib
import re
import sys

import numpy as np

# COLOURS
GREEN = 0
RED = 1
BLUE = 2
COLOUR_NAMES = ("G", "R", "B")
CLUSTER_COLOUR = np.array([[GREEN, RED], [BLUE, GREEN]])

WEIGHT_WORDS = 64
MAP_WORDS = 128
MAX_PIXEL = 1023

# STRIPS BY DIRECTION
STRIP = np.zeros((4, 7, 7), dtype=bool)
for _y in range(7):
    for _x in range(7):
        STRIP[0, _y, _x] = 2 <= _y <= 4
        STRIP[1, _y, _x] = 2 <= _x <= 4
        STRIP[2, _y, _x] = abs(_y + _x - 6) <= 1
        STRIP[3, _y, _x] = abs(_y - _x) <= 1

RECIPROCAL = np.array([0] + [(32768 + n) // (2 * n) for n in range(1, 50)], dtype=np.int64)
SCORE_WEIGHT = (3, 3, 5, 5)


def quad_colour(row, col):
    return CLUSTER_COLOUR[(row % 4) // 2, (col % 4) // 2]


def bayer_colour(row, col):
    return CLUSTER_COLOUR[row % 2, col % 2]


def clip(value):
    return np.clip(value, 0, MAX_PIXEL)


def border(position, size):
    position = np.asarray(position)
    return np.where(position < 0, position + 4, np.where(position > size - 1, position - 4, position))


def mean(total, count):
    return (total * RECIPROCAL[count] + 8192) >> 14


# GRADIENT PAIRS
# Each pair is (ya, xa, yb, xb, row, col): the term counts only where the
# virtual row of window row `row` and the virtual column of window column
# `col` are even (None: no condition).
def gradient_pairs():
    pairs = ([], [], [], [])
    for y in range(1, 6):
        for x in range(6):
            pairs[0].append((y, x, y, x + 1, None, x))
            pairs[1].append((x, y, x + 1, y, x, None))
        for x in range(3):
            pairs[0].append((y, x, y, x + 4, None, None))
            pairs[1].append((x, y, x + 4, y, None, None))
    for y in range(6):
        for x in range(6):
            pairs[2].append((y + 1, x, y, x + 1, y, x))
            pairs[3].append((y, x, y + 1, x + 1, y, x))
    for y in range(3):
        for x in range(3):
            pairs[2].append((y + 4, x, y, x + 4, None, None))
            pairs[3].append((y, x, y + 4, x + 4, None, None))
    return pairs


GRADIENT_PAIRS = gradient_pairs()


# MEMORY CONTENTS
def weight_words(weights):
    words = list(weights)
    if len(words) != WEIGHT_WORDS:
        raise ValueError("weight memory needs 64 words")
    if isinstance(words[0], (list, tuple, np.ndarray)):
        words = [sum(int(lane) << (32 * l) for l, lane in enumerate(word)) for word in words]
    return [int(word) & ((1 << 512) - 1) for word in words]


def signed(value, bits):
    return value - (1 << bits) if (value >> (bits - 1)) & 1 else value


def weight_fields(word, channels=3):
    return {
        "w1": [[signed((word >> (96 * k + 8 * i)) & 0xFF, 8) for i in range(9)] for k in range(channels)],
        "b1": [signed((word >> (96 * k + 72)) & 0xFFFF, 16) for k in range(channels)],
        "w2": [signed((word >> (96 * k + 88)) & 0xFF, 8) for k in range(channels)],
        "b2": signed((word >> (96 * channels)) & 0xFFFF, 16),
        "s1": (word >> (96 * channels + 16)) & 0xF,
        "s2": (word >> (96 * channels + 20)) & 0xF,
    }


def weight_arrays(weights, channels=3):
    fields = [weight_fields(word, channels) for word in weight_words(weights)]
    return {name: np.array([f[name] for f in fields], dtype=np.int64) for name in fields[0]}


def flag_table(map_words):
    words = [int(word) for word in map_words]
    if len(words) != MAP_WORDS:
        raise ValueError("map memory needs 128 words")
    return np.array([[(word >> bit) & 1 for bit in range(64)] for word in words], dtype=bool)


def flag_bit(map_words, page, row, col):
    return bool((int(map_words[64 * page + row % 64]) >> (col % 64)) & 1)


# ONE FRAME
def frame_detail(frame, width, height, gain, page, pd_enable, cnn_enable, weights, map_words, channels=3):
    frame = np.asarray(frame, dtype=np.int64)
    if frame.shape != (height, width):
        raise ValueError(f"frame is {frame.shape}, configuration says {(height, width)}")
    if not 3 <= channels <= 5:
        raise ValueError("channels must be 3 to 5")

    # Window and borders
    offsets = np.arange(7) - 3
    virtual_row = np.arange(height)[:, None] + offsets[None, :]
    virtual_col = np.arange(width)[:, None] + offsets[None, :]
    source_row = border(virtual_row, height)
    source_col = border(virtual_col, width)
    row_index = source_row[:, None, :, None]
    col_index = source_col[None, :, None, :]
    taps = frame[row_index, col_index]
    colour = CLUSTER_COLOUR[((virtual_row % 4) // 2)[:, None, :, None], ((virtual_col % 4) // 2)[None, :, None, :]]
    row_even = virtual_row % 2 == 0
    col_even = virtual_col % 2 == 0

    # Flags
    if pd_enable:
        page_flags = flag_table(map_words)[64 * page:64 * page + 64]
        flags = page_flags[row_index % 64, col_index % 64]
    else:
        flags = np.zeros(taps.shape, dtype=bool)

    # Flagged-tap replacement
    rows, cols = np.meshgrid(np.arange(height), np.arange(width), indexing="ij")
    replaced = taps.copy()
    candidate = np.full(taps.shape, -1, dtype=np.int8)
    for y in range(7):
        mate_y = np.where(row_even[:, y], y + 1, y - 1)[:, None]
        for x in range(7):
            flagged = flags[:, :, y, x]
            if not flagged.any():
                continue
            mate_x = np.where(col_even[:, x], x + 1, x - 1)[None, :]
            choices = [(y, mate_x), (mate_y, x), (mate_y, mate_x)]
            if x == 3:
                choices.append((y, np.where(col_even[:, 3], 0, 6)[None, :]))
            else:
                choices.append((y, x + 4 if x < 3 else x - 4))
            if y == 3:
                choices.append((np.where(row_even[:, 3], 0, 6)[:, None], x))
            else:
                choices.append((y + 4 if y < 3 else y - 4, x))
            value = np.zeros((height, width), dtype=np.int64)
            used = np.zeros((height, width), dtype=np.int8)
            open_ = flagged.copy()
            for number, choice in enumerate(choices, 1):
                if choice is None:
                    continue
                tap_y = np.broadcast_to(choice[0], (height, width))
                tap_x = np.broadcast_to(choice[1], (height, width))
                inside = (tap_y >= 0) & (tap_y <= 6) & (tap_x >= 0) & (tap_x <= 6)
                tap_y = np.clip(tap_y, 0, 6)
                tap_x = np.clip(tap_x, 0, 6)
                take = open_ & inside & ~flags[rows, cols, tap_y, tap_x]
                value[take] = taps[rows, cols, tap_y, tap_x][take]
                used[take] = number
                open_ &= ~take
            replaced[:, :, y, x] = np.where(flagged, value, taps[:, :, y, x])
            candidate[:, :, y, x] = np.where(flagged, used, -1)

    # Gradients and direction
    gradients = np.zeros((4, height, width), dtype=np.int64)
    for d in range(4):
        for ya, xa, yb, xb, row, col in GRADIENT_PAIRS[d]:
            term = np.abs(replaced[:, :, ya, xa] - replaced[:, :, yb, xb])
            counts = ~(flags[:, :, ya, xa] | flags[:, :, yb, xb])
            if row is not None:
                counts &= row_even[:, row][:, None]
            if col is not None:
                counts &= col_even[:, col][None, :]
            gradients[d] += np.where(counts, term, 0)
    scores = gradients * np.array(SCORE_WEIGHT)[:, None, None]
    direction = np.argmin(scores, axis=0)

    # Directional estimates
    output_colour = bayer_colour(rows, cols)
    native_colour = quad_colour(rows, cols)
    is_output = colour == output_colour[:, :, None, None]
    is_native = colour == native_colour[:, :, None, None]
    centre = replaced[:, :, 3, 3]
    interpolate = output_colour != native_colour
    raw_estimates = np.zeros((4, height, width), dtype=np.int64)
    counts_output = np.zeros((4, height, width), dtype=np.int64)
    counts_native = np.zeros((4, height, width), dtype=np.int64)
    for d in range(4):
        in_output = is_output & STRIP[d]
        in_native = is_native & STRIP[d]
        counts_output[d] = in_output.sum(axis=(2, 3))
        counts_native[d] = in_native.sum(axis=(2, 3))
        mean_output = mean((replaced * in_output).sum(axis=(2, 3)), counts_output[d])
        mean_native = mean((replaced * in_native).sum(axis=(2, 3)), counts_native[d])
        raw_estimates[d] = np.where(interpolate, centre + mean_output - mean_native, centre)
    estimates = clip(raw_estimates)

    # Classifier
    doubled = np.take_along_axis(estimates, direction[None], axis=0)
    median = np.sort(np.concatenate([estimates, doubled]), axis=0)[2]

    # CNN residual
    fields = weight_arrays(weights, channels)
    word = 16 * gain + 4 * (rows % 4) + (cols % 4)
    centre_taps = replaced[:, :, 2:5, 2:5].reshape(height, width, 9)
    first = (fields["w1"][word] * centre_taps[:, :, None, :]).sum(axis=3) + fields["b1"][word]
    quantized = np.minimum(np.maximum(first, 0) >> fields["s1"][word][:, :, None], 255)
    second = (fields["w2"][word] * quantized).sum(axis=2) + fields["b2"][word]
    residual = second >> fields["s2"][word]
    if not cnn_enable:
        residual = np.zeros_like(residual)

    raw_output = median + residual
    return {
        "taps": taps,
        "flags": flags,
        "replaced": replaced,
        "candidate": candidate,
        "gradients": gradients,
        "scores": scores,
        "direction": direction,
        "counts_output": counts_output,
        "counts_native": counts_native,
        "raw_estimates": raw_estimates,
        "estimates": estimates,
        "median": median,
        "word": word,
        "first": first,
        "quantized": quantized,
        "second": second,
        "residual": residual,
        "raw_output": raw_output,
        "output": clip(raw_output),
    }


def process_frame(frame, width, height, gain, page, pd_enable, cnn_enable, weights, map_words, channels=3):
    return frame_detail(frame, width, height, gain, page, pd_enable, cnn_enable, weights, map_words, channels)["output"]


# ONE PIXEL
# A plain transcription of the function for one output pixel, kept apart from
# the array version so that the two can be compared.
def pixel_detail(frame, r, c, gain, page, pd_enable, cnn_enable, weights, map_words, channels=3):
    frame = np.asarray(frame)
    height, width = frame.shape

    # Window, colours and flags
    taps = [[0] * 7 for _ in range(7)]
    flags = [[False] * 7 for _ in range(7)]
    colour = [[0] * 7 for _ in range(7)]
    for y in range(7):
        for x in range(7):
            vr = r + y - 3
            vc = c + x - 3
            sr = vr + 4 if vr < 0 else vr - 4 if vr > height - 1 else vr
            sc = vc + 4 if vc < 0 else vc - 4 if vc > width - 1 else vc
            taps[y][x] = int(frame[sr][sc])
            flags[y][x] = bool(pd_enable) and flag_bit(map_words, page, sr, sc)
            colour[y][x] = int(quad_colour(vr, vc))

    # Flagged-tap replacement
    replaced = [row[:] for row in taps]
    candidate = [[-1] * 7 for _ in range(7)]
    for y in range(7):
        for x in range(7):
            if not flags[y][x]:
                continue
            mate_x = x + 1 if (c + x - 3) % 2 == 0 else x - 1
            mate_y = y + 1 if (r + y - 3) % 2 == 0 else y - 1
            choices = [(y, mate_x), (mate_y, x), (mate_y, mate_x), None, None]
            if x < 3:
                choices[3] = (y, x + 4)
            elif x > 3:
                choices[3] = (y, x - 4)
            else:
                choices[3] = (y, 0 if c % 2 == 0 else 6)
            if y < 3:
                choices[4] = (y + 4, x)
            elif y > 3:
                choices[4] = (y - 4, x)
            else:
                choices[4] = (0 if r % 2 == 0 else 6, x)
            replaced[y][x] = 0
            candidate[y][x] = 0
            for number, choice in enumerate(choices, 1):
                if choice is None:
                    continue
                ty, tx = choice
                if 0 <= ty <= 6 and 0 <= tx <= 6 and not flags[ty][tx]:
                    replaced[y][x] = taps[ty][tx]
                    candidate[y][x] = number
                    break

    # Gradients
    def even_row(y):
        return (r + y - 3) % 2 == 0

    def even_col(x):
        return (c + x - 3) % 2 == 0

    def term(ya, xa, yb, xb):
        if flags[ya][xa] or flags[yb][xb]:
            return 0
        return abs(replaced[ya][xa] - replaced[yb][xb])

    gh = gv = g45 = g135 = 0
    for y in range(1, 6):
        for x in range(6):
            if even_col(x):
                gh += term(y, x, y, x + 1)
            if even_row(x):
                gv += term(x, y, x + 1, y)
        for x in range(3):
            gh += term(y, x, y, x + 4)
            gv += term(x, y, x + 4, y)
    for y in range(6):
        for x in range(6):
            if even_row(y) and even_col(x):
                g45 += term(y + 1, x, y, x + 1)
                g135 += term(y, x, y + 1, x + 1)
    for y in range(3):
        for x in range(3):
            g45 += term(y + 4, x, y, x + 4)
            g135 += term(y, x, y + 4, x + 4)
    scores = [3 * gh, 3 * gv, 5 * g45, 5 * g135]
    direction = scores.index(min(scores))

    # Estimates
    output_colour = int(bayer_colour(r, c))
    native_colour = int(quad_colour(r, c))
    centre = replaced[3][3]
    estimates = []
    for d in range(4):
        sums = {output_colour: 0, native_colour: 0}
        counts = {output_colour: 0, native_colour: 0}
        for y in range(7):
            for x in range(7):
                if STRIP[d, y, x] and colour[y][x] in sums:
                    sums[colour[y][x]] += replaced[y][x]
                    counts[colour[y][x]] += 1
        if output_colour == native_colour:
            estimates.append(centre)
        else:
            mean_output = (sums[output_colour] * int(RECIPROCAL[counts[output_colour]]) + 8192) >> 14
            mean_native = (sums[native_colour] * int(RECIPROCAL[counts[native_colour]]) + 8192) >> 14
            estimates.append(min(max(centre + mean_output - mean_native, 0), MAX_PIXEL))
    median = sorted(estimates + [estimates[direction]])[2]

    # CNN
    word = 16 * gain + 4 * (r % 4) + (c % 4)
    fields = weight_fields(weight_words(weights)[word], channels)
    centre_taps = [replaced[2 + i // 3][2 + i % 3] for i in range(9)]
    quantized = []
    for k in range(channels):
        first = sum(fields["w1"][k][i] * centre_taps[i] for i in range(9)) + fields["b1"][k]
        quantized.append(min(max(first, 0) >> fields["s1"], 255))
    second = sum(fields["w2"][k] * quantized[k] for k in range(channels)) + fields["b2"]
    residual = second >> fields["s2"] if cnn_enable else 0

    return {
        "taps": taps,
        "flags": flags,
        "replaced": replaced,
        "candidate": candidate,
        "gradients": [gh, gv, g45, g135],
        "scores": scores,
        "direction": direction,
        "output_colour": COLOUR_NAMES[output_colour],
        "native_colour": COLOUR_NAMES[native_colour],
        "estimates": estimates,
        "median": median,
        "word": word,
        "quantized": quantized,
        "second": second,
        "residual": residual,
        "output": min(max(median + residual, 0), MAX_PIXEL),
    }


# CASE FILES
def read_hex(path):
    header = ""
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("//"):
            header = header or text
            continue
        text = text.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return header, values


def read_case(folder, channels=None):
    folder = pathlib.Path(folder)
    header, words = read_hex(folder / "frames.hex")
    if channels is None:
        found = re.search(r"channels (\d)", header)
        channels = int(found.group(1)) if found else 3
    frames = [tuple(words[1 + 6 * f:7 + 6 * f]) for f in range(words[0])]
    lanes = read_hex(folder / "weights.hex")[1]
    map_lanes = read_hex(folder / "map.hex")[1]
    weights = [lanes[16 * w:16 * w + 16] for w in range(WEIGHT_WORDS)]
    map_words = [map_lanes[2 * m] | (map_lanes[2 * m + 1] << 32) for m in range(MAP_WORDS)]
    pixels = read_hex(folder / "input.hex")[1]
    expected = read_hex(folder / "expect.hex")[1]
    return frames, weights, map_words, pixels, expected, channels


def check_case(folder, channels=None, report=print):
    frames, weights, map_words, pixels, expected, channels = read_case(folder, channels)
    computed = []
    start = 0
    for width, height, gain, page, pd_enable, cnn_enable in frames:
        frame = np.array(pixels[start:start + width * height], dtype=np.int64).reshape(height, width)
        output = process_frame(frame, width, height, gain, page, pd_enable, cnn_enable, weights, map_words, channels)
        computed.extend(int(v) for v in output.ravel())
        start += width * height
    if start != len(pixels) or len(expected) != len(pixels):
        report(f"{folder}: {len(pixels)} input and {len(expected)} expected pixels for {start} in the frames")
        return False

    mismatches = [i for i, (a, b) in enumerate(zip(expected, computed)) if a != b]
    for index in mismatches[:10]:
        frame_number, offset = locate(frames, index)
        width = frames[frame_number][0]
        report(f"frame {frame_number} pixel ({offset // width}, {offset % width}): "
               f"expected {expected[index]:03x}, model {computed[index]:03x}")
    report(f"{folder}: {len(computed)} pixels, {len(mismatches)} mismatches")
    return not mismatches


def locate(frames, index):
    for number, (width, height, *_) in enumerate(frames):
        if index < width * height:
            return number, index
        index -= width * height
    raise IndexError(index)


def main():
    parser = argparse.ArgumentParser(description="Lowan-RMSC reference model")
    parser.add_argument("--case", required=True, help="case folder, e.g. tests/cases/narrow")
    parser.add_argument("--channels", type=int, help="CNN channels (default: from frames.hex, else 3)")
    options = parser.parse_args()
    return 0 if check_case(options.case, options.channels) else 1


if __name__ == "__main__":
    sys.exit(main())
