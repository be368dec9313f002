import json
from dataclasses import dataclass
from pathlib import Path

from model.fbc_model import Surface, inverse_residuals, unfold

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
MASK64 = (1 << 64) - 1


class Random:
    """SplitMix64, so that cases expand the same way on every Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)


@dataclass
class Case:
    name: str
    surface: Surface
    targets: list      # per strip, per block, four (raw, length) or None
    expect: dict


def clamp(value):
    return max(0, min(255, value))


# COMPONENT BLOCKS OF A CHOSEN LENGTH

def component_of_length(random, length):
    # Folded residuals of 0, 1 or 2 keep k = 0 the shortest choice up to 53 bits,
    # so the coded length is 23 plus their sum.
    if not 23 <= length <= 53:
        raise ValueError(f"length {length} cannot be built from residuals of 0 to 2")
    folded = [0] * 15
    for _ in range(length - 23):
        open_slots = [i for i in range(15) if folded[i] < 2]
        folded[open_slots[random.below(len(open_slots))]] += 1
    seed = random.between(16, 239)
    return inverse_residuals(seed, [unfold(u) for u in folded])


def block_from_components(components):
    return [sum(components[c][i] << (8 * c) for c in range(4)) for i in range(16)]


# BLOCK GENERATORS

def flat_block(random, colour=None):
    if colour is None:
        colour = random.next() & 0xFFFFFFFF
    return [colour] * 16, [(False, 23)] * 4


def lengths_block(random, low, high):
    lengths = [random.between(low, high) for _ in range(4)]
    components = [component_of_length(random, length) for length in lengths]
    return block_from_components(components), [(False, length) for length in lengths]


def noise_block(random, amplitude):
    base = [random.between(0, 255) for _ in range(4)]
    components = [[clamp(base[c] + random.between(-amplitude, amplitude)) for _ in range(16)] for c in range(4)]
    return block_from_components(components), None


def random_block(random):
    return [random.next() & 0xFFFFFFFF for _ in range(16)], [(True, 128)] * 4


# STRIP GENERATORS

def gradient_pixel(spec, x, y):
    start = spec.get("start", [0, 0, 0, 255])
    step_x = spec.get("step_x", [16, 8, 4, 0])
    step_y = spec.get("step_y", [4, 8, 16, 0])
    return [clamp((16 * start[c] + step_x[c] * x + step_y[c] * y) >> 4) for c in range(4)]


def expand_strip(surface, strip, spec, random):
    kind = spec["kind"]
    width = surface.width
    targets = []

    if kind in ("gradient", "noise"):
        amplitude = spec.get("amplitude", 0)
        for row in range(4):
            y = 4 * strip + row
            for x in range(4 * width):
                values = gradient_pixel(spec, x, y)
                if amplitude:
                    values = [clamp(v + random.between(-amplitude, amplitude)) if c < 3 else v
                              for c, v in enumerate(values)]
                surface.lines[y][x] = sum(v << (8 * c) for c, v in enumerate(values))
        return [None] * width

    if kind == "pixels":
        lines = spec["lines"]
        for row in range(4):
            surface.lines[4 * strip + row] = [int(p, 16) for p in lines[row]]
        return [None] * width

    for b in range(width):
        if kind == "flat":
            colour = spec.get("colour")
            pixels, target = flat_block(random, None if colour is None else int(colour, 16))
        elif kind == "uniform":
            pixels, target = lengths_block(random, spec["length"], spec["length"])
        elif kind == "lengths":
            pixels, target = lengths_block(random, spec["low"], spec["high"])
        elif kind == "random":
            pixels, target = random_block(random)
        elif kind == "mix":
            pick = random.below(8)
            if pick == 0:
                pixels, target = flat_block(random)
            elif pick < 3:
                pixels, target = lengths_block(random, 23, 53)
            elif pick < 6:
                pixels, target = noise_block(random, [2, 6, 20][pick - 3])
            elif pick == 6:
                pixels, target = noise_block(random, 60)
            else:
                pixels, target = random_block(random)
        else:
            raise ValueError(f"unknown content kind {kind!r}")
        surface.set_block(strip, b, pixels)
        targets.append(target)
    return targets


def expand(description, name="case"):
    width = description["width"]
    strips = description["strips"]
    content = description["content"]
    if len(content) != strips:
        raise ValueError(f"{name}: {len(content)} strip descriptions for {strips} strips")
    surface = Surface(width, strips)
    targets = []
    for s, spec in enumerate(content):
        random = Random(description.get("seed", 1) * 1000003 + s)
        targets.append(expand_strip(surface, s, spec, random))
    return Case(name, surface, targets, description.get("expect", {}))


def load_case(path):
    path = Path(path)
    if not path.suffix:
        path = CASE_DIRECTORY / f"{path}.json"
    with open(path) as handle:
        description = json.load(handle)
    return expand(description, path.stem)


def case_paths():
    return sorted(CASE_DIRECTORY.glob("*.json"))
