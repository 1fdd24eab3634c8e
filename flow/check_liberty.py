#!/usr/bin/env python3
# =============================================================================
# check_liberty.py : Liberty view against the block's own port timing
# =============================================================================

import argparse
import re
import sys

# Read at their own index points, the hold tables equal the block's figures
# to 0.01 ps. The setup tables of some capture registers are off by a fixed
# amount of their own, either way (ring output registers up to +6.2 ps at SS,
# out_count up to -7.5 ps at FF). The offset stays the same with ideal
# clocks and nearly so without derates, so it lies in the model writer's
# data path or setup time and not in the clock latency. The limit of 5 ps
# stays under the 8 ps hold uncertainty, so a lost derate (12 to 25 ps on
# these arcs) or a counted driver (5 to 25 ps) stands clear of it.
TOLERANCE = 5.0

# interfaces of the ports, in the order of the table
INTERFACES = [
    ("stream in", r"^(s_axis_(tdata\[\d+\]|tvalid|tlast)|m_axis_tready)$"),
    ("stream out", r"^(m_axis_(tdata\[\d+\]|tvalid|tlast)|s_axis_tready)$"),
    ("ring in", r"^ring_in_"),
    ("ring out", r"^ring_out_"),
    ("scan, chains 0 to 6", r"^scan_(in|out)\[[0-6]\]$"),
    ("scan, chain 7", r"^scan_(in|out)\[7\]$"),
    ("resets", r"^(ring_)?rst_n$"),
    ("scan enable", r"^scan_en$"),
]

KINDS = ("setup", "hold", "max", "min")


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\n)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[A-Za-z0-9_.+\-!\[\]'$/*&|^<>=~@#%]+)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("string", "punct", "word"):
            if kind == "string":
                value = value[1:-1].replace("\\\n", "").replace("\\\r\n", "")
            tokens.append((kind, value, line))
        line += value.count("\n") if kind != "string" else match.group().count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            where = tokens[position][2] if position < len(tokens) else "end"
            raise ParseError(f"line {where}: expected {value!r}")
        position += 1

    def statement(parent):
        nonlocal position
        kind, name, line = tokens[position]
        if kind != "word":
            raise ParseError(f"line {line}: unexpected {name!r}")
        position += 1
        following = tokens[position][1] if position < len(tokens) else ""
        if following == ":":
            position += 1
            if position >= len(tokens) or tokens[position][0] not in ("word", "string"):
                raise ParseError(f"line {line}: attribute {name} has no value")
            parent.attributes[name] = tokens[position][1]
            position += 1
            expect(";")
            return
        if following != "(":
            raise ParseError(f"line {line}: cannot read statement {name!r}")
        position += 1
        args = []
        while tokens[position][1] != ")":
            if tokens[position][0] not in ("word", "string"):
                raise ParseError(f"line {tokens[position][2]}: bad argument {tokens[position][1]!r}")
            args.append(tokens[position][1])
            position += 1
            if tokens[position][1] == ",":
                position += 1
        position += 1
        if position < len(tokens) and tokens[position][1] == "{":
            position += 1
            group = Group(name, args, line)
            while position < len(tokens) and tokens[position][1] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
            return
        expect(";")
        parent.complex.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    return root


def numbers(text, what):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{what}: values {text!r} are no numbers")


class Table:
    def __init__(self, group, templates, what):
        if group.args and group.args[0] == "scalar":
            variables, indices = [], []
        else:
            if not group.args or group.args[0] not in templates:
                raise ParseError(f"{what}: table template {group.args} unknown")
            variables, indices = templates[group.args[0]]
            indices = list(indices)
        for axis in (1, 2):
            key = f"index_{axis}"
            if key in group.complex:
                while len(indices) < axis:
                    indices.append([])
                indices[axis - 1] = numbers(group.complex[key][0][0], what)
        rows = [numbers(row, what) for row in group.complex.get("values", [[]])[0]]
        self.variables = variables
        self.indices = indices
        self.what = what
        if len(variables) != len(indices):
            raise ParseError(f"{what}: {len(variables)} variables and {len(indices)} indices")
        shape_ok = (
            (len(variables) == 0 and len(rows) == 1 and len(rows[0]) == 1)
            or (len(variables) == 1 and len(rows) == 1 and len(rows[0]) == len(indices[0]))
            or (len(variables) == 2 and len(rows) == len(indices[0])
                and all(len(row) == len(indices[1]) for row in rows)))
        if not shape_ok:
            raise ParseError(f"{what}: values do not fit the table's indices")
        self.rows = rows

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise ParseError(f"{self.what}: no operating point for {variable}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Linear between the two index points around x, and beyond the ends along the
# outer step, as static timers read tables.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    step = 0
    while step < len(index) - 2 and x > index[step + 1]:
        step += 1
    x0, x1 = index[step], index[step + 1]
    return values[step] + (values[step + 1] - values[step]) * (x - x0) / (x1 - x0)


def liberty_arcs(file_name, top):
    with open(file_name) as stream:
        root = parse_liberty(stream.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError(f"{file_name}: {len(libraries)} libraries")
    library = libraries[0]

    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2")
                     if key in template.attributes]
        indices = [numbers(template.complex[key][0][0], template.args[0])
                   for key in ("index_1", "index_2") if key in template.complex]
        templates[template.args[0]] = (variables, indices)

    cells = [cell for cell in library.find("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ParseError(f"{file_name}: no single cell {top}")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")

    # {(port, kind, clock, edge): table}, the port's directions and loads
    arcs = {}
    directions = {}
    capacitances = {}
    skipped = 0
    for pin in pins:
        port = pin.args[0]
        directions[port] = pin.attributes.get("direction")
        if "capacitance" in pin.attributes:
            capacitances[port] = numbers(pin.attributes["capacitance"], port)[0]
        early = {}
        for timing in pin.find("timing"):
            what = f"{port} line {timing.line}"
            role = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if role in ("min_pulse_width", "minimum_period", "min_clock_tree_path",
                        "max_clock_tree_path"):
                skipped += 1
                continue
            if role in ("setup_rising", "hold_rising"):
                kind = role.split("_")[0]
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif role == "rising_edge":
                # The writer puts the early times in the group with an sdf_cond.
                kind = "min" if "sdf_cond" in timing.attributes else "max"
                key = (clock, kind)
                if key in early:
                    raise ParseError(f"{what}: two {kind} groups from {clock}")
                early[key] = True
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                raise ParseError(f"{what}: arc type {role} from {clock} is not compared")
            for table in timing.groups:
                if table.kind in names:
                    arcs[(port, kind, clock, names[table.kind])] = Table(table, templates, what)
                elif table.kind not in ("rise_transition", "fall_transition"):
                    raise ParseError(f"{what}: table {table.kind} is not compared")
    return arcs, directions, capacitances, skipped


# -----------------------------------------------------------------------------
# Block report
# -----------------------------------------------------------------------------

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+){0,2}-?\d+\.\d+) ([ ^v]) (\S.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SUMMARY = re.compile(r"^\s*-?\d+\.\d+\s+(data required time|data arrival time|slack \((MET|VIOLATED)\))$")


class Path:
    """One path of the timer's full report, split where the data arrive."""

    def __init__(self, lines, where):
        self.heading = {}
        self.arrival = []
        self.required = []
        section = None
        for number, line in enumerate(lines):
            label = f"{where}, line {number + 1} of the path"
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if match and section is None:
                self.heading[match.group(1)] = match.group(2)
                continue
            if not line.strip() or re.match(r"^-+$", line):
                continue
            if re.match(r"^\s*Slew\s+Delay\s+Time\s+Description$", line) and section is None:
                section = self.arrival
                continue
            if section is None:
                raise ParseError(f"{label}: cannot read {line!r}")
            if section == "summary":
                if not SUMMARY.match(line):
                    raise ParseError(f"{label}: cannot read {line!r}")
                continue
            row = ROW.match(line)
            if not row:
                raise ParseError(f"{label}: cannot read {line!r}")
            values = [float(value) for value in row.group(1).split()]
            values = [None] * (3 - len(values)) + values
            description = row.group(3)
            section.append((values[0], values[1], values[2], description))
            if description == "data arrival time" and section is self.arrival:
                section = self.required
            elif description == "data required time" and section is self.required:
                section = "summary"
        if section != "summary" or "Path Type" not in self.heading:
            raise ParseError(f"{where}: path report is incomplete")

    @staticmethod
    def pins(rows):
        return [(row, PIN.match(row[3]).groups()) for row in rows
                if PIN.match(row[3]) and not CLOCK_EDGE.match(row[3])]

    @staticmethod
    def clock_edge(rows, where):
        match = CLOCK_EDGE.match(rows[0][3]) if rows else None
        if not match:
            raise ParseError(f"{where}: no clock edge at the start of a clock path")
        return match.groups()

    @staticmethod
    def find(rows, name, where):
        for row in rows:
            if row[3] == name:
                return row
        raise ParseError(f"{where}: no line {name!r}")


def block_paths(file_name):
    """Ports, paths by (port, kind, clock, edge), loads and register clock paths."""
    records = []
    with open(file_name) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("@@"):
                fields = line.split("\t")
                if len(fields) != 5 or fields[1] not in KINDS + ("load", "latency", "port"):
                    raise ParseError(f"{file_name} line {number}: cannot read {line!r}")
                records.append((fields[1:], number, []))
            elif records:
                records[-1][2].append(line)
            else:
                raise ParseError(f"{file_name} line {number}: text before the first record")

    ports = {}
    paths = {}
    loads = {}
    latencies = {}
    for (kind, port, clock, edge), number, lines in records:
        where = f"{file_name} line {number}"
        if kind == "port":
            if any(line.strip() for line in lines) or edge not in ("input", "output"):
                raise ParseError(f"{where}: cannot read port {port}")
            ports[port] = edge
            continue
        if kind == "load":
            try:
                loads[port] = float(" ".join(lines))
            except ValueError:
                raise ParseError(f"{where}: load {lines!r}")
            continue
        if [line for line in lines if line.strip()] == ["No paths found."]:
            if kind == "latency":
                raise ParseError(f"{where}: no path from {port}")
            continue
        path = Path(lines, where)
        expected = "max" if kind in ("setup", "max") else "min"
        if path.heading["Path Type"] != expected:
            raise ParseError(f"{where}: a {path.heading['Path Type']} path for {kind}")
        if kind == "latency":
            latencies[port] = (path, where)
        else:
            paths[(port, kind, clock, edge)] = (path, where)
    if not ports:
        raise ParseError(f"{file_name}: no ports")
    return ports, paths, loads, latencies


def register_clock(path, instance, where):
    """Arrival at the clock port and at the register's clock pin, and the port's slew."""
    pins = Path.pins(path.arrival)
    ports = [row for row, (name, cell) in pins if cell == "in"]
    clock_pins = [row for row, (name, cell) in pins if name.startswith(instance + "/")]
    if not ports or not clock_pins:
        raise ParseError(f"{where}: no clock path to {instance}")
    return ports[0][2], clock_pins[0][2], ports[0][0]


def block_value(key, record, loads, latencies, capacitances):
    """Constraint or delay in ps and the operating point of the view."""
    port, kind, clock, edge = key
    path, where = record
    pins = Path.pins(path.arrival)
    if kind in ("setup", "hold"):
        data_port = [row for row, (name, cell) in pins if name == port and cell == "in"]
        if not data_port or not pins:
            raise ParseError(f"{where}: no data path from {port}")
        data = pins[-1][0][2] - data_port[0][2]
        check = Path.find(path.required, f"library {kind} time", where)[1]
        if CLOCK_EDGE.match(path.required[0][3]):
            if Path.clock_edge(path.required, where) != (clock, "rise"):
                raise ParseError(f"{where}: {kind} is not checked on the rise of {clock}")
            capture = Path.pins(path.required)
            clock_port = [row for row, (name, cell) in capture if cell == "in"][0]
            latency = capture[-1][0][2] - clock_port[2]
            clock_slew = clock_port[0]
        else:
            # delay bound without latency: the endpoint's early clock path
            instance = path.heading["Endpoint"].split()[0]
            if kind != "setup" or instance not in latencies:
                raise ParseError(f"{where}: {kind} under a delay bound has no clock path")
            launched, launch_where = latencies[instance]
            if Path.clock_edge(launched.arrival, launch_where) != (clock, "rise"):
                raise ParseError(f"{launch_where}: {instance} is not clocked on the rise of {clock}")
            port_time, pin_time, clock_slew = register_clock(launched, instance, launch_where)
            latency = pin_time - port_time
        # The report gives the setup time as a negative delay.
        value = data - latency - check if kind == "setup" else latency - data + check
        point = {"related_pin_transition": clock_slew,
                 "constrained_pin_transition": data_port[0][0]}
        return value, point

    if Path.clock_edge(path.arrival, where) != (clock, "rise"):
        raise ParseError(f"{where}: {kind} path is not launched on the rise of {clock}")
    clock_port = [row for row, (name, cell) in pins if cell == "in"]
    output = [row for row, (name, cell) in pins if name == port and cell == "out"]
    if not clock_port or not output:
        raise ParseError(f"{where}: no clock or output port in the path")
    if port not in loads or port not in capacitances:
        raise ParseError(f"{port}: no load or no pin capacitance")
    # The chip's timer adds the view's pin capacitance, which stands for
    # the block's own wire, to the load outside.
    value = output[0][2] - clock_port[0][2]
    point = {"input_net_transition": clock_port[0][0],
             "total_output_net_capacitance": loads[port] + capacitances[port]}
    return value, point


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def interface(port):
    for name, pattern in INTERFACES:
        if re.search(pattern, port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="lbm_engine")
    parser.add_argument("--details", help="file for every compared arc")
    options = parser.parse_args()

    try:
        arcs, directions, capacitances, skipped = liberty_arcs(options.liberty, options.top)
        ports, paths, loads, latencies = block_paths(options.report)
        faults = []
        rows = []
        for port in sorted(set(ports) - set(directions)):
            faults.append(f"{port}: port of the block missing in the view")
        for port in sorted(set(directions) - set(ports)):
            faults.append(f"{port}: pin of the view missing in the block")
        for port in sorted(set(ports) & set(directions)):
            if ports[port] != directions[port]:
                faults.append(f"{port}: {directions[port]} in the view, {ports[port]} in the block")
        for key in sorted(set(arcs) | set(paths)):
            port, kind, clock, edge = key
            label = f"{port} {kind} {edge} from {clock}"
            if key not in paths:
                faults.append(f"{label}: in the view, not in the block")
                continue
            if key not in arcs:
                faults.append(f"{label}: in the block, not in the view")
                continue
            block, point = block_value(key, paths[key], loads, latencies, capacitances)
            view = arcs[key].lookup(point)
            rows.append((port, kind, clock, edge, block, view, point))
            if abs(view - block) > TOLERANCE:
                faults.append(f"{label}: view {view:.2f} ps, block {block:.2f} ps")
    except (ParseError, KeyError, IndexError, TypeError, OSError) as error:
        print(f"check_liberty {options.corner}: cannot compare: {error!r}", file=sys.stderr)
        return 2

    if options.details:
        with open(options.details, "w") as stream:
            stream.write("port\tkind\tclock\tedge\tblock_ps\tview_ps\tdifference_ps\tpoint\n")
            for port, kind, clock, edge, block, view, point in rows:
                where = " ".join(f"{name}={value:.3f}" for name, value in sorted(point.items()))
                stream.write(f"{port}\t{kind}\t{clock}\t{edge}\t{block:.3f}\t{view:.3f}\t"
                             f"{view - block:.3f}\t{where}\n")

    # worst difference by interface and kind
    worst = {}
    for port, kind, clock, edge, block, view, point in rows:
        group = (interface(port), kind)
        count, largest = worst.get(group, (0, 0.0))
        difference = view - block
        worst[group] = (count + 1, difference if abs(difference) > abs(largest) else largest)
    print(f"check_liberty {options.corner}: {len(rows)} arcs within {TOLERANCE} ps expected, "
          f"{skipped} clock pin groups not compared")
    print(f"{'interface':<22}{'kind':<7}{'arcs':>6}{'worst view - block (ps)':>26}")
    order = [name for name, pattern in INTERFACES] + ["other"]
    for (group, kind), (count, largest) in sorted(
            worst.items(), key=lambda item: (order.index(item[0][0]), KINDS.index(item[0][1]))):
        print(f"{group:<22}{kind:<7}{count:>6}{largest:>26.2f}")
    for kind in KINDS:
        values = [view - block for port, k, clock, edge, block, view, point in rows if k == kind]
        if values:
            print(f"{options.corner} worst {kind}: {max(values, key=abs):+.2f} ps over {len(values)} arcs")

    for fault in faults:
        print(f"FAULT liberty {options.corner}: {fault}")
    if faults:
        print(f"check_liberty {options.corner}: {len(faults)} faults")
        return 1
    print(f"check_liberty {options.corner}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
