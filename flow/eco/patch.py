#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesized netlist of the patched RTL.

Synthesis of the patched RTL restructures logic far from the change, so nets
are matched by function: every net of the patched netlist and of the layout's
netlist is simulated on the same random values of the registers, macros and
ports, which keep their names in both. The changed endpoints are the
registers that the RTL patch changes, named on the command line, since
random values rarely reach a decode of a full address. Any other register,
clock gate, macro or output port whose inputs differ stops the run. The
cells of the patched netlist behind them, back to the first nets that the layout already
has, are the patch. Nets that are almost constant over the patterns are never
matched, since random values can not tell them apart, and the equivalence
check of the patched layout stands behind every match.

The result is a Tcl file of network edits for the layout tool, and a report.
"""

import argparse
import fnmatch
import hashlib
import itertools
import re
import subprocess
import sys
from collections import defaultdict

import numpy

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdf|dll|dlh|slgcp|lgcp)|^RM_IHPSG13_|^trk_part$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
SKIPPED = re.compile(r"^sg13g2_(antennanp|fill_|decap_)")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """A flat structural netlist: ports, instances and their pin connections."""

    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions.get((cell, pin)) or directions.get((cell, re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    sys.exit(f"{path}: no direction for {cell}/{pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = self.split(text)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, words[1])
                continue
            if keyword == "assign":
                sys.exit(f"{path}: assign statements are not handled")
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                sys.exit(f"{path}: cannot read '{statement[:80]}'")
            cell, inst, body = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", body, flags=re.S):
                net = net.strip()
                if net.startswith("{"):
                    bits = self.split_concatenation(net)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net_name(bit)
                    continue
                pins[pin] = self.net_name(net) if net else None
            self.cells[inst] = cell
            self.pins[inst] = pins

    @staticmethod
    def split(text):
        statements = []
        current = []
        escaped = False
        for char in text:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
                continue
            current.append(char)
        return statements

    def declare(self, direction, text):
        text = text.strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, flags=re.S)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = text, None
        for name in names.split(","):
            name = unescape(name)
            if not name:
                continue
            for full in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                (self.inputs if direction == "input" else self.outputs).add(full)

    @staticmethod
    def split_concatenation(text):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+(?:\s*\[\s*\d+\s*\])?", text.strip()[1:-1]):
            bits.append(part)
        return bits

    @staticmethod
    def net_name(text):
        text = text.strip()
        if re.fullmatch(r"1'b[01]", text):
            return "CONST" + text[-1]
        if text.startswith("\\"):
            return unescape(text)
        match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", text)
        if match:
            return f"{match.group(1)}[{match.group(2)}]"
        return text


def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[(cell, pin)] = match.group(1)
    return directions


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"I?Q|IQN|int_", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = (compile(expression, f"{cell}/{pin}", "eval"), text)
    return functions


def smt_expression(text, operand):
    """A Liberty function as an SMT-LIB term, each pin given by operand(pin)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = alternatives()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operand(token)

    def binary(lower, operator, name):
        def parse():
            terms = [lower()]
            while peek() == operator:
                take()
                terms.append(lower())
            return terms[0] if len(terms) == 1 else f"({name} {' '.join(terms)})"
        return parse

    products = binary(primary, "*", "and")
    exclusive = binary(products, "^", "xor")
    alternatives = binary(exclusive, "+", "or")
    return alternatives()


class Signatures:
    """Values of a netlist's nets on random values of its registers, macros and ports."""

    def __init__(self, netlist, functions, words, witnesses=(), forced=None):
        self.netlist = netlist
        self.functions = functions
        self.witnesses = list(witnesses)
        self.forced = forced or {}
        self.words = words + len(self.witnesses)
        self.random_words = words
        self.value = {}
        self.ones = numpy.full(self.words, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
        self.zeros = numpy.zeros(self.words, dtype=numpy.uint64)

    def random(self, name):
        if name in self.forced:
            return self.ones.copy() if self.forced[name] else self.zeros.copy()
        # Words take turns at densities of 1/2, 1/4, 3/4 and 1/16, so that
        # compares of wide fields and rare decodes are also reached.
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        draws = numpy.random.default_rng(seed).integers(0, 2**64, size=(4, self.words), dtype=numpy.uint64)
        value = draws[0].copy()
        value[1::4] &= draws[1][1::4]
        value[2::4] |= draws[1][2::4]
        value[3::4] &= draws[1][3::4] & draws[2][3::4] & draws[3][3::4]
        # a witness word holds the witness in every bit, with random values for the other leaves
        for index, witness in enumerate(self.witnesses):
            word = self.random_words + index
            if name in witness:
                value[word] = numpy.uint64(0xFFFFFFFFFFFFFFFF) if witness[name] else numpy.uint64(0)
        return value

    def leaf_name(self, net):
        """The name under which a leaf's random value is drawn, or None for logic."""
        if net is None or net.startswith("CONST"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven " + net
        inst, pin = driver
        if inst == "PORT":
            return "port " + pin
        cell = self.netlist.cells[inst]
        if cell in TIE:
            return None
        if SEQUENTIAL.match(cell) or (cell, pin) not in self.functions:
            return f"pin {inst}/{pin}"
        return None

    def smt(self, net, tag, lines, defined, leaves):
        """Defines the cone of net in SMT-LIB and returns its term."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            if current is None or current.startswith("CONST"):
                defined[current] = "true" if current and current[-1] == "1" else "false"
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver and driver[0] != "PORT" and self.netlist.cells[driver[0]] in TIE:
                defined[current] = "true" if TIE[self.netlist.cells[driver[0]]] == "1" else "false"
                stack.pop()
                continue
            name = self.leaf_name(current)
            if name is not None and name in self.forced:
                defined[current] = "true" if self.forced[name] else "false"
                stack.pop()
                continue
            if name is not None:
                symbol = leaves.setdefault(name, f"leaf{len(leaves)}")
                defined[current] = symbol
                stack.pop()
                continue
            inst, pin = driver
            inputs = {p: n for p, n in self.netlist.pins[inst].items() if p != pin}
            waiting = [n for n in inputs.values() if n not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.netlist.cells[inst]
            term = smt_expression(self.functions[(cell, pin)][1], lambda p: defined[inputs[p]])
            symbol = f"{tag}{len(defined)}"
            lines.append(f"(define-fun {symbol} () Bool {term})")
            defined[current] = symbol
            stack.pop()
        return defined[net]

    def leaf(self, net):
        if net is None:
            return self.zeros
        if net.startswith("CONST"):
            return self.ones if net[-1] == "1" else self.zeros
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.random("undriven " + net)
        inst, pin = driver
        if inst == "PORT":
            return self.random("port " + pin)
        cell = self.netlist.cells[inst]
        if cell in TIE:
            return self.ones if TIE[cell] == "1" else self.zeros
        if SEQUENTIAL.match(cell) or (cell, pin) not in self.functions:
            return self.random(f"pin {inst}/{pin}")
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.value[current] = leaf
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            inputs = {p: n for p, n in self.netlist.pins[inst].items() if p != pin}
            waiting = [n for n in inputs.values() if n not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.netlist.cells[inst]
            values = {p: self.value[n] for p, n in inputs.items()}
            code = self.functions[(cell, pin)][0]
            self.value[current] = numpy.asarray(eval(code, {}, values), dtype=numpy.uint64)
            stack.pop()
        return self.value[net]

    def build(self):
        for net in list(self.netlist.driver):
            self.of(net)
        return self

    def ones_count(self, net):
        return int(numpy.unpackbits(self.of(net).view(numpy.uint8)).sum())

    def distinct(self, net):
        count = self.ones_count(net)
        return MIN_ONES <= count <= self.words * 64 - MIN_ONES


MIN_ONES = 64


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and the output ports."""
    points = {}
    for inst, pins in netlist.pins.items():
        cell = netlist.cells[inst]
        if not SEQUENTIAL.match(cell):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net, (None, None)) == (inst, pin):
                continue
            points[(inst, pin)] = net
    for port in netlist.outputs:
        points[("PORT", port)] = port
    return points


CLOCK_PINS = ("CLK", "A_CLK")
DATA_PINS = ("D", "GATE")


def find_witnesses(patched, layout, functions, named, patched_points, solver, words):
    """Input patterns at which the old and the new logic of each named endpoint differ.

    Random patterns show most changed endpoints. For each one that they do not,
    the SMT solver gives one assignment of its cone's leaves, which becomes a
    word of patterns that all carry it, and the endpoints are tried again.
    """
    witnesses = []
    unchanged = []
    remaining = list(named)
    while remaining:
        patched_values = Signatures(patched, functions, words, witnesses)
        layout_values = Signatures(layout, functions, words, witnesses)
        remaining = [(inst, pin) for inst, pin in remaining
                     if numpy.array_equal(patched_values.of(patched_points[(inst, pin)]),
                                          layout_values.of(layout.pins[inst][pin]))]
        if not remaining:
            break
        inst, pin = remaining.pop(0)
        lines = ["(set-option :produce-models true)"]
        leaves = {}
        new = Signatures(patched, functions, 1).smt(patched_points[(inst, pin)], "p", lines, {}, leaves)
        old = Signatures(layout, functions, 1).smt(layout.pins[inst][pin], "l", lines, {}, leaves)
        declarations = [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
        script = "\n".join(lines[:1] + declarations + lines[1:]
                           + [f"(assert (xor {new} {old}))", "(check-sat)", "(get-model)"]) + "\n"
        result = subprocess.run([solver, "-in", "-T:300"], input=script, capture_output=True, text=True)
        verdict = result.stdout.split("\n", 1)[0].strip()
        if verdict == "unsat":
            unchanged.append((inst, pin))
            continue
        if verdict != "sat":
            sys.exit(f"the solver gives '{verdict}' for {inst}/{pin}: {result.stderr[-300:]}")
        symbols = {symbol: name for name, symbol in leaves.items()}
        witness = {}
        for symbol, value in re.findall(r"define-fun (leaf\d+) \(\) Bool\s+(true|false)", result.stdout):
            witness[symbols[symbol]] = value == "true"
        witnesses.append(witness)
    return witnesses, unchanged


def solve(solver, lines, leaves, claim):
    """True when the claim over the defined terms can hold, from the SMT solver."""
    declarations = [f"(declare-const {symbol} Bool)" for symbol in leaves.values()]
    script = "\n".join(declarations + lines + [f"(assert {claim})", "(check-sat)"]) + "\n"
    result = subprocess.run([solver, "-in", "-T:300"], input=script, capture_output=True, text=True)
    verdict = result.stdout.strip().split("\n")[0] if result.stdout.strip() else ""
    if verdict not in ("sat", "unsat"):
        sys.exit(f"the solver gives '{verdict}': {result.stderr[-300:]}")
    return verdict == "sat"


def logic_loads(netlist, net):
    """Loads of a net that are logic, looking through buffers; register pins keep the net."""
    moved = []
    for inst, pin in netlist.loads.get(net, []):
        cell = netlist.cells[inst]
        if SEQUENTIAL.match(cell) or SKIPPED.match(cell):
            continue
        if BUFFER.match(cell):
            output = next(n for p, n in netlist.pins[inst].items() if (inst, p) == netlist.driver.get(n))
            below = logic_loads(netlist, output)
            if below:
                moved += below
            continue
        moved.append((inst, pin))
    return moved


def rewired(netlist, moves):
    """A copy of the netlist whose moved pins read a new net of their own."""
    import copy
    copied = copy.copy(netlist)
    copied.pins = dict(netlist.pins)
    copied.driver = dict(netlist.driver)
    copied.loads = defaultdict(list, {net: list(loads) for net, loads in netlist.loads.items()})
    for inst, pin, net, source in moves:
        copied.pins[inst] = dict(copied.pins[inst])
        copied.pins[inst][pin] = net
        copied.loads[source].remove((inst, pin))
        copied.loads[net].append((inst, pin))
        copied.driver[net] = ("PORT", net)
    return copied


def existing_condition(args, layout, functions, literals, lines, leaves, cones, defined):
    """The largest set of the condition's registers, by register name, that one net already decodes."""
    families = defaultdict(list)
    for inst in literals:
        families[re.sub(r"\[\d+\]$", "", inst.split("$")[0])].append(inst)
    held = {}
    for inst, value in literals.items():
        name = f"pin {inst}/Q"
        seed = int.from_bytes(hashlib.sha256(("held " + name).encode()).digest()[:8], "little")
        draws = numpy.random.default_rng(seed).integers(0, 2**64, size=(4, args.words), dtype=numpy.uint64)
        miss = draws[0] & draws[1] & draws[2] & draws[3]
        held[name] = (~miss if value else miss)

    class Held(Signatures):
        def random(self, name):
            return held[name].copy() if name in held else super().random(name)

    values = Held(layout, functions, args.words).build()
    by_value = {}
    for net in layout.driver:
        if values.distinct(net):
            by_value.setdefault(values.of(net).tobytes(), net)
    names = sorted(families)
    best = (set(), None)
    for size in range(len(names), 0, -1):
        for chosen in itertools.combinations(names, size):
            insts = [inst for family in chosen for inst in families[family]]
            if len(insts) <= len(best[0]):
                continue
            value = numpy.full(args.words, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
            for inst in insts:
                value &= held[f"pin {inst}/Q"] if literals[inst] else ~held[f"pin {inst}/Q"]
            net = by_value.get(value.tobytes())
            if net is None:
                continue
            term = cones.smt(net, "l", lines, defined, leaves)
            bits = [cones.smt(layout.pins[inst]["Q"], "l", lines, defined, leaves) for inst in insts]
            conjunction = f"(and {' '.join(b if literals[i] else f'(not {b})' for i, b in zip(insts, bits))})"
            if not solve(args.solver, lines, leaves, f"(xor {term} {conjunction})"):
                best = (set(insts), net)
    return best


def conditional_patch(args, patched, layout, functions, named, patched_points, condition, rewrites):
    """A patch that keeps the old logic and changes it only where the condition holds.

    The condition is a set of register bits at fixed values, outside of which
    the patched RTL behaves as the frozen one. Under it, the new logic of most
    changed registers is the old logic of another access, given by rewriting
    a few register bits (the "rewrite" lines): a gate after each of those
    registers gives its loads the rewritten value under the condition and the
    true one elsewhere. Each changed register that this does not serve gets
    new D = condition ? value : old D, where the value under the condition is
    a constant or a register that the rewrite does not reach. The solver
    proves every changed register against the new logic, and every other
    register that the rewritten bits reach against the old logic.
    """
    def register_bits(settings):
        bits = {}
        for name, value in settings.items():
            found = [inst for inst in layout.pins if inst.split("$")[0] == name
                     and SEQUENTIAL.match(layout.cells[inst])]
            if len(found) != 1 or found[0] not in patched.pins:
                sys.exit(f"register {name} is not one register of both netlists")
            bits[found[0]] = value
        return bits

    literals = register_bits(condition)
    rewritten = register_bits(rewrites)
    forced = {f"pin {inst}/Q": value for inst, value in literals.items()}

    # The logic loads of each rewritten register read its rewritten value,
    # while register pins (its data and scan paths) keep the true one.
    moves = []
    for inst in rewritten:
        source = layout.pins[inst]["Q"]
        for load, pin in logic_loads(layout, source):
            moves.append((load, pin, f"rewritten {inst}", layout.pins[load][pin]))
    rewired_layout = rewired(layout, moves)
    substitution = {**forced, **{f"port rewritten {inst}": value for inst, value in rewritten.items()}}

    new_values = Signatures(patched, functions, args.words, forced=forced)
    old_values = Signatures(layout, functions, args.words, forced=forced)
    rewritten_values = Signatures(rewired_layout, functions, args.words, forced=substitution)

    lines = []
    leaves = {}
    new_cones = Signatures(patched, functions, 1)
    old_cones = Signatures(layout, functions, 1)
    rewritten_cones = Signatures(rewired_layout, functions, 1,
                                 forced={f"port rewritten {inst}": value for inst, value in rewritten.items()})
    new_defined, old_defined, rewritten_defined = {}, {}, {}
    condition_terms = []
    for inst, value in literals.items():
        term = old_cones.smt(layout.pins[inst]["Q"], "l", lines, old_defined, leaves)
        condition_terms.append(term if value else f"(not {term})")
    condition_term = f"(and {' '.join(condition_terms)})"

    def prove_absent(claim, message):
        if solve(args.solver, lines, leaves, claim):
            sys.exit(message)

    # changed registers: served by the rewrite, or given a value under the condition
    choices = []
    for inst, pin in named:
        new_net = patched_points[(inst, pin)]
        old_net = layout.pins[inst][pin]
        new = new_cones.smt(new_net, "p", lines, new_defined, leaves)
        old = old_cones.smt(old_net, "l", lines, old_defined, leaves)
        prove_absent(f"(and (not {condition_term}) (xor {new} {old}))", f"{inst}/{pin} changes outside the condition")
        value = new_values.of(new_net)
        if numpy.array_equal(value, rewritten_values.of(old_net)):
            rewritten_old = rewritten_cones.smt(old_net, "r", lines, rewritten_defined, leaves)
            prove_absent(f"(and {condition_term} (xor {new} {rewritten_old}))",
                         f"{inst}/{pin} does not follow the rewrite under the condition")
            choices.append((inst, pin, old_net, ("rewrite", None)))
            continue
        if not value.any() or not (~value).any():
            choice = ("1", None) if value.any() else ("0", None)
            taken = "true" if value.any() else "false"
        else:
            found = [other for other in layout.pins if SEQUENTIAL.match(layout.cells[other])
                     and "Q" in layout.pins[other] and other not in rewritten
                     and numpy.array_equal(old_values.of(layout.pins[other]["Q"]), value)]
            for other in rewritten:
                if numpy.array_equal(old_values.of(layout.pins[other]["Q"]), value):
                    found.insert(0, other)
            if not found:
                sys.exit(f"no register gives {inst}/{pin} under the condition")
            choice = ("net", layout.pins[found[0]]["Q"])
            taken = old_cones.smt(choice[1], "l", lines, old_defined, leaves)
        prove_absent(f"(and {condition_term} (xor {new} {taken}))",
                     f"{inst}/{pin} does not take the chosen value under the condition")
        choices.append((inst, pin, old_net, choice))

    # every other endpoint that the rewritten bits reach keeps its old logic
    kept = 0
    changed_points = {(inst, pin) for inst, pin in named}
    for (inst, pin), net in sorted(endpoints(layout).items()):
        if (inst, pin) in changed_points or (inst != "PORT" and pin not in DATA_PINS + ("A_ADDR", "A_DIN")
                                             and not pin.startswith(("A_", "cfg_", "corr_", "cmd_", "obs_", "prof_"))):
            continue
        if numpy.array_equal(old_values.of(net), rewritten_values.of(net)):
            continue
        old = old_cones.smt(net, "l", lines, old_defined, leaves)
        rewritten_old = rewritten_cones.smt(net, "r", lines, rewritten_defined, leaves)
        prove_absent(f"(and {condition_term} (xor {old} {rewritten_old}))",
                     f"the rewrite changes {inst}/{pin}, which the RTL patch leaves")
        kept += 1

    # the condition as a tree of gates: register bits at 1 through AND
    # gates, bits at 0 through NOR gates, then AND gates over the groups
    cells = []
    prefix = args.prefix + "condition"

    made = {}

    def gate(cell, pins):
        # one gate serves every use of the same function of the same nets
        key = (cell, tuple(sorted(pins)))
        if key in made:
            return made[key]
        name = f"{prefix}_{len(cells)}"
        output = f"{name}_y"
        output_pin = "X" if re.match(r"sg13g2_(and|or|mux)", cell) else "Y"
        cells.append((name, cell, pins + [(output_pin, output)]))
        made[key] = output
        return output

    # The old logic often decodes part of the condition already (an address
    # with its write strobe, say). Such a net, found by simulation with the
    # condition's bits held most of the time and proved by the solver, takes
    # the place of those bits and keeps the new gates few and fast.
    covered, existing = existing_condition(args, layout, functions, literals, lines, leaves, old_cones, old_defined)

    # The register bits settle early in the cycle and the reused decode late,
    # so the bits are ANDed apart and the decode joins only the last gate.
    def register_term(excluded):
        ones = [layout.pins[inst]["Q"] for inst, value in literals.items()
                if value and inst not in covered and inst not in excluded]
        zeros = [layout.pins[inst]["Q"] for inst, value in literals.items()
                 if not value and inst not in covered and inst not in excluded]
        terms = list(ones)
        for index in range(0, len(zeros), 4):
            chunk = zeros[index:index + 4]
            cell = {1: "sg13g2_inv_1", 2: "sg13g2_nor2_1", 3: "sg13g2_nor3_1", 4: "sg13g2_nor4_1"}[len(chunk)]
            terms.append(gate(cell, list(zip(["A", "B", "C", "D"], chunk))))
        while len(terms) > 1:
            chunk, terms = terms[:4], terms[4:]
            if len(chunk) == 1:
                terms.append(chunk[0])
                continue
            cell = {2: "sg13g2_and2_1", 3: "sg13g2_and3_1", 4: "sg13g2_and4_1"}[len(chunk)]
            terms.append(gate(cell, list(zip(["A", "B", "C", "D"], chunk))))
        return terms[0] if terms else None

    def with_decode(term):
        if existing is None:
            return term
        if term is None:
            return existing
        return gate("sg13g2_and2_1", [("A", existing), ("B", term)])

    enable = with_decode(register_term(()))

    # the rewritten bits
    # A bit that the condition holds at 1 and the rewrite sets to 0 reads
    # bit & !(condition without that bit), one AOI gate behind the decode.
    rewritten_nets = {}
    for inst, value in rewritten.items():
        source = layout.pins[inst]["Q"]
        if not value and literals.get(inst) == 1 and existing is not None:
            rest = register_term((inst,))
            inverted = gate("sg13g2_inv_1", [("A", source)])
            if rest is None:
                rewritten_nets[inst] = gate("sg13g2_nor2_1", [("A", existing), ("B", inverted)])
            else:
                rewritten_nets[inst] = gate("sg13g2_a21oi_1", [("A1", existing), ("A2", rest), ("B1", inverted)])
        elif value:
            rewritten_nets[inst] = gate("sg13g2_or2_1", [("A", enable), ("B", source)])
        else:
            rewritten_nets[inst] = gate("sg13g2_nor2b_1", [("A", enable), ("B_N", source)])

    rewires = []
    for inst, pin, old_net, (kind, net) in choices:
        if kind == "rewrite":
            continue
        if kind == "0":
            output = gate("sg13g2_nor2b_1", [("A", enable), ("B_N", old_net)])
        elif kind == "1":
            output = gate("sg13g2_or2_1", [("A", enable), ("B", old_net)])
        else:
            output = gate("sg13g2_mux2_1", [("A0", old_net), ("A1", net), ("S", enable)])
        rewires.append((inst, pin, output))

    def brace(name):
        return "{" + name + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/eco/patch.py from the patched synthesis and the layout's netlist\n")
        tcl.write(f"set eco_changed_pins {{{' '.join(brace(i + '/' + p) for i, p, _, _ in choices)}}}\n")
        for name, cell, pins in cells:
            tcl.write(f"eco_net {brace(pins[-1][1])}\n")
        for name, cell, pins in cells:
            tcl.write(f"eco_cell {brace(name)} {cell} {{{' '.join(f'{p} {brace(n)}' for p, n in pins)}}}\n")
        for load, pin, net, source in moves:
            tcl.write(f"eco_rewire {brace(load)} {pin} {brace(rewritten_nets[net.split(' ', 1)[1]])}\n")
        for inst, pin, output in rewires:
            tcl.write(f"eco_rewire {brace(inst)} {pin} {brace(output)}\n")

    with open(args.report, "w") as report:
        report.write(f"patched netlist   {args.patched}\n")
        report.write(f"layout netlist    {args.layout}\n")
        report.write("condition         " + " ".join(f"{i.split('$')[0]}={v}" for i, v in literals.items()) + "\n")
        report.write(f"condition net     {existing or 'none'} decodes {len(covered)} of its bits\n")
        report.write("rewritten         " + " ".join(f"{i.split('$')[0]}={v}" for i, v in rewritten.items())
                     + f", at {len(moves)} logic loads\n")
        report.write(f"changed endpoints {len(choices)}\n")
        for inst, pin, old_net, (kind, net) in choices:
            report.write(f"  {inst}/{pin} {'follows the rewrite' if kind == 'rewrite' else 'takes ' + (net or kind)}\n")
        report.write(f"other endpoints that the rewrite reaches, proved unchanged: {kept}\n")
        report.write(f"new cells         {len(cells)}\n")
        usage = defaultdict(int)
        for _, cell, _ in cells:
            usage[cell] += 1
        for cell, count in sorted(usage.items()):
            report.write(f"  {count:4d} {cell}\n")
        report.write("proofs            every changed register equals the new logic inside and outside the condition\n")
    print(open(args.report).read(), end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--words", type=int, default=1024, help="random patterns, in 64-bit words")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that layout alone drives, as patterns")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers whose logic the RTL patch changes, as regular expressions")
    parser.add_argument("--changed-file", help="a file of --changed expressions, one a line")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    condition = {}
    rewrites = {}
    if args.changed_file:
        for line in open(args.changed_file):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "when":
                condition[words[1]] = int(words[2])
            elif words[0] == "rewrite":
                rewrites[words[1]] = int(words[2])
            else:
                args.changed.append(words[0])

    directions = read_directions(args.liberty)
    functions = read_functions(args.liberty)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    # changed registers, and one input pattern for each that tells the new
    # logic from the old, found by the SMT solver
    patched_points = endpoints(patched)
    named = [(inst, pin) for inst, pin in sorted(patched_points)
             if inst != "PORT" and pin in DATA_PINS
             and any(re.fullmatch(pattern, inst.split("$")[0]) for pattern in args.changed)]
    for pattern in args.changed:
        if not any(re.fullmatch(pattern, inst.split("$")[0]) for inst, _ in named):
            sys.exit(f"--changed {pattern} names no register")
    if condition:
        conditional_patch(args, patched, layout, functions, named, patched_points, condition, rewrites)
        return
    witnesses, unchanged = find_witnesses(patched, layout, functions, named, patched_points, args.solver, 16)
    if unchanged:
        sys.exit("the solver finds no difference at " + ", ".join(f"{i}/{p}" for i, p in unchanged[:10]))

    patched_values = Signatures(patched, functions, args.words, witnesses).build()
    layout_values = Signatures(layout, functions, args.words, witnesses).build()

    # Every other endpoint must read the same values in both netlists.
    changed = list(named)
    unnamed = []
    for (inst, pin), net in sorted(patched_points.items()):
        if (inst, pin) in named or pin in CLOCK_PINS:
            continue
        if inst == "PORT":
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.ignore_port):
                continue
            layout_point = pin
        else:
            if inst not in layout.pins or pin not in layout.pins[inst]:
                sys.exit(f"{inst}/{pin} of the patched netlist is not in the layout")
            layout_point = layout.pins[inst][pin]
        if not numpy.array_equal(patched_values.of(net), layout_values.of(layout_point)):
            unnamed.append((inst, pin))
    if unnamed:
        sys.exit("endpoints differ that no --changed pattern names: "
                 + ", ".join(f"{inst}/{pin}" for inst, pin in unnamed[:10]))

    # the layout's nets by value
    by_value = {}
    for net in layout.driver:
        if layout_values.distinct(net):
            by_value.setdefault(layout_values.of(net).tobytes(), net)

    def constant(net):
        if net.startswith("CONST"):
            return net[-1]
        driver = patched.driver.get(net)
        if driver and driver[0] != "PORT" and patched.cells[driver[0]] in TIE:
            return TIE[patched.cells[driver[0]]]
        return None

    # the patch: cells of the patched netlist behind the changed endpoints
    new_cells = []
    new_nets = set()
    reused = {}
    constants = set()
    visited = set()
    work = [patched_points[point] for point in changed]
    while work:
        net = work.pop()
        if net in visited:
            continue
        visited.add(net)
        if constant(net) is not None:
            constants.add(constant(net))
            continue
        inst, pin = patched.driver[net]
        if inst == "PORT":
            reused[net] = net
            continue
        cell = patched.cells[inst]
        if SEQUENTIAL.match(cell):
            if inst not in layout.pins:
                sys.exit(f"register {inst} is not in the layout")
            reused[net] = layout.pins[inst][pin]
            continue
        if patched_values.distinct(net):
            found = by_value.get(patched_values.of(net).tobytes())
            if found is not None:
                reused[net] = found
                continue
        new_cells.append(inst)
        new_nets.add(net)
        for input_pin, input_net in patched.pins[inst].items():
            if input_pin != pin:
                work.append(input_net)

    def net_ref(net):
        if net in new_nets:
            return args.prefix + "net_" + re.sub(r"[^\w]", "_", net)
        if net in reused:
            return reused[net]
        if constant(net) is not None:
            return args.prefix + "tie" + constant(net)
        sys.exit(f"net {net} has no place in the patch")

    def brace(name):
        return "{" + name + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/eco/patch.py from the patched synthesis and the layout's netlist\n")
        tcl.write(f"set eco_changed_pins {{{' '.join(brace(i + '/' + p) for i, p in changed if i != 'PORT')}}}\n")
        tcl.write(f"set eco_changed_ports {{{' '.join(brace(p) for i, p in changed if i == 'PORT')}}}\n")
        for value in sorted(constants):
            tcl.write(f"eco_tie {value} {brace(args.prefix + 'tie' + value)}\n")
        for net in sorted(new_nets):
            tcl.write(f"eco_net {brace(net_ref(net))}\n")
        for inst in sorted(new_cells):
            pins = " ".join(f"{pin} {brace(net_ref(net))}" for pin, net in sorted(patched.pins[inst].items()) if net)
            name = args.prefix + re.sub(r"[^\w]", "_", inst)
            tcl.write(f"eco_cell {brace(name)} {patched.cells[inst]} {{{pins}}}\n")
        for inst, pin in changed:
            if inst == "PORT":
                sys.exit(f"output port {pin} changed: the patch does not rewire ports")
            tcl.write(f"eco_rewire {brace(inst)} {pin} {brace(net_ref(patched_points[(inst, pin)]))}\n")

    with open(args.report, "w") as report:
        report.write(f"patched netlist   {args.patched}\n")
        report.write(f"layout netlist    {args.layout}\n")
        report.write(f"changed endpoints {len(changed)}\n")
        for inst, pin in changed:
            report.write(f"  {inst}/{pin}\n")
        report.write(f"new cells         {len(new_cells)}\n")
        usage = defaultdict(int)
        for inst in new_cells:
            usage[patched.cells[inst]] += 1
        for cell, count in sorted(usage.items()):
            report.write(f"  {count:4d} {cell}\n")
        report.write(f"new nets          {len(new_nets)}\n")
        report.write(f"reused nets       {len(reused)}\n")
        report.write(f"constants         {len(constants)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
