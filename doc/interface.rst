Interface
=========

balustrade-lpm sits between the parser, which sends keys, and the action
stage, which takes results. It runs on one clock, ``clk``, and one
synchronous active-low reset, ``rst_n``. Every port of ``lpm_cluster`` is
sampled or launched on the rising edge of ``clk``. The sizing parameter
``LANES`` (L) lives in ``lpm_pkg`` and is 4.

Cluster ports
-------------

============================ ====== ===========================================================
Port                          Dir    Function
============================ ====== ===========================================================
``clk``                       in     the only clock
``rst_n``                     in     synchronous reset, active low
``key_valid[1:0]``            in     word w of ``key_data`` is offered
``key_ready``                 out    words offered in this cycle are taken
``key_data[159:0]``           in     word w is ``key_data[80w+79:80w]``
``result_valid[1:0]``         out    word w of ``result_data`` is a result
``result_data[57:0]``         out    word w is ``result_data[29w+28:29w]``
``scan_en``                   in     scan shift enable, 0 in functional mode
``scan_in[7:0]``              in     scan chain inputs
``scan_out[7:0]``             out    scan chain outputs
============================ ====== ===========================================================

Key stream
~~~~~~~~~~

A word is taken in every cycle in which its ``key_valid`` bit,
``key_ready`` and ``rst_n`` are all high at the clock edge. Word 0 is ahead
of word 1 when both are taken in one cycle. Any of the patterns 01, 10 and
11 is allowed. ``key_valid`` and ``key_data`` need not be held when
``key_ready`` is low. ``key_ready`` and ``result_valid`` come straight from
registers: no input has a combinational path to either. ``key_ready`` is
low after every edge at which ``rst_n`` is sampled low, and stays low after
``rst_n`` rises until the cluster can take words (see `Reset`_).

A key word holds:

========== ======== ===========================================
Bits        Field     Meaning
========== ======== ===========================================
79:76       table     lookup table 0 to 14; 15 marks configuration
75:64       tag       returned with the result
63:0        key       bit 63 is the first bit walked
========== ======== ===========================================

A configuration packet is a beat with both words valid and table 15 in
word 0. Word 1 of a packet is its payload, and its table and tag fields
are not read. The packet's tag is word 0's. A word of table 15 in any
other position is a lookup of a table that no lane admits.

Result stream
~~~~~~~~~~~~~

``result_valid`` has no back pressure. When only one result leaves in a
cycle it is on word 0. A result word holds:

========== ======== ===========================================
Bits        Field     Meaning
========== ======== ===========================================
28:27       code      0 miss, 1 hit, 2 error, 3 configuration data
26:15       tag       tag of the key word or packet
14:0        value     see below
========== ======== ===========================================

================= ================================================================
Code               Value
================= ================================================================
0 miss             0
1 hit              the result value that the longest matching prefix names
2 error            bit 0 uncorrectable ECC error, bit 1 misroute; 3 when no lane
                   admits the table
3 configuration    the log field of a log read, 0 for a fence
================= ================================================================

Results of one lane leave in the order in which that lane's keys were
taken. Results of different lanes, and responses to packets, may leave in
either order, and the tag names each.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Word 0 of a packet carries the opcode and an address in its key field.

========== ===========================================================
Bits        Field
========== ===========================================================
63:60       opcode
59:57       tile
56:55       lane
54:47       node index
46:43       frame entry or log field
========== ===========================================================

======== ============== =====================================================================
Opcode    Name           Effect
======== ============== =====================================================================
0         (none)         no effect, no response
1         node low       holds payload bits 63:0 as node bits 63:0 of later node writes,
                         until the next node low or reset
2         node write     writes payload bits 63:0 as node bits 127:64, with the held low
                         half, to node (tile, lane, index)
3         frame write    writes payload bits 31:0 to frame entry (lane, entry)
4         mask write     writes payload bits 14:0 to the table mask of lane (lane)
5         log capture    copies the live ECC log of (tile, lane) to its holding register
6         log read       returns field (field) of the holding register of (tile, lane)
7         log clear      clears the live ECC log of (tile, lane)
8         fence          returns a word when every lookup taken before it has retired
9 to 15   (none)         no effect, no response
======== ============== =====================================================================

Fields and payload bits that an opcode does not use are ignored.

Words taken after a packet wait in the intake buffer until it is done, and
``key_ready`` falls as the buffer fills. Keys taken before it are
still placed and walked. Only log read and fence send a result word (code
3, with the packet's tag).

- Node write. The tile writes the node in the first cycle in which the
  lane's bank is not read for a lookup. Every lookup taken after the packet
  reads the new node. A lookup taken before it reads the old or the new
  node, never a mix.
- Frame write and mask write wait until the lane's key queue is empty and no
  context of the lane is in flight, then write.
- Log capture, read and clear are done by the tile in the cycle after it
  receives them. An event in the cycle of a capture is in the live log but
  not in the copy. An event in the cycle of a clear is counted after the
  clear.
- Fence waits until every lookup taken before it has retired, then sends
  its word. Software sends a fence between unlinking a node or a result
  value and writing that node or value again, so that no lookup in flight
  reads the new contents through an old pointer.

Trie and result nodes
---------------------

Each lane of a tile has a bank of 256 nodes of 128 bits. Bits 119:0 are
data and bits 127:120 are check bits.

========== ===================== ===========================================
Bits        Trie node field        Meaning
========== ===================== ===========================================
30:0        internal bitmap        prefixes of length 0 to 4 within the chunk
62:31       external bitmap        children for each of the 32 chunk values
73:63       child base             tile (bits 73:71) and index (bits 70:63)
84:74       result base            result address of the node's first prefix
119:85      reserved               written as 0, not read
126:120     Hamming check bits     bit 120 + i is check bit i
127         overall parity         even parity over bits 127:0
========== ===================== ===========================================

A result node holds value v (0 to 7) in bits 15v+14:15v, with the same
check bits. A result address is 11 bits: the node index (bits 10:3) and
the value within the node (bits 2:0).

The internal bitmap has one bit for each prefix of length n (0 to 4) of
the 5-bit chunk c, at bit (2^n - 1) + (c >> (5 - n)). Bit 0 is the prefix
of length 0, which matches every chunk.

Check bits
~~~~~~~~~~

The code is an extended Hamming code over the 120 data bits. Give the
codeword positions 1 to 127. Positions 1, 2, 4, 8, 16, 32 and 64 hold the
check bits, and the data bits 0 to 119 fill the other positions in
increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3
at 7, bit 4 at 9). Check bit i is the XOR of the data bits whose position
has bit i set. Bit 127 makes the parity of the whole 128-bit node even.

On a read the syndrome s is the recomputed check bits XOR the stored ones,
and p is the parity of all 128 bits.

========== ========== ==============================================
s            p          Outcome
========== ========== ==============================================
0            0          clean
any          1          single error, corrected: at position s, or in
                        bit 127 when s is 0
non-zero     0          double error, uncorrectable
========== ========== ==============================================

The logged syndrome is {p, s}.

Lookup walk
-----------

A lookup visits 16 slots, one per hop, in the tiles that the frame table
names. A lookup of table T starts with node pointer (tile d, index T),
where d is the tile at which it is placed.

- Slots 0 to 11 each take the next five key bits, from bit 63 down. Slot 12
  takes key bits 3:0 followed by a 0, and ignores its external bitmap.
- At a trie slot whose walk has not ended, the tile compares the pointer's
  tile field with its own ``tile_id``. If they differ the lookup is
  misrouted and its walk ends. Otherwise the tile reads the node, checks it
  and corrects a single error. An uncorrectable node ends the walk.
- The longest internal prefix (length 4 down to 0) whose bit is set
  matches. The best match becomes valid with address result base plus the
  number of internal bitmap bits set below the matching bit, as an 11-bit
  sum. A node with no
  matching prefix leaves the best match as it was.
- If the external bit of the chunk is set, the pointer becomes child base
  plus the number of external bitmap bits set below the chunk, as an 11-bit
  sum. Otherwise the walk ends.
- Slots 13 and 14 read nothing.
- At slot 15, a lookup with a valid best match and no error reads the
  result node at the best match's index, checks it, and takes the value
  that bits 2:0 of the address select. The value replaces key bits 14:0.

A misroute or an uncorrectable node at a trie slot ends the walk and
leaves the pointer and the best match as they were. An uncorrectable result
node at slot 15 also returns code 2 with value 1. A lookup with an
uncorrectable node or a misroute returns code 2. One with
no best match returns code 0. Otherwise it returns code 1 and the value.

Contexts and tile ports
-----------------------

A context is 112 bits:

========== ============= =========================================================
Bits        Field          Meaning
========== ============= =========================================================
111         valid
110:99      tag
98:95       table
94:31       key            bits 14:0 hold the result value after slot 15
30:27       slot           slot that the tile holding the context performs
26:16       node pointer   tile (bits 26:24) and index (bits 23:16)
15:4        best match     valid (bit 15) and result address (bits 14:4)
3:0         status         bit 0 walk ended, 1 corrected, 2 uncorrectable, 3 misrouted
========== ============= =========================================================

The hub advances the slot as it forwards a context, and retires a context
that arrives with slot 15. A lookup of a table that no lane admits travels
as a context with status 1101 (ended, uncorrectable, misrouted), which no
walk produces, and returns code 2 with value 3.

``lpm_tile`` ports:

============================ ====== ===========================================================
Port                          Dir    Function
============================ ====== ===========================================================
``clk``                       in     clock
``rst_n``                     in     synchronous reset, active low, registered in the tile
``ctx_in[L*112-1:0]``         in     context of lane l in bits 112l+111:112l, into a register
``ctx_out[L*112-1:0]``        out    context of lane l, from a register
``cfg_valid``                 in     a configuration beat on ``cfg_data``
``cfg_data[31:0]``            in     configuration beat
``cfg_ack``                   out    one-cycle pulse: the command is done
``cfg_rdata[15:0]``           out    log field in bits 14:0 (bit 15 is 0), valid with ``cfg_ack`` of a log read
``tile_id[2:0]``              in     the tile's number, held constant
``scan_en``                   in     scan shift enable
``scan_in[3:0]``              in     scan chain inputs
``scan_out[3:0]``             out    scan chain outputs
============================ ====== ===========================================================

A context that the tile's input register takes from ``ctx_in`` at one
clock edge is launched on ``ctx_out`` at the fifth edge after it, so the
top's hub register takes it at the sixth. Every input and output of the
tile is registered inside it.

A tile command is a header beat followed, for a node write, by four data
beats in the next four cycles, with ``cfg_valid`` high in each. The top
sends the next command only after ``cfg_ack``.

========== ============================================================
Header      Field
========== ============================================================
31:28       command: 1 node write, 2 log capture, 3 log read, 4 log clear
27:26       lane
25:18       node index (node write)
17:14       log field (log read)
========== ============================================================

The data beats of a node write carry node bits 31:0, 63:32, 95:64 and
127:96 in that order. Only cycles with ``cfg_valid`` high count as beats.
The tile acknowledges every command, and commands 0 and 5 to 15 have no
other effect. The top waits for ``cfg_ack`` after every command.

ECC log
-------

Each lane of each tile keeps a live log and a holding register that a
capture fills. A read returns the holding register, which is 0 until the
first capture after reset. A clear sets the live counts to 0 and the latest
event to none. Counts saturate at 32767. An event is a corrected node, an
uncorrectable node or a misroute. A log read returns one 15-bit field of
the holding register.

====== ===================================================================
Field   Contents
====== ===================================================================
0       corrected count
1       uncorrectable count
2       misroute count
3       latest event: type (bits 14:13: 0 none, 1 corrected, 2 uncorrectable,
        3 misroute), slot (bits 11:8), node index (bits 7:0)
4       latest event: syndrome {p, s} (bits 7:0), or the pointer (bits 10:0)
        of a misroute
5-15    0
====== ===================================================================

Bits that the table does not name read 0, and fields 3 and 4 are 0 while
the latest event is none.

The node index of a misroute is the pointer's index. An event at slot 15
is logged with the index of the result node.

Frame table and masks
---------------------

Each lane has 16 frame entries of 32 bits and a 15-bit table mask. Entry e
is used by the crossbar in the cycles in which the free-running frame
counter equals e. For destination tile d, bits 4d+2:4d name the source
tile whose context it takes, and bit 4d+3 lets it take a new key. Every
entry must send each continuing context to exactly one destination. A lane
whose mask is not 0 must have a key bit in at least one of its entries.
Bit t of a mask lets the lane take lookups of table t. A lane whose mask
is 0 forwards no valid context.

Keys are queued by lane. Words are taken from the port into an intake
buffer in order, and the two oldest words in the buffer may join queues in
each cycle. The older word chooses first. The younger word joins only in
the same cycle as the older one, and only where it fits after the older
word's choice; otherwise it waits and is the older word of a later cycle.

The count of a queue in cycle t is the number of words that joined it
before cycle t, less the keys that the lane placed before cycle t - 1. A
queue has room for one word while its count is below 8, the queue depth,
and for two while it is below 7. Which queue a word joins depends on the
release, since release 1.1 changes the rule by an ECO and the release 1.0
RTL keeps the old one.

Release 1.0. A lookup word joins the queue of the first lane, in lane
order, whose mask admits its table and whose queue has room. A word whose
table no lane admits joins the first lane with a non-zero mask and room.

Release 1.1. A lookup word joins, among the lanes whose mask admits its
table and whose queue has room, the lane whose queue had the lowest count
in the previous cycle. Ties go to the lowest-numbered lane. A word whose
table no lane admits does the same among the lanes with a non-zero mask.
The counts are compared a cycle ahead and registered, so the order of the
lanes in cycle t comes from the counts of cycle t - 1, while room comes
from those of cycle t. When two words join in one cycle, the younger word
joins a lane other than the older word's if one fits, chosen by the same
order, and the older word's lane only otherwise.

In both releases a word whose table no lane admits is placed like a lookup,
and when every mask is 0 a lookup word is answered through the response
queue instead. A mask write waits until the lane's queue is empty (see
`Configuration packets`_), so no word waits in a queue whose mask has
changed, and words behind the packet see the new mask. The lane that a word
joins shows at the ports only in the timing of its result: where two lanes
admit a table, its results leave in the order of each lane as
`Result stream`_ gives it, and in no fixed order between the two lanes.

A destination that may take a key
takes the head of its lane's queue when the context selected for it is
empty or retiring. Where one entry lets several destinations of a lane take
a key, the lowest-numbered one that can takes it. A lane places at most one
key a cycle, and the cluster
at most two.

Reset
-----

``rst_n`` must be held low for at least 8 cycles, that is, sampled low
at 8 rising edges in a row. The frame counter, contexts, queues, pending
configuration, table masks and ECC logs are reset, and so are the log
holding registers and the held low half of a node write, which is then 0.
Bank contents and frame entries keep their values. A packet that the reset
cuts has acted in full or not at all, so a node holds its old or its new
contents.

The reset acts at the ports from the first rising edge at which ``rst_n``
is sampled low. Call that edge R, the first edge after it at which
``rst_n`` is sampled high again E1, and the edges after that E2, E3 and so
on. Cycle by cycle:

- After power-up, until the first edge at which ``rst_n`` is sampled low,
  ``key_ready`` and ``result_valid`` are unknown.
- In the cycle in which ``rst_n`` first falls, the one that ends at R,
  ``key_ready`` and ``result_valid`` keep the values registered at the edge
  before. A word offered in that cycle is not taken, even where
  ``key_ready`` is high, and no result is ever returned for it. A result
  shown in that cycle (``result_valid`` high at R) is a valid result, and
  the action stage takes it.
- Every lookup taken before R whose result has not left by R is dropped:
  its result never leaves, during the reset or after it.
- ``result_valid`` is low in every cycle from R on, until the first result
  of a word taken after the reset. ``key_ready`` is low in every cycle from
  R to E5.
- The stages leave reset one after another: the west edge registers at E1,
  the hub at E2, the tiles' port registers at E3, and the registers inside
  each tile at E4. ``key_ready`` is registered high at E5, so a word offered
  in any cycle up to E5, the first cycle after the reset ends included, is
  not taken, and the first word can be taken at E6.
- The same holds from whatever state the registers hold at R, a random
  one after power-up included, and for a reset that lands in traffic.
