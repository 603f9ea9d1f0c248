Tile routing and views
======================

The tile is routed from the clock tree database on M2 to M6, with the
clock on M4 to M6 and the supply grid ending in M6 pins. Global routing is
followed by setup and hold repair at SS and FF on the global routes, then
antenna repair, detailed routing and a repair round on extracted wires with
routing and extraction run again. Fill cells go in last. The final stage
writes the database, DEF, netlist and SPEF, and the GDS is the final DEF
merged with the cells' layouts by KLayout with the platform's layer map. The
memories have no layout and stay empty cells in the GDS.

First route
-----------

The first detailed route ended with 3,836 violations after five rounds,
all but a handful at the north edge::

    960 RightWayOnGridOnly  M5 (pins)
    945 Cut Spacing         V5
    941 Metal Spacing       M5
    674 Lef58EolKeepOut     M5

Every port pin sat 36 nm off the M5 routing tracks. The pin script took the
track offset from the technology LEF (0) while the platform's tracks start
at 12 nm, so each pin needed a jog and a via at the die edge, 96 nm from its
neighbours. The pins are now placed on the block's own track grid.

The second route left 4 violations, one at each lane's lower macro: the
first pins of the upper macro (``rd_out[0]`` at 48 nm above its bottom edge)
were too near the lower macro's M4 obstruction, since the pair was stacked
without a gap. The two macros of a pair are now 2.16 um apart, the smallest
whole number of rows over the 2 um halo that keeps the upper macro's pins
on the M4 tracks. The stack grows to 90.16 um and still fits under the 62%
height of 92.57 um. After both changes the tile routes with no violation.

Timing after routing
--------------------

With repair on the global routes only, the extracted tile missed setup at
SS by 5.5 ps and hold at FF by 2.7 ps (30 endpoints), all on ``ctx_in`` to
the lanes' input registers. The repair round on extracted wires after
detailed routing closed both. Sign-off's own extraction, the reference,
reads:

==================== ============ ============ ============ ============
Mode                  setup SS     hold SS      setup FF     hold FF
==================== ============ ============ ============ ============
func                  +3.4 ps      +15.1 ps     +73.0 ps     +4.0 ps
shift                 +1,962.9 ps  +15.1 ps     +2,500.1 ps  +4.0 ps
==================== ============ ============ ============ ============

The flow's own report of the same layout reads -0.5 ps of setup at SS on
one ``ctx_in`` path and +4.1 ps of hold at FF, from the router's extraction.
The worst setup and hold paths are both ``ctx_in`` to ``ti_context``.

================================= ===================
Figure                             Routed tile
================================= ===================
router violations                  0
unrouted nets                      0
wire length                        124,748 um
cells (without taps and fill)      16,774
cell area                          2,712.0 um2
static IR drop (VDD, sign-off)     0.59% (4.1 mV)
================================= ===================

The whole flow from the netlist to the views takes under a minute on 8
threads. Each target, timed on its own:

=================== =========
Target               Time
=================== =========
``floorplan-tile``   2.0 s
``place-tile``       6.3 s
``cts-tile``         12.8 s
``route-tile``       12.6 s
``final-tile``       8.4 s
``gds-tile``         4.0 s
``views-tile``       4.1 s
=================== =========

A rebuild from the netlist wrote the same final DEF, byte for byte.

IR drop
-------

The first sign-off read 1.22% (8.5 mV) on VDD, against the tile's 1.0%, at
the lane 2 tap buffer. The drop did not move when the memories' power fell
by 14 mW, because it came from the rail: the buffer sat at the end of a row
segment cut by the macro halo, 2.8 um of 18 nm M1 and M2 rail from the
first via to an M5 strap, and a ``BUFx12f`` that switches at the full clock
rate draws about 68 uA. Each tap buffer is now put on an M5 strap, and the
drop is 0.59%. The memories' Liberty gives each of them about 3.9 mW in the
workload, so no macro power is added on top of it.

Views for the top
-----------------

The tile's LEF and a Liberty view for each corner are written from the
final database, each Liberty in a session with that corner alone, from the
functional constraints without ``set_driving_cell``:

================================================ ==========================
File                                              Contents
================================================ ==========================
``build/lpm_tile/views/lpm_tile.lef``             outline, 962 pins on M5 at
                                                  the north edge, VDD and VSS
                                                  on M6, obstructions
``build/lpm_tile/views/lpm_tile.slow.lib``        SS, extracted
``build/lpm_tile/views/lpm_tile.fast.lib``        FF, extracted
================================================ ==========================

``make views-tile VIEW_STAGE=4_cts`` writes the same set from the clock tree
database, with estimated wires. The first such set was written before the
pins moved onto the tracks and is out of date. The top's flow reads the
tile's views from ``TILE_LEF`` and ``TILE_LIB``, so it needs these paths.

Not checked
-----------

Flat timing of the tile inside the top has not been run. The timing of
paths through the memories rests on their typical-only view and is an
estimate.
