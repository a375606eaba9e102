#!/usr/bin/env python3
"""Write enables of the table, found by function in the routed netlist for the ECO."""

import argparse
import random
import re
import subprocess
import sys

ENTRIES = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
SAMPLES = 1 << 20
BATCH = 1 << 12


def read_liberty(path):
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                functions[cell, pin] = match.group(1)
    return functions


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        instance = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in instance.finditer(text):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in connection.findall(body) if net.strip()}
            self.cells[plain(name)] = (kind, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (plain(name), pin)
                else:
                    self.loads.setdefault(net, []).append((plain(name), pin))

    def register(self, name):
        """The flip-flop whose output net is the RTL register bit NAME."""
        if name not in self.driver:
            sys.exit(f"no register {name}")
        cell, pin = self.driver[name]
        if pin != "Q":
            sys.exit(f"{name} is not a register output")
        return cell

    def gate(self, net):
        """Cell, output pin and function of a net's driver, or None for a leaf."""
        if net not in self.driver:
            return None
        cell, pin = self.driver[net]
        kind, pins = self.cells[cell]
        function = self.functions.get((kind, pin))
        if function is None or "IQ" in function:
            return None
        return cell, pin, function

    def cone(self, net):
        """Nets of a combinational cone in evaluation order, and its leaves."""
        order, leaves, seen = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            gate = self.gate(current)
            if gate is None:
                leaves.add(current)
                continue
            stack.append((current, True))
            cell, pin, _ = gate
            for input_pin, input_net in self.cells[cell][1].items():
                if input_pin not in OUTPUT_PINS:
                    stack.append((input_net, False))
        return order, leaves

    def inputs(self, net):
        cell, pin, function = self.gate(net)
        return {p: n for p, n in self.cells[cell][1].items() if p not in OUTPUT_PINS}, function


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", lambda m: f'p["{m.group(1)}"]', expression)


def smt_expression(function, pins):
    tokens = re.findall(r"[A-Z]\w*|[()!*+^]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "(":
            value = disjunction()
            position += 1
            return value
        if token == "!":
            return f"(not {primary()})"
        return pins[token]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = "and" if tokens[position] == "*" else "xor"
            position += 1
            terms = [f"({operator} {terms[0]} {primary()})"]
        return terms[0]

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Cone:
    """One register input's cone, simulated with a chosen leaf at 0 and at 1."""

    def __init__(self, netlist, output, leaf, seed):
        self.netlist = netlist
        self.output = output
        self.leaf = leaf
        self.order, self.leaves = netlist.cone(output)
        if leaf not in self.leaves:
            sys.exit(f"{leaf} is not an input of the cone of {output}")
        self.compiled = {net: compile(python_expression(netlist.inputs(net)[1]), net, "eval") for net in self.order}
        self.mask = (1 << SAMPLES) - 1
        generator = random.Random(seed)
        values = {name: self.biased(generator) for name in sorted(self.leaves)}
        self.low = self.simulate(dict(values, **{leaf: 0}))
        self.high = self.simulate(dict(values, **{leaf: self.mask}))
        self.difference = self.low[output] ^ self.high[output]

    def biased(self, generator):
        # Each batch of samples takes its own bias, so that long conjunctions come true.
        word = 0
        for batch in range(SAMPLES // BATCH):
            bits = generator.getrandbits(BATCH)
            for _ in range(generator.choice([0, 0, 1, 2, 3, 4])):
                bits &= generator.getrandbits(BATCH)
            if generator.random() < 0.5:
                bits ^= (1 << BATCH) - 1
            word |= bits << (batch * BATCH)
        return word

    def simulate(self, values):
        for net in self.order:
            pins, _ = self.netlist.inputs(net)
            values[net] = eval(self.compiled[net], {}, {"p": {pin: values[n] for pin, n in pins.items()}}) & self.mask
        return values

    def candidates(self, partner):
        """Nets N, with polarity, for which N & partner matches the difference on every sample."""
        partner_value = self.mask if partner is None else self.low[partner]
        found = []
        for net in self.order + sorted(self.leaves):
            if net == self.leaf or self.low[net] != self.high[net]:
                continue
            if self.leaf in self.netlist.cone(net)[1]:
                continue
            for polarity, value in (("positive", self.low[net]), ("negative", self.low[net] ^ self.mask)):
                if value & partner_value == self.difference:
                    found.append((net, polarity))
        return found

    def prove(self, net, polarity, partner):
        """SMT proof that the difference equals net (or its complement) and partner, for every input."""
        lines = ["(set-logic QF_UF)"]
        names = {}
        for index, leaf in enumerate(sorted(self.leaves)):
            names[leaf] = f"l{index}"
            if leaf != self.leaf:
                lines.append(f"(declare-const l{index} Bool)")
        for copy, value in (("a", "false"), ("b", "true")):
            local = dict(names)
            local[self.leaf] = value
            for index, current in enumerate(self.order):
                pins, function = self.netlist.inputs(current)
                local[current] = f"{copy}{index}"
                expression = smt_expression(function, {pin: local[n] for pin, n in pins.items()})
                lines.append(f"(define-fun {copy}{index} () Bool {expression})")
            if copy == "a":
                low = local
            else:
                high = local
        difference = f"(xor {low[self.output]} {high[self.output]})"
        tap = low[net] if polarity == "positive" else f"(not {low[net]})"
        if partner is not None:
            tap = f"(and {tap} {low[partner]})"
        lines.append(f"(assert (not (= {difference} {tap})))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        return result.stdout.strip()


def choose(netlist, cone, partner, what):
    """Every proved tap; both polarities serve a multiplexer's select."""
    proved = []
    for net, polarity in cone.candidates(partner):
        answer = cone.prove(net, polarity, partner)
        if answer == "unsat":
            proved.append((net, polarity))
        elif answer != "sat":
            sys.exit(f"{what}: the solver gave '{answer}' for {net}")
    if not proved:
        sys.exit(f"{what}: no net found")
    print(f"{what}: {len(proved)} nets proved, {' '.join(f'{net} {polarity}' for net, polarity in proved)}")
    return " ".join(f"{{{net} {polarity}}}" for net, polarity in proved)


def nets_on_layers(path, layers):
    """Signal nets of a DEF with wires on any of the layers."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(%s)\s" % "|".join(layers))
    found = []
    for net in re.split(r"\n\s*-\s+", section):
        if net.strip() and pattern.search(net):
            found.append(net.split(None, 1)[0].replace("\\", ""))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--held", nargs="+", default=["TopMetal1", "TopMetal2"])
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty))

    lines = [f"# Written by flow/acq/eco_taps.py from {arguments.netlist} and {arguments.def_file}"]
    held = nets_on_layers(arguments.def_file, arguments.held)
    print(f"nets with wires on {' '.join(arguments.held)}: {len(held)}")
    lines.append(f"set held_nets {{{' '.join(held)}}}")
    for entry in range(ENTRIES):
        # close write: the entry's Doppler takes the close's Doppler
        doppler = netlist.register(f"u_table.doppler[{entry}][0]")
        cone = Cone(netlist, netlist.cells[doppler][1]["D"], "u_table.close_doppler[0]", entry)
        lines.append(f"set taps(close_write,{entry}) {{{choose(netlist, cone, None, f'entry {entry} close write')}}}")

        # test pass: the entry's lag takes the test's lag, while test_pass is high
        lag = netlist.register(f"u_table.lag[{entry}][0]")
        cone = Cone(netlist, netlist.cells[lag][1]["D"], "u_bumpjump.test_lag[0]", entry)
        lines.append(f"set taps(test_done,{entry}) {{{choose(netlist, cone, 'u_bumpjump.test_pass', f'entry {entry} test done')}}}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
