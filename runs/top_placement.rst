Top placement
=============

Placement was timed at SS with ideal clocks, the setup and hold uncertainty
and derates of 5% on cells and nets. Wires were estimated with the average
resistance and capacitance of M4 to M7, since the top's long wires run in
the band on M4 and M6 and climb on M5 and M7. The first runs had a scratch
abstract of the tile whose ports were registered inside with a quarter of
the period (177 ps) on each side. From ``top_place_7`` on, the tile is timed
by the views of the routed tile. The scan chains were stitched after the
first global placement, and the functional mode's constraints were read.

Fences and the crossbar
-----------------------

A single hub fence held only the registers, because the synthesized gates
carry no hierarchy. The placer then put the crossbar's multiplexers outside
the fence, and each hub output register drifted to the side of its
destination tile (``hub_out`` of ``u_tile0`` at a median x of 369 um, of
``u_tile2`` at 420 um, in a fence from 360 to 443 um). Every crossbar net
crossed the fence edge, and global routing found the busiest vertical cut
of the band at 224% of the adjusted M4 and M6 tracks::

    cut_um      M4_nets  M6_nets     nets   tracks usage_pct
    360.0          4509     3437     7735     3780    210.2
    440.0          4711     3748     8406     3780    223.8

The fences now take the gates too: each gate joins the fence whose
registers it feeds, found by tracing back from every register. There is one
fence a lane, in the order of the tiles' lane slices, and a control fence
in the middle. Kept through repair (``top_place_4``), the fences left no
room next to the hub registers for the buffers of the long wires, and hub
outputs drove 400 um unbuffered (-233 ps to ``u_tile6``). The fences now
shape global placement only and are removed before repair.

================================ ============= ============= =============
Figure                            top_place_3   top_place_6   top_place_9
================================ ============= ============= =============
busiest band cut                  8,406 nets    3,217 nets    3,287 nets
share of adjusted M4 and M6       223.8%        89.8%         92.3%
worst setup slack                 -173.0 ps     -152.6 ps     -48.0 ps
total negative slack              -13,971 ps    -918 ps       -197 ps
worst functional path             -118.5 ps     -51.2 ps      -26.5 ps
cells without taps                75,099        69,784        78,749
================================ ============= ============= =============

In ``top_place_9`` (the current RTL) the cut at the hub's west edge carries
3,122 nets (87.4%) and the busiest cut, inside lane 1, 3,287 (92.3%).
Global routing used the reserve left by the layer adjustment on 4,308 gcell
edges, most of them in the lower half of the band between the control
fence and lane 2, and no gcell edge ran out of tracks. The M7 over the
lower northwest tiles carries the upper tiles' ports at 54% of the adjusted
tracks.

A run with the hub fences at 30% instead of 35% (``top_place_10``, the hub
255 um wide instead of 204 um) closed the intake path (-0.5 ps) but spread
the crossbar's own nets over the wider hub: global routing used the reserve
on 12,683 gcell edges (13,521 tracks) instead of 4,308 (4,486), nearly all
on horizontal edges between 360 and 520 um. The 35% setting was kept,
because routing, not the intake path, has the smaller margin.

Reset and the west edge
-----------------------

``key_ready`` and ``result_valid`` are registered bits gated by ``rst_n``,
so a path runs from the ``rst_n`` pin to both output pins with 104 ps
between the port budgets. Through port buffers it missed by 62 ps. Those
pins are now placed together and get no port buffer, which leaves +3.7 ps.

Scan
----

The stitching in ``top_place_7`` cut the band into eight stretches from west
to east, so the chains of the eastern tiles began 460 um from their
``scan_in`` pins and the functional mode timed those wires (-44 ps). The
segments are now strips of the band from south to north, each walked from
west to east, so every chain starts at the edge registers. The last tile
chain still drives ``scan_out`` from the tile's own scan port, 700 um from
the west edge for ``u_tile3``, against the 285 ps output budget::

    u_tile3/scan_out[3] (lpm_tile)   110.1
    14 inverters (INVx6 to INVx8, SLVT)
    scan_out[3] (out)                452.9   required 403.0   slack -49.9

The ``scan_out`` paths also hold back the repair of the functional ones. In
an experiment on the ``top_place_11`` floorplan, with ``scan_in`` and
``scan_out`` made false paths in the functional mode for that session only,
placement ended with +28.1 ps on every functional endpoint, no failing
endpoint and +2.6 ps of hold (``top_place_12``).

Current figures
---------------

The worst functional path is the intake's head control, which synthesis
already estimated at -217 ps with ideal wires::

    u_hub.u_intake.read_pointer[0]/QN   SDFHx4 SLVT   53.9   fanout 16
    ... 14 gates ...
    u_hub.u_intake.head_control[0][1]/D               680.7   slack -26.5

=============================== ================ =============================
Path class                       worst slack      longest pin-to-register
=============================== ================ =============================
tile to hub input (cycle 6)      +101.8 ps        345 um (``u_tile3``)
crossbar (cycle 7)               +84.1 ps         within the hub
hub output to tile (cycle 8)     +40.1 ps         352 um (``u_tile3``)
configuration to tiles           +37.4 ps         373 um (``u_tile3``)
key stream inputs                +190.0 ps        at the edge fence
``rst_n`` to ``key_ready``       +3.7 ps          adjacent pins
``scan_out`` of ``u_tile3``      -49.9 ps         tile port to west edge
hold (ideal clocks)              +20.9 ps
=============================== ================ =============================

These figures are from ``top_place_9``. ``top_place_11`` ran the same
netlist and floorplan (the floorplan DEF is identical) through the make
targets and placed differently: -53.2 ps overall, the worst functional path
-43.5 ps on the select of a crossbar lane's intake multiplexer, whose fanout
of 112 was buffered as a chain of five small buffers. Global placement is
not repeatable from run to run here, so single runs differ by some 10 ps.

SLVT cells are 2.6% to 3.5% of the top's cells. The floorplan takes 10 s,
placement 45 to 75 s, the path report 20 s, global routing 1.2 to 2.5
minutes and the congestion map 6 minutes.

Not yet run: the clock tree, hold with a built tree and at the fast corner,
detailed routing, the static drop of the grid, and the shift mode.
