"""Cell functions from Liberty and random-pattern signatures of a netlist."""

import glob
import gzip
import os
import re

import numpy as np

WORDS = 512
PATTERNS = WORDS * 64


def liberty_functions(platform_dir):
    """(master, output pin) -> Python expression over input pin names."""
    functions = {}
    files = glob.glob(os.path.join(platform_dir, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    for path in files:
        if "SRAM" in path or "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = expression
    return functions


class Signatures:
    """Evaluates every net of a netlist on random values of its leaves."""

    def __init__(self, netlist, functions, leaf_value):
        self.netlist = netlist
        self.functions = functions
        self.leaf_value = leaf_value
        self.values = {}
        self.order()

    def order(self):
        n = self.netlist
        self.sequence = []
        indegree = {}
        ready = []
        for cell in n.cells.values():
            if self.is_leaf_cell(cell):
                continue
            count = 0
            for net in cell.inputs().values():
                if net in n.driver and not self.is_leaf_cell(n.cells[n.driver[net][0]]):
                    count += 1
            indegree[cell.name] = count
            if count == 0:
                ready.append(cell.name)
        while ready:
            name = ready.pop()
            self.sequence.append(name)
            for net in n.cells[name].outputs().values():
                for load, _ in n.loads.get(net, []):
                    if load in indegree:
                        indegree[load] -= 1
                        if indegree[load] == 0:
                            ready.append(load)
        self.looped = [c for c, d in indegree.items() if d > 0]

    def is_leaf_cell(self, cell):
        return ("DFF" in cell.master or cell.master.startswith("SDF")
                or cell.master.startswith("fakeram") or cell.master.startswith("ICG"))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        value = self.leaf_value(self.netlist, net)
        self.values[net] = value
        return value

    def run(self):
        n = self.netlist
        for name in self.sequence:
            cell = n.cells[name]
            for pin, net in cell.outputs().items():
                if net is None:
                    continue
                key = (cell.master, pin)
                if cell.master.startswith("TIEHI"):
                    self.values[net] = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
                    continue
                if cell.master.startswith("TIELO"):
                    self.values[net] = np.zeros(WORDS, np.uint64)
                    continue
                if key not in self.functions:
                    raise KeyError("no function for %s/%s" % key)
                scope = {p: self.value(x) if x is not None else np.zeros(WORDS, np.uint64)
                         for p, x in cell.inputs().items()}
                self.values[net] = eval(self.functions[key], {}, scope)
        return self.values
