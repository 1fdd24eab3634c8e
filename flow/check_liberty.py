#!/usr/bin/env python3
# =============================================================================
# check_liberty.py : Liberty view against the block's own port timing
# =============================================================================

import argparse
import json
import re
import sys

# Read at their own index points, the hold tables equal the block's figures
# to 0.1 ps, and the setup tables differ from them by up to 4 ps at SS, a
# deviation of the model writer that was not traced further. Between the
# points, linear reading over slew steps of 20 to 40 ps adds up to 3 ps. The
# limit of 5 ps covers both and stays under the 8 ps hold uncertainty, so a
# lost derate (12 to 25 ps on these arcs) or a counted driver (5 to 25 ps)
# stands clear of it.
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

PS = 1e12
FF = 1e15


def block_paths(file_name):
    paths = {}
    loads = {}
    latencies = {}
    with open(file_name) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in KINDS + ("load", "latency"):
                raise ParseError(f"{file_name} line {number}: cannot read")
            kind, port, clock, edge, body = fields
            if kind == "load":
                try:
                    loads[port] = float(body)
                except ValueError:
                    raise ParseError(f"{file_name} line {number}: load {body!r}")
                continue
            try:
                checks = json.loads(body)["checks"]
            except (ValueError, KeyError, TypeError):
                raise ParseError(f"{file_name} line {number}: no JSON path report")
            if len(checks) > 1:
                raise ParseError(f"{file_name} line {number}: {len(checks)} paths, one expected")
            if kind == "latency":
                if not checks:
                    raise ParseError(f"{file_name} line {number}: no path from {port}")
                latencies[port] = checks[0]
            elif checks:
                paths[(port, kind, clock, edge)] = checks[0]
    return paths, loads, latencies


def arrival(point):
    return point["arrival"] * PS


def block_value(key, path, loads, latencies, capacitances):
    """Constraint or delay in ps and the operating point of the view."""
    port, kind, clock, edge = key
    source = path["source_path"]
    if kind in ("setup", "hold"):
        if path["type"] == "path_delay":
            # delay bound without latency: the endpoint's early clock path
            instance = path["endpoint"].rsplit("/", 1)[0]
            if kind != "setup" or instance not in latencies:
                raise ParseError(f"{port}: {kind} under a delay bound has no clock path")
            launched = latencies[instance]
            if launched.get("source_clock") != clock:
                raise ParseError(f"{port}: register {instance} is not clocked by {clock}")
            capture = launched["source_clock_path"]
        else:
            if path.get("target_clock") != clock or path.get("target_clock_edge") != "rise":
                raise ParseError(f"{port}: {kind} path is not captured on the rise of {clock}")
            capture = path["target_clock_path"]
        data = arrival(source[-1]) - arrival(source[0])
        latency = arrival(capture[-1]) - arrival(capture[0])
        margin = path["margin"] * PS
        value = data - latency + margin if kind == "setup" else latency - data - margin
        point = {"related_pin_transition": capture[0]["slew"] * PS,
                 "constrained_pin_transition": source[0]["slew"] * PS}
        return value, point

    launch = path.get("source_clock_path")
    if path.get("source_clock") != clock or path.get("source_clock_edge") != "rise" or not launch:
        raise ParseError(f"{port}: {kind} path is not launched on the rise of {clock}")
    if port not in loads or port not in capacitances:
        raise ParseError(f"{port}: no load or no pin capacitance")
    # The chip's timer adds the view's pin capacitance, which stands for
    # the block's own wire, to the load outside.
    value = arrival(source[-1]) - arrival(launch[0])
    point = {"input_net_transition": launch[0]["slew"] * PS,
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
        paths, loads, latencies = block_paths(options.report)
        faults = []
        rows = []
        ports = set(directions) | {key[0] for key in paths} | set(loads)
        for port in ports - set(directions):
            faults.append(f"{port}: port of the block missing in the view")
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
