#!/usr/bin/env python3
# ============================================================================
# eco_points.py : starvation guard points and patch on the routed base
# ============================================================================

import collections
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

PATTERNS    = 4096
SCENARIO    = 64
BANKS       = 8
THREADS     = 4
FANOUT      = 8
REQUESTERS  = ['ext', 'union', 'seq'] + ['t%d' % thread for thread in range(THREADS)]
CUT_INPUTS  = ['ext_req', 'union_req', 'seq_req']
UNION_FIND  = 'u_union_find'
PAIRS       = [(low, high) for low in range(THREADS) for high in range(low + 1, THREADS)]
CHECK_PATTERNS = PATTERNS + BANKS * len(PAIRS) * SCENARIO
FLAG_COPIES = 4
BUFFER_REACH = 150.0
SPARE_PREFIX = 'spare_'
ENGINE_GATE  = 'u_gate_engine.u_cell'
LEAF_REACH   = 90.0
THREAD_REACH = 250.0
TAP_REACH    = 90.0

# Gates that no spare master carries, as spare masters: the first part of
# each drives a new net that the second part reads.
DECOMPOSE = {
    'a21o_1': ('a21oi_1', 'inv_1'),
    'and3_1': ('nand3_1', 'inv_1'),
}
# Flops whose spare carries one more output, which stays open
WIDER = {'sdfrbpq_1': 'sdfrbp_1'}


def port_path(bank):
    return '%s.g_bank[%d].u_port' % (UNION_FIND, bank)


def thread_path(thread):
    return '%s.g_thread[%d].u_thread' % (UNION_FIND, thread)


# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

def read_cells():
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2')
    cells = netsim.read_liberty(os.path.join(platform, 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib'))
    sram = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lib')
    for macro in ('RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_1024x64_c2_bm_bist',
                  'RM_IHPSG13_2P_256x16_c2_bm_bist'):
        cells.update(netsim.read_liberty(os.path.join(sram, '%s_slow_1p08V_125C.lib' % macro)))
    return cells


def signature_index(simulator, netlist, mask):
    """Nets by value, with the polarity in which each carries it. Tie cells
    and constants are left out, since they carry no function."""
    index = collections.defaultdict(list)
    for net, value in simulator.values.items():
        if net.startswith("1'b"):
            continue
        driver = netlist.driver.get(net)
        if driver and netlist.cells[driver[0]][0].startswith('sg13g2_tie'):
            continue
        index[value].append((net, '+'))
        index[value ^ mask].append((net, '-'))
    return index


class Design:
    """A netlist with its simulator, which can be run again with cut
    points: nets whose values are drawn afresh, so that a bank's wide
    request terms take both values often."""

    def __init__(self, netlist, cells, held=None, lazy=False):
        self.netlist = netlist
        self.cells = cells
        self.cuts = {}
        self.held = held
        self.lazy = lazy
        self.run()

    def run(self):
        count = CHECK_PATTERNS if self.held else PATTERNS
        self.sim = netsim.Simulator(self.netlist, self.cells, count, self.held)
        self.sim.values.update(self.cuts)
        self.mask = self.sim.mask
        if not self.lazy:
            self.sim.evaluate_all()
            self.index = signature_index(self.sim, self.netlist, self.mask)

    def value(self, net):
        return self.sim.value(net)

    def port(self, path, pin):
        return self.sim.value(self.netlist.port_nets['%s.%s' % (path, pin)])

    def matches(self, value):
        return self.index.get(value, [])

    def fanout(self, net):
        return len(self.netlist.loads.get(net, []))

    def master(self, net):
        driver = self.netlist.driver.get(net)
        return self.netlist.cells[driver[0]][0] if driver else 'leaf'


def cut_inputs(designs, reference):
    """Draws each bank's external, union and sequencer requests afresh in
    every design, at every net that carries them in either polarity."""
    cuts = []
    for bank in range(BANKS):
        for pin in CUT_INPUTS:
            value = reference.port(port_path(bank), pin)
            fresh = netsim.leaf_patterns('cut:%d.%s' % (bank, pin), PATTERNS)
            cuts.append((value, fresh))
    for design in designs:
        design.cuts = {}
        for value, fresh in cuts:
            for net, polarity in design.matches(value):
                design.cuts[net] = fresh if polarity == '+' else fresh ^ design.mask
        design.run()


# ----------------------------------------------------------------------------
# Functions of the bank ports
# ----------------------------------------------------------------------------

def bank_select(design, thread, bank):
    """The thread's node selects the bank: node bits 6, 1 and 0."""
    path = port_path(bank)
    mask = design.mask
    value = mask
    for position, bit in ((2, 6), (1, 1), (0, 0)):
        node = design.port(path, 'thread_node[%d]' % (thread * 12 + bit))
        value &= node if (bank >> position) & 1 else node ^ mask
    return value


def requests(design, bank):
    path = port_path(bank)
    found = {
        'ext': design.port(path, 'ext_req'),
        'union': design.port(path, 'union_req'),
        'seq': design.port(path, 'seq_req'),
    }
    for thread in range(THREADS):
        found['t%d' % thread] = design.port(path, 'thread_req[%d]' % thread) & bank_select(design, thread, bank)
    return found


# ----------------------------------------------------------------------------
# Points in the routed base
# ----------------------------------------------------------------------------

def chain_roots(base, candidates):
    """Of the nets that carry one function, those that the others derive
    from through buffers and inverters."""
    names = {net for net, polarity in candidates}
    roots = []
    for net, polarity in candidates:
        driver = base.netlist.driver.get(net)
        if driver:
            master, connections = base.netlist.cells[driver[0]]
            if master.startswith(('sg13g2_buf', 'sg13g2_inv')) and connections.get('A') in names:
                continue
        roots.append((net, polarity))
    return sorted(roots)


def chain_point(base, candidates):
    """Of the nets that carry one request, the root; the priority chain
    reads it."""
    roots = chain_roots(base, candidates)
    return roots[0] if roots else None


def side_entries(plain, plain_units, base, units, contended, contended_units, points):
    """Pins where synthesis fed a request into a bank's grants beside its
    point, from the request's own inputs (a bank select, a thread request, a
    sequencer register), so that masking the point alone leaves them as they
    were. The grants are traced back to the nets that the point's inputs
    alone make, and the pins that read those nets are listed with the
    polarity in which each net carries the request."""
    netlist = plain.netlist
    cells = plain.cells
    found = {}

    def inputs_of(net):
        driver = netlist.driver.get(net)
        if not driver:
            return None
        master, connections = netlist.cells[driver[0]]
        cell = cells[master]
        if cell.sequential or not cell.inputs:
            return None
        return driver[0], [(pin, connections[pin]) for pin in cell.inputs if pin in connections]

    def upstream(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            gate = inputs_of(current)
            for pin, other in (gate[1] if gate else []):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return seen

    for bank in range(BANKS):
        path = port_path(bank)
        roots = []
        for pin in ['union_gnt', 'seq_gnt'] + ['thread_gnt[%d]' % thread for thread in range(THREADS)]:
            for design, reference in ((contended, contended_units), (base, units)):
                grants = chain_roots(design, design.matches(reference.port(path, pin)))
                if len(grants) <= 2:
                    roots.extend(net for net, polarity in grants)
        functions = {'seq': plain_units.port(path, 'seq_req')}
        for thread in range(THREADS - 1):
            functions['t%d' % thread] = (plain_units.port(path, 'thread_req[%d]' % thread)
                                         & bank_select(plain_units, thread, bank))
        for requester, function in sorted(functions.items()):
            point = points.get((bank, requester))
            if not point:
                continue
            merged = set()
            if point[0] == 'net':
                sources = upstream(point[1])
                stops = {point[1]}
            else:
                # A merged request has no point: its request and select nets
                # are the sources, and the gates already masked are left out.
                sources = set()
                for net, polarity in points[('form', bank, int(requester[1:]))]:
                    sources |= upstream(net) | {net}
                stops = set()
                merged = {instance for instance, pin, net, polarity in point[1]}

            # Point and its buffered or inverted copies
            stack = list(stops)
            while stack:
                for instance, pin in netlist.loads.get(stack.pop(), []):
                    master, connections = netlist.cells[instance]
                    if master.startswith(('sg13g2_buf', 'sg13g2_inv')):
                        for out in cells[master].outputs:
                            if connections.get(out) and connections[out] not in stops:
                                stops.add(connections[out])
                                stack.append(connections[out])

            # Nets that the point's inputs alone make
            derived = {}

            def alone(net):
                stack = [net]
                while stack:
                    current = stack[-1]
                    if current in derived:
                        stack.pop()
                        continue
                    if current in sources:
                        derived[current] = True
                        stack.pop()
                        continue
                    gate = inputs_of(current)
                    if gate is None or current in stops:
                        derived[current] = False
                        stack.pop()
                        continue
                    pending = [other for pin, other in gate[1] if other not in derived]
                    if pending:
                        stack.extend(pending)
                        continue
                    derived[current] = all(derived[other] for pin, other in gate[1])
                    stack.pop()
                return derived[net]

            entries = []
            seen = set()
            stack = [net for net in roots if net not in stops and not alone(net)]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                gate = inputs_of(current)
                if gate and gate[0] in merged:
                    continue
                for pin, other in (gate[1] if gate else []):
                    if other in stops:
                        continue
                    if alone(other):
                        entries.append((gate[0], pin, other))
                    else:
                        stack.append(other)
            mask = plain.mask
            for instance, pin, net in sorted(set(entries)):
                value = plain.value(net)
                if not (value & ~function & mask) or not (function & ~value & mask):
                    polarity = '+'
                elif not (~value & ~function & mask) or not (function & value):
                    polarity = '-'
                else:
                    raise SystemExit('eco_points: %s/%s reads a part of the %s request of bank %d in neither polarity'
                                     % (instance, pin, requester, bank))
                found.setdefault((bank, requester), []).append((instance, pin, net, polarity))
    return found


def describe(design, net, polarity):
    fanout = design.fanout(net)
    return '%s%s (%s, fanout %d, free %d)' % (polarity, net, design.master(net).replace('sg13g2_', ''),
                                            fanout, max(0, FANOUT - fanout))


def merged_points(base, units, bank, thread):
    """Where synthesis merged a thread's request into a larger gate, the
    gate's input that carries the bank select is the point, as long as
    another input of the same gate carries the thread's request."""
    path = port_path(bank)
    request_nets = {net: polarity for net, polarity in base.matches(units.port(path, 'thread_req[%d]' % thread))}
    select_nets = {net: polarity for net, polarity in base.matches(bank_select(units, thread, bank))}
    found = []
    for net, polarity in sorted(select_nets.items()):
        for instance, pin in base.netlist.loads.get(net, []):
            master, connections = base.netlist.cells[instance]
            if any(other in request_nets for other_pin, other in connections.items() if other_pin != pin):
                found.append((instance, pin, net, polarity))
    return found


def thread_home(places, thread):
    """Mean place of a thread's registers other than its wait counter, in um."""
    points = [place[1:] for name, place in places.items()
              if name.startswith('u_union_find.g_thread[%d].' % thread) and '$_' in name and '.wait_count' not in name]
    if not points:
        raise SystemExit('eco_points: no register of thread %d is placed' % thread)
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def find_points(base, units, plain, plain_units, contended, contended_units, report, places):
    points = {}
    report.append('Bank ports: nets that feed the priority chain, by requester')
    report.append('(+ carries the request, - its complement; free is the fanout left of 8)')
    for bank in range(BANKS):
        functions = requests(units, bank)
        plain_functions = requests(plain_units, bank)
        # The sequencer loses its bank to the external and union requests
        lose = plain_functions['ext'] | plain_functions['union']
        points[('seq_lose', bank)] = {net: polarity for net, polarity in base.matches(functions['ext'] | functions['union'])
                                      if plain.value(net) ^ (0 if polarity == '+' else plain.mask) == lose}
        report.append('bank %d' % bank)
        for requester in REQUESTERS:
            # A net that carries the request only while the cut points are
            # drawn afresh has merged another term into it, and is no point.
            candidates = [(net, polarity) for net, polarity in base.matches(functions[requester])
                          if plain.value(net) ^ (0 if polarity == '+' else plain.mask) == plain_functions[requester]]
            point = chain_point(base, candidates)
            others = [describe(base, net, polarity) for net, polarity in candidates if (net, polarity) != point]
            if point is None and requester.startswith('t'):
                thread = int(requester[1:])
                merged = merged_points(base, units, bank, thread) if thread < THREADS - 1 else []
                if not merged and thread < THREADS - 1:
                    raise SystemExit('eco_points: no point carries the %s request of bank %d' % (requester, bank))
                points[(bank, requester)] = ('pins', merged)
                path = port_path(bank)
                request_nets = base.matches(units.port(path, 'thread_req[%d]' % thread))
                select_nets = base.matches(bank_select(units, thread, bank))
                points[('form', bank, thread)] = (sorted(request_nets, key=lambda e: (base.fanout(e[0]), e))[0],
                                                  sorted(select_nets, key=lambda e: (base.fanout(e[0]), e))[0])

                report.append('  %-5s merged into %s' % (requester, ', '.join(
                    '%s/%s (select %s)' % (instance, pin, describe(base, net, polarity))
                    for instance, pin, net, polarity in merged) or 'other gates, and needs no mask'))
                # The merged request also forms the thread's grant at the
                # bank, which takes the mask as a whole.
                if thread == THREADS - 1:
                    continue
                grant = chain_point(contended, contended.matches(
                    contended_units.port(path, 'thread_gnt[%d]' % thread)))
                if grant is None:
                    raise SystemExit('eco_points: no net carries the thread %d grant of bank %d' % (thread, bank))
                points[('grant', bank, thread)] = grant
                report.append('  %-5s grant at %s' % ('', describe(base, *grant)))
                continue
            if point is None and requester == 'seq':
                raise SystemExit('eco_points: no net carries the sequencer request of bank %d' % bank)
            if point is not None and requester not in ('ext', 'union'):
                points[(bank, requester)] = ('net',) + point
            report.append('  %-5s %-44s %s' % (requester, describe(base, *point) if point else 'none',
                                               ('copies: ' + ', '.join(others[:4]) + (' ...' if len(others) > 4 else ''))
                                               if others else ''))
    for (bank, requester), entries in sorted(side_entries(plain, plain_units, base, units, contended,
                                                          contended_units, points).items()):
        points[('side', bank, requester)] = entries
        report.append('bank %d %s enters the chain beside its point at %s' % (bank, requester, ', '.join(
            '%s/%s (%s%s)' % (instance, pin, polarity, net) for instance, pin, net, polarity in entries)))
    for bank in range(BANKS):
        grant = plain_units.port(port_path(bank), 'seq_gnt')
        points[('seq_grant', bank)] = {net for net, polarity in plain.matches(grant)}
    report.append('')
    report.append('Threads: request, bank select, lost cycle and first wait bit')
    for thread in range(THREADS):
        path = thread_path(thread)
        request_nets = base.matches(units.port(path, 'bank_req'))
        request_names = {net for net, _ in request_nets}
        lost_nets = []
        for design, reference in ((base, units), (plain, plain_units)):
            lost = reference.port(path, 'bank_req') & (reference.port(path, 'bank_gnt') ^ reference.mask)
            lost_nets = [entry for entry in design.matches(lost) if entry[0] not in request_names]
            if lost_nets:
                break
        if not lost_nets:
            raise SystemExit('eco_points: no net carries the lost cycle of thread %d' % thread)
        # The loss count loads the lost cycle twice and stands beside the
        # thread's registers (thread_homes), so the copy with room for two
        # loads whose driver is nearest the thread's home is taken, then the
        # one with most free fanout. A copy driven beside the wait counter
        # may lie hundreds of um from the thread (run release-6: 0.43 ns).
        home = thread_home(places, thread)

        def distance(net):
            driver = base.netlist.driver.get(net)
            if driver is None or driver[0] not in places:
                return float('inf')
            x, y = places[driver[0]][1:]
            return abs(x - home[0]) + abs(y - home[1])

        roomy = [entry for entry in lost_nets if FANOUT - base.fanout(entry[0]) >= 2] or lost_nets
        lost_net = sorted(roomy, key=lambda entry: (distance(entry[0]), base.fanout(entry[0]), entry[0]))[0]
        points[('lost', thread)] = lost_net
        report.append('thread %d' % thread)
        report.append('  request     %s' % ', '.join(describe(base, *entry) for entry in request_nets[:4]))
        selects = []
        for bank in range(BANKS):
            nets = base.matches(bank_select(units, thread, bank))
            selects.append('%d:%s' % (bank, nets[0][1] + nets[0][0] if nets else 'none'))
        report.append('  bank select %s' % ' '.join(selects))
        report.append('  lost cycle  %s' % ', '.join(describe(base, *entry) for entry in lost_nets[:5]))
        report.append('  loss count  reads %s, driven %.0f um from the thread\'s home at (%.0f, %.0f) um'
                      % (describe(base, *lost_net), distance(lost_net[0]), home[0], home[1]))
    report.append('')
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    """New cells and changed pin connections on a copy of the base
    netlist. Every new cell has a purpose, which the report lists."""

    def __init__(self, netlist, cells, masters=None):
        self.netlist = netlist
        self.cells = cells
        self.masters = masters
        self.new_cells = []
        self.new_nets = []
        self.rewires = []
        self.masks = {}
        self.copies = {}

    def net(self, hint):
        name = 'eco_net_%s' % hint
        self.new_nets.append(name)
        return name

    def cell(self, master, name, pins, purpose):
        if self.masters is not None and 'sg13g2_' + master not in self.masters:
            return self.spare_cell(master, name, pins, purpose)
        connections = {}
        for pin, net in pins.items():
            connections[pin] = net
        self.netlist.cells[name] = ('sg13g2_' + master, connections)
        cell = self.cells['sg13g2_' + master]
        for pin, net in connections.items():
            if pin in cell.outputs:
                self.netlist.driver[net] = (name, pin)
            else:
                self.netlist.loads.setdefault(net, []).append((name, pin))
        self.new_cells.append((name, 'sg13g2_' + master, connections, purpose))
        return name

    def spare_cell(self, master, name, pins, purpose):
        """A gate built from spare masters, or a flop on a spare with an
        output more."""
        if master in WIDER:
            return self.cell(WIDER[master], name, pins, purpose)
        if master not in DECOMPOSE:
            raise SystemExit('eco_points: no spare master carries %s' % master)
        first, second = DECOMPOSE[master]
        output = 'X' if 'X' in pins else 'Y'
        inner = self.net(name.replace('.', '_') + '_n')
        inputs = {pin: net for pin, net in pins.items() if pin != output}
        inputs['Y'] = inner
        self.cell(first, name + '_n', inputs, purpose + ' (inverted part)')
        return self.cell(second, name, {'A': inner, 'Y': pins[output]}, purpose + ' (output inverter)')

    def masked_copy(self, bank, thread, source, polarity, kind, control):
        """The source net masked for a thread at a bank, made once."""
        key = (bank, thread, source)
        if key in self.copies:
            return self.copies[key]
        index = sum(1 for other in self.copies if other[:2] == (bank, thread))
        out = self.net('b%d_t%d_masked%d' % (bank, thread, index))
        name = 'eco_b%d_t%d_mask%d' % (bank, thread, index)
        purpose = 'bank %d: thread %d request masked%s' % (bank, thread, '' if polarity == '+' else ', complement')
        if kind == 'block' and polarity == '+':
            self.cell('nor2b_1', name, {'A': control, 'B_N': source, 'Y': out}, purpose)
        elif kind == 'block':
            self.cell('or2_1', name, {'A': control, 'B': source, 'X': out}, purpose)
        elif polarity == '+':
            self.cell('and2_1', name, {'A': source, 'B': control, 'X': out}, purpose)
        else:
            self.cell('nand2b_1', name, {'A_N': source, 'B': control, 'Y': out}, purpose)
        self.copies[key] = out
        return out

    def undo(self):
        instance, pin, old, new = self.rewires.pop()
        master, connections = self.netlist.cells[instance]
        self.netlist.loads[new].remove((instance, pin))
        connections[pin] = old
        self.netlist.loads.setdefault(old, []).append((instance, pin))

    def drop_unused(self):
        """Masked copies that no pin took are removed again."""
        for key, net in list(self.copies.items()):
            if self.netlist.loads.get(net):
                continue
            name = self.netlist.driver.pop(net)[0]
            master, connections = self.netlist.cells.pop(name)
            for pin, other in connections.items():
                if other != net:
                    self.netlist.loads[other].remove((name, pin))
            self.new_cells = [cell for cell in self.new_cells if cell[0] != name]
            self.new_nets.remove(net)
            del self.copies[key]

    def move_load(self, instance, pin, net):
        """A load moves to another net; a base pin is listed as moved."""
        if any(instance == name for name, master, connections, purpose in self.new_cells):
            master, connections = self.netlist.cells[instance]
            self.netlist.loads[connections[pin]].remove((instance, pin))
            connections[pin] = net
            self.netlist.loads.setdefault(net, []).append((instance, pin))
        else:
            self.rewire(instance, pin, net)

    def rewire(self, instance, pin, net):
        master, connections = self.netlist.cells[instance]
        old = connections[pin]
        self.netlist.loads[old].remove((instance, pin))
        connections[pin] = net
        self.netlist.loads.setdefault(net, []).append((instance, pin))
        self.rewires.append((instance, pin, old, net))


def reset_nets(base):
    """For each thread, the reset net of its own registers with most free
    fanout, for the two new registers. Registers without a reset have their
    reset pin on a tie cell, which is left out."""
    found = {}
    for thread in range(THREADS):
        prefix = thread_path(thread) + '.'
        nets = {connections['RESET_B'] for name, (master, connections) in base.netlist.cells.items()
                if name.startswith(prefix) and 'RESET_B' in connections
                and not base.master(connections['RESET_B']).startswith('sg13g2_tie')}
        found[thread] = sorted(nets, key=lambda net: (base.fanout(net), net))[0]
    return found


def build_patch(base, points, cells, resets, masters):
    netlist = base.netlist
    patch = Patch(netlist, cells, masters)
    starving = {}

    # Loss count of each thread
    for thread in range(THREADS):
        path = thread_path(thread)
        tag = 'lc%d' % thread
        lost, polarity = points[('lost', thread)]
        wait0 = '%s.wait_count[0]' % path
        count = ['%s.loss_count[%d]' % (path, bit) for bit in range(2)]
        count_n = patch.net('%s_q0_n' % tag)
        next_bits = [patch.net('%s_d%d' % (tag, bit)) for bit in range(2)]
        patch.cell('sdfrbp_1', '%s.loss_count[0]$_DFFE_PP0P_' % path,
                   {'D': next_bits[0], 'Q': count[0], 'Q_N': count_n, 'RESET_B': resets[thread]},
                   'thread %d loss count, bit 0' % thread)
        patch.cell('sdfrbpq_1', '%s.loss_count[1]$_DFFE_PP0P_' % path,
                   {'D': next_bits[1], 'Q': count[1], 'RESET_B': resets[thread]},
                   'thread %d loss count, bit 1' % thread)
        step0 = patch.net('%s_s0' % tag)
        patch.cell('a21o_1', 'eco_%s_s0' % tag, {'A1': count_n, 'A2': wait0, 'B1': count[1], 'X': step0},
                   'thread %d: bit 0 sets on a loss after the first, and from 2' % thread)
        any_count = patch.net('%s_any' % tag)
        patch.cell('or2_1', 'eco_%s_any' % tag, {'A': count[0], 'B': count[1], 'X': any_count},
                   'thread %d: count is not zero' % thread)
        if polarity == '+':
            patch.cell('and2_1', 'eco_%s_d0' % tag, {'A': lost, 'B': step0, 'X': next_bits[0]},
                       'thread %d: bit 0 next, cleared on a cycle without loss' % thread)
            patch.cell('and2_1', 'eco_%s_d1' % tag, {'A': lost, 'B': any_count, 'X': next_bits[1]},
                       'thread %d: bit 1 next, cleared on a cycle without loss' % thread)
        else:
            patch.cell('nor2b_1', 'eco_%s_d0' % tag, {'A': lost, 'B_N': step0, 'Y': next_bits[0]},
                       'thread %d: bit 0 next, cleared on a cycle without loss' % thread)
            patch.cell('nor2b_1', 'eco_%s_d1' % tag, {'A': lost, 'B_N': any_count, 'Y': next_bits[1]},
                       'thread %d: bit 1 next, cleared on a cycle without loss' % thread)
        # Thread 1's flag reaches three guard inputs in each bank, so each
        # copy serves two banks and stays within the fanout limit of 8.
        copies = []
        share = BANKS // FLAG_COPIES
        for copy in range(FLAG_COPIES):
            net = patch.net('%s_starving%d' % (tag, copy))
            patch.cell('and2_1', 'eco_%s_starving%d' % (tag, copy), {'A': count[0], 'B': count[1], 'X': net},
                       'thread %d starving (count at 3), banks %d to %d' % (thread, share * copy, share * copy + share - 1))
            copies.append(net)
        starving[thread] = copies

    # Guard of each bank port
    for bank in range(BANKS):
        tag = 'b%d' % bank
        flag = [starving[thread][bank // (BANKS // FLAG_COPIES)] for thread in range(THREADS)]

        # Each thread's request in true polarity, for the starving terms
        request = {}
        for thread in range(THREADS):
            point = points[(bank, 't%d' % thread)]
            if point[0] == 'net' and point[2] == '+':
                request[thread] = point[1]
                continue
            net = patch.net('%s_t%d' % (tag, thread))
            if point[0] == 'net':
                patch.cell('inv_1', 'eco_%s_t%d_true' % (tag, thread), {'A': point[1], 'Y': net},
                           'bank %d: thread %d request in true polarity' % (bank, thread))
            else:
                thread_request, select = points[('form', bank, thread)]
                pins = {'A': thread_request[0], 'B': select[0], 'X': net}
                master = 'and2_1'
                if thread_request[1] == '-' and select[1] == '+':
                    pins, master = {'A': thread_request[0], 'B_N': select[0], 'Y': net}, 'nor2b_1'
                elif thread_request[1] == '+' and select[1] == '-':
                    pins, master = {'A': select[0], 'B_N': thread_request[0], 'Y': net}, 'nor2b_1'
                elif thread_request[1] == '-' and select[1] == '-':
                    pins, master = {'A': thread_request[0], 'B': select[0], 'Y': net}, 'nor2_1'
                patch.cell(master, 'eco_%s_t%d_form' % (tag, thread), pins,
                           'bank %d: thread %d request, which synthesis merged into the chain' % (bank, thread))
            request[thread] = net

        calm = []
        for half in range(2):
            first, second = 2 * half, 2 * half + 1
            net = patch.net('%s_calm%d' % (tag, half))
            patch.cell('a22oi_1', 'eco_%s_calm%d' % (tag, half),
                       {'A1': flag[first], 'A2': request[first], 'B1': flag[second], 'B2': request[second], 'Y': net},
                       'bank %d: neither thread %d nor %d requests while starving' % (bank, first, second))
            calm.append(net)

        # What masks each requester: the sequencer yields to any starving
        # thread, thread i to a starving thread above it while not starving
        # itself. Thread 3 is below every other thread, so it needs none.
        masks = {}
        not_starving1 = patch.net('%s_s1n' % tag)
        patch.cell('nand2_1', 'eco_%s_s1n' % tag, {'A': flag[1], 'B': request[1], 'Y': not_starving1},
                   'bank %d: thread 1 does not request while starving' % bank)
        block0 = patch.net('%s_t0_block' % tag)
        patch.cell('a21oi_1', 'eco_%s_t0_block' % tag,
                   {'A1': not_starving1, 'A2': calm[1], 'B1': flag[0], 'Y': block0},
                   'bank %d: thread 0 yields to a starving thread 1, 2 or 3' % bank)
        masks['t0'] = ('block', block0)
        block1 = patch.net('%s_t1_block' % tag)
        patch.cell('nor2_1', 'eco_%s_t1_block' % tag, {'A': flag[1], 'B': calm[1], 'Y': block1},
                   'bank %d: thread 1 yields to a starving thread 2 or 3' % bank)
        masks['t1'] = ('block', block1)
        allow2 = patch.net('%s_t2_allow' % tag)
        patch.cell('nand3b_1', 'eco_%s_t2_allow' % tag, {'A_N': flag[2], 'B': flag[3], 'C': request[3], 'Y': allow2},
                   'bank %d: thread 2 yields to a starving thread 3' % bank)
        masks['t2'] = ('allow', allow2)

        seq_kind, seq_net, seq_polarity = points[(bank, 'seq')]
        seq_masked = patch.net('%s_seq' % tag)
        if seq_polarity == '+':
            patch.cell('and3_1', 'eco_%s_seq' % tag, {'A': seq_net, 'B': calm[0], 'C': calm[1], 'X': seq_masked},
                       'bank %d: sequencer request masked by a starving thread' % bank)
        else:
            patch.cell('nand3b_1', 'eco_%s_seq' % tag, {'A_N': seq_net, 'B': calm[0], 'C': calm[1], 'Y': seq_masked},
                       'bank %d: sequencer request masked by a starving thread, complement' % bank)
        # The sequencer's wait counter reads the request with the grant, and
        # keeps the request unmasked: it waits while a starving thread wins.
        # A load is the counter's where another input carries the grant, or
        # where it reaches only the bank's wait counter and longest wait.
        grant_nets = points[('seq_grant', bank)]
        counters = ('%s.seq_wait[' % port_path(bank), '%s.max_wait[' % port_path(bank))
        seq_loads = []
        for instance, pin in netlist.loads.get(seq_net, []):
            master, connections = netlist.cells[instance]
            inputs = [net for other, net in connections.items() if other != pin and other not in cells[master].outputs]
            reached = reached_registers(netlist, cells, instance)
            if any(net in grant_nets for net in inputs) or (reached and all(name.startswith(counters) for name in reached)):
                print('eco_points: bank %d keeps %s/%s on the unmasked sequencer request' % (bank, instance, pin))
                continue
            seq_loads.append((instance, pin))
        moves = [(seq_loads, seq_masked)]

        # Where synthesis formed the sequencer's loss of the bank from the
        # external and union requests alone, the sequencer and its wait
        # counter read that loss, which then takes a starving thread as
        # well. The threads keep it as it is.
        for index, (lose_net, lose_polarity) in enumerate(sorted(points[('seq_lose', bank)].items())):
            lose_loads = [(instance, pin) for instance, pin in netlist.loads.get(lose_net, [])
                          if all(name.startswith(('%s.u_sequencer.' % UNION_FIND,) + counters)
                                 for name in reached_registers(netlist, cells, instance) or ['none'])]
            if not lose_loads:
                continue
            guarded = patch.net('%s_seq_lose%d' % (tag, index))
            if lose_polarity == '+':
                patch.cell('nand3b_1', 'eco_%s_seq_lose%d' % (tag, index), {'A_N': lose_net, 'B': calm[0], 'C': calm[1], 'Y': guarded},
                           'bank %d: the sequencer also loses to a starving thread' % bank)
            else:
                patch.cell('and3_1', 'eco_%s_seq_lose%d' % (tag, index), {'A': lose_net, 'B': calm[0], 'C': calm[1], 'X': guarded},
                           'bank %d: the sequencer also loses to a starving thread, complement' % bank)
            moves.append((lose_loads, guarded))
            print('eco_points: bank %d guards the sequencer loss %s%s at %s' % (bank, lose_polarity, lose_net, ', '.join(
                '%s/%s' % load for load in lose_loads)))
        for index, (instance, pin, source, polarity) in enumerate(points.get(('side', bank, 'seq'), [])):
            side = patch.net('%s_seq_side%d' % (tag, index))
            if polarity == '+':
                patch.cell('and3_1', 'eco_%s_seq_side%d' % (tag, index), {'A': source, 'B': calm[0], 'C': calm[1], 'X': side},
                           'bank %d: part of the sequencer request masked where it enters the chain' % bank)
            else:
                patch.cell('nand3b_1', 'eco_%s_seq_side%d' % (tag, index),
                           {'A_N': source, 'B': calm[0], 'C': calm[1], 'Y': side},
                           'bank %d: part of the sequencer request masked where it enters the chain, complement' % bank)
            moves.append(([(instance, pin)], side))

        for thread in range(3):
            kind, net = masks['t%d' % thread]
            patch.masks[(bank, thread)] = (kind, net)
            point = points[(bank, 't%d' % thread)]
            if point[0] == 'net':
                targets = [(point[1], point[2], [(instance, pin) for instance, pin in netlist.loads.get(point[1], [])])]
            else:
                targets = [(select, polarity, [(instance, pin)]) for instance, pin, select, polarity in point[1]]
                grant, grant_polarity = points[('grant', bank, thread)]
                targets.append((grant, grant_polarity, list(netlist.loads.get(grant, []))))
            for instance, pin, source, polarity in points.get(('side', bank, 't%d' % thread), []):
                targets.append((source, polarity, [(instance, pin)]))
            for source, polarity, loads in targets:
                moves.append((loads, patch.masked_copy(bank, thread, source, polarity, kind, net)))

        new_names = {name for name, _, _, _ in patch.new_cells}
        for loads, net in moves:
            for instance, pin in loads:
                if instance not in new_names:
                    patch.rewire(instance, pin, net)
    build_revision(base, patch)
    return patch


# ----------------------------------------------------------------------------
# Revision register
# ----------------------------------------------------------------------------

def register_output(base, register):
    for name, (master, connections) in base.netlist.cells.items():
        if netsim.register_name(name) == register and 'Q' in connections:
            return name, connections
    raise SystemExit('eco_points: no register %s in the base' % register)


def carrier(base, value, report_name):
    """The net that carries a value in true polarity with most free fanout,
    or its complement where no net carries it true. An input port's own net
    comes last, since its port buffer should stay its only load."""
    ports = set(base.netlist.inputs)
    found = sorted(base.matches(value), key=lambda entry: (entry[1] != '+', entry[0] in ports,
                                                           base.fanout(entry[0]), entry[0]))
    if not found:
        raise SystemExit('eco_points: no net carries %s' % report_name)
    return found[0]


def build_revision(base, patch):
    """REVISION at word 8 reads 1: bit 0 of the read data register also
    sets on a read of word 8, where the base reads 0."""
    mask = base.mask
    address = {}
    for bit in (2, 3, 4, 5, 6, 7):
        net, polarity = carrier(base, base.value('cfg_addr[%d]' % bit), 'cfg_addr[%d]' % bit)
        if polarity != '+':
            raise SystemExit('eco_points: cfg_addr[%d] is carried only inverted' % bit)
        address[bit] = net
    ack_name, ack = register_output(base, 'u_regs.cfg_ack')
    reset = base.value(ack['RESET_B'])
    read = base.value('cfg_req') & (base.value(ack['Q']) ^ mask) & (base.value('cfg_we') ^ mask) & reset
    read_net, read_polarity = carrier(base, read, 'the register read strobe')
    flop, connections = register_output(base, 'u_regs.cfg_rdata[0]')
    old = connections['D']

    high = patch.net('revision_high')
    patch.cell('nor3_1', 'eco_revision_high', {'A': address[7], 'B': address[6], 'C': address[4], 'Y': high},
               'REVISION: address bits 7, 6 and 4 are 0')
    word = patch.net('revision_word')
    patch.cell('nor2b_1', 'eco_revision_word', {'A': address[2], 'B_N': address[5], 'Y': word},
               'REVISION: address bit 5 is 1 and bit 2 is 0')
    strobe = patch.net('revision_read')
    if read_polarity == '+':
        patch.cell('nor2b_1', 'eco_revision_read', {'A': address[3], 'B_N': read_net, 'Y': strobe},
                   'REVISION: a read with address bit 3 at 0')
    else:
        patch.cell('nor2_1', 'eco_revision_read', {'A': address[3], 'B': read_net, 'Y': strobe},
                   'REVISION: a read with address bit 3 at 0')
    select = patch.net('revision_select_n')
    patch.cell('nand3_1', 'eco_revision_select', {'A': high, 'B': word, 'C': strobe, 'Y': select},
               'REVISION: a read of offset 0x20, complement')
    data = patch.net('revision_data')
    patch.cell('nand2b_1', 'eco_revision_data', {'A_N': old, 'B': select, 'Y': data},
               'REVISION: read data bit 0 is also 1 on a read of offset 0x20')
    patch.rewire(flop, 'D', data)


# ----------------------------------------------------------------------------
# Comparison with revision B
# ----------------------------------------------------------------------------

def cone_registers(netlist, cells, net):
    seen = set()
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if not driver:
            continue
        master, connections = netlist.cells[driver[0]]
        if cells[master].sequential:
            found.add(netsim.register_name(driver[0]))
            continue
        stack.extend(net for pin, net in connections.items() if pin not in cells[master].outputs)
    return found


def reached_registers(netlist, cells, instance):
    """Registers that an instance's outputs reach through logic."""
    found = set()
    seen = set()
    master, connections = netlist.cells[instance]
    stack = [net for pin, net in connections.items() if pin in cells[master].outputs]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in netlist.loads.get(current, []):
            load_master, load_connections = netlist.cells[load]
            if load_master not in cells:
                continue
            if cells[load_master].sequential:
                found.add(netsim.register_name(load))
                continue
            stack.extend(net for other, net in load_connections.items() if other in cells[load_master].outputs)
    return found


def contention_patterns(units_netlist, cells):
    """Patterns beyond the random ones in which two threads request one bank
    and the higher one is starving, with the bank's external and union
    requesters idle, and the sequencer idle in half of them, for every bank
    and pair of threads. Random patterns
    seldom reach a low-priority grant, since the external requests of a bank
    are an OR of many registers."""
    held = {}

    def hold(register, start, value, width=SCENARIO):
        key = 'reg:' + register
        care, bits = held.get(key, (0, 0))
        segment = ((1 << width) - 1) << start
        held[key] = (care | segment, (bits & ~segment) | (segment if value else 0))

    start = PATTERNS
    for bank in range(BANKS):
        idle = set()
        for pin in ('ext_req', 'union_req'):
            idle |= cone_registers(units_netlist, cells, units_netlist.port_nets['%s.%s' % (port_path(bank), pin)])
        sequencer = cone_registers(units_netlist, cells, units_netlist.port_nets['%s.seq_req' % port_path(bank)])
        for low, high in PAIRS:
            for register in idle:
                hold(register, start, 0)
            for register in sequencer:
                hold(register, start, 0, SCENARIO // 2)
            for thread in (low, high):
                path = thread_path(thread)
                hold('%s.state[0]' % path, start, 1)
                hold('%s.state[1]' % path, start, 0)
                for position, bit in ((2, 6), (1, 1), (0, 0)):
                    hold('%s.address[%d]' % (path, bit), start, (bank >> position) & 1)
            for bit in range(2):
                hold('%s.loss_count[%d]' % (thread_path(high), bit), start, 1)
            start += SCENARIO
    return held


def endpoints(design, select=None):
    """Values at the register data and reset inputs, macro inputs and output
    ports, or at those whose key contains one of the words in select. A
    register without a reset pin reads as never reset."""
    found = {}
    netlist = design.netlist

    def wanted(key):
        return select is None or any(word in key for word in select)

    for name, (master, connections) in netlist.cells.items():
        cell = design.cells[master]
        if cell.sequential and 'D' in connections:
            key = 'reg:' + netsim.register_name(name)
            if wanted(key):
                found[key] = design.value(connections['D'])
                reset = connections.get('RESET_B')
                found['reset:' + key[4:]] = design.value(reset) if reset else design.mask
        elif master.startswith('RM_IHPSG13'):
            for pin, net in connections.items():
                key = 'macro:%s/%s' % (name, pin)
                if pin not in cell.outputs and not pin.rstrip('0123456789[]').endswith('CLK') and wanted(key):
                    found[key] = design.value(net)
    for port in netlist.outputs:
        key = 'port:' + port
        if wanted(key) and not port.startswith('scan_out'):
            found[key] = design.value(netlist.find(port))
    return found


def compare(patched, reference, select=None):
    have = endpoints(patched, select)
    want = endpoints(reference, select)
    missing = sorted(set(want) - set(have))
    extra = sorted(set(have) - set(want))
    differ = sorted(key for key in set(have) & set(want) if have[key] != want[key])
    return differ, missing, extra


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 7:
        raise SystemExit('eco_points.py BASE_V BASE_DEF BASE_UNITS_V NEW_UNITS_V REPORT EDITS_TCL\n'
                         'The base netlist and DEF are those of the routed base, the unit netlists those of\n'
                         'both revisions with the units kept apart. The report lists the points, the spares\n'
                         'used and their purpose, and the edits connect them as layout commands.')
    base_file, base_def, units_file, new_units_file, report_file, edits_file = sys.argv[1:]
    cells = read_cells()
    base_netlist = netsim.flatten(netsim.read_verilog(base_file), 'mru', cells)
    spares = drop_spares(base_netlist)
    units_netlist = netsim.flatten(netsim.read_verilog(units_file), 'mru', cells)
    plain = Design(base_netlist, cells)
    plain_units = Design(units_netlist, cells)
    base = Design(base_netlist, cells)
    units = Design(units_netlist, cells)
    cut_inputs([base, units], units)

    report = []
    held = contention_patterns(units_netlist, cells)
    contended = Design(base_netlist, cells, held)
    contended_units = Design(units_netlist, cells, held)
    places = read_places(base_def)
    points = find_points(base, units, plain, plain_units, contended, contended_units, report, places)

    patched_netlist = copy.deepcopy(base_netlist)
    patched_base = Design(patched_netlist, cells)
    masters = set(spares.values())
    patch = build_patch(patched_base, points, cells, reset_nets(patched_base), masters)
    split = split_fanout(patch, patched_netlist)
    tapped, beside = tap_weak_nets(patch, patched_netlist, places, spares)
    usable = clocked_spares(base_netlist, cells, places, spares)
    mapping, targets = assign_spares(patch, patched_netlist, places, usable, beside=beside)
    buffers, heavy = buffer_long_nets(patch, patched_netlist, places, usable, mapping)
    mapping, targets = assign_spares(patch, patched_netlist, places, usable, mapping, heavy, beside)
    new_units_netlist = netsim.flatten(netsim.read_verilog(new_units_file), 'mru', cells)
    reference = Design(new_units_netlist, cells, held, lazy=True)
    differ, missing, extra = compare(Design(patched_netlist, cells, held, lazy=True), reference)
    plain_differ = compare(Design(patched_netlist, cells), Design(new_units_netlist, cells))[0]
    differ = sorted(set(differ) | set(plain_differ))
    report.append('Comparison with the revision B netlist on %d random and %d contention patterns: '
                  '%d endpoints differ, %d missing, %d extra'
                  % (PATTERNS, CHECK_PATTERNS - PATTERNS, len(differ), len(missing), len(extra)))
    report.extend('  differs: %s' % key for key in differ[:20])
    report.extend('  missing: %s' % key for key in missing[:20])
    report.extend('  extra: %s' % key for key in extra[:20])
    report.append('')
    if differ or missing or extra:
        with open(report_file, 'w') as handle:
            handle.write('\n'.join(report) + '\n')
        raise SystemExit('eco_points: the patched netlist differs from revision B, see %s' % report_file)

    report.append('Base nets over the fanout limit of %d, whose new loads a spare buffer drives: %d' % (FANOUT, len(split)))
    report.extend('  %s, %d loads, %d moved to the buffer' % entry for entry in split)
    report.append('')
    report.append('Base nets of over %.0f um on a gate of the smallest drive, whose new loads a spare buffer '
                  'beside the gate drives: %d' % (BUFFER_REACH, len(tapped)))
    report.extend('  %s (%s), %.0f um, %d new loads' % entry for entry in tapped)
    report.append('')
    report.append('Nets of over %.0f um that a spare buffer drives: %d' % (BUFFER_REACH, len(buffers)))
    report.extend('  %s, %.0f um, %d loads, from %s' % entry for entry in buffers)
    report.append('')
    used = collections.Counter(master for name, master, connections, purpose in patch.new_cells)
    free = collections.Counter(spares.values())
    report.append('Spares used: %d of %d, of which %d registers; pins moved to a new net: %d'
                  % (len(patch.new_cells), len(spares),
                     sum(1 for cell in patch.new_cells if cells[cell[1]].sequential), len(patch.rewires)))
    report.append('  %-18s %6s %6s %6s' % ('master', 'placed', 'used', 'left'))
    for master in sorted(free):
        report.append('  %-18s %6d %6d %6d' % (master, free[master], used[master], free[master] - used[master]))
    report.append('')
    report.append('Spare of each new cell, with its distance from the mean place of the cells that it connects to (um)')
    distances = []
    for name, master, connections, purpose in patch.new_cells:
        spare = mapping[name]
        target = targets.get(name, places[spare][1:])
        distance = abs(places[spare][1] - target[0]) + abs(places[spare][2] - target[1])
        distances.append(distance)
        report.append('  %-30s %-46s %6.1f  %s' % (spare, name, distance, purpose))
    report.append('  largest distance %.1f um, mean %.1f um' % (max(distances), sum(distances) / len(distances)))
    report.append('')
    report.append('Pins moved to a new net')
    for instance, pin, old, new in patch.rewires:
        report.append('  %s/%s from %s to %s' % (instance, pin, old, new))
    with open(report_file, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    write_edits(patch, cells, edits_file, mapping)
    print('eco_points: %d spares used, %d registers, %d pins moved, netlist equal to revision B on %d patterns'
          % (len(patch.new_cells), sum(1 for cell in patch.new_cells if cells[cell[1]].sequential),
             len(patch.rewires), CHECK_PATTERNS))
    print('eco_points: spare of each new cell at most %.1f um, on average %.1f um, from the cells it connects to'
          % (max(distances), sum(distances) / len(distances)))


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def drop_spares(netlist):
    """Spare cells and their tie cells leave the base netlist, since they
    drive nothing. Returns the free spares by name with their masters."""
    spares = {}
    for name in [name for name in netlist.cells if name.startswith(SPARE_PREFIX)]:
        master, connections = netlist.cells.pop(name)
        for pin, net in connections.items():
            if netlist.driver.get(net, (None,))[0] == name:
                del netlist.driver[net]
            elif net in netlist.loads:
                netlist.loads[net] = [load for load in netlist.loads[net] if load[0] != name]
        if not name.startswith(SPARE_PREFIX + 'tie_') and not master.startswith('sg13g2_antenna'):
            spares[name] = master
    if not spares:
        raise SystemExit('eco_points: the base holds no spare cells')
    return spares


def split_fanout(patch, netlist):
    """A base net that the patch gives more loads than the Liberty fanout
    limit passes its new loads to a spare buffer, whose input is then the
    net's only new load. Returns the nets that were split."""
    new_names = {name for name, master, connections, purpose in patch.new_cells}
    split = []
    for net in sorted({net for name, master, connections, purpose in patch.new_cells for net in connections.values()}):
        driver = netlist.driver.get(net)
        loads = netlist.loads.get(net, [])
        if driver is None or driver[0] in new_names or len(loads) <= FANOUT:
            continue
        moved = [(instance, pin) for instance, pin in loads if instance in new_names]
        if len(loads) - len(moved) + 1 > FANOUT or len(moved) > FANOUT:
            raise SystemExit('eco_points: %s has %d loads, and a buffer cannot bring it within %d' % (net, len(loads), FANOUT))
        copy = patch.net(re.sub(r'\W', '_', net) + '_copy')
        buffer = 'eco_split_%d_buffer' % len(split)
        patch.cell('buf_2', buffer, {'A': net, 'X': copy}, 'drives the %d new loads of %s within the fanout limit' % (len(moved), net))
        for instance, pin in moved:
            patch.move_load(instance, pin, copy)
        split.append((net, len(loads), len(moved)))
    return split


def tap_weak_nets(patch, netlist, places, spares):
    """A base net that a logic gate of the smallest drive already carries over
    BUFFER_REACH passes its new loads to a spare buffer beside that gate,
    whose input is then the net's only new load. The new loads would
    otherwise slow the base's own paths on that net: the lost cycle of
    thread 2, a nor2_1 that carries it 430 um to the wait counter, took
    1.8 ns with the loss count's loads (run rev-b-1). A net with no spare
    buffer within TAP_REACH of its gate keeps its new loads, and the
    timing of the ECO stage judges it. Returns the nets tapped, and for
    each buffer the place of the gate that it stands by."""
    new_names = {name for name, master, connections, purpose in patch.new_cells}
    tapped = []
    beside = {}
    for net in sorted({net for name, master, connections, purpose in patch.new_cells for net in connections.values()}):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in new_names or driver[0] not in places:
            continue
        master = netlist.cells[driver[0]][0]
        if not re.search(r'_1$', master) or patch.cells[master].sequential:
            continue
        loads = netlist.loads.get(net, [])
        moved = [(instance, pin) for instance, pin in loads if instance in new_names]
        kept = [instance for instance, pin in loads if instance not in new_names and instance in places]
        if not moved or not kept:
            continue
        points = [places[name][1:] for name in kept + [driver[0]]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        if span <= BUFFER_REACH:
            continue
        x, y = places[driver[0]][1:]
        if not any(master == 'sg13g2_buf_2' and abs(places[spare][1] - x) + abs(places[spare][2] - y) <= TAP_REACH
                   for spare, master in spares.items()):
            print('eco_points: %s on %s %s spans %.0f um; no spare buffer within %.0f um, so its new loads stay on it'
                  % (net, netlist.cells[driver[0]][0].replace('sg13g2_', ''), driver[0], span, TAP_REACH))
            continue
        copy = patch.net(re.sub(r'\W', '_', net) + '_tap')
        buffer = 'eco_tap_%d_buffer' % len(tapped)
        patch.cell('buf_2', buffer, {'A': net, 'X': copy},
                   'drives the %d new loads of %s beside its %s' % (len(moved), net, master.replace('sg13g2_', '')))
        for instance, pin in moved:
            patch.move_load(instance, pin, copy)
        beside[buffer] = places[driver[0]][1:]
        tapped.append((net, master.replace('sg13g2_', ''), span, len(moved)))
        print('eco_points: %s on %s %s spans %.0f um; its %d new loads go to %s' % (net, master.replace('sg13g2_', ''),
              driver[0], span, len(moved), buffer))
    return tapped, beside


def clocked_spares(netlist, cells, places, spares):
    """Spare flops can only be used where the ECO stage finds a clock leaf
    for them: a leaf behind the engine's phase gate or one of its copies
    alone, with at most 6 sinks and no SRAM, whose buffer lies within reach. Revision B's loss
    counts run on the engine clock. Other spare flops are left out."""
    def gates_above(net):
        gates = []
        for depth in range(32):
            driver = netlist.driver.get(net)
            if driver is None:
                break
            master, connections = netlist.cells[driver[0]]
            if 'slgcp' in master:
                gates.append(driver[0])
                net = connections.get('CLK')
            elif master.startswith(('sg13g2_buf', 'sg13g2_inv')):
                net = connections.get('A')
            else:
                break
        return gates

    leaves = set()
    for name, (master, connections) in netlist.cells.items():
        if not cells.get(master) or not cells[master].sequential or 'CLK' not in connections:
            continue
        net = connections['CLK']
        driver = netlist.driver.get(net)
        if driver is None or not netlist.cells[driver[0]][0].startswith(('sg13g2_buf', 'sg13g2_inv')):
            continue
        loads = netlist.loads.get(net, [])
        if len(loads) > 6 or any(netlist.cells[load[0]][0].startswith('RM_') for load in loads):
            continue
        if [re.sub(r'_copy_\d+$', '', gate) for gate in gates_above(net)] == [ENGINE_GATE] and driver[0] in places:
            leaves.add(driver[0])
    points = [places[leaf][1:] for leaf in sorted(leaves)]
    kept = {}
    for spare, master in spares.items():
        if cells[master].sequential:
            x, y = places[spare][1:]
            if not any((x - lx) ** 2 + (y - ly) ** 2 <= LEAF_REACH ** 2 for lx, ly in points):
                continue
        kept[spare] = master
    dropped = sum(1 for spare in spares if spare not in kept)
    print('eco_points: %d engine-clock leaves with room; %d spare flops out of their reach left out'
          % (len(leaves), dropped))
    return kept


COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)


def read_places(path):
    """Lower left corner of every placed cell, in um, by name."""
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    places = {}
    for match in COMPONENT.finditer(section):
        places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / 1000.0,
                                                     int(match.group(4)) / 1000.0)
    return places


def first_choice(new, masters, members, cell_nets, places, by_master, targets, allowed):
    """Pairs of new cell and free spare, shortest first, from the mean place
    of the cells that each new cell connects to. Fills targets."""
    for settle in range(20):
        for name in new:
            points = []
            for net in cell_nets[name]:
                for other in members[net]:
                    if other != name:
                        point = targets.get(other) or (places[other][1:] if other in places else None)
                        if point:
                            points.append(point)
            if points:
                targets[name] = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))
    pairs = []
    for name in sorted(new):
        x, y = targets[name]
        for spare in by_master[masters[name]]:
            if name in allowed and spare not in allowed[name]:
                continue
            pairs.append((abs(places[spare][1] - x) + abs(places[spare][2] - y), name, spare))
    pairs.sort()
    mapping = {}
    taken = set()
    # Cells held to a few spares choose first, the most held first.
    for name in sorted(allowed, key=lambda name: (len(allowed[name]), name)):
        x, y = targets[name]
        free = sorted((abs(places[spare][1] - x) + abs(places[spare][2] - y), spare)
                      for spare in allowed[name] if spare not in taken)
        if free:
            mapping[name] = free[0][1]
            taken.add(free[0][1])
    for distance, name, spare in pairs:
        if name in mapping or spare in taken:
            continue
        mapping[name] = spare
        taken.add(spare)
    missing = sorted(set(new) - set(mapping))
    if missing:
        raise SystemExit('eco_points: no free spare of %s for %s' % (masters[missing[0]], missing[0]))
    return mapping


def thread_homes(patch, places, spares):
    """A thread's loss-count flops take spare flops within THREAD_REACH of
    the mean place of the thread's registers, so that the count and its
    logic stand beside the thread's lost grant on cycle 1 of the hop, and
    not beside the wait counter bit that it also reads, which the placer
    may leave far away."""
    homes = collections.defaultdict(list)
    for name, place in places.items():
        match = re.match(r'u_union_find\.g_thread\[(\d+)\]\.', name)
        if match and '$_' in name and '.wait_count' not in name:
            homes[int(match.group(1))].append(place[1:])
    allowed = {}
    for name, master, connections, purpose in patch.new_cells:
        match = re.match(r'u_union_find\.g_thread\[(\d+)\]\.', name)
        if not match or not patch.cells[master].sequential or not homes[int(match.group(1))]:
            continue
        points = homes[int(match.group(1))]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        near = {spare for spare, spare_master in spares.items() if spare_master == master
                and (places[spare][1] - x) ** 2 + (places[spare][2] - y) ** 2 <= THREAD_REACH ** 2}
        if len(near) >= 4:
            allowed[name] = near
    return allowed


def assign_spares(patch, netlist, places, spares, mapping=None, heavy=(), beside=None):
    """Each new cell takes a free spare of its master. A first choice takes
    pairs of cell and spare shortest first, from the mean place of the cells
    that each new cell connects to. Moves to a free spare and swaps of two
    cells of a master then shorten the nets, those of the bank guards three
    times over, since they lie on cycle 1 of the find hop, until no move
    gains. Nets of over 16 pins, the clock and reset nets, are left out.
    Given a mapping, only the moves run, and the nets in heavy, from a gate
    to the buffer of its net, count four times more, so that the buffer
    stays beside its gate."""
    new = {name: connections for name, master, connections, purpose in patch.new_cells}
    masters = {name: master for name, master, connections, purpose in patch.new_cells}
    allowed = thread_homes(patch, places, spares)
    # A tap buffer takes a spare within TAP_REACH of the gate that it
    # stands by.
    for name, (x, y) in sorted((beside or {}).items()):
        near = {spare for spare, spare_master in spares.items() if spare_master == masters[name]
                and abs(places[spare][1] - x) + abs(places[spare][2] - y) <= TAP_REACH}
        if not near:
            raise SystemExit('eco_points: no free spare %s within %.0f um of (%.0f, %.0f) for %s'
                             % (masters[name], TAP_REACH, x, y, name))
        allowed[name] = near
    members = {}
    for net in {net for connections in new.values() for net in connections.values()}:
        pins = [load[0] for load in netlist.loads.get(net, [])]
        if net in netlist.driver:
            pins.append(netlist.driver[net][0])
        if len(pins) <= 16:
            members[net] = sorted(set(pins))
    cell_nets = {name: sorted({net for net in connections.values() if net in members}) for name, connections in new.items()}
    # The starving flags come from registers and have the whole cycle, while
    # the requests reach the guard late in cycle 1 of the find hop, so the
    # guard gates stand by the bank's chain rather than by the threads.
    weight = {net: (0.25 if re.match(r'eco_net_lc\d+_starving', net) else
                    3 if any(other.startswith('eco_b') for other in pins) else 1) * (4 if net in heavy else 1)
              for net, pins in members.items()}

    def place_of(name, mapping):
        if name in mapping:
            return places[mapping[name]][1:]
        return places[name][1:] if name in places else None

    targets = {}
    by_master = collections.defaultdict(list)
    for spare, master in sorted(spares.items()):
        by_master[master].append(spare)
    if mapping is None:
        mapping = first_choice(new, masters, members, cell_nets, places, by_master, targets, allowed)
    owner = {spare: name for name, spare in mapping.items()}

    # Moves and swaps
    # Sums in name order, so that ties fall the same way in every run.
    def cost(nets):
        total = 0.0
        for net in sorted(nets):
            points = [place_of(other, mapping) for other in members[net]]
            points = [point for point in points if point is not None]
            if len(points) > 1:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                total += weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))
        return total

    for sweep in range(20):
        gained = 0.0
        for name in sorted(new):
            here = mapping[name]
            best = None
            for spare in by_master[masters[name]]:
                if spare == here or (name in allowed and spare not in allowed[name]):
                    continue
                other = owner.get(spare)
                if other in allowed and here not in allowed[other]:
                    continue
                nets = set(cell_nets[name]) | (set(cell_nets[other]) if other else set())
                before = cost(nets)
                mapping[name] = spare
                if other:
                    mapping[other] = here
                change = cost(nets) - before
                mapping[name] = here
                if other:
                    mapping[other] = spare
                if change < -1e-6 and (best is None or change < best[0]):
                    best = (change, spare, other)
            if best:
                change, spare, other = best
                mapping[name] = spare
                owner[spare] = name
                if other:
                    mapping[other] = here
                    owner[here] = other
                else:
                    del owner[here]
                gained -= change
        if gained < 1.0:
            break

    # Mean place of the cells that each new cell connects to, as placed
    for name in new:
        points = [place_of(other, mapping) for net in cell_nets[name] for other in members[net] if other != name]
        points = [point for point in points if point is not None]
        if points:
            targets[name] = (sum(point[0] for point in points) / len(points),
                             sum(point[1] for point in points) / len(points))
    return mapping, targets


def net_span(netlist, net, places, mapping):
    """Half perimeter of the box of a net's cells, in um."""
    pins = [load[0] for load in netlist.loads.get(net, [])] + [netlist.driver[net][0]]
    points = [places[mapping[name]][1:] if name in mapping else places[name][1:] for name in pins if name in mapping or name in places]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def buffer_long_nets(patch, netlist, places, spares, mapping):
    """A net of a new gate that spans over BUFFER_REACH takes a spare buffer,
    which drives all of its loads. The gates are spares of the smallest
    drive, and the complex ones among them took over 1 ns to drive such a
    net at the slow corner. The buffer starts at the free spare nearest its
    gate, and the moves that follow keep the two together. Returns the
    buffered nets and the nets from gate to buffer."""
    taken = set(mapping.values())
    found = []
    heavy = set()
    for name, master, connections, purpose in list(patch.new_cells):
        if patch.cells[master].sequential or master.startswith('sg13g2_buf'):
            continue
        for pin, net in list(connections.items()):
            if pin not in patch.cells[master].outputs or not netlist.loads.get(net):
                continue
            span = net_span(netlist, net, places, mapping)
            if span <= BUFFER_REACH:
                continue
            x, y = places[mapping[name]][1:]
            free = [(abs(places[spare][1] - x) + abs(places[spare][2] - y), spare)
                    for spare, spare_master in spares.items()
                    if spare_master.startswith('sg13g2_buf') and spare not in taken]
            if not free:
                raise SystemExit('eco_points: no free spare buffer for %s' % net)
            distance, spare = min(free)
            loads = list(netlist.loads[net])
            driven = patch.net(net.replace('eco_net_', '') + '_buffered')
            buffer = 'eco_%s_buffer' % name.replace('eco_', '')
            patch.cell(spares[spare].replace('sg13g2_', ''), buffer, {'A': net, 'X': driven},
                       'drives the %d loads of %s' % (len(loads), name))
            for instance, load_pin in loads:
                patch.move_load(instance, load_pin, driven)
            mapping[buffer] = spare
            taken.add(spare)
            heavy.add(net)
            found.append((net, span, len(loads), name))

    # A base net of a logic gate of the smallest drive whose new loads stand
    # over BUFFER_REACH from that gate passes them to a spare buffer beside
    # it, as tap_weak_nets does for nets that were long already.
    new_names = {name for name, master, connections, purpose in patch.new_cells}
    base_nets = sorted({net for name, master, connections, purpose in patch.new_cells
                        for pin, net in connections.items() if pin not in patch.cells[master].outputs})
    for net in base_nets:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in new_names or driver[0] not in places:
            continue
        master = netlist.cells[driver[0]][0]
        if not re.search(r'_1$', master) or patch.cells[master].sequential:
            continue
        x, y = places[driver[0]][1:]
        new_loads = [(instance, pin) for instance, pin in netlist.loads.get(net, []) if instance in mapping]
        reach = [abs(places[mapping[instance]][1] - x) + abs(places[mapping[instance]][2] - y) for instance, pin in new_loads]
        if not reach or max(reach) <= BUFFER_REACH:
            continue
        free = [(abs(places[spare][1] - x) + abs(places[spare][2] - y), spare)
                for spare, spare_master in spares.items() if spare_master.startswith('sg13g2_buf') and spare not in taken]
        free = [entry for entry in free if entry[0] <= TAP_REACH]
        if not free:
            print('eco_points: %s on %s %s takes new loads %.0f um away; no spare buffer within %.0f um'
                  % (net, master.replace('sg13g2_', ''), driver[0], max(reach), TAP_REACH))
            continue
        distance, spare = min(free)
        driven = patch.net(re.sub(r'\W', '_', net) + '_far')
        buffer = 'eco_far_%d_buffer' % len(found)
        patch.cell(spares[spare].replace('sg13g2_', ''), buffer, {'A': net, 'X': driven},
                   'drives the %d new loads of %s, up to %.0f um from its %s' % (len(new_loads), net, max(reach),
                                                                               master.replace('sg13g2_', '')))
        for instance, pin in new_loads:
            patch.move_load(instance, pin, driven)
        mapping[buffer] = spare
        taken.add(spare)
        heavy.add(net)
        found.append((net, max(reach), len(new_loads), driver[0]))
        print('eco_points: %s on %s %s takes new loads %.0f um away; they go to %s' % (net, master.replace('sg13g2_', ''),
              driver[0], max(reach), buffer))
    return found, heavy


def tcl_word(text):
    """A name as the database holds it: hierarchical names from synthesis
    keep their brackets escaped, as the base's registers and their nets do."""
    if '.' in text:
        text = text.replace('[', '\\[').replace(']', '\\]')
    return '{%s}' % text


def write_edits(patch, cells, path, mapping):
    """The patch as layout commands on the spares. A pin that the patch
    connects leaves its tie net; every net that a spare or a moved pin
    touches is listed, so that the router takes only those again."""
    lines = ['# Generated by flow/eco_points.py from the routed base and revision B netlists.',
             'set block [ord::get_db_block]',
             'set used_spares {}',
             'set used_flops {}',
             'set touched_nets {}',
             'proc eco_net {name} {',
             '  set block [ord::get_db_block]',
             '  set net [$block findNet $name]',
             '  if {$net eq "NULL"} {',
             '    set net [odb::dbNet_create $block $name]',
             '  }',
             '  dict set ::touched_nets $name 1',
             '  return $net',
             '}',
             'proc spare_pin {inst pin name} {',
             '  set iterm [$inst findITerm $pin]',
             '  set old [$iterm getNet]',
             '  if {$old ne "NULL"} {',
             '    $old setDoNotTouch 0',
             '    dict set ::touched_nets [$old getName] 1',
             '    $iterm disconnect',
             '  }',
             '  $iterm connect [eco_net $name]',
             '}',
             '']
    for name, master, connections, purpose in patch.new_cells:
        spare = mapping[name]
        lines.append('set inst [$block findInst %s]' % spare)
        lines.append('$inst setDoNotTouch 0')
        lines.append('dict set used_spares %s %s' % (spare, tcl_word(name)))
        if cells[master].sequential:
            lines.append('lappend used_flops $inst')
        for pin in sorted(connections):
            lines.append('spare_pin $inst %s %s' % (pin, tcl_word(connections[pin])))
    for instance, pin, old, new in patch.rewires:
        lines.append('set iterm [[$block findInst %s] findITerm %s]' % (tcl_word(instance), pin))
        lines.append('$iterm disconnect')
        lines.append('eco_net %s' % tcl_word(old))
        lines.append('$iterm connect [eco_net %s]' % tcl_word(new))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
