import argparse
import math
import random
import shutil
import sys
import textwrap
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "model"))

import sam_model as sam  # noqa: E402

CASES = HERE / "cases"

# SPECTRA
# Bands run from 900 nm to 1687.5 nm in 12.5 nm steps (InGaAs line camera).
WAVELENGTHS = [900.0 + 12.5 * band for band in range(sam.BANDS)]


class Material:
    def __init__(self, level, slope, features, class_number=None, threshold=None):
        self.level = level          # reflectance at 1300 nm
        self.slope = slope          # reflectance change per 400 nm
        self.features = features    # absorption bands (centre nm, width nm, depth)
        self.class_number = class_number
        self.threshold = threshold  # cosine of the widest accepted angle

    def reflectance(self, depth_scale=1.0, slope_offset=0.0):
        values = []
        for wavelength in WAVELENGTHS:
            value = self.level + (self.slope + slope_offset) * (wavelength - 1300.0) / 400.0
            for centre, width, depth in self.features:
                value *= 1.0 - depth * depth_scale * math.exp(-(((wavelength - centre) / width) ** 2))
            values.append(max(value, 0.0))
        return values


MATERIALS = {
    "belt": Material(0.09, 0.060, [(1190, 15, 0.50), (1400, 25, 0.40), (1660, 18, 0.70)], 0, 0.985),
    "almond": Material(0.60, 0.150, [(970, 30, 0.15), (1200, 25, 0.30), (1450, 60, 0.55), (1510, 40, 0.15)], 1, 0.995),
    "hazelnut": Material(0.50, -0.100, [(1210, 20, 0.45), (1390, 20, 0.30), (1450, 50, 0.25), (1725, 40, 0.70)], 2, 0.995),
    "shell": Material(0.35, 0.250, [(1200, 30, 0.15), (1450, 80, 0.45), (1490, 30, 0.25), (1590, 40, 0.10)], 3, 0.995),
    "stone": Material(0.30, -0.080, [(950, 150, 0.35), (1410, 20, 0.15)], 4, 0.995),
    "husk": Material(0.45, 0.050, [(1100, 60, 0.30), (1200, 35, 0.10), (1450, 55, 0.35)], 5, 0.995),
    "twig": Material(0.30, 0.300, [(1200, 25, 0.20), (1450, 60, 0.60), (1490, 25, 0.30)], 14, 0.995),
    "mould": Material(0.30, -0.150, [(970, 40, 0.20), (1450, 80, 0.60), (1530, 40, 0.35), (1200, 25, 0.15)], 15, 0.995),
    "paper": Material(0.70, 0.020, [(1200, 40, 0.10), (1490, 35, 0.50), (1590, 30, 0.30)]),
    "nylon": Material(0.50, 0.000, [(1150, 15, 0.35), (1500, 20, 0.60), (1540, 15, 0.40)]),
    "rubber": Material(0.08, 0.060, [(1130, 20, 0.50), (1350, 30, 0.40)]),
    "glass": Material(0.85, -0.300, [(1100, 120, 0.40)]),
    "pet": Material(0.50, 0.000, [(1130, 12, 0.45), (1420, 15, 0.35), (1660, 15, 0.70)]),
}


def tie_places(columns):
    last = columns - 1

    # Glass ties inside column 3 of six columns. A wider layout moves it to column 6, so that
    # its new columns hold a tie inside a column as well as ones across columns and partitions.
    inside = 6 if columns > 6 else 3
    return (
        # material, lower template, higher template, class of each
        ("paper", (0, 0, 1), (2, last, 2), 6, 7),
        ("nylon", (1, last, 3), (3, 0, 0), 8, 9),
        ("rubber", (1, 1, 2), (1, last - 1, 0), 10, 11),
        ("glass", (3, inside, 0), (3, inside, 3), 12, 13),
    )


TIE_THRESHOLD = 0.990
CLASS_MATERIALS = ["belt", "almond", "hazelnut", "shell", "stone", "husk", "twig", "mould"]


# LAYOUT
RELEASED_COLUMNS = sam.read_columns()
DERIVATIVE_COLUMNS = 8


def layout_folder(columns):
    if columns == RELEASED_COLUMNS:
        return CASES
    return CASES / f"templates_{sam.PARTITIONS * columns * sam.SLOTS}"


def big_case_count(columns):
    # Two pixels a template in palettes of 64 entries
    return -(-2 * len(sam.template_numbers(columns)) // 64)


def set_columns(columns):
    global COLUMNS, NUMBERS, TIES, BIG_CASES
    COLUMNS = columns
    NUMBERS = sam.template_numbers(columns)
    TIES = tie_places(columns)
    BIG_CASES = big_case_count(columns)


set_columns(RELEASED_COLUMNS)


def quantize(values, scale):
    return [min(sam.SAMPLE_MAX, max(0, round(scale * value))) for value in values]


def mix(first, second, weight):
    return [weight * a + (1.0 - weight) * b for a, b in zip(first, second)]


def template_number(partition, column, slot):
    return (partition << 6) | (column << 2) | slot


def clean_reference(reflectance):
    return sam.normalize(quantize(reflectance, 4000.0 / max(reflectance)))


# TEMPLATES AND CLASS TABLE

def build_templates():
    templates = {}
    class_table = {}
    for name, lower, higher, lower_class, higher_class in TIES:
        reference = clean_reference(MATERIALS[name].reflectance())
        for place, class_number in ((lower, lower_class), (higher, higher_class)):
            number = template_number(*place)
            templates[number] = reference
            class_table[number] = (class_number << 12) | round(TIE_THRESHOLD * 4096)

    # Spread the class variants over every partition, column and slot
    free = [number for number in NUMBERS if number not in templates]
    random.Random(11).shuffle(free)
    for index, number in enumerate(free):
        name = CLASS_MATERIALS[index % len(CLASS_MATERIALS)]
        variant = index // len(CLASS_MATERIALS)
        material = MATERIALS[name]
        depth_scale = 0.8 + 0.4 * ((variant * 0.6180339887) % 1.0)
        slope_offset = 0.04 * (((variant * 0.7548776662) % 1.0) - 0.5)
        templates[number] = clean_reference(material.reflectance(depth_scale, slope_offset))
        class_table[number] = (material.class_number << 12) | round(material.threshold * 4096)
    return templates, class_table


# PALETTE
# An entry holds a scene letter, the samples, the outcome at the reset floor (a class, "foreign" or
# "dark") and a name.

def spectrum(rng, reflectance, gain):
    noisy = [value * (1.0 + rng.gauss(0.0, 0.01)) for value in reflectance]
    return quantize(noisy, 4095.0 * gain)


def material_variant(rng, name):
    material = MATERIALS[name]
    reflectance = material.reflectance(rng.uniform(0.85, 1.15), rng.uniform(-0.015, 0.015))
    return spectrum(rng, reflectance, rng.uniform(0.6, 1.0))


def dark_pair(rng):
    """Two dim almond pixels whose sums of squares differ by exactly one."""
    upper = spectrum(rng, MATERIALS["almond"].reflectance(), 0.09)
    target = sam.sum_of_squares(upper) - 1
    for first in range(sam.BANDS):
        for second in range(first + 1, sam.BANDS):
            for step_first in (-2, -1, 1, 2):
                for step_second in (-2, -1, 1, 2):
                    lower = list(upper)
                    lower[first] += step_first
                    lower[second] += step_second
                    if sam.sum_of_squares(lower) == target:
                        return lower, upper
    raise RuntimeError("no dark pair found")


def build_palette():
    rng = random.Random(7)
    entries = []
    groups = (
        ("belt", ".", 6), ("almond", "a", 6), ("hazelnut", "h", 6), ("shell", "s", 6),
        ("stone", "t", 5), ("husk", "u", 4), ("mould", "m", 4), ("twig", "w", 3),
    )
    for name, letter, count in groups:
        for _ in range(count):
            entries.append((letter, material_variant(rng, name), MATERIALS[name].class_number, name))
    for (name, _, _, lower_class, _), letter in zip(TIES, "pnrg"):
        for _ in range(2):
            entries.append((letter, material_variant(rng, name), lower_class, name))

    # Foreign material
    almond = MATERIALS["almond"].reflectance()
    belt = MATERIALS["belt"].reflectance()
    entries.append(("f", material_variant(rng, "pet"), "foreign", "PET film"))
    ramp = [round(4095 * (63 - band) / 63) for band in range(sam.BANDS)]
    entries.append(("f", ramp, "foreign", "falling ramp"))
    entries.append(("f", [3000 if band == 30 else 0 for band in range(sam.BANDS)], "foreign", "single band"))
    entries.append(("f", [400 + 300 * (band % 6) for band in range(sam.BANDS)], "foreign", "sawtooth"))
    entries.append(("f", [2500 if band < 32 else 300 for band in range(sam.BANDS)], "foreign", "step"))
    entries.append(("f", spectrum(rng, mix(almond, belt, 0.2), 0.9), "foreign", "almond edge on belt"))

    # Dark pixels, one exactly at the reset floor
    entries.append(("k", [rng.randint(0, 7) for _ in range(sam.BANDS)], "dark", "black"))
    entries.append(("k", [rng.randint(0, 5) for _ in range(sam.BANDS)], "dark", "black"))
    entries.append(("k", [8] * sam.BANDS, "dark", "black, sum of squares 4096"))
    entries.append(("k", quantize(belt, 8.0 / max(belt)), "dark", "black belt"))
    entries.append(("z", [0] * sam.BANDS, "dark", "zero"))

    # Dark floor edge, the lower pixel sets DARK_FLOOR in the classify case
    lower, upper = dark_pair(rng)
    entries.append(("d", lower, 1, "dim almond at the classify floor"))
    entries.append(("e", upper, 1, "dim almond one above it"))

    # Mixed and clipped pixels
    husk = MATERIALS["husk"].reflectance()
    stone = MATERIALS["stone"].reflectance()
    entries.append(("a", spectrum(rng, mix(almond, husk, 0.7), 0.8), 1, "almond with skin"))
    entries.append(("a", spectrum(rng, almond, 1.6), 1, "clipped almond"))
    entries.append(("t", spectrum(rng, mix(stone, belt, 0.8), 0.7), 4, "stone edge on belt"))
    assert len(entries) == 64
    return entries


def check_palette(palette, classifier):
    for index, (letter, samples, outcome, _) in enumerate(palette):
        result = classifier.classify(samples)
        if result.dark:
            got = "dark"
        elif result.hit:
            got = result.class_number
        else:
            got = "foreign"
        if got != outcome:
            raise AssertionError(f"palette entry {index} ({letter}) is {got}, intended {outcome}")


# SCENES
# Rows of letters, one row a line and one letter a pixel. A row shorter than 256 is a short line.
# Each letter stands for any palette entry with that letter, picked at random per pixel.

def workload_rows(rng):
    canvas = [["."] * sam.PIXELS_PER_LINE for _ in range(3)]
    x = rng.randint(0, 3)
    while x < 248:
        width = rng.randint(3, 12)
        first = rng.randint(0, 2)
        last = rng.randint(first, 2)
        letter = rng.choice("aaahhhsstuwm")
        for line in range(first, last + 1):
            inset = 1 if last > first and line in (first, last) and width > 4 else 0
            for column in range(x + inset, min(sam.PIXELS_PER_LINE, x + width - inset)):
                draw = rng.random()
                if draw < 0.06:
                    canvas[line][column] = rng.choice("ahs")
                elif draw < 0.09:
                    canvas[line][column] = "k"
                elif draw < 0.11:
                    canvas[line][column] = "f"
                elif draw < 0.115:
                    canvas[line][column] = "z"
                else:
                    canvas[line][column] = letter

        # A gap of 0 lets neighbouring objects touch and merge
        x += width + rng.choice((0, 1, 2, 3, 5, 8))
    return ["".join(row) for row in canvas]


def classify_rows():
    line = ["."] * sam.PIXELS_PER_LINE
    for index in range(64):
        line[4 * index] = index
    return [line, "." * 8]


SHAPES = [
    # U, diagonal joins, new IDs next to a pending merged ID
    "..aaa.....aaa.....h.....t...",
    "..aaa.....aaa......h...t....",
    "..aaa.....aaa.......h.......",
    "..aaaaaaaaaaa........hh.....",
    "..........................s.",
    "....ss.......u....w......s..",
    "............................",
    # W, and a bar that merges a later left arm into an earlier right arm beside a stone
    "a.....a.....a.............aa....",
    "a.....a.....a....tt...aa..aa....",
    ".a...a.a...a.....tt...aa..aa....",
    "..a.a...a.a......tt...aaaaaa....",
    "...a.....a......................",
    "................................",
    # Spiral, and a blob with dark and zero pixels inside
    "aaaaaaaaa.......................",
    "a.......a.......hhhh............",
    "a.aaaaa.a......hhhhhh...........",
    "a.a...a.a......hhkkhh...........",
    "a.a.a.a.a......hhkzhh...........",
    "a.a.aaa.a.......hhhh............",
    "a.a.....a.......................",
    "a.aaaaaaa.......................",
    "a...............................",
    "................................",
    # Comb whose bar merges twice in one line, read back through the alias on the next line
    "..............ss............",
    "........ss....ss............",
    "..ss....ss....ss............",
    "..ss....ss....ss............",
    "..ssssssssssssss............",
    "..ss........................",
    "..........................u.",
    "............................",
    # Labels beyond a shorter previous line are background
    "........................tttt....",
    "..aa............",
    "..aa....a...............tt......",
    "...............w",
    "................w.............",
    "..............................",
    # Diagonal merge, dark hole, two stones joined from below
    "..a.h.......uuuu............",
    "...s.......uuuuuu...tt.tt...",
    "...........uukkuu....ttt....",
    "............uuuu............",
    "........................",
]


def tall_rows(rng):
    rows = []
    for line in range(72):
        row = ["."] * 16
        if line <= 70:
            centre = 5 + round(3 * math.sin(line / 6))
            for column in range(centre - 1, centre + 1 + (line % 3 == 0)):
                row[column] = "s" if rng.random() < 0.2 else "a"
        for first, last, column in ((2, 17, 11), (20, 36, 13), (5, 68, 15)):
            if first <= line <= last:
                row[column] = "h"
        rows.append("".join(row))
    return rows


def height_rows():
    rows = [("a." if line % 2 == 0 else ".a") for line in range(259)]
    return rows + [".."]


def fill_rows():
    rows = []

    # 64 objects, then three pixels refused
    row = ["."] * 136
    for x in range(0, 128, 2):
        row[x] = "a"
    for x in (130, 131, 134):
        row[x] = "h"
    rows.append(row)

    # Half continue, a bar merges four, a refused pixel below a refused one
    row = ["."] * 136
    for x in range(0, 64, 2):
        row[x] = "a"
    for x in range(64, 71):
        row[x] = "s"
    row[131] = "h"
    rows.append(row)

    # New objects while three merged IDs are pending
    row = ["."] * 136
    for x in range(0, 32, 2):
        row[x] = "a"
    for x in range(100, 108, 2):
        row[x] = "m"
    rows.append(row)

    row = ["."] * 40
    for x in range(0, 16, 2):
        row[x] = "a"
    row[36] = "w"
    rows.append(row)

    # Pixels beyond the short line above start new objects
    row = ["."] * 140
    for x in range(0, 16, 2):
        row[x] = "a"
    for x in range(100, 107):
        row[x] = "t"
    row[36] = "w"
    row[37] = "w"
    rows.append(row)
    return ["".join(row) for row in rows]


def framing_rows():
    # Lines cut short by an early pix_sol, with objects across the cuts
    return [
        "....aaaa....hhhh........aaaa............",
        "....aa......",
        "..aaaa......aaaa....ssss................",
        "a",
        "aa....ssss....................",
        "aaa.....ssss............hhhh............",
    ]


def alias_rows():
    # Sixty-four objects, then a zigzag below them that merges each ID in turn and reads
    # its label back through the alias at the next pixel
    rows = [
        "".join("." if x % 2 else "a" for x in range(127)),
        "".join("h" if x % 2 else "." for x in range(126)),
        ".",
    ]

    # Chain: the bar merges the left object into the middle one, that one into the right
    # one, and the next line reads labels of the first through both aliases
    rows += [
        "." * 30 + "s",
        "." * 20 + "t" + "." * 9 + "s",
        "." * 5 + "u" + "." * 14 + "t" + "." * 9 + "s",
        "." * 5 + "a" * 26,
        "." * 10 + "a" + "." * 14 + "h",
    ]
    return rows


def dark_rows():
    row = ["."] * sam.PIXELS_PER_LINE
    for x in range(10, 31):
        row[x] = "k"
    row[31] = "z"
    row[100] = "z"
    for x in range(200, 212):
        row[x] = "k" if x % 5 else "z"
    return ["".join(row)]


# WINNER CASES
# Templates come in pairs that differ by one step in two bands, so that one pixel ties a pair
# and the next puts its higher template one point ahead. Each template wins once in each pass,
# and each near-tie is settled where the two templates meet: inside a column, between columns
# or between partitions.
WINNER_CASES = 4
WINNER_PASSES = 2


def gf8_product(first, second):
    product = 0
    for bit in range(3):
        if second >> bit & 1:
            product ^= first << bit
    for bit in (4, 3):
        if product >> bit & 1:
            product ^= 0b1011 << (bit - 3)
    return product


def band_supports():
    """Lines of the affine plane over GF(8) on an 8 x 8 grid of bands, so two share at most one band."""
    return [
        [8 * x + (gf8_product(slope, x) ^ offset) for x in range(8)]
        for slope in range(8)
        for offset in range(8)
    ]


def placement(number):
    return number >> 6, (number >> 2) & 15, number & 3


def meeting(low, high):
    low_partition, low_column, low_slot = placement(low)
    high_partition, high_column, high_slot = placement(high)
    if low_partition != high_partition:
        return ("partitions", low_partition, high_partition)
    if low_column // 2 != high_column // 2:
        return ("column pairs", low_column // 2, high_column // 2)
    if low_column != high_column:
        return ("columns", low_column // 2, low_slot == 3, high_slot == 3)
    if high_slot == 3:
        return ("slot 3", low_column)
    if high_slot == 1:
        return ("slots 0 and 1", low_column)
    return ("slot 2", low_column, low_slot)


def wanted_meetings():
    wanted = []
    for column in range(COLUMNS):
        wanted += [("slots 0 and 1", column), ("slot 2", column, 0), ("slot 2", column, 1), ("slot 3", column)]
    pairs = COLUMNS // 2
    for pair in range(pairs):
        wanted += [("columns", pair, low, high) for low in (False, True) for high in (False, True)]
    wanted += [("column pairs", low, high) for low in range(pairs) for high in range(low + 1, pairs)]
    wanted += [("partitions", low, high) for low in range(sam.PARTITIONS) for high in range(low + 1, sam.PARTITIONS)]
    return wanted


def pair_templates(rng):
    """Pairs of templates, one for each wanted meeting, then the rest paired at random."""
    candidates = {}
    for low in NUMBERS:
        for high in NUMBERS:
            if low < high:
                candidates.setdefault(meeting(low, high), []).append((low, high))
    used = set()
    pairs = []

    # Depth first, the meeting with the fewest free pairs first
    def search(left):
        if not left:
            return True
        free = {key: [pair for pair in candidates[key] if not used & set(pair)] for key in left}
        key = min(left, key=lambda item: len(free[item]))
        rest = list(left)
        rest.remove(key)
        options = free[key]
        rng.shuffle(options)
        for pair in options:
            used.update(pair)
            pairs.append(pair)
            if search(rest):
                return True
            used.difference_update(pair)
            pairs.pop()
        return False

    if not search(wanted_meetings()):
        raise RuntimeError("no pairing covers every meeting")
    rest = sorted(set(NUMBERS) - used)
    rng.shuffle(rest)
    pairs += [tuple(sorted(rest[index:index + 2])) for index in range(0, len(rest), 2)]
    return pairs


def winner_templates(rng):
    supports = band_supports()
    rng.shuffle(supports)
    templates = {}
    groups = []
    for index, (low, high) in enumerate(pair_templates(rng)):
        support = supports[index]
        amplitude = 1000 + 3095 * ((index * 0.6180339887) % 1.0)
        references = [rng.randint(0, 40) for _ in range(sam.BANDS)]
        for band in support:
            references[band] = min(4094, round(amplitude * rng.uniform(0.75, 1.0)))
        up, down = rng.sample(support, 2)
        references[down] = max(references[down], 1)
        templates[low] = references
        templates[high] = list(references)
        templates[high][up] += 1
        templates[high][down] -= 1
        groups.append((low, high, support, up, down))
    return templates, groups


def near_tie_pixel(rng, support, up, down, lead, level):
    """A pixel whose normalized samples at up and down differ by lead."""
    for _ in range(1000):
        pixel = [rng.randint(0, 24) for _ in range(sam.BANDS)]
        for band in support:
            pixel[band] = round(level * rng.uniform(0.6, 1.0))
        pixel[up] = pixel[down]
        if lead == 0:
            return pixel
        for step in range(1, 40):
            pixel[up] = pixel[down] + step
            normalized = sam.normalize(pixel)
            if normalized[up] - normalized[down] >= lead:
                break
        if normalized[up] - normalized[down] == lead:
            return pixel
    raise RuntimeError("no near-tie pixel found")


def winner_cases():
    rng = random.Random(23)
    templates, groups = winner_templates(rng)
    classifier = sam.Classifier(templates, {number: 0 for number in NUMBERS}, sam.DARK_FLOOR_RESET, COLUMNS)
    passes = []
    for variant in range(WINNER_PASSES):
        pixels = []
        for index, (low, high, support, up, down) in enumerate(groups):
            level = 1800 + 2295 * (((WINNER_PASSES * index + variant) * 0.7548776662) % 1.0)
            for lead, winner in ((0, low), (1, high)):
                pixel = near_tie_pixel(rng, support, up, down, lead, level)
                result = classifier.classify(pixel)
                if result.template != winner:
                    raise AssertionError(f"template {result.template:02x} wins where {winner:02x} should")
                pixels.append((pixel, winner, result.score))
        passes.append(pixels)

    # Thresholds at the higher winning score of each template, so the lower one can miss
    class_table = {}
    for index, (low, high, *_) in enumerate(groups):
        for number, offset in ((low, 0), (high, 7)):
            best = max(score for pixels in passes for _, winner, score in pixels if winner == number)
            class_table[number] = ((3 * index + offset) % 16) << 12 | min(best >> 12, 4095)

    cases = []
    per_case = len(groups) * 2 * WINNER_PASSES // WINNER_CASES
    everything = [entry for pixels in passes for entry in pixels]
    for index in range(WINNER_CASES):
        chosen = everything[index * per_case:(index + 1) * per_case]
        palette = [("w", pixel, "winner", f"template {winner:02X}") for pixel, winner, _ in chosen]
        cases.append((f"winners{index}", [list(range(len(chosen)))], templates, class_table, palette))
    return cases


# UPPER SCORE BITS
# The other cases never reach 2^26. These templates are near full scale on 48 bands, so a pixel
# aligned with one scores up to about 2^27. Each template has its own notch of
# eight bands near zero and wins the pixels that are dark in its notch. Every template is also
# near zero on the eight dump bands, where a pixel's energy lowers all scores alike, which sets
# the winning score without changing the winner.
BIG_RUNS = 3                 # bigscore cases that the bench runs
BIG_BITS = (24, 25, 26)
BIG_PATTERNS = ((0b110, 0b001), (0b101, 0b010), (0b100, 0b011))  # bits 26 to 24 in each pass
DUMP_BANDS = [band for band in range(sam.BANDS) if band % 8 == 7]
ACTIVE_BANDS = [band for band in range(sam.BANDS) if band % 8 != 7]


def quadratic_notches():
    """Notches of band 8 g + f(g) for each quadratic f over GF(7) and group g = 0 to 6, with band
    56 + a for the leading coefficient a of f. Two of them share at most two bands."""
    found = []
    for a in range(7):
        for b in range(7):
            for c in range(7):
                notch = {8 * group + (a * group * group + b * group + c) % 7 for group in range(7)}
                found.append(notch | {56 + a})
    return found


def notches(rng, count, size=8, overlap=2):
    # A random search stalls near 108 notches, so more than 96 templates take theirs from the
    # quadratics, which give 343.
    if count > 96:
        return rng.sample(quadratic_notches(), count)

    chosen = []
    while len(chosen) < count:
        notch = set(rng.sample(ACTIVE_BANDS, size))
        if all(len(notch & other) <= overlap for other in chosen):
            chosen.append(notch)
    return chosen


def big_templates(rng):
    templates = {}
    for number, notch in zip(NUMBERS, notches(rng, len(NUMBERS))):
        templates[number] = [
            rng.randint(0, 20) if band in notch or band in DUMP_BANDS else rng.randint(3800, 4095)
            for band in range(sam.BANDS)
        ]
    return templates


def big_pixel(rng, references, pattern, fraction):
    """A pixel dark in the notch of references whose score has bits 26 to 24 at pattern."""
    low = pattern << 24
    active = [band for band in ACTIVE_BANDS if references[band] > 20]
    shape = [rng.uniform(0.97, 1.03) for _ in range(sam.BANDS)]
    gain = rng.uniform(0.5, 1.0)
    floor = [rng.randint(0, 12) for _ in range(sam.BANDS)]

    def build(angle):
        pixel = list(floor)
        for band in active:
            pixel[band] = math.cos(angle) * shape[band]
        for band in DUMP_BANDS:
            pixel[band] = math.sin(angle) * shape[band]
        scale = 4095.0 * gain / max(pixel[band] for band in active + DUMP_BANDS)
        for band in active + DUMP_BANDS:
            pixel[band] = min(sam.SAMPLE_MAX, round(pixel[band] * scale))
        return pixel

    # The score falls as the angle moves energy to the dump bands
    highest = sam.dot(sam.normalize(build(0.0)), references)
    target = low + fraction * (min(highest, low + (1 << 24)) - low)
    first, last = 0.0, math.pi / 2
    for _ in range(40):
        middle = (first + last) / 2
        if sam.dot(sam.normalize(build(middle)), references) > target:
            first = middle
        else:
            last = middle
    return build(first)


def big_single_bit(number, side):
    return bin(BIG_PATTERNS[NUMBERS.index(number) % len(BIG_PATTERNS)][side]).count("1") == 1


def big_bits(score):
    return score >> 24 & 0b111


def big_cases():
    rng = random.Random(31)
    templates = big_templates(rng)
    class_table = {number: ((5 * index) % 15 + 1) << 12 | 4095 for index, number in enumerate(NUMBERS)}
    classifier = sam.Classifier(templates, class_table, sam.DARK_FLOOR_RESET, COLUMNS)
    pixels = []
    for side in range(2):
        order = list(NUMBERS)
        rng.shuffle(order)

        # Where the pixels spill past the cases that the bench runs, the second pixels with a
        # single bit set go last, so that every template shows at least two of its bits there.
        if side and BIG_CASES > BIG_RUNS:
            order.sort(key=lambda number: big_single_bit(number, side))
        if pixels and order[0] == pixels[-1][1]:
            order.append(order.pop(0))
        for number in order:
            pattern = BIG_PATTERNS[NUMBERS.index(number) % len(BIG_PATTERNS)][side]
            fraction = 0.15 + 0.7 * ((len(pixels) * 0.6180339887) % 1.0)
            pixel = big_pixel(rng, templates[number], pattern, fraction)
            result = classifier.classify(pixel)
            if result.template != number or big_bits(result.score) != pattern or not result.hit:
                raise AssertionError(f"template {number:02x} does not win with bits {pattern:03b}")
            pixels.append((pixel, number, result.score))

    samples = [pixel for pixel, *_ in pixels]
    gaps = big_score_gaps(templates, samples)
    if gaps:
        raise AssertionError(f"upper score bits not driven both ways: {gaps[:4]}")
    missed = {(number, bit) for number in NUMBERS for bit in BIG_BITS} - big_flips(templates, samples)
    if missed:
        raise AssertionError(f"no pixel where a losing score with its bit set wins: {sorted(missed)[:4]}")

    cases = []
    per_case = len(pixels) // BIG_CASES
    for index in range(BIG_CASES):
        chosen = pixels[index * per_case:(index + 1) * per_case]
        palette = [("b", pixel, "winner", f"template {number:02X}") for pixel, number, _ in chosen]
        cases.append((f"bigscore{index}", [list(range(len(chosen)))], templates, class_table, palette))
    return cases


def big_score_gaps(templates, pixels):
    """Templates and bits for which no pixel shows a stuck-at fault of the winning score."""
    wanted = {(number, bit, value) for number in templates for bit in BIG_BITS for value in (0, 1)}
    for pixel in pixels:
        normalized = sam.normalize(pixel)
        score, number = max((sam.dot(normalized, references), -number) for number, references in templates.items())
        for bit in BIG_BITS:
            wanted.discard((-number, bit, score >> bit & 1))
    return sorted(wanted)


def big_flips(templates, pixels):
    """Bits of losing templates whose stuck-at-1 fault takes the win from the winner."""
    flips = set()
    for pixel in pixels:
        normalized = sam.normalize(pixel)
        scores = {number: sam.dot(normalized, references) for number, references in templates.items()}
        best = max(scores.values())
        winner = min(number for number, score in scores.items() if score == best)
        for number, score in scores.items():
            for bit in BIG_BITS:
                raised = score | 1 << bit
                if number != winner and raised != score and (raised > best or (raised == best and number < winner)):
                    flips.add((number, bit))
    return flips


# SATURATION CASE
# A band's normalized sample is about 4096 x / sqrt(S), so it reaches 4096 and saturates at 4095
# when the band holds nearly all of the pixel's energy. The rounding stage of the broadcast picks
# k = j >> 2 (shift_use = table_shift[3:2]) from the reciprocal's shift j = (30 - bitlen(S)) // 2,
# so k = 0 takes S of 2^22 and above, k = 1 S from 2^14, k = 2 S from 2^6 and k = 3 S below 64, and
# each k has its own saturation branch. A band of a single-band pixel always saturates. For j = 0
# to 2 (S of 2^24 and above) no band can: x^2 <= 4095^2 < 2^24 <= S, so the sample stays at or
# below 4095, and k = 0 saturates at j = 3 only. The templates are spikes, 4095 on one band and 0
# elsewhere, with a threshold of 4094. A spike wins its band's pixel with 4095 x 4095 when the
# sample is 4095, saturated or rounded, and misses it at 4094, so a fault in the saturation shows
# in the class of the pixel's record.
SATURATION_CASE = "saturation"
SATURATION_DESCRIPTION = ("Single-band and near single-band pixels whose normalized sample saturates "
                          "at every shift j = 3 to 14 (k = 0 to 3), beside ones just below it, "
                          "against spike templates, with DARK_FLOOR 0.")
SATURATION_FLOOR = 0
SATURATION_THRESHOLD = 4094


# A middle sample for each shift where a side band fits beside it
SAMPLE_MID = {3: 3000, 4: 1500, 5: 800, 6: 400, 7: 200, 8: 100}


def unclipped_samples(pixel):
    """The normalized samples before the clip at 4095, and the reciprocal's shift j."""
    reciprocal, shift = sam.rsqrt(sam.sum_of_squares(pixel))
    return [(sample * reciprocal + (1 << (17 - shift))) >> (18 - shift) for sample in pixel], shift


def saturation_pixels(rng):
    """Pixels as (samples, dominant band, unclipped sample there, name), for j = 3 to 14."""
    bands = list(range(sam.BANDS))
    rng.shuffle(bands)
    chosen = []
    for shift in range(3, 15):
        # Single-band values with this shift: x^2 from 2^(28 - 2j) to below 2^(30 - 2j)
        first = math.isqrt((1 << (28 - 2 * shift)) - 1) + 1
        last = math.isqrt((1 << (30 - 2 * shift)) - 1)
        values = [(value, None) for value in sorted({first, last, min(SAMPLE_MID.get(shift, last), last)})]
        # Where a side band fits, the largest side value that still saturates and the
        # smallest that gives 4095 and 4094
        if shift <= 8:
            middle = SAMPLE_MID[shift]
            for wanted in (4096, 4095, 4094):
                for side in range(1, 200):
                    trial = [0] * sam.BANDS
                    trial[0], trial[1] = middle, side
                    samples, got = unclipped_samples(trial)
                    if got != shift:
                        break
                    if (wanted == 4096 and samples[0] >= 4096 and unclipped_samples(
                            [middle, side + 1] + [0] * (sam.BANDS - 2))[0][0] < 4096) or (
                            wanted < 4096 and samples[0] == wanted):
                        values.append((middle, side))
                        break
                else:
                    raise RuntimeError(f"no side value for {wanted} at j = {shift}")
        for value, side in values:
            dominant = bands[len(chosen) % sam.BANDS]
            pixel = [0] * sam.BANDS
            pixel[dominant] = value
            name = f"j = {shift}, {value} in band {dominant}"
            if side is not None:
                other = bands[(len(chosen) + 17) % sam.BANDS]
                pixel[other] = side
                name += f", {side} in band {other}"
            samples, got = unclipped_samples(pixel)
            assert got == shift, name
            chosen.append((pixel, dominant, samples[dominant], name))
    return chosen


def saturation_case():
    rng = random.Random(41)
    pixels = saturation_pixels(rng)
    numbers = list(NUMBERS)
    rng.shuffle(numbers)
    spikes = sorted({band for _, band, _, _ in pixels})
    templates = {}
    class_table = {}
    for index, number in enumerate(numbers):
        if index < len(spikes):
            templates[number] = [4095 if band == spikes[index] else 0 for band in range(sam.BANDS)]
            class_table[number] = ((index % 15) + 1) << 12 | SATURATION_THRESHOLD
        else:
            templates[number] = [rng.randint(0, 40) for _ in range(sam.BANDS)]
            class_table[number] = 4095

    # Every k has saturating pixels, and each pixel hits its spike exactly when its sample is 4095
    classifier = sam.Classifier(templates, class_table, SATURATION_FLOOR, COLUMNS)
    saturating = {shift: 0 for shift in range(4)}
    for pixel, band, unclipped, name in pixels:
        shift = sam.rsqrt(sam.sum_of_squares(pixel))[1]
        result = classifier.classify(pixel)
        if templates[result.template][band] != 4095 or result.dark:
            raise AssertionError(f"{name}: the spike of band {band} does not win")
        if result.hit != (unclipped >= 4095) or (result.score == 4095 * 4095) != (unclipped >= 4095):
            raise AssertionError(f"{name}: hit {result.hit} with sample {unclipped}")
        if unclipped > 4095:
            saturating[shift >> 2] += 1
    if not all(saturating.values()):
        raise AssertionError(f"no saturating pixel for some k: {saturating}")

    # The last pixel saturates at k = 1, so the case's last LAST_SCORE shows it
    zero = [0] * sam.BANDS
    palette = [("z", zero, "dark", "zero")]

    def k_of(index):
        return sam.rsqrt(sam.sum_of_squares(pixels[index][0]))[1] >> 2

    order = sorted(range(len(pixels)), key=lambda index: ((3, 2, 0, 1).index(k_of(index)), index))
    last = max(index for index in order if k_of(index) == 1 and pixels[index][2] > 4095)
    order.remove(last)
    order.append(last)
    line = []
    for index in order:
        pixel, _, unclipped, name = pixels[index]
        outcome = "saturated" if unclipped > 4095 else ("4095" if unclipped == 4095 else "miss")
        palette.append(("s", pixel, outcome, name))
        line += [0, len(palette) - 1]
    assert len(palette) <= 64 and len(line) <= sam.PIXELS_PER_LINE
    return SATURATION_CASE, [line[1:]], templates, class_table, palette, saturating


def write_saturation_case(output=CASES):
    name, lines, templates, class_table, palette, saturating = saturation_case()
    folder = output / name
    if folder.exists():
        shutil.rmtree(folder)
    params = write_case(folder, lines, SATURATION_FLOOR, templates, class_table, palette)
    counts = ", ".join(f"k = {shift}: {count}" for shift, count in saturating.items())
    print(f"{name}: {params[0]} lines, {params[1]} records, saturating pixels {counts}. {SATURATION_DESCRIPTION}")
    return params


# CASES

def resolve(rows, palette, rng):
    groups = {}
    for index, (letter, *_) in enumerate(palette):
        groups.setdefault(letter, []).append(index)
    lines = []
    for row in rows:
        line = [item if isinstance(item, int) else rng.choice(groups[item]) for item in row]
        assert 1 <= len(line) <= sam.PIXELS_PER_LINE
        lines.append(line)
    return lines


def write_case(folder, lines, dark_floor, templates, class_table, palette):
    model = sam.SamModel(templates, class_table, dark_floor, COLUMNS)
    samples = [entry[1] for entry in palette]
    for line in lines:
        model.feed_line([samples[index] for index in line])
    model.flush()

    folder.mkdir(parents=True)
    params = [len(lines), len(model.records), dark_floor, 1, model.frame_errors, model.overflows, 0, 0]
    padded = []
    for line in lines:
        padded += line + [sam.END_OF_LINE] * (sam.PIXELS_PER_LINE - len(line))
    sam.write_hex(folder / "params.hex", params, 8)
    sam.write_hex(folder / "templates.hex", [value for number in NUMBERS for value in templates[number]], 3)
    sam.write_hex(folder / "class.hex", [class_table[number] for number in NUMBERS], 4)
    # The palette file always has 64 entries; unused ones are black.
    padding = [[0] * sam.BANDS] * (64 - len(samples))
    sam.write_hex(folder / "palette.hex", [value for sample in samples + padding for value in sample], 3)
    sam.write_hex(folder / "lines.hex", padded, 2)
    sam.write_hex(folder / "expect.hex", model.records, 16)
    return params


DESCRIPTIONS = {
    "workload": "Three full lines of mixed nuts, shells, stones and husks on the belt, "
                "for throughput and activity.",
    "classify": "Every palette entry once on a full line, with DARK_FLOOR at the sum of squares of one of two "
                "dim almond pixels, and template ties across and inside partitions.",
    "shapes": "U, W, spiral, comb and blob shapes with diagonal joins on short lines.",
    "tall": "One object over 71 short lines beside objects of 16, 17 and 64 lines.",
    "height": "One diagonal object over 259 lines of two pixels, whose height saturates at 255.",
    "fill": "Sixty-four open objects, refused pixels, merged IDs pending and labels "
            "beyond a short line.",
    "dark": "Black and all-zero pixels at the reset value of DARK_FLOOR, which give no record.",
    "framing": "Six lines, five of them cut by an early pix_sol, with objects across the cuts.",
    "aliases": "Sixty-four objects merged one by one with each label read back through its alias, "
               "and a chain of two merges read back on the next line.",
    SATURATION_CASE: SATURATION_DESCRIPTION,
}

# Values of +test for the bench runs that read each case
RUNS = {
    "workload": "workload",
    "classify": "classify, backpressure, resets, disable, idle_irq (revision 0x02)",
    "shapes": "objects",
    "tall": "objects",
    "height": "objects",
    "fill": "fill",
    "aliases": "fill",
    "dark": "dark",
    "framing": "framing",
    SATURATION_CASE: "classify with ``+case=saturation``",
}


def runs(name):
    if name in RUNS:
        return RUNS[name]
    if name.startswith("bigscore") and int(name.removeprefix("bigscore")) >= BIG_RUNS:
        return "none"
    return "classify"


def describe(name):
    if name in DESCRIPTIONS:
        return DESCRIPTIONS[name]
    if name.startswith("bigscore"):
        index = int(name.removeprefix("bigscore"))
        per_case = 2 * len(NUMBERS) // BIG_CASES
        return (f"Pixels {index * per_case} to {(index + 1) * per_case - 1} of the full-scale templates, "
                "on one short line.")
    index = int(name.removeprefix("winners"))
    total = len(NUMBERS) // 2
    pairs = total * WINNER_PASSES // WINNER_CASES
    first = index * pairs % total
    return (f"Pairs {first} to {first + pairs - 1} of the winner templates in pass {index * pairs // total}, "
            "on one short line.")


def paragraph(text):
    # Literals are kept on one line
    parts = text.split("``")
    parts[1::2] = [part.replace(" ", "\0") for part in parts[1::2]]
    lines = textwrap.wrap("``".join(parts), 80, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def list_table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return text


def write_readme(output, summary, palette):
    released = COLUMNS == RELEASED_COLUMNS
    common = ('The file formats are given in the specification (Units of the RTL, "Test cases"). '
              "Every case ends with a flush. The winners, bigscore and saturation cases have templates, "
              "a class table and palettes of their own, and the other cases share those described below. "
              "The runs column gives the ``+test`` value of each bench run that reads the case.")
    if released:
        text = ["Test cases", "==========", ""] + paragraph(
            "Every file in this folder is generated by ``tests/gen_cases.py`` with the reference model "
            "``model/sam_model.py``. Run ``python3 tests/gen_cases.py`` to regenerate them instead of "
            f"editing them. {common}")
    else:
        folder = f"tests/cases/{layout_folder(COLUMNS).name}"
        title = f"Test cases for {len(NUMBERS)} templates"
        text = [title, "=" * len(title), ""] + paragraph(
            f"These are the cases of the released design, generated for a derivative with {COLUMNS} MAC "
            f"columns per partition ({len(NUMBERS)} templates). Every file in this folder is generated by "
            "``tests/gen_cases.py`` with the reference model ``model/sam_model.py``. Run "
            f"``python3 tests/gen_cases.py --columns {COLUMNS} --output {folder}`` to regenerate them "
            f"instead of editing them. The bench of the derivative reads them with ``+cases={folder}``. "
            f"{common}")
    text += list_table(
        ["case", "lines", "records", "framing errors", "overflows", "runs", "content"],
        [[f"``{name}``", params[0], params[1], params[4], params[5], runs(name), describe(name)]
         for name, params in summary],
    )

    text += [
        "",
        "Palette",
        "-------",
        "",
        "The outcome is the one at the reset value of ``DARK_FLOOR``. The dim almond",
        "at the classify floor is dark in the ``classify`` case.",
        "",
    ]
    groups = []
    for index, (_, _, outcome, name) in enumerate(palette):
        if groups and groups[-1][2:] == [outcome, name]:
            groups[-1][1] = index
        else:
            groups.append([index, index, outcome, name])
    text += list_table(
        ["entries", "content", "outcome"],
        [[f"{first}" + (f" to {last}" if last > first else ""), name,
          outcome if isinstance(outcome, str) else f"class {outcome}"]
         for first, last, outcome, name in groups],
    )

    text += [
        "",
        "Ties",
        "----",
        "",
        "Each pair of templates below holds one reference. The lower template number",
        "must win, so a pixel of that material takes the first class.",
        "",
    ]
    text += list_table(
        ["material", "templates", "columns", "classes"],
        [[name, f"0x{template_number(*lower):02X}, 0x{template_number(*higher):02X}",
          f"{lower[1]}, {higher[1]}", f"{lower_class}, {higher_class}"]
         for name, lower, higher, lower_class, higher_class in TIES],
    )

    text += [
        "",
        "Winners",
        "-------",
        "",
        f"The {len(NUMBERS)} templates of the winners cases form {len(NUMBERS) // 2} pairs. The two templates of a",
        "pair differ by one step in two bands. Each pair is built on eight bands, and",
        "two pairs share at most one band. Each pair takes two consecutive pixels in",
        "each of two passes: one that ties the pair, so the lower template wins, and",
        "one that puts the higher template one point ahead. Every template therefore",
        "wins twice, and consecutive pixels have different winners.",
        "The pairs are placed so that such near-ties are settled between the slots of",
        "every column, between columns of a partition and between every two partitions.",
        "A template's threshold is its higher winning score rounded down to a step of",
        "the threshold, or the largest threshold for scores above that.",
        "",
        "Upper score bits",
        "----------------",
        "",
        f"The bigscore cases share {len(NUMBERS)} templates near full scale on 48 bands, with",
        "a notch of eight bands and the eight dump bands near zero. Two notches share at",
        "most two bands. Each template wins two pixels, which are dark in its notch and",
        "carry energy in the dump bands that sets the winning score between 2^24 and",
        "2^27. Bits 26 to 24 of the two winning scores are complements (110 and 001,",
        "101 and 010, or 100 and 011), so a stuck-at fault of any of these bits in any",
        "accumulator changes ``LAST_SCORE`` or the winner. The runner-up stays within",
        "2^24 of the winner. Every threshold is 4095, which every such score passes.",
    ]
    text += [""]
    if len(NUMBERS) > 96:
        text += paragraph(
            "A random choice of notches stalls near 108 templates, so these notches are taken from the "
            "quadratics f over GF(7). A notch holds band 8g + f(g) of each group g = 0 to 6 and band "
            "56 + a for the leading coefficient a of f.")
    if BIG_CASES > BIG_RUNS:
        unrun = ", ".join(f"``bigscore{index}``" for index in range(BIG_RUNS, BIG_CASES))
        text += paragraph(
            f"The {2 * len(NUMBERS)} pixels need {BIG_CASES} cases, and the bench runs the first {BIG_RUNS} "
            "(``BIG_CASES`` of the testbench). The second pixels with a single bit set are placed last, "
            "so in the cases that are run every template wins with at least two of the three bits set, "
            "and a stuck-at-1 fault of any of the bits in any accumulator still takes the win from the "
            f"winner of some pixel. A template whose second pixel is in {unrun} shows a stuck-at-0 fault "
            "of the bit that its first pixel leaves clear only there.")

    text += ["Saturation", "----------", ""]
    text += paragraph(
        "The ``saturation`` case reaches the saturation of the normalized sample at 4095 in every branch "
        "of the rounding stage. Each of its pixels holds one dominant band, alone or beside a small side "
        "band, for each reciprocal shift j = 3 to 14, so that k = j >> 2 takes every value from 0 to 3. "
        "Below j = 3 no band can saturate. For each j the pixels take the smallest, a middle and the "
        "largest single-band value. For j of 8 or less they also take the side values at which the "
        "dominant sample just saturates, gives 4095 and gives 4094.")
    text += paragraph(
        "Each dominant band has a spike template, 4095 on that band and 0 elsewhere, with a class from "
        "1 to 15 and a threshold of 4094. A spike wins its pixel with 4095 x 4095 when the sample is "
        "4095, rounded or saturated, and misses at 4094, so a fault in the saturation shows in the class "
        "of the pixel's record. The other templates hold low noise with a threshold of 4095. "
        "``DARK_FLOOR`` is 0. The pixels lie on one line between zero pixels, so each gives a record of "
        "its own. The last one saturates at k = 1, so the final ``LAST_SCORE`` shows it. The case is "
        "read by the run ``+test=classify +case=saturation``.")

    if released:
        derivative = layout_folder(DERIVATIVE_COLUMNS).name
        templates = len(sam.template_numbers(DERIVATIVE_COLUMNS))
        big_names = [f"bigscore{index}" for index in range(big_case_count(DERIVATIVE_COLUMNS))]
        names = [name for name, _ in summary if not name.startswith("bigscore")]
        position = names.index(SATURATION_CASE)
        names[position:position] = big_names
        title = f"Derivative with {templates} templates"
        text += [title, "-" * len(title), ""]
        text += paragraph(
            f"The folder ``{derivative}`` holds the cases of a derivative with {DERIVATIVE_COLUMNS} MAC "
            "columns per partition. They are generated by "
            f"``python3 tests/gen_cases.py --columns {DERIVATIVE_COLUMNS} --output tests/cases/{derivative}``, "
            f"and the bench runs of the derivative read them with ``+cases=tests/cases/{derivative}``. "
            f"The folder has a README of its own (Test cases for {templates} templates) with the tables of "
            "that layout.")
        text += paragraph(
            "The cases that share templates keep the scenes, palette and lines above, and their records "
            f"are the same. Their templates are spread over all {templates}, and the ties are moved so that "
            "the new columns 6 and 7 hold ties across partitions, across columns and inside a column. The "
            "winners cases settle near-ties inside every column, 6 and 7 included, between the columns of "
            "each pair, between column pairs and between partitions. The bigscore cases are "
            f"{len(big_names)}, of which the bench runs {BIG_RUNS}. The folders are the following.")
        text += list_table(["case", "runs"], [
            [f"``{name}``", "none" if name in big_names[BIG_RUNS:] else runs(name)] for name in names
        ])
    (output / "README.rst").write_text("\n".join(text) + "\n")


def main(output=None, columns=None):
    set_columns(RELEASED_COLUMNS if columns is None else columns)
    output = layout_folder(COLUMNS) if output is None else output
    templates, class_table = build_templates()
    palette = build_palette()
    check_palette(palette, sam.Classifier(templates, class_table, sam.DARK_FLOOR_RESET, COLUMNS))

    # The lower pixel of the dim pair is dark only at the classify floor
    classify_floor = sam.sum_of_squares(next(entry[1] for entry in palette if entry[0] == "d"))
    edge = sam.Classifier(templates, class_table, classify_floor, COLUMNS)
    assert [edge.classify(entry[1]).dark for entry in palette if entry[0] in "de"] == [True, False]

    scenes = (
        ("workload", workload_rows(random.Random(101)), sam.DARK_FLOOR_RESET),
        ("classify", classify_rows(), classify_floor),
        ("shapes", SHAPES, sam.DARK_FLOOR_RESET),
        ("tall", tall_rows(random.Random(103)), sam.DARK_FLOOR_RESET),
        ("height", height_rows(), sam.DARK_FLOOR_RESET),
        ("fill", fill_rows(), sam.DARK_FLOOR_RESET),
        ("dark", dark_rows(), sam.DARK_FLOOR_RESET),
        ("framing", framing_rows(), sam.DARK_FLOOR_RESET),
        ("aliases", alias_rows(), sam.DARK_FLOOR_RESET),
    )
    output.mkdir(parents=True, exist_ok=True)
    for stale in output.glob("*/params.hex"):
        shutil.rmtree(stale.parent)
    summary = []
    for seed, (name, rows, dark_floor) in enumerate(scenes):
        lines = resolve(rows, palette, random.Random(200 + seed))
        params = write_case(output / name, lines, dark_floor, templates, class_table, palette)
        summary.append((name, params))
        print(f"{name}: {params[0]} lines, {params[1]} records, "
              f"{params[4]} framing errors, {params[5]} overflows")
    for name, lines, own_templates, own_class_table, own_palette in winner_cases():
        params = write_case(output / name, lines, sam.DARK_FLOOR_RESET, own_templates, own_class_table, own_palette)
        summary.append((name, params))
        print(f"{name}: {params[0]} lines, {params[1]} records")
    for name, lines, own_templates, own_class_table, own_palette in big_cases():
        params = write_case(output / name, lines, sam.DARK_FLOOR_RESET, own_templates, own_class_table, own_palette)
        summary.append((name, params))
        print(f"{name}: {params[0]} lines, {params[1]} records")
    summary.append((SATURATION_CASE, write_saturation_case(output)))
    write_readme(output, summary, palette)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, help="MAC columns per partition, by default those of the package")
    parser.add_argument("--output", type=Path,
                        help="folder of the case folders, by default tests/cases, or tests/cases/templates_N "
                        "for another column count")
    arguments = parser.parse_args()
    main(arguments.output, arguments.columns)
