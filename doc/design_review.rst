Design review
=============

The requirements and the plan were reviewed before design work by readers
who had no part in the plan. They worked concrete cases through ordinary
operation, limits and mode changes, and the timing, area, routing and power
budgets, and reported only faults that they could show with a failing case.
Findings R1 to R13 came from that review, and C1 to C3 are later cases
against the fixed plan. N1 to N3 came from the same kind of review of the
lane rule of release 1.1, by a reader who got only the requirements and the
changed sections of the Specification and the Interface document. Each fix is part of the Specification and the
Interface document. The last column names the testbench runs, model tests
and run records that cover each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane clock gates were shut after reset, so the first key of a lane
       was never captured and a node write to an idle lane was never
       clocked. Gating from the arriving valid missed the gate's setup.
     - serious
     - Enables come only from registered state. Entry registers and every
       register that a tile command touches run on the free clock.
     - testbench run ``wake``
   * - R2
     - One common intake queue gave about 780 lookups per 1,000 clocks at
       L = 2 with split tables, below the floor of 844.
     - serious
     - One key queue a lane, filled by table mask, at most two placements a
       cycle with lane pairs taking turns.
     - testbench runs ``workload``, ``all_tables``, ``one_lane`` and
       ``schedule``
   * - R3
     - The kit's macro model ORs a write into the word and reads undefined
       data after a cycle without a read.
     - serious
     - The project's macro model replaces the word. Read data, syndrome,
       status and log updates are qualified by a registered read enable.
     - testbench runs ``config``, ``ecc`` and ``banks``
   * - R4
     - The hub cycle read the frame entry, placed and selected in one cycle
       (about 966 ps). The tile's popcount and base add did not fit one
       cycle.
     - serious
     - The frame entry is read three cycles ahead and placement is decided
       in cycle 6. The popcount has a cycle of its own.
     - the record *Tile placement*, the record *Top placement*; testbench run
       ``schedule``
   * - R5
     - A 112 um hub band was 101% full across its busiest cut.
     - serious
     - The band is sized from the busiest cut at 60% of the M4 and M6
       tracks, 142.56 um.
     - the record *Top floorplan*, the record *Top placement*
   * - R6
     - Frame entries are not reset, so after reset the hub loaded contexts
       selected by an unknown index.
     - moderate
     - A lane whose mask is 0 forwards no valid context, and masks reset
       to 0.
     - testbench runs ``reset`` and ``wake``
   * - R7
     - Only one log-read or no-admit response could be pending, which
       stopped the stream under polling.
     - moderate
     - A response queue of four entries, each taking a placement slot.
     - testbench runs ``ecc``, ``config`` and ``stalls`` (``+case=ecc``)
   * - R8
     - The latest-event record needs two log reads, which could come from
       different events.
     - moderate
     - A capture opcode copies the live log, and reads return the copy.
     - testbench run ``ecc``
   * - R9
     - The early bank-clock tap shrinks at the fast corner below the
       macro's 50 ps hold.
     - moderate
     - The tap is sized at the fast corner, with hold buffers on bank
       inputs where it falls short (22.0 ps as built).
     - the record *Tile clock tree* (bank-input hold slack at each corner);
       hold at FF in the record *Tile sign-off*
   * - R10
     - The 62% tile is only just taller than the macro stack, and the kit's
       10 um halo would need about 104 um.
     - moderate
     - The height is the larger of the 62% size and the stack with 2 um
       halos. Ports pass over the macros on M5.
     - the record *Tile outline*; ``scripts/check_floorplan.tcl``
   * - R11
     - Every result value of a lane sits in the bank read at slot 15, and a
       lane with many prefixes under few nodes overflows it.
     - moderate
     - None in hardware, because the context has no spare bit for a result
       tile. The capacity is stated and the frame compiler rejects a table
       over it.
     - ``model/test_model.py``, ``test_result_capacity_rejected``
   * - R12
     - A node write under full traffic stops the stream for up to about
       one lookup latency.
     - moderate
     - Throughput is stated for lookup traffic alone, with the cost of each
       configuration operation.
     - testbench runs ``config`` and ``stalls``
   * - R13
     - The farthest tile port was about 510 um from the crossbar, not the
       420 um of the plan.
     - minor
     - One wire cycle each way. As placed, the longest pin-to-register wire
       is 373 um.
     - the record *Top floorplan*, the record *Top placement*
   * - C1
     - A lookup reads its result about 120 cycles after its trie node, so a
       reused result address can return another prefix's value.
     - serious
     - A fence returns a word when every earlier lookup has retired.
       Software fences between unlinking and reuse.
     - the generator's window check, which rejects any accepted answer that
       is not the table's plain match at some point of the lookup's window;
       ``model/test_model.py``, ``test_result_reuse_without_fence_rejected``
       and ``test_result_reuse_with_fence_accepted``; testbench run
       ``config`` (fenced result reuse under traffic)
   * - C2
     - Unadmitted lookups held response entries for a lookup time, so 10%
       of them cut throughput to about 312 per 1,000 clocks.
     - serious
     - An unadmitted lookup is placed like a lookup and costs one ring
       position and no response entry.
     - testbench run ``schedule``: tables 13 and 14 admitted by no lane, one
       word in ten names them, and the rate must stay within 844 to 2,000
       (1,678 measured, 2,000 without them)
   * - C3
     - ``rst_n`` had combinational paths to ``key_ready`` and
       ``result_valid`` (feed-through arcs in the top's timing model, and
       83 ps inside the block between abutting neighbours).
     - moderate
     - Both outputs come straight from registers that take ``rst_n`` at
       their inputs.
     - testbench run ``reset``, also from random start states: a reset of
       the minimum length in mid-traffic, placed in a cycle that shows two
       results with more lookups in flight, then the reference model's port
       schedule of case ``reset_ports`` as the last phase (a word offered as
       ``rst_n`` falls, offers from E1, a long reset and a reset that drops a
       lookup in flight); ``model/test_model.py``, class ``ResetPorts``
   * - N1
     - The changed text called the lane that a word joins invisible at the
       ports. Two words of a table that lanes 0 and 1 admit, offered to an
       idle cluster, both join lane 0 under the release 1.0 rule and split
       over lanes 0 and 1 under release 1.1, so the second result can leave
       first. A testbench that must accept any lane could not tell the
       rules apart, and release 1.0 met every stated figure.
     - serious
     - The text says that the lane shows in result timing and that results
       of one table leave in no fixed order between its lanes. A sustained
       case with every table in two lanes measures the rule, and its goal
       is one that release 1.0 misses.
     - testbench run ``schedule``, second phase (eight tables, each in two
       lanes, both words valid every cycle), ``FIGURE
       shared_lookups_per_kclk`` with the ECO's goal of 1,900: 1,740 on
       release 1.0's RTL and 1,998 on release 1.1's; the testbench's
       result order check for words that only a set of lanes may take
   * - N2
     - Room was not defined against the count, which still holds a key
       placed in the last cycle. Judged on the count, a word that a queue
       with a free entry could take waits a cycle, and ``key_ready`` shows
       the difference.
     - moderate
     - The Interface document defines the count and room (count below 8
       for one word, below 7 for two) once for both releases. Room is the
       same as in release 1.0.
     - the throughput model's self-tests of room and order
       (``model.test_throughput``), and the testbench runs ``workload``,
       ``all_tables`` and ``one_lane`` at their release 1.0 figures
   * - N3
     - A mask rewrite while keys of the table are queued in the lane that
       it closes was left open in the changed section, and release 1.1
       spreads a table's keys over its lanes, so this is ordinary use.
     - serious
     - No change to the design: a mask write already waits until the
       lane's queue is empty and no context is in flight, and words behind
       the packet see the new mask. The changed section now says so.
     - testbench runs ``config`` and ``stalls`` (mask and frame rewrites
       with lookups held behind a mask write and queued ahead of one)
