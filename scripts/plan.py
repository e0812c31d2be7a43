"""Reader of a layout variant's floorplan description (flow/plans/*.plan)."""

# words of each record after its kind: n a number, w a word, o an optional word
SHAPES = {
    "die": "nnnn",
    "core": "nnnn",
    "aspect": "wnn",
    "utilization": "n",
    "corridor": "nn",
    "band": "wnn",
    "macro": "wwwnnw",
    "pins": "wwnno",
    "pin": "wwnwnn",
    "region": "wwnnnn",
    "mouths": "nn",
    "strap": "wnnn",
    "sram_strap": "wnnn",
    "place_density": "n",
    "spare_margin": "n",
    "spare_row_step": "n",
}

SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}

# OpenDB orientations as DEF writes them
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MYR90": "FW", "MXR90": "FE"}

# words that take one of a few values: (kind, position after the kind)
CHOICES = {
    ("aspect", 1): ("north-south", "east-west"),
    ("macro", 6): tuple(ORIENTATIONS),
    ("pins", 1): tuple(SIDES),
    ("pins", 5): ("ordered",),
    ("pin", 2): tuple(SIDES),
}


class PlanError(Exception):
    pass


def words(text):
    """The words of a Tcl list: a word in braces keeps its blanks and backslashes, and elsewhere a
    backslash takes the next character as it is."""
    found = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return found
        if text[index] == "{":
            depth = 1
            start = index + 1
            index = start
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError("unmatched open brace")
            found.append(text[start:index - 1])
        elif text[index] == '"':
            index += 1
            word = []
            while index < len(text) and text[index] != '"':
                if text[index] == "\\" and index + 1 < len(text):
                    index += 1
                word.append(text[index])
                index += 1
            if index == len(text):
                raise ValueError("unmatched quote")
            index += 1
            found.append("".join(word))
        else:
            word = []
            while index < len(text) and not text[index].isspace():
                if text[index] == "\\" and index + 1 < len(text):
                    index += 1
                word.append(text[index])
                index += 1
            found.append("".join(word))
            continue
        if index < len(text) and not text[index].isspace():
            raise ValueError(f"word closed at column {index} followed by '{text[index]}'")


class Plan:
    def __init__(self, path):
        self.path = str(path)
        self.lines = []
        try:
            handle = open(path)
        except OSError as error:
            raise PlanError(f"cannot read the floorplan description {path}: {error.strerror}")
        with handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                self.lines.append((number, self.parse(number, line)))

    def parse(self, number, line):
        where = f"{self.path}:{number}"
        try:
            record = words(line)
        except ValueError as error:
            raise PlanError(f"{where}: cannot read the record '{line}': {error}")
        kind, fields = record[0], record[1:]
        if kind not in SHAPES:
            raise PlanError(f"{where}: unknown record '{kind}', expected one of {', '.join(SHAPES)}")
        shape = SHAPES[kind]
        if not shape.count("n") + shape.count("w") <= len(fields) <= len(shape):
            raise PlanError(f"{where}: a {kind} record takes {len(shape.rstrip('o'))} words after its kind"
                            f"{' or one more' if shape.endswith('o') else ''}, found {len(fields)}")
        for position, (letter, field) in enumerate(zip(shape, fields), 1):
            if letter == "n":
                try:
                    float(field)
                except ValueError:
                    raise PlanError(f"{where}: word {position} of the {kind} record, '{field}', is not a number")
            choices = CHOICES.get((kind, position))
            if choices and field not in choices:
                raise PlanError(f"{where}: word {position} of the {kind} record, '{field}', is not one of "
                                f"{', '.join(choices)}")
        if kind == "pins":
            try:
                words(fields[1])
            except ValueError as error:
                raise PlanError(f"{where}: cannot read the port patterns '{fields[1]}': {error}")
        return record

    def records(self, kind):
        """Every record of one kind, without its first word."""
        return [record[1:] for _, record in self.lines if record[0] == kind]

    def record(self, kind):
        found = self.records(kind)
        if len(found) != 1:
            raise PlanError(f"{self.path}: expected one '{kind}' record, found {len(found)}")
        return found[0]

    def has(self, kind):
        return bool(self.records(kind))

    def numbers(self, kind):
        return tuple(float(value) for value in self.record(kind))

    def aspect(self):
        """(side, ratio, tolerance): the side named is ratio times the other."""
        side, ratio, tolerance = self.record("aspect")
        return side, float(ratio), float(tolerance)

    def bands(self):
        """(name, bottom, top) of each band, in the description's order."""
        return [(name, float(bottom), float(top)) for name, bottom, top in self.records("band")]

    def macros(self):
        return [{"role": role, "master": master, "instance": instance, "x": float(x), "y": float(y),
                 "orientation": orientation}
                for role, master, instance, x, y, orientation in self.records("macro")]

    def pin_sides(self):
        """Port patterns of each side (west, east, north, south), from the pins and pin records."""
        sides = {}
        for _, record in self.lines:
            if record[0] == "pins":
                side, patterns = record[1], words(record[2])
            elif record[0] == "pin":
                side, patterns = record[2], [record[1]]
            else:
                continue
            sides.setdefault(SIDES[side], []).extend(patterns)
        return sides
