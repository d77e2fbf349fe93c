"""Ceiba-TNR reference model"""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

LANES = 2
STRIPE_OWN = 96
STRIPE_WIDTH = 128
MARGIN = 16
BLOCK = 32
LINE_BEATS_IN = STRIPE_WIDTH // LANES
LINE_BEATS_BAYER = STRIPE_OWN // LANES
LINE_BEATS_READ = STRIPE_WIDTH // 2
LINE_BEATS_WRITE = (STRIPE_OWN + MARGIN) // 2

CHANNEL_R = 0
CHANNEL_G = 1
CHANNEL_B = 2
CHANNEL_W = 3

# Register addresses
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_FRAME = 0x010
ADDR_CFA = 0x014
ADDR_WEST = 0x018
ADDR_SPREAD = 0x01C
ADDR_Q_BASE = 0x020
ADDR_Q_POOR = 0x024
ADDR_SAD_THRESH = 0x028
ADDR_NOISE = 0x040


def default_noise():
    return [16 + 32 * i for i in range(16)]


@dataclass
class Config:
    stripes: int = 80
    block_rows: int = 135
    x_phase: int = 0
    y_phase: int = 0
    bayer_x: int = 0
    bayer_y: int = 0
    wr: int = 0x55
    wg: int = 0x56
    wb: int = 0x55
    sr: int = 0x80
    sg: int = 0x80
    sb: int = 0x80
    q_base: int = 0x0010
    q_poor: int = 0x0100
    sad_thresh: int = 0x1000
    noise: list = field(default_factory=default_noise)

    @property
    def width(self):
        return STRIPE_OWN * self.stripes

    @property
    def height(self):
        return BLOCK * self.block_rows

    def registers(self):
        """Configuration registers as (address, value) in address order."""
        values = [
            (ADDR_FRAME, (self.block_rows << 16) | self.stripes),
            (ADDR_CFA, self.x_phase | (self.y_phase << 2) | (self.bayer_x << 4) | (self.bayer_y << 5)),
            (ADDR_WEST, self.wr | (self.wg << 8) | (self.wb << 16)),
            (ADDR_SPREAD, self.sr | (self.sg << 8) | (self.sb << 16)),
            (ADDR_Q_BASE, self.q_base),
            (ADDR_Q_POOR, self.q_poor),
            (ADDR_SAD_THRESH, self.sad_thresh),
        ]
        values += [(ADDR_NOISE + 4 * i, n) for i, n in enumerate(self.noise)]
        return values

    def check(self):
        assert 1 <= self.stripes <= 80
        assert 2 <= self.block_rows <= 135
        for phase in (self.x_phase, self.y_phase):
            assert 0 <= phase <= 3
        for bit in (self.bayer_x, self.bayer_y):
            assert bit in (0, 1)
        for weight in (self.wr, self.wg, self.wb, self.sr, self.sg, self.sb):
            assert 0 <= weight <= 255
        for value in (self.q_base, self.q_poor, *self.noise):
            assert 0 <= value <= 0xFFFF
        assert 0 <= self.sad_thresh < (1 << 21)
        assert len(self.noise) == 16


@dataclass
class FrameResult:
    new_state: np.ndarray
    bayer: np.ndarray
    vectors: np.ndarray
    best_sad: np.ndarray
    poor: np.ndarray
    poor_seen: bool
    pixel_stream: np.ndarray
    read_stream: np.ndarray
    bayer_stream: np.ndarray
    write_stream: list


def sat16(value):
    return np.clip(value, 0, 0xFFFF)


def pack_word(state):
    """State planes (..., 4) in R, G, B, P order to 64-bit words {P, B, G, R}."""
    state = state.astype(np.uint64)
    return (state[..., 0]
            | (state[..., 1] << np.uint64(16))
            | (state[..., 2] << np.uint64(32))
            | (state[..., 3] << np.uint64(48)))


def unpack_word(words):
    words = np.asarray(words, dtype=np.uint64)
    planes = [(words >> np.uint64(16 * i)) & np.uint64(0xFFFF) for i in range(4)]
    return np.stack(planes, axis=-1).astype(np.int64)


def cfa_channels(config):
    """Channel of every frame pixel in the sensor pattern."""
    ys, xs = np.mgrid[0:config.height, 0:config.width]
    xp = xs + config.x_phase
    yp = ys + config.y_phase
    quad = np.array([[CHANNEL_R, CHANNEL_G], [CHANNEL_G, CHANNEL_B]])
    colour = quad[(yp // 2) % 2, (xp // 2) % 2]
    return np.where((xp + yp) % 2 == 0, CHANNEL_W, colour)


def bayer_channels(config):
    ys, xs = np.mgrid[0:config.height, 0:config.width]
    u = (xs + config.bayer_x) % 2
    v = (ys + config.bayer_y) % 2
    pattern = np.array([[CHANNEL_R, CHANNEL_G], [CHANNEL_G, CHANNEL_B]])
    return pattern[v, u]


def west(state, config):
    mix = config.wr * state[..., 0] + config.wg * state[..., 1] + config.wb * state[..., 2]
    return sat16(mix >> 8)


def west12(state, config):
    return np.minimum(west(state, config) >> 4, 4095)


def binning_offset(config):
    return 0 if (config.x_phase + config.y_phase) % 2 == 0 else 1


def bin_current(pixels, config):
    a = binning_offset(config)
    return pixels[0::2, a::2].astype(np.int64) + pixels[1::2, 1 - a::2]


def bin_reference(previous, config):
    a = binning_offset(config)
    w12 = west12(previous, config)
    return w12[0::2, a::2] + w12[1::2, 1 - a::2]


def candidate_offsets(lanes=LANES):
    index = np.arange(32 * lanes)
    if lanes == 2:
        return index % 16 - 8, index // 16 - 2
    return index % 8 - 4, index // 8 - 2


def match_blocks(current, reference, config, lanes=LANES):
    """Vectors (pixels), best SAD and poor flag of every block, by stripe, row and block."""
    binned_height, binned_width = current.shape
    offset_x, offset_y = candidate_offsets(lanes)
    shape = (config.stripes, config.block_rows, 3)
    vectors = np.zeros(shape + (2,), dtype=np.int64)
    best_sad = np.zeros(shape, dtype=np.int64)
    rows_local, cols_local = np.mgrid[0:16, 0:16]
    for stripe in range(config.stripes):
        for block in range(3):
            predictor_x, predictor_y = 0, 0
            for row in range(config.block_rows):
                fx = 48 * stripe + 16 * block + cols_local
                by = 16 * row + rows_local
                cur = current[by, fx]
                sads = []
                for ox, oy in zip(offset_x, offset_y):
                    vbx = min(max(predictor_x + ox, -8), 8)
                    vby = min(max(predictor_y + oy, -8), 7)
                    rx = np.clip(fx + vbx, 0, binned_width - 1)
                    ry = np.clip(by + vby, 0, binned_height - 1)
                    sads.append((int(np.abs(cur - reference[ry, rx]).sum()), vbx, vby))
                best = min(range(len(sads)), key=lambda i: (sads[i][0], i))
                sad, vbx, vby = sads[best]
                vectors[stripe, row, block] = (2 * vbx, 2 * vby)
                best_sad[stripe, row, block] = sad
                predictor_x, predictor_y = vbx, vby
    poor = best_sad > config.sad_thresh
    return vectors, best_sad, poor


def update_pixels(obs, source, channel, poor, config):
    """Kalman update of a set of pixels; obs, channel and poor are flat, source is (n, 4)."""
    obs = obs.astype(np.int64)
    noise = np.array(config.noise, dtype=np.int64)
    q = np.where(poor, sat16(config.q_base + config.q_poor), config.q_base)
    p_pred = sat16(source[:, 3] + q)
    r_noise = noise[obs >> 8]
    denominator = p_pred + r_noise
    safe = np.where(denominator == 0, 1, denominator)
    gain = np.where(denominator == 0, 0, (p_pred * 1024) // safe)
    w_estimate = west(source, config)
    colour_index = np.minimum(channel, 2)
    predicted = np.where(channel == CHANNEL_W, w_estimate,
                         np.take_along_axis(source[:, :3], colour_index[:, None], axis=1)[:, 0])
    error = obs * 16 - predicted
    correction = (gain * error) >> 10
    updated = source.copy()
    spread = np.array([config.sr, config.sg, config.sb], dtype=np.int64)
    for c in range(3):
        colour_update = sat16(source[:, c] + correction)
        w_update = sat16(source[:, c] + ((correction * spread[c]) >> 7))
        updated[:, c] = np.where(channel == CHANNEL_W, w_update,
                                 np.where(channel == c, colour_update, source[:, c]))
    updated[:, 3] = (p_pred * (1024 - gain)) >> 10
    return updated


def update_pixel_scalar(obs, s, channel, poor, config):
    """One pixel, step by step in plain integers, to cross-check update_pixels."""
    r, g, b, p = (int(v) for v in s)

    def clamp16(v):
        return min(max(v, 0), 0xFFFF)

    q = clamp16(config.q_base + config.q_poor) if poor else config.q_base
    pp = clamp16(p + q)
    rn = config.noise[obs >> 8]
    k = 0 if pp + rn == 0 else (pp * 1024) // (pp + rn)
    w_est = clamp16((config.wr * r + config.wg * g + config.wb * b) >> 8)
    pred = [r, g, b, w_est][channel]
    e = obs * 16 - pred
    gk = (k * e) >> 10
    out = [r, g, b]
    if channel == CHANNEL_W:
        for c, sc in enumerate((config.sr, config.sg, config.sb)):
            out[c] = clamp16(out[c] + ((gk * sc) >> 7))
    else:
        out[channel] = clamp16(out[channel] + gk)
    return out + [(pp * (1024 - k)) >> 10]


def window_columns(stripe):
    return np.arange(STRIPE_WIDTH) + STRIPE_OWN * stripe - MARGIN


def pixel_stream(pixels, config, fill, lanes=LANES):
    """Input beats (one row per beat, lanes pixels) in stripe-line order."""
    beats = []
    for stripe in range(config.stripes):
        columns = window_columns(stripe)
        inside = (columns >= 0) & (columns < config.width)
        for y in range(config.height):
            line = np.where(inside, pixels[y, np.clip(columns, 0, config.width - 1)], fill[stripe, y])
            beats.append(line.reshape(-1, lanes))
    return np.concatenate(beats)


def side_words(previous, stripe, y):
    x0 = STRIPE_OWN * stripe + STRIPE_OWN - MARGIN
    return previous[y, x0:x0 + MARGIN]


def read_stream(previous, config, side_buffer_lines):
    """State read beats that a fabric with a side buffer sends; side_buffer_lines[stripe][y] are the
    side words that the write stream of that stripe line carried."""
    beats = []
    zero = np.zeros(4, dtype=np.int64)
    for stripe in range(config.stripes):
        columns = window_columns(stripe)
        for y in range(config.height):
            words = []
            for w, x in enumerate(columns):
                if x < 0 or x >= config.width:
                    words.append(zero)
                elif w < MARGIN:
                    words.append(side_buffer_lines[stripe - 1][y][w])
                else:
                    words.append(previous[y, x])
            words = pack_word(np.array(words))
            beats.append(words.reshape(-1, 2))
    return np.concatenate(beats)


def run_frame(pixels, previous, config, fill=None, lanes=LANES):
    """One frame: pixels (H, W) 12-bit, previous (H, W, 4) in R, G, B, P order, on a block of the given
    lane count."""
    config.check()
    height, width = config.height, config.width
    assert pixels.shape == (height, width)
    assert previous.shape == (height, width, 4)
    pixels = pixels.astype(np.int64)
    previous = previous.astype(np.int64)
    if fill is None:
        fill = np.zeros((config.stripes, height, STRIPE_WIDTH), dtype=np.int64)

    # Match every block
    current = bin_current(pixels, config)
    reference = bin_reference(previous, config)
    vectors, best_sad, poor = match_blocks(current, reference, config, lanes)

    # Gather the displaced state words
    ys, xs = np.mgrid[0:height, 0:width]
    stripe_of = xs // STRIPE_OWN
    block_of = (xs % STRIPE_OWN) // BLOCK
    row_of = ys // BLOCK
    vx = vectors[stripe_of, row_of, block_of, 0]
    vy = vectors[stripe_of, row_of, block_of, 1]
    source_x = np.clip(xs + vx, 0, width - 1)
    source_y = np.clip(ys + vy, 0, height - 1)
    source = previous[source_y, source_x]

    # Update every pixel
    channel = cfa_channels(config)
    poor_map = poor[stripe_of, row_of, block_of]
    updated = update_pixels(pixels.ravel(), source.reshape(-1, 4), channel.ravel(), poor_map.ravel(), config)
    new_state = updated.reshape(height, width, 4)

    # Every frame pixel is updated once, so STATUS.poor_seen is set when any of them took the poor-match noise
    poor_seen = bool(poor_map.any())

    # Pick the Bayer channel
    bayer_channel = bayer_channels(config)
    picked = np.take_along_axis(new_state[..., :3], bayer_channel[..., None], axis=2)[..., 0]
    bayer = np.minimum((picked + 8) >> 4, 4095)

    # Build the output streams
    bayer_beats = []
    write_beats = []
    side_lines = []
    for stripe in range(config.stripes):
        own = slice(STRIPE_OWN * stripe, STRIPE_OWN * (stripe + 1))
        stripe_side = []
        for y in range(height):
            bayer_beats.append(bayer[y, own].reshape(-1, lanes))
            side = side_words(previous, stripe, y)
            stripe_side.append(side)
            words = pack_word(np.concatenate([new_state[y, own], side]))
            write_beats.extend(words.reshape(-1, 2).tolist())
        side_lines.append(stripe_side)

    return FrameResult(
        new_state=new_state,
        bayer=bayer,
        vectors=vectors,
        best_sad=best_sad,
        poor=poor,
        poor_seen=poor_seen,
        pixel_stream=pixel_stream(pixels, config, fill, lanes),
        read_stream=read_stream(previous, config, side_lines),
        bayer_stream=np.concatenate(bayer_beats),
        write_stream=write_beats,
    )


def self_test(seed):
    """Cross-check the vector arithmetic with the scalar steps and the side buffer with the estimate."""
    rng = np.random.default_rng(seed)
    config = Config(stripes=2, block_rows=2, x_phase=1, y_phase=2, bayer_x=1, bayer_y=0,
                    wr=70, wg=120, wb=66, sr=200, sg=90, sb=7, q_base=9000, q_poor=60000,
                    sad_thresh=3000, noise=[int(v) for v in rng.integers(0, 2000, 16)])
    config.noise[0] = 0
    height, width = config.height, config.width
    pixels = rng.integers(0, 4096, (height, width))
    previous = rng.integers(0, 65536, (height, width, 4))
    previous[0, :, 3] = 0
    result = run_frame(pixels, previous, config)
    print(f"model: frame {width}x{height}, {int(result.poor.sum())} poor blocks of {result.poor.size}")

    # Recompute a sample of pixels step by step
    channel = cfa_channels(config)
    failures = 0
    for _ in range(400):
        y = int(rng.integers(0, height))
        x = int(rng.integers(0, width))
        stripe, block, row = x // 96, (x % 96) // 32, y // 32
        vx, vy = result.vectors[stripe, row, block]
        s = previous[min(max(y + vy, 0), height - 1), min(max(x + vx, 0), width - 1)]
        expected = update_pixel_scalar(int(pixels[y, x]), s, int(channel[y, x]),
                                       bool(result.poor[stripe, row, block]), config)
        if list(result.new_state[y, x]) != expected:
            failures += 1
            print(f"model: mismatch at ({x}, {y}): {list(result.new_state[y, x])} against {expected}")

    # Check that the side buffer returns previous-frame words
    for stripe in range(config.stripes):
        for y in range(height):
            start = (stripe * height + y) * 64
            words = result.read_stream[start:start + 64].reshape(-1)
            columns = window_columns(stripe)
            inside = (columns >= 0) & (columns < width)
            direct = np.where(inside, pack_word(previous[y, np.clip(columns, 0, width - 1)]), 0)
            if not np.array_equal(words, direct.astype(np.uint64)):
                failures += 1
                print(f"model: read stream differs from the estimate at stripe {stripe} line {y}")
    print(f"model: self-test {'passed' if failures == 0 else 'FAILED'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Ceiba-TNR reference model")
    parser.add_argument("--self-test", action="store_true", help="cross-check the model's arithmetic")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.seed) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
