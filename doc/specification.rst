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
entries. The entry for the next cycle is read one cycle ahead and
registered, so the select itself only has to pass one mux in its cycle. A
compiled table routes each continuing context to one destination, so no two
contexts meet at a bank. The reference schedule is a ring that is the same
in every entry: tile ``order[k]`` feeds ``order[k+1]``, and ``order[0]``
takes new keys. Slot s of each lookup is then performed in tile
``order[s mod 8]``, and each tile serves two levels of a lane.

Intake and retire
~~~~~~~~~~~~~~~~~

Key words pass two register stages from the west edge to the hub.
``key_ready`` is a register, and it is asserted only when the hub has credit
for all words that may still arrive, so the stream can run at two words a
cycle without a bubble while the lanes have room.

Each lane has its own key queue at the hub, which is filled and emptied by
the rules of the Interface document, section Frame table and masks. Two
words of one beat may join the same queue. When more lanes could place than
the two placements of a cycle allow, the lane offered the first placement
rotates by one lane each cycle. The hub forms the placement decision in
cycle 6 from its record of the contexts that it has sent, which it can
do because the tile latency is fixed.

A key whose table no lane admits is queued and placed as the Interface
document describes. It travels the ring as a context that reads no bank and
retires in its lane's order, so it costs one ring position for one lookup
time and holds no response entry.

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
of 4 entries. An entry takes one of the two placement slots of the cycle in
which it is queued and leaves its result word when the lookups placed in
that cycle retire. It can leave earlier, in a cycle with a free result slot,
as long as the order of no lane changes. The key stream stalls only when
this queue is full.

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

The cost of each operation, seen as a stall of the key stream, is:

================ ===================================================================
Operation         Stall of the key stream
================ ===================================================================
node low          one beat
node write        up to about one lookup latency under full traffic, a few
                  cycles on an idle lane
frame or mask     until the lane's queue has drained and its last context has
write             retired, up to the queue drain plus one lookup latency
log capture       a few cycles for the command and its acknowledgement
log clear         a few cycles for the command and its acknowledgement
log read          a few cycles, plus a response entry (stalls further only when
                  the response queue is full)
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
2       bank read (218 ps on the typical-only view) and          R2         tile
        syndrome
3       correction, double-error detection, chunk select,        R3         tile
        internal match, external bit, masks
4       masked popcounts                                         R4         tile
5       base plus offset, next pointer, best match, result       TO         tile
        value insert
6       wire from ``ctx_out`` to the hub, frame entry read and   HI         top
        placement decision for cycle 7
7       crossbar select, retire detection, intake mux, slot      HO         top
        advance
8       wire from the hub to the next tile's ``ctx_in``          TI         top
====== ======================================================= ========== ======

TI and TO are the tile's port registers, and HI and HO are the hub's. The
macro captures its address at the end of cycle 1, and ``read_valid`` in S1
qualifies the read data, the syndrome, the status and the log update, so the
undefined output of a macro after a cycle without a read is not used. The
ECC log is updated from R3, with the misroute flag carried from cycle 1.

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

A table admitted by one lane alone gets that lane's half a lookup a clock.
A table that must carry line rate is therefore admitted by at least two
lanes.

The pipe needs 1.19 G lookups/s, which at 1.41 GHz is the floor in the
goal table below. Any L from 2 up covers it on traffic that meets the
condition, and the cluster must not fall below it on such traffic.

Throughput figures cover lookup traffic alone. Configuration operations
stall the stream as listed in section Configuration. A lookup of a table
that no lane admits costs one ring position like any lookup, so a share of
such keys leaves the rate unchanged.

The testbench's sustained run keeps both key words valid with traffic
balanced over the lanes and prints ``FIGURE lanes``, ``FIGURE
lookups_per_kclk`` (results per 1,000 clocks over whole 128-cycle frames in
steady state), ``FIGURE lookup_latency_cycles`` (idle cluster, key taken to
result leaving) and ``FIGURE level_cycles``. The sign-off goals are:

================================================ ==========
Figure                                            Goal
================================================ ==========
lookups per 1,000 clocks                          at least 844
lookups per 1,000 clocks / (500 x lanes)          at least 1.0
level cycles                                      at most 8
================================================ ==========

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
of the hub has one gate for its HI registers and the other lane state,
except the entry registers. The gate is the kit's integrated clock gate
behind the wrapper ``lpm_clock_gate``, and ``scan_en`` drives its test
enable.

An enable is formed only from registered state, so it meets the gate's
setup and a lane wakes without losing its first context.

=========== ====================================================================
Gate         Enable is the OR of
=========== ====================================================================
tile lane    registered valid bits of TI, S1, R2, R3, R4 and TO, a pending
             configuration command of the lane, the tile's registered reset
hub lane     the hub's record of the contexts in flight (which HI takes a
             valid context next cycle), registered HI valid bits, pending
             configuration of the lane, reset
=========== ====================================================================

The entry registers (TI and HO), the configuration and log registers and the
bank write path stay on the free-running clock. TO and HI are gated
registers whose valid bits keep the gate open, so their valid bits
clear before the gate closes. Reset is part of the enable because the
reset is synchronous and must reach the gated registers.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the west edge
and pipelined to the hub and to every tile, and each tile registers it once
more at its port. The stages of this pipeline must see reset no more
than 7 cycles apart, so that at the minimum assertion length given in the Interface document
(section Reset) every stage is in reset together for at least one cycle.

================================================ ==============
State                                             After reset
================================================ ==============
frame counter                                     reset
contexts (TI to TO, HI, HO)                       reset
key queues and intake credits                     reset
response queue                                    reset
pending configuration                             reset
table masks                                       0
ECC logs                                          reset
bank contents                                     kept
frame entries                                     kept
================================================ ==============

``key_ready`` is the registered ready ANDed with ``rst_n``, and
``result_valid`` is the registered valid ANDed with ``rst_n``, so neither is
high in a cycle in which ``rst_n`` is low. ``key_ready`` stays low after
``rst_n`` rises until the last stage of the pipeline has left reset.

The cluster has one clock and one reset, so there is no reset of a single
domain.

Scan
----

The design is full scan, built with the kit's scan flip-flops and without
asynchronous resets. Each tile has 4 chains. Top chain k is the top's
segment k followed by the 4 chains of tile k, in order, between
``scan_in[k]`` and ``scan_out[k]``. ``scan_en`` selects shift and drives the
test enable of each clock gate, so gated registers shift too. The chains
are shifted in mode shift at 5 ns.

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
register tree. The tap is sized at the fast corner, where it
is worth about half its slow-corner value, and the read path gains the same
amount at the slow corner. Hold buffers are allowed on bank inputs where
the tap falls short.

The kit's simulation model of the macro ORs a write into the word. The
testbench uses the project's own model with the kit's ports, which replaces
the word, and its read data is undefined after a cycle without ``ce_in``.

Floorplan
---------

Tile
~~~~

The tile is a rectangle 1.5 times as wide as it is tall, with all ports on
the north edge on M5. It is made of four lane slices side by side. Each
slice is an engine column beside the lane's two macros, which are stacked
and turned so that their pin edges face the engine. The lane's ports sit
above its slice. The macros block only M1 to M4, so port pins and wires pass
over them on M5 and M6.

The tile height h is the larger of two bounds:

- the 62% size, h = sqrt((A_macro + A_cell) / (0.62 x 1.5)), with
  A_macro = 8 x 16.72 x 42 = 5,618 um2, and
- the macro stack, 2 x 42 um plus 2 um halos above and below it (88 um),
  or about 90 um with a halo kept between the two macros.

The width is 1.5 h.

================================ ============================================
Quantity                          Value
================================ ============================================
macro area                        5,618 um2
cell area of the plan             about 2,400 um2 (estimate)
62% size                          about 93 x 139 um
stack bound                       88 to 90 um
margin of the 62% size            3 to 5 um over the stack
port pins on the north edge       about 960, on about 2,900 M5 tracks
slice width                       about 35 um, of which the macro column with
                                  halos takes about 21 um
================================ ============================================

The margin is small. If synthesis gives less cell area than planned, the
stack bound sets the height (below about 1,900 um2 of cells it is 90 um),
and the slice is rearranged rather than the outline grown. The kit's default
macro halo of 10 um would need about 104 um of height and is not used.

Top
~~~

The top is an L in a 2:1 bounding box with the northeast quarter notched
for the exact-match table block. The top has only M7 over a tile, and M7
runs north to south, so each tile faces a horizontal hub band with its port
edge and the band carries all east-west routing.

====================================== =======================================================
Region                                  Contents
====================================== =======================================================
bottom row, from y = 0                  four tiles facing north, two west of the inner corner
                                        and two east of it
hub band, above the bottom row          crossbars, frame table, key queues and retire,
                                        centred on the tile column west of the inner corner
northwest quarter                       two columns of two tiles, mirrored to face south; the
                                        upper tiles reach the band on M7 over the lower ones
west edge                               key and result pins at the band's height, with the
                                        edge registers of both streams
====================================== =======================================================

The band height is set by its busiest cut, on the west side of the
crossbar. It carries the contexts of the three tiles west of it (3 x 4 x 224
= 2,688 wires), the key and result streams (223 wires) and the
configuration, reset and scan wires, about 3,080 in all. M4 (48 nm pitch)
and M6 (64 nm pitch) give 36.5 horizontal tracks per um, and 27.3 after the
kit's global-route derate of 25%. Holding the cut to 80% of these tracks
needs 3,080 / (0.8 x 27.3) = about 140 um of band.

With a tile h tall, each quarter is h + 140 um tall, and the bounding box is
about 4(h + 140) by 2(h + 140) um plus edge margins.

================================ =============================================
Quantity                          Value at h = 100 um
================================ =============================================
quarter height                    240 um
bounding box                      about 970 x 485 um
channels between tiles            12 um at most
spare height                      at the top of the northwest quarter
bottom row of four tiles          4 x 150 + 3 x 12 = 636 um wide, within 960 um
northwest quarter, four tiles     312 x 212 um, within 480 x 240 um
farthest port from the crossbar   about 510 um (end tile of the east arm)
================================ =============================================

The farthest port is covered by one wire cycle each way (cycles 6 and 8),
with repeaters on M4 and M6. About 240 ps of the top's share of those
cycles is left as slack on that path.

Layers and power
~~~~~~~~~~~~~~~~

============ ================= ============================================
Level         Signal routing    Power
============ ================= ============================================
tile          M1 to M6          straps on M5 and M6, supply pins on M6
top           M1 to M7          grid on M7, M8 and M9
============ ================= ============================================

Static IR drop is limited to 3% of each rail in all. The drops of the two
levels add, so the budget is split: 1.0% within a tile and 2.0% at the top.
IR analysis assumes 1.8 mW for each active macro, 14.4 mW for a tile.

Budgets
-------

SLVT cells are at most 25% of the cells of each level, to limit mask cost.
LVT is not restricted.

The planned cell counts are estimates. After trial synthesis the plan is
corrected to the measured count, and the design is not padded to reach
the plan. L stays 4 if the tile comes out smaller than planned. If a level
comes out larger than sign-off can take in one run, L may go down to 2, and
the node capacity scales with it.

================================ ================ ================
Cells                             Tile             Top
================================ ================ ================
planned (estimate)                29,000           38,000
ceiling in the sign-off limits    58,000           76,000
measured after synthesis          see runs         see runs
================================ ================ ================

Figures set by the RTL
~~~~~~~~~~~~~~~~~~~~~~

Some figures follow from the RTL rather than from the plan.

================================ ============================================================
Figure                            Rule
================================ ============================================================
lookup latency                    the key's intake stages, its time in the queue, about 128
                                  cycles on the ring and the retire and result stages; the
                                  idle figure is printed by the sustained run
reset pipeline depth              four registers (west edge, hub, hub side of each tile port,
                                  tile), so the stages see reset at most 3 cycles apart
key queue depth                   enough entries for the credits to keep two words a cycle
                                  flowing without a bubble; the depth is fixed when the top
                                  is integrated
================================ ============================================================

Known risks
-----------

- About 900 context bits of each tile meet at the crossbar in the inner
  corner of the L, and the tiles at the arm ends are farthest from it.
- The level loop (macro read, ECC, decode and the crossbar hop) cannot take
  another stage.
- The tile holds twice the macros of the original architecture in an
  outline fixed at RTL freeze. Their pin edges compete with the lane ports,
  under the SLVT cap, and the height margin over the macro stack is a few
  um.
- The macro timing rests on a typical-only view, so slack through the
  macros is an estimate.
