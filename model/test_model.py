import os
import random
import sys
import tempfile
import unittest

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import generate  # noqa: E402
from model.lpm_model import (  # noqa: E402
    CODE_ERROR, CODE_HIT, CODE_MISS, DATA_MASK, DATA_POSITION, ERROR_MISROUTE,
    ERROR_UNCORRECTABLE, EVENT_CORRECTED, EVENT_MISROUTE, EVENT_UNCORRECTABLE,
    CapacityError, EccLog, FrameError, Image, ModelError, Prefix, TrieNode, check_entry, closed_frame,
    compile_lane, decode, encode, entry_intake, find_node, frame_order, image_walk, plant_double, plant_single,
    ready_at_edges, reference_lookup, reset_edges, result_kept, ring_entry, ring_frame, syndrome_of_flips, taken_at_edges)


def random_prefixes(rng, count, lengths=None):
    chosen = {}
    while len(chosen) < count:
        length = rng.choice(lengths) if lengths else rng.randint(0, 64)
        bits = rng.getrandbits(length) if length else 0
        chosen[(bits, length)] = rng.randrange(0x8000)
    return [Prefix(bits, length, value) for (bits, length), value in chosen.items()]


def keys_for(rng, prefixes, count):
    keys = []
    for _ in range(count):
        if rng.random() < 0.3:
            keys.append(rng.getrandbits(64))
            continue
        prefix = rng.choice(prefixes)
        key = generate.extend(rng, prefix)
        if prefix.length and rng.random() < 0.3:
            key ^= 1 << (64 - rng.randint(1, prefix.length))
        keys.append(key)
    return keys


class SecDed(unittest.TestCase):
    def test_positions(self):
        self.assertEqual(DATA_POSITION[:5], [3, 5, 6, 7, 9])
        self.assertEqual(len(DATA_POSITION), 120)
        self.assertEqual(DATA_POSITION[-1], 127)

    def test_check_bits_by_definition(self):
        rng = random.Random(1)
        for _ in range(50):
            data = rng.getrandbits(120)
            node = encode(data)
            for i in range(7):
                expected = 0
                for bit in range(120):
                    if data >> bit & 1 and DATA_POSITION[bit] >> i & 1:
                        expected ^= 1
                self.assertEqual(node >> (120 + i) & 1, expected)
            self.assertEqual(bin(node).count("1") % 2, 0)

    def test_every_single_error_corrected(self):
        rng = random.Random(2)
        for _ in range(100):
            node = encode(rng.getrandbits(120))
            self.assertEqual(decode(node).outcome, "clean")
            for bit in range(128):
                checked = decode(plant_single(node, bit))
                self.assertEqual(checked.outcome, "corrected")
                self.assertEqual(checked.node, node)
                self.assertEqual(checked.syndrome, syndrome_of_flips([bit]))
                self.assertEqual(checked.syndrome >> 7, 1)

    def test_syndrome_of_known_bits(self):
        node = encode(0)
        self.assertEqual(decode(plant_single(node, 0)).syndrome, 0x83)
        self.assertEqual(decode(plant_single(node, 4)).syndrome, 0x89)
        self.assertEqual(decode(plant_single(node, 120)).syndrome, 0x81)
        self.assertEqual(decode(plant_single(node, 126)).syndrome, 0xC0)
        self.assertEqual(decode(plant_single(node, 127)).syndrome, 0x80)

    def test_double_errors_detected(self):
        rng = random.Random(3)
        for _ in range(2000):
            node = encode(rng.getrandbits(120))
            first, second = rng.sample(range(128), 2)
            checked = decode(plant_double(node, first, second))
            self.assertEqual(checked.outcome, "uncorrectable")
            self.assertEqual(checked.syndrome >> 7, 0)
            self.assertNotEqual(checked.syndrome, 0)


class TrieCompiler(unittest.TestCase):
    def check_tables(self, rng, tables, order, lane, keys_per_table, share=True):
        image = Image()
        compile_lane(image, lane, order, tables, share)
        compared = 0
        for table, prefixes in tables.items():
            for key in keys_for(rng, prefixes, keys_per_table):
                result = image_walk(image, lane, order, table, key)
                self.assertEqual((result.code, result.value), reference_lookup(prefixes, key),
                                 f"table {table} key {key:016x}")
                self.assertEqual(result.events, ())
                compared += 1
        return compared

    def test_random_tables_against_reference(self):
        rng = random.Random(4)
        compared = 0
        for trial in range(6):
            order = list(range(8))
            rng.shuffle(order)
            tables = {t: random_prefixes(rng, rng.randint(1, 40)) for t in rng.sample(range(15), 4)}
            compared += self.check_tables(rng, tables, order, trial % 4, 600, share=bool(trial % 2))
        self.assertGreater(compared, 10000)

    def test_slot_twelve_lengths(self):
        rng = random.Random(5)
        tables = {0: random_prefixes(rng, 60, lengths=[59, 60, 61, 62, 63, 64])}
        self.check_tables(rng, tables, list(range(8)), 0, 3000)

    def test_internal_bitmap_index(self):
        image = Image()
        prefixes = [Prefix(0b101, 3, 7)]
        compile_lane(image, 0, list(range(8)), {2: prefixes})
        root = TrieNode.unpack(decode(image.read(0, 0, 2)).node & DATA_MASK)
        self.assertEqual(root.internal, 1 << (7 + 0b101))
        self.assertEqual(root.external, 0)

    def test_placement(self):
        order = [3, 1, 4, 0, 5, 2, 7, 6]
        image = Image()
        prefix = Prefix(0x123456789ABCDEF0, 64, 99)
        layout = compile_lane(image, 1, order, {9: [prefix]})
        tiles = sorted({tile for tile, lane, index in image.nodes})
        self.assertEqual(tiles, list(range(8)))
        self.assertIn((3, 1, 9), image.nodes)
        for level in range(13):
            tile, index = find_node(image, layout, 9, prefix.bits >> (64 - 5 * level), 5 * level)
            self.assertEqual(tile, order[level % 8])
            if tile == order[0] and level:
                self.assertGreaterEqual(index, 15)
        self.assertEqual(layout.result_tile, 6)
        self.assertEqual(image_walk(image, 1, order, 9, prefix.bits).value, 99)

    def full_nodes(self, rng, nodes):
        # every prefix of lengths 10 to 14 below a few 10-bit stems, 31 values a node
        prefixes = []
        for stem in rng.sample(range(1024), nodes):
            for n in range(5):
                for bits in range(1 << n):
                    prefixes.append(Prefix(stem << n | bits, 10 + n, rng.randrange(0x8000)))
        return prefixes

    def test_result_capacity_rejected(self):
        rng = random.Random(6)
        prefixes = self.full_nodes(rng, 67)
        self.assertEqual(len(prefixes), 2077)
        with self.assertRaises(CapacityError) as raised:
            compile_lane(Image(), 0, list(range(8)), {0: prefixes})
        self.assertIn("result values", str(raised.exception))
        self.assertIn("capacity", str(raised.exception))

    def test_result_capacity_counts_trie_nodes(self):
        rng = random.Random(7)
        # level-7 trie nodes share the result bank, so 40 of them leave 2048 - 320 values
        deep = random_prefixes(rng, 40, lengths=[38])
        image = Image()
        layout = compile_lane(image, 0, list(range(8)), {0: deep})
        self.assertEqual(layout.result_trie_nodes, 40)
        self.assertEqual(layout.result_limit - 8 * layout.result_trie_nodes, 2048 - 320)
        short = self.full_nodes(rng, 56)
        compile_lane(Image(), 0, list(range(8)), {0: short})
        with self.assertRaises(CapacityError) as raised:
            compile_lane(Image(), 0, list(range(8)), {0: deep, 1: short})
        self.assertIn("capacity of 1728", str(raised.exception))

    def test_bank_capacity_rejected(self):
        rng = random.Random(8)
        prefixes = random_prefixes(rng, 300, lengths=[10])
        with self.assertRaises(CapacityError) as raised:
            compile_lane(Image(), 0, list(range(8)), {0: prefixes}, share=False)
        self.assertIn("more than 256", str(raised.exception))


class Walk(unittest.TestCase):
    def setUp(self):
        self.order = list(range(8))
        self.prefixes = [Prefix(0xABC, 12, 5), Prefix(0xABCD, 16, 6), Prefix(0, 0, 1)]
        self.image = Image()
        self.layout = compile_lane(self.image, 0, self.order, {4: self.prefixes})
        self.key = 0xABCD << 48

    def test_clean(self):
        result = image_walk(self.image, 0, self.order, 4, self.key)
        self.assertEqual((result.code, result.value), (CODE_HIT, 6))

    def test_miss(self):
        image = Image()
        compile_lane(image, 0, self.order, {4: self.prefixes[:2]})
        self.assertEqual(image_walk(image, 0, self.order, 4, 0).code, CODE_MISS)

    def test_single_error_on_trie_node(self):
        tile, index = find_node(self.image, self.layout, 4, 0xABC >> 2, 10)
        node = self.image.read(tile, 0, index)
        self.image.write(tile, 0, index, plant_single(node, 40))
        result = image_walk(self.image, 0, self.order, 4, self.key)
        self.assertEqual((result.code, result.value), (CODE_HIT, 6))
        self.assertEqual(result.events[0].kind, EVENT_CORRECTED)
        self.assertEqual(result.events[0].slot, 2)

    def test_double_error_on_result_node(self):
        index = min(i for tile, lane, i in self.image.nodes if tile == 7)
        node = self.image.read(7, 0, index)
        self.image.write(7, 0, index, plant_double(node, 3, 90))
        results = {image_walk(self.image, 0, self.order, 4, k).code for k in (self.key, 0)}
        self.assertIn(CODE_ERROR, results)
        result = image_walk(self.image, 0, self.order, 4, self.key)
        self.assertEqual((result.code, result.value), (CODE_ERROR, ERROR_UNCORRECTABLE))
        self.assertEqual((result.events[0].kind, result.events[0].slot), (EVENT_UNCORRECTABLE, 15))

    def test_misroute(self):
        tile, index = find_node(self.image, self.layout, 4, 0, 0)
        root = TrieNode.unpack(decode(self.image.read(tile, 0, index)).node & DATA_MASK)
        wrong = TrieNode(root.internal, root.external, 5, root.child_index, root.result_base)
        self.image.write(tile, 0, index, wrong.encode())
        result = image_walk(self.image, 0, self.order, 4, self.key)
        self.assertEqual((result.code, result.value), (CODE_ERROR, ERROR_MISROUTE))
        event = result.events[0]
        self.assertEqual((event.kind, event.tile, event.slot), (EVENT_MISROUTE, 1, 1))
        self.assertEqual(event.info >> 8, 5)


class Frames(unittest.TestCase):
    def test_ring_entry(self):
        entry = ring_entry(list(range(8)))
        self.assertEqual(entry & 0xF, 0x8 | 7)
        self.assertEqual(entry >> 4 & 0xF, 0)
        self.assertEqual(entry >> 28 & 0xF, 6)

    def test_order_round_trip(self):
        rng = random.Random(9)
        for _ in range(50):
            order = list(range(8))
            rng.shuffle(order)
            self.assertEqual(frame_order(ring_frame(order)), order)

    def test_non_permutation_rejected(self):
        entry = ring_entry(list(range(8)))
        duplicate = (entry & ~(0x7 << 8)) | (0x2 << 8)
        with self.assertRaises(FrameError):
            check_entry(duplicate)
        entries = ring_frame(list(range(8)))
        entries[5] = duplicate
        with self.assertRaises(FrameError) as raised:
            frame_order(entries)
        self.assertIn("entry 5", str(raised.exception))

    def test_closed_class(self):
        order = [6, 2, 5, 0, 3, 1, 4, 7]
        entries = closed_frame(order, 7, order[::-1])
        self.assertEqual(entry_intake(entries[7]), [])
        self.assertEqual(entry_intake(entries[15]), [])
        self.assertNotEqual(entries[15], entries[14])
        self.assertEqual(frame_order(entries), order)

    def test_other_ring_in_open_class_rejected(self):
        order = list(range(8))
        entries = closed_frame(order, 7, order[::-1])
        entries[15] = ring_entry(order[::-1])
        with self.assertRaises(FrameError):
            frame_order(entries)

    def test_two_rings_rejected(self):
        entry = 0
        for tile in range(8):
            source = tile ^ 1
            entry |= source << (4 * tile)
        entry |= 8
        with self.assertRaises(FrameError):
            frame_order([entry] * 16)


class Log(unittest.TestCase):
    def test_fields_and_capture(self):
        from model.lpm_model import Event
        log = EccLog()
        log.record(Event(2, 0, EVENT_CORRECTED, 2, 17, 0x85))
        log.capture()
        log.record(Event(2, 0, EVENT_MISROUTE, 3, 9, 0x509))
        self.assertEqual(log.read(0), 1)
        self.assertEqual(log.read(3), 1 << 13 | 2 << 8 | 17)
        self.assertEqual(log.read(4), 0x85)
        log.capture()
        self.assertEqual(log.read(2), 1)
        self.assertEqual(log.read(3), 3 << 13 | 3 << 8 | 9)
        self.assertEqual(log.read(4), 0x509)
        self.assertEqual(log.read(9), 0)

    def test_saturation(self):
        from model.lpm_model import Event
        log = EccLog()
        for _ in range(32770):
            log.record(Event(0, 0, EVENT_UNCORRECTABLE, 0, 0, 3))
        log.capture()
        self.assertEqual(log.read(1), 32767)


class ResetPorts(unittest.TestCase):
    def test_power_up(self):
        rst_n = [0] * 8 + [1] * 8
        self.assertEqual(reset_edges(rst_n), [(0, 8)])
        self.assertEqual(ready_at_edges(rst_n), [None] + [0] * 12 + [1, None, None])

    def test_ready_rises_at_sixth_edge(self):
        rst_n = [1] * 3 + [0] * 10 + [1] * 9
        ready = ready_at_edges(rst_n)
        self.assertEqual(ready[:4], [None] * 4)
        self.assertEqual(ready[4:18], [0] * 14)
        self.assertEqual(ready[18], 1)
        self.assertEqual(ready[19:], [None] * 3)

    def test_word_at_reset_edge_refused(self):
        rst_n = [1, 1] + [0] * 8 + [1] * 7
        taken = taken_at_edges(rst_n, [True] * len(rst_n), [1] * len(rst_n))
        self.assertEqual(taken[:2], [True, True])
        self.assertFalse(any(taken[2:10]))
        taken = taken_at_edges(rst_n, [True] * len(rst_n))
        self.assertEqual(taken[:2], [None, None])
        self.assertEqual(taken.index(True), 15)

    def test_offer_from_first_cycle_after_reset(self):
        rst_n = [0] * 8 + [1] * 10
        offered = [False] * 8 + [True] + [False] * 3 + [True] * 6
        taken = taken_at_edges(rst_n, offered)
        self.assertEqual([edge for edge, take in enumerate(taken) if take], [13])
        self.assertEqual(taken[14:], [None] * 4)

    def test_reset_again_before_ready(self):
        rst_n = [0] * 8 + [1] * 3 + [0] * 8 + [1] * 6
        self.assertEqual(reset_edges(rst_n), [(0, 8), (11, 19)])
        ready = ready_at_edges(rst_n)
        self.assertNotIn(1, ready[:24])
        self.assertEqual(ready[11], 0)
        self.assertEqual(ready[24], 1)

    def test_short_reset_rejected(self):
        with self.assertRaises(ModelError):
            reset_edges([1] + [0] * 7 + [1])
        self.assertEqual(reset_edges([1] + [0] * 7), [(1, None)])

    def test_in_flight_dropped(self):
        rst_n = [1] * 20 + [0] * 8 + [1] * 10
        self.assertTrue(result_kept(rst_n, 5, 19))
        self.assertTrue(result_kept(rst_n, 5, 20))
        self.assertFalse(result_kept(rst_n, 5, 21))
        self.assertFalse(result_kept(rst_n, 5, 36))
        self.assertTrue(result_kept(rst_n, 33, 36))

    def test_port_schedule(self):
        case = generate.case_reset_ports()
        lines = case.ports
        takes = [edge for edge, line in enumerate(lines) if line >> 85 & 1]
        self.assertEqual(len(takes), 3)
        refused = [line for line in lines if line >> 81 & 3 == 2]
        self.assertEqual(len(refused), 1)
        self.assertEqual(refused[0] >> 80 & 1, 0)
        self.assertEqual(refused[0] >> 64 & 0xFFF, 0xFFF)
        for edge in takes:
            self.assertEqual(lines[edge] >> 83 & 3, 1)
            self.assertTrue(all(lines[edge - k] >> 80 & 1 for k in range(6)))
            self.assertEqual(lines[edge - 6] >> 80 & 1, 0)


class Generator(unittest.TestCase):
    def test_cases_evaluate(self):
        for name, build in generate.CASES.items():
            case = build()
            expected = generate.Evaluator(case).run()
            self.assertEqual(len(expected), len(case.phases), name)
            self.assertTrue(any(expected), name)

    def test_alternatives_for_live_rewrite(self):
        case = generate.Case("probe", 1, "")
        prefixes = [Prefix(0x5, 3, 10)]
        case.configure([generate.REFERENCE_RING] * 4, {0: [0]}, {0: prefixes})
        key = 0x5 << 61
        case.lookups([(0, key)])
        layout = case.layouts[0]
        image = case.image.copy()
        from model.lpm_model import write_results
        indexes = write_results(image, layout, {8 * layout.result_trie_nodes: 11})
        case.write_nodes(image, [(layout.result_tile, 0, i) for i in indexes])
        case.reference(0, 0, [Prefix(0x5, 3, 11)])
        case.lookups([(0, key)])
        case.fence()
        words = generate.Evaluator(case).run()[0]
        self.assertEqual(sorted(w & 0x7FFF for w in words[0]), [10, 11])
        self.assertEqual([w & 0x7FFF for w in words[1]], [11])

    def reuse_case(self, fence):
        """Move the root's result block of table 0 to a new address, then reuse
        the old address for a new prefix in another node, with lookups of the
        moved prefix in flight. A fence between the move and the reuse when
        fence is set."""
        case = generate.Case("reuse", 2, "")
        moved = Prefix(0x5, 3, 10)
        deep = Prefix(0xABCDE, 20, 20)
        case.configure([generate.REFERENCE_RING] * 4, {0: [0]}, {0: [moved, deep]})
        layout = case.layouts[0]
        key = 0x5 << 61 | 0x123456789
        case.lookups([(0, key), (0, deep.bits << 44)])
        old_base, _ = case.relocate(0, 0, moved.bits, moved.length, layout.allocate_results(1))
        case.lookups([(0, key), (0, key ^ 1)])
        if fence:
            case.fence()
        reuse = Prefix(deep.bits >> 13, 7, 30)
        self.assertEqual(case.trie_node(0, 0, reuse.bits, reuse.length)[2].internal, 0)
        case.relocate(0, 0, reuse.bits, reuse.length, old_base, reuse)
        case.lookups([(0, key), (0, reuse.bits << 57 ^ 1 << 50)])
        case.fence()
        return case, key

    def test_result_reuse_without_fence_rejected(self):
        case, key = self.reuse_case(fence=False)
        with self.assertRaises(ModelError) as raised:
            generate.Evaluator(case).run()
        message = str(raised.exception)
        self.assertIn("table 0", message)
        self.assertIn(f"{key:016x}", message)
        self.assertIn("value 0x1e", message)

    def test_result_reuse_with_fence_accepted(self):
        case, key = self.reuse_case(fence=True)
        words = generate.Evaluator(case).run()[0]
        lookups = [w for w in words if w[0] >> 27 & 3 != 3]
        self.assertEqual([[w & 0x7FFF for w in word] for word in lookups], [[10], [20], [10], [10], [10], [30]])

    def test_committed_cases_are_current(self):
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        with tempfile.TemporaryDirectory() as fresh:
            generate.main(["--out", fresh])
            for name in sorted(generate.CASES):
                for file_name in sorted(os.listdir(os.path.join(fresh, name))):
                    with open(os.path.join(fresh, name, file_name)) as handle:
                        expected = handle.read()
                    committed = os.path.join(root, name, file_name)
                    self.assertTrue(os.path.exists(committed), committed)
                    with open(committed) as handle:
                        self.assertEqual(handle.read(), expected, f"{name}/{file_name} is stale")


if __name__ == "__main__":
    unittest.main()
