#!/usr/bin/env python3
"""Read-back check of the hand-off views of usrx."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Outline frozen at RTL freeze, in um
DIE_WIDTH = 691.2
DIE_HEIGHT = 174.42
CORE_MARGIN = 1.08
GRID = 0.001

# Pin plan: interface edges, and the pin placer's layers (M4 on the west
# edge, M5 on the north and south edges)
EDGE_LAYER = {"west": "M4", "north": "M5", "south": "M5"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Corners of the timing models
CORNERS = {"slow": {"nom_voltage": 0.63, "nom_temperature": 100.0},
           "typ": {"nom_voltage": 0.7, "nom_temperature": 25.0},
           "fast": {"nom_voltage": 0.77, "nom_temperature": 0.0}}

# Clock periods of each mode, in ps
PERIODS = {"func": {"clk_core": 1000.0, "clk_half": 2000.0, "clk_qtr": 4000.0, "pclk": 10000.0},
           "shift": {"clk_core": 10000.0, "clk_half": 10000.0, "clk_qtr": 10000.0, "pclk": 10000.0}}

# Model against the block's own STA, in ps
TOLERANCE = 1.0

SESSION_SECONDS = 1800


class ParseError(Exception):
    pass


def planned_edge(name):
    if name.startswith("fft_"):
        return "north"
    if name.startswith("llr_"):
        return "south"
    return "west"


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def lef_statements(path):
    """Statements of a LEF file as (line, words). A statement ends at ';', and a
    block keyword (MACRO, PIN, PORT, OBS, UNITS, END) at the end of its line."""
    words, start = [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for token in LEF_TOKEN.findall(line.split("#", 1)[0]):
            if start is None:
                start = number
            if token == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(token)
        if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END"):
            yield start, words
            words, start = [], None
    if words:
        raise ParseError(f"{path}:{start}: statement not closed: {' '.join(words)}")


def parse_lef(path):
    macros = {}
    macro = pin = None
    section = None
    ended = False
    for line, words in lef_statements(path):
        where = f"{path}:{line}"
        key = words[0]
        if ended:
            raise ParseError(f"{where}: text after END LIBRARY")
        if section == "units":
            if words == ["END", "UNITS"]:
                section = None
            elif key != "DATABASE":
                raise ParseError(f"{where}: unexpected in UNITS: {' '.join(words)}")
            continue
        if macro is None:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 2:
                continue
            if key == "UNITS" and len(words) == 1:
                section = "units"
            elif key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "obs": [], "size": None, "class": None}
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise ParseError(f"{where}: unexpected: {' '.join(words)}")
            continue
        if section in ("port", "obs"):
            target = pin["shapes"] if section == "port" else macro["obs"]
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT" and len(words) == 5:
                if layer is None:
                    raise ParseError(f"{where}: RECT before LAYER")
                try:
                    box = tuple(float(value) for value in words[1:])
                except ValueError:
                    raise ParseError(f"{where}: bad RECT: {' '.join(words)}")
                target.append((layer, box))
            elif words == ["END"]:
                section = "pin" if section == "port" else None
            else:
                raise ParseError(f"{where}: unexpected in {section.upper()}: {' '.join(words)}")
            continue
        if section == "pin":
            if key == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1].lower()
            elif key == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif key == "SHAPE" and len(words) == 2 or key.startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                section, layer = "port", None
            elif words == ["END", pin["name"]]:
                section, pin = None, None
            else:
                raise ParseError(f"{where}: unexpected in PIN {pin['name']}: {' '.join(words)}")
            continue
        if key == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif key in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            pass
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise ParseError(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words == ["OBS"]:
            section, layer = "obs", None
        elif words == ["END", macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        else:
            raise ParseError(f"{where}: unexpected in MACRO: {' '.join(words)}")
    if macro is not None or section is not None:
        raise ParseError(f"{path}: ends inside a MACRO or section")
    if not ended:
        raise ParseError(f"{path}: no END LIBRARY")
    return macros


# Liberty

LIBERTY_TOKEN = re.compile(r'(?P<space>[ \t\r\n]+|\\\r?\n)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                           r'|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.attributes, self.complex, self.groups = {}, {}, []

    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    position, line = 0, 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind, value = match.lastgroup, match.group()
        if kind == "string":
            value = value[1:-1]
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += match.group().count("\n")
        position = match.end()


def parse_liberty(path):
    tokens = list(liberty_tokens(path, Path(path).read_text()))
    position = 0

    def take(*kinds):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: ends early")
        token = tokens[position]
        if kinds and token[0] not in kinds and token[1] not in kinds:
            raise ParseError(f"{path}:{token[2]}: expected {' or '.join(kinds)}, found '{token[1]}'")
        position += 1
        return token

    def body(group):
        while True:
            kind, word, line = take("word", "}")
            if word == "}":
                return
            mark = take(":", "(")[1]
            if mark == ":":
                value = take("word", "string")[1]
                take(";")
                group.attributes[word] = value
                continue
            arguments = []
            while True:
                kind, value, _ = take("word", "string", ")")
                if value == ")" and kind == "punct":
                    break
                arguments.append(value)
                if take(",", ")")[1] == ")":
                    break
            if take(";", "{")[1] == ";":
                group.complex[word] = arguments
            else:
                child = Group(word, arguments, line)
                body(child)
                group.groups.append(child)

    kind, word, line = take("word")
    if word != "library":
        raise ParseError(f"{path}:{line}: not a library")
    take("(")
    names = [take("word", "string")[1]]
    take(")")
    take("{")
    library = Group("library", names, line)
    body(library)
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][2]}: text after the library")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise ParseError(f"{where}: not a list of numbers: {text}")


def table_value(table, at, where):
    """A table's value, scalar or over its first index at 'at' (linear, as STA interpolates)."""
    values = numbers("".join(table.complex.get("values", [])), where)
    if table.name() == "scalar":
        if len(values) != 1:
            raise ParseError(f"{where}: scalar table with {len(values)} values")
        return values[0]
    if "index_2" in table.complex or "index_1" not in table.complex:
        raise ParseError(f"{where}: table {table.name()} is not one-dimensional")
    index = numbers(",".join(table.complex["index_1"]), where)
    if len(index) != len(values) or len(index) < 2:
        raise ParseError(f"{where}: table {table.name()} has {len(index)} index and {len(values)} values")
    low = 0 if at <= index[0] else len(index) - 2 if at >= index[-1] else max(i for i in range(len(index) - 1) if index[i] <= at)
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


CHECK_TYPES = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
               "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
TIMING_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def liberty_model(path, corner):
    """Pins, directions and arcs of the timing model, keyed like the STA lines."""
    library = parse_liberty(path)
    problems = []
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        problems.append(f"{path}: units are not ps and fF")
    for name, expected in CORNERS[corner].items():
        value = library.attributes.get(name)
        if value is None or abs(float(value) - expected) > 1e-6:
            problems.append(f"{path}: {name} is {value}, expected {expected} for the {corner} corner")
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != "usrx":
        raise ParseError(f"{path}: expected one cell usrx, found {[cell.name() for cell in cells]}")
    cell = cells[0]
    pins, arcs = {}, {}

    def add(key, value, where):
        if key in arcs:
            raise ParseError(f"{where}: arc {' '.join(key)} given twice")
        arcs[key] = value

    pin_groups = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    supply_groups = cell.children("pg_pin")
    for group in supply_groups:
        pins[group.name()] = "supply"
    for pin in pin_groups:
        name = pin.name()
        where = f"{path}:{pin.line}"
        if name in pins:
            raise ParseError(f"{where}: pin {name} given twice")
        pins[name] = pin.attributes.get("direction")
        capacitance = float(pin.attributes.get("capacitance", "nan"))
        for timing in pin.children("timing"):
            where = f"{path}:{timing.line}"
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            tables = {table.kind: table for table in timing.groups}
            unknown = set(tables) - TIMING_TABLES
            if unknown:
                raise ParseError(f"{where}: unexpected groups {sorted(unknown)} in a timing arc")
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                for table_kind, input_edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_kind in tables:
                        key = ("input", name, related, edge, check, input_edge)
                        add(key, table_value(tables[table_kind], 0.0, where), where)
            elif kind in EDGE_TYPES:
                if capacitance != capacitance:
                    raise ParseError(f"{where}: output {name} has no capacitance")
                for table_kind, output_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        key = ("output", name, related, EDGE_TYPES[kind], output_edge)
                        add(key, table_value(tables[table_kind], capacitance, where), where)
            elif kind in TREE_TYPES:
                sense = {"positive_unate": "positive", "negative_unate": "negative"}.get(timing.attributes.get("timing_sense"))
                if sense is None:
                    raise ParseError(f"{where}: clock tree path without a unate sense")
                for table_kind, end_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        key = ("tree", name, sense, end_edge, TREE_TYPES[kind])
                        add(key, table_value(tables[table_kind], 0.0, where), where)
            else:
                raise ParseError(f"{where}: arc type {kind} on {name} is not compared by this check")
            if kind not in TREE_TYPES and related is None:
                raise ParseError(f"{where}: arc on {name} without a related pin")
    return pins, arcs, problems


# Netlist

VERILOG_TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<punct>[()\[\]{};:,.=])", re.S)


class Netlist:
    """Structural Verilog, read statement by statement."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.position = 0
        self.word, self.start = None, 0
        self.advance()

    def error(self, message):
        raise ParseError(f"{self.path}:{self.text.count(chr(10), 0, self.start) + 1}: {message}")

    def advance(self):
        while self.position < len(self.text):
            match = VERILOG_TOKEN.match(self.text, self.position)
            if not match:
                self.start = self.position
                self.error(f"cannot read '{self.text[self.position:self.position + 20]}'")
            self.position = match.end()
            if match.lastgroup not in ("space", "comment"):
                self.word, self.start = match.group(), match.start()
                return
        self.word, self.start = None, len(self.text)

    def take(self, expected=None):
        word = self.word
        if word is None:
            self.error("file ends early")
        if expected is not None and word != expected:
            self.error(f"expected '{expected}', found '{word}'")
        self.advance()
        return word

    def name(self):
        word = self.take()
        if not (word[0].isalpha() or word[0] in "_\\"):
            self.error(f"expected a name, found '{word}'")
        return word[1:] if word.startswith("\\") else word

    def names(self):
        found = [self.name()]
        while self.word == ",":
            self.take(",")
            found.append(self.name())
        return found

    def bit_range(self):
        if self.word != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        if self.word == "{":
            self.take("{")
            self.expression()
            while self.word == ",":
                self.take(",")
                self.expression()
            self.take("}")
        elif self.word is not None and self.word[0].isdigit():
            self.take()
        else:
            self.name()
            if self.word == "[":
                self.take("[")
                self.take()
                if self.word == ":":
                    self.take(":")
                    self.take()
                self.take("]")

    def statement(self, directions):
        word = self.word
        if word in ("input", "output", "inout", "wire"):
            self.take()
            span = self.bit_range()
            names = self.names()
            if word != "wire":
                for port in names:
                    directions[port] = (word, span)
        elif word == "assign":
            self.take()
            self.expression()
            self.take("=")
            self.expression()
        else:
            self.name()
            self.name()
            self.take("(")
            while self.word == ".":
                self.take(".")
                self.name()
                self.take("(")
                if self.word != ")":
                    self.expression()
                self.take(")")
                if self.word == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def modules(self):
        found = {}
        while self.word is not None:
            self.take("module")
            module = self.name()
            self.take("(")
            order = self.names() if self.word != ")" else []
            self.take(")")
            self.take(";")
            directions = {}
            while self.word != "endmodule":
                self.statement(directions)
            self.take("endmodule")
            if set(order) != set(directions):
                self.error(f"module {module}: port list and declarations differ")
            found[module] = directions
        return found


def parse_netlist(path):
    """Ports of module usrx by bit, with their directions; every statement of the file is read."""
    modules = Netlist(path).modules()
    if "usrx" not in modules:
        raise ParseError(f"{path}: no module usrx")
    ports = {}
    for port, (direction, span) in modules["usrx"].items():
        if span is None:
            ports[port] = direction
        else:
            high, low = span
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{port}[{index}]"] = direction
    return ports


# SDC

GENERATED_CLOCK = re.compile(r"create_generated_clock -name (\S+) -source \[get_ports \{?([^\]}\s]+)\}?\]")
PORT_CLOCK = re.compile(r"create_clock -name (\S+) .*\[get_ports \{?([^\]}\s]+)\}?\]")
OUTSIDE = [(re.compile(r"^\s*(source|read_\w+|load_\w+|exec)\b", re.M), "reads another file"),
           (re.compile(r"""(^|[\s{"'\[])/[A-Za-z]""", re.M), "names an absolute path"),
           (re.compile(r"\$(::)?env\b|\$::"), "uses a variable of the session")]


def check_sdc_text(path):
    text = Path(path).read_text()
    problems = []
    if not text.startswith("# Generated"):
        problems.append(f"{path}: first line does not say that the file is generated")
    for pattern, meaning in OUTSIDE:
        match = pattern.search(text)
        if match:
            line = text.count("\n", 0, match.start()) + 1
            problems.append(f"{path}:{line}: {meaning}")
    clocks = dict(PORT_CLOCK.findall(text))
    clocks.update(GENERATED_CLOCK.findall(text))
    return clocks, problems


# Geometry

def covers(boxes, area):
    """Whether the union of boxes covers the area, all as (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = area
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x0, x1} | {box[0] for box in clipped} | {box[2] for box in clipped})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        reach = y0
        for low, high in spans:
            if low > reach + GRID:
                break
            reach = max(reach, high)
        if reach < y1 - GRID:
            return False
    return True


def overlap(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def check_lef(macro):
    problems = []
    if macro["class"] != "BLOCK":
        problems.append(f"LEF: class {macro['class']}, expected BLOCK")
    width, height = macro["size"] or (0.0, 0.0)
    if abs(width - DIE_WIDTH) > GRID or abs(height - DIE_HEIGHT) > GRID:
        problems.append(f"LEF: size {width} x {height}, expected the frozen outline {DIE_WIDTH} x {DIE_HEIGHT}")
    shapes = []
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"LEF: pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            if SUPPLIES.get(name) != pin["use"]:
                problems.append(f"LEF: supply pin {name} with USE {pin['use']}")
            layers = sorted({layer for layer, box in pin["shapes"]} - {SUPPLY_LAYER})
            if layers:
                problems.append(f"LEF: supply pin {name} has shapes on {', '.join(layers)}, not only {SUPPLY_LAYER}")
            continue
        edge = planned_edge(name)
        for layer, box in pin["shapes"]:
            on_edge = {"west": abs(box[0]) <= GRID, "north": abs(box[3] - height) <= GRID, "south": abs(box[1]) <= GRID}[edge]
            inside = box[0] >= -GRID and box[1] >= -GRID and box[2] <= width + GRID and box[3] <= height + GRID
            if layer != EDGE_LAYER[edge] or not on_edge or not inside:
                problems.append(f"LEF: pin {name} at {box} on {layer}, planned on the {edge} edge on {EDGE_LAYER[edge]}")
            shapes.append((layer, box, name))
    for supply in SUPPLIES:
        if supply not in macro["pins"]:
            problems.append(f"LEF: supply pin {supply} missing")
    shapes.sort(key=lambda shape: (shape[0], shape[1][0]))
    for index, (layer, box, name) in enumerate(shapes):
        for other_layer, other_box, other_name in shapes[index + 1:]:
            if other_layer != layer or other_box[0] >= box[2] - GRID:
                break
            if other_name != name and overlap(box, other_box):
                problems.append(f"LEF: pins {name} and {other_name} overlap on {layer}")
    core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
    for layer in ROUTING_LAYERS:
        boxes = [box for obs_layer, box in macro["obs"] if obs_layer == layer]
        if not covers(boxes, core):
            problems.append(f"LEF: obstructions on {layer} do not cover the core {core}")
    return problems


# Pins across the views

def compare_pins(lef_pins, others):
    problems = []
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for view, pins in others.items():
        for name in sorted(set(signals) - set(pins)):
            problems.append(f"{view}: pin {name} of the LEF missing")
        for name, direction in sorted(pins.items()):
            if name in supplies:
                if direction not in ("supply", "input", "inout"):
                    problems.append(f"{view}: supply pin {name} with direction {direction}")
            elif name not in signals:
                problems.append(f"{view}: pin {name} is not in the LEF")
            elif direction != signals[name]:
                problems.append(f"{view}: pin {name} is {direction}, the LEF has {signals[name]}")
    return problems


# Sessions

def run_session(name, environment, work):
    log = work / f"{name}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(Path(__file__).with_name("check_views.tcl"))]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return None, [f"session {name}: no result within {SESSION_SECONDS} s"]
    except OSError as error:
        return None, [f"session {name}: {error}"]
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "view done" not in lines:
        return None, [f"session {name}: ended with status {result.returncode} before its last line (see {log})"]
    return lines, []


def read_warnings(name, lines):
    """Warnings and errors printed while a view was read, between its markers."""
    problems = []
    section = None
    for line in lines:
        match = re.fullmatch(r"view (\w+) (begin|end)", line)
        if match:
            section = match.group(1) if match.group(2) == "begin" else None
        elif section and re.search(r"\[(WARNING|ERROR)|^Error|^Warning", line):
            problems.append(f"session {name}, reading the {section}: {line}")
    return problems


def session_clocks(mode, lines):
    clocks = {}
    problems = []
    for line in lines:
        if line.startswith("view clock "):
            _, _, clock, period = line.split()
            clocks[clock] = float(period)
    for clock, period in PERIODS[mode].items():
        if clock not in clocks:
            problems.append(f"SDC {mode}: clock {clock} missing")
        elif abs(clocks[clock] - period) > GRID:
            problems.append(f"SDC {mode}: clock {clock} has period {clocks[clock]} ps, expected {period}")
    for clock in sorted(set(clocks) - set(PERIODS[mode])):
        problems.append(f"SDC {mode}: unexpected clock {clock}")
    return problems


def session_arcs(name, lines):
    arcs = {}
    for line in lines:
        words = line.split()
        if not line.startswith("view ") or line == "view done" or len(words) == 3 and words[2] in ("begin", "end"):
            continue
        try:
            if words[1] == "input" and len(words) == 8:
                arcs[tuple(words[1:7])] = float(words[7])
            elif words[1] in ("output", "output_early") and len(words) == 7:
                arcs[tuple(words[1:6])] = float(words[6])
            elif words[1] == "tree" and len(words) == 7:
                key = tuple(words[1:6])
                value = float(words[6])
                pick = min if words[5] == "min" else max
                arcs[key] = pick(arcs[key], value) if key in arcs else value
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"session {name}: cannot read '{line}'")
    return arcs


def compare_arcs(corner, model, measured):
    problems = []
    missing = sorted(set(measured) - set(model))
    extra = sorted(set(model) - set(measured))
    for key in missing:
        problems.append(f"{corner} model: no arc {' '.join(key)} (STA {measured[key]:.3f} ps)")
    for key in extra:
        problems.append(f"{corner} model: arc {' '.join(key)} has no path in STA")
    worst, worst_key = 0.0, None
    for key in sorted(set(model) & set(measured)):
        difference = abs(model[key] - measured[key])
        if difference > worst:
            worst, worst_key = difference, key
        if difference > TOLERANCE:
            problems.append(f"{corner} model: {' '.join(key)} is {model[key]:.3f} ps, STA {measured[key]:.3f} ps")
    return problems, len(set(model) & set(measured)), worst, worst_key


def report(section, problems, detail=""):
    if problems:
        print(f"FAIL {section}: {len(problems)} problem(s)")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
    else:
        print(f"PASS {section}{': ' + detail if detail else ''}")
    return len(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' logs")
    arguments = parser.parse_args()
    views = arguments.views
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Files and tools
    files = {"lef": views / "usrx.lef", "netlist": views / "usrx.v", "spef": views / "usrx.spef",
             "gds": views / "usrx.gds", **{corner: views / f"usrx_{corner}.lib" for corner in CORNERS},
             "func": views / "sdc" / "usrx_func.sdc", "shift": views / "sdc" / "usrx_shift.sdc"}
    problems = [f"{path} missing or empty" for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    for variable in ["USRX_LEFS"] + [f"USRX_{corner.upper()}_LIBS" for corner in CORNERS]:
        for path in os.environ.get(variable, "").split() or [f"({variable} not set)"]:
            if not Path(path).is_file():
                problems.append(f"{variable}: {path} missing")
    if shutil.which("openroad") is None:
        problems.append("openroad not found")
    failures += report("views present", problems, ", ".join(sorted(path.name for path in files.values())))
    if problems:
        print("check-views: FAIL")
        return 1

    # Sessions, started first since they take minutes
    problems = []
    clocks = {}
    for mode in ("func", "shift"):
        mode_clocks, mode_problems = check_sdc_text(files[mode])
        problems += mode_problems
        if mode == "func":
            clocks = mode_clocks
    failures += report("hand-off SDC stands alone", problems, "no file read, no path, no session variable")
    common = {"USRX_LEFS": os.environ["USRX_LEFS"], "USRX_NETLIST": str(files["netlist"])}
    sessions = {}
    for mode in ("func", "shift"):
        sessions[f"sdc_{mode}"] = {**common, "USRX_TASK": "sdc", "USRX_SDC": str(files[mode]),
                                   "USRX_LIBS": os.environ["USRX_SLOW_LIBS"]}
    for corner in CORNERS:
        sessions[f"timing_{corner}"] = {**common, "USRX_TASK": "timing", "USRX_SDC": str(files["func"]),
                                        "USRX_SPEF": str(files["spef"]),
                                        "USRX_LIBS": os.environ[f"USRX_{corner.upper()}_LIBS"],
                                        "USRX_CLOCK_PORTS": " ".join(f"{clock} {port}" for clock, port in clocks.items())}
    with ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        futures = {name: pool.submit(run_session, name, environment, work) for name, environment in sessions.items()}

        # Views read as text
        models = {}
        problems = []
        try:
            macros = parse_lef(files["lef"])
            if list(macros) != ["usrx"]:
                raise ParseError(f"{files['lef']}: expected one MACRO usrx, found {list(macros)}")
            macro = macros["usrx"]
            for corner in CORNERS:
                pins, arcs, corner_problems = liberty_model(files[corner], corner)
                models[corner] = (pins, arcs)
                problems += corner_problems
            netlist = parse_netlist(files["netlist"])
        except (ParseError, OSError, UnicodeDecodeError, ValueError) as error:
            problems.append(str(error))
            models = {}
        failures += report("views read", problems, "LEF, the three timing models and the netlist, every line")

        if models:
            others = {f"{corner} model": models[corner][0] for corner in CORNERS}
            others["netlist"] = netlist
            signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
            failures += report("pins and directions agree", compare_pins(macro["pins"], others),
                               f"{signals} signal pins in the LEF, the three models and the netlist")
            failures += report("LEF pins, obstructions and supplies", check_lef(macro),
                               "pins on their planned edges and layers, M1 to M7 obstructed, supplies on M9")

        results = {}
        for name, future in futures.items():
            lines, problems = future.result()
            results[name] = lines
            if lines is not None:
                problems += read_warnings(name, lines)
            failures += report(f"session {name}", problems, "read without warnings")

    for mode in ("func", "shift"):
        lines = results[f"sdc_{mode}"]
        if lines is not None:
            failures += report(f"hand-off SDC {mode} clocks", session_clocks(mode, lines), "clocks and periods as specified")
    for corner in CORNERS:
        lines = results[f"timing_{corner}"]
        if lines is None or not models:
            failures += report(f"{corner} model against STA", ["not compared, see above"])
            continue
        try:
            measured = session_arcs(f"timing_{corner}", lines)
        except ParseError as error:
            failures += report(f"{corner} model against STA", [str(error)])
            continue
        early = {key[1:]: measured.pop(key) for key in [key for key in measured if key[0] == "output_early"]}
        spreads = [(measured[("output",) + key] - value, key) for key, value in early.items()
                   if ("output",) + key in measured]
        if len(spreads) != len(early) or not spreads:
            failures += report(f"{corner} earliest clock to output", ["an output has an earliest path without a latest one"
                                                                      if spreads else "no earliest path at any output"])
        else:
            spread, spread_key = max(spreads)
            print(f"INFO {corner}: latest minus earliest clock to output at most {spread:.3f} ps "
                  f"({' '.join(spread_key)}), over {len(spreads)} output arcs")
        problems, compared, worst, worst_key = compare_arcs(corner, models[corner][1], measured)
        detail = f"{compared} arcs within {TOLERANCE} ps, largest difference {worst:.3f} ps"
        if worst_key:
            detail += f" ({' '.join(worst_key)})"
        failures += report(f"{corner} model against STA", problems, detail)

    print(f"check-views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
