import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fbc_model as fbc
from model.content import case_paths, load_case

HEADER_BASE = 0x12_3456_0000
DATA_BASE = 0x40_0000_0000


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"  FAIL {message}")
        return condition


def ramp(seed, step):
    # every residual equals step, so sample (r, c) is seed + step * ((r + 1)(c + 1) - 1)
    return [seed + step * ((row + 1) * (col + 1) - 1) for row in range(4) for col in range(4)]


def bits_from_string(text):
    return sum(1 << j for j, bit in enumerate(text) if bit == "1")


def ends_with_stop_bit(segment):
    # A coded segment ends with the zero that stops the unary code of residual 15.
    return segment.raw or not (segment.bits >> (segment.length - 1)) & 1


# WORKED EXAMPLES

def worked_examples(checker):
    print("worked examples")

    checker.check([fbc.fold(e) for e in (0, -1, 1, -2, 510, -510)] == [0, 1, 2, 3, 1020, 1019], "fold table")

    # all samples equal: seed and fifteen unary zeros
    samples = [0x5A] * 16
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [23, 38, 53, 68], "flat lengths")
    checker.check((segment.length, segment.k, segment.raw, segment.bits) == (23, 0, False, 0x5A), "flat segment")

    # residuals all +1 (u = 2): k 0, 1 and 2 tie at 53, k 0 wins, unary 110 fifteen times
    samples = ramp(10, 1)
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [53, 53, 53, 68], "ramp +1 lengths")
    checker.check((segment.length, segment.k, segment.raw) == (53, 0, False), "ramp +1 picks k 0")
    checker.check(segment.bits == bits_from_string("01010000" + "110" * 15), "ramp +1 bits")

    # residuals all -1 (u = 1): k 0 and 1 tie at 38
    samples = ramp(200, -1)
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [38, 38, 53, 68], "ramp -1 lengths")
    checker.check((segment.length, segment.k) == (38, 0), "ramp -1 picks k 0")

    # residuals all -2 (u = 3): k 1 and 2 tie at 53, k 1 wins, remainders all 1, unary 10
    samples = ramp(100, -2)
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [68, 53, 53, 68], "ramp -2 lengths")
    checker.check((segment.length, segment.k) == (53, 1), "ramp -2 picks k 1")
    checker.check(segment.bits == bits_from_string("00100110" + "1" * 15 + "10" * 15), "ramp -2 bits")

    # residuals all +16 (u = 32): best is k 3 at exactly 128, so raw
    samples = ramp(5, 16)
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [503, 278, 173, 128], "ramp +16 lengths")
    checker.check((segment.length, segment.raw, segment.header_field()) == (128, True, 1), "ramp +16 goes raw")
    checker.check(segment.bits == fbc.pack_samples(samples), "raw bits are the samples")

    # same with the last residual +15: 127 bits still codes
    samples[15] -= 1
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [501, 277, 172, 127], "ramp +16 / +15 lengths")
    checker.check((segment.length, segment.k, segment.raw) == (127, 3, False), "127 bits codes at k 3")
    checker.check(segment.header_field() == (127 << 3) | (3 << 1), "127-bit header field")

    # a 101-bit segment: the block that decodes through the aligner's mask bit 100 (design review
    # R4.1). Its last bit is the unary stop bit of residual 15, and with that bit set the stream is
    # no longer valid.
    samples = [106, 84, 90, 85, 97, 106, 96, 97, 102, 94, 88, 85, 97, 82, 94, 95]
    segment = fbc.encode_component(samples)
    checker.check(fbc.coded_lengths(samples) == [333, 189, 126, 101], "101-bit block lengths")
    checker.check((segment.length, segment.k, segment.raw) == (101, 3, False), "101-bit block codes at k 3")
    checker.check(ends_with_stop_bit(segment), "101-bit block ends with its stop bit")
    checker.check(not ends_with_stop_bit(fbc.Segment(segment.bits | 1 << 100, 101, False, 3)),
                  "a 101-bit segment with bit 100 set fails the stop-bit check")
    try:
        fbc.decode_component(segment.bits | 1 << 100, 0, False, 3, 101)
        checker.check(False, "a 101-bit segment with bit 100 set decodes")
    except fbc.FormatError:
        pass

    # a flat strip of 128 blocks: 92 bits a block, block 10 ends in word 7 (bits 896 to 1023)
    surface = fbc.Surface(128, 1, [[0xFF336699] * 512 for _ in range(4)])
    strip = fbc.encode_surface(surface)[0]
    checker.check(strip.word_count == 92, "flat strip word count")
    checker.check(strip.block_last_words[8:12] == [6, 7, 7, 8], "flat strip last words of blocks 8 to 11")
    checker.check(strip.headers[10] & 0xFFFFFF == 920, "flat strip block 10 offset")

    # an odd width leaves the upper half of the last header beat zero
    strip = fbc.encode_surface(fbc.Surface(3, 1))[0]
    beats = strip.header_beats
    checker.check(len(beats) == 2 and beats[1] >> 64 == 0, "odd width header beat")
    checker.check(strip.words == [0x0] * 3, "all-zero surface words")


# CASES

def check_case(checker, path):
    case = load_case(path)
    surface = case.surface
    width, strips = surface.width, surface.strips
    print(f"case {case.name} (W {width}, S {strips})")
    encoded = fbc.encode_surface(surface)

    # segment lengths known by construction
    for s, strip_targets in enumerate(case.targets):
        for b, block_targets in enumerate(strip_targets):
            if block_targets is None:
                continue
            for c, (raw, length) in enumerate(block_targets):
                segment = encoded[s].segments[4 * b + c]
                checker.check((segment.raw, segment.length) == (raw, length),
                              f"strip {s} block {b} component {c}: {segment.length} bits raw {segment.raw}, "
                              f"built for {length} raw {raw}")

    # figures typed into the case
    expect = case.expect
    if "strip_words" in expect:
        checker.check(fbc.strip_word_counts(encoded) == expect["strip_words"],
                      f"strip words {fbc.strip_word_counts(encoded)}, expected {expect['strip_words']}")
    if "headers" in expect:
        headers = [f"{h:016x}" for strip in encoded for h in strip.headers]
        checker.check(headers == expect["headers"], f"headers {headers}, expected {expect['headers']}")

    # every coded segment ends with the stop bit 0 of its last unary code, the 101-bit ones too
    stops = [(s, i) for s, strip in enumerate(encoded) for i, segment in enumerate(strip.segments)
             if not ends_with_stop_bit(segment)]
    checker.check(not stops, f"{len(stops)} coded segments end with a one, first at strip, segment {stops[:1]}")
    lengths = [segment.length for strip in encoded for segment in strip.segments if not segment.raw]
    if 101 in lengths:
        print(f"  {lengths.count(101)} coded segments of 101 bits")

    # layout figures
    for s, strip in enumerate(encoded):
        checker.check(strip.stream >> strip.total_bits == 0, f"strip {s} padding")
        checker.check(len(strip.header_beats) == (width + 1) // 2, f"strip {s} header beat count")
        last_words = strip.block_last_words
        checker.check(last_words == sorted(last_words) and last_words[-1] == strip.word_count - 1,
                      f"strip {s} block last words")

    # round trip through memory at the least and at a wide pitch
    least_pitch = -(-64 * width // 256) * 256
    for pitch in (least_pitch, least_pitch + 0x1_0000):
        memory = fbc.write_memory(encoded, HEADER_BASE, DATA_BASE, pitch)
        expected_words = sum(fbc.strip_word_counts(encoded)) + strips * ((width + 1) // 2)
        checker.check(len(memory) == expected_words, f"pitch {pitch}: {len(memory)} words written")
        try:
            decoded = fbc.decode_memory(memory, width, strips, HEADER_BASE, DATA_BASE, pitch)
            checker.check(decoded == surface, f"pitch {pitch}: decoded surface differs")
        except fbc.FormatError as error:
            checker.check(False, f"pitch {pitch}: decode failed: {error}")

    # one flipped data bit must show
    memory = fbc.write_memory(encoded, HEADER_BASE, DATA_BASE, least_pitch)
    memory[DATA_BASE] ^= 1 << 3
    try:
        decoded = fbc.decode_memory(memory, width, strips, HEADER_BASE, DATA_BASE, least_pitch)
        checker.check(decoded != surface, "flipped data bit not detected")
    except fbc.FormatError:
        pass

    # port orders
    beats = fbc.pixel_beats(surface)
    checker.check(len(beats) == 4 * width * strips, "pixel beat count")
    checker.check(fbc.surface_from_beats(beats, width, strips) == surface, "pixel beats round trip")
    entries = fbc.display_stream(surface)
    checker.check(len(entries) == 8 * width * strips, "display entry count")
    checker.check(entries[0] == surface.lines[0][0] | (surface.lines[0][1] << 32), "first display entry")
    checker.check(entries[2 * width] & 0xFFFFFFFF == surface.lines[1][0], "display line 1 start")


def main(arguments):
    checker = Checker()
    if not arguments:
        worked_examples(checker)
        if not checker.failures:
            print("  pass")
    paths = arguments or case_paths()
    if not paths:
        checker.check(False, "no cases found")
    for path in paths:
        before = checker.failures
        try:
            check_case(checker, path)
        except (OSError, ValueError, KeyError) as error:
            checker.check(False, f"{path}: {error}")
        if checker.failures == before:
            print("  pass")
    print(f"{checker.failures} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
