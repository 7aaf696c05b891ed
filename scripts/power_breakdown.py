#!/usr/bin/env python3
# ==============================================================================
#  power_breakdown.py    Block power by unit, kind, clock branch, register
# ==============================================================================

import argparse
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SRAM_CLOCK_PINS = {"A_CLK", "B_CLK"}
CLOCK_PORTS = ("clk_px", "clk_cfg")

REGISTER = re.compile(r"sg13g2_sdfrbp")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
MACRO = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload)")

UNIT_ORDER = [
    "register port", "control", "reset synchronizers", "loader", "sorter",
    "resolve", "output", "pass-through", "engine sequencer", "engine union unit",
    "engine thread", "engine bank port", "engine top", "memories", "clock tree",
    "spares and tie cells", "fill, decap, antenna", "other, no unit",
]
KIND_ORDER = [
    "registers", "clock gates", "clock tree buffers", "SRAM macros",
    "combinational logic", "fill, decap, tie, antenna",
]
TOP_UNITS = {
    "u_regs": "register port", "u_ctrl": "control",
    "u_reset_px": "reset synchronizers", "u_reset_cfg": "reset synchronizers",
    "u_loader": "loader", "u_gate_loader": "loader",
    "u_sorter": "sorter", "u_gate_sorter": "sorter",
    "u_resolve": "resolve", "u_gate_resolve": "resolve",
    "u_output": "output", "u_gate_output": "output",
    "u_passthru": "pass-through",
    "u_sram_sort": "memories", "u_sram_hist": "memories",
}


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Per-instance power table
# ------------------------------------------------------------------------------

def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    cells = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: power is not finite")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if not name or not cell:
                raise InputError(f"{path}:{number}: empty instance or cell")
            if name in cells:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            cells[name] = (cell, total)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
      \\(?P<escaped>\S+)
    | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<index>\[\s*\d+\s*(?::\s*\d+\s*)?\])
    | (?P<number>\d+)
    | (?P<mark>[().,;{}=])
    )""", re.VERBOSE)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokenize(path, text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
    if text[position:].strip():
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: cannot read the netlist here")
    return tokens


def expand_range(name, index):
    if ":" not in index:
        return [name + index.replace(" ", "")]
    high, low = (int(part) for part in index.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    tokens = tokenize(path, text)
    netlist = Netlist()
    connections = {}
    position = 0
    modules = 0
    ended = 0

    def fail(message):
        raise InputError(f"{path}: {message} near token {position} ({tokens[min(position, len(tokens) - 1)][1]})")

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            fail("netlist ends early")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def name():
        kind, value = take()
        if kind not in ("word", "escaped"):
            fail("expected a name")
        if peek()[0] == "index":
            value += take()[1].replace(" ", "")
        return value

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            nets = []
            while True:
                nets.extend(expression())
                if peek()[1] == "}":
                    take()
                    return nets
                take("mark", ",")
        if kind == "constant":
            take()
            return [None]
        if kind in ("word", "escaped"):
            return [name()]
        if value == ")":
            return []
        fail("cannot read a connection")

    while position < len(tokens):
        kind, value = peek()
        if value == "module":
            modules += 1
            while take()[1] != ";":
                pass
        elif value == "endmodule":
            take()
            ended += 1
        elif value in ("input", "output", "inout", "wire"):
            take()
            index = take()[1] if peek()[0] == "index" else "[0]"
            while True:
                kind, base = take()
                if kind not in ("word", "escaped"):
                    fail("expected a name")
                bits = expand_range(base, index) if index != "[0]" else [base]
                if value == "input":
                    netlist.inputs.update(bits)
                elif value == "output":
                    netlist.outputs.update(bits)
                if take()[1] == ";":
                    break
        elif value == "assign":
            take()
            left = name()
            take("mark", "=")
            right = expression()
            take("mark", ";")
            if len(right) != 1:
                fail("assign of more than one bit")
            if right[0] is not None and right[0] != left:
                netlist.alias[left] = right[0]
        elif kind in ("word", "escaped"):
            cell = take()[1]
            instance = name()
            take("mark", "(")
            pins = {}
            while peek()[1] != ")":
                take("mark", ".")
                pin = take("word")[1]
                take("mark", "(")
                pins[pin] = expression()
                take("mark", ")")
                if peek()[1] == ",":
                    take()
            take("mark", ")")
            take("mark", ";")
            if instance in connections:
                fail(f"instance {instance} appears twice")
            connections[instance] = (cell, pins)
        else:
            fail("unexpected token")
    if modules != 1 or ended != 1:
        raise InputError(f"{path}: expected one module with its endmodule, found {modules} and {ended}")

    # Connections, with assigned nets merged
    for instance, (cell, pins) in connections.items():
        resolved = {}
        for pin, nets in pins.items():
            resolved[pin] = [netlist.net(net) if net else None for net in nets]
            for net in resolved[pin]:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    netlist.driver[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
        netlist.instances[instance] = (cell, resolved)
    netlist.outputs = {netlist.net(port) for port in netlist.outputs}
    return netlist


# ------------------------------------------------------------------------------
# Units and kinds
# ------------------------------------------------------------------------------

def name_unit(instance):
    parts = instance.split(".")
    top = parts[0]
    if top == "u_union_find" and len(parts) > 1:
        second = parts[1]
        if second == "u_sequencer":
            return "engine sequencer"
        if second == "u_union":
            return "engine union unit"
        match = re.fullmatch(r"g_(thread|bank)\[(\d+)\]", second)
        if match:
            label = "thread" if match.group(1) == "thread" else "bank port"
            return f"engine {label} {match.group(2)}"
        return "engine top"
    if top.startswith("spare_"):
        return "spares and tie cells"
    return TOP_UNITS.get(top)


def unit_sort_key(unit):
    match = re.fullmatch(r"(engine (?:thread|bank port)) (\d+)", unit)
    if match:
        return (UNIT_ORDER.index(match.group(1)), int(match.group(2)))
    return (UNIT_ORDER.index(unit), 0)


class Design:
    def __init__(self, table_path, netlist_path):
        self.power = read_table(table_path)
        self.netlist = read_netlist(netlist_path)
        self.check_match(table_path, netlist_path)
        self.trace_clocks()
        self.assign_units()

    def check_match(self, table_path, netlist_path):
        missing = [name for name in self.netlist.instances if name not in self.power]
        if missing:
            raise InputError(f"{table_path}: {len(missing)} netlist instances have no power, such as {missing[0]}")
        for name, (cell, _) in self.power.items():
            if name in self.netlist.instances:
                if self.netlist.instances[name][0] != cell:
                    raise InputError(f"{name}: cell {cell} in the table but {self.netlist.instances[name][0]} in the netlist")
            elif not PHYSICAL.match(cell):
                raise InputError(f"{netlist_path}: instance {name} of the table is not in the netlist")

    def cell(self, instance):
        return self.power[instance][0]

    def watts(self, instance):
        return self.power[instance][1]

    # Clock tree, root and gated branches
    def trace_clocks(self):
        self.clock_buffers = {}
        self.clock_sinks = {}
        self.clock_gates = {}
        self.clock_other_loads = defaultdict(list)
        self.branches = []
        for port in CLOCK_PORTS:
            if port not in self.netlist.inputs:
                raise InputError(f"clock port {port} is not an input of the netlist")
            branch = f"{port} root tree"
            self.branches.append(branch)
            self.clock_gates[branch] = None
            self.walk_clock(self.netlist.net(port), branch)

    def walk_clock(self, start, branch):
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                cell, pins = self.netlist.instances[instance]
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    self.branches.append(instance)
                    self.clock_gates[instance] = branch
                    for output in pins.get("GCLK", []):
                        if output:
                            self.walk_clock(output, instance)
                elif REGISTER.match(cell) and pin == "CLK":
                    self.clock_sinks[instance] = branch
                elif MACRO.match(cell) and pin in SRAM_CLOCK_PINS:
                    self.clock_sinks[(instance, pin)] = branch
                elif BUFFER.match(cell) or CLOCK_NAME.match(instance):
                    self.clock_buffers[instance] = branch
                    for output_pin in ("X", "Y"):
                        pending.extend(net for net in pins.get(output_pin, []) if net)
                else:
                    self.clock_other_loads[branch].append(f"{instance}/{pin}")

    def kind(self, instance):
        cell = self.cell(instance)
        if REGISTER.match(cell):
            return "registers"
        if CLOCK_GATE.match(cell):
            return "clock gates"
        if MACRO.match(cell):
            return "SRAM macros"
        if PHYSICAL.match(cell) or TIE.match(cell):
            return "fill, decap, tie, antenna"
        if instance in self.clock_buffers or CLOCK_NAME.match(instance):
            return "clock tree buffers"
        return "combinational logic"

    # Units, from the name, else from the registers that a cell drives
    def assign_units(self):
        self.unit = {}
        self.traced = Counter()
        home = {}
        for instance in self.power:
            cell = self.cell(instance)
            if PHYSICAL.match(cell):
                self.unit[instance] = "fill, decap, antenna"
            elif instance in self.clock_buffers or CLOCK_NAME.match(instance):
                self.unit[instance] = "clock tree"
            elif TIE.match(cell):
                self.unit[instance] = "spares and tie cells"
            elif MACRO.match(cell):
                self.unit[instance] = "memories"
                home[instance] = name_unit(instance) or "memories"
            else:
                unit = name_unit(instance)
                if unit:
                    self.unit[instance] = unit
                    home[instance] = unit

        # Breadth-first from every named cell back through unnamed logic.
        # A cell takes the unit that most of its loads of the level before
        # have. Logic that feeds engine units in equal shares goes to the
        # engine top, so that thread 0 and bank 0 do not collect it.
        frontier = [instance for instance, unit in home.items() if unit != "spares and tie cells"]
        level = 0
        self.levels = 0
        while frontier:
            level += 1
            candidates = set()
            for instance in frontier:
                for pin, nets in self.netlist.instances.get(instance, (None, {}))[1].items():
                    if pin in OUTPUT_PINS or pin == "CLK" or pin in SRAM_CLOCK_PINS:
                        continue
                    for net in nets:
                        source = self.netlist.driver.get(net) if net else None
                        if source and source[0] not in self.unit:
                            candidates.add(source[0])
            frontier = []
            for instance in sorted(candidates):
                votes = Counter()
                for pin in OUTPUT_PINS:
                    for net in self.netlist.instances[instance][1].get(pin, []):
                        for load, load_pin in self.netlist.loads.get(net, []) if net else []:
                            if load in home and load_pin != "CLK":
                                votes[home[load]] += 1
                if votes:
                    most = max(votes.values())
                    leaders = sorted((unit for unit in votes if votes[unit] == most), key=unit_sort_key)
                    unit = leaders[0]
                    if len(leaders) > 1 and all(leader.startswith("engine") for leader in leaders):
                        unit = "engine top"
                    self.unit[instance] = unit
                    home[instance] = unit
                    self.traced[unit] += 1
                    frontier.append(instance)
            self.levels = level
        for instance in self.power:
            self.unit.setdefault(instance, "other, no unit")

    # Register groups by RTL name
    def group(self, instance):
        name = re.sub(r"\$_.*$", "", instance)
        name = re.sub(r"(\[\d+\])+$", "", name)
        return re.sub(r"g_(thread|bank)\[\d+\]", r"g_\1[*]", name)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microwatts(watts):
    return f"{watts * 1e6:.2f}"


def change(before, after, scale=1e3, digits=3):
    if before is None or after is None:
        return "--"
    text = f"{(after - before) * scale:+.{digits}f}"
    return "+" + text[1:] if text.startswith("-") and float(text) == 0 else text


def render(title, note, header, rows, rst):
    widths = [len(text) for text in header]
    for row in rows:
        widths = [max(width, len(str(text))) for width, text in zip(widths, row)]
    lines = [title, ("-" if rst else "=") * len(title), ""]
    if note:
        lines += textwrap.wrap(note, 78) + [""]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, (width, text) in enumerate(zip(widths, row)):
            text = str(text)
            cells.append(text.ljust(width) if column == 0 else text.rjust(width))
        return "  ".join(cells).rstrip()

    if rst:
        lines += [rule, line(header), rule]
        lines += [line(row) for row in rows]
        lines += [rule]
    else:
        lines += [line(header), "  ".join("-" * width for width in widths)]
        lines += [line(row) for row in rows]
    print("\n".join(lines))
    print()


def branch_figures(design):
    figures = {}
    for branch in design.branches:
        figures[branch] = {"buffers": 0, "buffer_w": 0.0, "registers": 0, "register_w": 0.0,
                           "macro_pins": 0, "gate_w": None, "units": Counter()}
    for instance, branch in design.clock_buffers.items():
        figures[branch]["buffers"] += 1
        figures[branch]["buffer_w"] += design.watts(instance)
    for sink, branch in design.clock_sinks.items():
        if isinstance(sink, tuple):
            figures[branch]["macro_pins"] += 1
            figures[branch]["units"][design.unit[sink[0]]] += 1
        else:
            figures[branch]["registers"] += 1
            figures[branch]["register_w"] += design.watts(sink)
            figures[branch]["units"][design.unit[sink]] += 1
    for branch, parent in design.clock_gates.items():
        if parent is not None:
            figures[branch]["gate_w"] = design.watts(branch)
    return figures


def branch_table(designs):
    figures = [branch_figures(design) for design in designs]
    names = []
    for design in designs:
        names += [branch for branch in design.branches if branch not in names]
    metrics = (
        ("Buffers", lambda entry: entry["buffers"]),
        ("Registers", lambda entry: entry["registers"]),
        ("SRAM pins", lambda entry: entry["macro_pins"]),
        ("Buffers mW", lambda entry: milliwatts(entry["buffer_w"])),
        ("Registers mW", lambda entry: milliwatts(entry["register_w"])),
        ("uW each", lambda entry: microwatts(entry["register_w"] / entry["registers"]) if entry["registers"] else "--"),
        ("Gate mW", lambda entry: milliwatts(entry["gate_w"]) if entry["gate_w"] is not None else "--"),
    )
    rows = []
    for name in names:
        entries = [figure.get(name) for figure in figures]
        row = [name]
        for _, value in metrics:
            row += [value(entry) if entry else "--" for entry in entries]
        if len(designs) == 2:
            totals = [entry["buffer_w"] + entry["register_w"] + (entry["gate_w"] or 0.0) if entry else None
                      for entry in entries]
            row.append(change(*totals))
        rows.append(row)
    if len(designs) == 2:
        header = ["Branch"] + [f"{label} {when}" for label, _ in metrics for when in ("before", "after")]
        header.append("Change mW")
    else:
        header = ["Branch"] + [label for label, _ in metrics]
    return header, rows


def branch_unit_table(designs):
    figures = [branch_figures(design) for design in designs]
    branches = []
    for design in designs:
        branches += [branch for branch in design.branches if branch not in branches]
    keys = set()
    for design, figure in zip(designs, figures):
        for branch in design.branches:
            keys.update((branch, unit) for unit in figure[branch]["units"])
    keys = sorted(keys, key=lambda key: (branches.index(key[0]), unit_sort_key(key[1])))
    rows = []
    for branch, unit in keys:
        counts = [figure[branch]["units"].get(unit, 0) if branch in figure else None for figure in figures]
        row = [f"{branch}, {unit}"] + [count if count is not None else "--" for count in counts]
        if len(designs) == 2:
            row.append(change(*counts, scale=1, digits=0) if None not in counts else "--")
        rows.append(row)
    header = ["Branch, unit of the sinks", "Sinks"]
    if len(designs) == 2:
        header = ["Branch, unit of the sinks", "Sinks before", "Sinks after", "Change"]
    return header, rows


def group_table(designs, engine):
    stats = []
    for design in designs:
        count = Counter()
        power = Counter()
        for instance in design.power:
            if not REGISTER.match(design.cell(instance)):
                continue
            if design.unit[instance] == "spares and tie cells":
                continue
            if instance.startswith("u_union_find.") != engine:
                continue
            name = design.group(instance)
            count[name] += 1
            power[name] += design.watts(instance)
        stats.append((count, power))
    names = set().union(*(count.keys() for count, _ in stats))
    names = sorted(names, key=lambda name: (-stats[-1][1].get(name, 0.0), name))
    rows = []
    for name in names:
        row = [name]
        values = []
        for count, power in stats:
            if name in count:
                row += [count[name], milliwatts(power[name]), microwatts(power[name] / count[name])]
                values.append(power[name])
            else:
                row += ["--", "--", "--"]
                values.append(None)
        if len(designs) == 2:
            row.append(change(*values))
        rows.append(row)
    header = ["Register group", "Count", "mW", "uW each"]
    if len(designs) == 2:
        header = ["Register group", "Count before", "mW before", "uW each before",
                  "Count after", "mW after", "uW each after", "Change mW"]
    return header, rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(designs, rst):
    first = designs[0]
    traced = sum(first.traced.values())
    method = (
        "Cells named after a unit keep it. Unnamed logic and repair buffers take the "
        "unit of the registers, macro inputs and clock gate enables that their output "
        f"drives, traced back through the netlist level by level ({traced} cells of the "
        f"first table, {first.levels} levels). A cell that drives several units takes "
        "the unit with the most loads, and the engine top where engine units tie. "
        "Cells that reach no register stay under 'other, no unit'. Clock gates count to the unit that they gate and SRAM macros "
        "to memories."
    )
    header, rows = unit_rows(designs)
    render("Power by unit", method, header, rows, rst)
    header, rows = kind_rows(designs)
    render("Power by kind", "Registers are scan flops, and clock tree buffers are the cells found on the clock nets.",
           header, rows, rst)
    header, rows = branch_table(designs)
    note = ("Each clock gate heads its own branch, and a sink counts to the innermost gate above it. "
            "Buffer and gate power is that of the cells. Register power is the whole power of "
            "the registers clocked.")
    if len(designs) == 2:
        note += " The change adds the three."
    render("Clock tree by branch", note, header, rows, rst)
    header, rows = branch_unit_table(designs)
    render("Clock sinks by branch and unit", None, header, rows, rst)
    header, rows = group_table(designs, True)
    render("Register groups of the union-find engine",
           "Bit indices and the synthesis suffix are stripped, and threads and banks are merged.",
           header, rows, rst)
    header, rows = group_table(designs, False)
    render("Register groups of the other units", None, header, rows, rst)
    for design in designs:
        for branch, loads in design.clock_other_loads.items():
            print(f"warning: {len(loads)} clock loads of {branch} are neither buffer, gate nor sink, such as {loads[0]}")


def unit_rows(designs):
    sums = []
    for design in designs:
        count = Counter()
        power = Counter()
        for instance, unit in design.unit.items():
            count[unit] += 1
            power[unit] += design.watts(instance)
        sums.append((count, power))
    return rows_from(sums, "Unit", unit_sort_key)


def kind_rows(designs):
    sums = []
    for design in designs:
        count = Counter()
        power = Counter()
        for instance in design.power:
            kind = design.kind(instance)
            count[kind] += 1
            power[kind] += design.watts(instance)
        sums.append((count, power))
    return rows_from(sums, "Kind", KIND_ORDER.index)


def rows_from(sums, label, order):
    labels = sorted(set().union(*(count.keys() for count, _ in sums)), key=order)
    rows = []
    for name in labels + ["total"]:
        row = [name]
        values = []
        for count, power in sums:
            if name == "total":
                row.append(sum(count.values()))
                values.append(sum(power.values()))
            elif name in count:
                row.append(count[name])
                values.append(power[name])
            else:
                row.append("--")
                values.append(None)
        if len(sums) == 2:
            row = [row[0], row[1], row[2]]
            row += [milliwatts(value) if value is not None else "--" for value in values]
            row.append(change(*values))
        else:
            row.append(milliwatts(values[0]))
        rows.append(row)
    if len(sums) == 2:
        header = [label, "Cells before", "Cells after", "mW before", "mW after", "Change mW"]
    else:
        header = [label, "Cells", "mW"]
    return header, rows


def main():
    parser = argparse.ArgumentParser(
        description="Break the power of a routed block down by unit, kind, clock branch and register group.",
        usage="%(prog)s TABLE NETLIST [--compare OTHER_TABLE OTHER_NETLIST] [--rst]",
    )
    parser.add_argument("table", help="per-instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("netlist", help="routed structural netlist of the same block")
    parser.add_argument("--compare", nargs=2, metavar=("OTHER_TABLE", "OTHER_NETLIST"),
                        help="second table and netlist, given as after against the first")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    arguments = parser.parse_args()

    try:
        designs = [Design(arguments.table, arguments.netlist)]
        if arguments.compare:
            designs.append(Design(*arguments.compare))
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    report(designs, arguments.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
