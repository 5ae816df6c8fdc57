#!/usr/bin/env python3
"""Writes the lane unit test vectors from the reference model into an output folder."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.spmv_fp import fadd, fmul  # noqa: E402


# operand makers
def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def fraction_pattern(rng, bits):
    """A fraction of the given width, often with long runs of zeros or ones to reach ties."""
    kind = rng.randrange(6)
    mask = (1 << bits) - 1
    if kind == 0:
        return rng.getrandbits(bits)
    if kind == 1:
        return mask
    if kind == 2:
        return 0
    if kind == 3:
        return rng.getrandbits(bits) & ~((1 << rng.randrange(bits)) - 1) & mask
    if kind == 4:
        return (rng.getrandbits(bits) | ((1 << rng.randrange(bits)) - 1)) & mask
    return 1 << rng.randrange(bits)


FP32_SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x3F800000, 0xBF800000, 0x3FC00000, 0x3F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA00000, 0x33800000,
    0x34000000, 0xB3800000, 0x4B000000, 0x4B800001, 0x40490FDB,
]

BF16_SPECIALS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0040, 0x0080, 0x8080, 0x00FF, 0x3F80, 0xBF80, 0x3FC0, 0x3F7F,
    0x7F7F, 0xFF7F, 0x7F00, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0xFFFF, 0x4000, 0x3E00, 0x0100,
]


def random_fp32(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), fraction_pattern(rng, 23))


def random_bf16(rng, low=1, high=254):
    return bf16(rng.getrandbits(1), rng.randint(low, high), fraction_pattern(rng, 7))


# multiplier vectors
def multiplier_operands(rng, count):
    pairs = [(v, x) for v in BF16_SPECIALS for x in FP32_SPECIALS]

    # product exponent at the flush and overflow boundaries
    for _ in range(count // 4):
        value = random_bf16(rng, 1, 254)
        target = rng.choice([-128, -127, -126, -125, 126, 127, 128])
        x_exponent = target - (((value >> 7) & 0xFF) - 127) + 127 + rng.choice([-1, 0])
        if 1 <= x_exponent <= 254:
            pairs.append((value, fp32(rng.getrandbits(1), x_exponent, fraction_pattern(rng, 23))))

    # products just below 2.0 that round up to it, at the flush and overflow boundaries
    for fraction in range(128):
        significand = 128 + fraction
        nearest = ((1 << 31) - 1) // significand
        for x_significand in (nearest - 1, nearest, nearest + 1):
            if not (1 << 23) <= x_significand < (1 << 24):
                continue
            for exponent_sum in (0, 1, 2, 253, 254, 255, rng.randint(3, 252)):
                value_exponent = rng.randint(max(1, exponent_sum - 127), min(254, exponent_sum + 126))
                x_exponent = exponent_sum + 127 - value_exponent
                value = bf16(rng.getrandbits(1), value_exponent, fraction)
                pairs.append((value, fp32(rng.getrandbits(1), x_exponent, x_significand - (1 << 23))))

    # fractions that end in ties and carries
    for _ in range(count // 4):
        value = bf16(rng.getrandbits(1), rng.randint(100, 154), fraction_pattern(rng, 7))
        pairs.append((value, random_fp32(rng, 100, 154)))

    # random operands, some with any exponent
    for _ in range(count // 4):
        pairs.append((random_bf16(rng, 90, 164), random_fp32(rng, 90, 164)))
    for _ in range(count // 4):
        pairs.append((rng.getrandbits(16), rng.getrandbits(32)))
    return pairs


# adder vectors
def adder_operands(rng, count):
    pairs = [(a, b) for a in FP32_SPECIALS for b in FP32_SPECIALS]

    # every exponent gap, both signs
    for _ in range(count // 5):
        a = random_fp32(rng, 30, 220)
        gap = rng.randint(0, 40)
        exponent = ((a >> 23) & 0xFF) - gap
        if exponent >= 1:
            pairs.append((a, fp32(rng.getrandbits(1), exponent, fraction_pattern(rng, 23))))

    # cancellation of close magnitudes
    for _ in range(count // 5):
        a = random_fp32(rng, 2, 253)
        step = rng.choice([0, 1, -1, rng.randint(-1000, 1000), 1 << 23, -(1 << 23)])
        b = ((a & 0x7FFFFFFF) + step) & 0x7FFFFFFF
        pairs.append((a, b | ((a ^ 0x80000000) & 0x80000000)))

    # results at the flush boundary
    for _ in range(count // 5):
        a = random_fp32(rng, 1, 3)
        b = fp32(rng.getrandbits(1), rng.randint(1, 30), fraction_pattern(rng, 23))
        pairs.append((a, b))

    # results at the overflow boundary
    for _ in range(count // 10):
        a = random_fp32(rng, 252, 254)
        b = fp32(a >> 31, rng.randint(200, 254), fraction_pattern(rng, 23))
        pairs.append((a, b))

    # random operands
    for _ in range(count // 5):
        pairs.append((random_fp32(rng, 100, 150), random_fp32(rng, 100, 150)))
    for _ in range(count // 10):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))

    pairs += [(b, a) for a, b in pairs[: count // 10]]
    return pairs


# lane stream
def lane_operand(rng, style, slot, previous):
    """Operands of one slot. Styles give rows of negative zero products, products that cancel in
    pairs, and special values, besides ordinary rows."""
    if style == "negative_zero":
        if rng.getrandbits(1):
            return rng.choice([0x8000, 0x8001]), random_fp32(rng, 1, 254) & 0x7FFFFFFF
        return random_bf16(rng, 1, 254) & 0x7FFF, rng.choice([0x80000000, 0x80000001])
    if style == "cancel" and slot % 2 == 1:
        return previous[0], previous[1] ^ 0x80000000
    if style == "special" or rng.randrange(40) == 0:
        return rng.choice(BF16_SPECIALS), rng.choice(FP32_SPECIALS)
    if rng.randrange(40) == 0:
        return rng.getrandbits(16), rng.getrandbits(32)
    return random_bf16(rng, 117, 137), random_fp32(rng, 110, 144)


def lane_stream(rng, groups, bubble_chance, fill):
    """Slot beats of this lane as the decoder sends them, with header beats and conflict stalls idle.

    Returns the beats (None for an idle cycle) and the results in FIFO order.
    """
    beats = []
    results = []
    for _ in range(groups):
        beats += [None] * 4
        if fill:
            lengths = [rng.randint(8, 16)] * 4
        else:
            lengths = [rng.choice([0, 1, 1, 2, 3, 4, 5, 8, 13, 20]) for _ in range(4)]
        rows = rng.sample(range(256), 4)
        styles = [rng.choice(["plain"] * 6 + ["negative_zero", "cancel", "special"]) for _ in range(4)]
        previous = [None] * 4
        sums = [0, 0, 0, 0]
        for slot in range(max(lengths)):
            for chunk in range(4):
                while rng.random() < bubble_chance:
                    beats.append(None)
                if slot >= lengths[chunk]:
                    beats.append(None)
                    continue
                value, x = lane_operand(rng, styles[chunk], slot, previous[chunk])
                previous[chunk] = (value, x)
                first = slot == 0
                last = slot == lengths[chunk] - 1
                sums[chunk] = fadd(fmul(value, x), 0 if first else sums[chunk])
                beats.append((value, x, chunk, int(first), int(last), rows[chunk]))
                if last:
                    results.append((rows[chunk], sums[chunk]))
    return beats, results


def cut_stream(rng, groups):
    """Slot beats of groups cut short by an early TLAST, as this lane sees them.

    A cut group ends at a slot beat before its last. When the cut slot was held by conflicts, the
    decoder takes the next group's header beats meanwhile, so the next group's slot 0 can follow
    the cut slot by one cycle. Each cut is followed by 0, 1 or 2 idle cycles in turn. Most cuts are on
    a slot of chunk 0, 1 or 2, the only ones that bring a chunk back within three cycles, and the first
    three are at slot 0 of chunk 0 of a group whose rows all have length 2.
    """
    beats = []
    results = []
    idle = 4
    for group in range(groups):
        beats += [None] * idle
        if group < 3:
            lengths = [2] * 4
            cut = 0
        else:
            lengths = [rng.randint(1, 6) for _ in range(4)]
            cut = min(4 * rng.randrange(max(lengths)) + rng.choice([0, 0, 1, 2]), 4 * max(lengths) - 2)
        if group == groups - 1:
            cut = 4 * max(lengths) - 1
        rows = rng.sample(range(256), 4)
        styles = [rng.choice(["plain"] * 6 + ["negative_zero", "cancel", "special"]) for _ in range(4)]
        previous = [None] * 4
        sums = [0, 0, 0, 0]
        for beat in range(cut + 1):
            chunk = beat % 4
            slot = beat // 4
            if slot >= lengths[chunk]:
                beats.append(None)
                continue
            value, x = lane_operand(rng, styles[chunk], slot, previous[chunk])
            previous[chunk] = (value, x)
            first = slot == 0
            last = slot == lengths[chunk] - 1
            sums[chunk] = fadd(fmul(value, x), 0 if first else sums[chunk])
            beats.append((value, x, chunk, int(first), int(last), rows[chunk]))
            if last:
                results.append((rows[chunk], sums[chunk]))

        # no skipped slots after the last operand
        while beats and beats[-1] is None:
            beats.pop()
        idle = group % 3
    return beats, results


def pop_pattern(rng, cycles):
    pattern = []
    while len(pattern) < cycles:
        chance = rng.choice([1.0, 1.0, 0.5, 0.125, 0.02])
        pattern += [int(rng.random() < chance) for _ in range(rng.randint(20, 400))]
    return pattern[:cycles]


# output
def write_pairs(path, pairs, function, widths):
    with open(path, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:0{widths[0]}x} {b:0{widths[1]}x} {function(a, b):08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    write_pairs(os.path.join(args.out, "fmul.hex"), multiplier_operands(rng, args.count), fmul, (4, 8))
    write_pairs(os.path.join(args.out, "fadd.hex"), adder_operands(rng, args.count), fadd, (8, 8))

    beats = []
    results = []
    for groups, bubble_chance, fill in ((60, 0.0, False), (60, 0.3, False), (30, 0.0, True), (20, 0.05, True)):
        part_beats, part_results = lane_stream(rng, groups, bubble_chance, fill)
        beats += part_beats
        results += part_results

    # Cut groups go first, so that the three directed cuts meet no credit hold.
    cut_beats, cut_results = cut_stream(rng, 60)
    beats = cut_beats + beats
    results = cut_results + results
    with open(os.path.join(args.out, "lane_ops.hex"), "w") as handle:
        for beat in beats:
            if beat is None:
                handle.write("0 0000 00000000 0 0 0 00\n")
            else:
                value, x, chunk, first, last, row = beat
                handle.write(f"1 {value:04x} {x:08x} {chunk} {first} {last} {row:02x}\n")
    with open(os.path.join(args.out, "lane_results.hex"), "w") as handle:
        for row, total in results:
            handle.write(f"{row:02x} {total:08x}\n")
    with open(os.path.join(args.out, "lane_pops.hex"), "w") as handle:
        for allowed in pop_pattern(rng, 4 * len(beats) + 4000):
            handle.write(f"{allowed}\n")
    print(f"lane_vectors: {len(beats)} lane beats, {len(results)} rows, seed {args.seed}")


if __name__ == "__main__":
    main()
