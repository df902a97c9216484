from dataclasses import dataclass, field

# TILE AND STREAM SIZES

PIXELS_PER_TILE = 64
SAMPLES_PER_TILE = 256
COMPONENTS = 4
TILE_WIDTH = 8
CLOCKS_PER_TILE = 128

WORD_BITS = 256
BEATS_PER_TILE = 16
FLITS_PER_TILE = 32
CODED_LIMIT_BITS = 4096
TILE_SLOT_BYTES = 512
BEAT_BYTES = 32
TILES_PER_GROUP = 8

# CODING CONSTANTS

EXPONENT_BITS = 5
MANTISSA_BITS = 10
CONTEXT_COUNT = 32
UNARY_LIMIT = 8
EXPONENT_K_MAX = 4
MANTISSA_K_MAX = 9
INITIAL_AE = 2
INITIAL_AM = 16
INITIAL_N = 1
HALVE_AT = 64

EXPONENT_ESCAPE_BITS = UNARY_LIMIT + EXPONENT_BITS
MANTISSA_ESCAPE_BITS = UNARY_LIMIT + MANTISSA_BITS
LONGEST_SAMPLE_BITS = 1 + EXPONENT_ESCAPE_BITS + MANTISSA_ESCAPE_BITS

ALL_STROBES = (1 << BEAT_BYTES) - 1
PIXEL_MASK = (1 << 64) - 1
WORD_MASK = (1 << WORD_BITS) - 1


# SAMPLES AND PIXELS

def split_sample(x):
    return (x >> 15) & 1, x & 0x7FFF


def join_sample(sign, magnitude):
    return (sign << 15) | magnitude


def pixel_samples(pixel):
    return [(pixel >> (16 * c)) & 0xFFFF for c in range(COMPONENTS)]


def make_pixel(r, g, b, a):
    return r | (g << 16) | (b << 32) | (a << 48)


def samples_from_pixels(pixels):
    return [s for pixel in pixels for s in pixel_samples(pixel)]


def pixels_from_samples(samples):
    return [make_pixel(*samples[4 * p:4 * p + 4]) for p in range(PIXELS_PER_TILE)]


# PREDICTION

def median_predictor(a, b, d):
    if d >= max(a, b):
        return min(a, b)
    if d <= min(a, b):
        return max(a, b)
    return a + b - d


def predict(magnitudes, p):
    """Prediction for pixel p from the magnitudes of one component, indexed by pixel.

    Only pixels before p are read, so a decoder can pass a partly filled list.
    """
    row, col = divmod(p, TILE_WIDTH)
    if row == 0 and col == 0:
        return 0
    if row == 0:
        return magnitudes[p - 1]
    if col == 0:
        return magnitudes[p - TILE_WIDTH]
    return median_predictor(magnitudes[p - 1], magnitudes[p - TILE_WIDTH],
                            magnitudes[p - TILE_WIDTH - 1])


# RESIDUALS

def fold(d):
    return 2 * d if d >= 0 else -2 * d - 1


def unfold(u):
    return u >> 1 if u & 1 == 0 else -((u + 1) >> 1)


def signed_field(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def residuals(magnitude, prediction):
    de = signed_field((magnitude >> MANTISSA_BITS) - (prediction >> MANTISSA_BITS), EXPONENT_BITS)
    dm = signed_field(magnitude - prediction, MANTISSA_BITS)
    return fold(de), fold(dm)


def apply_residuals(prediction, ue, um):
    exponent = ((prediction >> MANTISSA_BITS) + unfold(ue)) & ((1 << EXPONENT_BITS) - 1)
    mantissa = (prediction + unfold(um)) & ((1 << MANTISSA_BITS) - 1)
    return (exponent << MANTISSA_BITS) | mantissa


def context_of(prediction):
    return prediction >> MANTISSA_BITS


# CONTEXT STATE

def rice_parameter(accumulator, count, k_max):
    for k in range(k_max + 1):
        if count << k >= accumulator:
            return k
    return k_max


class ContextState:
    def __init__(self):
        self.ae = [INITIAL_AE] * CONTEXT_COUNT
        self.am = [INITIAL_AM] * CONTEXT_COUNT
        self.n = [INITIAL_N] * CONTEXT_COUNT

    def parameters(self, context):
        return (rice_parameter(self.ae[context], self.n[context], EXPONENT_K_MAX),
                rice_parameter(self.am[context], self.n[context], MANTISSA_K_MAX))

    def update(self, hits):
        """Apply one clock's samples, given as (context, ue, um), in one merged step."""
        touched = set()
        for context, ue, um in hits:
            self.ae[context] += ue
            self.am[context] += um
            self.n[context] += 1
            touched.add(context)
        for context in touched:
            if self.n[context] >= HALVE_AT:
                self.ae[context] >>= 1
                self.am[context] >>= 1
                self.n[context] >>= 1

    def snapshot(self):
        return list(zip(self.ae, self.am, self.n))


# CODEWORDS

def codeword(u, k, width):
    """Return (value, length) with the first stream bit in bit 0 of value."""
    q = u >> k
    if q < UNARY_LIMIT:
        return ((1 << q) - 1) | ((u & ((1 << k) - 1)) << (q + 1)), q + 1 + k
    return ((1 << UNARY_LIMIT) - 1) | (u << UNARY_LIMIT), UNARY_LIMIT + width


def codeword_length(u, k, width):
    q = u >> k
    return q + 1 + k if q < UNARY_LIMIT else UNARY_LIMIT + width


def sample_code(sign, ue, um, ke, km):
    exponent_value, exponent_length = codeword(ue, ke, EXPONENT_BITS)
    mantissa_value, mantissa_length = codeword(um, km, MANTISSA_BITS)
    value = sign | (exponent_value << 1) | (mantissa_value << (1 + exponent_length))
    return value, 1 + exponent_length + mantissa_length


# BEATS AND FLITS

def beats_from_pixels(pixels):
    return [sum(pixels[4 * b + j] << (64 * j) for j in range(4)) for b in range(BEATS_PER_TILE)]


def pixels_from_beats(beats):
    return [(beats[p // 4] >> (64 * (p % 4))) & PIXEL_MASK for p in range(PIXELS_PER_TILE)]


def flits_from_pixels(pixels):
    return [pixels[2 * i] | (pixels[2 * i + 1] << 64) for i in range(FLITS_PER_TILE)]


def pixels_from_flits(flits):
    return [(flits[p // 2] >> (64 * (p % 2))) & PIXEL_MASK for p in range(PIXELS_PER_TILE)]


def words_from_stream(stream, bits):
    count = -(-bits // WORD_BITS)
    return [(stream >> (WORD_BITS * w)) & WORD_MASK for w in range(count)]


# ENCODER

@dataclass
class TileCode:
    words: list
    size: int
    raw: bool
    bits: int
    sample_bits: list
    contexts: list
    rice: list
    residuals: list = field(default_factory=list)   # (ue, um) per sample
    coded_words: list = field(default_factory=list)  # whole coded stream, even when raw
    clock_bits: list = field(default_factory=list)   # stream bits added in each clock


def encode_tile(pixels):
    if len(pixels) != PIXELS_PER_TILE:
        raise ValueError("a tile holds %d pixels" % PIXELS_PER_TILE)
    samples = samples_from_pixels(pixels)
    magnitudes = [[split_sample(samples[4 * p + c])[1] for p in range(PIXELS_PER_TILE)]
                  for c in range(COMPONENTS)]
    state = ContextState()
    stream = 0
    position = 0
    sample_bits, contexts, rice, residual_list, clock_bits = [], [], [], [], []

    for clock in range(CLOCKS_PER_TILE):
        hits = []
        start = position
        for s in (2 * clock, 2 * clock + 1):
            p, c = divmod(s, COMPONENTS)
            sign, magnitude = split_sample(samples[s])
            prediction = predict(magnitudes[c], p)
            context = context_of(prediction)
            ue, um = residuals(magnitude, prediction)
            ke, km = state.parameters(context)
            value, length = sample_code(sign, ue, um, ke, km)

            stream |= value << position
            position += length
            sample_bits.append(length)
            contexts.append(context)
            rice.append((ke, km))
            residual_list.append((ue, um))
            hits.append((context, ue, um))

        # both samples read the state above before either update is written
        state.update(hits)
        clock_bits.append(position - start)

    coded_words = words_from_stream(stream, position)
    raw = position > CODED_LIMIT_BITS
    words = beats_from_pixels(pixels) if raw else coded_words
    return TileCode(words=words, size=len(words), raw=raw, bits=position,
                    sample_bits=sample_bits, contexts=contexts, rice=rice,
                    residuals=residual_list, coded_words=coded_words, clock_bits=clock_bits)


# DECODER

class StreamReader:
    def __init__(self, words):
        self.stream = 0
        for w, word in enumerate(words):
            self.stream |= (word & WORD_MASK) << (WORD_BITS * w)
        self.length = WORD_BITS * len(words)
        self.position = 0

    def read(self, count):
        if self.position + count > self.length:
            raise ValueError("coded tile ends inside a sample")
        value = (self.stream >> self.position) & ((1 << count) - 1)
        self.position += count
        return value

    def codeword(self, k, width):
        q = 0
        while q < UNARY_LIMIT and self.read(1):
            q += 1
        if q == UNARY_LIMIT:
            return self.read(width)
        u = (q << k) | self.read(k)
        if u >> width:
            raise ValueError("residual wider than its field")
        return u


def decode_tile(words, raw):
    if raw:
        if len(words) != BEATS_PER_TILE:
            raise ValueError("a raw tile holds %d words" % BEATS_PER_TILE)
        return pixels_from_beats(words)

    reader = StreamReader(words)
    magnitudes = [[0] * PIXELS_PER_TILE for _ in range(COMPONENTS)]
    samples = [0] * SAMPLES_PER_TILE
    state = ContextState()

    for clock in range(CLOCKS_PER_TILE):
        hits = []
        for s in (2 * clock, 2 * clock + 1):
            p, c = divmod(s, COMPONENTS)
            prediction = predict(magnitudes[c], p)
            context = context_of(prediction)
            ke, km = state.parameters(context)
            sign = reader.read(1)
            ue = reader.codeword(ke, EXPONENT_BITS)
            um = reader.codeword(km, MANTISSA_BITS)
            magnitude = apply_residuals(prediction, ue, um)
            magnitudes[c][p] = magnitude
            samples[s] = join_sample(sign, magnitude)
            hits.append((context, ue, um))
        state.update(hits)

    return pixels_from_samples(samples)


# WRITE QUEUE HELPERS

def coded_word_end_clocks(code):
    """Clock in which each whole coded word is completed, up to the raw limit."""
    ends = []
    total = 0
    for clock, added in enumerate(code.clock_bits):
        total += added
        while (len(ends) + 1) * WORD_BITS <= min(total, CODED_LIMIT_BITS):
            ends.append(clock)
    return ends


def coded_words_completed(tile_or_code, first_clock, last_clock):
    """Whole coded words completed in clocks first_clock to last_clock, both included.

    The partial last word, written after the tile's last clock, is not counted.
    """
    code = tile_or_code if isinstance(tile_or_code, TileCode) else encode_tile(tile_or_code)
    return sum(1 for clock in coded_word_end_clocks(code) if first_clock <= clock <= last_clock)


def busiest_window(tile_or_code, clocks=16):
    """(first clock, words) of the window of the given length completing most coded words."""
    code = tile_or_code if isinstance(tile_or_code, TileCode) else encode_tile(tile_or_code)
    best = (0, -1)
    for first in range(CLOCKS_PER_TILE - clocks + 1):
        words = coded_words_completed(code, first, first + clocks - 1)
        if words > best[1]:
            best = (first, words)
    return best


# MEMORY IMAGE

@dataclass
class AxiBurst:
    addr: int
    beats: list  # (data256, strb32)

    @property
    def length(self):
        return len(self.beats)


def header_word(size, raw):
    return (size & 0x1F) | (int(bool(raw)) << 5) | (1 << 31)


def header_fields(word):
    return word & 0x1F, bool((word >> 5) & 1), bool((word >> 31) & 1)


def frame_writes(tiles, frame_base, header_base, codes=None):
    if frame_base % TILE_SLOT_BYTES or header_base % BEAT_BYTES:
        raise ValueError("frame base must be 512-byte and header base 32-byte aligned")
    if codes is None:
        codes = [encode_tile(tile) for tile in tiles]
    bursts = []
    header_data = 0
    header_strobes = 0

    for t, code in enumerate(codes):
        bursts.append(AxiBurst(frame_base + TILE_SLOT_BYTES * t,
                               [(word, ALL_STROBES) for word in code.words]))
        slot = t % TILES_PER_GROUP
        header_data |= header_word(code.size, code.raw) << (32 * slot)
        header_strobes |= 0xF << (4 * slot)

        if slot == TILES_PER_GROUP - 1 or t == len(codes) - 1:
            address = header_base + BEAT_BYTES * (t // TILES_PER_GROUP)
            bursts.append(AxiBurst(address, [(header_data, header_strobes)]))
            header_data = 0
            header_strobes = 0

    return bursts


def memory_image(bursts, memory=None):
    memory = {} if memory is None else memory
    for burst in bursts:
        for index, (data, strobes) in enumerate(burst.beats):
            base = burst.addr + BEAT_BYTES * index
            for byte in range(BEAT_BYTES):
                if (strobes >> byte) & 1:
                    memory[base + byte] = (data >> (8 * byte)) & 0xFF
    return memory


def read_beat(memory, address):
    return sum(memory.get(address + byte, 0) << (8 * byte) for byte in range(BEAT_BYTES))


def decode_frame(memory, frame_base, header_base, tile_count):
    """Rebuild a frame's tiles from a memory image, reading each header first."""
    tiles = []
    for t in range(tile_count):
        group = read_beat(memory, header_base + BEAT_BYTES * (t // TILES_PER_GROUP))
        size, raw, written = header_fields((group >> (32 * (t % TILES_PER_GROUP))) & 0xFFFFFFFF)
        if not written:
            raise ValueError("tile %d has no header" % t)
        address = frame_base + TILE_SLOT_BYTES * t
        words = [read_beat(memory, address + BEAT_BYTES * w) for w in range(size)]
        tiles.append(decode_tile(words, raw))
    return tiles
