import functools
import math
import random
import struct

from model.fbc_model import (
    CLOCKS_PER_TILE, COMPONENTS, EXPONENT_BITS, MANTISSA_BITS,
    PIXELS_PER_TILE, SAMPLES_PER_TILE, TILE_WIDTH, UNARY_LIMIT, ContextState,
    apply_residuals, codeword_length, context_of, encode_tile, fold, join_sample,
    pixels_from_samples, predict, samples_from_pixels, split_sample,
)

ONE = 0x3C00
POSITIVE_INFINITY = 0x7C00
QUIET_NAN = 0x7E00
LARGEST_FINITE = 0x7BFF


# HALF FLOAT HELPERS

def half_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def jitter(bits, rng, noise):
    # Keep noisy samples positive and finite so a smooth tile stays smooth.
    if noise:
        bits += rng.randint(-noise, noise)
    return min(max(bits, 1), LARGEST_FINITE)


# SMOOTH CONTENT

class SmoothField:
    def __init__(self, rng, width, height, low, high):
        self.low = math.log10(low)
        self.span = math.log10(high) - self.low
        self.waves = []
        for _ in range(3):
            fx = rng.uniform(0.2, 1.2) / width
            fy = rng.uniform(0.2, 1.2) / height
            self.waves.append((fx, fy, rng.uniform(0, 2 * math.pi)))
        self.tints = [(rng.uniform(0.1, 0.4), rng.uniform(0, 2 * math.pi)) for _ in range(3)]
        self.width = width
        self.height = height

    def level(self, x, y):
        total = sum(math.sin(2 * math.pi * (fx * x + fy * y) + phase)
                    for fx, fy, phase in self.waves)
        return 0.5 + total / (2 * len(self.waves))

    def rgb(self, x, y):
        luminance = 10 ** (self.low + self.span * self.level(x, y))
        colour = []
        for channel, (depth, phase) in enumerate(self.tints):
            angle = 2 * math.pi * (x / (2 * self.width) + y / (3 * self.height) + channel / 3) + phase
            colour.append(luminance * (1 + depth * math.sin(angle)))
        return colour


def field_tile(field, rng, left, top, noise):
    pixels = []
    for row in range(TILE_WIDTH):
        for col in range(TILE_WIDTH):
            r, g, b = (jitter(half_bits(v), rng, noise) for v in field.rgb(left + col, top + row))
            pixels.append(r | (g << 16) | (b << 32) | (ONE << 48))
    return pixels


def natural_tile(rng, low=0.01, high=1000.0, decades=1.0, noise=2):
    centre = rng.uniform(math.log10(low) + decades / 2, math.log10(high) - decades / 2)
    field = SmoothField(rng, TILE_WIDTH, TILE_WIDTH,
                        10 ** (centre - decades / 2), 10 ** (centre + decades / 2))
    return field_tile(field, rng, 0, 0, noise)


def natural_frame(rng, tiles_wide, tiles_high, low=0.01, high=1000.0, noise=2):
    field = SmoothField(rng, TILE_WIDTH * tiles_wide, TILE_WIDTH * tiles_high, low, high)
    return [field_tile(field, rng, TILE_WIDTH * (t % tiles_wide), TILE_WIDTH * (t // tiles_wide), noise)
            for t in range(tiles_wide * tiles_high)]


# NOISE

def noise_tile(rng):
    return [rng.getrandbits(64) for _ in range(PIXELS_PER_TILE)]


def flat_tile(r=ONE, g=ONE, b=ONE, a=ONE):
    return [r | (g << 16) | (b << 32) | (a << 48)] * PIXELS_PER_TILE


# EXACT STREAM LENGTH

@functools.lru_cache(maxsize=None)
def field_lengths(k, width):
    lengths = {}
    for u in range(1 << width):
        lengths.setdefault(codeword_length(u, k, width), u)
    return lengths


@functools.lru_cache(maxsize=None)
def sample_choices(ke, km):
    choices = {}
    for exponent_length, ue in field_lengths(ke, EXPONENT_BITS).items():
        for mantissa_length, um in field_lengths(km, MANTISSA_BITS).items():
            choices.setdefault(1 + exponent_length + mantissa_length, (ue, um))
    return choices


def tail_distance(code, target_bits, last):
    need = target_bits - sum(code.sample_bits[:last])
    first = sample_choices(*code.rice[last])
    second = sample_choices(*code.rice[last + 1])
    return min(abs(need - a - b) for a in first for b in second), need, first, second


def tile_with_bits(rng, target_bits, attempts=20, steps=600):
    # Samples 254 and 255 share the last clock and are predicted from other
    # components, so their lengths can be set without changing any other code.
    # The samples before them are first roughened at random until the rest of
    # the stream is within reach of those two.
    last = SAMPLES_PER_TILE - 2
    for _ in range(attempts):
        samples = samples_from_pixels(flat_tile(*(rng.getrandbits(16) for _ in range(COMPONENTS))))
        code = encode_tile(pixels_from_samples(samples))
        distance, need, first, second = tail_distance(code, target_bits, last)

        for _ in range(steps):
            if distance == 0:
                break
            trial = list(samples)
            s = rng.randrange(last)
            if need > 200:
                trial[s] = rng.getrandbits(16)
            else:
                trial[s] ^= rng.getrandbits(rng.randint(1, 12))
            trial_code = encode_tile(pixels_from_samples(trial))
            result = tail_distance(trial_code, target_bits, last)
            if result[0] <= distance:
                samples, code = trial, trial_code
                distance, need, first, second = result
        if distance:
            continue

        pairs = [(a, need - a) for a in sorted(first) if need - a in second]
        first_length, second_length = rng.choice(pairs)
        magnitudes = [[split_sample(samples[4 * p + c])[1] for p in range(PIXELS_PER_TILE)]
                      for c in range(COMPONENTS)]
        for s, (ue, um) in ((last, first[first_length]), (last + 1, second[second_length])):
            p, c = divmod(s, COMPONENTS)
            magnitude = apply_residuals(predict(magnitudes[c], p), ue, um)
            samples[s] = join_sample(rng.getrandbits(1), magnitude)

        tile = pixels_from_samples(samples)
        if encode_tile(tile).bits == target_bits:
            return tile
    raise ValueError("no tile of %d bits found" % target_bits)


# CONTEXT COLLISIONS

def same_context_tiles():
    rng = random.Random(2031)
    tiles = []

    # every sample on context 15 after the first pixel, mantissas at random
    tiles.append(pixels_from_samples([join_sample(rng.getrandbits(1), (15 << 10) | rng.getrandbits(10))
                                      for _ in range(SAMPLES_PER_TILE)]))

    # denormals only, so all samples select context 0
    tiles.append(pixels_from_samples([join_sample(0, rng.getrandbits(10))
                                      for _ in range(SAMPLES_PER_TILE)]))

    # two neighbouring exponents at random
    tiles.append(pixels_from_samples([join_sample(0, (rng.choice((20, 21)) << 10) | rng.getrandbits(10))
                                      for _ in range(SAMPLES_PER_TILE)]))

    # R and G on context 10, B and A on context 20
    tiles.append(pixels_from_samples([join_sample(0, ((10 if s % 4 < 2 else 20) << 10) | rng.getrandbits(10))
                                      for s in range(SAMPLES_PER_TILE)]))
    return tiles


# LONGEST CODES

def escape_residual(k, width, recover):
    if (((1 << width) - 1) >> k) >= UNARY_LIMIT:
        return UNARY_LIMIT << k
    return 0 if recover else (((1 << width) - 1) >> k) << k


def longest_code_tile(recover=False):
    # Not every sample can escape, because each escape raises its context's
    # parameters. Escape wherever the state allows it and otherwise send the
    # longest normal codeword, or a zero residual when recover is set.
    state = ContextState()
    magnitudes = [[0] * PIXELS_PER_TILE for _ in range(COMPONENTS)]
    samples = [0] * SAMPLES_PER_TILE

    for clock in range(CLOCKS_PER_TILE):
        hits = []
        for s in (2 * clock, 2 * clock + 1):
            p, c = divmod(s, COMPONENTS)
            prediction = predict(magnitudes[c], p)
            context = context_of(prediction)
            ke, km = state.parameters(context)
            ue = escape_residual(ke, EXPONENT_BITS, recover)
            um = escape_residual(km, MANTISSA_BITS, recover)
            magnitudes[c][p] = apply_residuals(prediction, ue, um)
            samples[s] = join_sample(1, magnitudes[c][p])
            hits.append((context, ue, um))
        state.update(hits)

    return pixels_from_samples(samples)


# WRITE QUEUE WORST CASE

TAIL_ROW_EXPONENTS = (  # rows 0 to 6 of R, G, B and A
    (13, 11, 9, 7, 5, 3, 1),
    (21, 23, 25, 27, 29, 31, 1),
    (15, 13, 11, 9, 7, 5, 3),
    (19, 17, 14, 11, 8, 5, 3),
)
TAIL_EXPONENT_STEP = 4


def noisy_tail_tile(rng, clocks=16):
    # Rows 0 to 6 are flat across each row, so every pixel after the first of
    # a row predicts exactly and primes the odd contexts with zero residuals.
    # Row 7 then steps the exponent by 4 a pixel, so each tail clock selects
    # an odd context of its own with an exponent parameter of 0 and both
    # fields of every tail sample escape.
    if not 1 <= clocks <= 16:
        raise ValueError("the tail covers 1 to 16 clocks")
    mantissas = [rng.getrandbits(MANTISSA_BITS) for _ in range(COMPONENTS)]
    magnitudes = [[0] * PIXELS_PER_TILE for _ in range(COMPONENTS)]
    samples = [0] * SAMPLES_PER_TILE
    first_tail_sample = 2 * (CLOCKS_PER_TILE - clocks)

    for s in range(SAMPLES_PER_TILE):
        p, c = divmod(s, COMPONENTS)
        row = p // TILE_WIDTH
        if row < TILE_WIDTH - 1:
            magnitude = (TAIL_ROW_EXPONENTS[c][row] << MANTISSA_BITS) | mantissas[c]
        elif s < first_tail_sample:
            magnitude = magnitudes[c][p - TILE_WIDTH]
        else:
            mantissa_step = rng.choice((rng.randint(256, 511), rng.randint(-512, -257)))
            magnitude = apply_residuals(predict(magnitudes[c], p), fold(TAIL_EXPONENT_STEP),
                                        fold(mantissa_step))
        magnitudes[c][p] = magnitude
        samples[s] = join_sample(rng.getrandbits(1), magnitude)

    tile = pixels_from_samples(samples)
    code = encode_tile(tile)
    tail = code.sample_bits[first_tail_sample:]
    if code.raw or min(tail) != 32:
        raise RuntimeError("tail tile does not reach the longest codes")
    return tile


# SPECIAL VALUES AND EDGE PATTERNS

def special_tiles(rng):
    tiles = {}
    tiles["zero"] = flat_tile(0, 0, 0, 0)
    tiles["negative_zero"] = flat_tile(0x8000, 0x8000, 0x8000, 0x8000)
    tiles["infinity"] = flat_tile(POSITIVE_INFINITY, 0xFC00, POSITIVE_INFINITY, ONE)
    tiles["all_ones"] = flat_tile(0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF)

    values = [0, 0x8000, POSITIVE_INFINITY, 0xFC00, QUIET_NAN, 0xFE00, 0x7C01, 0x7FFF,
              0x0001, 0x03FF, 0x8001, ONE, 0xBC00, LARGEST_FINITE, 0xFBFF, 0x0400]
    tiles["specials_mixed"] = [sum(rng.choice(values) << (16 * c) for c in range(COMPONENTS))
                               for _ in range(PIXELS_PER_TILE)]
    tiles["nan_payloads"] = [sum((0x7C00 | rng.randint(1, 0x3FF) | (rng.getrandbits(1) << 15)) << (16 * c)
                                 for c in range(COMPONENTS)) for _ in range(PIXELS_PER_TILE)]
    tiles["denormal"] = [sum((rng.getrandbits(10) | (rng.getrandbits(1) << 15)) << (16 * c)
                             for c in range(COMPONENTS)) for _ in range(PIXELS_PER_TILE)]
    tiles["negative_natural"] = [pixel ^ 0x8000_8000_8000_0000 for pixel in natural_tile(rng)]

    # first row and first column against a flat interior
    edge = []
    for p in range(PIXELS_PER_TILE):
        row, col = divmod(p, TILE_WIDTH)
        value = ONE
        if row == 0:
            value = rng.getrandbits(16)
        elif col == 0:
            value = LARGEST_FINITE - 97 * row
        edge.append(sum(value << (16 * c) for c in range(COMPONENTS)))
    tiles["first_row_and_column"] = edge

    # exponent steps that wrap the 5-bit residual
    tiles["exponent_wrap"] = [sum((((p * 17 + 5 * c) % 32) << 10 | (p * 37) % 1024) << (16 * c)
                                  for c in range(COMPONENTS)) for p in range(PIXELS_PER_TILE)]

    tiles["checker"] = [(0x7BFF if (p // TILE_WIDTH + p) % 2 else 0x0001) * 0x0001_0001_0001_0001
                        for p in range(PIXELS_PER_TILE)]
    tiles["horizontal_ramp"] = [sum((0x2000 + 300 * (p % TILE_WIDTH)) << (16 * c) for c in range(COMPONENTS))
                                for p in range(PIXELS_PER_TILE)]
    tiles["vertical_ramp"] = [sum((0x2000 + 300 * (p // TILE_WIDTH)) << (16 * c) for c in range(COMPONENTS))
                              for p in range(PIXELS_PER_TILE)]
    return tiles
