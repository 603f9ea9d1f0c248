from dataclasses import dataclass, field
from functools import lru_cache

TILES = 8
LANES = 4
TABLES = 15
CONFIG_TABLE = 15
BANK_NODES = 256
ROOT_INDEXES = TABLES
TRIE_LEVELS = 13
LAST_LEVEL = 12
RESULT_SLOT = 15
RESULT_VALUES = 8
COUNT_LIMIT = 32767
DATA_BITS = 120
DATA_MASK = (1 << DATA_BITS) - 1
NODE_MASK = (1 << 128) - 1

OP_NONE = 0
OP_NODE_LOW = 1
OP_NODE_WRITE = 2
OP_FRAME_WRITE = 3
OP_MASK_WRITE = 4
OP_LOG_CAPTURE = 5
OP_LOG_READ = 6
OP_LOG_CLEAR = 7
OP_FENCE = 8

CODE_MISS = 0
CODE_HIT = 1
CODE_ERROR = 2
CODE_CONFIG = 3

ERROR_UNCORRECTABLE = 1
ERROR_MISROUTE = 2
ERROR_NO_ADMIT = 3

EVENT_NONE = 0
EVENT_CORRECTED = 1
EVENT_UNCORRECTABLE = 2
EVENT_MISROUTE = 3


class ModelError(Exception):
    pass


class CapacityError(ModelError):
    pass


class FrameError(ModelError):
    pass


def popcount(value):
    return bin(value).count("1")


# sec-ded code

DATA_POSITION = [p for p in range(1, 128) if p & (p - 1)]
POSITION_DATA = {p: i for i, p in enumerate(DATA_POSITION)}

# xor of the positions of the set data bits, one table per data byte
_CHECK_TABLES = []
for _byte in range(DATA_BITS // 8):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _check ^= DATA_POSITION[8 * _byte + _bit]
        _table.append(_check)
    _CHECK_TABLES.append(_table)


def check_bits(data):
    check = 0
    for byte, table in enumerate(_CHECK_TABLES):
        check ^= table[(data >> (8 * byte)) & 0xFF]
    return check


def encode(data):
    if data >> DATA_BITS:
        raise ModelError("node data wider than 120 bits")
    node = data | check_bits(data) << DATA_BITS
    return node | (popcount(node) & 1) << 127


def node_bit_position(bit):
    if bit < DATA_BITS:
        return DATA_POSITION[bit]
    if bit < 127:
        return 1 << (bit - DATA_BITS)
    return 0


def syndrome_of_flips(bits):
    s = 0
    for bit in bits:
        s ^= node_bit_position(bit)
    return (len(bits) & 1) << 7 | s


@dataclass(frozen=True)
class Decoded:
    outcome: str
    node: int
    syndrome: int


@lru_cache(maxsize=1 << 16)
def decode(node):
    s = check_bits(node & DATA_MASK) ^ (node >> DATA_BITS & 0x7F)
    p = popcount(node) & 1
    syndrome = p << 7 | s
    if p == 0 and s == 0:
        return Decoded("clean", node, syndrome)
    if p == 0:
        return Decoded("uncorrectable", node, syndrome)
    if s == 0:
        bit = 127
    elif s & (s - 1) == 0:
        bit = DATA_BITS + s.bit_length() - 1
    else:
        bit = POSITION_DATA[s]
    return Decoded("corrected", node ^ (1 << bit), syndrome)


def plant_single(node, bit):
    return node ^ (1 << bit)


def plant_double(node, first, second):
    if first == second:
        raise ModelError("a double error needs two different bits")
    return node ^ (1 << first) ^ (1 << second)


# node formats

@dataclass(frozen=True)
class TrieNode:
    internal: int = 0
    external: int = 0
    child_tile: int = 0
    child_index: int = 0
    result_base: int = 0

    def pack(self):
        child = (self.child_tile & 7) << 8 | (self.child_index & 0xFF)
        return (self.internal & 0x7FFFFFFF
                | (self.external & 0xFFFFFFFF) << 31
                | child << 63
                | (self.result_base & 0x7FF) << 74)

    def encode(self):
        return encode(self.pack())

    @staticmethod
    def unpack(data):
        return TrieNode(internal=data & 0x7FFFFFFF,
                        external=data >> 31 & 0xFFFFFFFF,
                        child_tile=data >> 71 & 7,
                        child_index=data >> 63 & 0xFF,
                        result_base=data >> 74 & 0x7FF)


def pack_results(values):
    if len(values) > RESULT_VALUES:
        raise ModelError("a result node holds eight values")
    data = 0
    for v, value in enumerate(values):
        data |= (value & 0x7FFF) << (15 * v)
    return data


def unpack_results(data):
    return [data >> (15 * v) & 0x7FFF for v in range(RESULT_VALUES)]


def internal_bit(length, bits):
    return (1 << length) - 1 + bits


def chunk_of(key, slot):
    if slot == LAST_LEVEL:
        return (key & 0xF) << 1
    return key >> (59 - 5 * slot) & 0x1F


def internal_match(internal, chunk):
    for n in range(4, -1, -1):
        bit = internal_bit(n, chunk >> (5 - n))
        if internal >> bit & 1:
            return bit
    return None


def level_of(length):
    if length >= 5 * LAST_LEVEL:
        return LAST_LEVEL, length - 5 * LAST_LEVEL
    return length // 5, length % 5


# prefixes and the plain reference

@dataclass(frozen=True)
class Prefix:
    bits: int
    length: int
    value: int

    def matches(self, key):
        if self.length == 0:
            return True
        return key >> (64 - self.length) == self.bits


def longest_match(prefixes, key):
    best = None
    for prefix in prefixes:
        if prefix.matches(key) and (best is None or prefix.length > best.length):
            best = prefix
    return best


def reference_lookup(prefixes, key):
    best = longest_match(prefixes, key)
    if best is None:
        return CODE_MISS, 0
    return CODE_HIT, best.value


# tree-bitmap compiler

class _Node:
    __slots__ = ("level", "prefixes", "children", "signature")

    def __init__(self, level):
        self.level = level
        self.prefixes = {}
        self.children = {}
        self.signature = None


def build_trie(prefixes):
    root = _Node(0)
    for prefix in prefixes:
        if not 0 <= prefix.length <= 64 or prefix.bits >> prefix.length:
            raise ModelError(f"bad prefix {prefix}")
        if not 0 <= prefix.value <= 0x7FFF:
            raise ModelError(f"result value {prefix.value} is wider than 15 bits")
        level, n = level_of(prefix.length)
        node = root
        for s in range(level):
            chunk = prefix.bits >> (prefix.length - 5 * s - 5) & 0x1F
            child = node.children.get(chunk)
            if child is None:
                child = node.children[chunk] = _Node(s + 1)
            node = child
        bit = internal_bit(n, prefix.bits & ((1 << n) - 1))
        if bit in node.prefixes and node.prefixes[bit] != prefix.value:
            raise ModelError(f"prefix {prefix.bits:#x}/{prefix.length} given twice")
        node.prefixes[bit] = prefix.value
    return root


def _sign(node, interned):
    children = tuple(_sign(node.children[c], interned) for c in sorted(node.children))
    external = 0
    for c in node.children:
        external |= 1 << c
    internal = 0
    for bit in node.prefixes:
        internal |= 1 << bit
    values = tuple(node.prefixes[bit] for bit in sorted(node.prefixes))
    key = (node.level, internal, external, values, children)
    node.signature = interned.setdefault(key, len(interned))
    return node.signature


def ring_tiles(order):
    if sorted(order) != list(range(TILES)):
        raise FrameError(f"ring order {order} is not a permutation of the 8 tiles")
    return [order[s % TILES] for s in range(16)]


@dataclass
class LaneLayout:
    lane: int
    order: list
    tables: list
    next_free: list = field(default_factory=lambda: [0] * TILES)
    result_next: int = 0
    result_limit: int = 0
    result_trie_nodes: int = 0

    @property
    def intake_tile(self):
        return self.order[0]

    @property
    def result_tile(self):
        return self.order[7]

    def level_tile(self, level):
        return self.order[level % TILES]

    def allocate_nodes(self, tile, count):
        base = self.next_free[tile]
        if base + count > BANK_NODES:
            raise CapacityError(
                f"bank of tile {tile} lane {self.lane} needs {base + count} nodes, "
                f"more than {BANK_NODES}")
        self.next_free[tile] = base + count
        return base

    def allocate_results(self, count):
        base = self.result_next
        if base + count > self.result_limit:
            raise CapacityError(
                f"lane {self.lane} needs {base + count - 8 * self.result_trie_nodes} result values, "
                f"more than its capacity of {self.result_limit - 8 * self.result_trie_nodes} "
                f"(2048 less 8 for each of the {self.result_trie_nodes} trie nodes in the "
                f"result bank of tile {self.result_tile})")
        self.result_next = base + count
        return base


class Image:
    def __init__(self):
        self.nodes = {}

    def write(self, tile, lane, index, node):
        self.nodes[(tile, lane, index)] = node

    def read(self, tile, lane, index):
        return self.nodes.get((tile, lane, index))

    def copy(self):
        image = Image()
        image.nodes = dict(self.nodes)
        return image


def compile_lane(image, lane, order, tables, share=True):
    """Place the tries of the tables a lane admits into its banks.

    tables maps a table number to its prefix list. Node writes are made into
    image, in placement order, and the layout is returned for later edits.
    """
    ring_tiles(order)
    layout = LaneLayout(lane=lane, order=list(order), tables=sorted(tables))
    layout.next_free[layout.intake_tile] = ROOT_INDEXES

    interned = {}
    roots = {}
    for table in sorted(tables):
        if not 0 <= table < TABLES:
            raise ModelError(f"table {table} is not a lookup table")
        roots[table] = build_trie(tables[table])
        _sign(roots[table], interned if share else {})

    # identical child blocks of one level are stored once when sharing
    def block_key_of(node):
        if not share:
            return id(node)
        return node.level + 1, tuple(node.children[c].signature for c in sorted(node.children))

    # trie nodes, breadth first so that every child block is contiguous
    placed = []
    blocks = {}
    queue = []
    for table in sorted(tables):
        queue.append((roots[table], layout.intake_tile, table))
    head = 0
    while head < len(queue):
        node, tile, index = queue[head]
        head += 1
        placed.append((node, tile, index))
        if not node.children or node.level == LAST_LEVEL:
            continue
        chunks = sorted(node.children)
        block_key = block_key_of(node)
        if block_key in blocks:
            continue
        child_tile = layout.level_tile(node.level + 1)
        base = layout.allocate_nodes(child_tile, len(chunks))
        blocks[block_key] = (child_tile, base)
        for offset, c in enumerate(chunks):
            queue.append((node.children[c], child_tile, base + offset))

    # result values after the trie nodes of the result bank
    layout.result_trie_nodes = layout.next_free[layout.result_tile]
    layout.result_next = 8 * layout.result_trie_nodes
    layout.result_limit = 8 * BANK_NODES
    result_blocks = {}
    result_values = {}
    node_bases = {}
    for node, tile, index in placed:
        if not node.prefixes:
            continue
        values = tuple(node.prefixes[bit] for bit in sorted(node.prefixes))
        if share and values in result_blocks:
            node_bases[id(node)] = result_blocks[values]
            continue
        base = layout.allocate_results(len(values))
        result_blocks[values] = base
        node_bases[id(node)] = base
        for offset, value in enumerate(values):
            result_values[base + offset] = value

    for node, tile, index in placed:
        internal = 0
        for bit in node.prefixes:
            internal |= 1 << bit
        external = 0
        child_tile = child_index = 0
        if node.children and node.level < LAST_LEVEL:
            for c in node.children:
                external |= 1 << c
            child_tile, child_index = blocks[block_key_of(node)]
        trie = TrieNode(internal, external, child_tile, child_index, node_bases.get(id(node), 0))
        image.write(tile, lane, index, trie.encode())

    write_results(image, layout, result_values)
    return layout


def write_results(image, layout, result_values):
    """Merge result values (address -> value) into the result nodes."""
    indexes = sorted({address >> 3 for address in result_values})
    for index in indexes:
        old = image.read(layout.result_tile, layout.lane, index)
        values = unpack_results(decode(old).node & DATA_MASK) if old is not None else [0] * 8
        for v in range(RESULT_VALUES):
            address = index << 3 | v
            if address in result_values:
                values[v] = result_values[address]
        image.write(layout.result_tile, layout.lane, index, encode(pack_results(values)))
    return indexes


# frame table

# bit 3 of a destination's field marks the tile that takes new keys
INTAKE_FLAG = 8
INTAKE_BITS = sum(INTAKE_FLAG << (4 * d) for d in range(TILES))


def ring_entry(order):
    ring_tiles(order)
    entry = 0
    for k in range(TILES):
        source = order[k]
        destination = order[(k + 1) % TILES]
        fieldbits = source
        if destination == order[0]:
            fieldbits |= INTAKE_FLAG
        entry |= fieldbits << (4 * destination)
    return entry


def ring_frame(order):
    return [ring_entry(order)] * 16


def closed_frame(order, closed, other):
    """The ring of order in every entry but those of class closed, which take no
    new key and route by the ring other instead."""
    entries = ring_frame(order)
    shut = ring_entry(other) & ~INTAKE_BITS
    for e in (closed, closed + 8):
        entries[e] = shut
    return entries


def entry_sources(entry):
    return [entry >> (4 * d) & 7 for d in range(TILES)]


def entry_intake(entry):
    return [d for d in range(TILES) if entry >> (4 * d) & INTAKE_FLAG]


def check_entry(entry, continuing=tuple(range(TILES)), where="entry"):
    sources = entry_sources(entry)
    taken = sorted(sources[d] for d in continuing)
    if taken != sorted(continuing):
        raise FrameError(
            f"{where}: sources {sources} do not send each continuing context "
            f"of tiles {sorted(continuing)} to exactly one destination")


def frame_order(entries, lane=0):
    """Ring order that a lane's 16 frame entries describe.

    A context comes back to the hub every 8 cycles, so it is routed by entries
    e and e + 8 alone, the class of the entry that placed it. A class whose two
    entries take no new key never holds a context and may route as it likes.
    The other entries must be equal."""
    if len(entries) != 16:
        raise FrameError(f"lane {lane} needs 16 frame entries")
    for e, entry in enumerate(entries):
        check_entry(entry, where=f"lane {lane} entry {e}")
    used = [entries[e] for e in range(16) if entry_intake(entries[e % 8]) or entry_intake(entries[e % 8 + 8])]
    if not used:
        raise FrameError(f"lane {lane}: no entry takes new keys")
    if any(entry != used[0] for entry in used):
        raise FrameError(f"lane {lane}: the model supports schedules whose entries that carry contexts are equal")
    entry = used[0]
    intake = entry_intake(entry)
    if len(intake) != 1:
        raise FrameError(f"lane {lane}: a ring takes new keys at exactly one tile, not {intake}")
    sources = entry_sources(entry)
    order = [intake[0]]
    for _ in range(TILES - 1):
        order.append(sources.index(order[-1]))
    if sorted(order) != list(range(TILES)) or sources[order[0]] != order[-1]:
        raise FrameError(f"lane {lane}: entry {entry:08x} is not a single ring of the 8 tiles")
    return order


# lookup walk

@dataclass(frozen=True)
class Event:
    tile: int
    lane: int
    kind: int
    slot: int
    index: int
    info: int


@dataclass(frozen=True)
class WalkResult:
    code: int
    value: int
    events: tuple


def walk(read, lane, order, table, key):
    """One lookup through the 16 slots.

    read(tile, index) returns the stored 128-bit node of the lane's bank at
    that tile. Every node the walk reads must have been written.
    """
    tiles = ring_tiles(order)
    pointer = tiles[0] << 8 | table
    best = None
    ended = False
    error = 0
    events = []

    for slot in range(TRIE_LEVELS):
        if ended:
            break
        tile = tiles[slot]
        if pointer >> 8 != tile:
            events.append(Event(tile, lane, EVENT_MISROUTE, slot, pointer & 0xFF, pointer))
            error |= ERROR_MISROUTE
            break
        stored = read(tile, pointer & 0xFF)
        if stored is None:
            raise ModelError(f"lookup of table {table} key {key:016x} reads unwritten node "
                             f"(tile {tile}, lane {lane}, index {pointer & 0xFF}) at slot {slot}")
        checked = decode(stored)
        if checked.outcome == "uncorrectable":
            events.append(Event(tile, lane, EVENT_UNCORRECTABLE, slot, pointer & 0xFF, checked.syndrome))
            error |= ERROR_UNCORRECTABLE
            break
        if checked.outcome == "corrected":
            events.append(Event(tile, lane, EVENT_CORRECTED, slot, pointer & 0xFF, checked.syndrome))
        node = TrieNode.unpack(checked.node & DATA_MASK)
        chunk = chunk_of(key, slot)
        bit = internal_match(node.internal, chunk)
        if bit is not None:
            best = (node.result_base + popcount(node.internal & ((1 << bit) - 1))) & 0x7FF
        if slot < LAST_LEVEL and node.external >> chunk & 1:
            base = node.child_tile << 8 | node.child_index
            pointer = (base + popcount(node.external & ((1 << chunk) - 1))) & 0x7FF
        else:
            ended = True

    if error:
        return WalkResult(CODE_ERROR, error, tuple(events))
    if best is None:
        return WalkResult(CODE_MISS, 0, tuple(events))

    tile = tiles[RESULT_SLOT]
    stored = read(tile, best >> 3)
    if stored is None:
        raise ModelError(f"lookup of table {table} key {key:016x} reads unwritten result node "
                         f"(tile {tile}, lane {lane}, index {best >> 3})")
    checked = decode(stored)
    if checked.outcome == "uncorrectable":
        events.append(Event(tile, lane, EVENT_UNCORRECTABLE, RESULT_SLOT, best >> 3, checked.syndrome))
        return WalkResult(CODE_ERROR, ERROR_UNCORRECTABLE, tuple(events))
    if checked.outcome == "corrected":
        events.append(Event(tile, lane, EVENT_CORRECTED, RESULT_SLOT, best >> 3, checked.syndrome))
    value = checked.node >> (15 * (best & 7)) & 0x7FFF
    return WalkResult(CODE_HIT, value, tuple(events))


def image_walk(image, lane, order, table, key):
    return walk(lambda tile, index: image.read(tile, lane, index), lane, order, table, key)


def find_node(image, layout, table, bits, length):
    """Tile and index of the trie node that holds a prefix, by walking the image."""
    level, _ = level_of(length)
    tile = layout.intake_tile
    index = table
    for s in range(level):
        node = TrieNode.unpack(decode(image.read(tile, layout.lane, index)).node & DATA_MASK)
        chunk = bits >> (length - 5 * s - 5) & 0x1F
        if not node.external >> chunk & 1:
            raise ModelError(f"table {table} has no node on the path of {bits:#x}/{length}")
        pointer = (node.child_tile << 8 | node.child_index) + popcount(node.external & ((1 << chunk) - 1))
        tile, index = pointer >> 8, pointer & 0xFF
    return tile, index


# ecc log

class EccLog:
    def __init__(self):
        self.reset()

    def reset(self):
        self.clear()
        self.holding = [0] * 16

    def clear(self):
        self.counts = [0, 0, 0]
        self.latest = (EVENT_NONE, 0, 0, 0)

    def record(self, event):
        slot = {EVENT_CORRECTED: 0, EVENT_UNCORRECTABLE: 1, EVENT_MISROUTE: 2}[event.kind]
        self.counts[slot] = min(self.counts[slot] + 1, COUNT_LIMIT)
        self.latest = (event.kind, event.slot, event.index, event.info)

    def fields(self):
        kind, slot, index, info = self.latest
        words = [0] * 16
        words[0:3] = self.counts
        words[3] = kind << 13 | slot << 8 | index
        words[4] = info & (0x7FF if kind == EVENT_MISROUTE else 0xFF)
        return words

    def capture(self):
        self.holding = self.fields()

    def read(self, field_number):
        return self.holding[field_number]


# key and configuration words

def key_word(table, tag, key):
    return (table & 0xF) << 76 | (tag & 0xFFF) << 64 | (key & ((1 << 64) - 1))


def packet(opcode, tag, tile=0, lane=0, index=0, field_number=0, payload=0):
    address = (opcode << 60 | (tile & 7) << 57 | (lane & 3) << 55
               | (index & 0xFF) << 47 | (field_number & 0xF) << 43)
    return 3, key_word(CONFIG_TABLE, tag, address), payload & ((1 << 64) - 1)


def node_write_beats(tags, tile, lane, index, node):
    low, high = tags
    return [packet(OP_NODE_LOW, low, tile, lane, index, payload=node & ((1 << 64) - 1)),
            packet(OP_NODE_WRITE, high, tile, lane, index, payload=node >> 64)]


def frame_write_beat(tag, lane, entry_number, entry):
    return packet(OP_FRAME_WRITE, tag, lane=lane, field_number=entry_number, payload=entry & 0xFFFFFFFF)


def mask_write_beat(tag, lane, mask):
    return packet(OP_MASK_WRITE, tag, lane=lane, payload=mask & 0x7FFF)


def log_beat(opcode, tag, tile, lane, field_number=0):
    return packet(opcode, tag, tile, lane, field_number=field_number)


def fence_beat(tag):
    return packet(OP_FENCE, tag)


def result_word(lane, code, tag, value):
    return (lane & 7) << 29 | (code & 3) << 27 | (tag & 0xFFF) << 15 | (value & 0x7FFF)


def beat_hex(beat):
    valid, word0, word1 = beat
    return f"{valid << 160 | word1 << 80 | word0:041x}"


# reset at the ports

RESET_EDGES = 8
READY_EDGE = 5


def reset_edges(rst_n):
    """(R, E1) of every reset in a list of rst_n samples, one a rising edge. E1 is None while rst_n is low."""
    resets = []
    for edge, level in enumerate(rst_n):
        if not level and (edge == 0 or rst_n[edge - 1]):
            resets.append([edge, None])
        elif level and resets and resets[-1][1] is None:
            resets[-1][1] = edge
    for start, release in resets:
        if release is not None and release - start < RESET_EDGES:
            raise ModelError(f"reset at edge {start} is {release - start} edges long, below {RESET_EDGES}")
    return [tuple(r) for r in resets]


def ready_at_edges(rst_n):
    """key_ready in the cycle ending at each edge: 0, 1, or None where the cluster's state decides.

    It is None before the first reset, from E7 on, where queue room decides,
    and at R, where the value registered at the edge before stands, unless
    that edge falls between an earlier reset and its E5."""
    reset_edges(rst_n)
    ready = [None] * len(rst_n)
    low = 0
    high = None
    for edge, level in enumerate(rst_n):
        if low:
            ready[edge] = 0
        elif high is not None and high < READY_EDGE:
            ready[edge] = 0
        elif high == READY_EDGE:
            ready[edge] = 1
        if level:
            low = 0
            high = None if high is None else high + 1
        else:
            low += 1
            high = 0
    return ready


def taken_at_edges(rst_n, offered, ready=None):
    """Whether the words offered at each edge are taken: True, False, or None where key_ready is the cluster's."""
    if ready is None:
        ready = ready_at_edges(rst_n)
    taken = []
    for level, offer, high in zip(rst_n, offered, ready):
        if not offer or not level:
            taken.append(False)
        elif high is None:
            taken.append(None)
        else:
            taken.append(bool(high))
    return taken


def result_kept(rst_n, taken_edge, shown_edge):
    """A result shown at shown_edge for a word taken at taken_edge leaves unless a reset starts between them.

    A result shown at R itself leaves."""
    return all(not taken_edge < start < shown_edge for start, _ in reset_edges(rst_n))
