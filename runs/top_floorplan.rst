Top floorplan
=============

The outline, the tile sites, the band and the fences are computed by
``flow/lpm_cluster/floorplan.tcl`` and ``fences.tcl`` from the tile's LEF
and the synthesized netlist. The figures below are from the routed tile's
views (140.94 x 93.96 um).

Band height
-----------

The busiest cut of the band is the crossbar's west side. It carries every
signal port of the three tiles west of the crossbar column (3 x 959) and
the west-edge ports without the clock (241), 3,118 wires in all. They run
east-west on M4 (pitch 0.048 um) and M6 (0.064 um), which give 36.46 tracks
per micron. Global routing keeps 75% of them (the platform's adjustment of
0.25), and the cut is held to 80% of that::

    floorplan: cut of 3118 wires, 36.46 tracks/um on M4 M6, 60% usable, band 142.56 um

3,118 / (36.46 x 0.60) = 142.5 um, rounded up to whole rows.

Outline
-------

============================== ===========================================
Item                            Value
============================== ===========================================
box                             956.880 x 478.440 um (2:1)
notch (northeast quarter)       x from 478.656 um, y from 239.220 um
edge margin                     2.70 um (10 rows)
half height                     2.70 + 93.96 + 142.56 = 239.22 um
band rows                       98.66 to 237.22 um (512 rows)
bottom row (R0, ports north)    u_tile0 to u_tile3 at x 181.872, 332.640, 483.840, 634.608 um, y 2.70 um
northwest lower (MX)            u_tile4, u_tile5 at x 181.872, 332.640 um, y 239.220 um
northwest upper (MX)            u_tile6, u_tile7 at x 181.872, 332.640 um, y 343.440 um
channels                        9.828, 10.260, 9.828 um in the bottom row, 10.260 um between the northwest rows
spare width                     181.9 um at the west end, 181.3 um at the east end
============================== ===========================================

Tile origins sit on multiples of 0.432 um (site width and M5 pitch), so the
tiles' M5 ports stay on the top's tracks. The columns close up on the inner
corner, so the spare width of the 2:1 box goes to the two ends of the band.
The crossbar column is the one of ``u_tile1``, ``u_tile5`` and ``u_tile7``.

Pins and power
--------------

All 242 ports are on the west edge on M4 at a pitch of 0.288 um, within the
band: the key stream at the top, then ``key_ready``, ``rst_n``,
``result_valid``, ``clk`` and ``scan_en`` together, the result stream, and
the scan ports at the bottom.

The grid has M1 and M2 rails in the band, M5 straps (0.12 um, 10.8 um pitch)
and M6 straps (0.288 um, 21.6 um pitch, only inside the band so that none
crosses the channel where the upper northwest tiles' ports climb to M7), M7
straps (0.544 um, 10.8 um pitch) over tiles and band, and M8 and M9 straps
(1.6 um, 21.6 um pitch) over the L. The M7 straps meet the tiles' M6 supply
pins through vias at a 0.078 um cut pitch, M8 meets M9 at 0.114 um. The
static drop was not analysed yet.

Fences
------

Fences hold the edge registers in a strip next to the west pins and the hub
on the crossbar column, one fence a lane in the order of the tiles' lane
slices and the control fence (intake, configuration, response queue, result
merge) in the middle::

    fences: lane0 holds 11419 cells of 2187 um2, x from 301.104 to 346.464 um
    fences: lane1 holds 11293 cells of 2174 um2, x from 346.464 to 391.392 um
    fences: control holds 7599 cells of 1145 um2, x from 391.392 to 415.152 um
    fences: lane2 holds 11609 cells of 2178 um2, x from 415.152 to 460.080 um
    fences: lane3 holds 11623 cells of 2181 um2, x from 460.080 to 505.440 um
    fences: edge holds 291 cells of 85 um2, x from 9.072 to 10.800 um

The first floorplans ran on a scratch abstract of the tile (ports in lane
order on the north edge on M5, 139.374 x 92.880 um) until the tile flow
wrote its views. The outline moved by 4.3 um in width when the real views
came in.
