#!/usr/bin/env python3
# ============================================================================
# shift_false_path.py  Proof of the shift false paths to D and ENA
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Limit on buffers and inverters walked through from one pin. A longer
# string of them is reported rather than followed.
WALK_LIMIT = 200
EXAMPLES = 5

# Master names that the shift SDCs' false path to ENA selects
GATE_PREFIX = "ICG"


def fail(message):
    print(f"shift_false_path FAIL: {message}")
    sys.exit(1)


def note(message):
    print(f"shift_false_path: {message}")


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "other":
            raise NetlistError(f"{path}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        result.append((kind, value))
    return result


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"const:{bit}" for bit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width:
        bits = "".join(c * width if c in "xz?" else format(int(c, 16), f"0{width}b") for c in digits)
    else:
        bits = format(int(digits), "b")
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return ["const:x" if bit in "xz?" else f"const:{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.items = tokens(text, path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return (None, None)
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}: expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}: expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.take() == ";":
                        break
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {word!r} in module {module.name}")
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise NetlistError(f"{self.path}: module {module.name} declares no direction for {missing[0]}")
        return module

    def declaration(self, module):
        direction = self.take()
        if self.peek()[1] == "signed":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.take() == ";":
                break

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: connection by position on {name} in {module.name}")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.items[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("const", self.take())
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected {word!r} in an expression")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return ("slice", name, high, low)
        return ("net", name)


def expand(expression, module):
    """Bits of an expression, most significant first, as local net names."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "net":
        return module.bits(expression[1])
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "repeat":
        return expand(expression[2], module) * expression[1]
    return [bit for part in expression[1] for bit in expand(part, module)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing input {path}")
        try:
            found = Parser(Path(path).read_text(errors="replace"), path).modules()
        except NetlistError as error:
            fail(f"cannot parse {error}")
        if not found:
            fail(f"{path} holds no module")
        for name, module in found.items():
            modules.setdefault(name, module)
    return modules


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.latch = False
        self.clock_gate = None
        self.gate_pins = {}
        self.state_functions = {}
        self.statetable = None

    def kind(self):
        inputs = [pin for pin, way in self.directions.items() if way == "input"]
        outputs = [pin for pin, way in self.directions.items() if way == "output"]
        if self.flop:
            return "scan flop" if {"SE", "SI"} <= set(inputs) else "register"
        if self.latch:
            return "latch"
        if self.clock_gate:
            return "clock gate"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "logic"


MARKS = re.compile(r"[{};]")
GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)")
STATETABLE = re.compile(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)")
GATE_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
              "clock_gate_test_pin": "test", "clock_gate_out_pin": "output"}
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\"]*)\"?")


def liberty_cells(path, wanted):
    """Pins, directions, functions, state groups and gate roles of the wanted cells."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in wanted:
            continue
        cell = Cell(match.group(1))
        groups, start = [], match.end()
        for mark in MARKS.finditer(text, match.end()):
            statement = text[start:mark.start()].strip()
            start = mark.end()
            if mark.group() == "{":
                header = GROUP.match(statement)
                kind, name = header.groups() if header else (statement, "")
                table = STATETABLE.match(statement)
                if table:
                    kind = "statetable"
                    if not groups:
                        cell.statetable = {"inputs": table.group(1).split(),
                                           "nodes": table.group(2).split(), "table": None}
                if not groups and kind in ("pin", "bus"):
                    cell.directions.setdefault(name, None)
                elif not groups and kind == "ff":
                    cell.flop = {"variables": [part.strip() for part in name.split(",")]}
                elif not groups and kind == "latch":
                    cell.latch = True
                groups.append((kind, name))
            elif mark.group() == "}":
                if not groups:
                    break
                groups.pop()
            else:
                attribute = ATTRIBUTE.match(statement.lstrip("\\ \t\r\n"))
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                if not groups and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
                elif len(groups) == 1 and groups[0][0] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[groups[0][1]] = value
                    elif key == "function":
                        cell.functions[groups[0][1]] = value
                    elif key == "state_function":
                        cell.state_functions[groups[0][1]] = value
                    elif key in GATE_ROLES and value == "true":
                        cell.gate_pins.setdefault(GATE_ROLES[key], []).append(groups[0][1])
                elif len(groups) == 1 and groups[0][0] == "statetable" and key == "table":
                    if cell.statetable is not None:
                        cell.statetable["table"] = value
                elif len(groups) == 1 and groups[0][0] == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                    cell.flop[key] = value
        cells[cell.name] = cell
    return cells


def library_files(folder, flavour, corner, group="*"):
    pattern = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*"
    return sorted(Path(folder).glob(pattern))


def read_cells(types, folder, corner, extra):
    cells = {}
    by_flavour = {}
    for name in types:
        match = CELL_NAME.match(name)
        if match:
            by_flavour.setdefault(match.group(1), set()).add(name)
    for flavour, wanted in sorted(by_flavour.items()):
        files = library_files(folder, flavour, corner)
        if not files:
            fail(f"missing {FLAVOURS[flavour]} {corner} Liberty files in {folder}")
        for path in files:
            cells.update(liberty_cells(path, wanted - set(cells)))
    for path in extra:
        if not Path(path).is_file():
            fail(f"missing input {path}")
        cells.update(liberty_cells(path, set(types) - set(cells)))
    return cells


# ----------------------------------------------------------------------------
# Scan flop function
# ----------------------------------------------------------------------------

def proof_bench(cell, select):
    clock = cell.flop.get("clocked_on", "")
    edge = "negedge" if clock.startswith("!") else "posedge"
    clock = clock.lstrip("!")
    inputs = sorted(pin for pin, way in cell.directions.items() if way == "input")
    outputs = sorted(pin for pin, way in cell.directions.items() if way == "output")
    tied = {"SE": f"1'b{int(select)}"}
    connections = [f".{pin}({tied.get(pin, pin)})" for pin in inputs]
    connections += [f".{pin}(state_{pin})" for pin in outputs]
    checks = []
    for pin in outputs:
        expected = {"Q": "si_last", "QN": "~si_last"}.get(pin)
        if expected is None:
            return None
        checks.append(f"(state_{pin} == {expected})")
    lines = ["module shift_proof ("]
    lines.append(",\n".join(f"  input {pin}" for pin in inputs if pin != "SE") + ",")
    lines.append("  output ok")
    lines.append(");")
    lines += [f"  wire state_{pin};" for pin in outputs]
    lines.append("  reg si_last;")
    lines.append(f"  {cell.name} flop ({', '.join(connections)});")
    lines.append(f"  always @({edge} {clock}) si_last <= SI;")
    lines.append(f"  assign ok = {' && '.join(checks)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Two time steps from a free initial state, so that the outputs in step 2
# are the next state reached from the inputs of step 1. The same bench with
# SE at 0 must fail, which shows that D does reach the state there.
def prove_scan_flop(cell, library, corner, work):
    """SE at 1 loads SI alone for every D, and SE at 0 does not."""
    for select, outcome, expected in ((1, "-verify", "SUCCESS"), (0, "-falsify", "FAIL")):
        bench = proof_bench(cell, select)
        if bench is None:
            return f"{cell.name} has an output other than Q or QN"
        name = f"{cell.name}_{corner}_se{select}"
        source = work / f"{name}.v"
        log = work / f"{name}.log"
        source.write_text(bench)
        script = (f"read_liberty -ignore_miss_func {library}; read_verilog {source}; "
                  f"hierarchy -top shift_proof; proc; flatten; opt_clean; "
                  f"sat -seq 2 -prove-skip 1 -prove ok 1 {outcome}")
        verdict = sat_verdict(script, log)
        if verdict is None:
            return f"{cell.name} in {library.name}: yosys gave no proof, see {log}"
        if verdict != expected and select:
            return f"{cell.name} in {library.name}: SE at 1 does not load SI alone, see {log}"
        if verdict != expected:
            return f"{cell.name} in {library.name}: SE at 0 loads SI alone too, see {log}"
    return None


def sat_verdict(script, log):
    try:
        subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run yosys: {error}")
    verdict = re.search(r"SAT proof finished - (?:no )?model found: (SUCCESS|FAIL)", log.read_text(errors="replace"))
    return verdict.group(1) if verdict else None


# ----------------------------------------------------------------------------
# Clock gate function
# ----------------------------------------------------------------------------

LEVELS = {"L": "0", "H": "1", "-": "?"}
EXPRESSION = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<constant>[01])|(?P<operator>[!&*|+^()]))")
OPERATORS = {"!": "~", "&": "&", "*": "&", "|": "|", "+": "|", "^": "^", "(": "(", ")": ")"}


def gate_roles(cell):
    """Clock, enable, test and output pins, as the Liberty marks them."""
    roles = {}
    for role in ("clock", "enable", "test", "output"):
        pins = cell.gate_pins.get(role, [])
        if len(pins) != 1:
            return None
        roles[role] = pins[0]
    return roles


# Only the operators below are translated. Implied AND by juxtaposition and
# the postfix complement are refused rather than guessed at.
def verilog_expression(text, names):
    words, position, operand = [], 0, False
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if match is None:
            return None
        position = match.end()
        kind, value = match.lastgroup, match.group(match.lastgroup)
        opens = kind in ("name", "constant") or value in ("(", "!")
        if opens and operand:
            return None
        if kind == "name":
            if value not in names:
                return None
            words.append(names[value])
        elif kind == "constant":
            words.append(f"1'b{value}")
        else:
            words.append(OPERATORS[value])
        operand = kind in ("name", "constant") or value == ")"
    return " ".join(words) if words else None


def statetable_rows(cell):
    """Rows of the statetable as (input levels, present, next), or a problem."""
    table = cell.statetable
    if table is None or not table["table"]:
        return None, "has no statetable"
    if len(table["nodes"]) != 1:
        return None, f"has a statetable of {len(table['nodes'])} internal nodes, not one"
    rows = []
    for text in table["table"].replace("\\", " ").split(","):
        fields = [field.split() for field in text.split(":")]
        if (len(fields) != 3 or len(fields[0]) != len(table["inputs"])
                or len(fields[1]) != 1 or len(fields[2]) != 1
                or not set(fields[0]) <= {"L", "H", "-"}
                or fields[1][0] not in ("L", "H", "-") or fields[2][0] not in ("L", "H", "N")):
            return None, f"has a statetable row {' '.join(text.split())!r} that is not modelled"
        rows.append((fields[0], fields[1][0], fields[2][0]))
    return rows, None


def statetable_next(rows, levels, present):
    found = set()
    for wanted, state, following in rows:
        if all(want in ("-", have) for want, have in zip(wanted, levels)) and state in ("-", present):
            found.add(present if following == "N" else following)
    return found


# The model is read from the Liberty's own statetable and GCLK function,
# because Yosys refuses the cell ("Missing function on output IQ"). Every
# row is checked here to give one next state for every input and present
# state, and to be settled after one step, which a level-sensitive table
# must be for the one-step model to hold.
def gate_model(cell):
    """Verilog of the clock gate from its Liberty, or a problem."""
    roles = gate_roles(cell)
    if roles is None:
        return None, "does not mark exactly one clock, enable, test and output pin"
    rows, problem = statetable_rows(cell)
    if problem:
        return None, problem
    inputs = cell.statetable["inputs"]
    node = cell.statetable["nodes"][0]
    pins = sorted(pin for pin, way in cell.directions.items() if way == "input")
    if sorted(inputs) != pins or pins != sorted((roles["clock"], roles["enable"], roles["test"])):
        return None, f"has inputs {' '.join(pins)} and a statetable on {' '.join(inputs)}, which is not modelled"
    for number in range(2 ** (len(inputs) + 1)):
        bits = format(number, f"0{len(inputs) + 1}b")
        levels = ["H" if bit == "1" else "L" for bit in bits[:-1]]
        present = "H" if bits[-1] == "1" else "L"
        found = statetable_next(rows, levels, present)
        case = " ".join(f"{pin}={level}" for pin, level in zip(inputs + [node], levels + [present]))
        if len(found) != 1:
            return None, f"has a statetable that gives {'/'.join(sorted(found)) or 'nothing'} for {case}"
        following = found.pop()
        if statetable_next(rows, levels, following) != {following}:
            return None, f"has a statetable that does not settle in one step for {case}"
    function = cell.state_functions.get(roles["output"]) or cell.functions.get(roles["output"])
    names = {pin: pin for pin in pins}
    names[node] = node
    output = verilog_expression(function or "", names)
    if output is None:
        return None, f"has a {roles['output']} function {function!r} that is not modelled"

    width = len(inputs) + 1
    lines = ["module gate_model ("]
    lines += [f"  input {pin}," for pin in inputs]
    lines.append("  input present_state,")
    lines.append(f"  output reg {node},")
    lines.append(f"  output {roles['output']}")
    lines.append(");")
    lines.append("  always @* begin")
    lines.append(f"    casez ({{{', '.join(inputs)}, present_state}})")
    for wanted, state, following in rows:
        pattern = "".join(LEVELS[level] for level in wanted + [state])
        value = "present_state" if following == "N" else f"1'b{LEVELS[following]}"
        lines.append(f"      {width}'b{pattern}: {node} = {value};")
    lines.append(f"      default: {node} = 1'bx;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append(f"  assign {roles['output']} = {output};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", None


# Two copies of the gate start from one present state, share CLK and SE and
# take free, separate ENA values. Equal next states and equal GCLK in every
# case give, by induction from a common state, GCLK independent of ENA for
# all time. The gate must also open whenever CLK is low and, once open,
# pass CLK. The same bench with SE at 0 must fail.
def gate_bench(cell, model, select):
    roles = gate_roles(cell)
    node = cell.statetable["nodes"][0]
    output = roles["output"]
    copies = []
    for copy in ("a", "b"):
        connections = {roles["clock"]: roles["clock"], roles["enable"]: f"enable_{copy}",
                       roles["test"]: f"1'b{int(select)}"}
        pins = [f".{pin}({connections[pin]})" for pin in cell.statetable["inputs"]]
        pins += [".present_state(present_state)", f".{node}(state_{copy})", f".{output}(gate_{copy})"]
        copies.append(f"  gate_model copy_{copy} ({', '.join(pins)});")
    proved = "independent && follows" if select else "independent"
    lines = [model.rstrip("\n"), "", "module gate_proof ("]
    lines.append(f"  input {roles['clock']},")
    lines.append("  input enable_a,")
    lines.append("  input enable_b,")
    lines.append("  input present_state,")
    lines.append("  output ok")
    lines.append(");")
    lines.append("  wire state_a, state_b, gate_a, gate_b;")
    lines += copies
    lines.append("  wire independent = (state_a == state_b) && (gate_a == gate_b);")
    lines.append(f"  wire follows = ({roles['clock']} || state_a) && (!present_state || gate_a == {roles['clock']});")
    lines.append(f"  assign ok = {proved};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove_clock_gate(cell, library, corner, work):
    """SE at 1 leaves GCLK independent of ENA, and SE at 0 does not."""
    model, problem = gate_model(cell)
    if problem:
        return f"{cell.name} in {library.name} {problem}"
    for select, outcome, expected in ((1, "-verify", "SUCCESS"), (0, "-falsify", "FAIL")):
        name = f"{cell.name}_{corner}_se{select}"
        source = work / f"{name}.v"
        log = work / f"{name}.log"
        source.write_text(gate_bench(cell, model, select))
        script = (f"read_verilog {source}; hierarchy -top gate_proof; proc; flatten; opt_clean; "
                  f"sat -prove ok 1 {outcome}")
        verdict = sat_verdict(script, log)
        if verdict is None:
            return f"{cell.name} in {library.name}: yosys gave no proof, see {log}"
        if verdict != expected and select:
            return f"{cell.name} in {library.name}: SE at 1 does not hold the gate open for every ENA, see {log}"
        if verdict != expected:
            return f"{cell.name} in {library.name}: SE at 0 leaves GCLK independent of ENA too, see {log}"
    return None


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        parent = self.parent
        root = net
        while parent.setdefault(root, root) != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second


def flatten(modules, top, library):
    flat = Flat()
    unknown = set()

    def local(prefix, bit):
        return bit if bit.startswith("const:") else prefix + bit

    def walk(module, prefix, depth):
        if depth > 16:
            fail(f"module {module.name} instantiates itself")
        for left, right in module.assigns:
            lefts, rights = expand(left, module), expand(right, module)
            if len(lefts) != len(rights):
                fail(f"assign of {len(rights)} bits to {len(lefts)} in {module.name}")
            for a, b in zip(lefts, rights):
                flat.join(local(prefix, a), local(prefix, b))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    if pin not in child.directions:
                        fail(f"{cell} has no port {pin}, which {path} connects")
                    outer = expand(expression, module)
                    inner = child.bits(pin)
                    if outer and len(outer) != len(inner):
                        fail(f"{path}.{pin} connects {len(outer)} bits to {len(inner)}")
                    for a, b in zip(outer, inner):
                        flat.join(local(prefix, a), f"{path} {b}")
                walk(child, f"{path} ", depth + 1)
            elif cell in library:
                connections = {}
                for pin, expression in pins.items():
                    if pin not in library[cell].directions:
                        fail(f"{cell} has no pin {pin}, which {path} connects")
                    connections[pin] = [local(prefix, bit) for bit in expand(expression, module)]
                flat.cells.append((path, cell, connections))
            else:
                unknown.add(cell)

    for port in modules[top].ports:
        for bit in modules[top].bits(port):
            flat.find(bit)
    walk(modules[top], "", 0)
    if unknown:
        fail(f"cell types found in no Liberty file and no netlist: {', '.join(sorted(unknown))}")
    return flat


def leaf_types(modules, top):
    types, seen, pending = set(), set(), [top]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                pending.append(cell)
            else:
                types.add(cell)
    return types


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def shown(path):
    return "/".join(part.lstrip("\\") for part in path.split(" "))


class Graph:
    def __init__(self, flat, library, top_module, options):
        self.flat = flat
        self.library = library
        self.drivers = {}
        self.loads = {}
        for index, (path, cell, connections) in enumerate(flat.cells):
            directions = library[cell].directions
            for pin, bits in connections.items():
                table = self.drivers if directions[pin] == "output" else self.loads
                for bit in bits:
                    table.setdefault(flat.find(bit), []).append((index, pin))
        self.port_loads = {}
        for port in top_module.ports:
            direction = top_module.directions[port]
            for bit in top_module.bits(port):
                root = flat.find(bit)
                if direction == "input":
                    self.drivers.setdefault(root, []).append((None, bit))
                else:
                    self.loads.setdefault(root, []).append((None, bit))
                    self.port_loads.setdefault(root, []).append(bit)

    def kind(self, index):
        return self.library[self.flat.cells[index][1]].kind()

    def pin_net(self, index, pin):
        bits = self.flat.cells[index][2].get(pin, [])
        return self.flat.find(bits[0]) if len(bits) == 1 else None

    def source(self, net):
        """Driver of a net behind buffers and inverters, and the inversions."""
        inversions = 0
        for _ in range(WALK_LIMIT):
            if net is None:
                return ("unconnected", None), inversions
            if net.startswith("const:"):
                return ("constant", net[6:]), inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "several drivers", None), inversions
            index, pin = drivers[0]
            if index is None:
                return ("port", pin), inversions
            kind = self.kind(index)
            if kind not in ("buffer", "inverter"):
                return (kind, index), inversions
            inversions += kind == "inverter"
            cell = self.library[self.flat.cells[index][1]]
            net = self.pin_net(index, next(p for p, way in cell.directions.items() if way == "input"))
        return ("too many buffers", None), inversions

    def reach(self, net):
        """Loads reached from a net through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index is None:
                    found.append(("port", pin))
                    continue
                if self.kind(index) in ("buffer", "inverter"):
                    cell = self.library[self.flat.cells[index][1]]
                    output = next(p for p, way in cell.directions.items() if way == "output")
                    pending.append(self.pin_net(index, output))
                else:
                    found.append((index, pin))
        return found


def describe(graph, found):
    kind, detail = found
    if kind == "port":
        return f"port {detail}"
    if isinstance(detail, int):
        path, cell, _ = graph.flat.cells[detail]
        return f"{kind} {shown(path)} ({cell})"
    return kind if detail is None else f"{kind} {detail}"


def port_bit(bit, port):
    return bit == port or bit.startswith(f"{port}[")


def check_structure(graph, options):
    problems = {"SI": [], "SE": [], "gate": [], "scan_out": [], "register": []}
    counts = {"SI": 0, "SE": 0, "gate": 0, "scan_out": 0, "register": 0}

    def is_chain_bit(found):
        return found[0] == "scan flop" or (found[0] == "port" and port_bit(found[1], options.scan_in))

    for index, (path, cell, _) in enumerate(graph.flat.cells):
        kind = graph.kind(index)
        if kind == "scan flop":
            counts["SI"] += 1
            found, _ = graph.source(graph.pin_net(index, "SI"))
            if not is_chain_bit(found):
                problems["SI"].append(f"SI of {shown(path)} comes from {describe(graph, found)}")
            counts["SE"] += 1
            found, inversions = graph.source(graph.pin_net(index, "SE"))
            if found[0] != "port" or found[1] != options.scan_en or inversions % 2:
                polarity = ", inverted" if inversions % 2 else ""
                problems["SE"].append(f"SE of {shown(path)} comes from {describe(graph, found)}{polarity}")
        elif kind == "clock gate":
            counts["gate"] += 1
            roles = gate_roles(graph.library[cell])
            if roles is None:
                problems["gate"].append(f"{shown(path)} ({cell}) has no single test pin")
                continue
            test = roles["test"]
            found, inversions = graph.source(graph.pin_net(index, test))
            if found[0] != "port" or found[1] != options.scan_en or inversions % 2:
                polarity = ", inverted" if inversions % 2 else ""
                problems["gate"].append(f"{test} of clock gate {shown(path)} comes from {describe(graph, found)}{polarity}")
        elif kind == "register":
            counts["register"] += 1
            cell_pins = graph.library[cell].directions
            reached = []
            for pin in (p for p, way in cell_pins.items() if way == "output"):
                for target_index, target_pin in graph.reach(graph.pin_net(index, pin)):
                    if target_index is None and port_bit(target_pin, options.scan_out):
                        reached.append(f"port {target_pin}")
                    elif (target_index is not None and target_pin == "SI"
                          and graph.kind(target_index) == "scan flop"):
                        reached.append(f"SI of {shown(graph.flat.cells[target_index][0])}")
            if reached:
                problems["register"].append(f"{shown(path)} reaches {', '.join(reached)}")

    for net, bits in graph.port_loads.items():
        for bit in bits:
            if not port_bit(bit, options.scan_out):
                continue
            counts["scan_out"] += 1
            found, _ = graph.source(net)
            if not is_chain_bit(found):
                problems["scan_out"].append(f"port {bit} comes from {describe(graph, found)}")
    return counts, problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Proof that shift mode loads no scan flop from D "
                                                 "and passes no clock gate's ENA.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    parser.add_argument("--liberty", action="append", default=[], help="macro Liberty files")
    parser.add_argument("--library", help="kit Liberty folder, by default the platform's NLDM folder")
    parser.add_argument("--corners", default="SS,FF,TT",
                        help="corners whose scan flops are proved, the first also read for pins and functions")
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    parser.add_argument("--scan-en", dest="scan_en", default="scan_en")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    folder = options.library
    if folder is None:
        if "FLOW_HOME" not in os.environ:
            fail("missing FLOW_HOME, which holds the kit's Liberty files")
        folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    if not Path(folder).is_dir():
        fail(f"missing Liberty folder {folder}")
    corners = options.corners.split(",")

    # Netlists and cells
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        fail(f"no module {options.top} in {', '.join(options.netlist)}")
    top = modules[options.top]
    for port, direction in ((options.scan_in, "input"), (options.scan_out, "output"), (options.scan_en, "input")):
        if top.directions.get(port) != direction:
            fail(f"{options.top} has no {direction} {port}")
    types = leaf_types(modules, options.top)
    library = read_cells(types, folder, corners[0], options.liberty)
    flat = flatten(modules, options.top, library)
    for name in sorted(types):
        cell = library[name]
        if None in cell.directions.values():
            fail(f"{name} has a pin without a direction")
        outputs = [pin for pin, way in cell.directions.items() if way == "output"]
        described = cell.kind() != "logic" or all(pin in cell.functions for pin in outputs)
        if "D" in cell.directions and not described:
            fail(f"{name} has a D pin but no flop, latch or logic function")

    used = {}
    for _, cell, _ in flat.cells:
        used[cell] = used.get(cell, 0) + 1
    scan_types = sorted(name for name in used if library[name].kind() == "scan flop")
    register_types = sorted(name for name in used if library[name].kind() == "register")
    gate_types = sorted(name for name in used if library[name].kind() == "clock gate")
    if not scan_types:
        fail(f"{options.top} holds no scan flop")
    note(f"{options.top}, {len(flat.cells)} cells, "
         f"scan flops {', '.join(f'{name} {used[name]}' for name in scan_types)}, "
         f"other registers {', '.join(f'{name} {used[name]}' for name in register_types) or 'none'}, "
         f"clock gates {', '.join(f'{name} {used[name]}' for name in gate_types) or 'none'}")

    # Scan flop function
    proofs = work / "proofs"
    proofs.mkdir(exist_ok=True)
    failures = []
    for name in scan_types:
        flavour = CELL_NAME.match(name).group(1)
        for corner in corners:
            found = [(path, liberty_cells(path, {name})) for path in library_files(folder, flavour, corner, "SEQ")]
            found = [(path, cells[name]) for path, cells in found if name in cells]
            if len(found) != 1:
                failures.append(f"{name} is in {len(found)} {corner} SEQ Liberty files, not one")
                continue
            problem = prove_scan_flop(found[0][1], found[0][0], corner, proofs)
            if problem:
                failures.append(problem)
        if not any(name in failure for failure in failures):
            outputs = sorted(pin for pin, way in library[name].directions.items() if way == "output")
            loads = " and ".join(f"{pin} takes {'!SI' if pin == 'QN' else 'SI'}" for pin in outputs)
            note(f"{name}: with SE at 1 the next {loads} for every D, at {' '.join(corners)}; "
                 f"with SE at 0 the proof fails, as it must")

    # Clock gate function
    for name in sorted(used):
        if library[name].kind() == "clock gate" and not name.startswith(GATE_PREFIX):
            failures.append(f"{name} is a clock gate that the SDC pattern {GATE_PREFIX}* misses")
        elif library[name].kind() != "clock gate" and name.startswith(GATE_PREFIX):
            failures.append(f"{name} matches the SDC pattern {GATE_PREFIX}* but is no clock gate")
    for name in gate_types:
        if not CELL_NAME.match(name):
            failures.append(f"{name} is a clock gate from outside the kit, whose function is not proved")
            continue
        flavour = CELL_NAME.match(name).group(1)
        proved = True
        for corner in corners:
            found = [(path, liberty_cells(path, {name})) for path in library_files(folder, flavour, corner, "SEQ")]
            found = [(path, cells[name]) for path, cells in found if name in cells]
            if len(found) != 1:
                failures.append(f"{name} is in {len(found)} {corner} SEQ Liberty files, not one")
                proved = False
                continue
            problem = prove_clock_gate(found[0][1], found[0][0], corner, proofs)
            if problem:
                failures.append(problem)
                proved = False
        if proved:
            roles = gate_roles(library[name])
            note(f"{name} ({library[name].clock_gate}): with {roles['test']} at 1 the next state and "
                 f"{roles['output']} are the same for every {roles['enable']}, and {roles['output']} "
                 f"follows {roles['clock']} from its first low phase, at {' '.join(corners)}; "
                 f"with {roles['test']} at 0 the proof fails, as it must")
    for failure in failures:
        note(failure)

    # Chain structure
    graph = Graph(flat, library, top, options)
    counts, problems = check_structure(graph, options)
    labels = (("SI", "SI pins fed by a chain bit", "SI pins fed by other logic"),
              ("SE", f"SE pins fed by {options.scan_en}", f"SE pins not fed by {options.scan_en}"),
              ("gate", f"clock gate test pins fed by {options.scan_en}",
               f"clock gate test pins not fed by {options.scan_en}"),
              ("scan_out", f"{options.scan_out} bits fed by a chain bit", f"{options.scan_out} bits fed by other logic"),
              ("register", "other registers that reach no chain pin", "other registers that reach a chain pin"))
    for key, passed, failed in labels:
        note(f"{counts[key] - len(problems[key])} of {counts[key]} {passed}")
        for problem in problems[key][:EXAMPLES]:
            note(f"  {problem}")
        if problems[key]:
            failures.append(f"{len(problems[key])} {failed}")
    if counts["scan_out"] == 0:
        failures.append(f"{options.top} has no {options.scan_out} bit")

    if failures:
        fail("; ".join(failures[:EXAMPLES]))
    print("shift_false_path PASS")


if __name__ == "__main__":
    main()
