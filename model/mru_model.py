#!/usr/bin/env python3
# ==============================================================================
#  mru_model.py    Reference model and access model of the MRU
# ==============================================================================

import argparse
import collections
import sys

STRIDE = 64
NUM_NODES = 64 * 64
NUM_BANKS = 8
HOP_CYCLES = 4
SEQUENCER_MIN_CYCLES = 2
COMPARES_PER_CYCLE = 2

# A read granted in cycle t is in the bank read-data register in t+1, reaches
# the requester in t+2 and is acted on in t+3, so a dependent hop takes 4.
READ_TO_USE = 3


# ==============================================================================
#  Case files
# ==============================================================================

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_roi(path):
    words = read_words(path)
    width, height = words[0], words[1]
    pixels = words[2:]
    if len(pixels) != width * height:
        raise ValueError("%s: %d pixels for %d x %d" % (path, len(pixels), width, height))
    return Roi(width, height, [word >> 8 for word in pixels], [word & 0xFF for word in pixels])


def read_res(path):
    return read_words(path)


def roi_text(roi, header):
    lines = [header, "%04x" % roi.width, "%04x" % roi.height]
    lines += ["%02x%02x" % pair for pair in zip(roi.mask, roi.marker)]
    return "\n".join(lines) + "\n"


def res_text(result, header):
    return "\n".join([header] + ["%02x" % level for level in result]) + "\n"


# ==============================================================================
#  Geometry and order
# ==============================================================================

class Roi:

    def __init__(self, width, height, mask, marker):
        if not (1 <= width <= 64 and 1 <= height <= 64):
            raise ValueError("ROI size %d x %d" % (width, height))
        self.width = width
        self.height = height
        self.mask = list(mask)
        self.marker = list(marker)

    @property
    def size(self):
        return self.width * self.height

    def nodes(self):
        return [y * STRIDE + x for y in range(self.height) for x in range(self.width)]

    def node_mask(self):
        levels = [0] * NUM_NODES
        for index, level in enumerate(self.mask):
            levels[(index // self.width) * STRIDE + index % self.width] = level
        return levels

    def node_marker(self):
        levels = [0] * NUM_NODES
        for index, level in enumerate(self.marker):
            levels[(index // self.width) * STRIDE + index % self.width] = level
        return levels

    def serpentine(self):
        position = [0] * NUM_NODES
        for y in range(self.height):
            for x in range(self.width):
                column = x if y % 2 == 0 else self.width - 1 - x
                position[y * STRIDE + x] = y * self.width + column
        return position

    def neighbours(self):
        table = {}
        for y in range(self.height):
            for x in range(self.width):
                found = []
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        if (dx or dy) and 0 <= x + dx < self.width and 0 <= y + dy < self.height:
                            found.append((y + dy) * STRIDE + x + dx)
                table[y * STRIDE + x] = found
        return table

    def ring(self):
        table = {}
        for y in range(self.height):
            for x in range(self.width):
                table[y * STRIDE + x] = [(y + dy) * STRIDE + x + dx
                                         if 0 <= x + dx < self.width and 0 <= y + dy < self.height
                                         else None
                                         for dx, dy in RING]
        return table

    def to_raster(self, node_values):
        return [node_values[node] for node in self.nodes()]


# N, E, S, W, then the corners NE, SE, SW, NW
RING = ((0, -1), (1, 0), (0, 1), (-1, 0), (1, -1), (1, 1), (-1, 1), (-1, -1))


def prune(ring, processed):
    # Processed neighbours that touch each other are in one tree, or both of
    # their roots are at or above mask(p), so one candidate for each touching
    # group is enough. A corner is dropped when an edge beside it is processed,
    # and an edge when the edge before it in N, E, S, W is, except that N stays
    # when all four are processed.
    edge = [processed[ring[index]] if ring[index] is not None else False for index in range(4)]
    kept = []
    for index in range(4):
        if edge[index] and not (edge[index - 1] and not (index == 0 and all(edge))):
            kept.append(ring[index])
    for index in range(4):
        corner = ring[4 + index]
        if corner is not None and processed[corner] and not (edge[index] or edge[(index + 1) % 4]):
            kept.append(corner)
    return kept


def bank_of(node):
    return ((node >> 6) & 1) << 2 | (node & 3)


def sorted_nodes(roi):
    count = [0] * 256
    for level in roi.mask:
        count[level] += 1

    # prefix, highest level first
    pointer = [0] * 256
    start = 0
    for level in range(255, -1, -1):
        pointer[level] = start
        start += count[level]

    # scatter in serpentine order
    slots = [0] * roi.size
    for y in range(roi.height):
        columns = range(roi.width) if y % 2 == 0 else range(roi.width - 1, -1, -1)
        for x in columns:
            level = roi.mask[y * roi.width + x]
            slots[pointer[level]] = y * STRIDE + x
            pointer[level] += 1
    return slots


# ==============================================================================
#  Sequential union-find
# ==============================================================================

def reconstruct(roi, pruning=True):
    mask = roi.node_mask()
    marker = roi.node_marker()
    serp = roi.serpentine()
    around = roi.neighbours()
    ring = roi.ring()
    order = sorted_nodes(roi)

    parent = list(range(NUM_NODES))
    value = [min(a, b) for a, b in zip(marker, mask)]
    processed = [False] * NUM_NODES

    def find(node):
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    for p in order:
        level = mask[p]
        candidate = value[p]
        before = {}
        for q in around[p]:
            before[q] = mask[q] > level or (mask[q] == level and serp[q] < serp[p])
            if before[q] != processed[q]:
                raise AssertionError("order key and processed flag disagree at node %d" % q)
        kept = prune(ring[p], before) if pruning else [q for q in around[p] if before[q]]

        for q in kept:
            r = find(q)
            if r == p:
                continue
            if value[r] < level:
                parent[r] = p
                candidate = max(candidate, value[r])
            else:
                candidate = level
        value[p] = min(candidate, level)
        processed[p] = True

    # resolve, last slot first
    for p in reversed(order):
        if parent[p] != p:
            value[p] = value[parent[p]]
    return roi.to_raster(value)


# ==============================================================================
#  Geodesic dilation
# ==============================================================================

def raster_neighbours(width, height):
    table = []
    for y in range(height):
        for x in range(width):
            table.append([(y + dy) * width + x + dx
                          for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                          if (dx or dy) and 0 <= x + dx < width and 0 <= y + dy < height])
    return table


def dilate_queue(roi):
    around = raster_neighbours(roi.width, roi.height)
    out = [min(a, b) for a, b in zip(roi.marker, roi.mask)]
    queue = collections.deque(range(roi.size))
    queued = [True] * roi.size
    while queue:
        index = queue.popleft()
        queued[index] = False
        for other in around[index]:
            level = min(out[index], roi.mask[other])
            if level > out[other]:
                out[other] = level
                if not queued[other]:
                    queued[other] = True
                    queue.append(other)
    return out


def dilate_iterated(roi):
    around = raster_neighbours(roi.width, roi.height)
    out = [min(a, b) for a, b in zip(roi.marker, roi.mask)]
    while True:
        grown = [min(roi.mask[index], max([out[index]] + [out[other] for other in around[index]]))
                 for index in range(roi.size)]
        if grown == out:
            return out
        out = grown


def dilate(roi):
    # Plain iteration needs one pass per pixel of propagation, so it is kept to
    # small images and the queue version checks the large ones.
    if roi.size <= 1024:
        first = dilate_iterated(roi)
        if first != dilate_queue(roi):
            raise AssertionError("iterated and queued dilation disagree")
        return first
    return dilate_queue(roi)


# ==============================================================================
#  Hardware access model
# ==============================================================================

IDLE, READ, WAIT, WRITE = range(4)


class Slot:
    __slots__ = ("pixel", "pending", "outstanding", "finds", "candidates", "admitted", "words")

    def __init__(self, pixel, reads, admitted):
        self.pixel = pixel
        self.pending = reads
        self.outstanding = 0
        self.finds = 0
        self.candidates = []
        self.admitted = admitted
        self.words = {}


class Thread:
    __slots__ = ("index", "state", "node", "ready", "slot", "path", "writes", "hops")

    def __init__(self, index):
        self.index = index
        self.state = IDLE


class Statistics:

    def __init__(self):
        self.bank_accesses = [0] * NUM_BANKS
        self.sequencer_reads = 0
        self.hops = 0
        self.longest_find = 0
        self.finds = 0
        self.candidates = 0
        self.links = 0
        self.compress_writes = 0
        self.union_writes = 0
        self.max_wait = 0
        self.cycles = 0
        self.table_depth = 0


class Pipeline:

    def __init__(self, roi, threads=6, window=4, table=None, pruning=True):
        self.roi = roi
        self.num_threads = threads
        self.window = window
        self.table_size = window + 1 if table is None else table
        self.pruning = pruning

    def run(self):
        roi = self.roi
        mask = roi.node_mask()
        marker = roi.node_marker()
        serp = roi.serpentine()
        around = roi.neighbours()
        ring = roi.ring()
        order = sorted_nodes(roi)
        total = len(order)
        stats = Statistics()

        # node store after load
        mem_parent = list(range(NUM_NODES))
        mem_value = [min(a, b) for a, b in zip(marker, mask)]
        mem_done = [0] * NUM_NODES

        threads = [Thread(index) for index in range(self.num_threads)]
        events = collections.defaultdict(list)
        find_queue = collections.deque()
        window = collections.deque()
        table = collections.deque()
        waits = {}
        land_cycle = []
        admit_cycle = {}

        issuing = None
        next_slot = 0
        last_admit = -SEQUENCER_MIN_CYCLES
        union_free = 0
        union_write_start = None
        union_writes = []
        retired = 0
        cycle = 0

        while True:

            # returned words
            for event in events.pop(cycle, ()):
                if event[0] == "seq":
                    _, slot, node, word_parent, word_value, word_done = event
                    slot.outstanding -= 1
                    p = slot.pixel
                    before = node != p and (
                        mask[node] > mask[p] or (mask[node] == mask[p] and serp[node] < serp[p]))
                    if word_done and not before:
                        raise AssertionError("node %d flagged processed ahead of node %d" % (node, p))
                    if before and not word_done:
                        recent = any(other.pixel == node for other in window)
                        recent = recent or any(entry[0] == node for entry in table)
                        if not recent:
                            raise AssertionError("node %d unprocessed and not in flight" % node)
                    if before:
                        slot.words[node] = (word_parent, word_value)
                        if not self.pruning:
                            self.take(slot, node, find_queue, stats)

                    # The pruning rule needs the order key of every ring
                    # neighbour, so candidates wait for the last word.
                    if self.pruning and not slot.pending and slot.outstanding == 0:
                        processed = collections.defaultdict(bool, dict.fromkeys(slot.words, True))
                        for kept in prune(ring[p], processed):
                            self.take(slot, kept, find_queue, stats)
                else:
                    _, thread, node, word_parent, word_value = event
                    if word_parent == node:
                        slot = thread.slot
                        slot.candidates.append((node, word_value))
                        slot.finds -= 1
                        stats.longest_find = max(stats.longest_find, thread.hops)
                        # the last walked node already points at the root
                        thread.writes = [(n, node) for n in thread.path[:-1]]
                        thread.state = WRITE if thread.writes else IDLE
                    else:
                        thread.path.append(node)
                        thread.node = word_parent
                        thread.state = READ
                        thread.ready = cycle + 1

            # find dispatch
            for thread in threads:
                if thread.state == IDLE and find_queue:
                    slot, start, child = find_queue.popleft()
                    thread.slot = slot
                    thread.node = start
                    thread.path = [child]
                    thread.hops = 0
                    thread.ready = cycle + 1
                    thread.state = READ

            # bank arbitration: union writes, sequencer, threads by index
            granted = [None] * NUM_BANKS
            requests = []
            if union_write_start is not None and cycle >= union_write_start:
                seen = set()
                for item in union_writes:
                    bank = bank_of(item[0])
                    if bank not in seen:
                        seen.add(bank)
                        requests.append(("union", bank, item))
            if issuing is not None and cycle > issuing.admitted:
                seen = set()
                for node in issuing.pending:
                    bank = bank_of(node)
                    if bank not in seen:
                        seen.add(bank)
                        requests.append(("seq", bank, node))
            for thread in threads:
                if thread.state == READ and cycle >= thread.ready:
                    requests.append((thread.index, bank_of(thread.node), thread))
                elif thread.state == WRITE:
                    requests.append((thread.index, bank_of(thread.writes[0][0]), thread))

            for who, bank, item in requests:
                key = (who, bank)
                if granted[bank] is not None:
                    waits[key] = waits.get(key, 0) + 1
                    stats.max_wait = max(stats.max_wait, waits[key])
                    continue
                granted[bank] = who
                waits[key] = 0
                stats.bank_accesses[bank] += 1

                if who == "union":
                    node, field, data = item
                    union_writes.remove(item)
                    stats.union_writes += 1
                    if field == "parent":
                        mem_parent[node] = data
                    else:
                        mem_value[node] = data
                        mem_done[node] = 1
                elif who == "seq":
                    issuing.pending.remove(item)
                    issuing.outstanding += 1
                    stats.sequencer_reads += 1
                    events[cycle + READ_TO_USE].append(
                        ("seq", issuing, item, mem_parent[item], mem_value[item], mem_done[item]))
                elif item.state == READ:
                    node = item.node
                    item.hops += 1
                    stats.hops += 1
                    item.state = WAIT
                    events[cycle + READ_TO_USE].append(
                        ("thread", item, node, mem_parent[node], mem_value[node]))
                else:
                    node, root = item.writes.pop(0)
                    mem_parent[node] = root
                    stats.compress_writes += 1
                    if not item.writes:
                        item.state = IDLE

            if union_write_start is not None and cycle >= union_write_start and not union_writes:
                land_cycle.append(cycle)
                union_write_start = None
                union_free = cycle + 1

            # admission
            if issuing is not None and not issuing.pending:
                issuing = None
            if (issuing is None and next_slot < total and len(window) < self.window
                    and cycle >= last_admit + SEQUENCER_MIN_CYCLES):
                p = order[next_slot]
                issuing = Slot(p, [p] + around[p], cycle)
                window.append(issuing)
                admit_cycle[p] = cycle
                last_admit = cycle
                next_slot += 1

            # retirement
            if (window and union_write_start is None and cycle >= union_free):
                slot = window[0]
                if slot is not issuing and slot.outstanding == 0 and slot.finds == 0:
                    window.popleft()
                    p = slot.pixel
                    level = mask[p]
                    result = min(marker[p], level)
                    linked = []
                    for root, root_value in slot.candidates:
                        for entry_pixel, entry_value, entry_linked in table:
                            if root == entry_pixel:
                                root_value = entry_value
                            elif root in entry_linked:
                                root = entry_pixel
                                root_value = entry_value
                        result = max(result, root_value)
                        if root_value < level and root not in linked:
                            linked.append(root)
                    result = min(result, level)
                    stats.links += len(linked)

                    # unseen retirements must all sit in the table
                    depth = 0
                    for landed in reversed(land_cycle):
                        if landed < admit_cycle[p] + 1:
                            break
                        depth += 1
                    stats.table_depth = max(stats.table_depth, depth)
                    if depth > self.table_size:
                        raise AssertionError("table of %d too short at node %d" % (self.table_size, p))

                    table.append((p, result, set(linked)))
                    if len(table) > self.table_size:
                        table.popleft()
                    union_writes = [(p, "value", result)] + [(root, "parent", p) for root in linked]
                    compare = max(1, -(-len(slot.candidates) // COMPARES_PER_CYCLE))
                    union_write_start = cycle + compare
                    retired += 1

            cycle += 1
            if (retired == total and union_write_start is None
                    and all(thread.state == IDLE for thread in threads)):
                break

        stats.cycles = cycle

        # resolve, last slot first
        for p in reversed(order):
            if mem_parent[p] != p:
                mem_value[p] = mem_value[mem_parent[p]]
        self.stats = stats
        return roi.to_raster(mem_value)

    @staticmethod
    def take(slot, node, find_queue, stats):
        word_parent, word_value = slot.words[node]
        stats.candidates += 1
        if word_parent == node:
            slot.candidates.append((node, word_value))
        else:
            slot.finds += 1
            stats.finds += 1
            find_queue.append((slot, word_parent, node))


# ==============================================================================
#  Command line
# ==============================================================================

def check(roi, threads=6, window=4, pruning=True):
    expected = dilate(roi)
    sequential = reconstruct(roi, pruning)
    if sequential != expected:
        raise AssertionError("union-find differs from geodesic dilation")
    pipeline = Pipeline(roi, threads, window, pruning=pruning)
    if pipeline.run() != expected:
        raise AssertionError("access model differs from geodesic dilation")
    return expected, pipeline.stats


def main():
    parser = argparse.ArgumentParser(description="MRU reference model")
    parser.add_argument("roi", help="case file NAME.roi")
    parser.add_argument("--res", help="expected result NAME.res to compare with")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--no-pruning", dest="pruning", action="store_false",
                        help="take every processed neighbour as a candidate")
    args = parser.parse_args()

    roi = read_roi(args.roi)
    result, stats = check(roi, args.threads, args.window, args.pruning)
    if args.res and read_res(args.res) != result:
        print("MODEL FAIL %s differs from %s" % (args.roi, args.res))
        return 1

    pixels = roi.size
    print("pixels            %d" % pixels)
    print("finds/pixel       %.3f" % (stats.finds / pixels))
    print("hops/pixel        %.3f" % (stats.hops / pixels))
    print("longest find      %d" % stats.longest_find)
    print("links/pixel       %.3f" % (stats.links / pixels))
    print("accesses/pixel    %.3f" % (sum(stats.bank_accesses) / pixels))
    print("max bank wait     %d" % stats.max_wait)
    print("union-find cycles %d" % stats.cycles)
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
