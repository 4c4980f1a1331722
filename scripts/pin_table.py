import argparse
import os
import re
import sys

MACRO_NAME = "tropea_sam"
SIDES = ("west", "south", "east", "north")
POWER_USES = ("POWER", "GROUND")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


# LEF READER

class Tokens:
    def __init__(self, text):
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            self.words.extend((word, number) for word in line.replace(";", " ; ").split())
        self.position = 0

    def line(self):
        if self.position < len(self.words):
            return self.words[self.position][1]
        return self.words[-1][1] if self.words else 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"unexpected end of file after line {self.line()}")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def find_macro(self, name):
        macros = []
        for index in range(len(self.words) - 1):
            if self.words[index][0] == "MACRO":
                macros.append(self.words[index + 1][0])
                if self.words[index + 1][0] == name:
                    self.position = index + 2
                    return
        found = ", ".join(macros) if macros else "none"
        raise LefError(f"no MACRO {name} (macros in the file: {found})")


def number(word, tokens):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"line {tokens.line()}: '{word}' is not a number") from None


def read_database_units(tokens):
    for index in range(len(tokens.words) - 2):
        if tokens.words[index][0] == "DATABASE" and tokens.words[index + 1][0] == "MICRONS":
            return number(tokens.words[index + 2][0], tokens)
    return 1000.0


def read_port(tokens, pin):
    layer = None
    while True:
        start = tokens.line()
        keyword = tokens.next()
        if keyword == "END":
            return
        words = [keyword] + tokens.statement()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                raise LefError(f"line {start}: pin {pin['name']} uses ITERATE, which is not supported")
            points = [number(word, tokens) for word in values]
            if layer is None:
                raise LefError(f"line {start}: pin {pin['name']} has a shape before any LAYER")
            if len(points) < 4 or len(points) % 2:
                raise LefError(f"line {start}: pin {pin['name']} has a malformed {keyword}")
            xs, ys = points[0::2], points[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("VIA", "PATH"):
            # Their extent needs the technology LEF, so refuse rather than misplace the pin.
            raise LefError(f"line {start}: pin {pin['name']} has a {keyword} shape, which is not supported")
        elif keyword not in ("CLASS", "WIDTH"):
            raise LefError(f"line {start}: unexpected '{keyword}' in a PORT of pin {pin['name']}")


def read_pin(tokens, name):
    pin = dict(name=name, direction="", use="", shapes=[])
    while True:
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise LefError(f"line {tokens.line()}: END {closing} inside pin {name}")
            return pin
        if word == "PORT":
            read_port(tokens, pin)
            continue
        words = tokens.statement()
        if word == "DIRECTION" and words:
            pin["direction"] = words[0]
        elif word == "USE" and words:
            pin["use"] = words[0]


def skip_block(tokens):
    while True:
        if tokens.next() == "END":
            return
        tokens.statement()


def read_macro(text):
    tokens = Tokens(text)
    database_units = read_database_units(tokens)
    tokens.find_macro(MACRO_NAME)
    macro = dict(size=None, origin=(0.0, 0.0), origin_given=False, pins=[], database_units=database_units)
    while True:
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != MACRO_NAME:
                raise LefError(f"line {tokens.line()}: END {closing} inside MACRO {MACRO_NAME}")
            break
        if word == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.next()))
        elif word in ("OBS", "DENSITY"):
            skip_block(tokens)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {tokens.line()}: malformed SIZE")
            macro["size"] = (number(words[0], tokens), number(words[2], tokens))
        elif word == "ORIGIN":
            words = tokens.statement()
            macro["origin"] = (number(words[0], tokens), number(words[1], tokens))
            macro["origin_given"] = True
        else:
            tokens.statement()
    if macro["size"] is None:
        raise LefError(f"MACRO {MACRO_NAME} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {MACRO_NAME} has no pins")
    return macro


# PLACEMENT ON THE DIE

def die_box(macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    return (-origin_x, -origin_y, width - origin_x, height - origin_y)


def sides_touched(shape, die, tolerance):
    _, left, bottom, right, top = shape
    touched = []
    if abs(left - die[0]) <= tolerance:
        touched.append("west")
    if abs(bottom - die[1]) <= tolerance:
        touched.append("south")
    if abs(right - die[2]) <= tolerance:
        touched.append("east")
    if abs(top - die[3]) <= tolerance:
        touched.append("north")
    return touched


def covers_die(shapes, die):
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    # Half the die in both directions separates a supply grid from a local pin.
    return right - left > (die[2] - die[0]) / 2 and top - bottom > (die[3] - die[1]) / 2


def place(pin, die, tolerance):
    if not pin["shapes"]:
        raise LefError(f"pin {pin['name']} has no shapes")
    is_power = pin["use"] in POWER_USES
    if is_power and covers_die(pin["shapes"], die):
        return "power", pin["shapes"]

    per_side = {}
    for shape in pin["shapes"]:
        touched = sides_touched(shape, die, tolerance)
        if len(touched) > 1 and not is_power:
            raise LefError(f"pin {pin['name']} has a shape touching the {' and '.join(touched)} edges, "
                           "so its side is ambiguous")
        for side in touched:
            per_side.setdefault(side, []).append(shape)
    if not per_side:
        return "off-edge", pin["shapes"]
    if len(per_side) > 1:
        if is_power:
            return "off-edge", pin["shapes"]
        raise LefError(f"pin {pin['name']} has shapes on the {' and '.join(sorted(per_side))} sides")
    side = next(iter(per_side))
    return side, per_side[side]


# ROWS

def along_edge(side, shapes):
    if side in ("south", "north"):
        return min(shape[1] for shape in shapes), max(shape[3] for shape in shapes)
    return min(shape[2] for shape in shapes), max(shape[4] for shape in shapes)


def layers_of(shapes):
    return ", ".join(sorted({shape[0] for shape in shapes}))


def consecutive_runs(indices):
    runs = [[indices[0]]]
    for index in indices[1:]:
        if index == runs[-1][-1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    return runs


def side_rows(placed, side):
    groups = {}
    for pin, shapes in placed:
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (base, bit is None, pin["direction"], pin["use"], layers_of(shapes))
        groups.setdefault(key, []).append((bit, shapes))

    rows = []
    for (base, scalar, direction, use, layers), members in groups.items():
        if scalar:
            runs = [[None]]
        else:
            runs = consecutive_runs(sorted(bit for bit, _ in members))
        shapes_of = {bit: shapes for bit, shapes in members}
        for run in runs:
            if run == [None]:
                name = base
            elif len(run) == 1:
                name = f"{base}[{run[0]}]"
            else:
                name = f"{base}[{run[-1]}:{run[0]}]"
            shapes = [shape for bit in run for shape in shapes_of[bit]]
            low, high = along_edge(side, shapes)
            rows.append(dict(name=name, direction=direction, use=use, layers=layers,
                             low=low, high=high, bits=len(run)))
    rows.sort(key=lambda row: (row["low"], row["high"], row["name"]))
    return rows


# RST OUTPUT

def micron(value):
    text = f"{value:,.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def span(low, high):
    return f"{micron(low)} to {micron(high)}"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def render(macro, lef_name, output_name, title=None):
    die = die_box(macro)
    tolerance = 0.5 / macro["database_units"]
    groups = {}
    for pin in macro["pins"]:
        group, shapes = place(pin, die, tolerance)
        groups.setdefault(group, []).append((pin, shapes))

    width, height = macro["size"]
    origin = f"({micron(die[0])}, {micron(die[1])})"
    lines = [
        f".. Generated by scripts/pin_table.py from {lef_name}, do not edit.",
        f".. Regenerate with: python3 scripts/pin_table.py {lef_name} {output_name}"
        + (f' --title "{title}"' if title else ""),
        "",
    ]
    lines += heading(title or f"Pins of {MACRO_NAME}", "-")
    lines += [f"Positions are in um in the LEF's coordinates, on the die outline given by its SIZE "
              f"({micron(width)} x {micron(height)} um) with the lower-left corner at {origin}.", ""]

    # Summary
    summary = []
    for side in SIDES:
        per_layer = {}
        for pin, shapes in groups.get(side, []):
            layers = layers_of(shapes)
            per_layer[layers] = per_layer.get(layers, 0) + 1
        summary += [[side, layers, str(count)] for layers, count in sorted(per_layer.items())]
    for group, label in (("off-edge", "off-edge"), ("power", "power")):
        per_layer = {}
        for pin, shapes in groups.get(group, []):
            layers = layers_of(shapes)
            per_layer[layers] = per_layer.get(layers, 0) + 1
        summary += [[label, layers, str(count)] for layers, count in sorted(per_layer.items())]
    summary.append(["total", "", str(len(macro["pins"]))])
    empty = [side for side in SIDES if side not in groups]
    lines.append(f"The block has {len(macro['pins'])} pins, counted per bit.")
    if empty:
        names = " and ".join(empty) if len(empty) <= 2 else ", ".join(empty[:-1]) + " and " + empty[-1]
        lines[-1] += f" No pins are placed on the {names} side{'s' if len(empty) > 1 else ''}."
    lines.append("")
    lines += simple_table(["side", "layer", "pins"], summary)
    lines.append("")

    # Sides
    for side in SIDES:
        if side not in groups:
            continue
        coordinate = "x" if side in ("south", "north") else "y"
        rows = [[f"``{row['name']}``", row["direction"], row["use"], row["layers"], span(row["low"], row["high"])]
                for row in side_rows(groups[side], side)]
        lines += heading(f"{side.capitalize()} side", "~")
        lines += simple_table(["pin", "direction", "use", "layer", f"{coordinate} (um)"], rows)
        lines.append("")

    # Off the edges
    if "off-edge" in groups:
        lines += heading("Pins off the edges", "~")
        rows = []
        for pin, shapes in sorted(groups["off-edge"], key=lambda item: item[0]["name"]):
            rows.append([f"``{pin['name']}``", pin["direction"], pin["use"], layers_of(shapes),
                         span(min(s[1] for s in shapes), max(s[3] for s in shapes)),
                         span(min(s[2] for s in shapes), max(s[4] for s in shapes))])
        lines += simple_table(["pin", "direction", "use", "layer", "x (um)", "y (um)"], rows)
        lines.append("")

    # Supplies
    if "power" in groups:
        lines += heading("Power pins", "~")
        rows = []
        for pin, shapes in sorted(groups["power"], key=lambda item: item[0]["name"]):
            for layer in sorted({shape[0] for shape in shapes}):
                on_layer = [shape for shape in shapes if shape[0] == layer]
                rows.append([f"``{pin['name']}``", pin["direction"], pin["use"], layer, str(len(on_layer)),
                             span(min(s[1] for s in on_layer), max(s[3] for s in on_layer)),
                             span(min(s[2] for s in on_layer), max(s[4] for s in on_layer))])
        lines += simple_table(["pin", "direction", "use", "layer", "shapes", "x (um)", "y (um)"], rows)
        lines.append("")

    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=f"Write the pin list of MACRO {MACRO_NAME} as reStructuredText.")
    parser.add_argument("lef", help="LEF abstract of the top")
    parser.add_argument("output", help="rst file to write")
    parser.add_argument("--title", help=f"section title, 'Pins of {MACRO_NAME}' unless given")
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pin_table: error: cannot read {arguments.lef}: {error.strerror}")

    output_name = arguments.output if not os.path.isabs(arguments.output) else os.path.basename(arguments.output)
    try:
        document = render(read_macro(text), os.path.basename(arguments.lef), output_name, arguments.title)
    except LefError as error:
        sys.exit(f"pin_table: error: {arguments.lef}: {error}")

    with open(arguments.output, "w") as handle:
        handle.write(document)


if __name__ == "__main__":
    main()
