diff --git a/model/README.rst b/model/README.rst
index ead6b09..0bada4e 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -43,6 +43,20 @@ two layouts, as when a result value or node is unlinked and written again
 without a fence while a lookup can still reach it, stops the generator with a
 ``ModelError`` that names the table, the key and the answer (review case C1).
 
+Throughput model
+----------------
+
+``lpm_throughput.py`` is a cycle model of the key port, the intake buffer, the
+join, the lane queues and placement, which gives the results per 1,000
+clocks of a case under each lane rule of the Interface document, section
+Frame table and masks. Under the release 1.0 rule it gives the testbench's
+figures of the workload, all_tables, one_lane and schedule cases exactly.
+Run it as ``python3 -m model.lpm_throughput`` (``--help`` lists the options);
+its self-tests run with ``python3 -m unittest model.test_throughput``. It
+leaves out configuration packets and their stalls, the response queue,
+mask and frame rewrites under traffic, reset and clock gating, and the
+contents of keys and tries.
+
 Capacity
 --------
 
@@ -83,6 +97,8 @@ one_lane      1,008  1,500    95      table 6 in lane 2 only, lane 0 holds an id
 schedule      1,665  2,222    243     a different ring for each lane, new keys enter at tiles
                                       0, 3, 5 and 6; tables 13 and 14 admitted by no lane, and
                                       one word in ten names one of them
+(phase 1)     2,643  4,001    319     after a reset, eight random tables each admitted by two
+                                      lanes, both key words valid every cycle
 ecc           4,470  7,891    189     planted single and double errors and a misroute on trie
                                       and result nodes, log captures, reads and clears, then
                                       six log reads each taken while all four lanes place
diff --git a/model/generate.py b/model/generate.py
index 95b2000..f2b490f 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -36,8 +36,12 @@ Bits        Field
 
 Lane 7 is given to log reads, fences, lookups of a table that no lane
 admits, and lookups of a table that more than one lane admits (the queue a
-word joins then depends on queue room). Results with the same lane 0 to 3
-must leave in file order.
+word joins then depends on queue room in release 1.0, and on the queues'
+counts in release 1.1). Results with the same lane 0 to 3 must leave in file
+order. The testbench still holds a lookup with lane 7 to the lanes that the
+mask writes of the stream let it join: the results of the words that only
+the k lanes of a set may take must split into k sequences in take order, so
+no k + 1 of them leave in falling take order.
 
 A request that may give one of several results has one line for each. A
 file that holds such a request has 9 hex digits on every line, and the
@@ -734,7 +738,9 @@ def case_schedule():
     case = Case("schedule", 17, "Ring orders that differ by lane, so new keys enter at tiles 0, 3, 5 "
                 "and 6, with tables split over the lanes and tables 13 and 14 admitted by none: "
                 "2,000 lookups balanced over the lanes and 222 (one in ten) of the unadmitted "
-                "tables mixed in, at full rate.")
+                "tables mixed in, at full rate. Phase 1, after a reset, keeps the rings: eight "
+                "random tables, each admitted by two lanes and four in each lane, then one lone "
+                "lookup and 4,000 of random tables, two words a beat.")
     rng = case.rng
     orders = []
     for first in (0, 3, 5, 6):
@@ -764,9 +770,45 @@ def case_schedule():
         rng.shuffle(words)
         requests.extend(words)
     case.lookups(requests)
+
+    # Phase 1, after a reset: tables shared by lanes. The rings and frame
+    # entries carry over, the masks are written again and the banks get new
+    # tries.
+    case.reset()
+    shared, pairs = shared_tables(rng)
+    bases = [base_prefixes(rng, medium=6, deep=2), base_prefixes(rng, medium=6, deep=2, default=False)]
+    tables = {t: derive_table(rng, bases[k % 2], default=(k % 4 != 1)) for k, t in enumerate(shared)}
+    admitted = {lane: [t for t in shared if lane in pairs[t]] for lane in range(LANES)}
+    case.configure(orders, admitted, tables, frames=False)
+
+    # One lone word for the latency probe, then random tables and keys two
+    # words a beat.
+    table = rng.choice(shared)
+    case.lookup_beat(1, (table, make_key(rng, tables[table])))
+    requests = []
+    for _ in range(SHARED_LOOKUPS):
+        table = rng.choice(shared)
+        requests.append((table, make_key(rng, tables[table])))
+    case.lookups(requests)
     return case
 
 
+SHARED_LOOKUPS = 4000
+# every lane in four of the eight pairs, and every pair of lanes at least once
+SHARED_PAIRS = [(0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2), (0, 1), (2, 3)]
+
+
+def shared_tables(rng):
+    """Eight random tables, each admitted by two lanes, every lane admitting
+    four of them. Returns the tables and the pair of lanes of each."""
+    tables = rng.sample(range(TABLES), len(SHARED_PAIRS))
+    lanes = list(range(LANES))
+    rng.shuffle(lanes)
+    pairs = [tuple(sorted((lanes[a], lanes[b]))) for a, b in SHARED_PAIRS]
+    rng.shuffle(pairs)
+    return tables, dict(zip(tables, pairs))
+
+
 def pick_prefix(prefixes, shortest, exclude=()):
     for prefix in prefixes:
         if prefix.length >= shortest and prefix not in exclude:
diff --git a/model/lpm_throughput.py b/model/lpm_throughput.py
new file mode 100644
index 0000000..c4e06c8
--- /dev/null
+++ b/model/lpm_throughput.py
@@ -0,0 +1,640 @@
+"""Cycle-level throughput model of the cluster's key intake, lane queues and
+key placement.
+
+Run from the repository root as ``python3 -m model.lpm_throughput``. With no
+options it prints the rule A calibration against the bench figures of
+release 1.0 and the figures of every rule for the bench cases and
+for random traffic over tables that two lanes admit each. ``--case NAME``,
+``--rule R``, ``--seeds S ...``, ``--lookups N`` and ``--phase P`` narrow a
+run, ``--spread N`` adds the range over N phases of the turn pattern and
+``--detail`` each lane's figure, full and empty queues, the share of cycles
+with ``key_ready`` low and the mean latency; ``--help`` lists them.
+
+Lane-choice rules (Interface document, section Frame table and masks):
+
+``A``        release 1.0: the first lane in lane order that admits the word's
+             table and has room (an unadmitted table: the first open lane).
+``B``        the admitting lane with room whose queue holds the fewest
+             words, ties to the lowest lane; word 1 chooses with word 0
+             counted in the queue that word 0 joined.
+``B-avoid``  rule B for word 0; word 1 takes the fewest-words lane other than
+             word 0's when such a lane admits it and has room, else word 0's
+             lane when it has room for both.
+``B-registered`` release 1.1: as B-avoid, with the counts of the previous
+             cycle, since the RTL compares them a cycle ahead and registers
+             the order.
+
+Timing kept from the RTL (cycle c ends at clock edge c):
+
+- Port and intake (lpm_key_edge, lpm_key_intake). ``key_ready`` in cycle c
+  is high when the shared 8-word intake held 2 words or fewer in cycle c - 1.
+  The bench offers one beat a cycle, holding it until taken. A word taken at
+  edge t sits in the edge registers in cycle t + 1 and is in the intake, at
+  the join's head, from cycle t + 2. The head is the intake's two oldest words.
+- Join (lpm_key_join). Word 0 joins only with room; word 1 only with word 0
+  and only where it fits after word 0's choice (room for two in word 0's
+  lane). A word that cannot join blocks the words behind it.
+- Queues (lpm_key_queue, depth 8). The count that room and rule B read in
+  cycle c is the words joined up to c - 1 less the keys granted up to c - 2.
+  A key joined in cycle j can be granted from cycle j + 2 (``available``).
+  ``holding`` (queue not empty) counts words joined up to c - 2 less keys
+  granted up to c - 2.
+- Placement (lpm_placement). Lanes 0 and 1 have the turn when bit 0 of the
+  7-bit lookup time XOR its bit 6 is 0, lanes 2 and 3 otherwise; a lane out
+  of turn is eligible only while no lane in turn holds a key; among eligible
+  lanes the order puts lanes in turn first and then follows the rotation,
+  which advances every second cycle; at most two grants a cycle, one a lane.
+- Ring (lpm_crossbar_lane, the tiles). Per lane and destination tile the
+  model keeps what the hub output register (HO) holds. A context in HO at
+  edge E is selected 8 cycles later by the destinations whose frame entry
+  names its tile, with its slot advanced; one that has performed slot 15
+  retires instead. The entry for the HO loaded at edge E is entry
+  (lookup time of cycle E - 3) mod 16, the frame counter and the lookup time
+  leaving reset together. A granted key is loaded into HO at the edge after
+  the grant, at the lowest destination whose entry lets it take a key and
+  whose selected context is empty or retiring, so a lookup holds its ring
+  position for 16 hops, 128 cycles: a lane completes 64 lookups every 128
+  cycles. Its result is at the port 131 cycles after the grant, 135 after
+  its take when nothing waits.
+- Measuring window (tb/lpm_cluster_tb.sv, report_rate). From the first take
+  of the full-rate stream plus one idle latency plus one 128-cycle frame, over
+  whole 128-cycle frames up to the stream's last take; results per 1,000
+  clocks rounded to nearest. The bench's latency probe (word 0 of the first
+  lookup beat sent alone into the idle cluster) and, for ``workload``, its
+  hold-back of the last 160 words of one lane for the ring probe are
+  reproduced.
+
+Checked against the RTL: on a Verilator build of the bench (rtl/ and tb/ of
+commit 659f681, the tb only given print statements), the model gives the take
+cycle and the result cycle of every lookup of workload, all_tables, one_lane,
+schedule and random cases 1 to 3 (8,000 lookups each) exactly under rule A,
+at the phases of those bench runs. ``BENCH_PHASES`` holds the bench's phases
+of the four release cases.
+
+Left out, because they do not decide lookup throughput in these runs:
+configuration packets and the stalls they cause (the model takes only the
+lookup beats after the setup and stops on a packet inside them), the response
+queue and the placement slot a staged response takes (only log reads, fences
+and keys while every mask is 0 use it), mask and frame rewrites under
+traffic, reset, clock gating, the contents of keys and tries (every lookup
+holds its ring position for the full 16 hops whatever its walk does), ECC, the
+result merge (at most two retire a cycle by construction) and the tb's random
+and isolated pacing. The phase of the stream against the turn pattern depends
+on the setup's length in the bench; it is an input here (``phase``, the
+lookup time in the cycle of the stream's first take).
+"""
+
+import argparse
+import os
+import sys
+from collections import deque
+
+if __package__ in (None, ""):
+    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
+
+from model import generate  # noqa: E402
+from model.lpm_model import (  # noqa: E402
+    CONFIG_TABLE, LANES, TABLES, TILES, entry_intake, entry_sources)
+
+RULES = ("A", "B", "B-avoid", "B-registered")
+
+INTAKE_DEPTH = 8
+READY_LIMIT = 2          # key_ready is registered high while the intake holds this many or fewer
+QUEUE_DEPTH = 8
+PLACE_LIMIT = 2          # keys placed by the cluster in one cycle
+HOP_CYCLES = 8           # HO to the next HO of one context
+LAST_SLOT = 15
+TAKE_TO_JOIN = 2         # take at edge t, at the join's head in cycle t + 2
+JOIN_TO_GRANT = 2        # joined in cycle j, granted from cycle j + 2
+GRANT_TO_RESULT = 131    # granted in cycle g, result at the port in cycle g + 131
+ENTRY_LEAD = 3           # HO loaded at edge E uses the entry of the frame counter in cycle E - 3
+FRAME_CYCLES = 128       # the bench's measuring frame
+LOOKUP_TIME = 128        # period of the 7-bit lookup time
+RING_PROBE_WORDS = 160   # words the workload run holds back for its ring probe
+
+# release 1.0 figures of the bench (top_signoff_8), results per 1,000 clocks
+BENCH_FIGURES = {"workload": 2000, "all_tables": 1999, "one_lane": 500, "schedule": 1678}
+CALIBRATION_CASES = ("workload", "all_tables", "one_lane", "schedule")
+# lookup time in the cycle of the stream's first take in the release bench
+# runs (the setup before it sets this); used when no phase is given
+BENCH_PHASES = {"workload": 39, "all_tables": 17, "one_lane": 111, "schedule": 7}
+
+
+class ThroughputError(Exception):
+    pass
+
+
+class Word:
+    __slots__ = ("table", "targets", "unadmitted", "taken", "joined", "lane", "granted")
+
+    def __init__(self, table, targets, unadmitted):
+        self.table = table
+        self.targets = targets
+        self.unadmitted = unadmitted
+        self.taken = None
+        self.joined = None
+        self.lane = None
+        self.granted = None
+
+    @property
+    def result(self):
+        return None if self.granted is None else self.granted + GRANT_TO_RESULT
+
+
+def word_targets(table, masks):
+    """Lanes a word may join: those admitting its table, else every open lane."""
+    admit = tuple(lane for lane in range(LANES) if table < TABLES and masks[lane] >> table & 1)
+    if admit:
+        return admit, False
+    open_lanes = tuple(lane for lane in range(LANES) if masks[lane])
+    if not open_lanes:
+        raise ThroughputError("every mask is 0: the word would be answered through the response queue, "
+                              "which the model leaves out")
+    return open_lanes, True
+
+
+def turn_of(lookup_time):
+    """Lanes that have the turn: 0 and 1 when bit 0 XOR bit 6 is 0, else 2 and 3."""
+    upper = (lookup_time & 1) ^ (lookup_time >> 6 & 1)
+    return [(lane // 2) % 2 == upper for lane in range(LANES)]
+
+
+def choose_lanes(rule, first, second, count, earlier=None):
+    """Lanes of the head words under a rule, from the counts of this cycle.
+
+    Returns (lane of word 0 or None, lane of word 1 or None). count[l] is the
+    count that room and rule B read; room for one is count < 8, for two < 7.
+    """
+    if earlier is None:
+        earlier = count
+    room_one = [count[lane] + 1 <= QUEUE_DEPTH for lane in range(LANES)]
+    room_two = [count[lane] + 2 <= QUEUE_DEPTH for lane in range(LANES)]
+    fit0 = [lane for lane in first.targets if room_one[lane]]
+    if not fit0:
+        return None, None
+    if rule == "A":
+        lane0 = min(fit0)
+    elif rule == "B-registered":
+        lane0 = min(fit0, key=lambda lane: (earlier[lane], lane))
+    else:
+        lane0 = min(fit0, key=lambda lane: (count[lane], lane))
+    if second is None:
+        return lane0, None
+    fit1 = [lane for lane in second.targets if (room_two[lane] if lane == lane0 else room_one[lane])]
+    if not fit1:
+        return lane0, None
+    if rule == "A":
+        return lane0, min(fit1)
+    if rule == "B":
+        return lane0, min(fit1, key=lambda lane: (count[lane] + (lane == lane0), lane))
+    if rule == "B-avoid":
+        others = [lane for lane in fit1 if lane != lane0]
+        if others:
+            return lane0, min(others, key=lambda lane: (count[lane], lane))
+        return lane0, lane0
+    if rule == "B-registered":
+        others = [lane for lane in fit1 if lane != lane0]
+        if others:
+            return lane0, min(others, key=lambda lane: (earlier[lane], lane))
+        return lane0, lane0
+    raise ThroughputError(f"unknown rule {rule!r}")
+
+
+class Cluster:
+    """The intake, the four lane queues, placement and the rings, cycle by cycle."""
+
+    def __init__(self, masks, frames, rule="A", phase=0):
+        if rule not in RULES:
+            raise ThroughputError(f"unknown rule {rule!r}, one of {RULES}")
+        self.masks = list(masks)
+        self.rule = rule
+        self.phase = phase
+        self.sources = [[entry_sources(e) for e in frames[lane]] for lane in range(LANES)]
+        self.intake_dest = [[entry_intake(e) for e in frames[lane]] for lane in range(LANES)]
+        self.cycle = 0
+        self.intake = deque()              # words taken, oldest first, each with its arrival cycle
+        self.occupancy = []                # intake words in each cycle, for key_ready
+        self.queues = [deque() for _ in range(LANES)]
+        # cumulative joins and grants per lane up to each cycle, index c + 1 for cycle c
+        self.joined = [[0] for _ in range(LANES)]
+        self.granted = [[0] for _ in range(LANES)]
+        # HO per lane: row E mod 8 holds the slot in HO of each destination after edge E
+        self.ho = [[[None] * TILES for _ in range(HOP_CYCLES)] for _ in range(LANES)]
+        self.words = []
+        self.refused = 0
+
+    # state read in cycle c
+
+    def _joined_by(self, lane, c):
+        return self.joined[lane][c + 1] if c >= 0 else 0
+
+    def _granted_by(self, lane, c):
+        return self.granted[lane][c + 1] if c >= 0 else 0
+
+    def count(self, lane, c):
+        """Words in the lane's queue as room and rule B see them in cycle c."""
+        return self._joined_by(lane, c - 1) - self._granted_by(lane, c - 2)
+
+    def key_ready(self, c):
+        """Registered from the intake's room in cycle c - 1."""
+        return c == 0 or self.occupancy[c - 1] <= READY_LIMIT
+
+    def lookup_time(self, c):
+        return (c + self.phase) % LOOKUP_TIME
+
+    def _open_destination(self, lane, c):
+        """Lowest destination that may take a key into HO at edge c + 1."""
+        if not self.masks[lane]:
+            return None
+        entry = (self.lookup_time(c + 1 - ENTRY_LEAD)) % 16
+        row = self.ho[lane][(c + 1) % HOP_CYCLES]
+        sources = self.sources[lane][entry]
+        for dest in self.intake_dest[lane][entry]:
+            held = row[sources[dest]]
+            if held is None or held == LAST_SLOT:
+                return dest
+        return None
+
+    # one cycle
+
+    def step(self, offer):
+        """Run cycle c. offer is a list of Word (one beat) or None; returns True if taken."""
+        c = self.cycle
+        taken = False
+        # words in the intake this cycle: taken at edge c - 2 or before, not yet joined
+        self.occupancy.append(sum(1 for arrive, _ in self.intake if arrive <= c))
+        if self.occupancy[c] > INTAKE_DEPTH:
+            raise ThroughputError("intake over its depth")
+        # port: the words offered are taken at edge c when key_ready is high
+        if offer:
+            if self.key_ready(c):
+                for word in offer:
+                    word.taken = c
+                    self.intake.append((c + TAKE_TO_JOIN, word))
+                    self.words.append(word)
+                taken = True
+            else:
+                self.refused += 1
+
+        # join of the intake's two oldest words that are in the intake this cycle
+        head = [w for arrive, w in list(self.intake)[:2] if arrive <= c]
+        counts = [self.count(lane, c) for lane in range(LANES)]
+        earlier = [self.count(lane, c - 1) for lane in range(LANES)]
+        joins = [0] * LANES
+        if head:
+            lane0, lane1 = choose_lanes(self.rule, head[0], head[1] if len(head) > 1 else None, counts, earlier)
+            for word, lane in ((head[0], lane0), (head[1] if len(head) > 1 else None, lane1)):
+                if word is None or lane is None:
+                    break
+                word.lane = lane
+                word.joined = c
+                self.queues[lane].append(word)
+                joins[lane] += 1
+                self.intake.popleft()
+
+        # placement
+        lookup_time = self.lookup_time(c)
+        turn = turn_of(lookup_time)
+        rotation = (lookup_time // 2) % LANES
+        candidate = [False] * LANES
+        holding = [False] * LANES
+        dest = [None] * LANES
+        for lane in range(LANES):
+            waiting = self._joined_by(lane, c - JOIN_TO_GRANT)
+            available = waiting - self._granted_by(lane, c - 1) >= 1
+            holding[lane] = waiting - self._granted_by(lane, c - 2) >= 1
+            if available:
+                dest[lane] = self._open_destination(lane, c)
+                candidate[lane] = dest[lane] is not None
+        someone_in_turn = any(turn[lane] and holding[lane] for lane in range(LANES))
+        eligible = [candidate[lane] and (turn[lane] or not someone_in_turn) for lane in range(LANES)]
+        position = [(lane - rotation) % LANES for lane in range(LANES)]
+        grants = [0] * LANES
+        for lane in range(LANES):
+            if not eligible[lane]:
+                continue
+            ahead = sum(1 for other in range(LANES) if other != lane and eligible[other] and (
+                (turn[other] and not turn[lane]) or
+                (turn[other] == turn[lane] and position[other] < position[lane])))
+            if ahead < PLACE_LIMIT:
+                grants[lane] = 1
+
+        # the rings: HO loaded at edge c + 1
+        entry = self.lookup_time(c + 1 - ENTRY_LEAD) % 16
+        for lane in range(LANES):
+            row = self.ho[lane][(c + 1) % HOP_CYCLES]
+            sources = self.sources[lane][entry]
+            new = [None] * TILES
+            if self.masks[lane]:
+                for d in range(TILES):
+                    held = row[sources[d]]
+                    if held is not None and held != LAST_SLOT:
+                        new[d] = held + 1
+            if grants[lane]:
+                word = self.queues[lane].popleft()
+                if word.joined > c - JOIN_TO_GRANT:
+                    raise ThroughputError("granted a key that is not yet available")
+                word.granted = c
+                if new[dest[lane]] is not None:
+                    raise ThroughputError("placed over a continuing context")
+                new[dest[lane]] = 0
+            self.ho[lane][(c + 1) % HOP_CYCLES] = new
+
+        for lane in range(LANES):
+            self.joined[lane].append(self.joined[lane][-1] + joins[lane])
+            self.granted[lane].append(self.granted[lane][-1] + grants[lane])
+            if self.count(lane, c + 1) > QUEUE_DEPTH:
+                raise ThroughputError(f"lane {lane} queue over {QUEUE_DEPTH}")
+        self.cycle += 1
+        return taken
+
+    @property
+    def placed(self):
+        """Every word taken has been placed (its result time is then known)."""
+        return not self.intake and not any(self.queues)
+
+
+# streams and the bench's measurement
+
+def lookup_stream(case):
+    """Masks, frame entries and the lookup beats after the setup of a Case."""
+    masks = [0] * LANES
+    frames = [[None] * 16 for _ in range(LANES)]
+    for op in case.phases[0][1]:
+        if op.kind == "frame":
+            frames[op.data["lane"]][op.data["entry_number"]] = op.data["entry"]
+        elif op.kind == "mask":
+            masks[op.data["lane"]] = op.data["mask"]
+        elif op.kind == "reset":
+            break
+    for lane in range(LANES):
+        if masks[lane] and None in frames[lane]:
+            raise ThroughputError(f"lane {lane} is open with frame entries never written")
+        frames[lane] = [e if e is not None else 0 for e in frames[lane]]
+    beats = case.phases[0][0]
+
+    def is_packet(beat):
+        return beat[0] == 3 and beat[1] >> 76 == CONFIG_TABLE
+
+    first = next((b for b, beat in enumerate(beats) if not is_packet(beat) and beat[0]), len(beats))
+    stream = []
+    for beat in beats[first:]:
+        if is_packet(beat):
+            raise ThroughputError("a configuration packet inside the lookup stream; the model leaves them out")
+        tables = [beat[1 + w] >> 76 for w in range(2) if beat[0] >> w & 1]
+        stream.append(tables)
+    return masks, frames, stream
+
+
+def hold_back_ring_words(stream, masks, words=RING_PROBE_WORDS):
+    """The workload run's ring probe: the last words of the lane of the last
+    single-lane lookup are held back from the tail, and the measured stream ends
+    at the first beat that lost a word."""
+    def lane_of(table):
+        admit = [lane for lane in range(LANES) if table < TABLES and masks[lane] >> table & 1]
+        return admit[0] if len(admit) == 1 else None
+
+    lane = None
+    for tables in reversed(stream):
+        for table in tables:
+            if lane is None and lane_of(table) is not None:
+                lane = lane_of(table)
+    if lane is None:
+        return stream
+    held = 0
+    first_held = len(stream)
+    for b in range(len(stream) - 1, -1, -1):
+        kept = list(stream[b])
+        for w in range(len(kept) - 1, -1, -1):
+            if held < words and lane_of(kept[w]) == lane:
+                held += 1
+                first_held = b
+        if held >= words:
+            break
+    return stream[:first_held]
+
+
+def measure_window(first_take, stop, latency):
+    """First cycle and number of frames of the bench's measuring window."""
+    start = first_take + latency + FRAME_CYCLES
+    return start, max(0, (stop - start) // FRAME_CYCLES)
+
+
+def per_kclk(count, frames):
+    """Results per 1,000 clocks, rounded to nearest as the bench does."""
+    cycles = frames * FRAME_CYCLES
+    return (count * 1000 + cycles // 2) // cycles if cycles else None
+
+
+def measure(words, first_take, stop, latency):
+    """Results per 1,000 clocks as the bench's report_rate counts them:
+    (figure, frames, results counted)."""
+    start, frames = measure_window(first_take, stop, latency)
+    if frames <= 0:
+        return None, 0, 0
+    end = start + frames * FRAME_CYCLES
+    count = sum(1 for w in words if w.result is not None and start <= w.result < end)
+    return per_kclk(count, frames), frames, count
+
+
+def idle_latency(masks, frames, table, rule="A", phase=0):
+    """The bench's latency probe: one word into the idle cluster."""
+    cluster = Cluster(masks, frames, rule, phase)
+    targets, unadmitted = word_targets(table, masks)
+    word = Word(table, targets, unadmitted)
+    cluster.step([word])
+    while word.granted is None:
+        cluster.step(None)
+        if cluster.cycle > 1000:
+            raise ThroughputError("probe word never placed")
+    return word.result - word.taken
+
+
+class Run:
+    """One stream at full rate, measured like the bench.
+
+    rate, frames, results: the bench's figure, its whole frames and the
+    results counted in them. lane_rates: each lane's results per 1,000 clocks
+    in the same window. refused: share of the stream's cycles with a beat
+    offered and key_ready low. full, empty: share of the stream's cycles in
+    which each lane's queue count is 8 (no room) or 0. mean_latency: take to
+    result, in cycles, over every word of the stream.
+    """
+
+    def __init__(self, **fields):
+        self.__dict__.update(fields)
+
+    def __repr__(self):
+        return (f"Run({self.name}, rule {self.rule}: {self.rate} per 1,000 clocks over {self.frames} frames, "
+                f"lanes {self.lane_rates}, key_ready low {100 * self.refused:.0f}%)")
+
+
+def run_stream(name, masks, frames, stream, rule="A", phase=0, probe=True, ring_probe=False):
+    """Play the lookup beats at full rate and measure them like the bench.
+
+    stream is a list of beats, each the list of tables of its valid words.
+    With probe, word 0 of the first beat goes alone first, as the bench's
+    latency probe, and the figure starts one measured idle latency after the
+    stream's first take. phase is the lookup time in the cycle of that take.
+    """
+    stream = [list(tables) for tables in stream]
+    latency = 135
+    if probe and stream:
+        latency = idle_latency(masks, frames, stream[0][0], rule, phase)
+        stream[0] = stream[0][1:]
+    if ring_probe:
+        stream = hold_back_ring_words(stream, masks)
+    stream = [tables for tables in stream if tables]
+    if not stream:
+        raise ThroughputError("no lookup beats to play")
+    cluster = Cluster(masks, frames, rule, phase)
+    pending = deque()
+    for tables in stream:
+        beat = []
+        for table in tables:
+            targets, unadmitted = word_targets(table, masks)
+            beat.append(Word(table, targets, unadmitted))
+        pending.append(beat)
+    first_take = None
+    stop = None
+    while pending:
+        if cluster.step(pending[0]):
+            if first_take is None:
+                first_take = cluster.cycle - 1
+            stop = cluster.cycle - 1
+            pending.popleft()
+        if cluster.cycle > 100 * (len(stream) + 100):
+            raise ThroughputError("stream stalled")
+    refused = cluster.refused
+    while not cluster.placed:
+        cluster.step(None)
+    rate, nframes, results = measure(cluster.words, first_take, stop, latency)
+    start, _ = measure_window(first_take, stop, latency)
+    end = start + nframes * FRAME_CYCLES
+    lane_rates = [per_kclk(sum(1 for w in cluster.words if w.lane == lane and start <= w.result < end), nframes)
+                  for lane in range(LANES)]
+    cycles = range(first_take, stop + 1)
+    full = [sum(1 for c in cycles if cluster.count(lane, c) >= QUEUE_DEPTH) / len(cycles) for lane in range(LANES)]
+    empty = [sum(1 for c in cycles if cluster.count(lane, c) == 0) / len(cycles) for lane in range(LANES)]
+    return Run(name=name, rule=rule, phase=phase, rate=rate, frames=nframes, results=results, latency=latency,
+               words=len(cluster.words), lane_rates=lane_rates, refused=refused / len(cycles), full=full,
+               empty=empty, mean_latency=sum(w.result - w.taken for w in cluster.words) / len(cluster.words),
+               lanes=[sum(1 for w in cluster.words if w.lane == lane) for lane in range(LANES)])
+
+
+def run_case(case, rule="A", phase=None):
+    """A generator Case as the bench runs it (workload with its ring probe)."""
+    masks, frames, stream = lookup_stream(case)
+    if phase is None:
+        phase = BENCH_PHASES.get(case.name, 0)
+    return run_stream(case.name, masks, frames, stream, rule, phase, probe=True,
+                      ring_probe=case.name == "workload")
+
+
+# random traffic over tables that two lanes admit each
+
+PAIR_COMPLETIONS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))
+
+
+def random_pairs(rng):
+    """Eight lane pairs, one per table: every pair of lanes once and two
+    disjoint pairs again, so each lane admits four tables."""
+    pairs = [(a, b) for a in range(LANES) for b in range(a + 1, LANES)]
+    pairs.extend(rng.choice(PAIR_COMPLETIONS))
+    rng.shuffle(pairs)
+    return pairs
+
+
+def case_random(seed, lookups=8000, tables=8):
+    """A generator Case: tables 0 to 7, each admitted by exactly two lanes,
+    every lane admitting four and every pair of lanes sharing at least one,
+    reference rings, and random tables and keys two words a beat."""
+    if tables != 8 or LANES != 4:
+        raise ThroughputError("the random case is built for 8 tables over 4 lanes")
+    case = generate.Case(f"random_{seed}", 1000 + seed,
+                         f"Tables 0 to 7 each admitted by two lanes (seed {seed}), {lookups} lookups of "
+                         f"random tables, both words valid in every beat.")
+    rng = case.rng
+    pairs = random_pairs(rng)
+    admitted = {lane: [t for t in range(tables) if lane in pairs[t]] for lane in range(LANES)}
+    base = generate.base_prefixes(rng, medium=6, deep=2)
+    prefixes = {t: generate.derive_table(rng, base, default=True) for t in range(tables)}
+    case.configure([generate.REFERENCE_RING] * LANES, admitted, prefixes)
+    requests = []
+    for _ in range(lookups):
+        table = rng.randrange(tables)
+        requests.append((table, generate.make_key(rng, prefixes[table])))
+    case.lookups(requests)
+    return case
+
+
+# report
+
+def phase_spread(case, rule, count):
+    """Figures at count phases spread over the 128-cycle lookup time."""
+    return [run_case(case, rule, k * LOOKUP_TIME // count).rate for k in range(count)]
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description="lookup throughput of the cluster under lane-choice rules")
+    parser.add_argument("--case", action="append", choices=list(CALIBRATION_CASES) + ["random"],
+                        help="a bench case or the random case (default: all)")
+    parser.add_argument("--rule", action="append", choices=RULES, help="lane-choice rule (default: all)")
+    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3], help="seeds of the random case")
+    parser.add_argument("--lookups", type=int, default=8000, help="lookups of the random case")
+    parser.add_argument("--phase", type=int, help="lookup time in the cycle of the stream's first take "
+                        "(default: the release bench's for its cases, 0 for random)")
+    parser.add_argument("--spread", type=int, metavar="N", default=0,
+                        help="also give the lowest and highest figure over N phases of the 128-cycle period")
+    parser.add_argument("--detail", action="store_true",
+                        help="per-lane figures, key_ready low share, full and empty queues, mean latency")
+    args = parser.parse_args(argv)
+    cases = args.case or list(CALIBRATION_CASES) + ["random"]
+    rules = args.rule or list(RULES)
+
+    rows = [(name, generate.CASES[name]()) for name in CALIBRATION_CASES if name in cases]
+    if "random" in cases:
+        rows.extend((f"random s{seed}", case_random(seed, args.lookups)) for seed in args.seeds)
+    runs = {(label, rule): run_case(case, rule, args.phase) for label, case in rows for rule in rules}
+
+    if "A" in rules and any(label in BENCH_FIGURES for label, _ in rows):
+        print("Rule A against the release 1.0 bench, results per 1,000 clocks")
+        print(f"{'case':12s} {'bench':>6s} {'model':>6s} {'diff':>7s} {'frames':>6s} {'phase':>5s}")
+        for label, _ in rows:
+            if label in BENCH_FIGURES:
+                run = runs[(label, "A")]
+                bench = BENCH_FIGURES[label]
+                print(f"{label:12s} {bench:6d} {run.rate:6d} {100.0 * (run.rate - bench) / bench:+6.2f}% "
+                      f"{run.frames:6d} {run.phase:5d}")
+        print()
+
+    print("Results per 1,000 clocks by rule, whole frames in brackets"
+          + (f", lowest..highest over {args.spread} phases" if args.spread else ""))
+    width = 22 if args.spread else 12
+    print(f"{'case':12s} " + " ".join(f"{rule:>{width}s}" for rule in rules))
+    for label, case in rows:
+        cells = []
+        for rule in rules:
+            run = runs[(label, rule)]
+            cell = f"{run.rate} ({run.frames})"
+            if args.spread:
+                rates = phase_spread(case, rule, args.spread)
+                cell += f" {min(rates)}..{max(rates)}"
+            cells.append(f"{cell:>{width}s}")
+        print(f"{label:12s} " + " ".join(cells))
+
+    if args.detail:
+        print()
+        print("Per lane: results per 1,000 clocks in the window; queue full / empty in % of the stream's cycles")
+        for label, _ in rows:
+            for rule in rules:
+                run = runs[(label, rule)]
+                lanes = " ".join(f"{r:4d}" for r in run.lane_rates)
+                full = " ".join(f"{100 * f:3.0f}" for f in run.full)
+                empty = " ".join(f"{100 * e:3.0f}" for e in run.empty)
+                print(f"{label:12s} {rule:8s} lanes {lanes}  full {full}  empty {empty}  "
+                      f"key_ready low {100 * run.refused:3.0f}%  mean latency {run.mean_latency:6.1f}")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/model/test_model.py b/model/test_model.py
index dcd8271..aa30fd7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import itertools
 import os
 import random
 import sys
@@ -435,6 +436,51 @@ class Generator(unittest.TestCase):
         lookups = [w for w in words if w[0] >> 27 & 3 != 3]
         self.assertEqual([[w & 0x7FFF for w in word] for word in lookups], [[10], [20], [10], [10], [10], [30]])
 
+    def test_schedule_shared_phase(self):
+        case = generate.case_schedule()
+        self.assertEqual(len(case.phases), 2)
+        beats, ops = case.phases[1]
+        self.assertEqual([op.kind for op in case.phases[0][1]].count("reset"), 0)
+        self.assertEqual(ops[0].kind, "reset")
+        self.assertNotIn("frame", [op.kind for op in ops])
+        masks = {op.data["lane"]: op.data["mask"] for op in ops if op.kind == "mask"}
+        self.assertEqual(sorted(masks), list(range(4)))
+        lanes_of = {}
+        for lane, mask in masks.items():
+            self.assertEqual(bin(mask).count("1"), 4, f"lane {lane}")
+            for table in range(15):
+                if mask >> table & 1:
+                    lanes_of.setdefault(table, set()).add(lane)
+        self.assertEqual(len(lanes_of), 8)
+        self.assertTrue(all(len(lanes) == 2 for lanes in lanes_of.values()), lanes_of)
+        self.assertEqual(len({frozenset(lanes) for lanes in lanes_of.values()}), 6)
+
+        # the traffic: one lone probe word, then only full beats of lookups
+        lookups = [op for op in ops if op.kind == "lookup"]
+        first = next(i for i, beat in enumerate(beats) if beat[0] and beat[1] >> 76 != 15)
+        self.assertEqual(beats[first][0], 1)
+        traffic = beats[first + 1:]
+        self.assertTrue(all(beat[0] == 3 for beat in traffic))
+        self.assertGreaterEqual(2 * len(traffic), 4000)
+        self.assertEqual(len(lookups), 2 * len(traffic) + 1)
+        self.assertTrue(all(op.data["table"] in lanes_of for op in lookups))
+
+        # the Specification's condition for L/2: the lookups of tables that only
+        # a set of lanes admits are at most half a lookup a clock for each of
+        # its lanes, at two words a clock
+        for size in range(1, 4):
+            for subset in itertools.combinations(range(4), size):
+                inside = sum(1 for op in lookups if lanes_of[op.data["table"]] <= set(subset))
+                self.assertLessEqual(inside, len(lookups) * size / 4, subset)
+
+        # every result may come from either lane of its table, so none keeps a lane's order
+        words = generate.Evaluator(case).run()[1]
+        self.assertEqual(len(words), len(lookups))
+        for alternatives in words:
+            self.assertEqual(len(alternatives), 1)
+            self.assertEqual(alternatives[0] >> 29, 7)
+            self.assertIn(alternatives[0] >> 27 & 3, (CODE_MISS, CODE_HIT))
+
     def test_committed_cases_are_current(self):
         root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
         with tempfile.TemporaryDirectory() as fresh:
diff --git a/model/test_throughput.py b/model/test_throughput.py
new file mode 100644
index 0000000..c9787ee
--- /dev/null
+++ b/model/test_throughput.py
@@ -0,0 +1,215 @@
+"""Self-tests of the throughput model (python3 -m unittest model.test_throughput)."""
+
+import contextlib
+import io
+import os
+import sys
+import unittest
+from collections import deque
+
+if __package__ in (None, ""):
+    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
+
+from model import generate  # noqa: E402
+from model import lpm_throughput as tp  # noqa: E402
+from model.lpm_model import LANES, closed_frame, ring_frame  # noqa: E402
+
+RING = list(range(8))
+RINGS = [ring_frame(RING)] * LANES
+
+
+def word(targets, unadmitted=False):
+    return tp.Word(0, tuple(targets), unadmitted)
+
+
+def play(masks, frames, beats, rule="A", phase=0):
+    """Words of each beat (lists of tables) at full rate; returns the cluster."""
+    cluster = tp.Cluster(masks, frames, rule, phase)
+    pending = deque([[tp.Word(t, *tp.word_targets(t, masks)) for t in beat] for beat in beats])
+    while pending:
+        if cluster.step(pending[0]):
+            pending.popleft()
+        if cluster.cycle > 100000:
+            raise AssertionError("stalled")
+    while not cluster.placed:
+        cluster.step(None)
+    return cluster
+
+
+class LaneChoice(unittest.TestCase):
+    def test_rule_a_takes_the_first_lane_with_room(self):
+        self.assertEqual(tp.choose_lanes("A", word([1, 2]), word([1, 2]), [5, 0, 0, 0]), (1, 1))
+        self.assertEqual(tp.choose_lanes("A", word([1, 2]), word([1, 2]), [0, 8, 6, 0]), (2, 2))
+        self.assertEqual(tp.choose_lanes("A", word([1, 2]), word([1, 2]), [0, 8, 7, 0]), (2, None))
+
+    def test_rule_b_takes_the_fewest_words_ties_to_the_lowest(self):
+        self.assertEqual(tp.choose_lanes("B", word([0, 1, 2]), None, [3, 1, 1, 0]), (1, None))
+        self.assertEqual(tp.choose_lanes("B", word([0, 3]), None, [2, 0, 0, 2]), (0, None))
+
+    def test_rule_b_counts_word_0_for_word_1(self):
+        # word 0 joins lane 0 (2 < 3); lane 0 then holds 3 like lane 1, and the tie goes to lane 0
+        self.assertEqual(tp.choose_lanes("B", word([0, 1]), word([0, 1]), [2, 3, 0, 0]), (0, 0))
+        self.assertEqual(tp.choose_lanes("B", word([0, 1]), word([0, 1]), [3, 3, 0, 0]), (0, 1))
+        self.assertEqual(tp.choose_lanes("B", word([1, 2]), word([1, 2]), [0, 4, 4, 0]), (1, 2))
+
+    def test_variant_avoids_word_0s_lane(self):
+        self.assertEqual(tp.choose_lanes("B-avoid", word([0, 1]), word([0, 1]), [2, 3, 0, 0]), (0, 1))
+        self.assertEqual(tp.choose_lanes("B-avoid", word([0, 1]), word([0, 1]), [0, 7, 0, 0]), (0, 1))
+        # no other lane fits: word 1 follows word 0 where two fit
+        self.assertEqual(tp.choose_lanes("B-avoid", word([0, 1]), word([0, 1]), [0, 8, 0, 0]), (0, 0))
+        self.assertEqual(tp.choose_lanes("B-avoid", word([0]), word([0, 1]), [6, 8, 0, 0]), (0, 0))
+
+    def test_registered_rule_orders_by_earlier_counts(self):
+        # the order comes from the earlier counts, room from the current ones
+        self.assertEqual(tp.choose_lanes("B-registered", word([0, 1]), None, [2, 1, 0, 0], [1, 2, 0, 0]), (0, None))
+        self.assertEqual(tp.choose_lanes("B-registered", word([0, 1]), None, [8, 1, 0, 0], [1, 2, 0, 0]), (1, None))
+        self.assertEqual(tp.choose_lanes("B-registered", word([0, 1]), word([0, 1]), [2, 1, 0, 0], [1, 2, 0, 0]),
+                         (0, 1))
+        self.assertEqual(tp.choose_lanes("B-registered", word([1, 2]), word([1, 2]), [0, 3, 3, 0], [0, 3, 3, 0]),
+                         (1, 2))
+
+    def test_word_1_only_with_word_0_and_where_it_fits(self):
+        for rule in tp.RULES:
+            self.assertEqual(tp.choose_lanes(rule, word([0]), word([1]), [8, 0, 0, 0]), (None, None))
+            self.assertEqual(tp.choose_lanes(rule, word([0]), word([0]), [7, 0, 0, 0]), (0, None))
+            self.assertEqual(tp.choose_lanes(rule, word([0]), word([0]), [6, 0, 0, 0]), (0, 0))
+
+    def test_unadmitted_words_go_to_open_lanes(self):
+        masks = [1 << 0, 0, 1 << 2, 1 << 3]
+        self.assertEqual(tp.word_targets(2, masks), ((2,), False))
+        self.assertEqual(tp.word_targets(13, masks), ((0, 2, 3), True))
+        self.assertEqual(tp.word_targets(15, masks), ((0, 2, 3), True))
+        with self.assertRaises(tp.ThroughputError):
+            tp.word_targets(1, [0] * LANES)
+
+    def test_unknown_rule(self):
+        with self.assertRaises(tp.ThroughputError):
+            tp.Cluster([1, 0, 0, 0], RINGS, rule="C")
+
+
+class Timing(unittest.TestCase):
+    def test_turn_alternates_and_flips_every_64_cycles(self):
+        self.assertEqual(tp.turn_of(0), [True, True, False, False])
+        self.assertEqual(tp.turn_of(1), [False, False, True, True])
+        self.assertEqual(tp.turn_of(64), [False, False, True, True])
+        self.assertEqual(tp.turn_of(65), [True, True, False, False])
+
+    def test_idle_latency_is_135(self):
+        masks = [1 << lane for lane in range(LANES)]
+        for phase in (0, 1, 64, 77):
+            for table in range(LANES):
+                self.assertEqual(tp.idle_latency(masks, RINGS, table, phase=phase), 135)
+
+    def test_two_words_in_lanes_of_different_pairs_take_136(self):
+        masks = [1 << lane for lane in range(LANES)]
+        cluster = play(masks, RINGS, [[0, 2]])
+        latencies = sorted(w.result - w.taken for w in cluster.words)
+        self.assertEqual(latencies, [135, 136])
+
+    def test_take_join_grant_result(self):
+        cluster = play([1, 0, 0, 0], RINGS, [[0]])
+        w = cluster.words[0]
+        self.assertEqual((w.joined - w.taken, w.granted - w.joined, w.result - w.granted), (2, 2, 131))
+
+    def test_a_lone_lane_fills_its_ring_and_waits_a_lookup_time(self):
+        cluster = play([1, 0, 0, 0], RINGS, [[0, 0]] * 60)
+        granted = [w.granted for w in cluster.words]
+        self.assertEqual(granted[63] - granted[0], 63)
+        self.assertEqual(granted[64] - granted[0], 128)
+        self.assertEqual(max(cluster.count(0, c) for c in range(cluster.cycle)), tp.QUEUE_DEPTH)
+
+    def test_a_closed_entry_class_takes_no_key(self):
+        order = [6, 2, 5, 0, 3, 1, 4, 7]
+        frames = [closed_frame(order, 7, order[::-1])] + RINGS[1:]
+        cluster = play([1, 0, 0, 0], frames, [[0]] * 300, phase=5)
+        classes = {cluster.lookup_time(w.granted + 1 - tp.ENTRY_LEAD) % 8 for w in cluster.words}
+        self.assertEqual(classes, set(range(7)))
+        run = tp.run_stream("closed", [1, 0, 0, 0], frames, [[0, 0]] * 1500)
+        self.assertEqual(run.rate, 438)  # 56 ring positions every 128 cycles
+
+    def test_intake_credit_and_order(self):
+        # one lane behind the port: the intake never overflows (the model
+        # raises), key_ready falls, and each lane places in take order
+        masks = [1 << 0, 1 << 1, 0, 0]
+        cluster = play(masks, RINGS, [[0, 0], [0, 1]] * 200)
+        self.assertGreater(cluster.refused, 0)
+        self.assertTrue(all(cluster.occupancy[c] <= tp.INTAKE_DEPTH for c in range(cluster.cycle)))
+        joined = [w.joined for w in cluster.words]
+        self.assertEqual(joined, sorted(joined))
+        for lane in (0, 1):
+            granted = [w.granted for w in cluster.words if w.lane == lane]
+            self.assertEqual(granted, sorted(granted))
+            self.assertEqual(len(set(granted)), len(granted))
+        per_cycle = {}
+        for w in cluster.words:
+            per_cycle[w.granted] = per_cycle.get(w.granted, 0) + 1
+        self.assertLessEqual(max(per_cycle.values()), tp.PLACE_LIMIT)
+
+    def test_measure_counts_whole_frames_after_the_filling_frame(self):
+        class Done:
+            def __init__(self, result):
+                self.result = result
+
+        words = [Done(r) for r in range(0, 2000)] + [Done(r) for r in range(0, 2000, 2)]
+        # window from 10 + 135 + 128 = 273, frames up to the last take at 900
+        rate, frames, count = tp.measure(words, 10, 900, 135)
+        self.assertEqual((frames, count), (4, 4 * 128 * 3 // 2))
+        self.assertEqual(rate, 1500)
+        self.assertEqual(tp.measure(words, 10, 300, 135), (None, 0, 0))
+
+
+class Figures(unittest.TestCase):
+    def test_rule_a_matches_the_release_bench(self):
+        for name, figure in tp.BENCH_FIGURES.items():
+            with self.subTest(case=name):
+                run = tp.run_case(generate.CASES[name](), "A")
+                self.assertLessEqual(abs(run.rate - figure), 0.02 * figure)
+                self.assertEqual(run.latency, 135)
+
+    def test_rule_b_does_not_fall_on_the_balanced_cases(self):
+        for name in ("workload", "all_tables", "one_lane"):
+            with self.subTest(case=name):
+                case = generate.CASES[name]()
+                self.assertGreaterEqual(tp.run_case(case, "B").rate, tp.run_case(case, "A").rate)
+
+    def test_rule_b_spreads_unadmitted_words(self):
+        case = generate.CASES["schedule"]()
+        a = tp.run_case(case, "A")
+        b = tp.run_case(case, "B")
+        self.assertLess(a.rate, 1800)
+        self.assertGreaterEqual(b.rate, 1990)
+        self.assertGreater(a.full[0], 0.1)
+        self.assertEqual(max(b.full), 0.0)
+
+    def test_random_case_tables_admitted_by_two_lanes(self):
+        for seed in (1, 2, 3):
+            case = tp.case_random(seed, lookups=4000)
+            masks, frames, stream = tp.lookup_stream(case)
+            for table in range(8):
+                self.assertEqual(sum(masks[lane] >> table & 1 for lane in range(LANES)), 2)
+            for lane in range(LANES):
+                self.assertEqual(bin(masks[lane]).count("1"), 4)
+                for other in range(lane + 1, LANES):
+                    self.assertNotEqual(masks[lane] & masks[other], 0)
+            self.assertTrue(all(len(beat) == 2 for beat in stream))
+            self.assertEqual(sum(len(beat) for beat in stream), 4000)
+
+    def test_rule_b_lifts_random_shared_tables(self):
+        case = tp.case_random(1, lookups=4000)
+        a = tp.run_case(case, "A")
+        for rule in ("B", "B-avoid"):
+            run = tp.run_case(case, rule)
+            self.assertGreater(run.rate, a.rate + 150)
+            self.assertEqual(run.refused, 0.0)
+
+    def test_main_prints_the_calibration(self):
+        out = io.StringIO()
+        with contextlib.redirect_stdout(out):
+            tp.main(["--case", "one_lane", "--rule", "A", "--detail"])
+        text = out.getvalue()
+        self.assertIn("one_lane", text)
+        self.assertIn("500", text)
+
+
+if __name__ == "__main__":
+    unittest.main()
