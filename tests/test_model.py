import copy
import filecmp
import math
import random
import shutil
import sys
import tempfile
import traceback
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "model"))
sys.path.insert(0, str(HERE))

import sam_model as sam  # noqa: E402

CASES = HERE / "cases"
WINNER_NAMES = [f"winners{index}" for index in range(4)]
BIG_NAMES = [f"bigscore{index}" for index in range(3)]
SCENE_NAMES = ["workload", "classify", "shapes", "tall", "height", "fill", "dark", "framing", "aliases"]
CASE_NAMES = SCENE_NAMES + WINNER_NAMES + BIG_NAMES + ["saturation"]

# Derivative with eight columns
DERIVATIVE = CASES / "templates_128"
DERIVATIVE_COLUMNS = 8
DERIVATIVE_BIG_NAMES = [f"bigscore{index}" for index in range(4)]
DERIVATIVE_NAMES = SCENE_NAMES + WINNER_NAMES + DERIVATIVE_BIG_NAMES + ["saturation"]
BENCH_BIG_CASES = 3                                # BIG_CASES of the testbench


# ARITHMETIC

def test_rsqrt_against_float():
    rng = random.Random(5)
    totals = [1, 2, 3, 4095, 4096, 4097, (1 << 28) - 1, 1 << 28, (1 << 30) - 1, 64 * 4095 ** 2]
    totals += [rng.randrange(1, 1 << 30) for _ in range(3000)]
    for total in totals:
        reciprocal, shift = sam.rsqrt(total)
        normalized = total << (2 * shift)
        assert (1 << 28) <= normalized < (1 << 30), total
        assert (1 << 15) < reciprocal <= (1 << 16), total
        exact = 2 ** 30 / math.sqrt(normalized)
        assert abs(reciprocal - exact) <= exact * 2 ** -13, total
    assert sam.rsqrt(0) == (0, 0)


def test_normalize_against_float():
    rng = random.Random(6)
    pixels = [[rng.randrange(4096) for _ in range(sam.BANDS)] for _ in range(300)]
    pixels += [[rng.randrange(12) for _ in range(sam.BANDS)] for _ in range(300)]
    pixels += [[4095] * sam.BANDS, [1] + [0] * 63, [0] * 40 + [3000] + [0] * 23]
    for pixel in pixels:
        total = sam.sum_of_squares(pixel)
        if total == 0:
            continue
        normalized = sam.normalize(pixel)
        for sample, value in zip(pixel, normalized):
            exact = min(4095.0, sample * 4096 / math.sqrt(total))
            assert abs(value - exact) <= 1.0, (pixel, sample, value, exact)
        length = sum(value * value for value in normalized)
        assert abs(length - 2 ** 24) <= 0.01 * 2 ** 24
    assert sam.normalize([0] * sam.BANDS) == [0] * sam.BANDS


def test_dark_floor_is_inclusive():
    columns = sam.read_columns()
    numbers = sam.template_numbers(columns)
    templates = {number: [64] * sam.BANDS for number in numbers}
    class_table = {number: (1 << 12) | 100 for number in numbers}
    flat = [8] * sam.BANDS
    assert sam.Classifier(templates, class_table, 4096, columns).classify(flat).dark
    result = sam.Classifier(templates, class_table, 4095, columns).classify(flat)
    assert not result.dark and result.hit and result.vote == 1
    assert sam.Classifier(templates, class_table, 0, columns).classify([0] * sam.BANDS).dark


def test_framing_errors_count_early_sol():
    columns = sam.read_columns()
    numbers = sam.template_numbers(columns)
    model = sam.SamModel({number: [64] * sam.BANDS for number in numbers},
                         {number: 100 for number in numbers}, sam.DARK_FLOOR_RESET, columns)
    belt = [500] * sam.BANDS
    for length in (10, 0, sam.PIXELS_PER_LINE, 5):
        model.feed_line([belt] * length)
    model.flush()
    assert (model.frame_errors, model.lines, model.records) == (2, 4, [])


# LABELING

def label(rows):
    labeler = sam.Labeler()
    for row in rows:
        for x, letter in enumerate(row):
            labeler.pixel(x, letter != ".", 1)
        labeler.line_end()
    labeler.flush()
    return [sam.unpack_record(word) for word in labeler.records]


U_SHAPE = [
    "#...#",
    "#...#",
    "#...#",
    "#####",
    ".....",
]

W_SHAPE = [
    "#.....#.....#",
    ".#...#.#...#.",
    "..#.#...#.#..",
    "...#.....#...",
]

SPIRAL = [
    "#########",
    "#.......#",
    "#.#####.#",
    "#.#...#.#",
    "#.#.#.#.#",
    "#.#.###.#",
    "#.#.....#",
    "#.#######",
    "#........",
]

TWO_BLOBS = [
    ".##.....##.",
    "####...####",
    ".##.....##.",
]


def pixel_count(rows):
    return sum(row.count("#") for row in rows)


def test_known_shapes():
    for rows, objects in ((U_SHAPE, 1), (W_SHAPE, 1), (SPIRAL, 1), (TWO_BLOBS, 2)):
        records = label(rows)
        assert len(records) == objects, rows
        assert sum(record["pixels"] for record in records) == pixel_count(rows)


def test_u_record_fields():
    record = label(U_SHAPE)[0]
    assert record == {"class": 1, "votes": 11, "pixels": 11, "x_min": 0, "x_max": 4, "last_line": 3, "height": 4}


def test_merged_id_free_at_second_line_end():
    labeler = sam.Labeler()
    for line, row in enumerate(U_SHAPE[:4]):
        if line:
            labeler.line_end()
        for x, letter in enumerate(row):
            labeler.pixel(x, letter != ".", 1)
    assert sorted(labeler.objects) == [0] and labeler.merged == {1: 2}
    labeler.line_end()
    assert 1 not in labeler.free_ids()
    labeler.line_end()
    assert 1 in labeler.free_ids()


def test_overflow_pixel_is_background():
    labeler = sam.Labeler()
    for x in range(0, 130, 2):
        labeler.pixel(x, True, 1)
        labeler.pixel(x + 1, False, 0)
    assert labeler.overflows == 1
    assert labeler.row[128] is None
    labeler.line_end()
    labeler.flush()
    assert len(labeler.records) == 64


def test_saturation_and_wrap():
    labeler = sam.Labeler()
    for _ in range(70000):
        labeler.pixel(0, True, 15)
        labeler.line_end()
    labeler.line_end()
    record = sam.unpack_record(labeler.records[0])
    assert record == {"class": 15, "votes": 65535, "pixels": 65535, "x_min": 0, "x_max": 0,
                      "last_line": 69999 % 16, "height": 255}
    assert labeler.line == 70001 % 65536


# CHECKER AND CASES

def case_folders(root=CASES, names=CASE_NAMES):
    folders = [root / name for name in names]
    missing = [folder.name for folder in folders if not (folder / "params.hex").exists()]
    assert not missing, f"cases not generated in {root}: {missing}, run python3 tests/gen_cases.py"
    return folders


def derivative_folders():
    return case_folders(DERIVATIVE, DERIVATIVE_NAMES)


def test_checker_rejects_extra_record():
    expected = [sam.pack_record(1, 3, 3, 4, 6, 2, 1)]
    extra = sam.pack_record(2, 1, 1, 9, 9, 2, 1)
    assert sam.compare_records(expected, expected) == []
    assert sam.compare_records(expected, expected + [extra])
    assert sam.compare_records(expected + [extra], expected)
    assert sam.compare_records(expected, [extra])


def check_tampered_expect(source, columns):
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch) / source.name
        shutil.copytree(source, folder)
        assert sam.check_case(folder, columns) == []
        records = sam.read_hex(folder / "expect.hex")
        params = sam.read_hex(folder / "params.hex")
        params[1] += 1
        sam.write_hex(folder / "expect.hex", records + [records[0]], 16)
        sam.write_hex(folder / "params.hex", params, 8)
        assert sam.check_case(folder, columns)


def test_check_case_rejects_tampered_expect():
    check_tampered_expect(CASES / "shapes", None)


def test_derivative_check_case_rejects_tampered_expect():
    check_tampered_expect(DERIVATIVE / "classify", DERIVATIVE_COLUMNS)


def test_cases_match_model():
    for folder in case_folders():
        assert sam.check_case(folder) == [], folder.name


def test_derivative_cases_match_model():
    for folder in derivative_folders():
        assert sam.check_case(folder, DERIVATIVE_COLUMNS) == [], folder.name


def test_layouts_refuse_each_other():
    for folder, columns in ((CASES / "workload", DERIVATIVE_COLUMNS), (DERIVATIVE / "workload", sam.read_columns())):
        try:
            sam.load_case(folder, columns)
        except ValueError:
            continue
        raise AssertionError(f"{folder} loads with {columns} columns")


def regenerate(root, names, columns):
    import gen_cases

    reference = case_folders(root, names)
    with tempfile.TemporaryDirectory() as scratch:
        for attempt in ("first", "second"):
            output = Path(scratch) / attempt
            gen_cases.main(output, columns)
            names_found = sorted(path.name for path in output.iterdir())
            assert names_found == sorted(names + ["README.rst"])
            assert filecmp.cmp(output / "README.rst", root / "README.rst", shallow=False)
            for folder in reference:
                files = sorted(path.name for path in folder.iterdir())
                _, mismatch, errors = filecmp.cmpfiles(
                    folder, output / folder.name, files, shallow=False
                )
                assert not mismatch and not errors, (attempt, folder.name, mismatch, errors)


def test_cases_regenerate_identically():
    regenerate(CASES, CASE_NAMES, None)


def test_derivative_regenerates_identically():
    regenerate(DERIVATIVE, DERIVATIVE_NAMES, DERIVATIVE_COLUMNS)


def test_derivative_keeps_scenes():
    # Every palette entry keeps its outcome, so the shared cases give the same records
    for name in SCENE_NAMES:
        for file in ("params.hex", "palette.hex", "lines.hex", "expect.hex"):
            assert filecmp.cmp(CASES / name / file, DERIVATIVE / name / file, shallow=False), (name, file)


def test_derivative_ties_in_new_columns():
    case = sam.load_case(DERIVATIVE / "classify", DERIVATIVE_COLUMNS)
    owners = {}
    for number, references in case["templates"].items():
        owners.setdefault(tuple(references), []).append(number)
    ties = [sorted(numbers) for numbers in owners.values() if len(numbers) > 1]
    assert len(ties) == 4 and all(len(numbers) == 2 for numbers in ties)

    # Across partitions, across columns and inside a column, each reaching column 6 or 7
    kinds = set()
    for low, high in ties:
        columns = {(low >> 2) & 15, (high >> 2) & 15}
        if low >> 6 != high >> 6:
            kind = "partitions"
        elif len(columns) == 2:
            kind = "columns"
        else:
            kind = "column"
        if columns & {6, 7}:
            kinds.add(kind)
    assert kinds == {"partitions", "columns", "column"}, kinds

    # The lower template wins every tie pixel
    classifier = sam.Classifier(case["templates"], case["class_table"], case["params"][2], DERIVATIVE_COLUMNS)
    settled = 0
    for row in case["lines"]:
        for index in row:
            normalized = sam.normalize(case["palette"][index])
            result = classifier.classify(case["palette"][index])
            for low, high in ties:
                if result.template in (low, high):
                    assert result.template == low and sam.dot(normalized, case["templates"][high]) == result.score
                    settled += 1
    assert settled >= len(ties)


def check_winners(root, columns):
    import gen_cases

    gen_cases.set_columns(columns)
    wins = Counter()
    meetings = set()
    for name in WINNER_NAMES:
        case = sam.load_case(root / name, columns)
        classifier = sam.Classifier(case["templates"], case["class_table"], case["params"][2], case["columns"])
        previous = 0                               # LAST_RESULT after the core reset before each case
        for row in case["lines"]:
            for index in row:
                pixel = case["palette"][index]
                result = classifier.classify(pixel)
                normalized = sam.normalize(pixel)
                ranked = sorted((-sam.dot(normalized, references), number)
                                for number, references in case["templates"].items())
                (first, winner), (second, runner_up) = ranked[:2]
                assert winner == result.template and second - first in (0, 1), (name, index)
                meetings.add(gen_cases.meeting(*sorted((winner, runner_up))))
                assert sam.last_result(result) != previous, (name, index)
                previous = sam.last_result(result)
                wins[winner] += 1
    assert set(wins) == set(sam.template_numbers(columns))
    assert not set(gen_cases.wanted_meetings()) - meetings
    return meetings


def test_winner_cases_settle_every_meeting():
    check_winners(CASES, sam.read_columns())


def test_derivative_winners_settle_every_meeting():
    meetings = check_winners(DERIVATIVE, DERIVATIVE_COLUMNS)
    for column in (6, 7):
        assert ("slot 3", column) in meetings and ("slots 0 and 1", column) in meetings
    assert ("columns", 3, True, True) in meetings and ("column pairs", 0, 3) in meetings


# UPPER SCORE BITS

def big_winners(root, names, columns):
    pixels = []
    for name in names:
        case = sam.load_case(root / name, columns)
        classifier = sam.Classifier(case["templates"], case["class_table"], case["params"][2], columns)
        for row in case["lines"]:
            for index in row:
                pixel = case["palette"][index]
                pixels.append((pixel, classifier.classify(pixel)))
    return case["templates"], pixels


def set_bits(pixels):
    shown = {}
    for _, result in pixels:
        shown.setdefault(result.template, set()).update(
            bit for bit in (24, 25, 26) if result.score >> bit & 1)
    return shown


def test_big_cases_drive_upper_bits():
    import gen_cases

    templates, pixels = big_winners(CASES, BIG_NAMES, sam.read_columns())
    samples = [pixel for pixel, _ in pixels]
    assert gen_cases.big_score_gaps(templates, samples) == []
    assert set_bits(pixels) == {number: {24, 25, 26} for number in templates}


def test_derivative_big_cases_drive_upper_bits():
    import gen_cases

    # Every case together drives every bit both ways
    templates, pixels = big_winners(DERIVATIVE, DERIVATIVE_BIG_NAMES, DERIVATIVE_COLUMNS)
    assert gen_cases.big_score_gaps(templates, [pixel for pixel, _ in pixels]) == []
    assert all(result.hit for _, result in pixels)

    # The cases that the bench runs show two bits or more of every template, and every stuck-at-1
    _, run = big_winners(DERIVATIVE, DERIVATIVE_BIG_NAMES[:BENCH_BIG_CASES], DERIVATIVE_COLUMNS)
    shown = set_bits(run)
    assert set(shown) == set(templates) and all(len(bits) >= 2 for bits in shown.values())
    flips = gen_cases.big_flips(templates, [pixel for pixel, _ in run])
    assert flips == {(number, bit) for number in templates for bit in (24, 25, 26)}


# KNOWN FAULTS
# Each fault below must change the records or counts of at least one case.

class PhantomMerge(sam.Labeler):
    def merge(self, victim, survivor):
        self.objects[survivor].join(copy.deepcopy(self.objects[victim]), self.line)
        for number in range(sam.OBJECTS):
            if self.alias[number] == victim:
                self.alias[number] = survivor


class FreeAtFirstLineEnd(sam.Labeler):
    def merge(self, victim, survivor):
        super().merge(victim, survivor)
        self.merged[victim] = 1


class FreeAtMerge(sam.Labeler):
    def merge(self, victim, survivor):
        super().merge(victim, survivor)
        del self.merged[victim]


class ShallowAlias(sam.Labeler):
    def merge(self, victim, survivor):
        self.objects[survivor].join(self.objects.pop(victim), self.line)
        self.touched.discard(victim)
        self.alias[victim] = survivor
        self.merged[victim] = 2


class AliasEntryKept(sam.Labeler):
    """Entry 44 of the alias table never follows a merge."""

    def merge(self, victim, survivor):
        kept = self.alias[44]
        super().merge(victim, survivor)
        self.alias[44] = kept


class AliasEntryFollowsAll(sam.Labeler):
    """Entry 60 of the alias table follows every merge, related or not."""

    def merge(self, victim, survivor):
        super().merge(victim, survivor)
        self.alias[60] = survivor


class StaleLabels(sam.Labeler):
    def __init__(self):
        super().__init__()
        self.memory = [None] * sam.PIXELS_PER_LINE

    def line_end(self):
        row = self.row
        super().line_end()
        self.memory[:len(row)] = row
        self.above = list(self.memory)


class DescendingClose(sam.Labeler):
    def line_end(self):
        for number in sorted(self.objects, reverse=True):
            if number not in self.touched:
                self.close(number)
        self.touched = set(self.objects)
        super().line_end()


class KeepHigher(sam.Labeler):
    def attach(self, x):
        found = self.neighbours(x)
        if len(found) < 2:
            return super().attach(x)
        survivor = found[-1]
        for victim in found[:-1]:
            self.objects[survivor].join(self.objects.pop(victim), self.line)
            self.touched.discard(victim)
            for number in range(sam.OBJECTS):
                if self.alias[number] == victim:
                    self.alias[number] = survivor
            self.merged[victim] = 2
        return survivor


class KeepVotes(sam.Labeler):
    def __init__(self):
        super().__init__()
        self.retired = {}

    def close(self, number):
        self.retired[number] = list(self.objects[number].counters)
        super().close(number)

    def allocate(self, x):
        number = super().allocate(x)
        if number in self.retired:
            self.objects[number].counters = list(self.retired[number])
        return number


class HeightWraps(sam.Labeler):
    def close(self, number):
        tracked = self.objects.pop(number)
        fields = sam.unpack_record(tracked.record())
        fields["height"] = (tracked.last_line - tracked.first_line + 1) % 256
        self.records.append(sam.pack_record(*fields.values()))


class HighestOnTies(sam.Classifier):
    def best_match(self, normalized):
        return max((sam.dot(normalized, self.templates[number]), number) for number in self.numbers)


class TieOnDigit(sam.Classifier):
    def best_match(self, normalized):
        ranked = [
            (sam.dot(normalized, self.templates[number]), number & 0x3F, -(number >> 6), number)
            for number in reversed(self.numbers)
        ]
        score, _, _, number = max(ranked)
        return score, number


class StrictDark(sam.Classifier):
    def __init__(self, templates, class_table, dark_floor, columns):
        super().__init__(templates, class_table, dark_floor - 1, columns)


class ForeignVotesWinner(sam.Classifier):
    def evaluate(self, pixel):
        result = super().evaluate(pixel)
        if result.foreground and not result.hit:
            return result._replace(vote=result.class_number)
        return result


FAULTS = [
    (PhantomMerge, None, "shapes"),
    (FreeAtFirstLineEnd, None, "shapes"),
    (FreeAtMerge, None, "shapes"),
    (ShallowAlias, None, "shapes"),
    (ShallowAlias, None, "aliases"),
    (AliasEntryKept, None, "aliases"),
    (AliasEntryFollowsAll, None, "aliases"),
    (StaleLabels, None, "shapes"),
    (StaleLabels, None, "fill"),
    (DescendingClose, None, "fill"),
    (KeepHigher, None, "shapes"),
    (KeepVotes, None, "workload"),
    (HeightWraps, None, "height"),
    (None, HighestOnTies, "classify"),
    (None, TieOnDigit, "classify"),
    (None, HighestOnTies, "winners0"),
    (None, TieOnDigit, "winners1"),
    (None, StrictDark, "dark"),
    (None, StrictDark, "classify"),
    (None, ForeignVotesWinner, "classify"),
]


# A fault that leaves a label naming a closed ID stops the model, which counts as found.
def faulty_outcome(case, labeler, classifier):
    params = case["params"]
    model = sam.SamModel(case["templates"], case["class_table"], params[2], case["columns"])
    if labeler:
        model.labeler = labeler()
    if classifier:
        model.classifier = classifier(case["templates"], case["class_table"], params[2], case["columns"])
    try:
        for row in case["lines"]:
            model.feed_line([case["palette"][index] for index in row])
        model.flush()
    except (AssertionError, KeyError) as error:
        return f"model stops: {error!r}"
    return model.records, model.frame_errors, model.overflows


def check_known_faults(folders, columns):
    cases = {folder.name: sam.load_case(folder, columns) for folder in folders}
    for labeler, classifier, name in FAULTS:
        case = cases[name]
        good = (case["expect"], case["params"][4], case["params"][5])
        fault = (labeler or classifier).__name__
        assert faulty_outcome(case, labeler, classifier) != good, f"{name} misses {fault}"


def test_cases_detect_known_faults():
    check_known_faults(case_folders(), None)


def test_derivative_detects_known_faults():
    check_known_faults(derivative_folders(), DERIVATIVE_COLUMNS)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
