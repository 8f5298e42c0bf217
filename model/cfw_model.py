#!/usr/bin/env python3
import argparse
import math
import os
import sys

CHANNELS = 16
LANES = 4
BEATS = CHANNELS // LANES
MACROS = 8
WORDS = 256
RESET_GAIN = 0x1BB6

HILBERT_TAPS = ((1, 1292), (3, 401), (5, 207), (7, 117), (9, 65), (11, 34), (13, 16), (15, 8))
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
SCF_TABLE = (32768, 16904, 11094, 7188, 4390, 2391, 1041, 257, 0,
             257, 1041, 2391, 4390, 7188, 11094, 16904, 32768)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def check_width(name, value, bits, signed):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


# hilbert filter

def hilbert_sum(x, n):
    total = 0
    for k, coefficient in HILBERT_TAPS:
        before = x[n - k] if n - k >= 0 else 0
        after = x[n + k] if n + k < len(x) else 0
        total += coefficient * (before - after)
    return total


def quadrature(total):
    return clamp((total + 1024) >> 11, -2048, 2047)


def quadrature_saturates(total):
    return not -2048 <= (total + 1024) >> 11 <= 2047


def analytic(x):
    return [(x[n], quadrature(hilbert_sum(x, n))) for n in range(len(x))]


# trace store

def store_word(i_even, q_even, i_odd, q_odd):
    word = to_unsigned(i_odd, 12) << 36
    word |= to_unsigned(q_odd, 12) << 24
    word |= to_unsigned(i_even, 12) << 12
    word |= to_unsigned(q_even, 12)
    return word


def word_half(word, half):
    field = word >> (24 * half)
    return to_signed(field >> 12, 12), to_signed(field, 12)


def macro_of(channel):
    return channel % MACROS


def address_of(channel, index):
    return ((channel >> 3) << 7) | (index >> 1)


def write_words(channels):
    """Writes in the order they reach the store: (channel, pair, macro, address, word)."""
    for channel, samples in enumerate(channels):
        for pair in range(len(samples) // 2):
            i_even, q_even = samples[2 * pair]
            i_odd, q_odd = samples[2 * pair + 1]
            word = store_word(i_even, q_even, i_odd, q_odd)
            yield channel, pair, macro_of(channel), address_of(channel, 2 * pair), word


def store_image(channels):
    image = [[None] * WORDS for _ in range(MACROS)]
    for _, _, macro, address, word in write_words(channels):
        image[macro][address] = word
    return image


def read_sample(image, window, channel, index):
    if index >= window:
        return 0, 0
    word = image[macro_of(channel)][address_of(channel, index)]
    return word_half(word, index & 1)


# phase

def cordic(i, q, trace=None):
    if i < 0:
        x, y, z = -4 * i, -4 * q, -32768
    else:
        x, y, z = 4 * i, 4 * q, 0
    if trace is not None:
        trace.append((x, y, z))

    for step, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        check_width("cordic x", x, 16, True)
        check_width("cordic y", y, 16, True)
        z = to_signed(z, 16)
        if trace is not None:
            trace.append((x, y, z))

    if i == 0 and q == 0:
        return 0
    return to_signed(to_unsigned(z + 8, 16) >> 4, 12)


def offset_phase(phase):
    return to_signed(to_unsigned(phase, 12) ^ 0x800, 12)


# reduction and finishing

def reduce(samples, phases):
    offsets = [offset_phase(p) for p in phases]
    sums = {
        "sum1": sum(phases),
        "sum2": sum(p * p for p in phases),
        "sum1_offset": sum(offsets),
        "sum2_offset": sum(p * p for p in offsets),
        "coh_count": sum(1 for i, _ in samples if i >= 0),
        "coh_i": sum(i for i, _ in samples),
        "coh_q": sum(q for _, q in samples),
    }
    check_width("sum1", sums["sum1"], 16, True)
    check_width("sum1_offset", sums["sum1_offset"], 16, True)
    check_width("sum2", sums["sum2"], 27, False)
    check_width("sum2_offset", sums["sum2_offset"], 27, False)
    check_width("coh_i", sums["coh_i"], 16, True)
    check_width("coh_q", sums["coh_q"], 16, True)
    return sums


def finish(sums, gain):
    variance = 16 * sums["sum2"] - sums["sum1"] * sums["sum1"]
    variance_offset = 16 * sums["sum2_offset"] - sums["sum1_offset"] * sums["sum1_offset"]
    root = math.isqrt(min(variance, variance_offset))
    spread = (gain * root) >> 12
    pcf = 32768 - spread if spread < 32768 else 0
    scf = SCF_TABLE[sums["coh_count"]]
    weight = (pcf * scf) >> 15
    magnitude = math.isqrt(sums["coh_i"] ** 2 + sums["coh_q"] ** 2)
    pix_data = magnitude * weight

    check_width("variance", variance, 31, False)
    check_width("variance_offset", variance_offset, 31, False)
    check_width("root", root, 16, False)
    check_width("pcf", pcf, 16, False)
    check_width("weight", weight, 16, False)
    check_width("magnitude", magnitude, 16, False)
    check_width("pix_data", pix_data, 32, False)
    return {
        "variance": variance,
        "variance_offset": variance_offset,
        "root": root,
        "spread": spread,
        "pcf": pcf,
        "scf": scf,
        "weight": weight,
        "magnitude": magnitude,
        "pix_data": pix_data,
    }


def pixel(image, window, gain, indices):
    samples = [read_sample(image, window, channel, indices[channel]) for channel in range(CHANNELS)]
    phases = [cordic(i, q) for i, q in samples]
    result = {"indices": list(indices), "samples": samples, "phases": phases}
    result.update(reduce(samples, phases))
    result.update(finish(result, gain))
    return result


# firing

def unpack_samples(beats, window):
    pairs = window // 2
    if len(beats) != CHANNELS * pairs:
        raise ValueError(f"{len(beats)} sample beats for WINDOW {window}")
    channels = []
    for channel in range(CHANNELS):
        x = []
        for beat in beats[channel * pairs:(channel + 1) * pairs]:
            x.append(to_signed(beat, 12))
            x.append(to_signed(beat >> 12, 12))
        channels.append(x)
    return channels


def pack_samples(channels):
    beats = []
    for x in channels:
        for n in range(0, len(x), 2):
            beats.append((to_unsigned(x[n + 1], 12) << 12) | to_unsigned(x[n], 12))
    return beats


def unpack_indices(beats):
    if len(beats) % BEATS:
        raise ValueError(f"{len(beats)} index beats is not a whole number of pixels")
    pixels = []
    for first in range(0, len(beats), BEATS):
        indices = []
        for beat in beats[first:first + BEATS]:
            indices.extend((beat >> (8 * lane)) & 0xFF for lane in range(LANES))
        pixels.append(indices)
    return pixels


def pack_indices(pixels):
    beats = []
    for indices in pixels:
        for beat in range(BEATS):
            lanes = indices[LANES * beat:LANES * (beat + 1)]
            beats.append(sum(index << (8 * lane) for lane, index in enumerate(lanes)))
    return beats


def filter_firing(x_channels):
    return [analytic(x) for x in x_channels]


def fire(x_channels, window, gain, pixel_indices):
    image = store_image(filter_firing(x_channels))
    return [pixel(image, window, gain, indices) for indices in pixel_indices]


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(folder):
    window, pixels, gain = read_hex(os.path.join(folder, "params.hex"))
    x_channels = unpack_samples(read_hex(os.path.join(folder, "samples.hex")), window)
    pixel_indices = unpack_indices(read_hex(os.path.join(folder, "indices.hex")))
    expected = read_hex(os.path.join(folder, "pixels.hex"))
    if len(pixel_indices) != pixels or len(expected) != pixels:
        raise ValueError(f"{folder}: PIXELS {pixels} does not match indices.hex or pixels.hex")
    return {
        "window": window,
        "pixels": pixels,
        "gain": gain,
        "x_channels": x_channels,
        "pixel_indices": pixel_indices,
        "expected": expected,
    }


# command line

def print_pixel(case, number, cordic_channel):
    window = case["window"]
    gain = case["gain"]
    x_channels = case["x_channels"]
    indices = case["pixel_indices"][number]
    image = store_image(filter_firing(x_channels))
    result = pixel(image, window, gain, indices)

    print(f"WINDOW {window}  PIXELS {case['pixels']}  GAIN 0x{gain:04x}  pixel {number}")
    print(" ch beat lane index macro addr half    A_sum  sat     I     Q     p    p'")
    for channel in range(CHANNELS):
        index = indices[channel]
        i, q = result["samples"][channel]
        phase = result["phases"][channel]
        if index < window:
            total = hilbert_sum(x_channels[channel], index)
            note = f"{total:8d}  {'yes' if quadrature_saturates(total) else ' no'}"
        else:
            note = "     oow     "
        print(f"{channel:3d} {channel // LANES:4d} {channel % LANES:4d} {index:5d} "
              f"{macro_of(channel):5d} {address_of(channel, index):4d} {index & 1:4d} "
              f"{note} {i:5d} {q:5d} {phase:5d} {offset_phase(phase):5d}")

    for name in ("sum1", "sum2", "sum1_offset", "sum2_offset", "coh_count", "coh_i", "coh_q",
                 "variance", "variance_offset", "root", "spread", "pcf", "scf", "weight", "magnitude"):
        print(f"{name:16s} {result[name]}")
    print(f"{'pix_data':16s} {result['pix_data']} (0x{result['pix_data']:08x}), "
          f"pixels.hex 0x{case['expected'][number]:08x}")

    if cordic_channel is not None:
        i, q = result["samples"][cordic_channel]
        trace = []
        cordic(i, q, trace)
        print(f"cordic channel {cordic_channel}: I {i} Q {q}")
        for step, (x, y, z) in enumerate(trace):
            label = "pre" if step == 0 else f"i={step - 1:2d}"
            print(f"  {label:5s} x {x:6d} y {y:6d} z {z:6d}")


def check_case(case):
    results = fire(case["x_channels"], case["window"], case["gain"], case["pixel_indices"])
    mismatches = 0
    for number, (result, expected) in enumerate(zip(results, case["expected"])):
        if result["pix_data"] != expected:
            mismatches += 1
            print(f"pixel {number}: model 0x{result['pix_data']:08x}, pixels.hex 0x{expected:08x}")
    print(f"{len(results) - mismatches} of {len(results)} pixels match")
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser(description="Seacoast-CFW reference model")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--pixel", type=int, help="print the intermediate values of this pixel")
    parser.add_argument("--cordic", type=int, metavar="CHANNEL", help="also print the CORDIC steps of one channel")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    if arguments.pixel is None:
        return 0 if check_case(case) else 1
    print_pixel(case, arguments.pixel, arguments.cordic)
    return 0


if __name__ == "__main__":
    sys.exit(main())
