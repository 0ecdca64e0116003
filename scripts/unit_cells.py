#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# CELL CLASSES
# Cells are counted as sign-off's size check counts them: synth_cells is every
# connected cell but the arrays and the top's partitions, and logic_cells
# leaves out buffers and ties as well.
KIT_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"(BUFx|HB\d)")
TIE = re.compile(r"TIE(HI|LO)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LEFT_OUT = ["fakeregfile_*", "svr_bin_engine", "svr_transform"]
COUNTS = ("cells", "logic", "registers")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<mark>[;(),.{}\[\]:=#~&|^+\-*/<>!?@])
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam", "defparam",
                "supply0", "supply1", "tri", "integer"}


class NetlistError(Exception):
    pass


# PARSING
class LineOf:
    # The line number is counted only when an error prints it.
    def __init__(self, text, position):
        self.text = text
        self.position = position

    def __str__(self):
        return str(self.text.count("\n", 0, self.position) + 1)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{LineOf(text, position)}: unreadable text {text[position:position + 30]!r}")
        if match.lastgroup != "space":
            yield match.group(), position
        position = match.end()


def read_netlist(path):
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    text = path.read_text(errors="replace")
    modules = {}
    module = None
    statement = []
    for token, position in tokens(text, path):
        if token == "endmodule" and not statement:
            if module is None:
                raise NetlistError(f"{path}:{LineOf(text, position)}: endmodule outside a module")
            module = None
            continue
        statement.append((token, position))
        if token != ";":
            continue
        words = [word for word, _ in statement]
        line = LineOf(text, statement[0][1])
        statement = []
        if words[0] == "module":
            if module is not None:
                raise NetlistError(f"{path}:{line}: module {words[1]} inside module {module_name}")
            module_name = words[1].lstrip("\\")
            module = modules.setdefault(module_name, [])
            continue
        if module is None:
            raise NetlistError(f"{path}:{line}: statement outside a module")
        if words[0] in DECLARATIONS:
            continue
        module.append(instance(words, path, line))
    if statement or module is not None:
        raise NetlistError(f"{path} ends inside a module or statement, so it is truncated")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def instance(words, path, line):
    # TYPE [#(...)] NAME ( connections ) ;
    kind = words[0].lstrip("\\")
    index = 1
    if len(words) < 5:
        raise NetlistError(f"{path}:{line}: unparsed statement {' '.join(words)}")
    if words[index] == "#":
        index = closing(words, index + 1, path, line) + 1
    name = words[index].lstrip("\\")
    if words[index + 1] != "(" or closing(words, index + 1, path, line) != len(words) - 2:
        raise NetlistError(f"{path}:{line}: unparsed statement beginning {' '.join(words[:4])}")
    connected = any(words[at] == "." and words[at + 2] == "(" and words[at + 3] != ")"
                    for at in range(index + 2, len(words) - 3))
    return kind, name, connected


def closing(words, start, path, line):
    depth = 0
    for at in range(start, len(words)):
        depth += {"(": 1, ")": -1}.get(words[at], 0)
        if depth == 0:
            return at
    raise NetlistError(f"{path}:{line}: unbalanced parentheses")


# COUNTING
def top_module(modules, path):
    used = {kind for cells in modules.values() for kind, _, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path} has {len(tops)} top modules ({', '.join(tops[:4])}), not one")
    return tops[0]


def count_units(path, depth):
    modules = read_netlist(path)
    top = top_module(modules, path)
    units = {}
    left_out = Counter()

    def walk(module, trail):
        for kind, name, connected in modules[module]:
            if kind in modules:
                walk(kind, trail + [name])
                continue
            if any(fnmatch.fnmatchcase(kind, pattern) for pattern in LEFT_OUT):
                left_out[kind] += 1
                continue
            if not KIT_CELL.match(kind):
                raise NetlistError(f"{path}: {'.'.join(trail + [name])} is a {kind}, which is neither a kit cell "
                                   f"nor a module of the netlist nor a left-out macro")
            if not connected:
                continue
            unit = units.setdefault(tuple(trail[:depth]), Counter())
            unit["cells"] += 1
            if not (BUFFER.match(kind) or TIE.match(kind)):
                unit["logic"] += 1
            if REGISTER.match(kind):
                unit["registers"] += 1

    walk(top, [])
    return units, left_out


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Cells of a synthesized netlist by unit instance.")
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="hierarchical netlists; the change is taken against the first")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance path that name a unit")
    parser.add_argument("--fold", type=int, default=0,
                        help="count a unit with fewer cells than this in every netlist in its parent")
    parser.add_argument("--count", choices=COUNTS, default="cells",
                        help="cells (sign-off's synth_cells), logic (buffers and ties aside) or registers")
    arguments = parser.parse_args()

    try:
        results = [count_units(path, arguments.depth) for path in arguments.netlists]
    except NetlistError as error:
        sys.exit(f"unit_cells: {error}")

    small = {name for units, _ in results for name in units
             if name and all(units.get(name, Counter())["cells"] < arguments.fold for units, _ in results)}
    for units, _ in results:
        for name in sorted(small & set(units), key=len, reverse=True):
            units.setdefault(name[:-1], Counter()).update(units.pop(name))

    for number, path in enumerate(arguments.netlists, start=1):
        print(f"{number}: {path}")
    names = sorted({name for units, _ in results for name in units})
    labels = {name: ".".join(name) or "(top)" for name in names}
    width = max(len(label) for label in list(labels.values()) + ["total"])
    heading = f"{arguments.count:<{width}}" + "".join(f"{number:>9}" for number in range(1, len(results) + 1))
    if len(results) > 1:
        heading += "".join(f"{f'{number}-1':>9}" for number in range(2, len(results) + 1))
    print(heading)
    for name in names + [None]:
        if name is None:
            label = "total"
            figures = [sum(unit[arguments.count] for unit in units.values()) for units, _ in results]
        else:
            label = labels[name]
            figures = [units.get(name, Counter())[arguments.count] for units, _ in results]
        line = f"{label:<{width}}" + "".join(f"{figure:>9,}" for figure in figures)
        line += "".join(f"{figure - figures[0]:>+9,}" for figure in figures[1:])
        print(line)
    for number, (_, left_out) in enumerate(results, start=1):
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"
        print(f"left out of {number}: {listed}")


if __name__ == "__main__":
    main()
