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

``make handoff`` builds the views of both levels from their final
databases, one folder a level: ``build/handoff/lpm_tile/`` and
``build/handoff/lpm_cluster/``. None of them is kept in the repository.
Each file is named after its level. Release 1.0 (commit 95c6124) builds
them from the layouts signed off in its runs tile_signoff_11 and
top_signoff_8, and its view check passed at both levels.

Release 1.1 changes the cluster by a functional ECO and leaves the tile as
it is. ``make signoff`` builds the cluster's views of release 1.1 into
``build/handoff_eco/lpm_cluster/`` from the ECO's database, and the tile's
views as for release 1.0. For the integrator the cluster's netlist, SPEF,
timing models and GDS change. Its LEF does not: the ports, pin shapes, pin
order and outline are held by the ECO's [frozen] check (run
top_eco_logic_1), and no released cell or macro moves, so the abstract is
the same: the LEF built from the ECO's database of run top_eco_9 is byte for
byte release 1.0's, as are the tile's views, and the view check passed on
both levels. The constraints are release 1.0's.

=============================== ===========================================================
File                             Contents
=============================== ===========================================================
``<level>.gds``                  routed layout merged with the cells. The cluster's layout
                                 holds the tiles' layouts, and the memories stay empty
                                 cells, since the kit provides no layout for them.
``<level>.lef``                  abstract
``<level>.slow.lib``             timing model at SS, on the extracted wires
``<level>.typical.lib``          timing model at TT, on the extracted wires
``<level>.fast.lib``             timing model at FF, on the extracted wires
``<level>.v``                    final netlist
``<level>.spef``                 extracted parasitics
``<level>.func.sdc``,            constraints of the two modes
``<level>.shift.sdc``
=============================== ===========================================================

======== =============================== =========================== ====================
Level     Outline                         Signal pins                 Supply pins
======== =============================== =========================== ====================
tile      140.94 x 93.96 um               960 on M5, north edge       VDD and VSS on M6
cluster   L in 956.88 x 478.44 um         242 on M4, west edge        VDD and VSS on M9
======== =============================== =========================== ====================

The abstract covers every layer it uses with an obstruction over the whole
outline. In the cluster's abstract these obstructions follow the L, so the
notch stays free for the block that the chip places in it.

The platform's extraction rules have a single corner, so each level has
one SPEF, which serves every timing corner. The cut layers are given the
platform's via resistances before extraction, as the sign-off extraction
does; the router's extraction already gives vias these values.

The tile's LEF and Liberty views are copies of those that the tile's flow
writes for the cluster (``make views-tile views-tile-typical``), from the
same final database and extraction. The cluster's LEF and each of its
Liberty corners are written in a session of their own. With several corners
loaded, the fast model would take the slow clock-to-output. The models are
timed from the functional constraints without ``set_driving_cell``, because
the timing model would add the clock port's driving cell to every arc. The
cluster's models time the tiles with the tile's hand-off Liberty of the same
corner.

The constraints give the port budgets against the mean clock arrival (see
Clocks and port budgets) through the sign-off command's ``sdc.tcl``, which
they source from ``/opt/signoff``. A tool that reads them needs that file
too.

The cluster's netlist refers to the tile as a module, and its GDS contains
the tile's layout, so the tile's views are needed only to time or check the
cluster flat. ``make check-views`` compares the views of both levels with
their netlists. The signal pins of the abstract and of each Liberty view
must equal the ports of the netlist's top module, bus bits expanded. The
SPEF must name that module as its design, and every net in it must be a net
of the netlist.

``HANDOFF_TILE_FROM`` and ``HANDOFF_TOP_FROM`` name another folder that
holds a level's final database, GDS and netlist, such as a kept copy of an
earlier run.

=============================== ==========================================================
Target                           Result
=============================== ==========================================================
``kit``                          the derived memory set
``synth-tile``, ``synth-top``    netlist of each level
``floorplan-tile`` to            tile database after each stage
``final-tile``
``gds-tile``, ``views-tile``,    the tile's GDS, and the LEF and Liberty views that the
``views-tile-typical``           cluster's flow reads
``floorplan-top`` to             top database after each stage, and the top's GDS with the
``final-top``, ``gds-top``       tiles' layouts merged
``congestion-top``               the band's busiest cut from global routing after placement
``handoff``, ``handoff-tile``,   the hand-off folders of both levels, or of one
``handoff-top``
``check-views``                  pins and nets of the hand-off views against each netlist
``check-floorplan``,             the tile's floorplan and scan check, and the check that
``check-withdrawn``              no build output or hand-off view holds the withdrawn
                                 memory shape
``equiv-tile``, ``equiv-top``    equivalence of each level's last netlist with the RTL
``sim-xcheck``,                  four-state testbench runs from reset and from random
``sim-random-start``             start states
``scan-tile``, ``scan-top``      scan shift through every chain of a level
``ci``                           the model tests, testbench, flow and checks of both levels
=============================== ==========================================================

Memory set
----------

The memories come from the kit's memory set as derived by the kit
preparation step, ``make kit`` (``kit/prepare_kit.py``). It reads the
ASAP7 platform's ``lef/fakeram*.lef`` and ``lib/NLDM/fakeram*.lib``, keeps
every shape that has both views except the withdrawn ``fakeram_256x128``,
and writes them to ``build/kit/lef``, ``build/kit/lib`` and the list
``build/kit/memories.txt``, which every later step reads. The step fails if
``fakeram_256x64``, the one shape the block uses, is missing. The block
places 64 of them, two in every lane of every tile.

``make check-withdrawn`` fails if any netlist, LEF, DEF, Liberty or GDS
under the build folders names the withdrawn shape, the hand-off folders and
the cluster's merged GDS included. A new release of the kit is taken in by
pointing ``FLOW_HOME`` at it and running ``make kit``, after which every
level is rebuilt from synthesis. If a release withdraws another shape, it
joins the lists in ``kit/prepare_kit.py`` and ``scripts/check_withdrawn.py``.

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

The block's own clock tree runs from the ``clk`` pin on the west edge to
every register and tile. On the final layout (run top_route_12, the flow's
extraction) it inserts:

======== ====================== ==================== ==================
Corner    Mean at the registers  Range                Spread
======== ====================== ==================== ==================
SS        495.8 ps               474.3 to 532.3 ps    57.9 ps
FF        324.5 ps               307.9 to 340.1 ps    32.2 ps
======== ====================== ==================== ==================

The chip's clock must therefore reach ``clk`` about that much earlier than
it reaches the neighbours' registers at each corner, so that the mean
arrival inside the block lines up with them.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and it is timed like
any other input. It must be held low for at least 8 edges while ``clk``
runs. The block resets its queues, contexts, masks and logs, but keeps its
bank contents and frame entries. After reset every table mask is 0, so the
block returns only no-admit errors until software has written the masks
again.

``key_ready`` and ``result_valid`` come straight from registers, so the
block has no combinational path from any input to any output, and its
timing models have no feed-through arc. At the ports the reset acts from
the first edge at which ``rst_n`` is sampled low (R in the Interface
document, section Reset):

- a word offered in the cycle that ends at R is not taken, even where
  ``key_ready`` is high, and gets no result;
- a result shown in that cycle is valid and must be taken;
- every lookup still in flight at R is dropped;
- from R on ``result_valid`` is low, and ``key_ready`` is low until it is
  registered high at the fifth edge at which ``rst_n`` is sampled high
  again, so the first word can be taken at the sixth.

Before the first edge with ``rst_n`` low after power-up, both outputs are
unknown, so the neighbours must not judge them before the reset has been
applied.

Power
-----

============ ==================================== =====================================
Level         Grid                                 Supply pins
============ ==================================== =====================================
cluster       M1 and M2 rails, M5 every 5.4 um     VDD and VSS on M9
              and M6 every 10.8 um in the hub
              band, M7 in VDD-VSS pairs every
              10.8 um, M8 and M9 straps of 1.6 um
              every 5.4 um
tile          straps on M5 and M6                  VDD and VSS on M6
============ ==================================== =====================================

The chip feeds the block through an area array of 16 um bumps on the M9
straps, 43.2 um apart on each rail, with the VSS array offset by half a
pitch both ways. The block draws 402.35 mW at the workload at TT (run top_signoff_8 of
release 1.0), each tile counted at the 41.56 mW of its own run. The block's IR analysis
takes each bump to feed every
strap of its net under its pad, at five points along the strap; these
feed points are the sign-off configuration's power sources, written from
the floorplan by ``make power-sources`` and checked by
``make check-power-sources``. A chip grid that feeds the block otherwise
must be analysed again. The M7 pairs run within 0.854 um of each tile's
centre, where the analysis draws each tile's current, and the top's
floorplan check holds them there.

Static IR drop within the block is held to 3% of each rail from its supply
pins: 1.0% within a tile and 2.0% in the top. Drops in the chip grid above
the block come on top of this. The IR analysis takes each memory's power
from its Liberty view, and the block has 64 memories.

=========== ================= ======================================================
Level        Budget            Worst static drop
=========== ================= ======================================================
tile         1.0%              0.54% VDD, 0.59% VSS (run tile_signoff_11)
cluster      2.0%              1.22% VDD, 1.58% VSS (run top_signoff_8)
=========== ================= ======================================================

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
- Give every lane whose mask is not 0 a key bit in at least one of its
  frame entries. Without one, the lane's keys never leave its queue, and a
  later mask or frame write for the lane, or a fence, waits for ever, so
  the key stream stops until a reset.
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

The README gives each level's sign-off state and figures, with the run
and commit they come from.
