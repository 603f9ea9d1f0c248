Design review
=============

The requirements and the plan were reviewed before design work by readers
who had no part in the plan. They worked concrete cases through ordinary
operation, limits and mode changes, and the timing, area, routing and power
budgets, and reported only faults that they could show with a failing case.
Findings R1 to R13 came from that review, and C1 and C2 are two later cases
against the fixed plan. Each fix is part of the Specification and the
Interface document.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane clock gates closed while a lane was idle. After reset every gate
       was shut, so the first key of a lane was never captured, a node write
       to an idle lane was never clocked and the stream deadlocked. Gating
       from the arriving valid missed the gate's setup by about 20 ps.
     - serious
     - Enables come only from registered state (later-stage valid bits, the
       hub's record of contexts in flight, pending configuration, reset).
       Entry registers, configuration and log registers and the bank write
       path run on the free clock.
     - testbench run ``wake``; clock-gating checks in sign-off timing
   * - R2
     - One common intake queue with per-lane table masks gave about 780
       lookups per 1,000 clocks at L = 2 with tables split over the lanes,
       below the floor of 844, and about 1,075 against 2,000 at L = 4.
     - serious
     - One queue a lane, filled by table mask, each placing in order, at most
       two placements a cycle in rotating lane order. The traffic condition
       for L/2 and the capacity of each use are stated.
     - testbench runs ``workload``, ``all_tables`` and ``one_lane``
   * - R3
     - The kit's macro model ORs a write into the word and reads undefined
       data after a cycle without a read. A rewritten node read as neither
       node, and a planted error could not be removed.
     - serious
     - The project's own macro model replaces the word. Read data, syndrome,
       status and log updates are qualified by a registered read enable.
       Software writes every reachable node.
     - testbench runs ``config`` and ``ecc``; gate-level runs from random
       memory contents in sign-off
   * - R4
     - The hub cycle read the frame entry, decided placement and selected in
       one cycle (about 966 ps against 709 ps). The tile cycle that merged
       the popcount with the base add was about 60 ps short.
     - serious
     - The frame entry is read a cycle ahead and placement is decided in
       cycle 6. The syndrome moved into the read cycle, the popcount has a
       cycle of its own, and the add and pointer form cycle 5.
     - placement timing of both levels (runs/); testbench run ``schedule``;
       sign-off timing
   * - R5
     - The 112 um hub band carried about 3,080 wires across its busiest cut
       against about 3,060 derated M4 and M6 tracks, 101% full.
     - serious
     - The band height is set from the busiest cut at 80% of the derated
       tracks, about 140 um, which gives a box of about 970 x 485 um.
     - global-route congestion of the top floorplan (runs/)
   * - R6
     - Frame entries are not reset, so after reset the hub loaded contexts
       selected by an unknown index, and the result valid became unknown
       within a few cycles in four-state simulation.
     - moderate
     - A lane whose mask is 0 forwards no valid context, masks reset to 0,
       and software writes a lane's entries before its mask.
     - four-state simulation after reset; testbench run ``reset``
   * - R7
     - Only one log-read or no-admit response could be pending, so polling
       the log under traffic stopped the stream for thousands of cycles and
       1% unadmitted keys capped the rate at 0.78 a clock.
     - moderate
     - A response queue of four entries, each taking a placement slot. The
       stream stalls only when the queue is full. Unadmitted keys later moved
       to the ring (C2).
     - testbench runs ``ecc`` and ``config``
   * - R8
     - The latest-event record needs two log reads. Under traffic the two
       halves could come from different events.
     - moderate
     - A capture opcode copies the live log into a holding register, and
       reads return fields of that copy.
     - testbench run ``ecc``
   * - R9
     - The early bank-clock tap shrinks at the fast corner to about 28 ps,
       against the macro's 50 ps hold, leaving -3 to +7 ps on a bank input
       driven straight from a flip-flop.
     - moderate
     - The tap is sized at the fast corner, and hold buffers are allowed on
       bank inputs.
     - hold at FF in the sign-off run of the tile (runs/)
   * - R10
     - At the bottom-up cell count the 62% tile is about 93 um tall, only
       just above the macro stack. The kit's default 10 um halo would need
       about 104 um.
     - moderate
     - The tile height is the larger of the 62% size and the stack with 2 um
       halos, and the ports pass over the macros on M5 and M6. The slice is
       rearranged rather than the outline grown.
     - tile floorplan and placement (runs/); the floorplan check in CI
   * - R11
     - Every result value of a lane sits in the bank read at slot 15. A lane
       with 3,000 prefixes under 200 deep nodes needs 375 result nodes
       against 256.
     - moderate
     - None in hardware, because the context has no spare bit for a result
       tile and no requirement names a result capacity. The Specification
       states the capacity, and the frame compiler rejects a table over it.
     - ``model/test_model.py`` (capacity rejection)
   * - R12
     - A node write under full traffic stops the stream for up to about one
       lookup latency, so the floor of 844 cannot hold while configuration
       runs.
     - moderate
     - Throughput is stated for lookup traffic alone, and the Specification
       gives the cost of each configuration operation.
     - testbench run ``stalls``
   * - R13
     - The farthest tile port is about 510 um from the crossbar, not the
       420 um of the plan.
     - minor
     - Corrected. One wire cycle each way still covers it, with about 240 ps
       of slack.
     - placement timing of the top (runs/)
   * - C1
     - A lookup reads its trie node at slot 0 and its result about 120
       cycles later. If software moves a route's results and reuses the old
       address for another prefix within a few tens of cycles, the lookup
       returns the other prefix's value as a hit.
     - serious
     - The fence opcode returns a word when every earlier lookup has
       retired. Software fences between unlinking a node or value and
       reusing it.
     - testbench run ``config`` (fence and reuse)
   * - C2
     - If each unadmitted lookup held one of four response entries for about
       128 cycles, the cluster would answer only 31 of them per 1,000 clocks,
       and 10% unadmitted keys would cut throughput to about 312 per 1,000
       clocks.
     - serious
     - An unadmitted lookup is queued and placed like a lookup in the first
       lane with a non-zero mask and room, travels with the no-admit status
       and retires with the no-admit error. It costs one ring position and
       no response entry. The response queue serves log reads, fences, and
       unadmitted keys only while every mask is 0.
     - testbench run ``config`` (10% unadmitted keys under full traffic, with
       its throughput)
