#!/usr/bin/env python3
"""Writes coder bench vectors (blocks, and each lane's expected chunks, lengths and distortions) from the lane model."""

import argparse
import os
import sys
from collections import Counter

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

SUBSTREAMS = ("magsgn", "mel", "vlc", "sigprop", "magref", "vlc_head")


def words_of(values):
    values = np.clip(values, -32767, 32767).astype(np.int64)
    return np.abs(values) | ((values < 0).astype(np.int64) << 15)


def laplacian(rng, scale):
    return words_of(np.rint(rng.laplace(0.0, scale, (32, 32))))


def quads(samples):
    out = []
    for t in range(256):
        row, column = 2 * (t // 16), 2 * (t % 16)
        cells = (samples[row, column], samples[row + 1, column],
                 samples[row, column + 1], samples[row + 1, column + 1])
        out.append(sum(int(w) << (16 * n) for n, w in enumerate(cells)))
    return out


def random_case(rng, count):
    blocks = []
    for _ in range(count):
        kind = rng.integers(0, 6)
        if kind == 0:
            samples = np.zeros((32, 32), dtype=np.int64)
        elif kind == 1:
            samples = words_of(rng.integers(-32767, 32768, (32, 32)))
        else:
            samples = laplacian(rng, float(rng.choice([1.5, 6.0, 25.0, 120.0, 900.0])))
        top = int(np.max(samples & 0x7FFF)).bit_length()
        plane0 = int(rng.integers(0, 16)) if rng.random() < 0.3 else max(0, top - int(rng.integers(1, 6)))
        plane1 = min(15, max(0, plane0 + int(rng.integers(-1, 3))))
        blocks.append((samples, plane0, plane1))
    return blocks


def full_scale_case(rng, count):
    blocks = []
    for _ in range(count):
        signs = rng.integers(0, 2, (32, 32)).astype(np.int64) << 15
        blocks.append((np.full((32, 32), 0x7FFF, dtype=np.int64) | signs, 0, 1))
    return blocks


def sustained_case(rng, count):
    """Mid-plane coding of Laplacian blocks: most quads insignificant, a few bits per sample."""
    blocks = []
    for _ in range(count):
        scale = float(rng.choice([8.0, 16.0, 32.0]))
        samples = laplacian(rng, scale)
        plane0 = int(np.log2(scale)) + 1
        blocks.append((samples, plane0, plane0 - 1))
    return blocks


def high_rate_case(rng, count):
    """Planes 1 and 0 of wide Laplacian blocks: 10 to 18 coded bits per sample over both lanes."""
    return [(laplacian(rng, float(rng.choice([4.0, 16.0, 64.0]))), 1, 0) for _ in range(count)]


def edge_case(rng):
    blocks = []
    zero = np.zeros((32, 32), dtype=np.int64)
    one = np.ones((32, 32), dtype=np.int64)
    checker = words_of(((np.indices((32, 32)).sum(axis=0) % 2) * 2 - 1) * 300)
    ramp = words_of(np.arange(1024).reshape(32, 32) - 512)
    for samples in (zero, one, checker, ramp):
        for plane0, plane1 in ((0, 15), (15, 0), (1, 2), (9, 8)):
            blocks.append((samples, plane0, plane1))
    negative_zero = np.full((32, 32), 0x8000, dtype=np.int64)
    blocks.append((negative_zero, 0, 1))
    return blocks


def sparse_block(rng, plane):
    """Noise below the plane, and mostly a single sample just above it."""
    samples = np.zeros((32, 32), dtype=np.int64)
    if plane:
        samples = rng.integers(0, 1 << plane, (32, 32)) * (rng.random((32, 32)) < 0.3)
    draw = rng.random()
    if draw < 0.6:
        cells, spread = 1, 0
    elif draw < 0.65:
        cells, spread = 0, 0
    else:
        cells, spread = int(rng.integers(1, 4)), min(2, 14 - plane)
    for _ in range(cells):
        top = plane + int(rng.integers(0, spread + 1))
        samples[rng.integers(0, 32), rng.integers(0, 32)] = int(rng.integers(1 << top, 1 << (top + 1)))
    return samples | (rng.integers(0, 2, (32, 32)) << 15)


def short_vlc_case(rng, share=8, draws=400):
    """Sparse blocks, each kept while one of its lanes closes in a way still short of its share.

    A lane that closes with only VLC byte 0 made keeps its MEL byte apart
    even where the bits would fit, because byte 1 carries the low nibble of
    Scup. The cleanup coder gets there with no significant quad, whose MEL
    byte always meets the VLC one as 0xFF, or with a single significant quad
    of u = 0 and a three-bit codeword that no quad of nonzero context
    follows. Only about one draw in twenty gives the fitting kind, hence the
    search.
    """
    tally = Counter()
    blocks = []
    for _ in range(draws):
        plane0 = int(rng.integers(0, 15))
        samples = sparse_block(rng, plane0)
        plane1 = plane0
        if rng.random() < 0.5:
            plane1 = max(0, plane0 + int(rng.choice([-1, 1])))
        kinds = [closing(samples, plane) for plane in (plane0, plane1)]
        if all(tally[kind] >= share for kind in kinds):
            continue
        tally.update(kinds)
        blocks.append((samples, plane0, plane1))
    return blocks, tally


def write_case(handle, name, blocks, gap, ready, result_ready, limit):
    handle.write(f"case {name} {gap} {ready} {result_ready} {len(blocks)} {limit}\n")
    for index, (samples, plane0, plane1) in enumerate(blocks):
        window = (index // 7) % 4
        subband = index % 4
        weight = (index * 2654435761) & 0xFFFF
        handle.write(f"block {index % 512} {window} {subband} {weight} {plane0} {plane1}\n")
        handle.write("quads " + " ".join(f"{q:016x}" for q in quads(samples)) + "\n")
        for lane, plane in enumerate((plane0, plane1)):
            coded = code_lane(samples, plane)
            handle.write(f"lane {lane}\n")
            handle.write("length " + " ".join(str(v) for v in coded["length"]) + "\n")
            handle.write("distortion " + " ".join(f"{v:x}" for v in coded["distortion"]) + "\n")
            for number, key in enumerate(SUBSTREAMS):
                data = coded["streams"][key]
                handle.write(f"stream {number} {len(data)} {data.hex()}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--model", default=os.path.join(ROOT, "model"))
    args = parser.parse_args()
    sys.path.insert(0, args.model)
    global closing, code_lane
    from htbc.lane import closing, code_lane
    rng = np.random.default_rng(args.seed)

    os.makedirs(args.out, exist_ok=True)
    short_vlc, tally = short_vlc_case(np.random.default_rng([args.seed, 7]))
    # Last field: the most cycles a block may take from block_start to its result, 0 for no limit
    cases = {
        "edges": (edge_case(rng), 0.2, 0.7, 0.8, 0),
        "random": (random_case(rng, args.blocks), 0.3, 0.6, 0.5, 0),
        "stress": (random_case(rng, args.blocks // 2), 0.05, 0.15, 0.3, 0),
        "fullscale": (full_scale_case(rng, 3), 0.0, 0.05, 0.3, 0),
        "sustained": (sustained_case(rng, args.blocks), 0.0, 1.0, 1.0, 300),
        "highrate": (high_rate_case(rng, args.blocks // 4), 0.0, 1.0, 1.0, 300),
        "shortvlc": (short_vlc, 0.1, 0.5, 0.7, 0),
    }
    for name, (blocks, gap, ready, result_ready, limit) in cases.items():
        with open(os.path.join(args.out, f"{name}.txt"), "w") as handle:
            write_case(handle, name, blocks, gap, ready, result_ready, limit)
        print(f"{name}: {len(blocks)} blocks")

    # Closings of the short VLC streams
    for second, opening in ((True, "only VLC byte 0 made"), (False, "a later VLC byte open")):
        kinds = {meeting: number for (byte, meeting), number in sorted(tally.items()) if byte == second}
        listed = ", ".join(f"{meeting} {number}" for meeting, number in kinds.items())
        print(f"shortvlc: {sum(kinds.values())} of {2 * len(short_vlc)} lanes close with {opening} ({listed})")
    if not tally[(True, "fit")]:
        print("shortvlc: FAIL, no lane closes with only VLC byte 0 made and MEL bits that would fit beside it")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
