import math
import re
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "sam_pkg.sv"

# SIZES
PARTITIONS = 4
SLOTS = 4
BANDS = 64
PIXELS_PER_LINE = 256
SAMPLE_MAX = 4095
OBJECTS = 64
COUNTERS = 16
COUNT_MAX = 65535
LINE_WRAP = 65536
HEIGHT_MAX = 255
DARK_FLOOR_RESET = 0x1000
END_OF_LINE = 0xFF  # palette index that ends a line early in lines.hex


def read_columns(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+COLUMNS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no COLUMNS in {package}")
    return int(match.group(1))


def template_numbers(columns):
    return [
        (partition << 6) | (column << 2) | slot
        for partition in range(PARTITIONS)
        for column in range(columns)
        for slot in range(SLOTS)
    ]


# CLASSIFICATION

def sum_of_squares(pixel):
    return sum(sample * sample for sample in pixel)


def rsqrt(total):
    """Return (R, j) with R = floor(2^30 / isqrt(S << 2j))."""
    if total == 0:
        return 0, 0
    assert total < 1 << 30
    shift = (30 - total.bit_length()) // 2
    normalized = total << (2 * shift)
    root = math.isqrt(normalized)
    return (1 << 30) // root, shift


def normalize(pixel):
    reciprocal, shift = rsqrt(sum_of_squares(pixel))
    rounding = 1 << (17 - shift)
    return [
        min(SAMPLE_MAX, (sample * reciprocal + rounding) >> (18 - shift))
        for sample in pixel
    ]


def dot(normalized, references):
    return sum(n * r for n, r in zip(normalized, references))


Result = namedtuple("Result", "score template class_number hit dark foreground vote")


class Classifier:
    def __init__(self, templates, class_table, dark_floor=DARK_FLOOR_RESET, columns=None):
        columns = read_columns() if columns is None else columns
        self.numbers = template_numbers(columns)
        missing = set(self.numbers) - set(templates)
        if missing or set(self.numbers) - set(class_table):
            raise ValueError("every existing template needs references and a class entry")
        self.templates = {number: list(templates[number]) for number in self.numbers}
        self.class_table = {number: class_table[number] for number in self.numbers}
        self.dark_floor = dark_floor
        self.cache = {}

    def best_match(self, normalized):
        best_score = -1
        best_template = None
        for number in self.numbers:
            score = dot(normalized, self.templates[number])
            if score > best_score:
                best_score = score
                best_template = number
        return best_score, best_template

    def classify(self, pixel):
        key = tuple(pixel)
        if key not in self.cache:
            self.cache[key] = self.evaluate(pixel)
        return self.cache[key]

    def evaluate(self, pixel):
        assert len(pixel) == BANDS and all(0 <= sample <= SAMPLE_MAX for sample in pixel)
        total = sum_of_squares(pixel)
        dark = total <= self.dark_floor
        score, template = self.best_match(normalize(pixel))
        entry = self.class_table[template]
        class_number = (entry >> 12) & 0xF
        threshold = entry & 0xFFF
        hit = score >= threshold << 12

        # Vote
        if dark or (hit and class_number == 0):
            foreground, vote = False, 0
        elif hit:
            foreground, vote = True, class_number
        else:
            foreground, vote = True, 0
        return Result(score, template, class_number, hit, dark, foreground, vote)


def last_result(result):
    """LAST_RESULT as read over APB, with the winner's fields also for a dark pixel."""
    return result.template | result.class_number << 8 | result.hit << 12 | result.dark << 13


# OBJECTS

def saturate(value, limit=COUNT_MAX):
    return min(value, limit)


class TrackedObject:
    def __init__(self, x, line):
        self.counters = [0] * COUNTERS
        self.pixels = 0
        self.x_min = x
        self.x_max = x
        self.first_line = line
        self.last_line = line

    def add(self, x, vote, line):
        self.counters[vote] = saturate(self.counters[vote] + 1)
        self.pixels = saturate(self.pixels + 1)
        self.x_min = min(self.x_min, x)
        self.x_max = max(self.x_max, x)
        self.last_line = line

    def join(self, other, line):
        self.counters = [saturate(a + b) for a, b in zip(self.counters, other.counters)]
        self.pixels = saturate(self.pixels + other.pixels)
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)

        # Line numbers wrap, so age is measured back from the current line
        if (line - other.first_line) % LINE_WRAP > (line - self.first_line) % LINE_WRAP:
            self.first_line = other.first_line
        if (line - other.last_line) % LINE_WRAP < (line - self.last_line) % LINE_WRAP:
            self.last_line = other.last_line

    def record(self):
        class_number = max(range(COUNTERS), key=lambda index: (self.counters[index], -index))
        height = saturate((self.last_line - self.first_line) % LINE_WRAP + 1, HEIGHT_MAX)
        return pack_record(
            class_number,
            self.counters[class_number],
            self.pixels,
            self.x_min,
            self.x_max,
            self.last_line % 16,
            height,
        )


RECORD_FIELDS = (
    ("class", 60, 4),
    ("votes", 44, 16),
    ("pixels", 28, 16),
    ("x_min", 20, 8),
    ("x_max", 12, 8),
    ("last_line", 8, 4),
    ("height", 0, 8),
)


def pack_record(class_number, votes, pixels, x_min, x_max, last_line, height):
    values = {
        "class": class_number,
        "votes": votes,
        "pixels": pixels,
        "x_min": x_min,
        "x_max": x_max,
        "last_line": last_line,
        "height": height,
    }
    word = 0
    for name, low, width in RECORD_FIELDS:
        assert 0 <= values[name] < 1 << width, name
        word |= values[name] << low
    return word


def unpack_record(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}


def format_record(word):
    fields = unpack_record(word)
    text = " ".join(f"{name}={value}" for name, value in fields.items())
    return f"{word:016x} ({text})"


class Labeler:
    def __init__(self):
        self.line = 0
        self.overflows = 0
        self.records = []
        self.objects = {}
        self.alias = list(range(OBJECTS))
        self.merged = {}       # merged-away ID: line ends until it is free
        self.above = []        # labels the previous line wrote, None is background
        self.row = []
        self.touched = set()

    # Lookup

    def free_ids(self):
        return [
            number for number in range(OBJECTS)
            if number not in self.objects and number not in self.merged
        ]

    def neighbours(self, x):
        labels = []
        if x > 0:
            labels.append(self.row[x - 1])
        for position in (x - 1, x, x + 1):
            if 0 <= position < len(self.above):
                labels.append(self.above[position])
        return sorted({self.alias[label] for label in labels if label is not None})

    # Pixel

    def pixel(self, x, foreground, vote):
        assert x == len(self.row) and x < PIXELS_PER_LINE
        label = None
        if foreground:
            label = self.attach(x)
        if label is not None:
            self.objects[label].add(x, vote, self.line)
            self.touched.add(label)
        self.row.append(label)

    def attach(self, x):
        found = self.neighbours(x)
        if not found:
            return self.allocate(x)
        survivor = found[0]
        for other in found[1:]:
            self.merge(other, survivor)
        return survivor

    def allocate(self, x):
        free = self.free_ids()
        if not free:
            self.overflows = saturate(self.overflows + 1)
            return None
        number = free[0]
        self.objects[number] = TrackedObject(x, self.line)
        self.alias[number] = number
        return number

    def merge(self, victim, survivor):
        assert survivor < victim
        self.objects[survivor].join(self.objects.pop(victim), self.line)
        self.touched.discard(victim)
        for number in range(OBJECTS):
            if self.alias[number] == victim:
                self.alias[number] = survivor
        self.merged[victim] = 2

    # Line end and flush

    def close(self, number):
        self.records.append(self.objects.pop(number).record())

    def line_end(self):
        for number in sorted(self.objects):
            if number not in self.touched:
                self.close(number)

        for number in sorted(self.merged):
            self.merged[number] -= 1
            if self.merged[number] == 0:
                del self.merged[number]
                self.alias[number] = number

        self.above = self.row
        self.row = []
        self.touched = set()
        self.line = (self.line + 1) % LINE_WRAP

    def flush(self):
        assert not self.row, "a flush follows a line end"
        for number in sorted(self.objects):
            self.close(number)
        self.merged = {}
        self.alias = list(range(OBJECTS))
        self.above = []


# WHOLE CLASSIFIER

class SamModel:
    def __init__(self, templates, class_table, dark_floor=DARK_FLOOR_RESET, columns=None):
        self.classifier = Classifier(templates, class_table, dark_floor, columns)
        self.labeler = Labeler()
        self.frame_errors = 0
        self.short_line = False   # the last line ended early, so the next pix_sol is early
        self.results = []

    @property
    def records(self):
        return self.labeler.records

    @property
    def overflows(self):
        return self.labeler.overflows

    @property
    def lines(self):
        return self.labeler.line

    def feed_line(self, pixels):
        """Classify and label one line of up to 256 pixels and return its records."""
        assert len(pixels) <= PIXELS_PER_LINE
        if self.short_line:
            self.frame_errors = saturate(self.frame_errors + 1)
        start = len(self.records)
        self.results = []
        for x, pixel in enumerate(pixels):
            result = self.classifier.classify(pixel)
            self.results.append(result)
            self.labeler.pixel(x, result.foreground, result.vote)

        # The line end of a short line is taken here rather than at the next pix_sol,
        # which gives the same records in the same order.
        self.labeler.line_end()
        self.short_line = len(pixels) < PIXELS_PER_LINE
        return self.records[start:]

    def flush(self):
        start = len(self.records)
        self.short_line = False
        self.labeler.flush()
        return self.records[start:]


# CASE FILES

def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def load_case(folder, columns=None):
    folder = Path(folder)
    columns = read_columns() if columns is None else columns
    numbers = template_numbers(columns)
    params = read_hex(folder / "params.hex")
    references = read_hex(folder / "templates.hex")
    entries = read_hex(folder / "class.hex")
    samples = read_hex(folder / "palette.hex")
    indices = read_hex(folder / "lines.hex")
    if len(params) != 8 or len(references) != len(numbers) * BANDS or len(entries) != len(numbers):
        raise ValueError(f"{folder}: wrong file length for {columns} columns")
    if len(samples) != 64 * BANDS or len(indices) != params[0] * PIXELS_PER_LINE:
        raise ValueError(f"{folder}: wrong palette or lines length")

    templates = {
        number: references[index * BANDS:(index + 1) * BANDS]
        for index, number in enumerate(numbers)
    }
    class_table = dict(zip(numbers, entries))
    palette = [samples[index * BANDS:(index + 1) * BANDS] for index in range(64)]
    lines = []
    for line in range(params[0]):
        row = indices[line * PIXELS_PER_LINE:(line + 1) * PIXELS_PER_LINE]
        if END_OF_LINE in row:
            row = row[:row.index(END_OF_LINE)]
        if not row or max(row) >= 64:
            raise ValueError(f"{folder}: line {line} is empty or names no palette entry")
        lines.append(row)
    return dict(
        params=params,
        templates=templates,
        class_table=class_table,
        palette=palette,
        lines=lines,
        expect=read_hex(folder / "expect.hex"),
        columns=columns,
    )


def run_case(case):
    model = SamModel(case["templates"], case["class_table"], case["params"][2], case["columns"])
    for row in case["lines"]:
        model.feed_line([case["palette"][index] for index in row])
    if case["params"][3]:
        model.flush()
    return model


def compare_records(expected, actual, limit=8):
    """Return a list of differences, empty when the record lists are equal."""
    problems = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got and len(problems) < limit:
            problems.append(f"record {index}: expected {format_record(want)}, got {format_record(got)}")
    if len(expected) != len(actual):
        problems.append(f"expected {len(expected)} records, got {len(actual)}")
        longer = actual if len(actual) > len(expected) else expected
        for index in range(min(len(expected), len(actual)), min(len(longer), len(expected) + limit)):
            which = "extra" if longer is actual else "missing"
            problems.append(f"record {index} {which}: {format_record(longer[index])}")
    return problems


def check_case(folder, columns=None):
    case = load_case(folder, columns)
    model = run_case(case)
    params = case["params"]
    problems = compare_records(case["expect"], model.records)
    counts = (
        ("records", params[1], len(model.records)),
        ("framing errors", params[4], model.frame_errors),
        ("overflows", params[5], model.overflows),
    )
    for name, want, got in counts:
        if want != got:
            problems.append(f"params.hex gives {want} {name}, the model {got}")
    if params[1] != len(case["expect"]):
        problems.append(f"params.hex gives {params[1]} records, expect.hex holds {len(case['expect'])}")
    return problems


def case_folders(paths):
    folders = []
    for path in map(Path, paths):
        if (path / "params.hex").exists():
            folders.append(path)
        else:
            found = sorted(folder.parent for folder in path.glob("*/params.hex"))
            if not found:
                raise FileNotFoundError(f"no case in {path}")
            folders += found
    return folders


def main(paths):
    if not paths:
        print("usage: sam_model.py CASE_FOLDER_OR_PARENT ...")
        return 2
    failed = 0
    for folder in case_folders(paths):
        problems = check_case(folder)
        print(f"{folder}: {'FAIL' if problems else 'PASS'}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
