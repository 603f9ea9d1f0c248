Integration
===========

balustrade-lpm is delivered as one hard block, ``lpm_cluster``, which
contains eight placed copies of the hard tile ``lpm_tile``. The chip places
two clusters, one for each pipe. The block sits between the parser and the
action stage, which both abut its west edge. Its ports and the behaviour
seen at them are defined in the Interface document, and its design and
budgets in the Specification.

Views
-----

The Makefile builds the hand-off views of both levels from a clean checkout
under ``build/``. None of them is kept in the repository.

==================== ===================================================================
View                  Contents
==================== ===================================================================
GDS                   the routed layout, with the tiles and the memory macros merged
LEF                   the abstract: outline with the notch, pins, blockages and supply
                      pins
Liberty               the timing model of the block at each sign-off corner (SS and FF)
netlist               the final Verilog netlist, with the tiles as instances of
                      ``lpm_tile``
SPEF                  extracted parasitics of the top
SDC                   the constraints of each mode (``func`` and ``shift``)
==================== ===================================================================

The same set is built for ``lpm_tile``. The cluster's netlist refers to the
tile as a module, and its GDS contains the tile's layout, so the tile's views
are needed only to time or check the cluster flat.

The memories come from the kit's memory set as derived by the kit
preparation step, without the withdrawn 256 x 128 shape. No view of the
block contains that shape.

Clocks and port budgets
-----------------------

The block has one clock, ``clk``, and two modes.

======== ========== ================ ================================================
Mode      Period     ``scan_en``      Port delays (max, against the mean clock arrival)
======== ========== ================ ================================================
func      709 ps     held at 0        inputs 320 ps, outputs 285 ps
shift     5 ns       1 during shift   2 ns in and out
======== ========== ================ ================================================

The budgets apply to every data port, including ``key_ready``, ``rst_n``
and the scan ports. The minimum input and output delays are 0. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs see a 4 fF load. The
neighbours keep the same split. A key launched by the parser may reach the
pin as late as 320 ps after the clock edge. A result may reach its pin as
late as 709 - 285 = 424 ps after the edge, which leaves the action stage
285 ps to its register. The delays are taken against the mean clock arrival
at the block's port registers, so skew between the chip's clock at the
block and at its neighbours counts against these budgets.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and it is timed like
any other input. It must be held low for at least the minimum given in the
Interface document, section Reset, while ``clk`` runs. The block resets its
queues, contexts, masks and logs, but keeps its bank contents and frame
entries. After reset every table mask is 0, so the block returns only
no-admit errors until software has written the masks again. ``key_ready`` is low during reset and for some cycles after it, and
no result leaves during reset.

Power
-----

============ ==================================== =====================================
Level         Grid                                 Supply pins
============ ==================================== =====================================
cluster       M7, M8 and M9                        VDD and VSS on M9
tile          straps on M5 and M6                  VDD and VSS on M6
============ ==================================== =====================================

Static IR drop within the block is held to 3% of each rail from its supply
pins: 1.0% within a tile and 2.0% in the top. Drops in the chip grid above
the block come on top of this. The IR analysis assumes 1.8 mW for each
active macro, and the block has 64 macros.

Outline and pins
----------------

The block is an L in a 2:1 bounding box, about 970 x 485 um for a tile 100
um tall. The northeast quarter is notched for the exact-match table block,
which the chip places in it. The exact outline is in the LEF.

The key and result pins are on the west edge, at the height of the hub band
in the lower half of the block, next to the edge registers of both streams.
The tiles' ports face the hub band inside the block and are not visible at
the boundary.

Scan
----

The block is full scan with 8 chains, from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through the top's segment k and then the 4
chains of tile k. ``scan_en`` selects shift and also drives the test enable
of every clock gate. It must be 0 in functional mode. Shift runs in mode
``shift`` at 5 ns.

Software obligations
--------------------

Software must keep these rules, which the block does not check:

- Write every node that a lookup can reach before it is used. Bank contents
  are undefined after power-up.
- Write a lane's frame entries before its table mask. A reset clears the
  masks but keeps the entries, so only the masks need writing again.
- Send a fence between unlinking a node or a result value and reusing it.
- Keep each lane's result values within the capacity given in the
  Specification, section Result capacity. The reference model's frame
  compiler rejects a table that exceeds it.
- Admit a table that must carry line rate in at least two lanes.

Configuration traffic stalls the key stream. The cost of each operation is
given in the Specification, section Configuration.

Status
------

The block is not yet signed off. The README holds the current state of the
sign-off and of each level.
