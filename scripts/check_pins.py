#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py : signal pins of a new outline against the reference
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

# Edge and layer of each port group (Chukar-BFN Specification, section 4.2)
PORT_EDGES = [
    (re.compile(r"feed_in_"), "north", "Metal4"),
    (re.compile(r"beam_out_"), "south", "Metal4"),
    (re.compile(r"(clk|rst_n|scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$"), "west", "Metal3"),
]

SUPPLY_USES = ("POWER", "GROUND")


class RunError(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def add(self, ok, message):
        self.count += 1
        print(("ok    " if ok else "FAIL  ") + message, flush=True)
        if not ok:
            self.failures += 1


class Layout:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.die = None
        self.pins = {}
        self.supplies = []


def um(value):
    return f"{float(value):.3f}"


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace("(", " ( ").replace(")", " ) ").split()


def plain(name):
    return name.replace("\\", "")


def bit_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    layout = Layout(path)
    words = tokens_of(path.read_text())
    macros = [index for index, word in enumerate(words[:-1]) if word == "MACRO"]
    if len(macros) != 1:
        raise RunError(f"{path}: {len(macros)} MACRO blocks, expected one")

    position = macros[0] + 1
    layout.name = words[position]
    position += 1
    size = None
    origin = (Fraction(0), Fraction(0))
    while True:
        if position >= len(words):
            raise RunError(f"{path}: MACRO {layout.name} has no END")
        word = words[position]
        if word == "END":
            if words[position + 1] != layout.name:
                raise RunError(f"{path}: unexpected END {words[position + 1]} in MACRO {layout.name}")
            break
        if word == "PIN":
            position = read_lef_pin(path, words, position + 1, layout)
        elif word == "OBS":
            position = words.index("END", position) + 1
        elif word == "SIZE":
            if words[position + 2] != "BY" or words[position + 4] != ";":
                raise RunError(f"{path}: unparsed SIZE statement")
            size = (Fraction(words[position + 1]), Fraction(words[position + 3]))
            position += 5
        elif word == "ORIGIN":
            origin = (Fraction(words[position + 1]), Fraction(words[position + 2]))
            position = words.index(";", position) + 1
        else:
            position = words.index(";", position) + 1

    if size is None:
        raise RunError(f"{path}: MACRO {layout.name} has no SIZE")
    layout.die = (Fraction(0), Fraction(0), size[0], size[1])

    # Shapes are given against the origin, the outline starts at 0 0.
    for pin in layout.pins.values():
        pin["shapes"] = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return layout


def read_lef_pin(path, words, position, layout):
    name = plain(words[position])
    position += 1
    use = "SIGNAL"
    shapes = []
    unparsed = []
    while True:
        if position >= len(words):
            raise RunError(f"{path}: PIN {name} has no END")
        word = words[position]
        if word == "END":
            if plain(words[position + 1]) != name:
                raise RunError(f"{path}: PIN {name} closed by END {words[position + 1]}")
            position += 2
            break
        if word == "PORT":
            position += 1
            layer = None
            while words[position] != "END":
                statement_end = words.index(";", position)
                statement = words[position:statement_end]
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT":
                    values = statement[3:] if statement[1] == "MASK" else statement[1:]
                    if layer is None or len(values) != 4:
                        unparsed.append(" ".join(statement))
                    else:
                        x0, y0, x1, y1 = (Fraction(value) for value in values)
                        shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif statement[0] != "CLASS":
                    unparsed.append(" ".join(statement))
                position = statement_end + 1
            position += 1
        else:
            statement_end = words.index(";", position)
            if word == "USE":
                use = words[position + 1]
            position = statement_end + 1

    if use in SUPPLY_USES:
        layout.supplies.append(name)
        return position
    if unparsed:
        raise RunError(f"{path}: PIN {name} holds a shape that is not read: {unparsed[0]}")
    if not shapes:
        raise RunError(f"{path}: PIN {name} has no shape")
    if name in layout.pins:
        raise RunError(f"{path}: PIN {name} given twice")
    layout.pins[name] = {"shapes": shapes}
    return position


# ----------------------------------------------------------------------------
# DEF layout
# ----------------------------------------------------------------------------

# Pin geometry is turned about the pin's own origin, then moved to its place.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    layout = Layout(path)
    text = path.read_text()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    for found, what in ((design, "DESIGN"), (units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (section, "PINS")):
        if not found:
            raise RunError(f"{path}: no {what} statement")
    layout.name = design.group(1)
    dbu = int(units.group(1))

    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    xs = sorted({Fraction(int(x), dbu) for x, _ in points})
    ys = sorted({Fraction(int(y), dbu) for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise RunError(f"{path}: DIEAREA is not a rectangle: {die.group(1).strip()}")
    layout.die = (xs[0], ys[0], xs[1], ys[1])

    declared = int(section.group(1))
    statements = [statement.strip() for statement in section.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != declared:
        raise RunError(f"{path}: PINS {declared} declared, {len(statements)} pin statements found")
    for statement in statements:
        read_def_pin(path, statement, dbu, layout)
    return layout


def read_def_pin(path, statement, dbu, layout):
    words = tokens_of(statement)
    if len(words) < 2 or words[0] != "-":
        raise RunError(f"{path}: pin statement not read: {statement[:60]}")
    name = plain(words[1])
    parts = " ".join(words[2:]).split("+")
    if parts[0].strip():
        raise RunError(f"{path}: pin {name}: text not read: {parts[0].strip()[:40]}")

    use = "SIGNAL"
    special = False
    ports = []
    port = None
    unparsed = []
    for part in parts[1:]:
        fields = part.split()
        if not fields:
            unparsed.append("+")
            continue
        keyword = fields[0]
        if keyword == "SPECIAL":
            special = True
        elif keyword == "USE":
            use = fields[1]
        elif keyword in ("NET", "DIRECTION") or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "PORT":
            port = {"rects": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                ports.append(port)
            values = fields[2:]
            while values and values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            numbers = [value for value in values if value not in ("(", ")")]
            if len(values) != 8 or len(numbers) != 4:
                unparsed.append(part.strip())
                continue
            x0, y0, x1, y1 = (Fraction(int(value), dbu) for value in numbers)
            port["rects"].append((fields[1], x0, y0, x1, y1))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"rects": [], "place": None}
                ports.append(port)
            if len(fields) != 6 or fields[1] != "(" or fields[4] != ")" or fields[5] not in ORIENTATIONS:
                unparsed.append(part.strip())
                continue
            port["place"] = (Fraction(int(fields[2]), dbu), Fraction(int(fields[3]), dbu), fields[5])
        else:
            unparsed.append(part.strip())

    if special or use in SUPPLY_USES:
        layout.supplies.append(name)
        return
    if unparsed:
        raise RunError(f"{path}: pin {name}: not read: {unparsed[0][:60]}")
    if not ports or any(not port["rects"] for port in ports):
        raise RunError(f"{path}: pin {name} has no shape")
    unplaced = [port for port in ports if port["place"] is None]
    if unplaced:
        raise RunError(f"{path}: pin {name} is not placed")

    shapes = []
    for port in ports:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["rects"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    if name in layout.pins:
        raise RunError(f"{path}: pin {name} given twice")
    layout.pins[name] = {"shapes": shapes}


def read_layout(path):
    if not path.is_file():
        raise RunError(f"no file {path}")
    suffix = path.suffix.lower()
    if suffix == ".lef":
        layout = read_lef(path)
    elif suffix == ".def":
        layout = read_def(path)
    else:
        raise RunError(f"{path}: neither .lef nor .def")
    if not layout.pins:
        raise RunError(f"{path}: no signal pin")
    return layout


def measure(layout):
    """Box, layer and edge of each pin."""
    die_x0, die_y0, die_x1, die_y1 = layout.die
    for name, pin in layout.pins.items():
        shapes = pin["shapes"]
        pin["layer"] = " ".join(sorted({shape[0] for shape in shapes}))
        pin["box"] = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                      max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
        x0, y0, x1, y1 = pin["box"]
        touched = [edge for edge, touches in (("north", y1 == die_y1), ("south", y0 == die_y0),
                                              ("west", x0 == die_x0), ("east", x1 == die_x1)) if touches]
        inside = x0 >= die_x0 and y0 >= die_y0 and x1 <= die_x1 and y1 <= die_y1
        if not inside:
            pin["edge"] = "outside the die"
        elif len(touched) == 1:
            pin["edge"] = touched[0]
        else:
            pin["edge"] = " and ".join(touched) or "no edge"


# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# A case file moves pins of the checked layout before the check.

def apply_case(case, layout):
    if not case.is_file():
        raise RunError(f"no case file {case}")
    moves = 0
    for raw in case.read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "move" or len(words) != 4:
            raise RunError(f"case {case.name}: line not read: {raw.strip()}")
        name, dx, dy = words[1], Fraction(words[2]), Fraction(words[3])
        if name not in layout.pins:
            raise RunError(f"case {case.name}: no pin {name} in {layout.path}")
        pin = layout.pins[name]
        pin["shapes"] = [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in pin["shapes"]]
        print(f"case {case.name}: {name} moved by {um(dx)} {um(dy)} um")
        moves += 1
    if not moves:
        raise RunError(f"case {case.name}: no move")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_sets(verdicts, reference, layout):
    for source in (reference, layout):
        print(f"read {source.path}: {len(source.pins)} signal pins, "
              f"supply pins not checked: {' '.join(sorted(source.supplies)) or 'none'}")
    verdicts.add(reference.name == layout.name, f"design: {layout.name}, reference {reference.name}")

    missing = sorted(set(reference.pins) - set(layout.pins), key=bit_order)
    extra = sorted(set(layout.pins) - set(reference.pins), key=bit_order)
    verdicts.add(not missing and not extra,
                 f"pins: {len(layout.pins)} signal pins in the layout, {len(reference.pins)} in the reference")
    if missing:
        verdicts.add(False, f"pins: {len(missing)} missing from the layout: {' '.join(missing[:8])}")
    if extra:
        verdicts.add(False, f"pins: {len(extra)} not in the reference: {' '.join(extra[:8])}")


def check_reference_edges(verdicts, reference):
    wrong = []
    counts = {}
    for name, pin in sorted(reference.pins.items(), key=lambda item: bit_order(item[0])):
        rule = next(((edge, layer) for pattern, edge, layer in PORT_EDGES if pattern.match(name)), None)
        if rule is None:
            wrong.append(f"{name} in no port group")
        elif (pin["edge"], pin["layer"]) != rule:
            wrong.append(f"{name} on {pin['edge']} {pin['layer']}, specified {rule[0]} {rule[1]}")
        else:
            counts[rule] = counts.get(rule, 0) + 1
    summary = ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(counts.items()))
    verdicts.add(not wrong, f"reference: every pin on the edge and layer of its port group ({summary})")
    for message in wrong:
        verdicts.add(False, f"reference: {message}")


def check_edges(verdicts, reference, common, layout):
    wrong = 0
    for name in common:
        expected = reference.pins[name]
        found = layout.pins[name]
        if (found["edge"], found["layer"]) != (expected["edge"], expected["layer"]):
            verdicts.add(False, f"edge {name}: {found['edge']} {found['layer']}, "
                                f"reference {expected['edge']} {expected['layer']}")
            wrong += 1
    verdicts.add(wrong == 0, f"edge and layer: {len(common) - wrong} of {len(common)} pins as in the reference")


def check_columns(verdicts, reference, common, layout, edge):
    """North and south pins keep their x and width, touching the die edge."""
    names = [name for name in common if reference.pins[name]["edge"] == edge]
    edge_y = layout.die[3] if edge == "north" else layout.die[1]
    wrong = 0
    for name in names:
        rx0, _, rx1, _ = reference.pins[name]["box"]
        x0, y0, x1, y1 = layout.pins[name]["box"]
        touching = (y1 if edge == "north" else y0) == edge_y
        if (x0, x1) != (rx0, rx1) or not touching:
            verdicts.add(False, f"{edge} {name}: x {um(x0)} to {um(x1)} um, width {um(x1 - x0)}, "
                                f"y {um(y0)} to {um(y1)}; reference x {um(rx0)} to {um(rx1)}, "
                                f"width {um(rx1 - rx0)}, edge at y {um(edge_y)}")
            wrong += 1
    verdicts.add(bool(names) and wrong == 0,
                 f"{edge}: {len(names) - wrong} of {len(names)} pins at the reference x and width to 0.001 um, "
                 f"touching the edge at y {um(edge_y)}")


def check_west(verdicts, reference, common, layout, band, margin):
    names = [name for name in common if reference.pins[name]["edge"] == "west"]

    def by_height(source):
        return sorted(names, key=lambda name: (source.pins[name]["box"][1] + source.pins[name]["box"][3], name))

    # Order along the edge
    expected = by_height(reference)
    found = by_height(layout)
    moved = [index for index in range(len(names)) if expected[index] != found[index]]
    heights = {layout.pins[name]["box"][1] + layout.pins[name]["box"][3] for name in names}
    verdicts.add(bool(names) and not moved and len(heights) == len(names),
                 f"west order: {len(names)} pins in the reference order by y"
                 + (f", {len(moved)} positions differ" if moved else "")
                 + (f", {len(names) - len(heights)} share a height with another" if len(heights) != len(names) else ""))
    for index in moved[:8]:
        verdicts.add(False, f"west order: position {index + 1} from the south holds {found[index]}, "
                            f"reference {expected[index]}")

    # Edge and band window
    low = layout.die[1] + margin + band[0]
    high = layout.die[1] + margin + band[1]
    wrong = 0
    for name in names:
        x0, y0, x1, y1 = layout.pins[name]["box"]
        if x0 != layout.die[0] or y0 < low or y1 > high:
            verdicts.add(False, f"west {name}: x {um(x0)}, y {um(y0)} to {um(y1)} um; "
                                f"edge at x {um(layout.die[0])}, window y {um(low)} to {um(high)}")
            wrong += 1
    verdicts.add(bool(names) and wrong == 0,
                 f"west: {len(names) - wrong} of {len(names)} pins touching x {um(layout.die[0])} within y "
                 f"{um(low)} to {um(high)} um ({um(band[0])} to {um(band[1])} above the core edge at {um(low - band[0])})")


def check_moves(verdicts, reference, common, layout):
    largest = Fraction(0)
    worst = None
    for name in common:
        rx0, _, rx1, _ = reference.pins[name]["box"]
        x0, _, x1, _ = layout.pins[name]["box"]
        move = max(abs(x0 - rx0), abs(x1 - rx1))
        if move > largest:
            largest, worst = move, name
    verdicts.add(largest == 0, f"largest x move: {um(largest)} um" + (f" ({worst})" if worst else ""))


def check_die(verdicts, reference, layout):
    rx0, ry0, rx1, ry1 = reference.die
    x0, y0, x1, y1 = layout.die
    verdicts.add((x0, x1) == (rx0, rx1),
                 f"die: x {um(x0)} to {um(x1)} um, reference {um(rx0)} to {um(rx1)}; "
                 f"height {um(y1 - y0)} um, reference {um(ry1 - ry0)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="pins to keep, LEF or DEF")
    parser.add_argument("--layout", required=True, help="layout to check, DEF or LEF")
    parser.add_argument("--band", nargs=2, type=Fraction, default=[Fraction("122.56"), Fraction("501.14")],
                        metavar=("LOW", "HIGH"), help="west pin window above the core's south edge, um")
    parser.add_argument("--core-margin", type=Fraction, default=Fraction("3.78"),
                        help="core's south edge above the die's, um")
    parser.add_argument("--case", help="a bad case from tests/cases to apply to the layout")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        reference = read_layout(Path(args.reference))
        layout = read_layout(Path(args.layout))
        if args.case:
            apply_case(Path(args.case), layout)
        measure(reference)
        measure(layout)

        check_sets(verdicts, reference, layout)
        check_die(verdicts, reference, layout)
        check_reference_edges(verdicts, reference)
        common = sorted(set(reference.pins) & set(layout.pins), key=bit_order)
        check_edges(verdicts, reference, common, layout)
        check_columns(verdicts, reference, common, layout, "north")
        check_columns(verdicts, reference, common, layout, "south")
        check_west(verdicts, reference, common, layout, args.band, args.core_margin)
        check_moves(verdicts, reference, common, layout)
    except (RunError, OSError, ValueError, IndexError) as error:
        verdicts.add(False, f"check could not run: {error}")

    if verdicts.count == 0:
        verdicts.add(False, "check_pins: nothing was checked")
    print(f"check_pins: {verdicts.count - verdicts.failures} passed, {verdicts.failures} failed")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
