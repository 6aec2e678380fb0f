#!/usr/bin/env python3
"""Port arcs and abstracts of two revisions of a block, from their Liberty and LEF views"""

import argparse
import difflib
import gzip
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class CompareError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position] == '"':
                raise CompareError(f"{path}:{line}: a string is not closed")
            raise CompareError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 1

    def fail(self, message):
        raise CompareError(f"{self.path}:{self.line()}: {message}")

    def take(self, expected=None, missing=None):
        token = self.peek()
        if token is None:
            self.fail(f"the file ends where {missing or repr(expected)} should follow")
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected, found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take(missing="a name")
        if token in "(){}:;," or token.startswith('"'):
            self.fail(f"a name expected, found '{token}'")
        return token

    def arguments(self):
        self.take("(")
        args = []
        while self.peek() != ")":
            token = self.take(missing="')'")
            if token != ",":
                args.append(unquote(token))
        self.take(")")
        return args

    def statement(self, parent):
        line = self.line()
        name = self.name()
        if self.peek() == ":":
            self.take(":")
            # A simple attribute ends at ';' or, as some writers leave it, at the end of its line.
            words = []
            while self.peek() not in (";", None) and self.tokens[self.index][1] == line:
                token = self.take()
                if token in "{}":
                    self.fail(f"attribute {name} is not ended by ';'")
                words.append(unquote(token))
            if not words:
                self.fail(f"attribute {name} has no value")
            if self.peek() == ";":
                self.take(";")
            parent.attributes[name] = " ".join(words)
            return
        args = self.arguments()
        if self.peek() == "{":
            group = self.group_body(name, args, line)
            parent.groups.append(group)
            return
        if self.peek() == ";":
            self.take(";")
        parent.complex.append((name, args))

    def group_body(self, kind, args, line):
        group = Group(kind, args, line)
        self.take("{")
        while self.peek() != "}":
            if self.peek() is None:
                self.fail(f"group {kind} from line {line} is not closed")
            self.statement(group)
        self.take("}")
        if self.peek() == ";":
            self.take(";")
        return group

    def library(self):
        if self.peek() != "library":
            self.fail("the file does not start with a library group")
        line = self.line()
        self.take()
        library = self.group_body("library", self.arguments(), line)
        if self.peek() is not None:
            self.fail(f"text after the library group: '{self.peek()}'")
        return library


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise CompareError(f"{path}: can't be read: {error}")


def time_scale(library, path):
    unit = library.attributes.get("time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", unit or "")
    if not match:
        raise CompareError(f"{path}: library {library.args[0]} has no time_unit that can be read ({unit!r})")
    return float(match.group(1)) * TIME_UNITS[match.group(2)]


def numbers(words, path, line, what):
    found = []
    for word in words:
        for item in re.split(r"[\s,]+", word.strip()):
            try:
                found.append(float(item))
            except ValueError:
                raise CompareError(f"{path}:{line}: {what} holds '{item}', not a number")
    return found


def axis_kind(variable):
    if "transition" in variable:
        return "transition"
    if "capacitance" in variable:
        return "load"
    return None


def between(index, x):
    """Segment of a sorted index around x, and x's place along it; outside the index the nearest end is taken."""
    if len(index) == 1 or x <= index[0]:
        return 0, 0, 0.0
    for segment in range(len(index) - 1):
        if x <= index[segment + 1]:
            return segment, segment + 1, (x - index[segment]) / (index[segment + 1] - index[segment])
    return len(index) - 1, len(index) - 1, 0.0


class Table:
    def __init__(self, group, templates, path):
        self.kind = group.kind
        template_name = group.args[0] if group.args else ""
        if template_name == "scalar":
            template = None
        elif template_name in templates:
            template = templates[template_name]
        else:
            raise CompareError(f"{path}:{group.line}: table {group.kind} names the unknown template '{template_name}'")
        self.kinds = []
        self.indexes = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            own = [args for name, args in group.complex if name == f"index_{axis}"]
            given = [args for name, args in template.complex if name == f"index_{axis}"]
            words = (own or given or [None])[0]
            if words is None:
                raise CompareError(f"{path}:{group.line}: table {group.kind} has no index_{axis}")
            self.kinds.append(axis_kind(variable))
            self.indexes.append(numbers(words, path, group.line, f"index_{axis}"))
        if len(self.indexes) > 2:
            raise CompareError(f"{path}:{group.line}: table {group.kind} has three indexes")
        values = [args for name, args in group.complex if name == "values"]
        if len(values) != 1:
            raise CompareError(f"{path}:{group.line}: table {group.kind} has {len(values)} values attributes")
        rows = [numbers([row], path, group.line, "values") for row in values[0]]
        if len(self.indexes) < 2:
            rows = [[value for row in rows for value in row]]
        shape = [len(index) for index in self.indexes]
        shape = [1, 1] if not shape else [1, shape[0]] if len(shape) == 1 else shape
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise CompareError(f"{path}:{group.line}: table {group.kind} holds {sum(len(row) for row in rows)} values "
                               f"for indexes of {' by '.join(str(size) for size in shape)}")
        self.rows = rows
        self.line = group.line

    def at(self, point):
        if not self.indexes:
            return self.rows[0][0]
        if len(self.indexes) == 1:
            low, high, fraction = between(self.indexes[0], point[0])
            row = self.rows[0]
            return row[low] + fraction * (row[high] - row[low])
        low, high, fraction = between(self.indexes[0], point[0])
        left, right, across = between(self.indexes[1], point[1])
        near = self.rows[low][left] + across * (self.rows[low][right] - self.rows[low][left])
        far = self.rows[high][left] + across * (self.rows[high][right] - self.rows[high][left])
        return near + fraction * (far - near)

    def largest_index(self, kind):
        return max((index[-1] for index, own in zip(self.indexes, self.kinds) if own == kind), default=None)

    def worst(self, pick, limits):
        """Worst value over the part of the table inside the limits, by kind of index."""
        axes = []
        for index, kind in zip(self.indexes, self.kinds):
            limit = limits.get(kind)
            points = [value for value in index if limit is None or value <= limit]
            if limit is not None and limit < index[-1] and (not points or points[-1] < limit):
                points.append(limit)
            axes.append(points)
        if not axes:
            return self.rows[0][0]
        if len(axes) == 1:
            return pick(self.at((x,)) for x in axes[0])
        return pick(self.at((x, y)) for x in axes[0] for y in axes[1])


def port_pins(cell):
    """Pins of the cell with their names, the bits of a bus or bundle included."""
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                yield name, group
        elif group.kind in ("bus", "bundle"):
            yield group.args[0], group
            for pin in group.children("pin"):
                for name in pin.args:
                    yield name, pin


class Library:
    def __init__(self, path, cell_name):
        library = Parser(read_text(path), path).library()
        self.path = path
        self.name = library.args[0]
        self.scale = time_scale(library, path)
        self.units = (library.attributes.get("time_unit"),
                      tuple(next((args for name, args in library.complex if name == "capacitive_load_unit"), ())))
        templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
        cells = [group for group in library.children("cell") if group.args == [cell_name]]
        if len(cells) != 1:
            raise CompareError(f'{path}: library {self.name} holds {len(cells)} cells named "{cell_name}", not 1')
        self.arcs = {}
        for pin_name, pin in port_pins(cells[0]):
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                # A clock tree path runs from the clock pin into the block and names no other pin.
                related = timing.attributes.get("related_pin", "-" if kind.endswith("_clock_tree_path") else None)
                if not related:
                    raise CompareError(f"{path}:{timing.line}: timing group of pin {pin_name} has no related_pin")
                # The router's timing model gives an arc's early delays in a second group, marked by an
                # sdf_cond without a when. For those and the early clock tree path the smallest value is the
                # worst one.
                early_group = "sdf_cond" in timing.attributes and "when" not in timing.attributes
                early = early_group or kind == "min_clock_tree_path"
                if early_group:
                    kind += " early"
                tables = [Table(group, templates, path) for group in timing.children(*DELAY_TABLES)]
                if not tables:
                    raise CompareError(f"{path}:{timing.line}: arc {related} to {pin_name} ({kind}) has no delay "
                                       "or constraint table")
                entry = self.arcs.setdefault((pin_name, related, kind), (min if early else max, []))
                entry[1].extend(tables)
        if not self.arcs:
            raise CompareError(f'{path}: cell "{cell_name}" has no port arcs')

    def largest_index(self, kind):
        return max((value for pick, tables in self.arcs.values() for table in tables
                    if (value := table.largest_index(kind)) is not None), default=None)

    def worst(self, limits):
        return {key: pick(table.worst(pick, limits) for table in tables) * self.scale
                for key, (pick, tables) in self.arcs.items()}


def read_lef(path, cell_name):
    lines = read_text(path).splitlines()
    if f"MACRO {cell_name}" not in (line.strip() for line in lines):
        raise CompareError(f"{path}: no MACRO {cell_name} in the LEF")
    if f"END {cell_name}" not in (line.strip() for line in lines):
        raise CompareError(f"{path}: MACRO {cell_name} is not ended in the LEF")
    return lines


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def number(value):
    return "-" if value is None else f"{value:.3f}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < 3 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def compare(args):
    labels = args.labels
    base_view = Library(args.liberty[0], args.cell)
    other_view = Library(args.liberty[1], args.cell)
    if base_view.units != other_view.units:
        raise CompareError(f"the units of time and load differ: {base_view.units} in {base_view.path}, "
                           f"{other_view.units} in {other_view.path}")
    base_lef = read_lef(args.lef[0], args.cell)
    other_lef = read_lef(args.lef[1], args.cell)

    # The tables of each view reach as far as its own transition limit, so both are read over the range
    # that they share.
    limits = {}
    for kind in ("transition", "load"):
        largest = [view.largest_index(kind) for view in (base_view, other_view)]
        if None not in largest:
            limits[kind] = min(largest)
    base_arcs = base_view.worst(limits)
    other_arcs = other_view.worst(limits)

    rows = []
    for key in sorted(set(base_arcs) | set(other_arcs), key=lambda key: [natural(part) for part in key]):
        base = base_arcs.get(key)
        other = other_arcs.get(key)
        difference = None if base is None or other is None else other - base
        rows.append((*key, base, other, difference))
    both = [row for row in rows if row[5] is not None]
    only_base = sum(1 for row in rows if row[4] is None)
    only_other = sum(1 for row in rows if row[3] is None)
    changed = sum(1 for row in both if abs(row[5]) >= 0.0005)
    ranked = sorted(both, key=lambda row: -abs(row[5]))
    largest = ranked[:args.largest]
    # An arc that only one view has counts as moved, whatever the threshold.
    moved = [row for row in ranked if abs(row[5]) > args.threshold] + [row for row in rows if row[5] is None]
    load_unit = base_view.units[1]

    def load(limit):
        if len(load_unit) == 2 and re.fullmatch(r"[0-9.]+", load_unit[0]):
            return f"{limit * float(load_unit[0]):g} {load_unit[1]}"
        return f"{limit:g} load units"

    range_text = ", ".join(f"transitions up to {limit * base_view.scale:.3f} ns" if kind == "transition" else
                           f"loads up to {load(limit)}" for kind, limit in limits.items()) or "whole tables"
    header = ("pin", "related pin", "timing type", f"{labels[0]} ns", f"{labels[1]} ns", "difference ns")

    def formatted(selection):
        return [(*row[:3], number(row[3]), number(row[4]), "-" if row[5] is None else
                 "0.000" if abs(row[5]) < 0.0005 else f"{row[5]:+.3f}") for row in selection]

    lef_difference = list(difflib.unified_diff(base_lef, other_lef, args.lef[0], args.lef[1], lineterm="", n=0))
    if lef_difference:
        removed = sum(1 for line in lef_difference[2:] if line.startswith("-"))
        added = sum(1 for line in lef_difference[2:] if line.startswith("+"))
        lef_line = f"LEF: differs, {removed} lines of {labels[0]} against {added} of {labels[1]}"
    else:
        lef_line = f"LEF: identical, {len(base_lef)} lines"
    out = [
        f"Port arcs of cell {args.cell}: {labels[0]} {args.liberty[0]} (library {base_view.name}), "
        f"{labels[1]} {args.liberty[1]} (library {other_view.name})",
        f"{len(rows)} arcs: {len(both)} in both, {only_base} only in {labels[0]}, {only_other} only in {labels[1]}; "
        f"{changed} differ by 0.001 ns or more, the largest by {number(abs(largest[0][5])) if largest else '-'} ns; "
        f"{len(moved)} moved by more than {args.threshold:.3f} ns or are in one view only",
        f"range read: {range_text}",
        lef_line,
        "",
        f"Largest differences, {labels[1]} minus {labels[0]}",
        *table(formatted(largest), header),
        "",
        f"Arcs that moved by more than {args.threshold:.3f} ns or are in one view only, {labels[1]} minus {labels[0]}",
        *(table(formatted(moved), header) if moved else ["none"]),
        "",
        "Every arc. The worst value is the largest in the arc's delay or constraint tables, and the smallest "
        "for early delays, over the range of transitions and loads that both views cover.",
        *table(formatted(rows), header),
        "",
        lef_line,
        *lef_difference,
    ]
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", required=True, help="cell of the block in both views")
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("BASE", "OTHER"))
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BASE", "OTHER"))
    parser.add_argument("--labels", nargs=2, default=("base", "ECO"), metavar=("BASE", "OTHER"))
    parser.add_argument("--largest", type=int, default=10, help="rows in the list of largest differences")
    parser.add_argument("--threshold", type=float, default=0.2,
                        help="arcs that moved by more than this many ns are listed by name")
    args = parser.parse_args()
    try:
        compare(args)
    except CompareError as error:
        print(f"COMPARE-FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
