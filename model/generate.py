"""Test-vector generator for the lookup cluster.

Run from the repository root as ``python3 -m model.generate`` (or
``python3 model/generate.py``). It rewrites tests/cases/ from fixed seeds, so
a second run gives the same files. ``--case NAME`` writes one case and
``--out DIR`` writes elsewhere.

Vector files
------------

Each case folder holds one set of files per phase. Phase 0 is stream.hex,
expect.hex and counts.hex, phase p > 0 is stream_p.hex, expect_p.hex and
counts_p.hex. Phases are separated by a reset of the cluster, which the
testbench applies during the traffic of the earlier phase, after its last
configuration beat. Results of that phase that have not left by the reset
are lost and are not checked. Bank contents and frame entries carry over to
the next phase, and table masks and ECC logs start from reset.

stream.hex has one line per beat of the key stream, 41 hex digits (162
bits). Bits 161:160 are key_valid and bits 159:0 are key_data, so word 1 is
bits 159:80 and word 0 bits 79:0. Beats are driven in order, and the
testbench chooses the pacing.

expect.hex has one line per expected result word, in the order of the
requests in the stream (word 0 of a beat ahead of word 1). A request is a
lookup word, a log read or a fence. The result word is in bits 31:0:

========== =====================================================
Bits        Field
========== =====================================================
31:29       lane whose order the result keeps, 7 for no fixed order
28:27       code
26:15       tag
14:0        value
========== =====================================================

Lane 7 is given to log reads, fences, lookups of a table that no lane
admits, and lookups of a table that more than one lane admits (the queue a
word joins then depends on queue room). Results with the same lane 0 to 3
must leave in file order.

A request that may give one of several results has one line for each. A
file that holds such a request has 9 hex digits on every line, and the
leading digit (bits 35:32) says how the line belongs to its request:

======= ================================================================
Digit    Meaning
======= ================================================================
0        the only accepted result of its request
1        first accepted result, the next line is another one
3        further accepted result, the next line is another one
2        last accepted result of the request
======= ================================================================

A file without alternatives has 8 hex digits a line. A memory of 36 bits
reads either width.

counts.hex has two lines of 8 hex digits: the number of lines in
stream.hex and in expect.hex (alternative lines included).

Tags advance by one for every word 0 and every lookup word, modulo 4096,
so no tag is reused within 4,096 requests. Payload words carry tag 0.

A lookup taken before a node write may read the old or the new node. The
expected results cover every order of the lookup's node reads against the
node writes that follow it, up to the next fence, reset, or frame or mask
write of its lane. Each accepted miss or hit must be the plain match of the
table as it stood at some point of that window (the reference current when
the lookup is taken, or one recorded before its barrier); an answer that
mixes two layouts, from a node or result value written again without a fence
while a lookup can still reach it, stops the generator with a ModelError.

Port schedule
-------------

A case may also hold ports.hex, which the testbench plays cycle by cycle once
the cluster is idle after the configuration beats of phase 0. Its first line
holds the number of cycles that follow in bits 31:0 and the first beat that
the schedule offers in bits 63:32. Each later line, 22 hex digits, describes
the cycle that ends at one clock edge:

========== ==============================================================
Bits        Field
========== ==============================================================
85          the offered words are taken at the edge
84:83       key_ready at the edge: 0 low, 1 high, 2 left to the cluster
82:81       offer: 0 none, 1 the next beat of the stream, 2 the word in
            bits 79:0 alone (a word that is never taken), 3 the next beat
            in this and the following cycles until it is taken, after
            which the schedule resumes
80          rst_n
79:0        the word of offer 2, else 0
========== ==============================================================

key_ready and the taken bit come from the reset rules of the reference
model, and offers 1 and 2 are made only where those rules decide the take.
Every beat of the stream after the configuration is offered until it is
taken. A beat that follows a packet is offered with code 3, because the
packet holds the stream for a time that the rules do not give. The resets of
the schedule are resets of the case, so table masks return to 0 and the
expected results follow.
"""

import argparse
import bisect
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.lpm_model import (  # noqa: E402
    CODE_CONFIG, CODE_ERROR, CODE_HIT, CODE_MISS, CONFIG_TABLE, DATA_MASK, ERROR_NO_ADMIT,
    LANES, LAST_LEVEL, OP_LOG_CAPTURE, OP_LOG_CLEAR, OP_LOG_READ, TABLES,
    EccLog, Image, ModelError, Prefix, TrieNode, beat_hex, closed_frame, compile_lane, decode,
    fence_beat, find_node, frame_order, frame_write_beat, internal_bit, key_word, level_of,
    log_beat, mask_write_beat, node_write_beats, packet, popcount, ready_at_edges, reference_lookup,
    result_word, ring_frame, taken_at_edges, walk, write_results)

REFERENCE_RING = list(range(8))


class Op:
    __slots__ = ("kind", "data")

    def __init__(self, kind, **data):
        self.kind = kind
        self.data = data


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.phases = [([], [])]
        self.tag = 0
        self.image = Image()
        self.layouts = {}
        self.masks = [0] * LANES
        self.node_writes = [0]
        self.tables = {}
        self.ports = None
        self.first_port_beat = 0

    # stream construction

    @property
    def beats(self):
        return self.phases[-1][0]

    @property
    def ops(self):
        return self.phases[-1][1]

    @property
    def words(self):
        return sum(bin(beat[0]).count("1") for beat in self.beats)

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) % 4096
        return tag

    def frame(self, lane, order):
        self.frame_entries(lane, ring_frame(order))

    def frame_entries(self, lane, entries):
        for e, entry in enumerate(entries):
            self.beats.append(frame_write_beat(self.next_tag(), lane, e, entry))
            self.ops.append(Op("frame", lane=lane, entry_number=e, entry=entry))

    def mask(self, lane, mask):
        self.masks[lane] = mask
        self.beats.append(mask_write_beat(self.next_tag(), lane, mask))
        self.ops.append(Op("mask", lane=lane, mask=mask))

    def node(self, tile, lane, index, node):
        self.beats.extend(node_write_beats((self.next_tag(), self.next_tag()), tile, lane, index, node))
        self.ops.append(Op("node", tile=tile, lane=lane, index=index, node=node))
        self.image.write(tile, lane, index, node)
        self.node_writes[-1] += 1

    def write_nodes(self, image, addresses=None):
        if addresses is None:
            addresses = sorted(image.nodes)
        for tile, lane, index in addresses:
            self.node(tile, lane, index, image.read(tile, lane, index))

    def capture(self, tile, lane):
        self.beats.append(log_beat(OP_LOG_CAPTURE, self.next_tag(), tile, lane))
        self.ops.append(Op("capture", tile=tile, lane=lane))

    def clear(self, tile, lane):
        self.beats.append(log_beat(OP_LOG_CLEAR, self.next_tag(), tile, lane))
        self.ops.append(Op("clear", tile=tile, lane=lane))

    def read(self, tile, lane, field_number):
        tag = self.next_tag()
        self.beats.append(log_beat(OP_LOG_READ, tag, tile, lane, field_number))
        self.ops.append(Op("read", tile=tile, lane=lane, field_number=field_number, tag=tag))

    def read_all(self, tile, lane, fields=range(5)):
        self.capture(tile, lane)
        for f in fields:
            self.read(tile, lane, f)

    def fence(self):
        tag = self.next_tag()
        self.beats.append(fence_beat(tag))
        self.ops.append(Op("fence", tag=tag))

    def idle_packet(self, opcode):
        self.beats.append(packet(opcode, self.next_tag(), payload=self.rng.getrandbits(64)))

    def reference(self, lane, table, prefixes):
        self.ops.append(Op("reference", lane=lane, table=table, prefixes=list(prefixes)))

    def reset(self):
        self.phases.append(([], []))
        self.ops.append(Op("reset"))
        self.masks = [0] * LANES
        self.node_writes.append(0)

    def _lookup_word(self, table, key):
        tag = self.next_tag()
        self.ops.append(Op("lookup", table=table, key=key, tag=tag))
        return key_word(table, tag, key)

    def lookup_beat(self, valid, first, second=None):
        """One beat of lookups, first and second as (table, key)."""
        words = [0, 0]
        if valid & 1:
            words[0] = self._lookup_word(*first)
            first = second
        if valid & 2:
            words[1] = self._lookup_word(*first)
        if valid == 3 and words[0] >> 76 == CONFIG_TABLE:
            raise ModelError("table 15 in word 0 of a full beat is a packet")
        self.beats.append((valid, words[0], words[1]))

    def lookups(self, requests):
        """Lookups two to a beat, in the order given."""
        pending = list(requests)
        while pending:
            if len(pending) == 1:
                self.lookup_beat(1, pending.pop(0))
            elif pending[0][0] == CONFIG_TABLE:
                self.lookup_beat(1, pending.pop(0))
            else:
                self.lookup_beat(3, pending.pop(0), pending.pop(0))

    # edits of placed tables

    def trie_node(self, lane, table, bits, length):
        tile, index = find_node(self.image, self.layouts[lane], table, bits, length)
        node = TrieNode.unpack(decode(self.image.read(tile, lane, index)).node & DATA_MASK)
        return tile, index, node

    def path_node(self, lane, table, prefix, level):
        return self.trie_node(lane, table, prefix.bits >> (prefix.length - 5 * level), 5 * level)

    def result_value(self, lane, address):
        layout = self.layouts[lane]
        node = decode(self.image.read(layout.result_tile, lane, address >> 3)).node
        return node >> (15 * (address & 7)) & 0x7FFF

    def result_address(self, lane, table, prefix):
        tile, index, node = self.trie_node(lane, table, prefix.bits, prefix.length)
        _, n = level_of(prefix.length)
        bit = internal_bit(n, prefix.bits & ((1 << n) - 1))
        if not node.internal >> bit & 1:
            raise ModelError(f"table {table} does not hold {prefix}")
        return (node.result_base + popcount(node.internal & ((1 << bit) - 1))) & 0x7FF

    def write_result_values(self, lane, values):
        layout = self.layouts[lane]
        image = self.image.copy()
        indexes = write_results(image, layout, values)
        self.write_nodes(image, [(layout.result_tile, lane, i) for i in indexes])

    def update_reference(self, lane, table, replaced=(), added=()):
        prefixes = [p for p in self.tables[(lane, table)]
                    if (p.bits, p.length) not in {(q.bits, q.length) for q in replaced}]
        prefixes.extend(added)
        self.tables[(lane, table)] = prefixes
        self.reference(lane, table, prefixes)

    def set_value(self, lane, table, prefix, value):
        """Rewrite one result value in place, a live write of one result node."""
        self.write_result_values(lane, {self.result_address(lane, table, prefix): value})
        new = Prefix(prefix.bits, prefix.length, value)
        self.update_reference(lane, table, [prefix], [new])
        return new

    def relocate(self, lane, table, bits, length, base, added=None):
        """Move the result block of the node that holds prefix length `length` on
        the path `bits` to address base, adding one prefix when given. The result
        nodes are written ahead of the trie node, so a lookup sees either layout."""
        tile, index, node = self.trie_node(lane, table, bits, length)
        level, _ = level_of(length)
        values = {}
        for bit in range(31):
            if node.internal >> bit & 1:
                values[bit] = self.result_value(lane, node.result_base + len(values))
        if added is not None:
            _, n = level_of(added.length)
            values[internal_bit(n, added.bits & ((1 << n) - 1))] = added.value
        internal = 0
        for bit in values:
            internal |= 1 << bit
        self.write_result_values(lane, {base + k: values[bit] for k, bit in enumerate(sorted(values))})
        moved = TrieNode(internal, node.external, node.child_tile, node.child_index, base)
        self.node(tile, lane, index, moved.encode())
        if added is not None:
            self.update_reference(lane, table, added=[added])
        return node.result_base, popcount(node.internal)

    def plant(self, tile, lane, index, bits):
        """Flip node bits with an ordinary node write, returning the clean node."""
        clean = self.image.read(tile, lane, index)
        node = clean
        for bit in bits:
            node ^= 1 << bit
        self.node(tile, lane, index, node)
        return clean


    # configuration from prefix lists

    def configure(self, orders, admitted, tables, share=True, frames=True):
        """Frame entries, masks and node writes for the lanes in admitted."""
        if frames:
            for lane in range(LANES):
                self.frame(lane, orders[lane])
        for lane in range(LANES):
            mask = 0
            for table in admitted.get(lane, ()):
                mask |= 1 << table
            self.mask(lane, mask)
        scratch = Image()
        for lane in sorted(admitted):
            lane_tables = {t: tables[t] for t in admitted[lane]}
            self.layouts[lane] = compile_lane(scratch, lane, orders[lane], lane_tables, share)
        self.write_nodes(scratch)
        for lane in sorted(admitted):
            for table in admitted[lane]:
                self.tables[(lane, table)] = list(tables[table])
                self.reference(lane, table, tables[table])


# expected results

class Evaluator:
    def __init__(self, case):
        self.case = case
        self.history = {}
        self.writes = 0
        self.masks = [0] * LANES
        self.entries = [[None] * 16 for _ in range(LANES)]
        self.logs = {}
        self.log_events = {}
        self.epoch = 0
        self.last_fence = -1
        self.references = {}
        self.later_references = {}
        self.low = None
        self.lookups = 0
        self.alternatives = 0

    def log(self, tile, lane):
        return self.logs.setdefault((tile, lane), EccLog())

    def barriers(self, ops, offset):
        """For every op, the node-write count at the next barrier of each lane."""
        count = offset + sum(1 for op in ops if op.kind == "node")
        limit = [count] * LANES
        result = [None] * len(ops)
        for i in range(len(ops) - 1, -1, -1):
            op = ops[i]
            if op.kind == "node":
                count -= 1
            if op.kind in ("fence", "reset"):
                limit = [count] * LANES
            elif op.kind in ("frame", "mask"):
                limit[op.data["lane"]] = count
            result[i] = list(limit)
        return result

    def windows(self, ops):
        """For every op, the op index of the next barrier of each lane: a fence
        or reset, or a frame or mask write of that lane (len(ops) when none)."""
        limit = [len(ops)] * LANES
        result = [None] * len(ops)
        for i in range(len(ops) - 1, -1, -1):
            op = ops[i]
            if op.kind in ("fence", "reset"):
                limit = [i] * LANES
            elif op.kind in ("frame", "mask"):
                limit[op.data["lane"]] = i
            result[i] = list(limit)
        return result

    def check_window(self, lane, table, key, results, index, stop):
        """Every miss or hit that a lookup may return must be the plain longest
        match of its table as it stood at some point of the lookup's window: the
        reference current when it was taken, or one recorded after it and before
        its barrier. An answer that mixes two layouts (a result value or node
        reused while the lookup could still follow an old pointer to it) is
        neither, and means the case lacks a fence."""
        current = self.references.get((lane, table))
        if current is None:
            return
        tables = [current]
        indexes, lists = self.later_references.get((lane, table), ((), ()))
        first = bisect.bisect_right(indexes, index)
        last = bisect.bisect_left(indexes, stop)
        tables.extend(lists[first:last])
        allowed = None
        for result in sorted({(r.code, r.value) for r in results}):
            if result[0] not in (CODE_MISS, CODE_HIT):
                continue
            if allowed is None:
                allowed = {reference_lookup(prefixes, key) for prefixes in tables}
            if result not in allowed:
                raise ModelError(
                    f"table {table} key {key:016x} (lane {lane}) may return code {result[0]} value "
                    f"{result[1]:#x}, which is not the plain match of the table at any point between "
                    f"the lookup and its barrier (those give {sorted(allowed)}): a node or result "
                    f"value is written again while a lookup may still reach it, without a fence")

    def versions(self, address, start, stop):
        options = []
        seen = set()
        current = None
        for seq, node in self.history.get(address, ()):
            if seq < start:
                current = node
        options.append((start, current))
        seen.add(current)
        for seq, node in self.history.get(address, ()):
            if start <= seq < stop and node not in seen:
                options.append((seq + 1, node))
                seen.add(node)
        return options

    def outcomes(self, lane, table, key, start, stop):
        order = frame_order(self.entries[lane], lane)
        results = set()
        pending = [[]]
        while pending:
            forced = pending.pop()
            choices = []
            state = [start]

            def read(tile, index):
                options = self.versions((tile, lane, index), state[0], stop)
                k = len(choices)
                if k < len(forced):
                    choice = forced[k]
                else:
                    choice = 0
                    for alternative in range(1, len(options)):
                        pending.append(choices + [alternative])
                choices.append(choice)
                state[0], node = options[choice]
                return node

            results.add(walk(read, lane, order, table, key))
        return results

    def lookup(self, index, op, limits, stops):
        table, key, tag = op.data["table"], op.data["key"], op.data["tag"]
        self.lookups += 1
        admitting = [lane for lane in range(LANES) if table < TABLES and self.masks[lane] >> table & 1]
        if not admitting:
            return [result_word(7, CODE_ERROR, tag, ERROR_NO_ADMIT)]

        per_lane = {}
        for lane in admitting:
            per_lane[lane] = self.outcomes(lane, table, key, self.writes, limits[lane])
        for lane in admitting:
            self.check_window(lane, table, key, per_lane[lane], index, stops[lane])
        first = per_lane[admitting[0]]
        if len(admitting) > 1:
            for lane in admitting[1:]:
                if {(r.code, r.value) for r in per_lane[lane]} != {(r.code, r.value) for r in first}:
                    raise ModelError(f"table {table} gives different results in lanes {admitting}")
            if any(r.events for results in per_lane.values() for r in results):
                raise ModelError(f"table {table} is admitted by lanes {admitting} and logs events")

        events = {r.events for r in first}
        if len(events) > 1:
            raise ModelError(f"events of key {key:016x} depend on the timing of node writes")
        for event in events.pop():
            self.log(event.tile, event.lane).record(event)
            self.log_events.setdefault((event.tile, event.lane), []).append((index, event.slot, self.epoch))

        answers = sorted({(r.code, r.value) for r in first})
        if len(answers) > 1:
            self.alternatives += 1
        reference = self.references.get((admitting[0], table))
        if len(answers) == 1 and answers[0][0] != CODE_ERROR and reference is not None:
            expected = reference_lookup(reference, key)
            if expected != answers[0]:
                raise ModelError(f"trie walk {answers[0]} and plain match {expected} differ for "
                                 f"table {table} key {key:016x}")
        lane_field = admitting[0] if len(admitting) == 1 else 7
        return [result_word(lane_field, code, tag, value) for code, value in answers]

    def check_log_settled(self, index, tile, lane, what):
        events = self.log_events.get((tile, lane), [])
        if events and events[-1][0] > self.last_fence:
            raise ModelError(f"{what} of tile {tile} lane {lane} follows a lookup that logs there "
                             f"without a fence between them")
        if what == "capture" and events:
            last_index, last_slot, last_epoch = events[-1]
            for event_index, slot, epoch in events:
                if epoch == last_epoch and event_index < last_index and slot > last_slot:
                    raise ModelError(f"latest event of tile {tile} lane {lane} depends on timing")

    def run(self):
        # every write is known ahead, since a lookup may see later ones
        seq = 0
        for beats, ops in self.case.phases:
            for op in ops:
                if op.kind == "node":
                    d = op.data
                    self.history.setdefault((d["tile"], d["lane"], d["index"]), []).append((seq, d["node"]))
                    seq += 1

        expected = []
        for beats, ops in self.case.phases:
            words = []
            limits = self.barriers(ops, self.writes)
            stops = self.windows(ops)
            self.later_references = {}
            for i, op in enumerate(ops):
                if op.kind == "reference":
                    indexes, lists = self.later_references.setdefault((op.data["lane"], op.data["table"]), ([], []))
                    indexes.append(i)
                    lists.append(op.data["prefixes"])
            for i, op in enumerate(ops):
                d = op.data
                if op.kind == "lookup":
                    words.append(self.lookup(i, op, limits[i], stops[i]))
                elif op.kind == "node":
                    self.writes += 1
                elif op.kind == "frame":
                    self.entries[d["lane"]][d["entry_number"]] = d["entry"]
                elif op.kind == "mask":
                    self.masks[d["lane"]] = d["mask"]
                elif op.kind == "capture":
                    self.check_log_settled(i, d["tile"], d["lane"], "capture")
                    self.log(d["tile"], d["lane"]).capture()
                elif op.kind == "clear":
                    self.check_log_settled(i, d["tile"], d["lane"], "clear")
                    self.log(d["tile"], d["lane"]).clear()
                    self.log_events.pop((d["tile"], d["lane"]), None)
                elif op.kind == "read":
                    value = self.log(d["tile"], d["lane"]).read(d["field_number"])
                    words.append([result_word(7, CODE_CONFIG, d["tag"], value)])
                elif op.kind == "fence":
                    self.last_fence = i
                    self.epoch += 1
                    words.append([result_word(7, CODE_CONFIG, d["tag"], 0)])
                elif op.kind == "reference":
                    self.references[(d["lane"], d["table"])] = d["prefixes"]
                elif op.kind == "reset":
                    self.masks = [0] * LANES
                    for log in self.logs.values():
                        log.reset()
                    self.log_events = {}
                    self.epoch += 1
            expected.append(words)
            # op indexes restart in every phase
            self.last_fence = -1
        return expected


# prefixes and keys

def base_prefixes(rng, medium=8, stems=1, deep=3, default=True):
    chosen = {}

    def add(bits, length):
        chosen[(bits, length)] = rng.randrange(1, 0x8000)

    if default:
        add(0, 0)
    for _ in range(medium):
        length = rng.randint(5, 28)
        add(rng.getrandbits(length), length)
    for _ in range(stems):
        stem_length = rng.randint(12, 24)
        stem = rng.getrandbits(stem_length)
        for _ in range(deep):
            bits = stem << (64 - stem_length) | rng.getrandbits(64 - stem_length)
            add(bits, 64)
            for length in rng.sample(range(stem_length + 1, 64), 2):
                add(bits >> (64 - length), length)
    return [Prefix(bits, length, value) for (bits, length), value in sorted(chosen.items())]


def derive_table(rng, base, default):
    """A table that shares every node below the root with its base."""
    chosen = {(p.bits, p.length): p.value for p in base if p.length > 4}
    if default:
        chosen[(0, 0)] = rng.randrange(1, 0x8000)
    for _ in range(rng.randint(1, 3)):
        length = rng.randint(1, 4)
        chosen[(rng.getrandbits(length), length)] = rng.randrange(1, 0x8000)
    return [Prefix(bits, length, value) for (bits, length), value in sorted(chosen.items())]


def extend(rng, prefix):
    if prefix.length == 64:
        return prefix.bits
    if prefix.length == 0:
        return rng.getrandbits(64)
    return prefix.bits << (64 - prefix.length) | rng.getrandbits(64 - prefix.length)


def make_key(rng, prefixes):
    roll = rng.random()
    if roll < 0.40:
        return extend(rng, rng.choice(prefixes))
    deep = [p for p in prefixes if p.length >= 40]
    if roll < 0.60 and deep:
        return extend(rng, rng.choice(deep))
    if roll < 0.80:
        # leaves a prefix's path at a random bit, so the walk ends early
        prefix = rng.choice([p for p in prefixes if p.length > 0] or prefixes)
        key = extend(rng, prefix)
        if prefix.length:
            key ^= 1 << (64 - rng.randint(1, prefix.length))
        return key
    return rng.getrandbits(64)


def balanced_traffic(case, lane_tables, table_prefixes, groups, extra=None):
    """Groups of two beats that give every lane one lookup each."""
    rng = case.rng
    lanes = sorted(lane_tables)
    for _ in range(groups):
        requests = []
        for lane in lanes:
            table = rng.choice(lane_tables[lane])
            requests.append((table, make_key(rng, table_prefixes[table])))
        if extra is not None:
            requests.extend(extra())
        rng.shuffle(requests)
        case.lookups(requests)


def split_tables(lanes=LANES, tables=range(TABLES)):
    return {lane: [t for t in tables if t % lanes == lane] for lane in range(lanes)}


def saturated_reads(case, lane_tables, table_prefixes, reads, runs=(200, 205, 210, 215, 220, 225)):
    """Log reads taken while all four lanes place, one a round.

    lane_tables gives the tables that only each lane admits, and reads is a
    list of (tile, lane, field) of captured logs. Each round starts from a
    fence, so the rings are empty. Sixteen words of lanes 0 and 1 come first
    and then sixteen of lanes 2 and 3, then groups that give every lane one
    word, five more groups each round so that each read meets the turn
    pattern at another time, then the read and forty more groups, whose
    words are placed in the cycles after the read's response is staged.
    """
    rng = case.rng

    def lane_word(lane):
        table = rng.choice(lane_tables[lane])
        return table, make_key(rng, table_prefixes[table])

    for round_number, groups in enumerate(runs):
        case.fence()
        for pair in ((0, 1), (2, 3)):
            case.lookups([lane_word(pair[k % 2]) for k in range(16)])
        balanced_traffic(case, lane_tables, table_prefixes, groups)
        case.read(*reads[round_number % len(reads)])
        balanced_traffic(case, lane_tables, table_prefixes, 40)


# cases

def case_workload():
    case = Case("workload", 11, "Tables split over the four lanes (lane l admits tables t with t mod 4 = l) "
                "and 8,000 lookups balanced over the lanes.")
    rng = case.rng
    admitted = split_tables()
    tables = {}
    for lane, lane_tables in admitted.items():
        base = base_prefixes(rng, medium=8, deep=3)
        for table in lane_tables:
            tables[table] = derive_table(rng, base, default=(table % 2 == 0))
    case.configure([REFERENCE_RING] * LANES, admitted, tables)
    balanced_traffic(case, admitted, tables, 2000)
    return case


def case_all_tables():
    case = Case("all_tables", 12, "Every lane admits every table and holds a copy of every trie, "
                "4,000 lookups of random tables.")
    rng = case.rng
    bases = [base_prefixes(rng, medium=5, deep=2), base_prefixes(rng, medium=5, deep=2, default=False)]
    tables = {t: derive_table(rng, bases[t % 2], default=(t % 4 != 1)) for t in range(TABLES)}
    admitted = {lane: list(range(TABLES)) for lane in range(LANES)}
    case.configure([REFERENCE_RING] * LANES, admitted, tables)
    requests = []
    for _ in range(4000):
        table = rng.randrange(TABLES)
        requests.append((table, make_key(rng, tables[table])))
    case.lookups(requests)
    return case


def case_one_lane():
    case = Case("one_lane", 13, "Table 6 admitted by lane 2 alone, lane 0 holding idle table 1, "
                "1,500 lookups of table 6.")
    rng = case.rng
    tables = {6: base_prefixes(rng, medium=10, deep=3, default=False), 1: base_prefixes(rng, medium=4, deep=1)}
    case.configure([REFERENCE_RING] * LANES, {2: [6], 0: [1]}, tables)
    case.lookups([(6, make_key(rng, tables[6])) for _ in range(1500)])
    return case


UNADMITTED_TABLES = (13, 14)


def case_schedule():
    case = Case("schedule", 17, "Ring orders that differ by lane, so new keys enter at tiles 0, 3, 5 "
                "and 6, with tables split over the lanes and tables 13 and 14 admitted by none: "
                "2,000 lookups balanced over the lanes and 222 (one in ten) of the unadmitted "
                "tables mixed in, at full rate.")
    rng = case.rng
    orders = []
    for first in (0, 3, 5, 6):
        rest = [t for t in range(8) if t != first]
        rng.shuffle(rest)
        orders.append([first] + rest)
    admitted = split_tables(tables=[t for t in range(TABLES) if t not in UNADMITTED_TABLES])
    tables = {}
    for lane, lane_tables in admitted.items():
        base = base_prefixes(rng, medium=8, deep=3)
        for table in lane_tables:
            tables[table] = derive_table(rng, base, default=(table % 2 == 0))
    case.configure(orders, admitted, tables)

    # Each group gives every lane one lookup. Two unadmitted words join every
    # 4.5 groups on average, a tenth of the words, and the group's words are
    # shuffled so that they share beats with admitted ones. Groups stay whole
    # beats, so the port is offered two words a cycle throughout.
    requests = []
    for group in range(500):
        words = []
        for lane in sorted(admitted):
            table = rng.choice(admitted[lane])
            words.append((table, make_key(rng, tables[table])))
        if (group + 1) * 2 // 9 > group * 2 // 9:
            words.extend((rng.choice(UNADMITTED_TABLES), rng.getrandbits(64)) for _ in range(2))
        rng.shuffle(words)
        requests.extend(words)
    case.lookups(requests)
    return case


def pick_prefix(prefixes, shortest, exclude=()):
    for prefix in prefixes:
        if prefix.length >= shortest and prefix not in exclude:
            return prefix
    raise ModelError(f"no prefix of length {shortest} or more")


def case_ecc():
    case = Case("ecc", 14, "Planted single and double errors and misroutes on trie and result nodes, "
                "with log captures and reads of every field, then six log reads each taken while "
                "all four lanes place.")
    rng = case.rng
    admitted = {lane: [lane, lane + 4] for lane in range(LANES)}
    tables = {}
    for lane in range(LANES):
        base = base_prefixes(rng, medium=6, deep=2)
        for table in admitted[lane]:
            tables[table] = derive_table(rng, base, default=(table < 4))
    case.configure([REFERENCE_RING] * LANES, admitted, tables)

    def normal():
        return {lane: (t, make_key(rng, tables[t])) for lane in range(LANES)
                for t in [rng.choice(admitted[lane])]}

    def traffic(groups, targeted=None):
        for _ in range(groups):
            requests = normal()
            if targeted:
                for lane, request in targeted().items():
                    requests[lane] = request
            words = list(requests.values())
            rng.shuffle(words)
            case.lookups(words)

    traffic(100)

    # targets, each on a path that its keys follow
    a_prefix = pick_prefix(sorted(tables[0], key=lambda p: -p.length), 15)
    b_prefix = None
    for prefix in sorted(tables[0], key=lambda p: p.length):
        if prefix.length >= 15 and case.path_node(0, 0, prefix, 2)[:2] != case.path_node(0, 0, a_prefix, 2)[:2]:
            b_prefix = prefix
            break
    if b_prefix is None:
        raise ModelError("table 0 needs two level-2 nodes")
    a_tile, a_index, _ = case.path_node(0, 0, a_prefix, 2)
    b_tile, b_index, _ = case.path_node(0, 0, b_prefix, 2)

    c_prefix = pick_prefix(tables[1], 20)
    c_tile, c_index, _ = case.path_node(1, 1, c_prefix, 3)
    r1_prefix = pick_prefix(tables[5], 5)
    r1_index = case.result_address(1, 5, r1_prefix) >> 3

    # the misrouting node must lie off the path to the level-8 error
    e_prefix = pick_prefix(sorted(tables[6], key=lambda p: -p.length), 45)
    e_tile, e_index, _ = case.path_node(2, 6, e_prefix, 8)
    d_prefix = None
    for prefix in sorted(tables[2], key=lambda p: -p.length):
        if prefix.length >= 25 and case.path_node(2, 2, prefix, 4)[:2] != case.path_node(2, 6, e_prefix, 4)[:2]:
            d_prefix = prefix
            break
    if d_prefix is None:
        raise ModelError("table 2 needs a level-4 node off the deep path")
    d_tile, d_index, d_node = case.path_node(2, 2, d_prefix, 4)

    g_prefix = pick_prefix(sorted(tables[3], key=lambda p: -p.length), 64)
    g_tile, g_index, _ = case.path_node(3, 3, g_prefix, 12)
    r3_prefix = pick_prefix(tables[7], 8)
    r3_index = case.result_address(3, 7, r3_prefix) >> 3
    result_tile = case.layouts[0].result_tile

    targets = {
        0: [(0, a_prefix), (0, b_prefix)],
        1: [(1, c_prefix), (5, r1_prefix)],
        2: [(2, d_prefix), (6, e_prefix)],
        3: [(3, g_prefix), (7, r3_prefix)],
    }

    # plant
    case.fence()
    clean = {}
    clean[(a_tile, 0, a_index)] = case.plant(a_tile, 0, a_index, [37])
    clean[(b_tile, 0, b_index)] = case.plant(b_tile, 0, b_index, [122])
    clean[(c_tile, 1, c_index)] = case.plant(c_tile, 1, c_index, [5, 100])
    clean[(result_tile, 1, r1_index)] = case.plant(result_tile, 1, r1_index, [16, 127])
    clean[(d_tile, 2, d_index)] = case.image.read(d_tile, 2, d_index)
    wrong_tile = d_node.child_tile ^ 4 or d_node.child_tile ^ 2
    misrouted = TrieNode(d_node.internal, d_node.external, wrong_tile, d_node.child_index, d_node.result_base)
    case.node(d_tile, 2, d_index, misrouted.encode())
    clean[(e_tile, 2, e_index)] = case.plant(e_tile, 2, e_index, [127])
    clean[(g_tile, 3, g_index)] = case.plant(g_tile, 3, g_index, [119])
    clean[(result_tile, 3, r3_index)] = case.plant(result_tile, 3, r3_index, [0])

    flip = [0]

    def targeted():
        chosen = {}
        for lane, choices in targets.items():
            if rng.random() < 0.5:
                continue
            if lane == 0:
                table, prefix = choices[flip[0]]
                flip[0] ^= 1
            else:
                table, prefix = rng.choice(choices)
            chosen[lane] = (table, extend(rng, prefix))
        return chosen

    traffic(150, targeted)

    # every affected log after a fence
    case.fence()
    logs = sorted({(tile, lane) for tile, lane, index in clean}
                  | {(case.layouts[2].level_tile(5), 2), (6, 3)})
    for tile, lane in logs:
        case.read_all(tile, lane, list(range(5)) + [rng.randrange(5, 16)])

    # latest event and syndrome from one capture while the live log moves on
    case.clear(a_tile, 0)
    for k in range(21):
        table, prefix = targets[0][k % 2]
        requests = normal()
        requests[0] = (table, extend(rng, prefix))
        case.lookups(list(requests.values()))
    case.fence()
    case.capture(a_tile, 0)
    case.read(a_tile, 0, 3)
    for _ in range(10):
        requests = normal()
        requests[0] = (0, extend(rng, b_prefix))
        case.lookups(list(requests.values()))
    case.fence()
    case.read(a_tile, 0, 4)
    case.read(a_tile, 0, 0)
    case.read_all(a_tile, 0, [3, 4, 0])

    # clean nodes again, counts hold
    case.fence()
    for (tile, lane, index), node in clean.items():
        case.node(tile, lane, index, node)
    traffic(100, targeted)
    case.fence()
    for tile, lane in logs:
        case.read_all(tile, lane, [0, 1, 2, 3])

    # log reads while every lane places, each response due before the results
    # of the words taken after its packet
    saturated_reads(case, admitted, tables, [(tile, lane, 0) for tile, lane in logs])
    case.fence()
    return case


def case_reset():
    case = Case("reset", 16, "Phase 0 sets up and runs traffic, phase 1 follows a reset in mid-traffic "
                "and starts with an unadmitted lookup and log packets before the masks are written again.")
    rng = case.rng
    admitted = split_tables()
    tables = {}
    for lane, lane_tables in admitted.items():
        base = base_prefixes(rng, medium=6, deep=2)
        for table in lane_tables:
            tables[table] = derive_table(rng, base, default=(table % 2 == 1))
    case.configure([REFERENCE_RING] * LANES, admitted, tables)

    # a corrected error that outlives the reset, since banks keep their contents
    prefix = pick_prefix(sorted(tables[1], key=lambda p: p.length), 10)
    tile, index, _ = case.path_node(1, 1, prefix, 1)
    case.plant(tile, 1, index, [50])
    balanced_traffic(case, admitted, tables, 500)

    case.reset()
    case.lookup_beat(1, (1, extend(rng, prefix)))
    case.read_all(tile, 1, range(5))
    case.fence()
    for lane in range(LANES):
        mask = 0
        for table in admitted[lane]:
            mask |= 1 << table
        case.mask(lane, mask)
    balanced_traffic(case, admitted, tables, 500)
    case.fence()
    case.read_all(tile, 1, range(5))
    return case


def port_schedule(case, cycles, refused):
    """Port lines from (rst_n, offer) cycles. Offer 1 and 3 take the next stream beat, offer 2 offers refused."""
    rst_n = [level for level, _ in cycles]
    offers = [offer for _, offer in cycles]
    ready = ready_at_edges(rst_n)
    taken = taken_at_edges(rst_n, [offer in (1, 2) for offer in offers], ready)
    lines = []
    for level, offer, high, take in zip(rst_n, offers, ready, taken):
        if offer == 3 and (not level or high is not None):
            raise ModelError("a beat offered until taken before the reset rules leave key_ready to the cluster")
        if offer in (1, 2) and take is None:
            raise ModelError("a beat is offered where queue room decides whether it is taken")
        if offer == 2 and take:
            raise ModelError("the refused word would be taken")
        word = refused if offer == 2 else 0
        code = 2 if high is None else high
        lines.append(int(bool(take)) << 85 | code << 83 | offer << 81 | level << 80 | word)
    case.ports = lines
    return sum(1 for offer, take in zip(offers, taken) if offer == 3 or offer == 1 and take)


def case_reset_ports():
    case = Case("reset_ports", 19, "Resets of an idle cluster played cycle by cycle from ports.hex: a word "
                "offered in the cycle in which rst_n falls, beats offered from the first cycle after a "
                "reset, a long reset, a reset that drops a lookup in flight, and a lookup after a reset "
                "with no mask written.")
    rng = case.rng
    tables = {5: base_prefixes(rng, medium=6, deep=2)}
    case.configure([REFERENCE_RING] * LANES, {1: [5]}, tables)
    case.first_port_beat = len(case.beats)

    def in_port_reset():
        case.ops.append(Op("reset"))
        case.masks = [0] * LANES

    in_port_reset()
    case.mask(1, 1 << 5)
    case.lookup_beat(1, (5, make_key(rng, tables[5])))
    in_port_reset()
    case.mask(1, 1 << 5)
    case.lookup_beat(3, (5, make_key(rng, tables[5])), (5, make_key(rng, tables[5])))
    in_port_reset()
    case.lookup_beat(2, (5, make_key(rng, tables[5])))
    refused = key_word(5, 0xFFF, make_key(rng, tables[5]))
    if any((word >> 64 & 0xFFF) == 0xFFF for _, word, _ in case.beats):
        raise ModelError("the refused word's tag is in use")

    drain = [(1, 0)] * 400
    cycles = [(1, 0)] * 16
    # minimum reset with the refused word as rst_n falls, then the mask from the cycle after R
    cycles += [(0, 2)] + [(0, 1)] * 7 + [(1, 1)] * 6
    # a lookup, in flight when a long reset starts
    cycles += [(1, 0)] * 64 + [(1, 3)] + [(1, 0)] * 10
    cycles += [(0, 0)] * 20 + [(1, 0)] * 2 + [(1, 1)] * 4
    cycles += [(1, 0)] * 64 + [(1, 3)] + drain
    # a lookup with every mask reset, offered at E1, withdrawn, and offered again at E5
    cycles += [(0, 0)] * 8 + [(1, 1)] + [(1, 0)] * 3 + [(1, 1)] * 2 + drain
    if port_schedule(case, cycles, refused) != len(case.beats) - case.first_port_beat:
        raise ModelError("the port schedule does not take every beat")
    return case


def case_wake():
    case = Case("wake", 15, "Node writes and log reads to every lane of every tile while all are idle "
                "after reset, then one lookup in each lane.")
    rng = case.rng
    lane_table = {0: 9, 1: 2, 2: 14, 3: 7}
    tables = {}
    for lane, table in lane_table.items():
        bits = rng.getrandbits(64)
        tables[table] = [Prefix(bits, 64, rng.randrange(1, 0x8000)),
                         Prefix(bits >> 17, 47, rng.randrange(1, 0x8000)),
                         Prefix(rng.getrandbits(13), 13, rng.randrange(1, 0x8000))]
    case.configure([REFERENCE_RING] * LANES, {lane: [t] for lane, t in lane_table.items()}, tables)
    for tile in range(8):
        for lane in range(LANES):
            case.read_all(tile, lane, range(5))
    for lane, table in lane_table.items():
        case.lookup_beat(1 if lane % 2 == 0 else 2, (table, tables[table][0].bits))
    return case


def case_config():
    case = Case("config", 18, "Configuration under traffic: live node rewrites, a fence before result "
                "reuse, frame and mask rewrites, log reads of every field, and unadmitted tables.")
    rng = case.rng
    admitted = {lane: [lane, lane + 4] for lane in range(LANES)}
    tables = {}
    for lane in range(LANES):
        base = base_prefixes(rng, medium=5, deep=2)
        for table in admitted[lane]:
            tables[table] = derive_table(rng, base, default=(table % 3 == 0))
    case.configure([REFERENCE_RING] * LANES, admitted, tables, share=False)
    lane_of = {t: lane for lane, ts in admitted.items() for t in ts}

    # a corrected error so that the polled log moves
    error_prefix = pick_prefix(sorted(tables[1], key=lambda p: p.length), 10)
    error_tile, error_index, _ = case.path_node(1, 1, error_prefix, 1)
    case.plant(error_tile, 1, error_index, [61])

    def mix(groups, hot=()):
        for _ in range(groups):
            requests = []
            for lane in range(LANES):
                picks = [(t, p) for t, p in hot if lane_of[t] == lane]
                if picks and rng.random() < 0.6:
                    table, prefix = rng.choice(picks)
                    requests.append((table, extend(rng, prefix)))
                else:
                    table = rng.choice(admitted[lane])
                    requests.append((table, make_key(rng, case.tables[(lane, table)])))
            if rng.random() < 0.45:
                requests.append((rng.randint(8, 15), rng.getrandbits(64)))
            rng.shuffle(requests)
            case.lookups(requests)

    mix(100)

    # live value rewrites, seen old or new by lookups in flight
    case.fence()
    p0 = pick_prefix(sorted(case.tables[(0, 0)], key=lambda p: -p.length), 8)
    p2 = pick_prefix(case.tables[(2, 2)], 5)
    hot = [(0, p0), (2, p2)]
    mix(30, hot)
    p0 = case.set_value(0, 0, p0, rng.randrange(1, 0x8000))
    p2 = case.set_value(2, 2, p2, rng.randrange(1, 0x8000))
    mix(60, [(0, p0), (2, p2)])

    # a prefix added to a live node, results first
    added = None
    for prefix in sorted(case.tables[(1, 5)], key=lambda p: -p.length):
        level = (prefix.length - 3) // 5
        if prefix.length < 10 or level >= LAST_LEVEL:
            continue
        bits = prefix.bits >> (prefix.length - 5 * level - 3)
        candidate = Prefix(bits, 5 * level + 3, rng.randrange(1, 0x8000))
        if all((q.bits, q.length) != (candidate.bits, candidate.length) for q in case.tables[(1, 5)]):
            added = candidate
            break
    _, _, node = case.trie_node(1, 5, added.bits, added.length)
    mix(20, [(5, added)])
    case.relocate(1, 5, added.bits, added.length,
                  case.layouts[1].allocate_results(popcount(node.internal) + 1), added)
    mix(60, [(5, added)])

    # log polled under traffic while the live log moves
    case.fence()
    case.capture(error_tile, 1)
    for field_number in range(16):
        case.read(error_tile, 1, field_number)
        mix(6, [(1, error_prefix)])
    case.capture(3, 2)
    mix(6)
    case.read(3, 2, 0)
    case.read(3, 2, 3)
    case.fence()
    case.capture(error_tile, 1)
    case.read(error_tile, 1, 0)
    case.read(error_tile, 1, 3)
    case.read(error_tile, 1, 4)

    # move a result block, fence, then reuse its old address
    px = pick_prefix(sorted(case.tables[(2, 6)], key=lambda p: -p.length), 5)
    _, _, x_node = case.trie_node(2, 6, px.bits, px.length)
    mix(20, [(6, px)])
    new_base = case.layouts[2].allocate_results(popcount(x_node.internal))
    old_base, _ = case.relocate(2, 6, px.bits, px.length, new_base)
    mix(40, [(6, px)])
    case.fence()
    reuse = None
    for prefix in sorted(case.tables[(2, 6)], key=lambda p: -p.length):
        for level in range(1, min(prefix.length // 5, LAST_LEVEL)):
            _, _, node = case.path_node(2, 6, prefix, level)
            if node.internal == 0:
                reuse = Prefix(prefix.bits >> (prefix.length - 5 * level - 2), 5 * level + 2,
                               rng.randrange(1, 0x8000))
                break
        if reuse:
            break
    case.relocate(2, 6, reuse.bits, reuse.length, old_base, reuse)
    mix(60, [(6, px), (6, reuse)])

    # Mask and frame rewrites wait for the lane to drain. Lone lane 2 words
    # pass through every intake position first. The mask write then takes
    # positions 6 and 7, and the lane 3 beats behind it wait in positions 0 to
    # 5 for lane 1 to drain, so their second words are held in positions that
    # last took a lone word. Each must still leave with the control of its own
    # table.
    for _ in range(8):
        case.lookup_beat(1, (2, make_key(rng, case.tables[(2, 2)])))
    while (case.words + 2) % 8:
        case.lookup_beat(1, (2, make_key(rng, case.tables[(2, 2)])))
    case.mask(1, 1 << 1)
    for _ in range(3):
        case.lookup_beat(3, (3, make_key(rng, case.tables[(3, 3)])), (7, make_key(rng, case.tables[(3, 7)])))
    mix(20)
    case.mask(1, 1 << 1 | 1 << 5)

    # Lane 3 is quiet when these words join it, so only their queue entries
    # hold back the write that closes the lane. Were it taken early, the lane
    # would stop forwarding and both results would be lost.
    case.lookup_beat(3, (3, make_key(rng, case.tables[(3, 3)])), (7, make_key(rng, case.tables[(3, 7)])))
    case.mask(3, 0)
    mix(40)
    order = [4, 6, 0, 2, 1, 7, 5, 3]
    case.frame(3, order)
    scratch = Image()
    case.layouts[3] = compile_lane(scratch, 3, order, {t: case.tables[(3, t)] for t in admitted[3]}, share=False)
    case.write_nodes(scratch)
    case.mask(3, 1 << 3 | 1 << 7)
    mix(100)

    # packets without a response and words of table 15 outside a packet
    case.idle_packet(0)
    case.idle_packet(9)
    case.idle_packet(15)
    case.lookup_beat(1, (CONFIG_TABLE, rng.getrandbits(64)))
    case.lookup_beat(3, (0, make_key(rng, case.tables[(0, 0)])), (CONFIG_TABLE, rng.getrandbits(64)))
    case.lookup_beat(2, (CONFIG_TABLE, rng.getrandbits(64)))
    mix(20)
    case.fence()
    return case


def comb_table(rng, full_levels=8, deep=(42, 48, 55, 61, 64)):
    """A table whose path node at each of the first levels has all 32 children.

    The path node's internal bitmap is full at even levels and sparse at odd
    ones. Every other child is a leaf with one prefix four bits below it.
    """
    path = rng.getrandbits(64)
    chosen = set()
    for level in range(full_levels):
        stem = path >> (64 - 5 * level)
        full = level % 2 == 0
        for n in range(5):
            for bits in range(1 << n):
                if full or rng.random() < 0.4:
                    chosen.add((stem << n | bits, 5 * level + n))
        own = path >> (59 - 5 * level) & 0x1F
        for chunk in range(32):
            if chunk != own:
                chosen.add(((stem << 5 | chunk) << 4 | rng.getrandbits(4), 5 * level + 9))
    for length in deep:
        chosen.add((path >> (64 - length), length))
    values = rng.sample(range(1, 0x8000), len(chosen))
    return path, [Prefix(bits, length, value) for (bits, length), value in zip(sorted(chosen), values)]


def comb_keys(rng, path, prefixes, full_levels=8, leaves=True):
    """Keys that leave the path at every chunk of every full level."""
    leaf_bits = {p.bits >> 4: p.bits & 0xF for p in prefixes if p.length % 5 == 4 and p.length > 5}
    keys = []
    for level in range(full_levels):
        stem = path >> (64 - 5 * level)
        shift = 59 - 5 * level
        for chunk in range(32):
            head = stem << 5 | chunk
            keys.append(head << shift | rng.getrandbits(shift))
            if leaves and head in leaf_bits:
                keys.append((head << 4 | leaf_bits[head]) << (shift - 4) | rng.getrandbits(shift - 4))
    for prefix in prefixes:
        if prefix.length > 5 * full_levels:
            keys.append(extend(rng, prefix))
    rng.shuffle(keys)
    return keys


def case_banks():
    case = Case("banks", 19, "Tries with full nodes in every bank, node writes under traffic, single errors "
                "in every bank, a log sweep of every lane of every tile, log read bursts under traffic, "
                "a misroute caught by every bank, and a frame rewrite under a live mask with one class of "
                "entries closed to new keys.")
    rng = case.rng
    orders = [[0, 7, 1, 3, 2, 4, 6, 5],
              [2, 0, 4, 6, 1, 7, 3, 5],
              [1, 6, 4, 0, 3, 7, 5, 2],
              [5, 3, 7, 4, 6, 1, 0, 2]]
    admitted = {lane: [lane] for lane in range(LANES)}
    paths = {}
    tables = {}
    for lane in range(LANES):
        paths[lane], tables[lane] = comb_table(rng)
    case.configure(orders, admitted, tables)

    def traffic(leaves=True, share=1.0, between=None):
        keys = {}
        for lane in range(LANES):
            lane_keys = comb_keys(rng, paths[lane], case.tables[(lane, lane)], leaves=leaves)
            keys[lane] = lane_keys[:int(len(lane_keys) * share)]
        groups = max(len(k) for k in keys.values())
        for group in range(groups):
            requests = [(lane, keys[lane][group]) for lane in range(LANES) if group < len(keys[lane])]
            rng.shuffle(requests)
            case.lookups(requests)
            if between is not None:
                between(group)

    # node writes of unchanged contents while every lane is busy, one in each bank
    # and more in the result bank of lane 0
    refresh = [(tile, lane, index) for tile, lane, index in sorted(case.image.nodes)
               if index >= TABLES]
    rng.shuffle(refresh)
    chosen = []
    for tile in range(8):
        for lane in range(LANES):
            chosen.extend([a for a in refresh if a[:2] == (tile, lane)][:1])
    chosen.extend([a for a in refresh if a[:2] == (orders[0][7], 0)][1:13])
    rng.shuffle(chosen)

    def rewrite(group):
        if group % 4 == 0 and chosen:
            tile, lane, index = chosen.pop()
            case.node(tile, lane, index, case.image.read(tile, lane, index))

    traffic(leaves=False, between=rewrite)

    # one corrected error in every bank, in a pointer or base bit of the path node of
    # a trie bank and in the top bit of value k of a result node of a result bank
    case.fence()
    clean = {}
    targeted = []
    for lane in range(LANES):
        order = orders[lane]
        path = paths[lane]
        for level, tile in enumerate(order[:7]):
            node_tile, index, _ = case.trie_node(lane, lane, path >> (64 - 5 * level), 5 * level)
            bit = 63 + (5 * tile + 3 * lane) % 22
            clean[(node_tile, lane, index)] = case.plant(node_tile, lane, index, [bit])
        layout = case.layouts[lane]
        result_tile = layout.result_tile
        first = layout.result_trie_nodes
        by_value = {p.value: p for p in case.tables[(lane, lane)]}
        used = set()
        for k in range(8):
            for index in range(first, layout.result_next >> 3):
                if index in used:
                    continue
                value = case.result_value(lane, index << 3 | k)
                prefix = by_value.get(value)
                if prefix is None:
                    continue
                keys = [extend(rng, prefix) for _ in range(24)]
                keys = [key for key in keys
                        if reference_lookup(case.tables[(lane, lane)], key) == (1, value)]
                if not keys:
                    continue
                used.add(index)
                clean[(result_tile, lane, index)] = case.plant(result_tile, lane, index, [15 * k + 14])
                targeted.extend((lane, key) for key in keys[:2])
                break
    rng.shuffle(targeted)
    case.lookups(targeted)
    traffic()

    # every log, then each clear seen from the other lanes of its tile
    case.fence()
    for tile in range(8):
        for lane in range(LANES):
            case.read_all(tile, lane, list(range(5)) + [rng.randrange(5, 16)])
        for lane in range(LANES):
            case.clear(tile, lane)
            for other in range(LANES):
                case.capture(tile, other)
                case.read(tile, other, 0)
            case.read(tile, lane, 3)

    # clean nodes, then bursts of log reads that fill the response queue
    case.fence()
    for (tile, lane, index), node in clean.items():
        case.node(tile, lane, index, node)

    def burst(group):
        if group % 24 == 12:
            tile = rng.randrange(8)
            for _ in range(6):
                case.read(tile, rng.randrange(LANES), rng.randrange(5))

    traffic(leaves=False, share=0.6, between=burst)

    # a misroute caught by each tile in each lane, one tile a round. The holding
    # register is read twice before the next capture, since the live log has moved
    for tile in range(8):
        case.fence()
        planted = []
        for lane in range(LANES):
            case.capture(tile, lane)
        for lane in range(LANES):
            level = (orders[lane].index(tile) - 1) % 8
            stem = paths[lane] >> (64 - 5 * level)
            node_tile, index, node = case.trie_node(lane, lane, stem, 5 * level)
            planted.append((node_tile, lane, index, case.image.read(node_tile, lane, index)))
            wrong = (node.child_tile + 1 + rng.randrange(7)) % 8
            moved = TrieNode(node.internal, node.external, wrong, node.child_index, node.result_base)
            case.node(node_tile, lane, index, moved.encode())
        requests = []
        for lane in range(LANES):
            level = (orders[lane].index(tile) - 1) % 8
            stem = paths[lane] >> (64 - 5 * level)
            shift = 59 - 5 * level
            for chunk in rng.sample(range(32), 3):
                requests.append((lane, (stem << 5 | chunk) << shift | rng.getrandbits(shift)))
        rng.shuffle(requests)
        case.lookups(requests)
        case.fence()
        for lane in range(LANES):
            case.read(tile, lane, 2)
            case.read(tile, lane, 3)
        for lane in range(LANES):
            case.read_all(tile, lane, [2, 3, 4])
        for node_tile, lane, index, node in planted:
            case.node(node_tile, lane, index, node)

    # A new ring for lane 0 under its live mask, with no mask write after it.
    # Entries 7 and 15 take no new key and hold the ring reversed, so an entry
    # read in the wrong cycle sends the contexts of its neighbour to tiles that
    # misroute them.
    order = [6, 2, 5, 0, 3, 1, 4, 7]
    case.frame_entries(0, closed_frame(order, 7, order[::-1]))
    scratch = Image()
    case.layouts[0] = compile_lane(scratch, 0, order, {0: case.tables[(0, 0)]})
    case.write_nodes(scratch)
    traffic(leaves=False, share=0.5)
    case.fence()
    return case


CASES = {
    "workload": case_workload,
    "all_tables": case_all_tables,
    "one_lane": case_one_lane,
    "schedule": case_schedule,
    "ecc": case_ecc,
    "config": case_config,
    "reset": case_reset,
    "reset_ports": case_reset_ports,
    "wake": case_wake,
    "banks": case_banks,
}


# output

def expect_lines(words):
    wide = any(len(alternatives) > 1 for alternatives in words)
    lines = []
    for alternatives in words:
        if not wide:
            lines.append(f"{alternatives[0]:08x}")
            continue
        for k, word in enumerate(alternatives):
            if len(alternatives) == 1:
                lead = 0
            elif k == 0:
                lead = 1
            elif k == len(alternatives) - 1:
                lead = 2
            else:
                lead = 3
            lines.append(f"{lead:x}{word:08x}")
    return lines


def write_case(case, root):
    expected = Evaluator(case).run()
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex"):
            os.remove(os.path.join(folder, name))
    sizes = []
    for phase, ((beats, ops), words) in enumerate(zip(case.phases, expected)):
        suffix = "" if phase == 0 else f"_{phase}"
        stream = [beat_hex(beat) for beat in beats]
        expect = expect_lines(words)
        with open(os.path.join(folder, f"stream{suffix}.hex"), "w") as handle:
            handle.write("\n".join(stream) + "\n")
        with open(os.path.join(folder, f"expect{suffix}.hex"), "w") as handle:
            handle.write("\n".join(expect) + ("\n" if expect else ""))
        with open(os.path.join(folder, f"counts{suffix}.hex"), "w") as handle:
            handle.write(f"{len(stream):08x}\n{len(expect):08x}\n")
        sizes.append((len(stream), len(expect), case.node_writes[phase],
                      sum(1 for op in ops if op.kind == "lookup"),
                      sum(1 for w in words if len(w) > 1)))
    if case.ports is not None:
        with open(os.path.join(folder, "ports.hex"), "w") as handle:
            handle.write(f"{case.first_port_beat << 32 | len(case.ports):022x}\n")
            handle.write("".join(f"{line:022x}\n" for line in case.ports))
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(case.summary + "\n")
        handle.write("Generated by the reference model's generator (python3 -m model.generate), not edited by hand.\n")
    return sizes


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                      "tests", "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args(argv)
    for name in args.case or list(CASES):
        sizes = write_case(CASES[name](), args.out)
        for phase, (beats, lines, nodes, lookups, alternatives) in enumerate(sizes):
            print(f"{name:12s} phase {phase}: {beats} beats, {lines} expect lines, {nodes} node writes, "
                  f"{lookups} lookups, {alternatives} with alternatives")


if __name__ == "__main__":
    main()
