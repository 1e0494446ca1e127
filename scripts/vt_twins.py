#!/usr/bin/env python3
"""Threshold twins of the ASAP7 cells: LEF equality and Liberty figures per swap."""
import argparse
import glob
import gzip
import os
import re
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal, InvalidOperation

FLAVOURS = ("SL", "L", "R")
SWAPS = (("SL", "L"), ("L", "R"), ("SL", "R"))
LIBERTY_FLAVOUR = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LIBERTY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
IMPLANTS = {"RVTN", "RVTP", "LVTN", "LVTP", "SLVTN", "SLVTP"}
MACRO_NAME = re.compile(r"^(\w+_ASAP7_75t)_(SL|L|R)$")
COLUMNS = ("from", "to", "equal", "reason",
           "leak_from_nw", "leak_to_nw", "delay_from_ps", "delay_to_ps",
           "input_cap_from_ff", "input_cap_to_ff", "max_cap_from_ff", "max_cap_to_ff")


class ParseError(Exception):
    pass


def text_of(number):
    if number == 0:
        return "0"
    return format(number.normalize(), "f")


# LEF reader

class LefTokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.items.extend((word, number) for word in line.split())
        self.position = 0

    def fail(self, message):
        line = self.items[min(self.position, len(self.items)) - 1][1] if self.items else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def done(self):
        return self.position >= len(self.items)

    def next(self):
        if self.done():
            self.fail("unexpected end of file")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is not a number")
        if not value.is_finite():
            self.fail(f"'{word}' is not a number")
        return value


def read_lef(path):
    tokens = LefTokens(path)
    macros = {}
    while not tokens.done():
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "SITE":
            name = tokens.next()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
            if tokens.next() != name:
                tokens.fail(f"SITE {name} not closed by END {name}")
        elif word == "MACRO":
            name = tokens.next()
            if name in macros:
                tokens.fail(f"macro {name} defined twice")
            macros[name] = read_macro(tokens, name)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            if not tokens.done():
                tokens.fail("text after END LIBRARY")
            return macros
        else:
            tokens.fail(f"unknown keyword {word} at library level")
    tokens.fail("no END LIBRARY")


def read_macro(tokens, name):
    macro = {"pins": {}, "obstruction": set()}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"macro {name} not closed by END {name}")
            return macro
        if word in ("CLASS", "SYMMETRY", "SITE", "ORIGIN", "FOREIGN", "SIZE"):
            if word in macro:
                tokens.fail(f"{word} given twice in macro {name}")
            macro[word] = macro_attribute(tokens, word, tokens.statement())
        elif word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail(f"pin {pin} given twice in macro {name}")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            macro["obstruction"] |= read_shapes(tokens)
        else:
            tokens.fail(f"unknown keyword {word} in macro {name}")


def macro_attribute(tokens, word, values):
    if word == "CLASS" or word == "SITE":
        if not values:
            tokens.fail(f"empty {word}")
        return tuple(values)
    if word == "SYMMETRY":
        return tuple(sorted(values))
    if word == "ORIGIN":
        if len(values) != 2:
            tokens.fail("ORIGIN needs two numbers")
        return tuple(tokens.number(value) for value in values)
    if word == "SIZE":
        if len(values) != 3 or values[1] != "BY":
            tokens.fail("SIZE is not 'width BY height'")
        return (tokens.number(values[0]), "BY", tokens.number(values[2]))

    # FOREIGN name [x y [orientation]]: the name is the macro's own and is not compared
    if len(values) not in (1, 3, 4):
        tokens.fail("FOREIGN is not 'name [x y [orientation]]'")
    if len(values) == 1:
        return (Decimal(0), Decimal(0), "N")
    orientation = values[3] if len(values) == 4 else "N"
    return (tokens.number(values[1]), tokens.number(values[2]), orientation)


def read_pin(tokens, name):
    pin = {"ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"pin {name} not closed by END {name}")
            return pin
        if word in ("DIRECTION", "USE", "SHAPE"):
            if word in pin:
                tokens.fail(f"{word} given twice in pin {name}")
            pin[word] = " ".join(tokens.statement())
        elif word == "PORT":
            pin["ports"].append(frozenset(read_shapes(tokens)))
        else:
            tokens.fail(f"unknown keyword {word} in pin {name}")


def read_shapes(tokens):
    shapes = set()
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        values = tokens.statement()
        if word == "LAYER":
            if len(values) != 1:
                tokens.fail("LAYER with options")
            layer = values[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} before any LAYER")
            points = [tokens.number(value) for value in values]
            if word == "RECT":
                if len(points) != 4:
                    tokens.fail("RECT needs four numbers")
                x1, y1, x2, y2 = points
                shapes.add((layer, "rectangle", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                if len(points) < 6 or len(points) % 2:
                    tokens.fail("POLYGON needs three or more points")
                shapes.add((layer, "polygon", polygon_key(points)))
        else:
            tokens.fail(f"unknown keyword {word} in a port or obstruction")


def polygon_key(points):
    vertices = list(zip(points[0::2], points[1::2]))
    if len(vertices) > 1 and vertices[0] == vertices[-1]:
        vertices.pop()
    candidates = []
    for order in (vertices, vertices[::-1]):
        start = order.index(min(order))
        candidates.append(tuple(order[start:] + order[:start]))
    return tuple(coordinate for vertex in min(candidates) for coordinate in vertex)


# macro comparison

def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} " + " ".join(text_of(value) for value in coordinates)


def value_text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return " ".join(text_of(item) if isinstance(item, Decimal) else item for item in value)
    return value


def differences(first, second, first_flavour, second_flavour):
    found = []
    for word in ("CLASS", "SIZE", "SYMMETRY", "SITE", "ORIGIN", "FOREIGN"):
        if first.get(word) != second.get(word):
            label = "FOREIGN offset" if word == "FOREIGN" else word
            found.append(f"{label} {value_text(first.get(word))} in {first_flavour}, "
                         f"{value_text(second.get(word))} in {second_flavour}")

    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in second["pins"]:
            found.append(f"pin {name} only in {first_flavour}")
            continue
        if name not in first["pins"]:
            found.append(f"pin {name} only in {second_flavour}")
            continue
        pin_one, pin_two = first["pins"][name], second["pins"][name]
        for word in ("DIRECTION", "USE", "SHAPE"):
            if pin_one.get(word) != pin_two.get(word):
                found.append(f"pin {name}: {word} {value_text(pin_one.get(word))} in {first_flavour}, "
                             f"{value_text(pin_two.get(word))} in {second_flavour}")
        if Counter(pin_one["ports"]) == Counter(pin_two["ports"]):
            continue
        shapes_one = set().union(*pin_one["ports"])
        shapes_two = set().union(*pin_two["ports"])
        for shape in sorted(shapes_one - shapes_two):
            found.append(f"pin {name}: {shape_text(shape)} only in {first_flavour}")
        for shape in sorted(shapes_two - shapes_one):
            found.append(f"pin {name}: {shape_text(shape)} only in {second_flavour}")
        if len(pin_one["ports"]) != len(pin_two["ports"]):
            found.append(f"pin {name}: {len(pin_one['ports'])} ports in {first_flavour}, "
                         f"{len(pin_two['ports'])} in {second_flavour}")
        elif shapes_one == shapes_two:
            found.append(f"pin {name}: shapes grouped into ports differently")

    obstruction_one = {shape for shape in first["obstruction"] if shape[0] not in IMPLANTS}
    obstruction_two = {shape for shape in second["obstruction"] if shape[0] not in IMPLANTS}
    for shape in sorted(obstruction_one - obstruction_two):
        found.append(f"obstruction: {shape_text(shape)} only in {first_flavour}")
    for shape in sorted(obstruction_two - obstruction_one):
        found.append(f"obstruction: {shape_text(shape)} only in {second_flavour}")
    return found


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|/\*.*?\*/|\\\r?\n|\n|[(){};:,]|[^\s(){};:,"\\]+|\S', re.S)
TIME_SCALE = {"f": 1e-3, "p": 1.0, "n": 1e3, "u": 1e6, "m": 1e9, "": 1e12}
POWER_SCALE = {"f": 1e-6, "p": 1e-3, "n": 1.0, "u": 1e3, "m": 1e6, "": 1e9}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


def liberty_fail(path, text, index, message):
    line = text.count("\n") + 1
    for count, match in enumerate(LIBERTY_TOKEN.finditer(text)):
        if count == index:
            line = text.count("\n", 0, match.start()) + 1
            break
    raise ParseError(f"{path}:{line}: {message}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read()
    except (OSError, EOFError, ValueError) as error:
        raise ParseError(f"{path}: {error}")
    tokens = LIBERTY_TOKEN.findall(text)
    count = len(tokens)
    index = 0
    stack = []
    library = None
    cells = {}

    def fail(message):
        liberty_fail(path, text, index, message)

    def skip_blank(position, newlines=True):
        while position < count:
            token = tokens[position]
            if not (token.startswith("/*") or token.startswith("\\\n") or token.startswith("\\\r")
                    or (newlines and token == "\n")):
                break
            position += 1
        return position

    while True:
        index = skip_blank(index)
        if index >= count:
            break
        word = tokens[index]
        if word == "}":
            if not stack:
                fail("'}' without an open group")
            group = stack.pop()
            index += 1
            if stack and group["type"] == "cell" and stack[-1] is library:
                for name in group["args"]:
                    if name in cells:
                        fail(f"cell {name} given twice")
                    cells[name] = cell_figures(group, fail)
            elif stack:
                stack[-1]["children"].append(group)
            else:
                library = group
            continue
        if word in "(){};:,\"" or word.startswith('"') or word.startswith("\\"):
            fail(f"unexpected '{word.strip()}'")
        index += 1
        following = skip_blank(index, newlines=False)
        if following < count and tokens[following] == ":":
            index = following + 1
            value = []
            while True:
                index = skip_blank(index, newlines=False)
                if index >= count or tokens[index] in (";", "\n", "}"):
                    break
                if tokens[index] in ("(", ")", "{", ",", ":", "\\", '"'):
                    fail(f"unexpected '{tokens[index]}' in the value of {word}")
                value.append(unquote(tokens[index]))
                index += 1
            if index < count and tokens[index] == ";":
                index += 1
            if not value:
                fail(f"attribute {word} without a value")
            if not stack:
                fail(f"attribute {word} outside the library group")
            stack[-1]["attributes"][word] = " ".join(value)
            continue
        if following < count and tokens[following] == "(":
            index = following + 1
            arguments = []
            while True:
                index = skip_blank(index)
                if index >= count:
                    fail(f"'{word} (' not closed")
                token = tokens[index]
                index += 1
                if token == ")":
                    break
                if token != ",":
                    if token in "(){};:" or token.startswith("\\"):
                        fail(f"unexpected '{token}' in the arguments of {word}")
                    arguments.append(unquote(token))
            after = skip_blank(index)
            if after < count and tokens[after] == "{":
                index = after + 1
                group = {"type": word, "args": arguments, "attributes": {}, "complex": {}, "children": []}
                if library is None and not stack and word != "library":
                    fail(f"group {word} outside a library group")
                if library is not None and not stack:
                    fail("a second library group")
                if not stack:
                    library = group
                stack.append(group)
                continue
            if index < count and tokens[index] == ";":
                index += 1
            if not stack:
                fail(f"attribute {word} outside the library group")
            stack[-1]["complex"].setdefault(word, []).append(arguments)
            continue
        fail(f"'{word}' is neither an attribute nor a group")

    if stack:
        fail(f"group {stack[-1]['type']} not closed")
    if library is None:
        fail("no library group")

    units = library["attributes"]
    time_match = re.fullmatch(r"([\d.]+)\s*([fpnum]?)s", units.get("time_unit", ""))
    power_match = re.fullmatch(r"([\d.]+)\s*([fpnum]?)W", units.get("leakage_power_unit", ""))
    load = library["complex"].get("capacitive_load_unit", [[]])[0]
    if not time_match or not power_match or len(load) != 2 or load[1].lower() not in CAPACITANCE_SCALE:
        raise ParseError(f"{path}: time_unit, leakage_power_unit or capacitive_load_unit missing or unknown")
    time_scale = float(time_match.group(1)) * TIME_SCALE[time_match.group(2)]
    power_scale = float(power_match.group(1)) * POWER_SCALE[power_match.group(2)]
    capacitance_scale = float(load[0]) * CAPACITANCE_SCALE[load[1].lower()]
    scales = {"leakage": power_scale, "delay": time_scale, "input_cap": capacitance_scale,
              "max_cap": capacitance_scale}
    for figures in cells.values():
        for key, scale in scales.items():
            if figures[key] is not None:
                figures[key] *= scale
    return path, cells


def mean(values):
    return sum(values) / len(values) if values else None


def cell_figures(cell, fail):
    name = cell["args"][0] if cell["args"] else "?"

    def number(text, what):
        try:
            return float(text)
        except ValueError:
            fail(f"{what} of {name} is not a number: {text}")

    # leakage
    if "cell_leakage_power" in cell["attributes"]:
        leakage = number(cell["attributes"]["cell_leakage_power"], "cell_leakage_power")
    else:
        groups = [group for group in cell["children"] if group["type"] == "leakage_power"]
        if not groups:
            fail(f"cell {name} has neither cell_leakage_power nor leakage_power groups")
        if any("value" not in group["attributes"] for group in groups):
            fail(f"a leakage_power group of {name} has no value")
        leakage = mean([number(group["attributes"]["value"], "a leakage_power value") for group in groups])

    # pins and arcs

    # The delay figure pools every cell_rise and cell_fall entry of every arc, so it is no
    # path delay and weighs the slow end of the tables heavily. Only its ratio between twins,
    # used to rank the swaps, carries meaning.
    delays = []
    input_caps = []
    max_caps = []
    for pin in cell["children"]:
        if pin["type"] in ("bus", "bundle"):
            fail(f"{pin['type']} groups in {name} are not read")
        if pin["type"] != "pin":
            continue
        direction = pin["attributes"].get("direction")
        if direction is None:
            fail(f"pin {','.join(pin['args'])} of {name} has no direction")
        for _ in pin["args"]:
            if direction in ("input", "inout"):
                if "capacitance" not in pin["attributes"]:
                    fail(f"input pin {','.join(pin['args'])} of {name} has no capacitance")
                input_caps.append(number(pin["attributes"]["capacitance"], "the capacitance of a pin"))
            if direction in ("output", "inout") and "max_capacitance" in pin["attributes"]:
                max_caps.append(number(pin["attributes"]["max_capacitance"], "the max_capacitance of a pin"))
        for timing in pin["children"]:
            if timing["type"] != "timing":
                continue
            for table in timing["children"]:
                if table["type"] not in ("cell_rise", "cell_fall"):
                    continue
                rows = table["complex"].get("values")
                if not rows or len(rows) != 1:
                    fail(f"a {table['type']} table of {name} has no single values attribute")
                delays.extend(number(entry, f"a {table['type']} entry") for row in rows[0] for entry in row.split(","))

    return {"leakage": leakage, "delay": mean(delays), "input_cap": mean(input_caps),
            "max_cap": mean(max_caps)}


def liberty_files(directory, corner):
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            pattern = f"asap7sc7p5t_{group}_{LIBERTY_FLAVOUR[flavour]}_{corner}_nldm_*.lib"
            found = sorted(glob.glob(os.path.join(directory, pattern)) + glob.glob(os.path.join(directory, pattern + ".gz")))
            if len(found) != 1:
                raise ParseError(f"{len(found)} files match {pattern}(.gz) in {directory}, not one")
            files.append(found[0])
    return files


# table

def figure(value):
    return "" if value is None else f"{value:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Compare the SL, L and R twins of the ASAP7 cells for a threshold swap.")
    parser.add_argument("lefs", nargs="+", metavar="LEF", help="cell LEFs, one per threshold flavour")
    parser.add_argument("--out", required=True, help="TSV written, one row per pair")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--lib-dir", help="Liberty folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--used", help="pairs the swap uses, one 'from to' a line")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        # LEFs
        macros = {}
        lef_of = {}
        for path in arguments.lefs:
            cells = read_lef(path)
            flavours = set()
            for name in cells:
                match = MACRO_NAME.match(name)
                if not match:
                    raise ParseError(f"{path}: macro {name} is not NAME_ASAP7_75t_SL, _L or _R")
                flavours.add(match.group(2))
            if len(flavours) != 1:
                raise ParseError(f"{path}: macros of {len(flavours)} flavours, not one")
            flavour = flavours.pop()
            if flavour in lef_of:
                raise ParseError(f"{path}: flavour {flavour} given already by {lef_of[flavour]}")
            lef_of[flavour] = path
            for name, macro in cells.items():
                macros.setdefault(MACRO_NAME.match(name).group(1), {})[flavour] = (name, macro)

        # Liberty
        directory = arguments.lib_dir
        if directory is None:
            if "FLOW_HOME" not in os.environ:
                raise ParseError("no --lib-dir and no FLOW_HOME")
            directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        files = liberty_files(directory, arguments.corner)
        figures = {}
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for path, cells in pool.map(read_liberty, files):
                for name, values in cells.items():
                    if name in figures:
                        raise ParseError(f"{path}: cell {name} given already in another file")
                    figures[name] = values

        used = []
        if arguments.used:
            with open(arguments.used) as source:
                for number, line in enumerate(source, 1):
                    words = line.split("#", 1)[0].split()
                    if not words:
                        continue
                    if len(words) != 2:
                        raise ParseError(f"{arguments.used}:{number}: not a 'from to' pair")
                    used.append(tuple(words))
    except (OSError, EOFError, ValueError, ParseError) as error:
        print(f"vt_twins: {error}", file=sys.stderr)
        sys.exit(2)

    # pairs
    rows = []
    without_liberty = set()
    for base in sorted(macros):
        present = macros[base]
        if len(present) < 2:
            continue
        for low, high in SWAPS:
            if low not in present or high not in present:
                continue
            (source_name, source_macro), (target_name, target_macro) = present[low], present[high]
            found = differences(source_macro, target_macro, low, high)
            empty = {"leakage": None, "delay": None, "input_cap": None, "max_cap": None}
            source_figures = figures.get(source_name, empty)
            target_figures = figures.get(target_name, empty)
            without_liberty.update(name for name in (source_name, target_name) if name not in figures)
            rows.append({
                "from": source_name, "to": target_name,
                "equal": "no" if found else "yes", "reason": "; ".join(found),
                "leak_from_nw": figure(source_figures["leakage"]), "leak_to_nw": figure(target_figures["leakage"]),
                "delay_from_ps": figure(source_figures["delay"]), "delay_to_ps": figure(target_figures["delay"]),
                "input_cap_from_ff": figure(source_figures["input_cap"]),
                "input_cap_to_ff": figure(target_figures["input_cap"]),
                "max_cap_from_ff": figure(source_figures["max_cap"]),
                "max_cap_to_ff": figure(target_figures["max_cap"]),
            })

    # table
    try:
        with open(arguments.out, "w") as table:
            table.write("\t".join(COLUMNS) + "\n")
            table.write("# LEF " + " ".join(lef_of[flavour] for flavour in FLAVOURS if flavour in lef_of)
                        + f"; Liberty {arguments.corner} " + " ".join(files) + "\n")
            for row in rows:
                table.write("\t".join(row[column] for column in COLUMNS) + "\n")
    except OSError as error:
        print(f"vt_twins: {error}", file=sys.stderr)
        sys.exit(2)

    refused = [row for row in rows if row["equal"] == "no"]
    single = sum(1 for present in macros.values() if len(present) == 1)
    print(f"vt_twins: {len(rows)} pairs compared, {len(rows) - len(refused)} equal, {len(refused)} refused "
          f"({len(macros)} cells, {single} in one flavour only, {len(without_liberty)} macros without "
          f"{arguments.corner} Liberty figures, {time.monotonic() - started:.1f} s)")
    for row in refused:
        print(f"vt_twins: refused {row['from']} -> {row['to']}: {row['reason']}")

    # used pairs
    by_pair = {(row["from"], row["to"]): row for row in rows}
    offending = 0
    for pair in dict.fromkeys(used):
        row = by_pair.get(pair)
        if row is None:
            print(f"vt_twins: used pair {pair[0]} -> {pair[1]} is not in the table")
            offending += 1
        elif row["equal"] != "yes":
            print(f"vt_twins: used pair {pair[0]} -> {pair[1]} is refused: {row['reason']}")
            offending += 1
    if arguments.used:
        print(f"vt_twins: {len(dict.fromkeys(used))} used pairs, {offending} offending")
    sys.exit(1 if offending else 0)


if __name__ == "__main__":
    main()
