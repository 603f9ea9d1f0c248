Specification
=============

balustrade-lpm is the longest-prefix-match cluster of one 800 Gb/s pipe of
the switch ASIC. It walks stride-5 tree-bitmap tries for up to 15 lookup
tables and returns one result for each key. It is built in ASAP7 and
closes at 709 ps (1.41 GHz) at the slow corner (SS, 0.63 V, 100 C) on a
single clock, ``clk``.

The cluster is one top level, ``lpm_cluster``, holding eight copies of a
hardened tile, ``lpm_tile`` (instances ``u_tile0`` to ``u_tile7``). Each
tile has L lanes, and each lane of a tile owns one bank of 256 nodes of 128
bits and the engine that reads it. The sizing parameter ``LANES`` (L) lives
in the package ``lpm_pkg`` and is 4, so the cluster holds 32 banks, built
from 64 ``fakeram_256x64`` macros.

Ports, packet and node formats, the walk, the context, the tile command bus,
the ECC log, the frame table and the reset behaviour seen at the ports are
defined in the Interface document. This document describes how the design
meets them, and gives its timing, capacity, floorplan and budgets.

Function
--------

Tiles and lanes
~~~~~~~~~~~~~~~

A lookup is carried between the tiles as a 112-bit context. The lanes are
independent rings, and a context of lane l reads only the bank of lane l in
each tile. In each cycle each lane of each tile can start one bank
read, so the cluster performs up to 8 x L node reads a cycle.

A lookup visits 16 slots. Slots 0 to 12 are trie levels of five key bits
each, slots 13 and 14 read nothing, and slot 15 reads the result node named
by the best match. The walk, the node format and the check code are given in
the Interface document, sections Lookup walk and Trie and result nodes.

Crossbar and frame table
~~~~~~~~~~~~~~~~~~~~~~~~

The hub in the top holds, for each lane, a registered 8 x 8 crossbar. Its
input registers (HI) take the contexts leaving the tiles, an 8-to-1 select
for each destination tile picks one of them, and its output registers (HO)
drive the tiles' inputs.

The select is fixed by the frame table, not by arbitration. A free-running
frame counter counts the cycle modulo 16, and each lane has 16 frame
entries. The entry is read three cycles ahead of the select that uses it
and decoded through registers, so the select in cycle 7 is a single AND-OR
over the eight sources. A compiled table routes each continuing context to one destination, so no two
contexts meet at a bank. The reference schedule is a ring that is the same
in every entry: tile ``order[k]`` feeds ``order[k+1]``, and ``order[0]``
takes new keys. Slot s of each lookup is then performed in tile
``order[s mod 8]``, and each tile serves two levels of a lane.

Intake and retire
~~~~~~~~~~~~~~~~~

Key words are registered at the west edge and written into an intake
buffer at the hub that the lanes share. ``key_ready`` is a register. It is
set only when the buffer has room for every word that can still arrive
after the count is seen (two in the edge registers and two in each of the
next two cycles), so the stream runs at two words a cycle without a bubble
while the lanes have room. From the buffer each word joins its lane's key
queue by the rules of the Interface document, section Frame table and
masks. Two words of one beat may join the same queue.

Placement is decided in cycle 6 from the hub's record of the contexts that
it has sent, which is possible because the tile latency is fixed. Lanes 0
and 1 have the turn in one cycle and lanes 2 and 3 in the next, and the
pattern flips every 64 cycles. Contexts return to their intake slot every
64 cycles (8 tiles of 8 cycles each in a ring frame table), so a lane uses
every second ring position in one pass and the others in the next. This
spreads each lane's half a placement a clock evenly over the ring. With
free choice a lane's share of one pass can drift far from half, and its
queue then runs dry in one pass and overflows in the next. A lane out of
turn may place only while no lane in turn holds a key in this cycle or held
one in the cycle before, so a lane working alone still fills its ring at
one key a clock. When a response takes one of the two slots of a cycle,
which of the lanes in turn takes the other slot is free.

A key whose table no lane admits is queued and placed as the Interface
document describes. It travels the ring as a context that reads no bank and
retires in its lane's order. It costs one ring position for one lookup time
and holds no response entry.

A context that arrives at HI having performed slot 15 is retired there
instead of being forwarded, and its result word goes to the west edge
through registers. A lane retires at most one context a cycle. Because the
time from placement to retirement is the same for all lookups, at most two
contexts retire in any cycle, and the result port, which has no back
pressure, cannot overflow.

Response queue
~~~~~~~~~~~~~~

Words that do not come from a retiring context (log reads, fences, and
unadmitted keys while every table mask is 0) pass through a response queue
with a staging register in front. A word spends one cycle in the staging
register, and in that cycle it takes one of the two placement slots, which
keeps a result slot free for it when the lookups placed in that cycle
retire. It leaves in the first cycle with a free result slot, which is at
the latest that one. Responses belong to no lane, so the order of a lane
never changes. The key stream stalls only when the queue is full.

Result order
~~~~~~~~~~~~

The order rules are given in the Interface document, section Result stream.
They follow from the structure: a lane places in queue order and each
placement retires a fixed time later, so one lane's results leave in key
order. Lanes retire independently, and the tag names each result.

Configuration
~~~~~~~~~~~~~

Configuration packets arrive on the key stream and are decoded at the hub.
Their effects and ordering are given in the Interface document, section
Configuration packets. The hub holds the low half of a node in a 64-bit
register. Node writes and the three log operations go to the tile as
commands on its ``cfg_`` bus, which is registered on both sides, and the
hub waits for ``cfg_ack`` before it sends the next command. The field
returned by a log read enters the response queue with the packet's tag. A
fence completes when no lane has a queued key or a context in flight, and
its word then enters the response queue.

A node write is acknowledged later than a log command, and later still
while the lane's bank is being read for lookups. The cost of each
operation is given as the cycles of ``key_ready`` low that it adds to a
full stream of lookups, which is what a parser sees:

================ ===================================================================
Operation         Stall of the key stream
================ ===================================================================
node low          3 cycles (it holds the intake one cycle)
node write        a few cycles on an idle lane, and under full traffic up to the
                  bound given in section Verification figures
frame or mask     until the lane's queue has drained and its last context has
write             retired, up to the queue drain plus one lookup latency
log capture       8 cycles
log clear         8 cycles
log read          9 cycles, plus a response entry (stalls further only when
                  the response queue is full)
no effect         3 cycles (opcodes 0 and 9 to 15)
fence             until every earlier lookup has retired, up to the queue drain
                  plus one lookup latency
================ ===================================================================

Software obligations
~~~~~~~~~~~~~~~~~~~~

Three rules keep the tables consistent:

- Each node that a lookup can reach is written before it is used. Bank
  contents are undefined after power-up, and a reset does not clear them.
- A lane's 16 frame entries are written before its table mask. Frame entries
  are not reset, and a lane whose mask is 0 forwards no valid context, so
  unwritten entries are harmless until the mask is set.
- A fence is sent between unlinking a node or a result value and writing it
  again. A lookup reads its trie node at slot 0 and its result about 120
  cycles later, so without the fence a lookup still in flight can follow an
  old pointer into the new contents.

Level loop
----------

One level (a hop from a tile's input register to the next tile's input
register) takes 8 cycles, as the frame table assumes. The loop has no spare
stage. Each stage is balanced against the slow corner.

The loop starts with the context in TI, the tile's input register.

====== ======================================================= ========== ======
Cycle   Work                                                    Ends in    Owner
====== ======================================================= ========== ======
1       misroute check, bank address and write mux to the        S1         tile
        macro pins, read enable registered as ``read_valid``
2       bank read (218 ps on the typical-only view), syndrome    R2         tile
        and chunk select (five bits registered in R2)
3       correction, double-error detection, internal match,      R3         tile
        external bit and masks; status bits, child and result
        bases and the slot-15 result value written into the
        context
4       masked popcounts                                         R4         tile
5       the two popcounts added to the result and child bases    TO         tile
6       wire from ``ctx_out`` to the hub, placement and          HI         top
        retirement decisions for cycle 7
7       crossbar select, slot advance, new keys, retiring word   HO         top
8       wire from the hub to the next tile's ``ctx_in``          TI         top
====== ======================================================= ========== ======

TI and TO are the tile's port registers, and HI and HO are the hub's. The
macro captures its address at the end of cycle 1, and ``read_valid`` in S1
qualifies the read data, the syndrome, the status and the log update, so the
undefined output of a macro after a cycle without a read is not used. The
masks of cycle 3 are cleared when the best match or the pointer is not
updated, so the sum of cycle 5 leaves that field as it was. The ECC log is
updated at the end of cycle 3 from the R2 information, with the misroute
flag carried from cycle 1.

A lane's ring has 64 positions (8 tiles times 8 cycles). A lookup holds one
position for 16 hops, about 128 cycles from placement at HO to its return
to HI with slot 15 performed.

Throughput and capacity
-----------------------

Throughput
~~~~~~~~~~

A lane completes 64 lookups every 128 cycles, half a lookup a clock, so the
cluster sustains L/2 lookups a clock: 2 at L = 4, which is 2,000 per 1,000
clocks or 2.82 G lookups/s at 1.41 GHz. This equals the key port's two
words a cycle.

L/2 holds when the offered lookups can be spread over the lanes. The
condition is that, for every set of lanes, the lookups of tables that only
lanes of that set admit arrive at no more than half a lookup a clock for
each lane in the set. Two uses meet it:

- every lane admits every table, and
- the tables are split over the lanes and their traffic is balanced.

With the tables split, the balance must hold over short windows of a few
cycles, because a lane places half a key a clock and its queue absorbs only
a short excess. The sustained workload is balanced this way. Random traffic
over split tables falls below L/2 when one lane's share runs ahead, and the
testbench does not measure that case.

A table admitted by one lane alone gets that lane's half a lookup a clock.
A table that must carry line rate is therefore admitted by at least two
lanes. How well such a table spreads depends on the lane rule of the
Interface document, section Frame table and masks. Release 1.0 sends a word
to the first lane in order that admits it and has room, so the lower lane
takes a shared table's keys until its queue fills, and the higher lane
takes them only then. Release 1.1 sends each word to the admitting lane
whose queue held the fewest words a cycle earlier, so the queues of the
lanes that share tables stay level and none runs dry while another is full.
The counts are compared a cycle ahead and registered because the join's own
path has no time for an eight-bit comparison of four lanes: compared in the
join's cycle, the first layout of the change missed setup by 1,047 ps before
repair (run top_eco_1). The reference model's throughput model gave the same
figures within 2 per 1,000 clocks for the registered counts as for the
current ones.

The pipe needs 1.19 G lookups/s, which at 1.41 GHz is the floor in the
goal table below. Any L from 2 up covers it on traffic that meets the
condition, and the cluster must not fall below it on such traffic.

Throughput figures cover lookup traffic alone. Configuration operations
stall the stream as listed in section Configuration. A lookup of a table
that no lane admits is placed like a lookup and holds one ring position for
one lookup time and no response entry (review case C2). In release 1.0 it
joins the first lane in lane order with a non-zero mask and room, and
reaches a later lane only while that lane's queue is full. It therefore
counts against the first open lane's half a lookup a clock, and with split
tables balanced over the lanes such keys take more than their share: the
testbench run ``schedule``, with one word in ten naming a table that no lane
admits, measures 1,678 results per 1,000 clocks in run top_signoff_8 (2,000
without those words), above the floor. In release 1.1 such a key joins the
open lane whose queue holds the fewest words, so it is spread like a lookup
of a table that every open lane admits.

The testbench's sustained run (``workload``) keeps both key words valid with
traffic balanced over the lanes and prints ``FIGURE lanes``, ``FIGURE
lookups_per_kclk`` (results per 1,000 clocks over whole 128-cycle frames in
steady state), ``FIGURE lookup_latency_cycles`` and ``FIGURE
level_cycles``. Its latency probe is the first lookup after the setup, sent
once the setup's last node write is done. The sign-off goals are:

================================================ ==========
Figure                                            Goal
================================================ ==========
lookups per 1,000 clocks                          at least 844
lookups per 1,000 clocks / (500 x lanes)          at least 1.0
level cycles                                      at most 8
================================================ ==========

The testbench runs of the top's sign-off run top_signoff_8 (release 1.0)
measured, beside the architecture's figures:

=============================================== ========================= ===========================
Figure                                           Architecture              Measured
=============================================== ========================= ===========================
lookups per 1,000 clocks, ``workload``           L/2 = 2,000, at least     2,000 over 26 frames
                                                 844
lookups per 1,000 clocks, ``all_tables``         2,000                     1,999 over 13 frames
lookups per 1,000 clocks, ``one_lane``           500 (one lane)            500 over 21 frames
lookups per 1,000 clocks, ``schedule``, one      at least 844              1,678 over 8 frames
word in ten of an unadmitted table
level cycles                                     8                         8 (64 results every 128
                                                                           cycles in one lane)
idle lookup latency                              135 cycles                135 cycles
``key_ready`` after reset                        5 cycles after ``rst_n``  5 cycles
                                                 rises
=============================================== ========================= ===========================

Release 1.1 is judged on the same runs with the ECO's testbench, whose
``schedule`` run has a second phase: eight tables, each admitted by two
lanes (every pair of lanes once and two disjoint pairs again, four tables a
lane), both key words valid every cycle. Its sign-off configuration sets
goals of at least 1,950 for ``schedule`` and 1,900 for that phase, and
holds the other figures at release 1.0's. Measured on the patched RTL (run
top_eco_function_1) and, with the same testbench, on release 1.0's RTL:

================================================= ============= ============= =============
Figure                                            Goal (1.1)    Release 1.0   Release 1.1
                                                                RTL           RTL
================================================= ============= ============= =============
``schedule``, one word in ten unadmitted          at least      1,678         1,997
                                                  1,950
``schedule``, second phase (tables in two lanes)  at least      1,740         1,998
                                                  1,900
``workload``                                      at least      2,000         2,000
                                                  2,000
``all_tables``                                    at least      1,999         2,000
                                                  1,999
``one_lane``                                      at least 500  500           500
idle lookup latency, cycles                       at most 135   135           135
level cycles                                      at most 8     8             8
================================================= ============= ============= =============

Node capacity
~~~~~~~~~~~~~

The cluster holds 8 x L x 256 nodes, 8,192 at L = 4. Each lane has one bank
in each tile, 2,048 nodes. How many distinct nodes are usable depends on
how the tables are spread:

================================================ ==========================================
Use                                               Distinct nodes
================================================ ==========================================
tables split over the lanes                       up to 8,192, at most 2,048 for any table
every lane admits every table                     2,048 (every lane holds a copy of every
                                                  trie)
a table admitted by k lanes                       2,048 for that table, stored k times
================================================ ==========================================

With the reference ring, the nodes of levels s and s + 8 share the bank of
tile ``order[s mod 8]``. The root of table T is node T of the bank that
takes intake, so indices 0 to 14 of that bank are kept for the roots of the
tables the lane admits.

Result capacity
~~~~~~~~~~~~~~~

A result address has no tile field, so all result values of a lane live in
the bank read at slot 15 (tile ``order[7]`` in the reference ring). A lane
holds at most 2,048 result values, less eight for each trie node stored in
that bank. A lane with many prefixes under few deep nodes can exceed this
while other banks have room. The context has no spare bit for a result
tile, so the hardware does not spread results, and the frame compiler of the
reference model rejects a table that exceeds the capacity, with a message.

Clocks and modes
----------------

``clk`` is the only clock, and no clock is asynchronous to it.

======== ========== ========================== =====================================
Mode      Period     ``scan_en``                Use
======== ========== ========================== =====================================
func      709 ps     0                          lookups and configuration
shift     5 ns       1 during shift             scan shift through the chains
======== ========== ========================== =====================================

Timing is closed at SS, 0.63 V, 100 C for setup and hold, and at FF for
hold, with 5% OCV and a clock uncertainty of 21 ps for setup and 8 ps for
hold. Paths through a macro carry 10% OCV because its view is typical only,
and their slack is an estimate.

Port budgets
~~~~~~~~~~~~

Both neighbours of the cluster abut it. The key inputs have an input delay
of 320 ps and the results an output delay of 285 ps, so the path from a key
pin to its register has 709 - 320 = 389 ps and the path from a result
register to its pin has 709 - 285 = 424 ps, both less the clock
uncertainty. The delays are measured against the mean clock arrival at the
port registers, so clock skew between those registers counts against the
budget. In shift mode the port delays are 2 ns in and out.

Cycles 6 and 8 cross the tile boundary, and each tile port is registered
on both sides. The tile owns about a quarter of the period (177 ps) from
``ctx_in`` to TI and from TO to ``ctx_out``, and the top owns the remaining
532 ps for its wire and repeaters. The tile's other ports carry the same
split.

Clock gating
~~~~~~~~~~~~

Each lane of a tile has one clock gate for S1, R2, R3, R4 and TO. Each lane
of the hub has one gate for its HI registers and its frame entries. The
gate is the kit's integrated clock gate behind the wrapper
``lpm_clock_gate``, and ``scan_en`` drives its test enable.

An enable is formed only from registered state, so it meets the gate's
setup and a lane wakes without losing its first context.

=========== ====================================================================
Gate         Enable is the OR of
=========== ====================================================================
tile lane    registered valid bits of TI, S1, R2, R3, R4 and TO, and the tile's
             registered reset
hub lane     the hub's record of the contexts it has sent (HI takes a valid
             context in the next cycle), registered HI valid bits, a frame write
             to the lane, and reset
=========== ====================================================================

The tile's enable has no term for pending configuration. Every register
that a tile command touches (the command registers, the node assembly and
write, the ECC log) runs on the free-running clock, and a node write is
applied in a cycle in which the lane's bank is not read, whatever the state
of the gate. The entry registers (TI and HO), the hub's record of sent
contexts, its select registers and the table masks are on the free-running
clock too. TO and HI are gated registers whose valid bits keep the gate
open, so their valid bits clear before the gate closes. Reset is part of
the enable because the reset is synchronous and must reach the gated
registers.

Reset
-----

``rst_n`` is synchronous and active low. It passes a pipeline of four
registers: the west-edge register, the hub register, one driver register
for each tile at the hub, and the tile's own register. The hub takes its
reset from the second stage and the tiles from the fourth.

================================================ ==============
State                                             After reset
================================================ ==============
frame counter and placement turn                  reset
contexts (TI to TO, HI, HO)                       reset
intake buffer and key queues                      reset
response queue                                    reset
pending configuration                             reset
table masks                                       0
ECC logs and holding registers                    reset
bank contents                                     kept
frame entries                                     kept
================================================ ==============

``key_ready`` and ``result_valid`` are registers at the edge. Each takes
``rst_n`` into its input, so it clears at the first edge at which ``rst_n``
is sampled low and no port has a combinational path to another. The ready
register stays low after ``rst_n`` rises until the last stage of the
pipeline has left reset. The Interface document's reset section gives the
ports cycle by cycle.

The cluster has one clock and one reset, so there is no reset of a single
domain.

Scan
----

The design is full scan, built with the kit's scan flip-flops and without
asynchronous resets. Each tile has 4 chains, stitched in its layout. The
RTL joins the tile's chains into top chain k: ``scan_in[k]`` drives an
entry register, which drives the first chain of tile k, each tile chain's
output drives the next one's input, and the last tile chain drives
``scan_out[k]``. The entry register splits the way from the west-edge pin to
tile k, up to 800 um, into two cycles, and it samples ``scan_in[k]`` in both
modes. The top's scan cells are
divided into eight segments, strips of the hub band from south to north,
the southern ones for the bottom-row tiles, and layout inserts segment k
between the last chain of tile k and ``scan_out[k]``. Each segment is walked
from its east end back westwards and ends on the edge register beside the
west-edge pin of ``scan_out[k]``. Since the tile pins are joined as in the
RTL, the layout's tile inputs are those of the RTL, and only the top's own
scan flip-flops and the scan outputs are changed by stitching. ``scan_en``
selects shift and drives the test enable of each clock gate, so gated
registers shift too. The chains are shifted in mode shift at 5 ns.

Memories
--------

The kit's new memory release withdraws the 256 x 128 shape. The kit
preparation step derives the memory set at build time from the platform,
with that shape removed, and the flow reads memories only from that set. No
netlist, LEF or GDS of the project contains a view of the withdrawn shape.

A bank is built from two ``fakeram_256x64`` macros behind the wrapper
``lpm_bank``. One holds node bits 63:0 and the other bits 127:64. Both take
the same address, write enable and chip enable, so the bank keeps the 256 x
128 capacity, reads in the same cycle 2 and serves the same throughput.

================================ =======================================
Macro property                    Value
================================ =======================================
size                              16.72 x 42 um
pins                              M4, on one 42 um edge
routing blockage                  M1 to M4
read access                       218 ps (typical-only view)
hold at the inputs                50 ps
================================ =======================================

To meet the macro's hold, the bank clocks are tapped ahead of the tile's
register tree. The tap has a root buffer at the clock pin, beside the
register tree's root, and one buffer for each lane's pair of macros, beside
the pair's pin edge and on an M5 supply strap. The wire from the clock pin
to the macros has the same RC delay at both corners, so the tap shrinks at
the fast corner. The routed tile (the record *Tile clock tree*) has:

================================ =============== ===============
Figure                            SS              FF
================================ =============== ===============
bank clock tap                    44.6 ps         22.0 ps
register insertion delay (mean)   162.6 ps        95.9 ps
bank input hold slack             +111.6 ps       +20.7 ps
================================ =============== ===============

The tap at FF falls short of the 28 ps that the design review planned, and
hold buffers in front of the bank inputs make up the rest, as this
specification allows. The read path keeps the tap's gain at SS.

The kit's simulation model of the macro ORs a write into the word. The
testbench uses the project's own model with the kit's ports, which replaces
the word, and its read data is undefined after a cycle without ``ce_in``.

Floorplan
---------

Tile
~~~~

The tile is a rectangle 1.5 times as wide as it is tall, with all ports on
the north edge. It is made of four lane slices side by side. The macro
stacks of lanes 0 and 3 sit on the west and east edges, and those of lanes 1
and 2 back to back in the middle, each pair turned so that its pin edge
faces its own engine. Lanes 0 and 1 share one engine column and lanes 2 and
3 the other, each about 32 um wide. The macros block only M1 to M4, so port
pins and wires pass over them on M5 and M6.

The tile height is the larger of two bounds:

- the 62% size, h = sqrt((A_macro + A_cell) / (0.62 x 1.5)), and
- the macro stack, two macros of 42 um with 2 um halos above and below and
  a gap of 2.16 um between them. The gap is the smallest whole number of
  rows over the halo that keeps the upper macro's pins on the M4 tracks.

These figures are those of the frozen RTL (commit 12a55bf): the tile's
netlist did not change at the freeze, so its outline is the one derived
here, and the top's box below follows from it.

================================ ============================================
Quantity                          Value
================================ ============================================
macro area (8 macros, LEF)        5,617.9 um2
standard cells after scan swap    2,367.6 um2
62% height                        92.57 um
stack bound                       90.16 um
margin of the 62% height          2.4 um over the stack
core (rounded to row pairs)       139.86 x 92.88 um
die (0.54 um margin)              140.94 x 93.96 um
lane slice                        34.97 um wide
utilization                       61.5% at floorplan, 62.9% after placement
================================ ============================================

Utilization sets the height. The core margin keeps the M1 and M2 rails off
the die edge. The kit's default macro halo of 10 um would need about 104 um
of height and is not used.

Every port is on M5 on every other track of the block's own grid. Each
lane's 226 ports (its context bits in and out, interleaved, and its scan
pair) sit above the middle of its slice, and the shared ports at the middle
of the tile.

Top
~~~

The top is an L in a 2:1 bounding box with the northeast quarter notched
for the exact-match table block. The top has only M7 over a tile, and M7
runs north to south, so each tile faces a horizontal hub band with its port
edge and the band carries all east-west routing.

====================================== =======================================================
Region                                  Contents
====================================== =======================================================
bottom row                              ``u_tile0`` to ``u_tile3`` (R0), ports facing north
hub band, above the bottom row          crossbars, frame tables, key queues and retire, on
                                        the column of ``u_tile1``, ``u_tile5`` and ``u_tile7``
northwest quarter                       ``u_tile4`` and ``u_tile5`` (MX) on the band, and
                                        ``u_tile6`` and ``u_tile7`` (MX) above them; the upper
                                        tiles reach the band on M7 over the lower ones
west edge                               key and result pins in the band's height, with the
                                        edge registers of both streams
====================================== =======================================================

The band height is set by its busiest cut, on the west side of the
crossbar. It carries every signal port of the three tiles west of the
crossbar column (3 x 959) and the west-edge ports without the clock (241),
3,118 wires in all. M4 (48 nm pitch) and M6 (64 nm pitch) give 36.46
horizontal tracks per um. Global routing keeps 75% of them, and the cut is
held to 80% of that, so 60% is usable. The band is 3,118 / (0.60 x 36.46) =
142.5 um, rounded up to 142.56 um of whole rows.

The half height is the edge margin, one tile and the band: 2.70 + 93.96 +
142.56 = 239.22 um.

================================ =============================================
Quantity                          Value
================================ =============================================
bounding box                      956.88 x 478.44 um
notch                             from x 478.656 um and y 239.220 um
edge margin                       2.70 um (10 rows)
band                              142.56 um, y 98.66 to 237.22 um
tile x positions                  181.872, 332.640, 483.840 and 634.608 um in
                                  the bottom row (y 2.70 um), 181.872 and
                                  332.640 um in the northwest quarter (y
                                  239.220 and 343.440 um)
channels between tiles            9.828 and 10.260 um
spare width                       about 182 um at each end of the band
================================ =============================================

Tile origins sit on multiples of 0.432 um (the site width and the M5
pitch), so the tiles' M5 ports stay on the top's tracks. The tile columns
close up on the inner corner, and the spare width of the box goes to the two
ends of the band.

The longest wires from a tile pin to a hub register are those of
``u_tile3``, measured at placement (the record *Top placement*): 345 um from the
tile to HI, 352 um from HO to the tile and 373 um for configuration. They
are shorter than the 510 um of the plan because the tiles close up on the
corner. One wire cycle each way (cycles 6 and 8) covers them, with repeaters
on M4 and M6.

Layers and power
~~~~~~~~~~~~~~~~

============ ================= ============================================
Level         Signal routing    Power
============ ================= ============================================
tile          M2 to M6          straps on M5 and M6 at 5.4 um, supply pins
                                on M6
top           M2 to M7          straps on M5 at 5.4 um and M6 at 10.8 um
                                in the band, M7 pairs over tiles and band
                                at 10.8 um, M8 and M9 over the L at
                                5.4 um, supply pins on M9
============ ================= ============================================

M1 is used inside cells at both levels. The top's M6 straps stay inside the
band so that none crosses the channel where the upper northwest tiles'
ports climb from M5 to M7. The top's M7 straps cross the tiles' M6 supply
pins and connect to them through vias. They stand in pairs of 0.544 um
straps, VDD and VSS 0.3 um apart, placed so that a pair passes within
0.7 um of each tile's centre, where the current of a hardened tile is
drawn in the sign-off's IR analysis. The M8-M9 vias are arrays of at most
six by six cuts.

The supplies enter through an area array of 16 um bumps, 43.2 um apart on
each rail, with the VSS array offset by half a pitch both ways. The tiles
draw about 3 W/mm2, and the top's M9 and M8 are thin, so each net has a
1.6 um strap every 5.4 um on both layers and a bump's pad covers three of
its net's straps.

Static IR drop is limited to 3% of each rail in all. The drops of the two
levels add, so the budget is split: 1.0% within a tile and 2.0% at the top.
IR analysis takes each macro's power from its Liberty view (about 3.9 mW in
the workload) and adds nothing on top of it.

Budgets
-------

SLVT cells are at most 25% of the cells of each level, to limit mask cost.
LVT is not restricted.

The cell counts of the plan were estimates and have been corrected after
trial synthesis to the measured counts. The design is not padded to reach
the plan. L stays 4.

================================ ================ ================
Cells                             Tile             Top
================================ ================ ================
planned before synthesis          29,000           38,000
corrected plan                    about 13,000     about 58,000
synthesized cells                 12,928           57,503
flip-flops                        4,275            14,538
ceiling in the sign-off limits    58,000           76,000
================================ ================ ================

The tile is less than half the first estimate. Its count is dominated by
the six context registers of each lane, and the lane logic around them is
small. The top is half as large again as the estimate because of the
crossbar's 8-to-1 selects over 896 bits a lane (8 destinations of 112 bits)
in four lanes, the key queues and the frame tables. Both are well under
their ceilings.

Verification figures
~~~~~~~~~~~~~~~~~~~~

These figures follow from the RTL and are the values that verification
checks.

================================ ============================================================
Figure                            Value
================================ ============================================================
intake buffer                     8 words, shared by the lanes; ``key_ready`` is registered
                                  high when the buffer holds 2 words or fewer
key queue                         8 keys a lane
response queue                    4 entries and one staging register
frame table read                  three cycles ahead of the select that uses the entry
reset pipeline                    4 stages, so the stages see reset at most 3 cycles apart,
                                  and a reset of 8 cycles holds them all in reset together
                                  for 5 cycles
``key_ready`` after reset         first high 5 cycles after ``rst_n`` is first high
idle lookup latency               135 cycles from the cycle a key is taken to the cycle its
                                  result is valid, 136 when the two keys of one beat go to
                                  lanes of different pairs, and 137 where the pair of the
                                  first has the turn again in the next cycle, at a flip of
                                  the turn pattern
node-write stall                  at most 160 cycles under full traffic (155 measured by the
                                  testbench run ``config``)
tile acknowledgement              second cycle after the header of a log command, third cycle
                                  after the last beat of a node write at the earliest
log read                          its word leaves 14 cycles after the take on an idle cluster,
                                  and within 136 cycles in a full stream of lookups when no
                                  other packet is ahead of it and the response queue has room
================================ ============================================================

Known risks
-----------

- The level loop (macro read, ECC, decode and the crossbar hop) cannot take
  another stage.
- The tile's ``ctx_in`` paths must fit the tile's 177 ps share at SS and the
  hold at FF at once, and they set the tile's worst slack after routing
  (the record *Tile routing and views*).
- The hub-to-tile wires into ``u_tile3``, some 450 um east of the hub, set
  the top's worst slack at global routing, and the routed repair has closed
  them with 10 to 15 ps to spare. The band's busiest cut is at about 92% of
  the adjusted M4 and M6 tracks.
- Nets that run over the tiles can be buffered only at their ends, so their
  slews are mended by the ECO stage after the detailed route.
- The macro timing rests on a typical-only view, so slack through the
  macros is an estimate.
