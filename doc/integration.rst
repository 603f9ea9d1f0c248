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

The Makefile builds the views from a clean checkout under ``build/``. None
of them is kept in the repository. The tile's flow runs to its hand-off
views:

=============================================== ============================================
File                                             Contents
=============================================== ============================================
``build/lpm_tile/views/lpm_tile.lef``            abstract: outline, 962 pins on M5 at the
                                                 north edge, VDD and VSS on M6, obstructions
``build/lpm_tile/views/lpm_tile.slow.lib``       timing model at SS, from extracted wires
``build/lpm_tile/views/lpm_tile.fast.lib``       timing model at FF, from extracted wires
``build/lpm_tile/6_final.gds``                   routed layout merged with the cells; the
                                                 memories stay empty cells
``build/lpm_tile/6_final.def``                   routed layout
``build/lpm_tile/6_final.v``                     final netlist
``build/lpm_tile/6_final.spef``                  extracted parasitics
=============================================== ============================================

The cluster's flow runs through placement and global routing, and its
hand-off views are not built yet. Its netlist refers to the tile as a
module, and its GDS will contain the tile's layout, so the tile's views are
needed only to time or check the cluster flat. The constraints of the two
modes are ``constraints/lpm_cluster.func.sdc`` and
``constraints/lpm_cluster.shift.sdc``.

=============================== ==========================================================
Target                           Result
=============================== ==========================================================
``kit``                          the derived memory set
``synth-tile``, ``synth-top``    netlist of each level
``floorplan-tile`` to            tile database after each stage
``final-tile``
``gds-tile``, ``views-tile``     the tile's GDS, LEF and Liberty views
``floorplan-top``,               top database after floorplan and placement, and the
``place-top``,                   band's busiest cut from global routing
``congestion-top``
``check-floorplan``,             the tile's floorplan and scan check, and the check that
``check-withdrawn``              no build output holds the withdrawn memory shape
``equiv-tile``, ``equiv-top``    equivalence of each level's last netlist with the RTL
``sim-xcheck``,                  four-state testbench runs from reset and from random
``sim-random-start``             start states
``scan-tile``, ``scan-top``      scan shift through every chain of a level
``ci``                           the model tests, testbench, flow and checks of both levels
=============================== ==========================================================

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
no-admit errors until software has written the masks again. ``key_ready`` is
low during reset and for a few cycles after it (see the Specification,
section Verification figures), and no result leaves during reset.

Power
-----

============ ==================================== =====================================
Level         Grid                                 Supply pins
============ ==================================== =====================================
cluster       M5 and M6 in the hub band, M7 over   VDD and VSS on M9
              tiles and band, M8 and M9
tile          straps on M5 and M6                  VDD and VSS on M6
============ ==================================== =====================================

Static IR drop within the block is held to 3% of each rail from its supply
pins: 1.0% within a tile and 2.0% in the top. Drops in the chip grid above
the block come on top of this. The IR analysis takes each memory's power
from its Liberty view, and the block has 64 memories.

Outline and pins
----------------

The block is an L in a 2:1 bounding box of 956.88 x 478.44 um. The
northeast quarter, from x 478.656 um and y 239.220 um, is notched for the
exact-match table block, which the chip places in it. The exact outline is
in the LEF.

All ports are on the west edge on M4, within the height of the hub band in
the lower half of the block, next to the edge registers of both streams.
The tiles' ports face the hub band inside the block and are not visible at
the boundary.

Scan
----

The block is full scan with 8 chains. Chain k runs from ``scan_in[k]``
through an entry register, the 4 chains of tile k and then the top's segment
k to ``scan_out[k]``. ``scan_out[k]`` comes from a register next to the
west-edge pins. ``scan_en`` selects shift and also drives the test enable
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

The block is not yet signed off. The README holds the current sign-off
state of each level.
