#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : pin, supply and macro tables of a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ================================================================ interfaces
# Port prefixes by interface, as the interface document groups them. A port
# that matches none of them stops the script.
INTERFACES = (
    ("clock and resets", "clock and reset pins", ("clk", "rst_n", "reg_rst_n")),
    ("fill stream", "pins of the fill stream", ("s_fill_",)),
    ("listing stream", "pins of the listing stream", ("m_list_",)),
    ("column stream", "pins of the column stream", ("m_col_",)),
    ("register port", "pins of the register port and the interrupt", ("clk_reg_out", "s_axil_", "irq")),
    ("test", "test pins", ("scan_en", "test_mode", "scan_in", "scan_out")),
)
EDGES = ("west", "south", "east", "north")

# Pins of one port further apart than this along their edge form separate rows.
ROW_GAP_UM = 10.0


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


# ================================================================ DEF reading
def statements(lines, section):
    """Statements of a DEF section, each a token list without its ';'."""
    tokens = []
    for number, line in lines:
        if line.startswith(f"END {section}"):
            if tokens:
                fail(f"line {number}: statement left open at END {section}")
            return
        tokens.extend(line.replace(";", " ; ").split())
        while ";" in tokens:
            end = tokens.index(";")
            yield number, tokens[:end]
            tokens = tokens[end + 1:]
    fail(f"the DEF ends inside {section}")


def point(tokens, at, number):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        fail(f"line {number}: expected a point at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2])
    except ValueError:
        fail(f"line {number}: point '{' '.join(tokens[at:at + 4])}' is not in database units")


def parse_pin(tokens, number):
    """(name, net, use, [(layer, x0, y0, x1, y1)]) with absolute shapes."""
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"line {number}: not a pin statement: {' '.join(tokens[:6])}")
    name = tokens[1]
    net, use = None, "SIGNAL"
    shapes, pending = [], []
    placed = False
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word == "+":
            at += 1
            continue
        if word == "NET":
            net = tokens[at + 1]
            at += 2
        elif word == "SPECIAL":
            at += 1
        elif word in ("DIRECTION", "USE"):
            if word == "USE":
                use = tokens[at + 1]
            at += 2
        elif word == "PORT":
            if pending:
                fail(f"line {number}: pin {name} has a port without a placement")
            at += 1
        elif word == "LAYER":
            layer = tokens[at + 1]
            at += 2
            if tokens[at] == "MASK":
                at += 2
            low = point(tokens, at, number)
            high = point(tokens, at + 4, number)
            pending.append((layer, low, high))
            at += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = point(tokens, at + 1, number)
            orient = tokens[at + 5] if at + 5 < len(tokens) else None
            # Only north-facing pins are placed in this design; any other
            # orientation would need its rotation applied to the shapes.
            if orient != "N":
                fail(f"line {number}: pin {name} has orientation {orient}, which this script does not turn")
            if not pending:
                fail(f"line {number}: pin {name} is placed with no shape")
            for layer, low, high in pending:
                shapes.append((layer, x + low[0], y + low[1], x + high[0], y + high[1]))
            pending = []
            placed = True
            at += 6
        else:
            fail(f"line {number}: pin {name}: cannot read '{word}'")
    if pending or not placed:
        fail(f"line {number}: pin {name} is not placed")
    return name, net, use, shapes


def read_def(path, masters):
    if not path.is_file():
        fail(f"cannot read {path}: no such file")
    design, units, die = None, None, None
    pins, declared = [], None
    macros = []
    with path.open() as handle:
        lines = ((number, line.strip()) for number, line in enumerate(handle, 1))
        for number, line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not found:
                    fail(f"line {number}: cannot read the die area from '{line}'")
                die = tuple(int(value) for value in found.groups())
            elif line.startswith("COMPONENTS "):
                for component_line, tokens in statements(lines, "COMPONENTS"):
                    if len(tokens) >= 3 and tokens[2] in masters:
                        where = [i for i, word in enumerate(tokens) if word in ("PLACED", "FIXED")]
                        if not where:
                            fail(f"line {component_line}: macro {tokens[1]} is not placed")
                        x, y = point(tokens, where[0] + 1, component_line)
                        macros.append((tokens[1], tokens[2], x, y, tokens[where[0] + 5]))
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                for pin_line, tokens in statements(lines, "PINS"):
                    pins.append(parse_pin(tokens, pin_line))
                break
    if design is None or units is None or die is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA statement ahead of PINS")
    if declared is None:
        fail(f"{path}: no PINS section")
    if declared != len(pins):
        fail(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return design, units, die, pins, macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"cannot read {path}: no such file")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ================================================================ geometry
def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 == die[0]), ("south", y0 == die[1]),
                                       ("east", x1 == die[2]), ("north", y1 == die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def along(shape, edge):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def split_name(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    bits = sorted(bits)
    runs, start = [], bits[0]
    for previous, current in zip(bits, bits[1:] + [None]):
        if current != previous + 1:
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            start = current
    return "[" + ", ".join(reversed(runs)) + "]"


def interface_of(base):
    for index, (_, _, prefixes) in enumerate(INTERFACES):
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return index
    return None


# ================================================================ tables
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(pins, die, units):
    grouped = defaultdict(list)
    for name, _, _, shapes in pins:
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes, one expected")
        edge = edge_of(shapes[0], die)
        if edge is None:
            fail(f"pin {name} does not lie on exactly one edge of the die")
        base, bit = split_name(name)
        interface = interface_of(base)
        if interface is None:
            fail(f"pin {name} belongs to no interface of the table")
        grouped[(interface, base, edge, shapes[0][0])].append((along(shapes[0], edge) / units, bit))

    rows = defaultdict(list)
    for (interface, base, edge, layer), places in grouped.items():
        places.sort()
        cluster = [places[0]]
        for place in places[1:] + [None]:
            if place is not None and place[0] - cluster[-1][0] <= ROW_GAP_UM:
                cluster.append(place)
                continue
            bits = [bit for _, bit in cluster]
            rows[interface].append((EDGES.index(edge), cluster[0][0], [
                f"``{base}{bit_ranges(bits)}``", edge, layer, len(cluster),
                f"{cluster[0][0]:.3f}", f"{cluster[-1][0]:.3f}"]))
            cluster = [place]
    return rows


def supply_rows(pins, units):
    rows = []
    for name, _, use, shapes in pins:
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            fail(f"supply pin {name} spans layers {sorted(layers)}, one expected")
        widths = {shape[3] - shape[1] for shape in shapes}
        heights = {shape[4] - shape[2] for shape in shapes}
        upright = min(widths) < min(heights)
        if len(widths if upright else heights) != 1:
            fail(f"supply pin {name} has straps of unequal width")
        centres = sorted((shape[1] + shape[3]) / 2 if upright else (shape[2] + shape[4]) / 2 for shape in shapes)
        pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            fail(f"supply pin {name} has straps at unequal pitch {sorted(pitches)}")
        span = (min(shape[2] for shape in shapes), max(shape[4] for shape in shapes)) if upright else \
               (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes))
        width = (min(widths) if upright else min(heights)) / units
        rows.append([f"``{name}``", use.lower(), layers.pop(), "upright" if upright else "flat", len(shapes),
                     f"{width:.3f}", f"{pitches.pop() / units:.3f}" if pitches else "",
                     f"{centres[0] / units:.3f} to {centres[-1] / units:.3f}",
                     f"{span[0] / units:.3f} to {span[1] / units:.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pin, supply and macro tables of a DEF, in reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path, help="LEFs with the SIZE of each macro")
    parser.add_argument("--macros", nargs="*", default=[], help="masters whose instances are listed")
    parser.add_argument("--part", choices=("all", "macros", "pins", "supplies"), default="all")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    design, units, die, pins, macros = read_def(args.def_file, set(args.macros))
    signals = [pin for pin in pins if pin[2] == "SIGNAL"]
    supplies = [pin for pin in pins if pin[2] in ("POWER", "GROUND")]
    if len(signals) + len(supplies) != len(pins):
        fail("a pin has a use other than SIGNAL, POWER or GROUND")
    if not supplies:
        fail("no supply pin")

    # Every part is built and checked, and printed only when all of it reads.
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    parts = {"macros": [], "pins": [], "supplies": []}

    # ---------------------------------------------------------------- macros
    for master in args.macros:
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        if not any(macro[1] == master for macro in macros):
            fail(f"no instance of {master} in the DEF")
    if macros:
        rows = []
        for name, master, x, y, orient in sorted(macros, key=lambda macro: (macro[3], macro[2])):
            macro_width, macro_height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                macro_width, macro_height = macro_height, macro_width
            rows.append([f"``{name}``", f"``{master}``", orient, f"{x / units:.3f}", f"{y / units:.3f}",
                         f"{x / units + macro_width:.3f}", f"{y / units + macro_height:.3f}"])
        parts["macros"] += ["The hard macros are placed as given below, with DEF orientations and corners in um.",
                            "", table(["Instance", "Master", "Orient.", "x0", "y0", "x1", "y1"], rows), ""]

    # ---------------------------------------------------------------- signal pins
    rows = signal_rows(signals, die, units)
    for index, (name, sentence, _) in enumerate(INTERFACES):
        if not rows.get(index):
            fail(f"no pin of the {name}")
        ordered = [row for *_, row in sorted(rows[index], key=lambda entry: (entry[0], entry[1]))]
        parts["pins"] += [f"The {sentence} are given below, with positions in um along the edge from its "
                          f"west or south end.", "", table(["Port", "Edge", "Layer", "Pins", "From", "To"], ordered), ""]

    # ---------------------------------------------------------------- supplies
    parts["supplies"] += ["The supply pins are given below, with strap centres and extents in um.", "",
                          table(["Pin", "Use", "Layer", "Straps", "Count", "Width", "Pitch", "Centres", "Extent"],
                                supply_rows(supplies, units)), ""]

    print(f".. Made by scripts/pin_table.py --part {args.part} from {args.def_file.name} of {design}.")
    print(f".. Die {width:.3f} x {height:.3f} um, {len(signals)} signal pins, {len(supplies)} supply pins.")
    print()
    for part, lines in parts.items():
        if args.part in ("all", part):
            print("\n".join(lines))


if __name__ == "__main__":
    main()
