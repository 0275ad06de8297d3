#!/usr/bin/env python3
# ===================================================================
# eco_patch.py
# Functional patch of a routed database from two netlists
# ===================================================================

"""Finds the registers, SRAM pins and clock-gate pins whose next-state
function differs between the base netlist and the patched netlist, and
writes the cells that must be added to the routed database as a Tcl
script for flow/eco.tcl.

Each net of both netlists gets a signature: the value of its cone under
1,024 random assignments of the cone's start points (ports, register
outputs, SRAM outputs, clock-gate outputs), drawn from the start point's
name, so that a start point has the same value in both netlists. A net of
the patched netlist whose signature equals that of a net of the routed
database is a candidate for reuse, and a net whose signature is constant
a candidate for a tie. Signatures only propose: each reuse, complement or
tie is proven with z3 over the shared start points before it is taken,
and one that is not proven is refused and its cell copied.

Reuses and the present net of a changed input are taken from, and
proven against, the netlist of the routed database itself (fill and tap
cells, which have no pins, left out), not the synthesized base: the
layout's repair and resizing may keep a net's name on another function
(an and2 remapped to a nand2 and an inverter keeps its name on the
nand2's output). The synthesized base only tells which inputs change. The equivalence check of the
patched layout against the patched RTL remains the proof of the whole
revision."""

import argparse
import ast
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

BLOCK = 256
WIDTH = 4 * BLOCK
MASK = (1 << WIDTH) - 1

# Patterns added from the counterexamples of refused proofs: each a dict
# of start point name to value, one bit each above the random ones
EXTRA_PATTERNS = []
DEBUG = bool(os.environ.get("ECO_PATCH_DEBUG"))


def set_patterns(extra):
    """Adds patterns; every signature must then be computed again."""
    global MASK
    EXTRA_PATTERNS.extend(extra)
    MASK = (1 << (WIDTH + len(EXTRA_PATTERNS))) - 1
PREFIX = "sky130_fd_sc_hd__"

# -------------------------------------------------------------------
# Liberty functions
# -------------------------------------------------------------------


def read_liberty(path):
    """Cell name: {"inputs": [...], "outputs": {pin: function}, "kind": ...}"""
    cells = {}
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match:
                cell = {"inputs": [], "outputs": {}, "kind": "logic"}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match and pin_depth is None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                elif re.match(r"(ff|latch|statetable)\s*\(", text):
                    if cell["kind"] != "clock_gate":
                        cell["kind"] = "sequential"
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
                    if match:
                        direction = match.group(1)
                        if direction == "input":
                            cell["inputs"].append(pin)
                        elif direction == "output":
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                    if re.match(r"clock_gate_out_pin\s*:\s*true", text):
                        cell["kind"] = "clock_gate"
            if cell is not None and re.match(r"clock_gating_integrated_cell\s*:", text):
                cell["kind"] = "clock_gate"
            depth += text.count("{") - text.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the pin names."""
    return compile(function_expression(text), text, "eval")


def function_expression(text):
    """A Liberty function as the text of a Python expression over v['PIN']."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^+*()']", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous)):
            out.append("&")
        if token == "'":
            # postfix complement of the last operand
            if out and out[-1] == ")":
                depth = 0
                for index in range(len(out) - 1, -1, -1):
                    depth += out[index] == ")"
                    depth -= out[index] == "("
                    if depth == 0:
                        out.insert(index, "~")
                        break
            else:
                out.insert(len(out) - 1, "~")
        elif token == "!":
            out.append("~")
        elif token in "&*":
            out.append("&")
        elif token in "|+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append(f"v['{token}']")
        previous = token
    return " ".join(out) or "0"


# -------------------------------------------------------------------
# Netlists
# -------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def register_key(name):
    """Register names without the synthesis suffix ($_DFFE_PP0P_ and so on)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # name: direction
        self.cells = {}          # instance: (master, {pin: net})
        self.assigns = {}        # net: source net or constant
        self.buses = {}          # bus name: (high, low)
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                if kind == "wire" and match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for name in match.group(5).split(","):
                        self.buses[clean(name)] = (high, low)
                if kind in ("input", "output", "inout"):
                    for name in match.group(5).split(","):
                        name = clean(name)
                        if match.group(2):
                            high, low = int(match.group(3)), int(match.group(4))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                            self.buses[name] = (high, low)
                        else:
                            self.ports[name] = kind
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                self.assigns[self.net_name(match.group(1))] = self.net_name(match.group(2))
                continue
            match = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", connections):
                net = net.strip()
                if not net:
                    continue
                bits = self.bits(net)
                if len(bits) == 1 and not net.startswith("{") and not re.search(r"\[\s*\d+\s*:", net) \
                        and self.net_name(net) not in self.buses:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[instance] = (master, pins)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                statement.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                statement.append(char)
                continue
            if char == ";":
                yield "".join(statement)
                statement = []
            else:
                statement.append(char)

    def bits(self, text):
        """Bit nets of a connection, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise ValueError(f"unparsed concatenation: {text[:80]}")
            items = [item for item in re.split(r",(?![^\[]*\])", text[1:-1]) if item.strip()]
            return [bit for item in items for bit in self.bits(item)]
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
            return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
        if match:
            name, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = self.net_name(text)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def net_name(text):
        text = text.strip()
        if re.fullmatch(r"1'b0|1'h0|0", text):
            return "1'b0"
        if re.fullmatch(r"1'b1|1'h1|1", text):
            return "1'b1"
        if text.startswith("{"):
            raise ValueError(f"concatenation not supported: {text[:80]}")
        if text.startswith("\\"):
            return text[1:].strip()
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?", text)
        if not match:
            raise ValueError(f"unparsed net: {text[:80]}")
        return match.group(1) + (match.group(2).replace(" ", "") if match.group(2) else "")


# -------------------------------------------------------------------
# Signatures
# -------------------------------------------------------------------


def random_block(name, index):
    digest = hashlib.sha256(f"{name}/{index}/0".encode()).digest() + \
        hashlib.sha256(f"{name}/{index}/1".encode()).digest()
    return int.from_bytes(digest[:BLOCK // 8], "little")


def random_word(name):
    """Four blocks of patterns: two with ones at one half, one at one
    eighth and one at seven eighths, so that wide AND and OR conditions
    (compares, state decodes) are also exercised."""
    block = [random_block(name, index) for index in range(8)]
    sparse = block[2] & block[3] & block[4]
    dense = block[5] | block[6] | block[7]
    return block[0] | block[1] << BLOCK | sparse << 2 * BLOCK | dense << 3 * BLOCK


def start_word(name):
    """The random word of a start point, with its bit of each added pattern
    (drawn from its name where the pattern does not give it)."""
    word = random_word(name)
    for index, pattern in enumerate(EXTRA_PATTERNS):
        if name in pattern:
            bit = pattern[name]
        else:
            bit = hashlib.sha256(f"{name}/extra/{index}".encode()).digest()[0] & 1
        if bit:
            word |= 1 << (WIDTH + index)
    return word


class Model:
    """Drivers, start points and signatures of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}         # net: (instance, pin)
        self.start = {}          # net: start point name
        self.registers = {}      # register key: instance
        self.gates = {}          # clock gate instance: output net
        self.signature = {}
        self.fresh = {}          # net: its cone reads a register that the base lacks
        self.new_names = set()
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f"{netlist.path}: {master} is not in the library")
            for pin, net in pins.items():
                if base_pin(pin) in cell["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"{netlist.path}: {net} has two drivers")
                    self.driver[net] = (instance, pin)
            if cell["kind"] == "sequential":
                self.registers[register_key(instance)] = instance
                for pin in cell["outputs"]:
                    if pin in pins:
                        polarity = "N" if pin.endswith("_N") else "P"
                        self.start[pins[pin]] = (f"reg:{register_key(instance)}", polarity)
            elif cell["kind"] == "clock_gate":
                for pin in cell["outputs"]:
                    if pin in pins:
                        self.gates[instance] = pins[pin]
                        self.start[pins[pin]] = (f"gate:{instance}", "P")
            elif cell["kind"] == "macro":
                for pin, net in pins.items():
                    if base_pin(pin) in cell["outputs"]:
                        self.start[net] = (f"macro:{instance}/{pin}", "P")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.start[port] = (f"port:{port}", "P")

    def value(self, net):
        """Signature of a net, by walking its cone."""
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current == "1'b0":
                self.signature[current] = 0
                self.fresh[current] = False
            elif current == "1'b1":
                self.signature[current] = MASK
                self.fresh[current] = False
            elif current in self.start:
                name, polarity = self.start[current]
                word = start_word(name)
                self.signature[current] = word if polarity == "P" else word ^ MASK
                self.fresh[current] = name in self.new_names
            elif current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source not in self.signature:
                    stack.append(source)
                    continue
                self.signature[current] = self.signature[source]
                self.fresh[current] = self.fresh[source]
            elif current in self.driver:
                instance, pin = self.driver[current]
                master, pins = self.netlist.cells[instance]
                cell = self.library[master]
                missing = [pins[name] for name in cell["inputs"] if name in pins and pins[name] not in self.signature]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: self.signature[pins[name]] if name in pins else 0 for name in cell["inputs"]}
                function = cell["compiled"].get(pin)
                if function is None:
                    raise ValueError(f"{self.netlist.path}: {master}/{pin} has no function")
                self.signature[current] = eval(function, {"MASK": MASK}, {"v": values}) & MASK
                self.fresh[current] = any(self.fresh[pins[name]] for name in cell["inputs"] if name in pins)
            else:
                # an undriven net reads 0
                self.signature[current] = 0
                self.fresh[current] = False
            stack.pop()
        return self.signature[net]


# -------------------------------------------------------------------
# Proof of each reuse
# -------------------------------------------------------------------


def smt_term(node, inputs):
    """SMT-LIB text of a parsed function expression; inputs maps pin to term."""
    if isinstance(node, ast.Expression):
        return smt_term(node.body, inputs)
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(node.op))
        if operator is None:
            raise ValueError(f"operator {ast.dump(node.op)} in a cell function")
        return f"({operator} {smt_term(node.left, inputs)} {smt_term(node.right, inputs)})"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_term(node.operand, inputs)})"
    if isinstance(node, ast.Subscript):
        return inputs[node.slice.value]
    if isinstance(node, ast.Name) and node.id == "MASK":
        return "true"
    if isinstance(node, ast.Constant) and node.value == 0:
        return "false"
    raise ValueError(f"unexpected term {ast.dump(node)} in a cell function")


class Prover:
    """Proves with z3 that a net of the patched netlist equals a net of the
    base (or its complement, or a constant) as functions of the start
    points, which both netlists share by name. Random signatures only
    propose a reuse; a reuse that is not proven (different, or no answer
    within the time limit) is refused and the cone is copied instead."""

    def __init__(self, base, patched, timeout_ms):
        self.models = {"b": base, "p": patched}
        self.timeout_ms = timeout_ms
        self.ids = {}            # (tag, net) or start name: symbol
        self.parsed = {}         # master/pin: parsed expression
        self.proven = 0
        self.refused = 0
        self.undecided = 0
        self.log = []
        self.counterexamples = []
        self.starts = {}         # symbol: start point name

    def symbol(self, key):
        if key not in self.ids:
            self.ids[key] = f"n{len(self.ids)}"
        return self.ids[key]

    def term(self, tag, net, lines, defined):
        """Term of a net; its cone's definitions are appended to lines."""
        model = self.models[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in defined:
                stack.pop()
                continue
            if current == "1'b0":
                defined[key] = "false"
            elif current == "1'b1":
                defined[key] = "true"
            elif current in model.start:
                name, polarity = model.start[current]
                variable = self.symbol(("start", name))
                self.starts[variable] = name
                if variable not in defined.setdefault("#declared", set()):
                    lines.append(f"(declare-const {variable} Bool)")
                    defined["#declared"].add(variable)
                defined[key] = variable if polarity == "P" else f"(not {variable})"
            elif current in model.netlist.assigns:
                source = model.netlist.assigns[current]
                if (tag, source) not in defined:
                    stack.append(source)
                    continue
                defined[key] = defined[(tag, source)]
            elif current in model.driver:
                instance, pin = model.driver[current]
                master, pins = model.netlist.cells[instance]
                cell = model.library[master]
                missing = [pins[name] for name in cell["inputs"] if name in pins and (tag, pins[name]) not in defined]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {name: defined[(tag, pins[name])] if name in pins else "false" for name in cell["inputs"]}
                parsed = self.parsed.get((master, pin))
                if parsed is None:
                    parsed = ast.parse(function_expression(cell["outputs"][pin]), mode="eval")
                    self.parsed[(master, pin)] = parsed
                variable = self.symbol(key)
                lines.append(f"(define-fun {variable} () Bool {smt_term(parsed, inputs)})")
                defined[key] = variable
            else:
                defined[key] = "false"
            stack.pop()
        return defined[(tag, net)]

    def equal(self, patched_net, other, what):
        """True if patched_net equals other: ("net", base net), ("inverted",
        base net) or ("tie", "0"/"1"), proven by z3."""
        lines = [f"(set-option :timeout {self.timeout_ms})"]
        defined = {}
        left = self.term("p", patched_net, lines, defined)
        kind, value = other
        if kind == "tie":
            right = "true" if value == "1" else "false"
        elif kind == "mux":
            base_net, select_net, data_net = value
            right = (f"(ite {self.term('p', select_net, lines, defined)} {self.term('p', data_net, lines, defined)} "
                     f"{self.term('b', base_net, lines, defined)})")
        elif kind in ("a21o", "a21boi"):
            base_net, literal_s, literal_h = value

            def literal_term(literal):
                if literal[0] == "or":
                    return f"(or {literal_term(literal[1])} {literal_term(literal[2])})"
                net, inverted = literal
                text = self.term("p", net, lines, defined)
                return f"(not {text})" if inverted else text

            term_s = literal_term(literal_s)
            term_h = literal_term(literal_h)
            term_f = self.term("b", base_net, lines, defined)
            if kind == "a21o":
                right = f"(or {term_f} (and {term_s} {term_h}))"
            else:
                right = f"(and {term_f} (not (and {term_s} {term_h})))"
        elif kind in ("and", "or"):
            base_net, patched_net_h, inverted = value
            term_h = self.term("p", patched_net_h, lines, defined)
            if inverted:
                term_h = f"(not {term_h})"
            right = f"({kind} {self.term('b', base_net, lines, defined)} {term_h})"
        else:
            right = self.term("b", value, lines, defined)
            if kind == "inverted":
                right = f"(not {right})"
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        variables = sorted(defined.get("#declared", ()))
        if variables:
            lines.append(f"(get-value ({' '.join(variables)}))")
        try:
            result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n", text=True,
                                    capture_output=True, timeout=self.timeout_ms / 1000 + 60)
        except FileNotFoundError:
            sys.exit("eco_patch: z3 is not installed, so no reuse can be proven")
        except subprocess.TimeoutExpired:
            answer = "timeout"
        else:
            output = result.stdout.strip().splitlines()
            answer = output[0].strip() if output else "error: " + result.stderr.strip()[:200]
            if answer == "sat":
                values = re.findall(r"\((n\d+) (true|false)\)", result.stdout)
                if not values and variables:
                    answer = "sat without a model"
                self.counterexamples.append({self.starts[name]: value == "true" for name, value in values})
        if answer == "unsat":
            self.proven += 1
        elif answer == "sat":
            self.refused += 1
        else:
            self.undecided += 1
        self.log.append(f"{'proven' if answer == 'unsat' else 'refused'} {what} {patched_net} = {kind} {value}: z3 {answer}")
        return answer == "unsat"


# -------------------------------------------------------------------
# Comparison
# -------------------------------------------------------------------

REGISTER_INPUTS = ("D", "DE", "RESET_B", "SET_B")
GATE_INPUTS = ("GATE", "SCE")


def clock_source(model, instance):
    master, pins = model.netlist.cells[instance]
    net = pins.get("CLK") or pins.get("CLK_N")
    seen = 0
    while net in model.netlist.assigns and seen < 100:
        net = model.netlist.assigns[net]
        seen += 1
    if net in model.driver:
        driver = model.driver[net][0]
        if driver in model.gates:
            return f"gate:{driver}"
        return f"cell:{driver}"
    return f"port:{net}"


def sinks(model):
    """Every compared input: (kind, key, pin) -> net."""
    found = {}
    library = model.library
    for instance, (master, pins) in model.netlist.cells.items():
        kind = library[master]["kind"]
        if kind == "sequential":
            for pin in REGISTER_INPUTS:
                if pin in pins:
                    found[("reg", register_key(instance), pin)] = pins[pin]
        elif kind == "clock_gate":
            for pin in GATE_INPUTS:
                if pin in pins:
                    found[("gate", instance, pin)] = pins[pin]
        elif kind == "macro":
            for pin, net in pins.items():
                if base_pin(pin) in library[master]["inputs"]:
                    found[("macro", instance, pin)] = net
    for port, direction in model.netlist.ports.items():
        if direction == "output":
            found[("port", port, "")] = port
    return found


# -------------------------------------------------------------------
# Patch
# -------------------------------------------------------------------


class Patch:
    def __init__(self, base, patched, layout, prefix, prover, candidates):
        self.prover = prover
        self.candidates = candidates
        self.base = base         # model of the routed database's netlist
        self.patched = patched
        self.layout = layout     # netlist of the routed database
        self.prefix = prefix
        self.lines = []
        self.resolved = {}
        self.cells = 0
        self.reused = 0
        self.inverted = 0
        self.rectified = 0
        self.layout_nets = self.driven_nets(layout)
        self.by_signature = {}
        for net in list(base.signature):
            word = base.signature[net]
            if word in (0, MASK) or net not in self.layout_nets:
                continue
            self.by_signature.setdefault(word, []).append(net)

    @staticmethod
    def driven_nets(netlist):
        nets = set(netlist.assigns)
        for instance, (master, pins) in netlist.cells.items():
            for net in pins.values():
                nets.add(net)
        nets.update(name for name, direction in netlist.ports.items() if direction == "input")
        return nets

    def emit(self, *words):
        self.lines.append(" ".join(tcl_word(word) for word in words))

    def layout_instance(self, key):
        """Layout instance of a register key, or None."""
        return self.layout_registers.get(key)

    def resolve(self, net):
        """A reference that flow/eco.tcl understands for a net of the patched netlist."""
        if net in self.resolved:
            return self.resolved[net]
        model = self.patched
        if net in ("1'b0", "1'b1"):
            reference = ("tie", net[-1])
        elif net in model.start:
            name, polarity = model.start[net]
            kind, key = name.split(":", 1)
            if kind == "port":
                reference = ("port", key)
            elif kind == "reg":
                instance = model.registers[key]
                pin = "Q_N" if polarity == "N" else "Q"
                if key in self.new_registers:
                    reference = ("new", f"{self.prefix}_{self.new_registers[key]}_{pin}")
                else:
                    reference = ("output", self.layout_registers[key], "Q", polarity)
            elif kind == "macro":
                instance, pin = key.split("/")
                reference = ("output", instance, pin, "P")
            else:
                reference = ("output", key, "GCLK", "P")
        elif net in model.netlist.assigns:
            reference = self.resolve(model.netlist.assigns[net])
        else:
            # A net that reads a new register is never taken from the base.
            word = model.value(net)
            if model.fresh[net]:
                word = None
            reference = None
            if word == 0 and self.prover.equal(net, ("tie", "0"), "constant"):
                reference = ("tie", "0")
            elif word == MASK and self.prover.equal(net, ("tie", "1"), "constant"):
                reference = ("tie", "1")
            elif word is not None:
                for candidate in self.by_signature.get(word, [])[:self.candidates]:
                    if self.prover.equal(net, ("net", candidate), "reuse"):
                        reference = ("net", candidate)
                        self.reused += 1
                        break
                for candidate in self.by_signature.get(word ^ MASK, [])[:self.candidates]:
                    if reference is None and self.prover.equal(net, ("inverted", candidate), "reuse"):
                        reference = ("inverted", candidate)
                        self.inverted += 1
                        break
            if reference is not None:
                pass
            elif net in model.driver:
                instance, pin = model.driver[net]
                master, pins = model.netlist.cells[instance]
                name = f"{self.prefix}_{self.cells}"
                self.cells += 1
                reference = ("new", f"{name}_{pin}")
                self.resolved[net] = reference
                self.emit("eco_cell", name, master)
                for input_pin, input_net in pins.items():
                    if input_pin in self.patched.library[master]["inputs"]:
                        self.emit("eco_connect", name, input_pin, *self.resolve(input_net))
                for output_pin, output_net in pins.items():
                    if output_pin in self.patched.library[master]["outputs"]:
                        self.emit("eco_output", name, output_pin, f"{name}_{output_pin}")
                        self.resolved[output_net] = ("new", f"{name}_{output_pin}")
                return reference
            else:
                reference = ("tie", "0")
        self.resolved[net] = reference
        return reference


# Cells of a rectification: the base's input net F and a term h of the
# patched netlist; (master, pin of F, pin of h, output pin)
RECTIFY_CELLS = {
    ("and", False): (PREFIX + "and2_1", "A", "B", "X"),
    ("and", True): (PREFIX + "and2b_1", "B", "A_N", "X"),
    ("or", False): (PREFIX + "or2_1", "A", "B", "X"),
    ("or", True): (PREFIX + "or2b_1", "A", "B_N", "X"),
}


def cone_nets(model, net, limit):
    """Nets of the cone of a net of a model, start points included, up to
    limit nets."""
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in seen or current in ("1'b0", "1'b1"):
            continue
        seen.add(current)
        if current in model.start:
            continue
        if current in model.netlist.assigns:
            stack.append(model.netlist.assigns[current])
        elif current in model.driver:
            instance, pin = model.driver[current]
            master, pins = model.netlist.cells[instance]
            stack.extend(pins[name] for name in model.library[master]["inputs"] if name in pins)
    return seen


def rectify(patch, point, layout_instance, pin):
    """A changed input whose new function G is the base's function F with
    one more term, G = F & h or G = F | h (h or its complement a net of
    the patched netlist), keeps its base cone: one gate joins the input's
    present net and h. The term with the smallest cone is tried first and
    each is proven with z3. Returns the reference of the gate's output, or
    None."""
    base, patched = patch.base, patch.patched
    g_net = patch.patched_sinks[point]
    f_net = patch.layout_sinks[point]
    g = patched.value(g_net)
    f = base.value(f_net)
    if g in (0, MASK) or f in (0, MASK):
        return None
    # G = F & h needs G within F; G = F | h needs F within G
    forms = []
    if g & ~f & MASK == 0:
        forms.append("and")
    if f & ~g & MASK == 0:
        forms.append("or")
    if not forms:
        return None
    candidates = []
    for net in cone_nets(patched, g_net, patch.rectify_limit):
        h = patched.value(net)
        if h == g or net == g_net:
            continue
        for form in forms:
            for inverted in (False, True):
                word = h ^ MASK if inverted else h
                if (form == "and" and f & word == g) or (form == "or" and (f | word) & MASK == g):
                    size = len(cone_nets(patched, net, patch.rectify_limit))
                    # Where the patterns cannot tell G from F, the term must
                    # read a new register: such terms go first.
                    order = 0 if g != f or patched.fresh.get(net) else 1
                    candidates.append((order, size, net, form, inverted))
    for order, size, net, form, inverted in sorted(candidates)[:2 * patch.candidates]:
        if patch.prover.equal(g_net, (form, (f_net, net, inverted)), f"rectify {point[1]} {point[2]}"):
            master, f_pin, h_pin, out_pin = RECTIFY_CELLS[(form, inverted)]
            name = f"{patch.prefix}_{patch.cells}"
            patch.cells += 1
            patch.rectified += 1
            patch.emit("eco_cell", name, master)
            patch.emit("eco_connect", name, f_pin, "input", layout_instance, pin)
            patch.emit("eco_connect", name, h_pin, *patch.resolve(net))
            patch.emit("eco_output", name, out_pin, f"{name}_{out_pin}")
            return ("new", f"{name}_{out_pin}")
    return None


def invert_reference(reference):
    """The complement of a resolved reference; an inverter is added by
    flow/eco.tcl where the layout has no complement."""
    kind = reference[0]
    if kind == "tie":
        return ("tie", "0" if reference[1] == "1" else "1")
    if kind == "net":
        return ("inverted", reference[1])
    if kind == "inverted":
        return ("net", reference[1])
    if kind == "new":
        return ("inverted", reference[1])
    if kind == "output":
        return ("output", reference[1], reference[2], "N" if reference[3] == "P" else "P")
    if kind == "port":
        return ("inverted", reference[1])
    raise ValueError(f"no complement of {reference}")


# Cells of a two-term rectification: G = F | (s & h) or G = F & !(s & h);
# (master, pin of F, pins of s and h, output pin)
RECTIFY_PAIR_CELLS = {
    "a21o": (PREFIX + "a21o_1", "B1", ("A1", "A2"), "X"),
    "a21boi": (PREFIX + "a21boi_1", "B1_N", ("A1", "A2"), "Y"),
}


def rectify_pair(patch, point, layout_instance, pin):
    """A changed input whose new function G is the base's F with a term of
    two literals added or taken away, G = F | (s & h) or G = F & !(s & h),
    keeps its base cone behind one a21o or a21boi: a register with an
    enable whose new value holds on a new condition (update_due <= hit &&
    !packet_uncertain under the enable), or a read bit that gains a
    field. h may also be the OR of two literals, h = a | b, through one
    or2 (a read bit whose new field is multiplexed in two halves). The
    base's F, usually the latest signal, passes one gate. Literals are
    nets of the patched netlist or their complements; those that the
    layout already has or that are register outputs go first, then the
    smallest cones, so that a term which copies the late base read tree
    loses to one built from decodes and new registers. Each form is
    proven with z3. Returns the gate output's reference, or None."""
    base, patched = patch.base, patch.patched
    g_net = patch.patched_sinks[point]
    f_net = patch.layout_sinks[point]
    g = patched.value(g_net)
    f = base.value(f_net)
    if g in (0, MASK) or f in (0, MASK) or g == f:
        return None
    forms = []
    if f & ~g & MASK == 0:
        forms.append(("a21o", g & ~f & MASK, g))              # need, allowed
    if g & ~f & MASK == 0:
        forms.append(("a21boi", f & ~g & MASK, ~g & MASK))
    if not forms:
        return None
    cone = [net for net in cone_nets(patched, g_net, patch.rectify_limit) if net != g_net]
    sizes = {}

    def cost(net, inverted):
        # a register output or a net that the layout has costs nothing
        # but its inverter; any other net, its cone
        if net not in sizes:
            word = patched.value(net)
            if net in patched.start or (not patched.fresh.get(net) and
                                        (word in patch.by_signature or word ^ MASK in patch.by_signature)):
                sizes[net] = 0
            else:
                sizes[net] = len(cone_nets(patched, net, patch.rectify_limit))
        return sizes[net] + (1 if inverted else 0)

    every = []
    for net in cone:
        word = patched.value(net)
        for inverted in (False, True):
            value = word ^ MASK if inverted else word
            if value not in (0, MASK):
                every.append((cost(net, inverted), net, inverted, value))
    every.sort(key=lambda item: (item[0], item[1], item[2]))

    def literal_reference(literal):
        if literal[0] == "or":
            name = f"{patch.prefix}_{patch.cells}"
            patch.cells += 1
            references = [literal_reference(literal[1]), literal_reference(literal[2])]
            patch.emit("eco_cell", name, PREFIX + "or2_1")
            patch.emit("eco_connect", name, "A", *references[0])
            patch.emit("eco_connect", name, "B", *references[1])
            patch.emit("eco_output", name, "X", f"{name}_X")
            return ("new", f"{name}_X")
        net, inverted = literal
        reference = patch.resolve(net)
        return invert_reference(reference) if inverted else reference

    for form, need, allowed in forms:
        literals = [item for item in every if item[3] & need == need][:400]
        candidates = []
        for i, (cost_a, net_a, inv_a, word_a) in enumerate(literals):
            for cost_b, net_b, inv_b, word_b in literals[i + 1:]:
                if net_a == net_b:
                    continue
                both = word_a & word_b
                if both & need == need and both & ~allowed & MASK == 0:
                    candidates.append((cost_a + cost_b, (net_a, inv_a), (net_b, inv_b)))
        # h = a | b under a select s that covers the difference
        selects = sorted(literals, key=lambda item: (item[0], bin(item[3]).count("1"), item[1], item[2]))[:40]
        for cost_s, net_s, inv_s, word_s in selects:
            parts = [item for item in every
                     if item[1] != net_s and word_s & item[3] & ~allowed & MASK == 0
                     and word_s & item[3] & need][:200]
            if DEBUG and parts:
                print("  select", net_s, inv_s, "parts", len(parts), parts[:3], file=sys.stderr)
            for i, (cost_a, net_a, inv_a, word_a) in enumerate(parts):
                for cost_b, net_b, inv_b, word_b in parts[i + 1:]:
                    if net_b == net_a:
                        continue
                    if word_s & (word_a | word_b) & need == need:
                        candidates.append((cost_s + cost_a + cost_b + 1, (net_s, inv_s),
                                           ("or", (net_a, inv_a), (net_b, inv_b))))
        candidates.sort(key=lambda item: (item[0], repr(item[1:])))
        if DEBUG:
            print("rectify_pair", point, form, "literals", len(literals), "candidates", len(candidates),
                  candidates[:4], file=sys.stderr)
        for total, literal_s, literal_h in candidates[:2 * patch.candidates]:
            if patch.prover.equal(g_net, (form, (f_net, literal_s, literal_h)),
                                  f"rectify {point[1]} {point[2]}"):
                master, f_pin, (s_pin, h_pin), out_pin = RECTIFY_PAIR_CELLS[form]
                references = [literal_reference(literal_s), literal_reference(literal_h)]
                name = f"{patch.prefix}_{patch.cells}"
                patch.cells += 1
                patch.rectified += 1
                patch.emit("eco_cell", name, master)
                patch.emit("eco_connect", name, f_pin, "input", layout_instance, pin)
                patch.emit("eco_connect", name, s_pin, *references[0])
                patch.emit("eco_connect", name, h_pin, *references[1])
                patch.emit("eco_output", name, out_pin, f"{name}_{out_pin}")
                return ("new", f"{name}_{out_pin}")
    return None


def rectify_mux(patch, point, layout_instance, pin):
    """A changed input whose new function G is the base's F except where a
    select s of the patched netlist holds, G = s ? h : F, keeps its base
    cone behind one mux2 (a register read multiplexer that gains an
    address). The narrowest selects and the data with the smallest cones
    are tried first, and each pair is proven with z3. Returns the mux output's reference,
    or None."""
    base, patched = patch.base, patch.patched
    g_net = patch.patched_sinks[point]
    f_net = patch.layout_sinks[point]
    g = patched.value(g_net)
    f = base.value(f_net)
    differ = (g ^ f) & MASK
    if differ == 0:
        return None
    cone = [net for net in cone_nets(patched, g_net, patch.rectify_limit) if net != g_net]
    sizes = {}

    def size(net):
        if net not in sizes:
            sizes[net] = len(cone_nets(patched, net, patch.rectify_limit))
        return sizes[net]

    selects = [net for net in cone if differ & ~patched.value(net) & MASK == 0 and patched.value(net) != MASK]
    # the narrowest select first: the decode of a new address, not the
    # register's enable
    selects.sort(key=lambda net: (bin(patched.value(net)).count("1"), size(net), net))
    if DEBUG:
        print("rectify_mux", point, "differ", bin(differ).count("1"), "selects", len(selects),
              [(net, bin(patched.value(net)).count("1"), size(net)) for net in selects[:6]], file=sys.stderr)
    tried = 0
    for select in selects[:patch.candidates]:
        s = patched.value(select)
        datas = [net for net in cone if (patched.value(net) ^ g) & s & MASK == 0 and net != select]
        datas.sort(key=lambda net: (size(net), net))
        if DEBUG:
            print("  select", select, "datas", len(datas), [(net, size(net)) for net in datas[:8]], file=sys.stderr)
        for data in datas[:2 * patch.candidates]:
            tried += 1
            if patch.prover.equal(g_net, ("mux", (f_net, select, data)), f"rectify {point[1]} {point[2]}"):
                name = f"{patch.prefix}_{patch.cells}"
                patch.cells += 1
                patch.rectified += 1
                patch.emit("eco_cell", name, PREFIX + "mux2_1")
                patch.emit("eco_connect", name, "A0", "input", layout_instance, pin)
                patch.emit("eco_connect", name, "A1", *patch.resolve(data))
                patch.emit("eco_connect", name, "S", *patch.resolve(select))
                patch.emit("eco_output", name, "X", f"{name}_X")
                return ("new", f"{name}_X")
    return None


def tcl_word(word):
    text = str(word)
    if re.fullmatch(r"[\w.:/$\[\]-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Patch of a routed database from two netlists.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", required=True, action="append", help="Liberty files, macros last")
    parser.add_argument("--macro", action="append", default=[], help="macro master names")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl patch for flow/eco.tcl")
    parser.add_argument("--summary", required=True, help="text summary")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each proof of a reuse")
    parser.add_argument("--candidates", type=int, default=4, help="base nets tried for each signature")
    parser.add_argument("--rectify", type=int, default=1,
                        help="1: try one gate (with one or two more literals, or a mux) on a changed input's present net")
    parser.add_argument("--rectify-limit", type=int, default=20000, help="nets of a cone searched for the term")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of counterexample patterns")
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        library.update(read_liberty(path))
    for name in args.macro:
        if name not in library:
            sys.exit(f"eco_patch: macro {name} is not in the libraries")
        library[name]["kind"] = "macro"
    for name, cell in library.items():
        if cell["kind"] == "logic":
            cell["compiled"] = {pin: compile_function(text) for pin, text in cell["outputs"].items() if text}

    try:
        base = Model(Netlist(args.base), library)
        patched = Model(Netlist(args.patched), library)
        layout = Netlist(args.layout)
        # Fill and tap cells have no pins and no Liberty function; any
        # other cell that the libraries lack stops the patch.
        for instance, (master, pins) in list(layout.cells.items()):
            if master not in library and not pins:
                del layout.cells[instance]
        layout_model = Model(layout, library)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_patch: {error}")

    base_sinks = sinks(base)
    patched_sinks = sinks(patched)
    layout_registers = {}
    for instance, (master, pins) in layout.cells.items():
        if register_key(instance) in base.registers and "CLK" in pins:
            layout_registers[register_key(instance)] = instance
    new_registers = {}
    for key in sorted(patched.registers):
        if key not in base.registers:
            new_registers[key] = f"register{len(new_registers)}"
    removed = sorted(set(base.registers) - set(patched.registers))
    if removed:
        sys.exit(f"eco_patch: registers removed by the patch are not handled: {removed[:5]}")
    patched.new_names = {f"reg:{key}" for key in new_registers}
    for key in sorted(patched.registers):
        if key in base.registers:
            before = clock_source(base, base.registers[key])
            after = clock_source(patched, patched.registers[key])
            if before != after:
                sys.exit(f"eco_patch: {key} moves from clock {before} to {after}")
            family = lambda name: re.sub(r"_\d+$", "", name)
            if family(base.netlist.cells[base.registers[key]][0]) != family(patched.netlist.cells[patched.registers[key]][0]):
                changed_master = patched.netlist.cells[patched.registers[key]][0]
                sys.exit(f"eco_patch: {key} becomes a {changed_master}")
        missing = key in base.registers and key not in layout_registers
        if missing:
            sys.exit(f"eco_patch: register {key} is not in the layout")

    # Rounds: each refused proof gives a counterexample, which is added to
    # the patterns, so that the next round's signatures tell that pair
    # apart and propose better candidates (a rare condition then finds
    # its base net instead of a tie). The last round's patch is written.
    rounds = []
    # Reuses are proven against the layout's netlist
    prover = Prover(layout_model, patched, args.timeout * 1000)
    layout_sinks = sinks(layout_model)
    for round_index in range(args.rounds):
        for model in (base, patched, layout_model):
            model.signature.clear()
            model.fresh.clear()
        # Every net of the layout is given a signature, so the patch can reuse it.
        for net in list(layout_model.driver) + list(layout_model.start):
            layout_model.value(net)
        # The layout must compute what the base netlist computes at every
        # register and SRAM input; a signature that differs is a real
        # difference, and no patch is made on such a layout.
        if round_index == 0:
            differ = [point for point, net in sorted(base_sinks.items())
                      if point[0] in ("reg", "macro") and point in layout_sinks
                      and base.value(net) != layout_model.value(layout_sinks[point])]
            absent = [point for point in base_sinks if point[0] in ("reg", "macro") and point not in layout_sinks]
            if differ or absent:
                sys.exit(f"eco_patch: the layout's netlist differs from the base at {len(differ)} inputs "
                         f"({differ[:3]}) and lacks {len(absent)} ({absent[:3]})")

        changed = []
        for point, net in sorted(patched_sinks.items()):
            kind, key, pin = point
            if kind == "reg" and key in new_registers:
                continue
            if point not in base_sinks:
                sys.exit(f"eco_patch: {kind} {key} {pin} is new and not a register")
            if patched.value(net) != base.value(base_sinks[point]) or patched.fresh[net]:
                changed.append(point)

        prover.proven = prover.refused = prover.undecided = 0
        prover.log = []
        prover.counterexamples = []
        patch = Patch(layout_model, patched, layout, args.prefix, prover, args.candidates)
        patch.layout_registers = layout_registers
        patch.new_registers = new_registers

        # New registers first, so cones can refer to their outputs.
        for key, name in new_registers.items():
            instance = patched.registers[key]
            master, pins = patched.netlist.cells[instance]
            patch.emit("eco_register", instance, master, clock_source(patched, instance))
            for pin in library[master]["outputs"]:
                if pin in pins:
                    patch.emit("eco_output", instance, pin, f"{args.prefix}_{name}_{pin}")
        for key, name in new_registers.items():
            instance = patched.registers[key]
            master, pins = patched.netlist.cells[instance]
            for pin in REGISTER_INPUTS:
                if pin in pins:
                    patch.emit("eco_connect", instance, pin, *patch.resolve(pins[pin]))

        # Changed inputs of existing registers, gates and macros: one gate on
        # the present net where the new function allows it, else the cone
        patch.base_sinks = base_sinks
        patch.layout_sinks = layout_sinks
        patch.patched_sinks = patched_sinks
        patch.rectify_limit = args.rectify_limit
        for kind, key, pin in changed:
            net = patched_sinks[(kind, key, pin)]
            if kind == "reg":
                instance = layout_registers[key]
            elif kind in ("gate", "macro"):
                instance = key
            else:
                sys.exit(f"eco_patch: output port {key} changes, which is not handled")
            reference = None
            if args.rectify:
                reference = rectify(patch, (kind, key, pin), instance, pin) \
                    or rectify_pair(patch, (kind, key, pin), instance, pin) \
                    or rectify_mux(patch, (kind, key, pin), instance, pin)
            if reference is None:
                reference = patch.resolve(net)
            patch.emit("eco_reconnect", instance, pin, *reference)

        rounds.append(f"round {round_index + 1}: {len(EXTRA_PATTERNS)} added patterns, {len(changed)} changed inputs, "
                      f"{patch.cells} copied cells, {prover.proven} proven, {prover.refused} refused as different, "
                      f"{prover.undecided} undecided")
        print(f"eco_patch: {rounds[-1]}", flush=True)
        fresh_patterns = [pattern for pattern in prover.counterexamples if pattern]
        if not fresh_patterns or round_index == args.rounds - 1:
            break
        set_patterns(fresh_patterns)

    with open(args.out, "w") as script:
        script.write(f"# Generated by scripts/eco_patch.py from {args.base}, {args.patched} and {args.layout}\n")
        script.write("\n".join(patch.lines) + "\n")

    with open(args.summary, "w") as summary:
        summary.write(f"eco_patch: {len(changed)} changed inputs ({patch.rectified} by one gate on the present net), "
                      f"{len(new_registers)} new registers, "
                      f"{patch.cells} copied cells, {patch.reused} nets reused, {patch.inverted} taken inverted; "
                      f"proofs: {prover.proven} proven, {prover.refused} refused as different, "
                      f"{prover.undecided} refused undecided\n")
        for kind, key, pin in changed:
            summary.write(f"changed {kind} {key} {pin}\n")
        for key, name in new_registers.items():
            summary.write(f"new register {key} as {args.prefix}_{name}\n")
        for line in rounds:
            summary.write(line + "\n")
        for line in prover.log:
            summary.write(line + "\n")
    with open(args.summary) as summary:
        print(summary.readline().rstrip())


if __name__ == "__main__":
    main()
