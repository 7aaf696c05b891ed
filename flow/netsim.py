# ============================================================================
# netsim.py : gate netlist reader and pattern simulator
# ============================================================================

"""Reads a structural Verilog netlist of Liberty cells, flattens it and
evaluates every net over random patterns, one bit of a Python integer for
each pattern. Register outputs, macro outputs and input ports are the
leaves, and each leaf takes its patterns from a seed made of its name, so
that two netlists with the same register names get the same leaf values."""

import hashlib
import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def _groups(text):
    """Yields (kind, name, body) for each top-level group inside text."""
    position = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def _top_attributes(body):
    """Attributes of a group body, leaving out those of its subgroups."""
    flat = []
    depth = 0
    for character in body:
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        elif depth == 0:
            flat.append(character)
    attributes = {}
    for match in re.finditer(r'(\w+)\s*:\s*("([^"]*)"|[^;]*);', ''.join(flat)):
        value = match.group(3) if match.group(3) is not None else match.group(2).strip()
        attributes[match.group(1)] = value
    return attributes


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.widths = {}


def read_liberty(path, wanted=None):
    """Cells of a Liberty file: their input pins, output functions and
    whether they hold state. Bus pins are kept with their width."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    cells = {}
    library_body = next(_groups(text))[2]
    bus_types = {}
    for kind, name, body in _groups(library_body):
        if kind == 'type':
            attributes = _top_attributes(body)
            bus_types[name] = int(attributes.get('bit_width', '1'))
    for kind, name, body in _groups(library_body):
        if kind != 'cell' or (wanted is not None and name not in wanted):
            continue
        cell = Cell(name)
        for sub_kind, sub_name, sub_body in _groups(body):
            if sub_kind in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank'):
                cell.sequential = True
            elif sub_kind in ('pin', 'bus'):
                attributes = _top_attributes(sub_body)
                direction = attributes.get('direction')
                if sub_kind == 'bus':
                    cell.widths[sub_name] = bus_types.get(attributes.get('bus_type'), 1)
                if direction == 'input':
                    cell.inputs.append(sub_name)
                elif direction == 'output':
                    cell.outputs[sub_name] = attributes.get('function')
        cells[name] = cell
    return cells


def compile_function(expression, inputs):
    """Turns a Liberty function into Python source over the names
    v[PIN] and the all-ones mask m."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = '(%s|%s)' % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = '(%s^%s)' % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            left = '(%s&%s)' % (left, parse_unary())
        return left

    def parse_unary():
        if peek() == '!':
            take()
            value = '(m^%s)' % parse_unary()
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = '(m^%s)' % value
        return value

    def parse_atom():
        token = take()
        if token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError('unbalanced function %s' % expression)
            return value
        if token == '0':
            return '0'
        if token == '1':
            return 'm'
        if token not in inputs:
            raise ValueError('function %s names %s' % (expression, token))
        return 'v[%r]' % token

    source = parse_or()
    if position != len(tokens):
        raise ValueError('unparsed function %s' % expression)
    return source


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def _name(token):
    return token[1:] if token.startswith('\\') else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def _constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
    width = int(width)
    return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(width))]


def read_verilog(path):
    """Modules of a structural netlist. Connections are lists of bit names,
    most significant first, with constants as 1'b0 and 1'b1."""
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('//') and not token.startswith('/*')]
    modules = {}
    index = 0
    module = None

    def expression(start):
        """Parses one connection expression; returns (bits, next index)."""
        token = tokens[start]
        if token == '{':
            bits = []
            position = start + 1
            while tokens[position] != '}':
                part, position = expression(position)
                bits.extend(part)
                if tokens[position] == ',':
                    position += 1
            return bits, position + 1
        if "'" in token:
            return _constant_bits(token), start + 1
        name = _name(token)
        position = start + 1
        if position < len(tokens) and tokens[position] == '[':
            high = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                bits = ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
                return bits, position + 5
            return ['%s[%d]' % (name, high)], position + 3
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)], position
        return [name], position

    while index < len(tokens):
        token = tokens[index]
        if token == 'module':
            module = Module(_name(tokens[index + 1]))
            modules[module.name] = module
            index += 2
            if tokens[index] == '(':
                while tokens[index] != ')':
                    if tokens[index] not in ('(', ','):
                        module.ports.append(_name(tokens[index]))
                    index += 1
            while tokens[index] != ';':
                index += 1
            index += 1
        elif token == 'endmodule':
            module = None
            index += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            index += 1
            declared_range = None
            if tokens[index] == '[':
                declared_range = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ';':
                if tokens[index] != ',':
                    name = _name(tokens[index])
                    if token != 'wire':
                        module.directions[name] = token
                    if declared_range:
                        module.ranges[name] = declared_range
                index += 1
            index += 1
        elif token == 'assign':
            left, index = expression(index + 1)
            if tokens[index] != '=':
                raise ValueError('assign without = in %s' % module.name)
            right, index = expression(index + 1)
            if len(left) != len(right):
                raise ValueError('assign of %d bits to %d in %s' % (len(right), len(left), module.name))
            module.assigns.extend(zip(left, right))
            index += 1
        elif module is not None and re.match(r'[A-Za-z_\\]', token):
            master = _name(token)
            index += 1
            if tokens[index] == '#':
                depth = 0
                index += 1
                while True:
                    if tokens[index] == '(':
                        depth += 1
                    elif tokens[index] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                index += 1
            instance = _name(tokens[index])
            index += 1
            if tokens[index] != '(':
                raise ValueError('instance %s of %s has no connection list' % (instance, master))
            index += 1
            pins = {}
            while tokens[index] != ')':
                if tokens[index] == ',':
                    index += 1
                    continue
                if tokens[index] != '.':
                    raise ValueError('positional connection on %s' % instance)
                pin = _name(tokens[index + 1])
                index += 3
                if tokens[index] == ')':
                    bits = []
                else:
                    bits, index = expression(index)
                if tokens[index] != ')':
                    raise ValueError('connection of %s.%s not closed' % (instance, pin))
                pins[pin] = bits
                index += 1
            while tokens[index] != ';':
                index += 1
            index += 1
            module.instances.append((master, instance, pins))
        else:
            index += 1
    return modules


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------


class Netlist:
    """A flat netlist: cells with their master, input and output pins,
    and for each net its driver and loads. Net names carry the instance
    path of the module that holds them."""

    def __init__(self):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.inputs = []
        self.outputs = []
        self.port_nets = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def _pin_bits(cell, pin, bits):
    """Names each bit of a pin connection as the Liberty cell names it."""
    if len(bits) == 1 and pin not in cell.widths:
        return [(pin, bits[0])]
    match = re.match(r'(.*)\[(\d+)\]$', pin)
    if match and len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [('%s[%d]' % (pin, width - 1 - position), bit) for position, bit in enumerate(bits)]


def flatten(modules, top, cells):
    netlist = Netlist()

    def local(path, name):
        if name in ("1'b0", "1'b1"):
            return name
        return name if not path else '%s.%s' % (path, name)

    def expand(module, path, bindings):
        def net_of(name):
            if name in bindings:
                return bindings[name]
            return local(path, name)

        for left, right in module.assigns:
            source = net_of(right)
            target = net_of(left)
            if source != target:
                netlist.alias.setdefault(target, source)
        for master, instance, pins in module.instances:
            full = local(path, instance)
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, bits in pins.items():
                    if pin in child.ranges:
                        high, low = child.ranges[pin]
                        step = -1 if high >= low else 1
                        names = ['%s[%d]' % (pin, bit) for bit in range(high, low + step, step)]
                    elif len(bits) == 1:
                        names = [pin]
                    else:
                        raise ValueError('bus pin %s of %s without a range' % (pin, master))
                    for name, bit in zip(names, bits):
                        child_bindings[name] = net_of(bit)
                        netlist.port_nets[local(full, name)] = net_of(bit)
                expand(child, full, child_bindings)
                continue
            if master not in cells:
                raise ValueError('cell %s of %s is in no Liberty file' % (master, full))
            cell = cells[master]
            connections = {}
            for pin, bits in pins.items():
                for pin_bit, bit in _pin_bits(cell, pin, bits):
                    connections[pin_bit] = net_of(bit)
            netlist.cells[full] = (master, connections)

    top_module = modules[top]
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if port in top_module.ranges:
            high, low = top_module.ranges[port]
            step = -1 if high >= low else 1
            names = ['%s[%d]' % (port, bit) for bit in range(high, low + step, step)]
        else:
            names = [port]
        (netlist.inputs if direction == 'input' else netlist.outputs).extend(names)
    expand(top_module, '', {})

    for name, (master, connections) in netlist.cells.items():
        cell = cells[master]
        for pin, net in list(connections.items()):
            net = netlist.find(net)
            connections[pin] = net
            base = re.sub(r'\[\d+\]$', '', pin)
            if pin in cell.outputs or base in cell.outputs:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    for net in list(netlist.port_nets):
        netlist.port_nets[net] = netlist.find(netlist.port_nets[net])
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def register_name(instance):
    """A register's name without the mapping suffix that synthesis adds."""
    return instance.split('$')[0]


def _uniform(key, count):
    digest = b''
    block = 0
    while len(digest) * 8 < count:
        digest += hashlib.sha256(('%s/%d' % (key, block)).encode()).digest()
        block += 1
    return int.from_bytes(digest, 'little') & ((1 << count) - 1)


# Leaf densities by segment. Wide AND and OR terms, such as a bank's
# requests, change value only where their leaves are mostly 0 or mostly 1.
DENSITIES = (4, 1, 2, 3, 0)
SEGMENT   = 256


def leaf_patterns(key, count):
    """Patterns of a leaf, drawn from its name so that both netlists agree.
    Each segment of the patterns takes a density for the leaf, drawn from
    the leaf's name as well."""
    value = 0
    for start in range(0, count, SEGMENT):
        width = min(SEGMENT, count - start)
        choice = _uniform('%s#%d' % (key, start), 8) % len(DENSITIES) if start else 2
        words = [_uniform('%s@%d/%d' % (key, start, draw), width) for draw in range(4)]
        if choice == 0:
            bits = words[0] & words[1] & words[2] & words[3]
        elif choice == 1:
            bits = words[0] & words[1]
        elif choice == 2:
            bits = words[0]
        elif choice == 3:
            bits = words[0] | words[1]
        else:
            bits = words[0] | words[1] | words[2] | words[3]
        value |= bits << start
    return value


class Simulator:
    def __init__(self, netlist, cells, count=4096, held=None):
        self.netlist = netlist
        self.cells = cells
        self.count = count
        self.held = held or {}
        self.mask = (1 << count) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.functions = {}
        self.leaves = {}
        for name in netlist.inputs:
            self.values[netlist.find(name)] = self.draw('port:' + name)
            self.leaves[netlist.find(name)] = 'port:' + name

    def draw(self, key):
        """A leaf's patterns, with the bits that the held patterns fix."""
        value = leaf_patterns(key, self.count)
        if key in self.held:
            care, bits = self.held[key]
            value = (value & ~care) | (bits & care)
        return value

    def leaf(self, instance, pin):
        master = self.netlist.cells[instance][0]
        cell = self.cells[master]
        if cell.sequential and pin in ('Q', 'Q_N'):
            key = 'reg:' + register_name(instance)
            value = self.draw(key)
            return (value ^ self.mask) if pin == 'Q_N' else value, key
        key = 'out:%s/%s' % (instance, pin)
        return self.draw(key), key

    def value(self, net):
        """Value of a net, evaluating its fan-in cone first."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                key = 'free:' + current
                self.values[current] = leaf_patterns(key, self.count)
                self.leaves[current] = key
                stack.pop()
                continue
            instance, pin = driver
            master, connections = self.netlist.cells[instance]
            cell = self.cells[master]
            function = cell.outputs.get(pin)
            if cell.sequential or not function:
                self.values[current], self.leaves[current] = self.leaf(instance, pin)
                stack.pop()
                continue
            missing = [connections[input_pin] for input_pin in cell.inputs
                       if input_pin in connections and connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.functions.get((master, pin))
            if code is None:
                code = compile('lambda v, m: ' + compile_function(function, cell.inputs), master, 'eval')
                code = eval(code)
                self.functions[(master, pin)] = code
            inputs = {input_pin: self.values[connections[input_pin]] for input_pin in cell.inputs
                      if input_pin in connections}
            self.values[current] = code(inputs, self.mask)
            stack.pop()
        return self.values[net]

    def evaluate_all(self):
        for net in list(self.netlist.driver):
            self.value(net)
        for net in list(self.netlist.loads):
            self.value(net)
