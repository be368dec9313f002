import json
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fbc_model as fbc
from model.content import CASE_DIRECTORY, Random, expand

# Hand-built block: R flat, G residuals all +1, B all -2, A all +16. Sample (r, c) of G is
# 10 + (r + 1)(c + 1) - 1, of B 100 - 2((r + 1)(c + 1) - 1), of A 5 + 16((r + 1)(c + 1) - 1).
TINY_LINES = [
    ["05640a5a", "15620b5a", "25600c5a", "355e0d5a"],
    ["15620b5a", "355e0d5a", "555a0f5a", "7556115a"],
    ["25600c5a", "555a0f5a", "8554125a", "b54e155a"],
    ["355e0d5a", "7556115a", "b54e155a", "f546195a"],
]


def gradient(start, step_x, step_y, amplitude=0):
    spec = {"kind": "noise" if amplitude else "gradient", "start": start, "step_x": step_x, "step_y": step_y}
    if amplitude:
        spec["amplitude"] = amplitude
    return spec


# UNARY RUNS
# Residual r of a component ends at bit p for every reachable r, p and k, with runs of ones on
# both sides of its terminating zero. The run ahead is its own quotient, the run after belongs
# to the next residual (the one before for r = 15). The first pass takes the longest run after
# that still leaves k the encoder's choice, the second a random one for every other p.

def run_component(random, k, quotients):
    folded = [(q << k) | random.below(1 << k) for q in quotients]
    offsets = fbc.inverse_residuals(0, [fbc.unfold(u) for u in folded])
    if max(offsets) - min(offsets) > 255:
        return None
    seed = random.between(-min(offsets), 255 - max(offsets))
    samples = [seed + offset for offset in offsets]
    segment = fbc.encode_component(samples)
    return None if segment.raw else (samples, segment.k)


def run_components(random):
    for r in range(1, 16):
        neighbour = r if r < 15 else r - 2
        for p in range(7 + r, 127):
            for k in range(4):
                first = 8 + 15 * k + r - 1
                space = 127 - (23 + 15 * k) - (p - first)
                if p < first or space < 0:
                    continue
                for run in range(space, -1, -1):
                    quotients = [0] * 15
                    quotients[r - 1] = p - first
                    quotients[neighbour] = run
                    found = run_component(random, k, quotients)
                    if found and found[1] == k:
                        yield found[0]
                        break

    for k in range(4):
        for r in range(1, 16):
            neighbour = r if r < 15 else r - 2
            first = 8 + 15 * k + r - 1
            for p in range(first, 127, 2):
                space = 127 - (23 + 15 * k) - (p - first)
                if space < 0:
                    continue
                quotients = [0] * 15
                quotients[r - 1] = p - first
                quotients[neighbour] = random.between(min(space, 8), space)
                found = run_component(random, k, quotients)
                if found:
                    yield found[0]


def unary_run_strips(width, strips, seed):
    random = Random(seed)
    components = list(run_components(random))
    while len(components) < 4 * width * strips:
        components.append(components[random.below(len(components))])
    content = []
    for s in range(strips):
        lines = [[0] * (4 * width) for _ in range(4)]
        for b in range(width):
            first = 4 * (s * width + b)
            for i in range(16):
                row, col = divmod(i, 4)
                lines[row][4 * b + col] = sum(components[first + c][i] << (8 * c) for c in range(4))
        content.append({"kind": "pixels", "lines": [[f"{p:08x}" for p in line] for line in lines]})
    return content


# 101-BIT SEGMENTS
# The R component block SEGMENT_101 codes with k = 3 to 101 bits, and its last bit (bit 100)
# is the unary stop bit of residual 15. Every block of the case holds it in R and in B, and each
# is followed by a segment whose seed is 0xFF, so the eight bits after every 101-bit segment are
# ones. In strip 0 those G and A segments are all 26 bits, so each 101-bit segment ends one bit
# lower in its word than the one before, and the 128 of them end on every bit of a word once. In
# strip 1 they take random lengths from 23 to 38 bits.

SEGMENT_101 = [106, 84, 90, 85, 97, 106, 96, 97, 102, 94, 88, 85, 97, 82, 94, 95]


def ones_component(random, length):
    # seed 0xFF and length - 23 residuals of -1 (folded 1, one unary one each) keep k = 0
    if not 23 <= length <= 38:
        raise ValueError(f"length {length} cannot follow a 0xFF seed with residuals of 0 and -1")
    errors = [0] * 15
    slots = list(range(15))
    for _ in range(length - 23):
        errors[slots.pop(random.below(len(slots)))] = -1
    return fbc.inverse_residuals(0xFF, errors)


def segment_101_strips(width, seed):
    random = Random(seed)
    content = []
    for sweep in (True, False):
        lines = [[0] * (4 * width) for _ in range(4)]
        for b in range(width):
            length = [26, 26] if sweep else [random.between(23, 38) for _ in range(2)]
            components = [SEGMENT_101, ones_component(random, length[0]),
                          SEGMENT_101, ones_component(random, length[1])]
            for i in range(16):
                row, col = divmod(i, 4)
                lines[row][4 * b + col] = sum(components[c][i] << (8 * c) for c in range(4))
        content.append({"kind": "pixels", "lines": [[f"{p:08x}" for p in line] for line in lines]})
    return content


def cases():
    yield "tiny", {
        "width": 1, "strips": 1,
        "content": [{"kind": "pixels", "lines": TINY_LINES}],
        # R 23 bits k 0, G 53 bits k 0 (three-way tie), B 53 bits k 1, A raw
        "expect": {"headers": ["005aa6a0b8000000"], "strip_words": [3]},
    }

    # 92 bits a block, so 128 blocks fill 92 words exactly
    yield "flat", {
        "width": 128, "strips": 4, "seed": 11,
        "content": [
            {"kind": "flat", "colour": "ff000000"},
            {"kind": "flat", "colour": "80c04020"},
            {"kind": "flat"},
            {"kind": "flat"},
        ],
        "expect": {"strip_words": [92] * 4},
    }

    # every segment of strip s is 23 + s bits, so the strip holds 4 * (23 + s) words
    yield "uniform", {
        "width": 128, "strips": 10, "seed": 23,
        "content": [{"kind": "uniform", "length": length} for length in range(23, 33)],
        "expect": {"strip_words": [4 * length for length in range(23, 33)]},
    }

    yield "raw", {
        "width": 128, "strips": 2, "seed": 5,
        "content": [{"kind": "random"}, {"kind": "random"}],
        "expect": {"strip_words": [512, 512]},
    }

    yield "gradient", {
        "width": 128, "strips": 4, "seed": 3,
        "content": [
            gradient([0, 0, 0, 255], [8, 4, 2, 0], [2, 4, 8, 0]),
            gradient([200, 30, 90, 255], [-5, 3, 1, 0], [0, 16, 7, 0]),
            gradient([10, 240, 128, 128], [7, -6, 0, 1], [13, -9, 3, 0]),
            gradient([0, 0, 0, 0], [24, 40, 56, 0], [-3, 5, 60, 0]),
        ],
    }

    for name, amplitude in (("noise_low", 2), ("noise_mid", 8), ("noise_high", 32)):
        yield name, {
            "width": 64, "strips": 2, "seed": amplitude,
            "content": [
                gradient([40, 90, 160, 255], [3, 2, 1, 0], [1, 2, 3, 0], amplitude),
                gradient([220, 120, 20, 255], [-2, 0, 3, 0], [2, -1, 0, 0], amplitude),
            ],
        }

    yield "short_mix", {
        "width": 128, "strips": 2, "seed": 41,
        "content": [{"kind": "lengths", "low": 23, "high": 40}, {"kind": "lengths", "low": 23, "high": 32}],
    }

    yield "workload", {
        "width": 128, "strips": 8, "seed": 2024,
        "content": [
            gradient([0, 64, 128, 255], [6, 3, 1, 0], [1, 2, 4, 0]),
            gradient([90, 60, 30, 255], [2, 1, 3, 0], [1, 1, 1, 0], 4),
            {"kind": "mix"},
            {"kind": "flat"},
            {"kind": "lengths", "low": 23, "high": 53},
            gradient([128, 128, 128, 255], [1, -1, 2, 0], [3, 0, -2, 0], 16),
            {"kind": "random"},
            {"kind": "mix"},
        ],
    }

    yield "odd_width", {
        "width": 127, "strips": 2, "seed": 127,
        "content": [{"kind": "mix"}, gradient([30, 60, 90, 200], [5, 7, 9, 0], [2, 2, 2, 0], 3)],
    }

    yield "unary_runs", {
        "width": 128, "strips": 10, "seed": 9,
        "content": unary_run_strips(128, 10, 9),
    }

    yield "odd_width_3", {
        "width": 3, "strips": 3, "seed": 3,
        "content": [{"kind": "flat"}, {"kind": "mix"}, {"kind": "random"}],
    }

    # 64 blocks of R and B at 101 bits: 128 such segments a strip, each followed by eight ones
    yield "segment_101", {
        "width": 64, "strips": 2, "seed": 101,
        "note": "R and B are the 101-bit block (k 3), G and A start with the seed 0xFF; strip 0 ends the "
                "101-bit segments on every bit of a word once, strip 1 at random",
        "content": segment_101_strips(64, 101),
    }

    # SUSTAINED THROUGHPUT
    # Eight back-to-back strips of 128 blocks each, the widest surface, for the encode figures
    # of the specification's section Throughput. A data word is 128 bits, so a raw strip is 512
    # words and a 2:1 strip about 256.
    yield "rate_flat", {
        "width": 128, "strips": 8, "seed": 8,
        "note": "flat blocks of random colours, 23 bits a segment, 5.6:1",
        "content": [{"kind": "flat"} for _ in range(8)],
        "expect": {"strip_words": [92] * 8},
    }

    yield "rate_2to1", {
        "width": 128, "strips": 8, "seed": 77,
        "note": "2:1 reached with noise of +-5 on R, G and B about a smooth gradient and an opaque "
                "alpha: 2038 words for 4096 raw, 2.01:1, no raw segment",
        "content": [gradient([40 + 10 * s, 90, 160, 255], [3, 2, 1, 0], [1, 2, 3, 0], 5) for s in range(8)],
        "expect": {"strip_words": [255, 254, 255, 255, 254, 254, 255, 256]},
    }

    yield "rate_random", {
        "width": 128, "strips": 8, "seed": 16,
        "note": "random content: noise of +-16 on R, G and B about a smooth gradient, opaque alpha; "
                "segments of random length from 23 bits to raw (354 of 4096 raw), 1.44:1",
        "content": [gradient([40 + 10 * s, 90, 160, 255], [3, 2, 1, 0], [1, 2, 3, 0], 16) for s in range(8)],
    }

    yield "rate_raw", {
        "width": 128, "strips": 8, "seed": 128,
        "note": "uniformly random pixels, every segment raw, 1:1",
        "content": [{"kind": "random"} for _ in range(8)],
        "expect": {"strip_words": [512] * 8},
    }

    yield "odd_width_1", {
        "width": 1, "strips": 4, "seed": 1,
        "content": [
            {"kind": "flat", "colour": "12345678"},
            {"kind": "lengths", "low": 23, "high": 53},
            {"kind": "random"},
            gradient([10, 20, 30, 40], [16, 16, 16, 16], [16, 16, 16, 16], 5),
        ],
    }


def case_text(description):
    # one line for each strip description, so that a case reads strip by strip
    lines = [' "generator": "model/make_cases.py"']
    for key, value in description.items():
        if key == "content":
            items = ",\n".join("  " + json.dumps(item) for item in value)
            lines.append(f' "{key}": [\n{items}\n ]')
        else:
            lines.append(f' "{key}": {json.dumps(value)}')
    return "{\n" + ",\n".join(lines) + "\n}\n"


def main():
    CASE_DIRECTORY.mkdir(parents=True, exist_ok=True)
    for name, description in cases():
        expand(description, name)
        (CASE_DIRECTORY / f"{name}.json").write_text(case_text(description))
        print(f"{name}: W {description['width']} S {description['strips']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
