Top clock tree and routing
==========================

The top was taken from placement to GDS on the netlist with the shortened
intake and placement paths (59,431 cells, 15,446 flip-flops, synthesis
estimate +5.7 ps). The stages are the targets ``cts-top``, ``grt-top``,
``route-top``, ``final-top`` and ``gds-top`` of ``flow/lpm_cluster/cluster.mk``.
Each writes its database, DEF and netlist. Timing at every stage is at SS and
FF together, with the tiles' Liberty views of the corner.

Scan chains
-----------

Top chain k now runs from ``scan_in[k]`` through the first half of top
segment k, the four chains of ``u_tile<k>`` and the second half of segment k
to ``scan_out[k]``. The first half is walked from the west edge eastwards and
the second back westwards, and each chain begins and ends on the edge
register nearest to its scan pin. The scan ports are then timed in the
functional mode against the same port budgets as every other port, with no
exception, and none of them is among the failing paths. The scan shift
simulation of the final netlist (``make scan-top``) passes::

    chain 0: 6205 flip-flops, 208 inverters, inverted
    ...
    chain 7: 6206 flip-flops, 186 inverters, not inverted
    SCAN PASS 8 chains

Chain 0 holds the top's cells in positions 0 to 964 (starting at
``u_result_edge.result_data[4]``), the tile's 4,275 in 965 to 5,239, and
the top's again in 5,240 to 6,204 (ending at ``u_result_edge.result_data[7]``).

Clock tree
----------

One tree drives the eight tiles' ``clk`` pins and the top's registers. The
tree builder takes the tiles' insertion delay from the ``max_clock_tree_path``
arcs of their views (about 150 ps at SS) and reaches the tiles that much
earlier than the registers. The buffer list goes up to ``BUFx24``. With
``BUFx12f`` at most, the trunk from the clock pin to the middle of the sinks
ran in 130 um stages with 100 ps edges at their inputs. On one placement
of the earlier netlist the mean insertion was 598 ps with those buffers and
560 ps with the larger ones and a 60 um spacing. The spacing was dropped
again, because on the next placement it made a chain of single-load buffers
at 31 ps each.

========================================== ============ ============
Figure (placement estimate, ``4_cts``)      SS           FF
========================================== ============ ============
register insertion, mean                    499.5 ps     336.0 ps
register insertion, min to max              496.9 to     329.7 to
                                            502.6 ps     344.5 ps
tile ``clk`` pins, mean                     345.5 ps     243.8 ps
register mean less tile pin mean            154.0 ps     92.3 ps
edge (port) registers, mean                 501.7 ps     333.6 ps
registers behind the lane 0 to 3 gates      499.3 to     334.7 to
                                            500.6 ps     343.4 ps
========================================== ============ ============

The difference between the registers and the tile pins matches the tiles'
own insertion (160.7 ps at SS and 95.3 ps at FF in the tile's sign-off)
within 7 ps. The four crossbar clock gates' registers lie within 1.5 ps of
each other at SS. On the extracted top (``6_final``) the register insertion
is 469.9 ps at SS (spread 31.2 ps) and 303.2 ps at FF, the tile pins
329.8 ps and 219.9 ps.

The insertion is large for a port timing that counts from the mean clock
arrival. The 5% derate applies to the whole clock latency on each side of a
port path and no common path is credited, so every port path loses about a
tenth of the insertion (47 ps at SS). On the earlier netlist a tree of the
top's registers alone reached 380 ps, and a separate tree for the tiles
reached their pins at 366 ps, so a balanced tree cannot come much below
500 ps from a clock pin at the west edge.

Direct paths from the reset
---------------------------

``rst_n`` reaches ``key_ready`` and ``result_valid`` through one gate each
(``rtl/lpm_key_edge.sv``, ``assign key_ready = ready & rst_n``, and
``rtl/lpm_result_edge.sv``, ``assign result_valid = valid & {2{rst_n}}``).
Between the budgets of 320 ps in and 285 ps out, with 21 ps of setup
uncertainty, such a path has 83 ps for its delay, and its hold check asks
for 8 ps. Both ends refer to a register at the mean clock arrival. The
flow's timer credits no common clock path between the two references
(``clock reconvergence pessimism 0.00`` in its report), so it charges the
5% derate on the whole latency, about 47 ps at SS, to each check. It then
reads the paths as missing hold and pads them, which moved the miss to
setup (-150 ps on ``result_valid[1]``) and, with the buffers placed on
``rst_n``, made the reset's path into ``u_key_edge.word_valid`` miss by
37 ps.

The sign-off timing credits the common path. Without any padding it meets
hold on these paths at FF in the functional mode (+9.0 ps on
``result_valid[1]``) and at SS in the shift mode (+22.8 ps). The nets of the
paths now stay untouched from placement on
(``flow/lpm_cluster/direct_paths.tcl``), and the reset's register input gets
a buffer of its own that hold repair can pad. The flow's own reports keep
showing the three paths as its only misses (-23.8 ps setup at SS, -40.8 ps
and -30.2 ps hold). Registering both outputs in the RTL would remove the
paths and the doubt.

Global route
------------

Global routing keeps the platform's adjustment of 0.25 on M2 to M7. The
tree is evened out on the global routes before repair, because the real
layers of its wires raised the register spread at SS from 6 ps to 49 ps.
Repair then runs at both corners in the functional mode, and once in the
shift mode's constraints with ``scan_en`` free. Without that step the
``scan_en`` tree, which case analysis hides in the functional mode, came out
3.5 ns deep and the shift mode missed setup by 758 ps at 1,990 endpoints.

The run was judged at ``5_1_grt`` before the detailed route::

    GRT-9010 932 gcell edges exceed the adjusted capacity by 932 tracks; all have free tracks.
    5_1_grt: setup worst slack -39.3 ps, total negative slack -177.9 ps, hold worst slack -44.7 ps

No gcell edge ran out of tracks. Apart from the three reset paths, five
paths from the hub to ``u_tile4``, ``u_tile2`` and ``u_tile1`` and one
from ``u_tile2`` missed by 5 to 39 ps, and the repair after the detailed
route closed all of them.

Repair had stopped at the reset paths in the first runs, which it cannot
close, and left crossbar paths at -69 ps with ``INVx1`` cells driving
15 fF at 240 ps edges. The top's settings now ask repair to close the other
ends all the same (see ``tools/README.rst``).

Detailed route
--------------

The first detailed route left 10,300 shorts on M7 over ``u_tile4`` and
``u_tile5`` after five rounds, two signal nets on one track over the whole
height of a tile, where the upper tiles' ports run down to the band. The
rounds stopped gaining after the second. A call that ends after one round
clears them in its closing step (34,027, 11,016, then 191 violations), and
a second call goes on from those wires to none. The route is made in these
two calls.

The first route also left 242 ``RightWayOnGridOnly`` markers on M4, one at
each port pin: the pin script had taken the track offset from the
technology LEF (0) while the platform's M4 tracks start at 12 nm. The pins
are now placed on the block's own track grid, as in the tile.

Repair on extracted wires after the route ran two rounds::

    RCX-0911 Round 2 kept: setup slack -27.551, total -75.332, hold slack -44.503, pins at or over limits 0.

Fill uses all three thresholds, because the top has SLVT cells. The band is
mostly empty at 10.4% use, so 4,046,018 fill cells go in and the final DEF
is 500 MB.

Results
-------

======================================== ================ ================
Figure                                    ``4_cts``        ``6_final``
======================================== ================ ================
setup worst slack (func, SS)              -32.8 ps         -23.8 ps
setup worst slack (func, FF)              +12.4 ps         +20.0 ps
hold worst slack (func, SS)               -49.4 ps         -40.8 ps
hold worst slack (func, FF)               -37.6 ps         -30.2 ps
setup worst slack (shift, SS)                              +872.2 ps
setup worst slack (shift, FF)                              +916.0 ps
hold worst slack (shift, SS / FF)                          -40.8 / -30.2 ps
failing endpoints (each check)            3                3 (reset paths)
cells (no taps and fill)                  83,398           90,726
cell area                                 12,497.5 um2     13,494.3 um2
router violations                                          0
unrouted nets                                              0
======================================== ================ ================

The ``6_final`` figures are from the flow's own extraction, the rest from
placement estimates. Hold repair added some 7,800 buffers, most of them on
the key stream inputs, whose hold at the edge registers asks for the
derate on the latency. The whole chain from the netlist took about 11
minutes on 8 threads, pictures included:

============================================= =========
Target                                         Time
============================================= =========
``floorplan-top``, ``place-top``, ``cts-top``  1.4 min
``grt-top``                                    1.5 min
``route-top``                                  3.2 min
``final-top`` (both modes' timing included)    2.6 min
``gds-top``                                    1.8 min
============================================= =========

The GDS holds the tiles as cells: the tile's own GDS is read first, and the
top's stream adds only what the tile's does not hold::

    merge: 140 cells from the tile, 393 in all, 8 tiles placed

Not checked here
----------------

The static drop of the grid, the clock-pin slew at TT and flat timing of
the tiles inside the top are left to the sign-off run.

Fifth and sixth routes
----------------------

The fourth whole sign-off run failed setup by 5.2 ps on two paths from
``u_tile6`` into the hub, which the flow's extraction read at +3.5 ps, and
IR drop at 4.70% against 2%. Three changes went into the next layout:

- M8 and M9 straps every 5.4 um a net instead of 21.6 um (1.6 um wide,
  1.1 um apart). The tiles draw about 3 W/mm2 (41.6 mW on 0.0132 mm2), and
  a bump fed some 8 mA along single 1.6 um straps. The feed points are now
  written from the floorplan's straps by ``make power-sources``, on every
  strap of the net under each 16 um pad.
- Setup margins of 10 ps in repair after the tree, on the global routes and
  on the routed wires (``route_setup_margin``), where they were 5 and 2.
- The scan entry registers joined the west-edge strip.

Run top_route_5 (first two changes, shift repair still last) came out at
-87.2 ps in the functional mode. The shift-mode slew repair, with its 10%
slew margin, had put ``BUFx2`` slew buffers onto crossbar nets that the
functional repair had just closed::

    load_slew42346/Y (BUFx2_ASAP7_75t_L)   38.41 fF  255.25 ps  100.22 ps
    load_slew53686/Y (BUFx2_ASAP7_75t_R)   14.55 fF  120.59 ps  126.23 ps
    ...  -87.22   slack (VIOLATED)   hub_out[3][107] of lane 1 to u_tile3

The scan entry register of chain 2 had also been placed 250 ps of
repeaters away from ``scan_in[2]`` (-2.8 ps). In run top_route_6 the shift
repair runs first and the functional repair last, and the scan entry
registers are in the edge strip.

======================================== ================ ================
Figure (flow's own extraction, SS)        top_route_5      top_route_6
======================================== ================ ================
setup worst slack, reset paths            -52.3 ps         -52.3 ps
setup worst slack, other paths            -87.2 ps         +12.9 ps
hold worst slack (reset paths)            -33.3 ps         -35.0 ps
cells                                     94,549           91,633
cell area                                 13,619.8 um2     13,465.4 um2
router violations                         0                0
======================================== ================ ================

After the reset paths, which the flow's timer reads without common-clock
credit, the worst functional path of top_route_6 is
``hub_in[5][3]`` of lane 0 into ``u_merge.result_data[0]`` at +12.9 ps,
and the tile-to-hub paths start at +18.7 ps. The layout is proved equal to
the RTL (``make equiv-top``, 72 s), and ``make floorplan-final-top``
passes with M8 and M9 straps on both nets. The whole chain from the
floorplan to the GDS took about 20 minutes on 8 threads.

Seventh to ninth routes: the grid for IR drop
---------------------------------------------

Sign-off run top_signoff_5 failed IR drop at 3.06% (VDD) and 2.76% (VSS),
with the peak at clock leaf buffers in the hub band and the tiles' pins at
13.8 to 16.2 mV. The flow's own solver (``make ir-probe-top``, script
``flow/lpm_cluster/ir_probe.tcl``) reproduced the band's peak on the same
cell, ``clkbuf_leaf_132_clk``, at 17.0 mV, with the tiles at their
sign-off power and the other cells at a global activity of 0.2 (386 mW in
all). Scaling one layer's resistance at a time to 1% gave the share of
each part of the grid:

================================= ============ ==============
Layers made nearly ideal           worst drop   tiles' pins
================================= ============ ==============
none (top_route_6)                 17.0 mV      2.3 to 3.7 mV
M1, M2 and V1 (cell rails)          7.1 mV      2.3 to 3.7 mV
M5 (band straps)                   10.5 mV      2.3 to 3.7 mV
V5                                 16.4 mV
M6 and V6                          13.8 mV      0.7 to 1.5 mV
M7 and V7                          16.6 mV      1.7 to 2.2 mV
M8, V8 and M9                      16.4 mV      1.5 to 2.8 mV
================================= ============ ==============

So the band's drop lay in the rails and the M5 straps: a rail point stood
up to 5.4 um from its M5 strap and an M5 strap up to 10.8 um from an M6
strap. Redrawn on the layout as a trial, M5 every 5.4 um and M6 every
10.8 um in the band gave 4.9 mV.

The tiles read far less in the probe than in sign-off. Sign-off's current
report (``ir/VDD.current.csv``) shows why: its solver draws each tile's
current from the middle of each of the tile's M6 supply pins, at the
tile's centre, and the current ran from there along the thin M6 pin to the
next M7 strap (about 2 mA on 4.6 um of M6). With OpenROAD's solver on
trial layouts that keep only the tiles, the tiles' worst drop was:

=========================================================== ========= =========
Trial grid (band straps as above in each)                    VDD       VSS
=========================================================== ========= =========
interleaved M7, M8-M9 vias 6 by 6 cuts                       17.3 mV   15.7 mV
M7 pairs 1.0 um within 0.9 um of each centre, 6 by 6 cuts     7.5 mV
M7 pairs 0.544 um within 0.7 um of each centre, 6 by 6 cuts   9.2 mV   10.3 mV
=========================================================== ========= =========

The three layouts routed from these grids:

- top_route_7: the band straps alone, with 6 by 6 cuts on the M7-M8 and
  M8-M9 vias. Routed clean at -49.7 ps, the reset's three port paths only.
- top_grt_8: M7 pairs of 1.0 um. They took a fifth of M7, the repair's
  overflow doubled (79,295) and hub-to-tile wires detoured (-225.5 ps at
  global route, ``hub_out`` of lane 2 into ``u_tile3``). Stopped there.
- top_route_9 (commit 4a343d1): M7 pairs of 0.544 um, VDD and VSS 0.3 um
  apart, full M7-M8 via arrays and 6 by 6 cuts on M8-M9.

======================================== ================ ================
Figure (flow's own extraction, SS)        top_route_6      top_route_9
======================================== ================ ================
setup worst slack, reset paths            -52.3 ps         -50.5 ps
setup worst slack, other paths            +12.9 ps         +10.2 ps
hold worst slack (reset paths)            -35.0 ps         -32.7 ps
cells                                     91,633           95,987
cell area                                 13,465.4 um2     13,671.9 um2
router violations                         0                0
own IR probe, VDD / VSS                   17.0 mV / -      4.6 / 4.8 mV
======================================== ================ ================

The next path after the reset's is ``u_tile6`` into ``hub_in[6][110]`` of
lane 3 at +10.2 ps. The whole chain from the floorplan to the GDS took
about 35 minutes on 8 threads, most of it in the pictures and the GDS
merge.

Tenth to twelfth routes
-----------------------

These layouts carry the RTL change of the record *RTL freeze*: ``key_ready``
and ``result_valid`` come straight from registers, so the reset's
port-to-port paths are gone.

- top_route_10 (commit 0922c60) was stopped in detailed routing. The new
  floorplan check (``make check-floorplan-top``), run on top_route_9, found
  the M7 pairs farther from the tiles' centres than the 0.7 um stated
  before: the VDD strap stood 0.862 um from the centres of ``u_tile1``,
  ``u_tile2``, ``u_tile5`` and ``u_tile7`` and 1.294 um from ``u_tile3``.
  The tiles' centres lie 3.08 to 3.94 um past a multiple of the 10.8 um
  pitch, not 3.5 to 3.9, and the pair's two centre lines are 0.844 um
  apart, so no offset can bring both nets nearer than 0.854 um to every
  tile. Commit 5cabe1a moves the pairs 0.44 um west, which does that, and
  the check holds the tiles to 0.9 um::

      pass: u_tile3 VDD: centre (705.078, 49.680) um, M7 strap at x 705.932 um from y 3.993 to 237.000, 0.854 um off (at most 0.9)
      pass: u_tile0 VSS: centre (252.342, 49.680) um, M7 strap at x 251.488 um from y 3.609 to 471.900, 0.854 um off (at most 0.9)

- top_route_11 (commit 5cabe1a, ECO stage of commit 2f5d53e) routed clean,
  but four inputs of the west-edge registers kept a hold miss that repair
  could not pad (RSZ-0066), at -58.2 ps at SS and -37.3 ps at FF::

      eco before: u_key_edge.word_valid[1]$_SDFF_PP0_/D    hold slack -58.2 setup slack 184.3
      [ERROR RSZ-3017] insertBufferBeforeLoad: ... net _051016_ is under dont_touch

  The direct-path step of the placement, written for the old port-to-port
  paths, kept the nets on both sides of the ``key_ready`` port buffer
  untouched, and inside the top ``key_ready``'s port net also feeds the
  gates that make ``word_valid`` and ``word_write``. Those gates' output
  nets were therefore untouched too. With no port-to-port path left, the
  step is gone (commit 002b064).
- top_route_12 (commit 002b064) routed with no negative path in the flow's
  timer, per mode and corner on the extracted wires.

The final report of the flow read the output paths of top_route_11 29 ps
worse than the per-mode timing of the same layout did. Its SDC was read
before the extraction, and the port budgets count from the register that
the SDC finds nearest the mean clock arrival when it is read. The final
report now reads the SDC again after the extraction (commit cc94e0a).

The slews that sign-off failed in top_signoff_6 were not missed by the
flow's extraction, which read them as high as sign-off did or higher
(377.0 against 350.4 ps at ``u_config.read_data[30]``, 368.6 against
368.7 ps at ``hub_in[2][84]`` of lane 2). Setting the cut layers' resistances changed
no slew by more than 0.001 ps. The repair on the routed wires ended with a
warning on both pins and nothing stopped the flow::

    RCX-0952 2 pin(s) are past their library's limit of slew or load ... the worst by 18 %: u_hub.u_config.read_data\[30\]$_DFF_P_/D

Both nets left ``u_tile2``'s edge through three buffers bunched at the
pin, then ran down over the tile to the die's bottom edge, about 104 um
along it, and back up over ``u_tile1``: some 300 um of wire for 107 um of
distance. A scripted ECO stage, ``5_3_eco`` (``flow/lpm_cluster/eco.tcl``,
``make eco-top``), now sits between the detailed route and the final
database. It extracts the routed top, takes every pin within
``route_slew_margin`` (10%) of a slew or load limit at SS in either mode,
sizes its driver up or buffers it, pads register inputs still below the
hold margin, legalizes only the new and resized cells, routes the touched
nets again and reports each pin and the worst slacks before and after. On
a copy of top_route_9 it took the two pins from 377.0 and 368.6 ps to 154.8
and 130.0 ps, and sign-off's electrical check then found no slew or load
over its limit. On top_route_12 it sized three drivers for the ten pins
within the margin::

    eco func  u_hub.g_lane[0].u_crossbar.hub_in[2][37]$_DFF_P_/D   max_slew  limit 320.0 before 292.7 after 194.2
    eco func  rebuffer20697/A                                      max_slew  limit 320.0 before 288.9 after 98.4
    eco slack func  after  setup slow 14.3 hold slow 20.5 setup fast 163.8 hold fast 8.7

======================================== ================== ================
Figure (flow's own extraction, per mode)  top_route_9        top_route_12
======================================== ================== ================
setup worst slack at SS                   -50.5 ps (reset)   +14.3 ps
setup worst slack, other paths            +10.2 ps           +14.3 ps
hold worst slack at FF                    -32.7 ps (reset)   +8.7 ps
hold worst slack at SS                                       +20.5 ps
shift setup at SS                                            +1,743.0 ps
cells                                     95,987             93,816
cell area                                 13,671.9 um2       13,510.4 um2
router violations                         0                  0
own IR probe, VDD / VSS                   4.6 / 4.8 mV       5.1 / 5.4 mV
======================================== ================== ================

The top_route_9 column is from its final report, which counted the
reset's paths; top_route_12's is from the per-mode reports
(``6_final.func.summary``, ``6_final.shift.summary``). The whole chain
from the floorplan to the GDS took about 41 minutes on 8 threads, 22 of
them in the route stage.

The ECO stage fails on leftovers
--------------------------------

The ECO stage used to report pins left within its margin without failing.
It now ends with an error, and writes no ``5_3_eco`` database, while any
pin in either mode is left within the margin. On the routed top of
top_route_12 at four threads it gave exactly the database it gave before
(the same DEF checksum), with no pin left. With ``route_slew_margin`` raised
to 30% on a copy of the settings, 433 pins qualified, sizing and buffering
brought all but 44 a mode under 70% of their limits, and the stage
stopped::

    eco: func, 44 pins left within the margin
    eco: shift, 44 pins left within the margin
    eco: FAIL, 88 pins left within the margin

That run also cost 91 ps of setup slack at SS in the functional mode
(+14.3 to -76.8 ps), which the per-mode timing after the final stage would
have failed on its own. The stage still judges slews at the slow corner
alone.
