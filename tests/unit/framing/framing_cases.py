#!/usr/bin/env python3
"""Writes the early-TLAST cases of the framing unit bench, with the reference model's results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from spmv_model import BANKS, CHUNKS, ERROR_FORMAT, LANES, Beat, evaluate_case  # noqa: E402
from spmv_stream import group_beats, x_load_beats  # noqa: E402

WINDOW_ROWS = 64
CONFLICT_STALLS = LANES - 1


def random_fp32(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(112, 142) << 23) | rng.getrandbits(23)


def random_bf16(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(118, 136) << 7) | rng.getrandbits(7)


# groups
def cut_group(rng, lengths, cut_beat):
    """Group 0 of a window, rows 0 to 31, ending with TLAST on slot beat cut_beat.

    Every active lane of the cut beat reads bank 3 at its own word (offset 136 * lane + 3, word
    17 * lane), so the slot is held for LANES - 1 cycles and lane 7 is served last. The other slot
    beats read bank lane, free of conflicts.
    """
    rows = []
    for chunk in range(CHUNKS):
        for lane in range(LANES):
            nonzeros = []
            for slot in range(lengths[chunk][lane]):
                if 4 * slot + chunk == cut_beat:
                    offset = 136 * lane + 3
                else:
                    offset = BANKS * rng.randrange(256) + lane
                nonzeros.append((random_bf16(rng), offset))
            rows.append((LANES * chunk + lane, nonzeros))
    beats = group_beats(rows)[:CHUNKS + cut_beat + 1]
    beats[-1] = Beat(beats[-1].data, True)
    return beats


def full_group(rng):
    """Group 1 of a window, rows 32 to 63 of lengths 1 to 4, free of conflicts."""
    rows = []
    for chunk in range(CHUNKS):
        for lane in range(LANES):
            length = 1 + (lane + chunk) % 4
            nonzeros = [(random_bf16(rng), BANKS * rng.randrange(256) + lane) for _ in range(length)]
            rows.append((32 + LANES * chunk + lane, nonzeros))
    return group_beats(rows)


# cases
def uniform(length):
    return [[length] * LANES for _ in range(CHUNKS)]


# Chunk 0 and 1 rows are complete at the cut, chunk 2 rows are cut, and chunk 3 has both empty and cut rows.
MIXED = [[2] * LANES, [1] * LANES, [3] * LANES, [2 * (lane % 2) for lane in range(LANES)]]

CASES = [
    # name, group 0 row lengths, cut slot beat
    ("cut on chunk 0 slot 0", uniform(2), 0),
    ("cut on chunk 1 slot 0", uniform(2), 1),
    ("cut on chunk 2 slot 0", uniform(2), 2),
    ("cut on chunk 0 slot 1", MIXED, 4),
]


def closest_first_slots(timing):
    """Fewest ISS cycles between a slot that starts a row and the previous slot of its chunk, per lane."""
    served_last = {}
    closest = {}
    for cycle, decoded, served in timing.issue_trace:
        for lane, work in enumerate(decoded.lanes):
            if not served >> lane & 1:
                continue
            key = (lane, decoded.chunk)
            if work.first and key in served_last:
                spacing = cycle - served_last[key]
                if spacing < closest.get(lane, (99, 0))[0]:
                    closest[lane] = (spacing, decoded.chunk)
            served_last[key] = cycle
    return closest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    x_lines = []
    matrix_lines = []
    result_lines = []
    info = [len(CASES)]
    for index, (name, lengths, cut_beat) in enumerate(CASES):
        x_beats = x_load_beats([random_fp32(rng) for _ in range(BANKS * 256)])
        matrix_beats = cut_group(rng, lengths, cut_beat) + full_group(rng)
        case = evaluate_case(x_beats, matrix_beats, [WINDOW_ROWS])
        window = case.windows[0]

        # The model must agree with the specification's figures for these streams.
        if case.errors != ERROR_FORMAT or case.stalls != CONFLICT_STALLS:
            sys.exit(f"framing_cases: {name}: model gives errors {case.errors:#x} and {case.stalls} stalls")
        spacing, chunk = closest_first_slots(case.timing).get(7, (99, 0))
        if spacing != cut_beat % 4 + 1:
            sys.exit(f"framing_cases: {name}: lane 7 starts a row {spacing} cycles after chunk {chunk}")

        for candidates, duplicate, _ in window.result_beats():
            if duplicate or len(candidates) != 1:
                sys.exit(f"framing_cases: {name}: a row has more than one result")
            result_lines.append(f"{candidates[0]:08x}")
        x_lines += [f"{int(beat.last):1x}{beat.data:064x}" for beat in x_beats]
        matrix_lines += [f"{int(beat.last):1x}{beat.data:064x}" for beat in matrix_beats]
        info += [len(matrix_beats), case.errors, case.stalls, case.cycles]
        written = sum(1 for row in range(WINDOW_ROWS) if window.writes[row])
        print(f"case {index} ({name}): {len(matrix_beats)} matrix beats, {written} rows written, "
              f"{case.stalls} stalls, errors {case.errors:#04x}, model cycles {case.cycles}, "
              f"closest first slot in lane 7: chunk {chunk}, spacing {spacing}")

    for file_name, lines in (("x.hex", x_lines), ("mat.hex", matrix_lines), ("res.hex", result_lines),
                             ("info.hex", [f"{word:08x}" for word in info])):
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
