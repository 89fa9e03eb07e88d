#!/usr/bin/env python3
# Hand-off view check

import argparse
import mmap
import os
import re
import sys

TOP = "txsched"
CORNERS = ("ss", "ff")
MODES = ("func", "shift", "bist")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
EAST_GROUPS = ("credit_*", "grant_*", "head_*")

# Tables are read at every clock and data transition up to this, and the worst
# value is taken. BUFx4_ASAP7_75t_R, which the budgets assume as the driver, gives 21 ps at SS
# into the smallest load of its table.
TRANSITION_MAX = 20.0

# Each east pin lies on an M4 track, at most half the 48 nm pitch from its planned centre.
EAST_TOLERANCE = 0.025

FILL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Failed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, topic, message):
        print(f"pass  {topic}: {message}", flush=True)

    def failed(self, topic, message):
        print(f"FAIL  {topic}: {message}", flush=True)
        self.failures += 1

    def note(self, topic, message):
        print(f"note  {topic}: {message}", flush=True)

    def judge(self, topic, problems, message):
        if problems:
            for problem in problems[:10]:
                self.failed(topic, problem)
            if len(problems) > 10:
                self.failed(topic, f"{len(problems) - 10} more")
        else:
            self.passed(topic, message)


def read_text(path):
    if not os.path.exists(path):
        raise Failed(f"{path} does not exist")
    with open(path) as source:
        text = source.read()
    if not text.strip():
        raise Failed(f"{path} is empty")
    return text


def buses(bits):
    """{port: (direction, width)} from {bit name: direction}; a bus must run from 0 without gaps."""
    found = {}
    indices = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base in found and found[base] != direction:
            raise Failed(f"{base} has bits of two directions")
        found[base] = direction
        indices.setdefault(base, []).append(index)
    ports = {}
    for base, values in indices.items():
        if values == [None]:
            ports[base] = (found[base], 1)
        elif None in values or sorted(values) != list(range(len(values))):
            raise Failed(f"{base} has bits {sorted(v for v in values if v is not None)[:4]}..., not 0 to {len(values) - 1}")
        else:
            ports[base] = (found[base], len(values))
    return ports


def patterns_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# LEF abstract

def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    macro = False
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if words[1] != TOP:
                raise Failed(f"{path}:{number} holds macro {words[1]}, not {TOP}")
            macro = True
        elif not macro:
            continue
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obs:
                lef["obs"][layer] = lef["obs"].get(layer, 0) + 1
            elif pin:
                lef["pins"][pin]["shapes"].append((layer,) + box)
            else:
                raise Failed(f"{path}:{number}: a shape outside any pin or obstruction")
        elif key == "DIRECTION" and pin:
            lef["pins"][pin]["direction"] = words[1].lower()
        elif key == "USE" and pin:
            lef["pins"][pin]["use"] = words[1]
        elif key == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) > 1 and words[1] == TOP:
                macro = False
            elif len(words) == 1 and in_obs and pin is None:
                in_obs = False
        elif key in ("PORT", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE") or key.startswith("ANTENNA"):
            continue
        else:
            raise Failed(f"{path}:{number}: unparsed line '{line.strip()}'")
    if lef["size"] is None:
        raise Failed(f"{path} has no macro {TOP} with a SIZE")
    for name, pin in lef["pins"].items():
        if pin["direction"] is None or not pin["shapes"]:
            raise Failed(f"{path}: pin {name} has no direction or no shape")
    return lef


# Liberty

def liberty_tokens(text):
    position = 0
    pattern = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Failed(f"Liberty: unreadable text at '{text[position:position + 20]}'")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def read_liberty(path):
    tokens = list(liberty_tokens(read_text(path)))
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = unquote(value)
            return
        if tokens[position] != "(":
            raise Failed(f"{path}: unparsed statement at '{name} {tokens[position]}'")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = args

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise Failed(f"{path} ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failed(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] == "scalar":
            self.variables, self.indices = [], []
        elif template is None:
            raise Failed(f"{path}: table {group.kind} names an unknown template {group.args}")
        else:
            self.variables = [template.value(f"variable_{i}") for i in (1, 2) if template.value(f"variable_{i}")]
            self.indices = [numbers(group.value(f"index_{i}") or template.value(f"index_{i}"))
                            for i in range(1, len(self.variables) + 1)]
        self.values = numbers(group.value("values"))
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise Failed(f"{path}: table {group.kind} has {len(self.values)} values for {expected} points")

    def at(self, point):
        """Value at {variable: x}, linear between and beyond the table's points."""
        def locate(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            low = 0
            while low < len(index) - 2 and x > index[low + 1]:
                low += 1
            return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

        if not self.indices:
            return self.values[0]
        spots = [locate(index, point[variable]) for variable, index in zip(self.variables, self.indices)]
        if len(spots) == 1:
            low, high, share = spots[0]
            return self.values[low] + share * (self.values[high] - self.values[low])
        (row_low, row_high, row_share), (col_low, col_high, col_share) = spots
        width = len(self.indices[1])

        def cell(row, col):
            return self.values[row * width + col]

        top = cell(row_low, col_low) + col_share * (cell(row_low, col_high) - cell(row_low, col_low))
        bottom = cell(row_high, col_low) + col_share * (cell(row_high, col_high) - cell(row_high, col_low))
        return top + row_share * (bottom - top)

    def over(self, candidates, path):
        """Values at every combination of the candidates {variable: [x, ...]}."""
        unknown = [variable for variable in self.variables if variable not in candidates]
        if unknown:
            raise Failed(f"{path}: a table over {' and '.join(unknown)}, which the check does not read")
        points = [{}]
        for variable in self.variables:
            points = [dict(point, **{variable: x}) for point in points for x in candidates[variable]]
        return [self.at(point) for point in points]


def liberty_model(path):
    library = read_liberty(path)
    if library.value("time_unit") != "1ps" or library.value("capacitive_load_unit") != ["1", "fF"]:
        raise Failed(f"{path}: units are {library.value('time_unit')} and {library.value('capacitive_load_unit')}, not 1ps and 1fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    types = {}
    for group in library.find("type"):
        width = int(group.value("bit_width", "0"))
        types[group.args[0]] = width
    cells = library.find("cell", TOP)
    if len(cells) != 1:
        raise Failed(f"{path} has no cell {TOP}")
    cell = cells[0]
    supplies = {group.args[0] for group in cell.find("pg_pin")}
    bits = {}
    arcs = {}
    widths = {}

    def take_pin(pin, direction):
        name = pin.args[0]
        direction = pin.value("direction", direction)
        if direction is None:
            raise Failed(f"{path}: pin {name} has no direction")
        bits[name] = direction
        for timing in pin.find("timing"):
            tables = {group.kind: Table(group, templates, path) for group in timing.groups}
            arcs.setdefault(name, []).append({
                "related": timing.value("related_pin"),
                "type": timing.value("timing_type", "combinational"),
                "early": timing.value("sdf_cond") is not None,
                "tables": tables,
            })

    for pin in cell.find("pin"):
        take_pin(pin, None)
    for bus in cell.find("bus"):
        name = bus.args[0]
        width = types.get(bus.value("bus_type"))
        if width is None:
            raise Failed(f"{path}: bus {name} has no known bus_type")
        widths[name] = width
        pins = bus.find("pin")
        if len(pins) != width:
            raise Failed(f"{path}: bus {name} of width {width} holds {len(pins)} pins")
        for pin in pins:
            take_pin(pin, bus.value("direction"))
    ports = buses(bits)
    for name, width in widths.items():
        if ports.get(name, (None, 0))[1] != width:
            raise Failed(f"{path}: bus {name} is declared {width} wide")
    return {"ports": ports, "supplies": supplies, "arcs": arcs}


# gate netlist

def read_netlist(path):
    text = read_text(path)
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise Failed(f"{path} has no module {TOP}")
    listed = {word.strip() for word in header.group(1).split(",") if word.strip()}
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if high and int(low) != 0:
                raise Failed(f"{path}: {name} runs from {high} to {low}, not down to 0")
            ports[name] = (direction, int(high) + 1 if high else 1)
    if set(ports) != listed:
        raise Failed(f"{path}: the port list and the declarations differ in {sorted(set(ports) ^ listed)[:5]}")
    fill = set()
    for cell in re.findall(r"^\s*([A-Za-z_][\w]*)\s+[^\s(]+\s*\(", text, re.M):
        if FILL_CELLS.match(cell):
            fill.add(cell)
    return {"ports": ports, "fill": sorted(fill)}


# SDC for the integrator

SDC_COMMANDS = {"set", "set_units", "create_clock", "set_clock_uncertainty", "set_case_analysis",
                "set_driving_cell", "set_load", "set_input_delay", "set_output_delay", "set_false_path",
                "set_max_delay", "set_timing_derate"}


def sdc_words(line):
    """Words of one command, with [get_ports {...}] and the like as (kind, names) pairs."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        end = position
        depth = 0
        while end < len(line) and (depth or not line[end].isspace()):
            depth += {"[": 1, "{": 1, "]": -1, "}": -1}.get(line[end], 0)
            end += 1
        word = line[position:end]
        if word.startswith("["):
            if not word.endswith("]"):
                raise Failed(f"unparsed SDC word {word}")
            inner = word[1:-1].split(None, 1)
            names = inner[1].strip().strip("{}").split() if len(inner) > 1 else []
            words.append((inner[0], names))
        else:
            words.append(word)
        position = end
    return words


def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "bits": {}, "load": None,
           "clock_ports": set(), "bounded": set(), "derates": []}

    def mark(names, direction, number):
        for name in names:
            if sdc["bits"].get(name, direction) != direction:
                raise Failed(f"{path}:{number}: {name} is used as an input and as an output")
            sdc["bits"][name] = direction

    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = sdc_words(line)
        command = words[0]
        if command not in SDC_COMMANDS:
            raise Failed(f"{path}:{number}: unparsed command {command}")
        if command == "set_timing_derate":
            sdc["derates"].append(derate_of(words, f"{path}:{number}"))
            continue
        options = {}
        objects = []
        flags = []
        at = 1
        while at < len(words):
            word = words[at]
            if isinstance(word, str) and word.startswith("-") and not re.match(r"^-?\d", word):
                following = words[at + 1] if at + 1 < len(words) else None
                if word in ("-setup", "-hold", "-min", "-max", "-ignore_clock_latency"):
                    flags.append(word)
                    at += 1
                    continue
                options[word] = following
                at += 2
                continue
            objects.append(word)
            at += 1
        ports = [names for kind, names in (o for o in objects + list(options.values()) if isinstance(o, tuple))
                 if kind == "get_ports"]
        port_names = [name for names in ports for name in names]
        if command == "create_clock":
            sdc["clocks"][options["-name"]] = float(options["-period"])
            sdc["clock_ports"].update(port_names)
            mark(port_names, "input", number)
        elif command == "set_clock_uncertainty":
            value = float(objects[0])
            for flag in flags:
                sdc["uncertainty"][flag] = value
        elif command in ("set_input_delay", "set_output_delay"):
            direction = "input" if command == "set_input_delay" else "output"
            value = float(objects[0])
            clock = options.get("-clock")
            side = "-min" if "-min" in flags else "-max"
            mark(port_names, direction, number)
            for name in port_names:
                sdc["delays"].setdefault(name, {})[side] = (clock, value)
        elif command == "set_case_analysis":
            mark(port_names, "input", number)
        elif command == "set_load":
            sdc["load"] = float(objects[0])
        elif command in ("set_false_path", "set_max_delay"):
            for option, direction in (("-from", "input"), ("-to", "output")):
                value = options.get(option)
                if isinstance(value, tuple) and value[0] == "get_ports":
                    mark(value[1], direction, number)
                    if command == "set_max_delay":
                        sdc["bounded"].update(value[1])
    if "clk" not in sdc["clocks"] or "-setup" not in sdc["uncertainty"] or "-hold" not in sdc["uncertainty"]:
        raise Failed(f"{path} lacks clk or its setup and hold uncertainty")
    sdc["ports"] = buses(sdc["bits"])
    return sdc


# SPEF header and ports

def read_spef_ports(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise Failed(f"{path} does not exist or is empty")
    design = None
    section = None
    names = {}
    bits = {}
    nets = 0
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            numbered = re.fullmatch(r"\*\d+", head) is not None
            if head == "*DESIGN":
                design = words[1].strip('"')
            elif head == "*D_NET":
                nets += 1
                break
            elif head.startswith("*") and not numbered:
                section = head
            elif section == "*NAME_MAP" and numbered:
                names[head] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                name = names.get(head, head).replace("\\", "")
                bits[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    if design != TOP:
        raise Failed(f"{path} is for design {design}, not {TOP}")
    if not nets or not bits:
        raise Failed(f"{path} has no ports or no nets")
    return buses(bits)


# rst tables of the integration notes

def rst_table(text, heading):
    at = text.find("\n" + heading + "\n")
    if at < 0:
        raise Failed(f"the integration notes have no section {heading}")
    lines = text[at:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise Failed(f"no table under {heading}")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def split(line):
        cells = []
        for index, (start, _) in enumerate(spans):
            end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
            cells.append(line[start:end].strip())
        return cells

    rows = [split(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
    return rows


def read_budgets(path):
    text = read_text(path)
    budgets = []
    for ports, edge, budget, clock in rst_table(text, "Port budgets"):
        patterns = re.findall(r"``([^`]+)``", ports)
        clock = clock.strip("`")
        fixed = re.fullmatch(r"(\d+(?:\.\d+)?) ps", budget)
        share = re.fullmatch(r"(\d+)% of period", budget)
        if not patterns or not (fixed or share):
            raise Failed(f"unparsed port budget row '{ports} {budget}'")
        budgets.append({"patterns": patterns, "clock": clock,
                        "fixed": float(fixed.group(1)) if fixed else None,
                        "share": float(share.group(1)) / 100 if share else None})
    periods = {}
    for clock, functional, shift, _ in rst_table(text, "Clocks"):
        clock = clock.strip("`")
        for modes, frequency in (("func bist", functional), ("shift", shift)):
            match = re.fullmatch(r"(\d+(?:\.\d+)?) (GHz|MHz)", frequency)
            if not match:
                raise Failed(f"unparsed clock frequency '{frequency}'")
            hertz = float(match.group(1)) * (1e9 if match.group(2) == "GHz" else 1e6)
            for mode in modes.split():
                periods[(mode, clock)] = 1e12 / hertz
    return budgets, periods


def budget_of(budgets, name):
    for row in budgets:
        if any(patterns_match(pattern, name) for pattern in row["patterns"]):
            return row
    return None


# sign-off derates of the project's constraints

def derate_of(words, where):
    """(options, factor, objects) of one set_timing_derate, from its words."""
    options = " ".join(sorted(word for word in words[1:] if isinstance(word, str) and word.startswith("-")))
    factors = [word for word in words[1:] if isinstance(word, str) and not word.startswith("-")]
    objects = tuple((kind, tuple(names)) for kind, names in (word for word in words[1:] if isinstance(word, tuple)))
    if len(factors) != 1:
        raise Failed(f"{where}: set_timing_derate without exactly one factor")
    return options, float(factors[0]), objects


def derate_text(derate):
    options, factor, objects = derate
    return " ".join([options, f"{factor:g}"] + [f"[{kind} {' '.join(names)}]" for kind, names in objects])


def read_derates(path):
    """Every set_timing_derate of the constraints, and the global early and late factors."""
    derates = []
    for number, line in enumerate(read_text(path).replace("\\\n", " ").splitlines(), 1):
        if re.match(r"\s*set_timing_derate\s", line):
            derates.append(derate_of(sdc_words(line.strip()), f"{path}:{number}"))
    found = {options: factor for options, factor, objects in derates if options in ("-early", "-late") and not objects}
    if set(found) != {"-early", "-late"}:
        raise Failed(f"{path} sets no global early and late derate")
    return derates, found["-early"], found["-late"]


# NOTES.txt of the hand-off

def read_notes(path):
    means = {}
    estimates = []
    listed = False
    for line in read_text(path).splitlines():
        words = line.split()
        if line.startswith("mean arrival "):
            if len(words) != 6 or words[5] != "ps":
                raise Failed(f"{path}: unparsed line '{line}'")
            means[(words[2], words[3])] = float(words[4])
        elif line == "estimate none":
            listed = True
        elif line.startswith("estimate "):
            if len(words) < 3 or words[1] not in CORNERS:
                raise Failed(f"{path}: unparsed line '{line}'")
            estimates.append(line)
            listed = True
    if not listed:
        raise Failed(f"{path} lists no estimated arcs, not even none")
    for corner in CORNERS:
        if (corner, "clk") not in means:
            raise Failed(f"{path} gives no mean arrival of clk at {corner}")
    return means, estimates


# east pins

def read_east(path, columns):
    pins = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != columns:
            raise Failed(f"{path}:{number}: unparsed line '{line}'")
        try:
            pins.append(words[:-1] + [float(words[-1])])
        except ValueError:
            raise Failed(f"{path}:{number}: no position in '{line}'")
    return pins


def gds_top(path):
    if not os.path.exists(path) or os.path.getsize(path) < 64:
        raise Failed(f"{path} does not exist or is empty")
    name = TOP.encode()
    if len(name) % 2:
        name += b"\0"
    record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise Failed(f"{path} does not begin with a GDS header")
        if data.find(record) < 0:
            raise Failed(f"{path} holds no structure {TOP}")


def main():
    parser = argparse.ArgumentParser(description="check that the hand-off views agree")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--plan", required=True, help="planned east pin order")
    parser.add_argument("--budgets", required=True, help="integration notes with the port budgets")
    parser.add_argument("--constraints", required=True, help="the project's common constraints, for the derates")
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the view NAME")
    args = parser.parse_args()
    replaced = dict(item.split("=", 1) for item in args.replace)

    def view(name):
        return replaced.get(name, os.path.join(args.views, name))

    report = Report()
    try:
        check(report, view, args)
    except Failed as failure:
        report.failed("views", str(failure))
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.failed("views", f"{type(error).__name__}: {error}")
    if report.failures:
        print(f"VIEWS FAIL ({report.failures} failed)")
        sys.exit(1)
    print("VIEWS PASS")


def check(report, view, args):
    # read every view
    gds_top(view("txsched.gds"))
    report.passed("gds", f"{view('txsched.gds')} holds {TOP}")
    lef = read_lef(view("txsched.lef"))
    netlist = read_netlist(view("txsched.v"))
    models = {corner: liberty_model(view(f"txsched_{corner}.lib")) for corner in CORNERS}
    spefs = {corner: read_spef_ports(view(f"txsched_{corner}.spef")) for corner in CORNERS}
    sdcs = {mode: read_sdc(view(f"txsched_{mode}.sdc")) for mode in MODES}
    means, estimates = read_notes(view("NOTES.txt"))
    budgets, periods = read_budgets(args.budgets)
    report.passed("read", f"LEF, netlist, {len(models)} Liberty models, {len(spefs)} SPEF files, "
                          f"{len(sdcs)} SDC files and the notes")

    # the same ports everywhere, against the netlist
    signal_bits = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    sources = {"LEF": buses(signal_bits)}
    sources.update({f"Liberty {corner}": model["ports"] for corner, model in models.items()})
    sources.update({f"SPEF {corner}": ports for corner, ports in spefs.items()})
    sources.update({f"SDC {mode}": sdc["ports"] for mode, sdc in sdcs.items()})
    reference = netlist["ports"]
    for label, ports in sources.items():
        problems = []
        for name in sorted(set(reference) | set(ports)):
            if name not in ports:
                problems.append(f"{label} lacks {name}")
            elif name not in reference:
                problems.append(f"{label} has {name}, which the netlist lacks")
            elif ports[name] != reference[name]:
                problems.append(f"{label} has {name} as {ports[name][0]} [{ports[name][1]}], "
                                f"the netlist as {reference[name][0]} [{reference[name][1]}]")
        report.judge("ports", problems, f"{label} has the netlist's {len(reference)} ports, directions and widths")

    # supplies: none in the netlist, pins on the grid layers in the LEF, pg pins in the models
    problems = [f"netlist has supply port {name}" for name in SUPPLIES if name in reference]
    problems += [f"netlist holds {cell}" for cell in netlist["fill"]]
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"LEF has no {use} pin {name}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            problems.append(f"LEF pin {name} lies on {' '.join(sorted(layers))}, not on M8 and M9")
        for corner, model in models.items():
            if name not in model["supplies"]:
                problems.append(f"Liberty {corner} has no pg_pin {name}")
    report.judge("supplies", problems, "VDD and VSS are LEF pins on M8 and M9 and pg pins of both models; "
                                       "the netlist has no supply ports and no fill or tap cells")

    # obstructions on every routing layer that the block uses
    missing = [f"LEF has no obstruction on M{layer}" for layer in range(1, 10) if f"M{layer}" not in lef["obs"]]
    report.judge("obstructions", missing, "on " + " ".join(f"{layer} {count}" for layer, count in sorted(lef["obs"].items())
                                                           if layer.startswith("M")) + " (shapes)")

    # east pins: the routed order against the plan and the LEF
    width = lef["size"][0]
    east = read_east(view("east_pins.txt"), 4)
    plan = read_east(args.plan, 2)
    problems = []
    if [pin[0] for pin in east] != [pin[0] for pin in plan]:
        problems.append(f"the routed order differs from {args.plan} "
                        f"(first at {next((i for i, (a, b) in enumerate(zip(east, plan)) if a[0] != b[0]), min(len(east), len(plan)))}, "
                        f"{len(east)} pins against {len(plan)})")
    for (name, direction, layer, y), planned in zip(east, plan):
        if name == planned[0] and abs(y - planned[1]) > EAST_TOLERANCE:
            problems.append(f"{name} lies at {y:.3f} um, planned at {planned[1]:.3f} um")
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"{name} is not a LEF pin")
            continue
        if pin["direction"] != direction:
            problems.append(f"{name} is {direction} in the pin list and {pin['direction']} in the LEF")
        at_edge = [shape for shape in pin["shapes"] if abs(shape[3] - width) < 1e-6 and shape[0] == layer]
        if not at_edge or abs((at_edge[0][2] + at_edge[0][4]) / 2 - y) > 0.0005:
            problems.append(f"{name} has no {layer} shape on the east edge at {y:.3f} um in the LEF")
    listed = {pin[0] for pin in east}
    for name, pin in lef["pins"].items():
        on_edge = any(abs(shape[3] - width) < 1e-6 for shape in pin["shapes"])
        if on_edge and pin["use"] not in ("POWER", "GROUND") and name not in listed:
            problems.append(f"{name} touches the east edge but is not in the pin list")
        if any(patterns_match(group, BIT.sub(r"\1", name)) for group in EAST_GROUPS) and not on_edge:
            problems.append(f"east port {name} is not on the east edge in the LEF")
    report.judge("east pins", problems, f"{len(east)} pins on the east edge at x = {width} um, in the order of "
                                        f"{args.plan} and within {EAST_TOLERANCE} um of its positions")

    # the SDC against the specification's clocks and budgets
    problems = []
    for mode, sdc in sdcs.items():
        for clock in ("clk", "ring_clk"):
            period = periods.get((mode, clock))
            if period is None or abs(sdc["clocks"].get(clock, -1) - period) > 0.05:
                problems.append(f"{mode}: {clock} period {sdc['clocks'].get(clock)} ps, specified {period}")
        for name in sdc["bits"]:
            row = budget_of(budgets, BIT.sub(r"\1", name))
            if row is None:
                continue
            period = sdc["clocks"][row["clock"]]
            if mode == "shift":
                expected = period / 2
            else:
                expected = row["fixed"] if row["fixed"] is not None else row["share"] * period
            delays = sdc["delays"].get(name, {})
            if name in sdc["clock_ports"] or (not delays and name in sdc["bounded"]):
                continue
            if "-max" not in delays or "-min" not in delays:
                problems.append(f"{mode}: {name} has no min and max delay")
                continue
            (late_clock, late), (early_clock, early) = delays["-max"], delays["-min"]
            if late_clock != row["clock"] or early_clock != row["clock"] or abs(late - expected) > 0.05 or early != 0:
                problems.append(f"{mode}: {name} has {early} to {late} ps on {late_clock}, "
                                f"specified 0 to {expected:.2f} ps on {row['clock']}")
    report.judge("sdc", problems, "clocks and port budgets of every mode as the integration notes give them "
                                  "(shift holds every port to half its period)")

    # the sign-off derates in the SDC of every mode
    derates, early, late = read_derates(args.constraints)
    problems = []
    for mode, sdc in sdcs.items():
        problems += [f"{mode}: lacks set_timing_derate {derate_text(derate)}"
                     for derate in derates if derate not in sdc["derates"]]
        problems += [f"{mode}: has set_timing_derate {derate_text(derate)}, which {args.constraints} does not set"
                     for derate in sdc["derates"] if derate not in derates]
    report.judge("derates", problems, f"every mode's SDC carries the {len(derates)} derates of {args.constraints}")

    # the models' east arcs within the block's side of each budget
    func = sdcs["func"]
    period = func["clocks"]["clk"]
    setup_margin = func["uncertainty"]["-setup"]
    hold_margin = func["uncertainty"]["-hold"]
    load = func["load"]
    if load is None:
        raise Failed("the func SDC sets no output load")
    spread = late - early
    print(f"rule  The block's side of a clk budget B is {period} - B - {setup_margin} ps: the period less the "
          f"outside budget, which counts from the mean clock arrival L at the registers, and less the setup "
          f"uncertainty.", flush=True)
    print(f"rule  The models carry no derates, so the sign-off's {early} early and {late} late are applied "
          f"here. At SS, {late} x clock-to-output - L and {late} x setup + {spread:.2f} x L + L must fit in the "
          f"block's side. At FF, {early} x hold + {spread:.2f} x L + {hold_margin} must not exceed L, and "
          f"L + {hold_margin} must not exceed {early} x early clock-to-output.", flush=True)
    print(f"rule  Clock-to-output is read at {load} fF. Every table is taken at its worst for clock and data "
          f"transitions of 0 to {TRANSITION_MAX} ps.", flush=True)
    transitions = [0.0, 5.0, 10.0, TRANSITION_MAX]
    candidates = {"related_pin_transition": transitions, "constrained_pin_transition": transitions,
                  "input_net_transition": transitions, "total_output_net_capacitance": [load]}
    for corner in CORNERS:
        model = models[corner]
        mean = means[(corner, "clk")]
        problems = []
        worst = {}
        checked = 0
        for name in sorted(model["arcs"]):
            if not any(patterns_match(group, name) for group in EAST_GROUPS):
                continue
            row = budget_of(budgets, BIT.sub(r"\1", name))
            inside = period - row["fixed"] - setup_margin
            direction = model["ports"][BIT.sub(r"\1", name)][0]
            arcs = [arc for arc in model["arcs"][name] if arc["related"] == "clk"]
            if direction == "input":
                kind = "setup_rising" if corner == "ss" else "hold_rising"
                chosen = [arc for arc in arcs if arc["type"] == kind]
                keys = ("rise_constraint", "fall_constraint")
            else:
                kind = "early clock-to-output" if corner == "ff" else "late clock-to-output"
                chosen = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["early"] == (corner == "ff")]
                keys = ("cell_rise", "cell_fall")
            values = [value for arc in chosen for key, table in arc["tables"].items() if key in keys
                      for value in table.over(candidates, view(f"txsched_{corner}.lib"))]
            if not values:
                problems.append((float("inf"), f"{name} has no {kind} arc from clk"))
                continue
            if corner == "ss" and direction == "input":
                used, limit = late * max(values) + spread * mean + mean, inside
            elif corner == "ss":
                used, limit = late * max(values) - mean, inside
            elif direction == "input":
                used, limit = early * max(values) + spread * mean + hold_margin - mean, 0.0
            else:
                used, limit = mean + hold_margin - early * min(values), 0.0
            checked += 1
            group = next(group for group in EAST_GROUPS if patterns_match(group, name)) + " " + direction
            if group not in worst or limit - used < worst[group][0]:
                worst[group] = (limit - used, name)
            if used > limit + 1e-6:
                problems.append((used - limit, f"{name} takes {used:.1f} ps of {limit:.1f} ps"))
        problems = [problem for _, problem in sorted(problems, key=lambda item: -item[0])]
        summary = ", ".join(f"{group} {margin:.1f} ps ({name})" for group, (margin, name) in sorted(worst.items()))
        report.judge(f"budgets {corner}", problems,
                     f"{checked} east arcs fit with L = {mean:.1f} ps; least to spare: {summary}")
    for line in estimates:
        report.note("estimate", line.split(None, 1)[1])
    if not estimates:
        report.note("estimate", "no model arc rests on the register files")


if __name__ == "__main__":
    main()
