#!/usr/bin/env python3
"""Stimulus and expected vectors for the block matcher unit test."""

import argparse
import os

import numpy as np


def clamp(value, low, high):
    return max(low, min(high, value))


def west12(rgb, weights):
    red, green, blue = rgb
    total = weights[0] * red + weights[1] * green + weights[2] * blue
    west = min(total >> 8, 65535)
    return min(west >> 4, 4095)


def scene(kind, rng, width, height):
    """Texture of the previous frame and the current frame's motion source."""
    if kind == "flat":
        return np.full((height, width), 1000, dtype=np.int64)
    if kind == "noise":
        return rng.integers(0, 4096, size=(height, width), dtype=np.int64)
    # smooth texture with some detail, so that the search follows the motion
    ys, xs = np.mgrid[0:height, 0:width]
    field = np.zeros((height, width))
    for _ in range(6):
        fx = rng.uniform(0.02, 0.12)
        fy = rng.uniform(0.02, 0.12)
        phase = rng.uniform(0, 2 * np.pi)
        field += np.sin(fx * xs + fy * ys + phase)
    field = (field - field.min()) / (field.max() - field.min())
    field = field * 3000 + 400 + rng.integers(-60, 60, size=field.shape)
    return np.clip(field, 0, 4095).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--stripes", type=int, default=2)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--kind", default="smooth")
    parser.add_argument("--motion-x", type=int, default=0)
    parser.add_argument("--motion-y", type=int, default=0)
    parser.add_argument("--noise", type=int, default=20)
    parser.add_argument("--current", default="shifted", choices=["shifted", "random"])
    parser.add_argument("--cfa-x", type=int, default=0)
    parser.add_argument("--cfa-y", type=int, default=0)
    parser.add_argument("--weights", default="85,86,85")
    parser.add_argument("--thresh", type=int, default=0x1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="add one to the expected SAD of this pick, to see the check fail")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    lanes = args.lanes
    stripes = args.stripes
    rows = args.rows
    width = 96 * stripes
    height = 32 * rows
    weights = [int(v) for v in args.weights.split(",")]
    diagonal = (args.cfa_x + args.cfa_y) % 2

    # Pixels outside the frame are filled with noise, which the search must
    # never read.
    margin = 48
    texture = scene(args.kind, rng, width + 2 * margin, height + 2 * margin)

    def texture_at(x, y):
        return int(texture[y + margin, x + margin])

    # previous estimate: grey, so that west12 follows the texture
    state = {}
    window_state = np.zeros((stripes, height, 128), dtype=np.uint64)
    window_raw = np.zeros((stripes, height, 128), dtype=np.int64)
    for k in range(stripes):
        for y in range(height):
            for w in range(128):
                x = 96 * k - 16 + w
                if 0 <= x < width:
                    value = texture_at(x, y)
                    fraction = 16 if args.noise > 0 else 1
                    red = value * 16 + int(rng.integers(0, fraction))
                    green = value * 16 + int(rng.integers(0, fraction))
                    blue = value * 16 + int(rng.integers(0, fraction))
                    variance = int(rng.integers(0, 65536))
                    state[(x, y)] = (red, green, blue)
                    if args.current == "random":
                        raw = int(rng.integers(0, 4096))
                    else:
                        raw = texture_at(x + args.motion_x, y + args.motion_y)
                        raw = clamp(raw + int(rng.integers(-args.noise, args.noise + 1)), 0, 4095)
                else:
                    red, green, blue = (int(v) for v in rng.integers(0, 65536, size=3))
                    variance = int(rng.integers(0, 65536))
                    raw = int(rng.integers(0, 4096))
                word = (variance << 48) | (blue << 32) | (green << 16) | red
                window_state[k, y, w] = word
                window_raw[k, y, w] = raw

    def observed(x, y):
        k = min(x // 96, stripes - 1)
        return int(window_raw[k, y, x - 96 * k + 16])

    binned_width = width // 2
    binned_height = height // 2
    current = np.zeros((binned_height, binned_width), dtype=np.int64)
    reference = np.zeros((binned_height, binned_width), dtype=np.int64)
    for by in range(binned_height):
        for bx in range(binned_width):
            current[by, bx] = (observed(2 * bx + diagonal, 2 * by)
                               + observed(2 * bx + 1 - diagonal, 2 * by + 1))
            reference[by, bx] = (west12(state[(2 * bx + diagonal, 2 * by)], weights)
                                 + west12(state[(2 * bx + 1 - diagonal, 2 * by + 1)], weights))

    # candidate table
    count = 32 * lanes
    offsets = []
    for i in range(count):
        if lanes == 2:
            offsets.append(((i % 16) - 8, (i // 16) - 2))
        else:
            offsets.append(((i % 8) - 4, (i // 8) - 2))

    expected = []
    for k in range(stripes):
        predictor = [(0, 0)] * 3
        for row in range(rows):
            picked = []
            for block in range(3):
                pbx, pby = predictor[block]
                best = None
                rows_index = np.arange(16 * row, 16 * row + 16)
                columns = np.arange(48 * k + 16 * block, 48 * k + 16 * block + 16)
                block_pixels = current[np.ix_(rows_index, columns)]
                for i, (ox, oy) in enumerate(offsets):
                    vbx = clamp(pbx + ox, -8, 8)
                    vby = clamp(pby + oy, -8, 7)
                    ry = np.clip(rows_index + vby, 0, binned_height - 1)
                    rx = np.clip(columns + vbx, 0, binned_width - 1)
                    sad = int(np.abs(block_pixels - reference[np.ix_(ry, rx)]).sum())
                    if best is None or sad < best[0]:
                        best = (sad, vbx, vby)
                sad, vbx, vby = best
                picked.append((vbx, vby))
                expected.append((2 * vbx, 2 * vby, sad, int(sad > args.thresh)))
            predictor = picked

    if args.corrupt >= 0:
        vx, vy, sad, poor = expected[args.corrupt]
        expected[args.corrupt] = (vx, vy, sad + 1, poor)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "raw.hex"), "w") as handle:
        for value in window_raw.reshape(-1):
            handle.write(f"{int(value):03x}\n")
    with open(os.path.join(args.out, "state.hex"), "w") as handle:
        for value in window_state.reshape(-1):
            handle.write(f"{int(value):016x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        for vx, vy, sad, poor in expected:
            packed = (poor << 33) | (sad << 12) | ((vy & 63) << 6) | (vx & 63)
            handle.write(f"{packed:09x}\n")

    largest = max(max(abs(vx), abs(vy)) for vx, vy, _, _ in expected)
    print(f"golden: {len(expected)} block vectors, largest component {largest}, "
          f"lowest SAD {min(e[2] for e in expected)}, highest {max(e[2] for e in expected)}")


if __name__ == "__main__":
    main()
