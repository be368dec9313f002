import sys
from dataclasses import dataclass, field
from pathlib import Path

# FORMAT CONSTANTS

SAMPLES = 16
COMPONENTS = 4
SEED_BITS = 8
RAW_BITS = 128
MIN_CODED_BITS = 23
WORD_BITS = 128
WORD_BYTES = 16
HEADER_BYTES = 8
STRIP_HEADER_BYTES = 1024
MAX_WIDTH = 128
MAX_STRIPS = 1024
ADDRESS_BITS = 40
OFFSET_BITS = 24
FIELD_BITS = 10
WORD_MASK = (1 << WORD_BITS) - 1
HEADER_MASK = (1 << 64) - 1


class FormatError(ValueError):
    pass


# RESIDUALS AND FOLDING

def residuals(samples):
    if len(samples) != SAMPLES:
        raise ValueError("a component block has 16 samples")
    result = []
    for i in range(1, SAMPLES):
        row, col = divmod(i, 4)
        if row == 0:
            e = samples[i] - samples[i - 1]
        elif col == 0:
            e = samples[i] - samples[i - 4]
        else:
            e = (samples[i] - samples[i - 4]) - (samples[i - 1] - samples[i - 5])
        result.append(e)
    return result


def inverse_residuals(seed, errors):
    samples = [seed] + [0] * (SAMPLES - 1)
    for i in range(1, SAMPLES):
        row, col = divmod(i, 4)
        e = errors[i - 1]
        if row == 0:
            samples[i] = samples[i - 1] + e
        elif col == 0:
            samples[i] = samples[i - 4] + e
        else:
            samples[i] = e + samples[i - 4] + samples[i - 1] - samples[i - 5]
    return samples


def fold(e):
    return 2 * e if e >= 0 else -2 * e - 1


def unfold(u):
    return u >> 1 if u % 2 == 0 else -((u + 1) >> 1)


def coded_lengths(samples):
    folded = [fold(e) for e in residuals(samples)]
    return [SEED_BITS + 15 * k + sum((u >> k) + 1 for u in folded) for k in range(4)]


# SEGMENTS

@dataclass(frozen=True)
class Segment:
    bits: int
    length: int      # bits in the stream, 128 for raw
    raw: bool
    k: int

    def header_field(self):
        if self.raw:
            return 1
        return (self.length << 3) | (self.k << 1)


def parse_field(value):
    raw = bool(value & 1)
    k = (value >> 1) & 3
    length = (value >> 3) & 0x7F
    if raw:
        if k != 0 or length != 0:
            raise FormatError(f"raw field with k {k} and length {length}")
        return True, 0, RAW_BITS
    if length < MIN_CODED_BITS:
        raise FormatError(f"coded length {length} below {MIN_CODED_BITS}")
    return False, k, length


def encode_component(samples):
    if any(not 0 <= s <= 255 for s in samples):
        raise ValueError("samples are 8 bits")
    lengths = coded_lengths(samples)
    best = min(range(4), key=lambda k: (lengths[k], k))

    # raw fallback
    if lengths[best] >= RAW_BITS:
        return Segment(pack_samples(samples), RAW_BITS, True, 0)

    # seed, remainders, unary field
    k = best
    folded = [fold(e) for e in residuals(samples)]
    bits = samples[0]
    position = SEED_BITS
    for u in folded:
        bits |= (u & ((1 << k) - 1)) << position
        position += k
    for u in folded:
        q = u >> k
        bits |= ((1 << q) - 1) << position
        position += q + 1
    assert position == lengths[k]
    return Segment(bits, position, False, k)


def decode_component(stream, offset, raw, k, length):
    segment = (stream >> offset) & ((1 << RAW_BITS) - 1)
    if raw:
        return [(segment >> (8 * i)) & 0xFF for i in range(SAMPLES)]

    seed = segment & 0xFF
    position = SEED_BITS
    remainders = []
    for _ in range(SAMPLES - 1):
        remainders.append((segment >> position) & ((1 << k) - 1))
        position += k

    # unary field
    quotients = []
    for _ in range(SAMPLES - 1):
        q = 0
        while (segment >> position) & 1:
            q += 1
            position += 1
            if position >= length:
                raise FormatError("unary field runs past the segment length")
        position += 1
        quotients.append(q)
    if position != length:
        raise FormatError(f"segment decodes to {position} bits, header says {length}")

    errors = [unfold((q << k) | r) for q, r in zip(quotients, remainders)]
    samples = inverse_residuals(seed, errors)
    if any(not 0 <= s <= 255 for s in samples):
        raise FormatError("decoded sample out of range")
    return samples


def component_block(pixels, component):
    return [(p >> (8 * component)) & 0xFF for p in pixels]


def pack_samples(samples):
    value = 0
    for i, s in enumerate(samples):
        value |= s << (8 * i)
    return value


def merge_components(components):
    return [sum(components[c][i] << (8 * c) for c in range(COMPONENTS)) for i in range(SAMPLES)]


# BLOCKS AND HEADERS

def encode_block(pixels):
    return [encode_component(component_block(pixels, c)) for c in range(COMPONENTS)]


def make_header(offset, segments):
    if not 0 <= offset < (1 << OFFSET_BITS):
        raise ValueError("offset does not fit 24 bits")
    header = offset
    for c, segment in enumerate(segments):
        header |= segment.header_field() << (OFFSET_BITS + FIELD_BITS * c)
    return header


def parse_header(header):
    offset = header & ((1 << OFFSET_BITS) - 1)
    fields = [parse_field((header >> (OFFSET_BITS + FIELD_BITS * c)) & 0x3FF) for c in range(COMPONENTS)]
    if header >> (OFFSET_BITS + FIELD_BITS * COMPONENTS):
        raise FormatError("header wider than 64 bits")
    return offset, fields


def header_length(header):
    offset, fields = parse_header(header)
    return offset + sum(length for _, _, length in fields)


# SURFACES

class Surface:
    def __init__(self, width, strips, lines=None):
        if not 1 <= width <= MAX_WIDTH or not 1 <= strips <= MAX_STRIPS:
            raise ValueError(f"surface {width} x {strips} blocks out of range")
        self.width = width
        self.strips = strips
        if lines is None:
            lines = [[0] * (4 * width) for _ in range(4 * strips)]
        if len(lines) != 4 * strips or any(len(line) != 4 * width for line in lines):
            raise ValueError("line count or line length does not match the surface size")
        if any(not 0 <= p < (1 << 32) for line in lines for p in line):
            raise ValueError("pixels are 32 bits")
        self.lines = lines

    def block(self, strip, block):
        return [self.lines[4 * strip + row][4 * block + col] for row in range(4) for col in range(4)]

    def set_block(self, strip, block, pixels):
        for i, p in enumerate(pixels):
            row, col = divmod(i, 4)
            self.lines[4 * strip + row][4 * block + col] = p

    def __eq__(self, other):
        return (isinstance(other, Surface) and self.width == other.width
                and self.strips == other.strips and self.lines == other.lines)


@dataclass
class EncodedStrip:
    width: int
    headers: list = field(default_factory=list)
    segments: list = field(default_factory=list)   # four per block
    total_bits: int = 0
    stream: int = 0

    @property
    def word_count(self):
        return -(-self.total_bits // WORD_BITS)

    @property
    def words(self):
        return [(self.stream >> (WORD_BITS * w)) & WORD_MASK for w in range(self.word_count)]

    @property
    def header_beats(self):
        beats = []
        for j in range(-(-self.width // 2)):
            low = self.headers[2 * j]
            high = self.headers[2 * j + 1] if 2 * j + 1 < self.width else 0
            beats.append(low | (high << 64))
        return beats

    @property
    def block_last_words(self):
        result = []
        for b, header in enumerate(self.headers):
            end = header_length(header)
            result.append((end - 1) // WORD_BITS)
        return result


def encode_strip(surface, strip):
    encoded = EncodedStrip(surface.width)
    offset = 0
    for b in range(surface.width):
        segments = encode_block(surface.block(strip, b))
        encoded.headers.append(make_header(offset, segments))
        encoded.segments.extend(segments)
        for segment in segments:
            encoded.stream |= segment.bits << offset
            offset += segment.length
    encoded.total_bits = offset
    return encoded


def encode_surface(surface):
    return [encode_strip(surface, s) for s in range(surface.strips)]


def decode_strip(headers, words, width):
    if len(headers) < width:
        raise FormatError("fewer headers than blocks")
    stream = 0
    for w, word in enumerate(words):
        stream |= (word & WORD_MASK) << (WORD_BITS * w)
    total_bits = header_length(headers[width - 1])
    if -(-total_bits // WORD_BITS) != len(words):
        raise FormatError(f"{len(words)} words given, last header needs {-(-total_bits // WORD_BITS)}")

    # running offset, checked against every header
    blocks = []
    offset = 0
    for b in range(width):
        header_offset, fields = parse_header(headers[b])
        if header_offset != offset:
            raise FormatError(f"block {b} header offset {header_offset}, running offset {offset}")
        components = []
        for raw, k, length in fields:
            components.append(decode_component(stream, offset, raw, k, length))
            offset += length
        blocks.append(merge_components(components))
    if stream >> total_bits:
        raise FormatError("last word is not zero above the last segment")
    return blocks


# MEMORY IMAGE

def check_descriptor(width, strips, header_base, data_base, data_pitch):
    for name, value in (("header base", header_base), ("data base", data_base), ("data pitch", data_pitch)):
        if value % 256:
            raise ValueError(f"{name} {value:#x} is not a multiple of 256 bytes")
    if data_pitch < 64 * width:
        raise ValueError(f"data pitch {data_pitch} below {64 * width} bytes")
    if header_base + strips * STRIP_HEADER_BYTES > (1 << ADDRESS_BITS):
        raise ValueError("header region beyond 40-bit address space")
    if data_base + strips * data_pitch > (1 << ADDRESS_BITS):
        raise ValueError("data region beyond 40-bit address space")


def write_memory(encoded, header_base, data_base, data_pitch, memory=None):
    width = encoded[0].width
    check_descriptor(width, len(encoded), header_base, data_base, data_pitch)
    if memory is None:
        memory = {}
    for s, strip in enumerate(encoded):
        for j, beat in enumerate(strip.header_beats):
            memory[header_base + s * STRIP_HEADER_BYTES + j * WORD_BYTES] = beat
        for w, word in enumerate(strip.words):
            memory[data_base + s * data_pitch + w * WORD_BYTES] = word
    return memory


def read_word(memory, address):
    if address not in memory:
        raise FormatError(f"read of unwritten word at {address:#012x}")
    return memory[address]


def decode_memory(memory, width, strips, header_base, data_base, data_pitch):
    check_descriptor(width, strips, header_base, data_base, data_pitch)
    surface = Surface(width, strips)
    for s in range(strips):
        headers = []
        for j in range(-(-width // 2)):
            beat = read_word(memory, header_base + s * STRIP_HEADER_BYTES + j * WORD_BYTES)
            headers.extend([beat & HEADER_MASK, beat >> 64])
        word_count = -(-header_length(headers[width - 1]) // WORD_BITS)
        words = [read_word(memory, data_base + s * data_pitch + w * WORD_BYTES) for w in range(word_count)]
        for b, pixels in enumerate(decode_strip(headers, words, width)):
            surface.set_block(s, b, pixels)
    return surface


def encode_to_memory(surface, header_base, data_base, data_pitch):
    return write_memory(encode_surface(surface), header_base, data_base, data_pitch)


# PORT ORDER

def pixel_beats(surface):
    beats = []
    for s in range(surface.strips):
        for b in range(surface.width):
            for row in range(4):
                line = surface.lines[4 * s + row]
                beats.append(sum(line[4 * b + j] << (32 * j) for j in range(4)))
    return beats


def surface_from_beats(beats, width, strips):
    if len(beats) != 4 * width * strips:
        raise ValueError(f"{len(beats)} beats for a surface of {4 * width * strips}")
    surface = Surface(width, strips)
    index = 0
    for s in range(strips):
        for b in range(width):
            for row in range(4):
                for j in range(4):
                    surface.lines[4 * s + row][4 * b + j] = (beats[index] >> (32 * j)) & 0xFFFFFFFF
                index += 1
    return surface


def display_stream(surface):
    entries = []
    for line in surface.lines:
        for x in range(0, len(line), 2):
            entries.append(line[x] | (line[x + 1] << 32))
    return entries


def strip_word_counts(encoded):
    return [strip.word_count for strip in encoded]


def block_last_words(encoded):
    return [strip.block_last_words for strip in encoded]


# COMMAND LINE

def main(arguments):
    if len(arguments) < 2 or arguments[0] != "stats":
        print("usage: fbc_model.py stats CASE.json ...", file=sys.stderr)
        return 2
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    from model.content import load_case

    for path in arguments[1:]:
        case = load_case(path)
        surface = case.surface
        encoded = encode_surface(surface)
        words = strip_word_counts(encoded)
        segments = [segment for strip in encoded for segment in strip.segments]
        raw = sum(segment.raw for segment in segments)
        ratio = 4 * surface.width * surface.strips / sum(words)
        print(f"{case.name}: W {surface.width} S {surface.strips} words {sum(words)} "
              f"ratio {ratio:.2f} raw {raw}/{len(segments)} "
              f"shortest {min(s.length for s in segments)} longest {max(s.length for s in segments)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
