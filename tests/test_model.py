import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cases  # noqa: E402
from model import fbc_model as fbc  # noqa: E402


def bit_string(value, count):
    return "".join(str((value >> j) & 1) for j in range(count))


def round_trip(tile):
    code = fbc.encode_tile(tile)
    assert len(code.words) == code.size
    assert fbc.decode_tile(list(code.words), code.raw) == tile
    return code


# SAMPLES AND LAYOUT

def test_split_sample():
    assert fbc.split_sample(0x3C00) == (0, 0x3C00)
    assert fbc.split_sample(0xBC00) == (1, 0x3C00)
    assert fbc.split_sample(0xFFFF) == (1, 0x7FFF)
    assert fbc.split_sample(0x8000) == (1, 0)


def test_beats_and_flits():
    pixels = list(range(1, 65))
    beats = fbc.beats_from_pixels(pixels)
    flits = fbc.flits_from_pixels(pixels)
    assert len(beats) == 16 and len(flits) == 32
    assert beats[1] == 5 | (6 << 64) | (7 << 128) | (8 << 192)
    assert flits[3] == 7 | (8 << 64)
    assert fbc.pixels_from_beats(beats) == pixels
    assert fbc.pixels_from_flits(flits) == pixels


def test_sample_order():
    tile = [fbc.make_pixel(4 * p, 4 * p + 1, 4 * p + 2, 4 * p + 3) for p in range(64)]
    assert fbc.samples_from_pixels(tile) == list(range(256))


# PREDICTION AND RESIDUALS

def test_prediction_positions():
    magnitudes = list(range(100, 164))
    assert fbc.predict(magnitudes, 0) == 0
    assert fbc.predict(magnitudes, 5) == magnitudes[4]
    assert fbc.predict(magnitudes, 16) == magnitudes[8]


@pytest.mark.parametrize("a, b, d, expected", [
    (10, 20, 25, 10),
    (10, 20, 20, 10),
    (10, 20, 5, 20),
    (20, 10, 10, 20),
    (10, 20, 14, 16),
    (0x7FFF, 0, 0x2000, 0x5FFF),
])
def test_median_predictor(a, b, d, expected):
    magnitudes = [0] * 64
    magnitudes[9], magnitudes[2], magnitudes[1] = a, b, d
    assert fbc.predict(magnitudes, 10) == expected


def test_residuals_wrap():
    assert fbc.residuals(0x3C00, 0x3C00) == (0, 0)
    assert fbc.residuals(31 << 10, 0) == (1, 0)
    assert fbc.residuals(16 << 10, 0) == (31, 0)
    assert fbc.residuals(15 << 10, 0) == (30, 0)
    assert fbc.residuals(1023, 0) == (0, 1)
    assert fbc.residuals(511, 0) == (0, 1022)
    assert fbc.residuals(512, 0) == (0, 1023)
    for u in range(32):
        assert fbc.fold(fbc.unfold(u)) == u


# CODEWORDS

@pytest.mark.parametrize("u, k, width, bits", [
    (0, 0, 5, "0"),
    (5, 1, 5, "1101"),
    (7, 0, 5, "11111110"),
    (8, 0, 5, "11111111" "00010"),
    (31, 1, 5, "11111111" "11111"),
    (31, 4, 5, "10" "1111"),
    (127, 4, 10, "11111110" "1111"),
    (128, 4, 10, "11111111" "0000000100"),
    (1023, 9, 10, "10" "111111111"),
])
def test_codeword_bits(u, k, width, bits):
    value, length = fbc.codeword(u, k, width)
    assert length == len(bits)
    assert bit_string(value, length) == bits


def test_escape_lengths():
    assert (fbc.EXPONENT_ESCAPE_BITS, fbc.MANTISSA_ESCAPE_BITS, fbc.LONGEST_SAMPLE_BITS) == (13, 18, 32)
    assert fbc.codeword(31, 0, 5)[1] == 13
    assert fbc.codeword(1023, 0, 10)[1] == 18
    assert max(fbc.codeword(u, k, 5)[1] for u in range(32) for k in range(5)) == 13
    assert max(fbc.codeword(u, k, 10)[1] for u in range(1024) for k in range(10)) == 18
    assert fbc.sample_code(1, 31, 1023, 0, 0)[1] == 32


def test_hand_coded_flat_tile():
    # Pixel 0 of a tile of ones: R and G predict 0 from the initial context
    # (ke 1, km 4), so the exponent residual 30 escapes; B and A then see
    # Ae 62, Am 16, N 3 (ke 4, km 3).
    code = round_trip(cases.flat_tile())
    assert code.sample_bits[:4] == [19, 19, 11, 11]
    assert code.rice[:4] == [(1, 4), (1, 4), (4, 3), (4, 3)]
    first = "0" "11111111" "01111" "00000"
    third = "0" "10" "0111" "0000"
    assert bit_string(code.words[0], 60) == first + first + third + third


# CONTEXTS

def test_context_initial_state():
    state = fbc.ContextState()
    assert state.snapshot() == [(2, 16, 1)] * 32
    assert state.parameters(7) == (1, 4)
    assert fbc.rice_parameter(2, 2, 4) == 0
    assert fbc.rice_parameter(3, 1, 4) == 2
    assert fbc.rice_parameter(1000, 1, 4) == 4
    assert fbc.rice_parameter(1000, 1, 9) == 9
    assert fbc.rice_parameter(512, 1, 9) == 9
    assert fbc.rice_parameter(511, 1, 9) == 9
    assert fbc.rice_parameter(256, 1, 9) == 8


def test_context_restarts_every_tile():
    rng = random.Random(7)
    first = cases.natural_tile(rng)
    second = cases.natural_tile(rng)
    alone = fbc.encode_tile(second)
    fbc.encode_tile(first)
    assert fbc.encode_tile(second) == alone
    assert alone.rice[0] == (1, 4)


def test_halving():
    state = fbc.ContextState()
    for _ in range(62):
        state.update([(3, 1, 2)])
    assert state.snapshot()[3] == (64, 140, 63)
    state.update([(3, 1, 2)])
    assert state.snapshot()[3] == (32, 71, 32)

    state = fbc.ContextState()
    for _ in range(31):
        state.update([(5, 0, 0), (5, 3, 9)])
    assert state.snapshot()[5] == (95, 295, 63)
    state.update([(5, 31, 1023), (5, 31, 1023)])
    assert state.snapshot()[5] == ((95 + 62) >> 1, (295 + 2046) >> 1, 32)


def test_merged_update():
    state = fbc.ContextState()
    state.update([(9, 4, 100), (9, 6, 50)])
    assert state.snapshot()[9] == (12, 166, 3)
    assert state.snapshot()[8] == (2, 16, 1)


def encode_sequentially(pixels):
    # Deliberately wrong: the second sample of a clock reads the state after
    # the first one's update.
    samples = fbc.samples_from_pixels(pixels)
    magnitudes = [[fbc.split_sample(samples[4 * p + c])[1] for p in range(64)] for c in range(4)]
    state = fbc.ContextState()
    lengths = []
    for s in range(256):
        p, c = divmod(s, 4)
        prediction = fbc.predict(magnitudes[c], p)
        context = fbc.context_of(prediction)
        ue, um = fbc.residuals(magnitudes[c][p], prediction)
        ke, km = state.parameters(context)
        lengths.append(fbc.sample_code(0, ue, um, ke, km)[1])
        state.update([(context, ue, um)])
    return lengths


def test_same_context_pairs():
    for tile in cases.same_context_tiles():
        code = round_trip(tile)
        shared = [clock for clock in range(128) if code.contexts[2 * clock] == code.contexts[2 * clock + 1]]
        assert len(shared) >= 10
        for clock in shared:
            assert code.rice[2 * clock] == code.rice[2 * clock + 1]
        assert encode_sequentially(tile) != code.sample_bits


def test_next_clock_sees_update():
    code = fbc.encode_tile(cases.flat_tile(0x3C00, 0x3C00, 0x3C00, 0x3C00))
    assert code.contexts[:3] == [0, 0, 0]
    state = fbc.ContextState()
    state.update([(0,) + code.residuals[0], (0,) + code.residuals[1]])
    assert code.rice[2] == state.parameters(0)


# ROUND TRIP

def test_round_trip_noise():
    rng = random.Random(11)
    for _ in range(40):
        code = round_trip(cases.noise_tile(rng))
        assert code.raw


def test_round_trip_natural_frame():
    rng = random.Random(12)
    tiles = cases.natural_frame(rng, 6, 4)
    codes = [round_trip(tile) for tile in tiles]
    assert not any(code.raw for code in codes)
    assert sum(code.size for code in codes) < 14 * len(codes)


def test_round_trip_special_values():
    rng = random.Random(13)
    for tile in cases.special_tiles(rng).values():
        round_trip(tile)


def test_round_trip_structured():
    rng = random.Random(14)
    tiles = cases.same_context_tiles() + [cases.longest_code_tile(), cases.longest_code_tile(recover=True)]
    tiles += [cases.noisy_tail_tile(rng, clocks) for clocks in (16, 9, 1)]
    for _ in range(30):
        tile = cases.noise_tile(rng)
        for p in rng.sample(range(64), rng.randint(1, 64)):
            tile[p] = tile[max(p - 1, 0)] ^ rng.getrandbits(rng.randint(0, 12))
        tiles.append(tile)
    for tile in tiles:
        round_trip(tile)


def test_coded_stream_of_raw_tile_decodes():
    code = fbc.encode_tile(cases.noise_tile(random.Random(15)))
    assert code.raw and len(code.coded_words) > 16
    assert fbc.decode_tile(code.coded_words, False) == fbc.decode_tile(code.words, True)


def test_decoder_rejects_short_stream():
    code = fbc.encode_tile(cases.natural_tile(random.Random(16)))
    with pytest.raises(ValueError):
        fbc.decode_tile(code.words[:-1], False)


# PACKED FORMAT

def test_raw_rule_boundary():
    rng = random.Random(17)
    at_limit = fbc.encode_tile(cases.tile_with_bits(rng, 4096))
    assert (at_limit.bits, at_limit.raw, at_limit.size) == (4096, False, 16)
    assert at_limit.words == at_limit.coded_words

    tile = cases.tile_with_bits(rng, 4097)
    past_limit = fbc.encode_tile(tile)
    assert (past_limit.bits, past_limit.raw, past_limit.size) == (4097, True, 16)
    assert past_limit.words == fbc.beats_from_pixels(tile)
    assert len(past_limit.coded_words) == 17


def test_size_and_padding():
    rng = random.Random(18)
    for target in (1000, 2049, 3072, 3073):
        code = fbc.encode_tile(cases.tile_with_bits(rng, target))
        assert code.bits == target
        assert code.size == math.ceil(target / 256)
        assert sum(code.sample_bits) == target
        assert code.words[-1] >> (target - 256 * (code.size - 1)) == 0


def test_longest_sample_in_tail():
    rng = random.Random(19)
    tile = cases.noisy_tail_tile(rng)
    code = round_trip(tile)
    assert code.sample_bits[224:] == [32] * 32
    assert code.bits <= 4096 and not code.raw
    assert fbc.coded_words_completed(code, 112, 127) == 4
    assert fbc.coded_words_completed(code, 0, 127) == code.bits // 256
    assert fbc.busiest_window(code)[1] == 4


def test_longest_code_tile_goes_raw():
    code = fbc.encode_tile(cases.longest_code_tile())
    assert code.raw
    assert max(code.sample_bits) == 32


# MEMORY IMAGE

def test_header_word():
    assert fbc.header_word(3, False) == 0x8000_0003
    assert fbc.header_word(16, True) == 0x8000_0030
    assert fbc.header_word(16, False) == 0x8000_0010


def test_frame_writes_partial_group():
    rng = random.Random(20)
    tiles = [cases.natural_tile(rng) for _ in range(9)] + [cases.noise_tile(rng) for _ in range(2)]
    codes = [fbc.encode_tile(tile) for tile in tiles]
    frame_base = 0x12_3456_7800
    header_base = 0x0F_0000_0120
    bursts = fbc.frame_writes(tiles, frame_base, header_base)

    addresses = [burst.addr for burst in bursts]
    expected = [frame_base + 512 * t for t in range(8)] + [header_base]
    expected += [frame_base + 512 * t for t in range(8, 11)] + [header_base + 32]
    assert addresses == expected

    for t, burst in enumerate(bursts[:8] + bursts[9:12]):
        assert burst.beats == [(word, 0xFFFF_FFFF) for word in codes[t].words]

    full, partial = bursts[8], bursts[12]
    assert full.length == 1 and partial.length == 1
    assert full.beats[0][1] == 0xFFFF_FFFF
    assert partial.beats[0][1] == 0x0000_0FFF
    for slot in range(8):
        assert (full.beats[0][0] >> (32 * slot)) & 0xFFFF_FFFF == fbc.header_word(codes[slot].size, codes[slot].raw)
    assert (partial.beats[0][0] >> 64) & 0xFFFF_FFFF == fbc.header_word(16, True)
    assert partial.beats[0][0] >> 96 == 0


def test_frame_of_whole_groups():
    rng = random.Random(21)
    tiles = [cases.natural_tile(rng) for _ in range(16)]
    bursts = fbc.frame_writes(tiles, 0x10000, 0x200)
    assert len(bursts) == 18
    assert (bursts[8].addr, bursts[17].addr) == (0x200, 0x220)
    assert all(bursts[index].beats[0][1] == 0xFFFF_FFFF for index in (8, 17))


def test_memory_image_decodes():
    rng = random.Random(22)
    tiles = cases.natural_frame(rng, 3, 3) + [cases.noise_tile(rng)]
    memory = fbc.memory_image(fbc.frame_writes(tiles, 0x4000, 0x100))
    assert memory[0x100 + 36 + 3] == 0x80
    assert 0x100 + 40 not in memory
    assert fbc.decode_frame(memory, 0x4000, 0x100, len(tiles)) == tiles


def test_frame_writes_alignment():
    with pytest.raises(ValueError):
        fbc.frame_writes([cases.flat_tile()], 0x100, 0)
    with pytest.raises(ValueError):
        fbc.frame_writes([cases.flat_tile()], 0, 0x10)


# CONTENT GENERATORS

def test_tile_with_bits_exact():
    rng = random.Random(23)
    for target in (4096, 4097, 4095, 4352):
        assert fbc.encode_tile(cases.tile_with_bits(rng, target)).bits == target


def test_generators_repeat():
    assert cases.noisy_tail_tile(random.Random(5)) == cases.noisy_tail_tile(random.Random(5))
    assert cases.natural_frame(random.Random(6), 2, 2) == cases.natural_frame(random.Random(6), 2, 2)
    assert cases.tile_with_bits(random.Random(7), 4096) == cases.tile_with_bits(random.Random(7), 4096)
