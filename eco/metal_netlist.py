"""Flat gate-level netlist reader for the metal-only change."""

import re

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$\[\]\.]*|[().,;]|'[^']*'|\d+'[bh][0-9a-fA-F]+")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins

    def outputs(self):
        return {p: n for p, n in self.pins.items() if is_output(self.master, p)}

    def inputs(self):
        return {p: n for p, n in self.pins.items() if not is_output(self.master, p)}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.assigns = {}
        self.read(path)
        self.driver = {}
        self.loads = {}
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if net is None:
                    continue
                if is_output(cell.master, pin):
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))

    def read(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                rest = statement.split(None, 1)[1]
                width = None
                if rest.startswith("["):
                    width, rest = rest.split("]", 1)
                    width = width[1:]
                for name in rest.split(","):
                    self.ports[clean(name.strip())] = (head, width)
                continue
            if head == "wire":
                continue
            if head == "assign":
                lhs, rhs = statement[len("assign"):].split("=")
                self.assigns[clean(lhs.strip())] = clean(rhs.strip())
                continue
            master, rest = statement.split(None, 1)
            name_end = rest.index("(")
            name = clean(rest[:name_end].strip())
            pins = {}
            for match in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", rest[name_end:]):
                net = match.group(2).strip()
                pins[match.group(1)] = clean(net) if net else None
            self.cells[name] = Cell(name, master, pins)


def next_scan_in(netlist, net, depth=8):
    """The flop whose SI the net reaches through buffers, delay cells and
    inverters, with the net at that SI and the inverters passed; None if
    none does."""
    frontier = [(net, 0)]
    seen = set()
    for _ in range(depth):
        following = []
        for current, inverted in frontier:
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in netlist.loads.get(current, []):
                if pin == "SI":
                    return cell, current, inverted
            for cell, pin in netlist.loads.get(current, []):
                master = netlist.cells[cell].master
                if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                    output = netlist.cells[cell].pins.get("Y")
                    if output:
                        following.append((output, inverted + master.startswith("INV")))
        frontier = following
    return None


def reaches_port(netlist, net, port, depth=8):
    """Whether the net reaches the output port through buffers and inverters."""
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current == port or netlist.assigns.get(port) == current:
                return True
            for cell, pin in netlist.loads.get(current, []):
                master = netlist.cells[cell].master
                if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                    output = netlist.cells[cell].pins.get("Y")
                    if output:
                        following.append(output)
        frontier = following
    return False
