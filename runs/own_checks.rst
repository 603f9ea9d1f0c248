Own sign-off checks
===================

The sign-off command leaves out flat timing across the hierarchy, the SLVT
share and the floorplan targets of the top. These are checked by the
project's own scripts, which ``make signoff-own`` runs. ``make signoff``
builds the tile to GDS, runs the tile's whole sign-off beside the top's
build, and then the top's whole sign-off beside every own check, the
equivalence of each level's routed netlist and the hand-off views with
their check. After the build every part runs with ``make -k``, so that one
failure does not hide the others, and make fails at the end if any of them
failed.

=========================== ================================= ====================================
Target                       Script                            Fails on
=========================== ================================= ====================================
``flat-timing-MODE-CORNER``  ``scripts/flat_timing.tcl``       negative setup or hold slack, a
                                                               missing file, a loaded net without
                                                               parasitics, no path found
``slvt-share``               ``scripts/slvt_share.py``         more than 25% SLVT among the
                                                               standard cells of a level, a missing
                                                               netlist, no standard cells
``floorplan-final-tile``     ``scripts/check_floorplan.tcl``   any floorplan or scan target of the
                                                               tile on its final DEF
``floorplan-final-top``,     ``scripts/check_floorplan_top``   any floorplan or scan target of the
``check-floorplan-top``      ``.tcl``                          top, on the final DEF, or on the
                                                               placed DEF in CI
=========================== ================================= ====================================

The top was not routed while these scripts were written, so the top's
results below come from its clock tree stage and are not sign-off figures.

Flat timing
-----------

Each session reads the tile's final netlist and the top's netlist, links
``lpm_cluster``, reads the top's SPEF and the tile's SPEF once for each of
``u_tile0`` to ``u_tile7`` with ``-path``, then the mode's SDC with the
clock tree built, and propagates the clocks. The memories inside the tiles
take the tile's 10% derate, since the top's SDC does not name them. One
corner is loaded a session (SS or FF libraries). It runs in OpenSTA, about
two and a half minutes and 4 GB a session at four threads.

OpenROAD was tried first. Its flat database has no ``u_tile0`` instance for
``read_spef -path`` (STA-0276), and with a hierarchical link the top's SPEF
left 3,864 drivers partly annotated at the tile pins. OpenSTA annotated
every loaded net.

The first runs crashed (exit 139) after the setup line. The worst path was
read again after the search for the failing endpoints, which had freed it.
The script now takes the endpoint name before the second search.

The tile's final netlist has 83 adder outputs (``CON``) in each copy that
drive nothing and have no SPEF net. They are counted apart and not failed::

    flat timing func slow: 0 loaded drivers unannotated (664 without loads), 0 partially annotated

First results, on the top's clock tree netlist (``4_cts.v``) with a SPEF
estimated from its placement, and the routed tile:

====== ======= ============== ============= =================================================
Mode    Corner  Setup (ps)     Hold (ps)     Worst setup endpoint
====== ======= ============== ============= =================================================
func    slow    -47.7          +17.4         ``result_valid[1]``
func    fast    +14.7          -1.1          ``result_valid[1]``
shift   slow    -658.1         +17.4         ``u_tile3/g_lane[1].u_lane.u_clock_gate.u_cell``
shift   fast    +910.7         -1.1          ``result_valid[1]``
====== ======= ============== ============= =================================================

All four sessions fail. The paths are in ``build/own/dev/flat_sta/``:

- ``rst_n`` to ``result_valid[1]`` carries four hold buffers at this stage
  (``hold37611`` to ``hold38381``). The flow's own clock tree report shows
  the same path as its worst (-35.5 ps).
- Both FF hold misses cross the tile boundary. The tile's ``read_value``
  registers in ``u_tile1`` drive ``u_hub.u_config.read_data[27:28]`` at the top
  through two cells, and their clock arrives 70 ps before the top register's.
  Only the flat run sees these paths with both clock trees.
- In shift at SS, ``scan_en`` reaches the enable of a clock gate in
  ``u_tile3`` 3.36 ns after the port, through 28 inverters and buffers at
  the top and seven buffers in the tile. With the 2 ns input budget that is
  658 ps late.

The SDC's port budgets count from the register nearest the mean clock
arrival. In a flat session that mean includes the 34,200 flip-flops of the
tiles, so the reference is a tile register (602 ps at SS) where the
top-level sign-off takes one of the top's own (about 534 ps). Port-to-port
paths, such as the one from ``rst_n``, do not depend on it.

Seen to fail:

====================================================== ============================================
Input                                                   Result
====================================================== ============================================
default files, top not routed                           ``FAIL: build/lpm_cluster/6_final.v is missing``
top netlist given, routed SPEF absent                   ``FAIL: build/lpm_cluster/6_final.spef is missing``
func SDC with the period cut from 709 to 500 ps         setup -256.7 ps, 21,187 failing endpoints, exit 1
====================================================== ============================================

No session has passed yet, so the passing exit is unseen.

SLVT share
----------

===================================== ======== ======= ======== ======= ========
Netlist                                Cells    LVT     RVT      SLVT    Share
===================================== ======== ======= ======== ======= ========
tile, ``6_final.v``                    16,774   4,322   12,452   0       0.00%
top, ``4_cts.v``                       83,375   8,515   70,351   4,509   5.41%
tile copy, every second RVT cell SLVT  16,774   4,322   6,226    6,226   37.12%
===================================== ======== ======= ======== ======= ========

The doctored copy (``build/own/slvt_bad/6_final.v``) failed with
``FAIL: build/own/slvt_bad/6_final.v has 37.12% SLVT cells, above 25%``.
``make slvt-share`` fails now, because the top's ``6_final.v`` does not
exist.

Floorplan of the top
--------------------

``scripts/check_floorplan_top.tcl`` passed on the top's placed DEF and on
its clock tree DEF::

    pass: outline is an L, notch from (478.656, 239.220) um
    pass: 7 channels of 9.828, 9.828, 9.828, 9.828, 10.260, 10.260, 10.260 um, at most 12.0 um allowed
    pass: 0 of 242 signal ports off the west edge
    pass: VDD straps on M1 M2 M3 M5 M6 M7 M8 M9, M8 and M9 on top expected
    pass: scan chain 0: 1930 top cells and 4 chains of u_tile0, first and last cell at x 9.9 and 9.9 um (at most 14.7), ends at scan_out[0]
    pass: chains hold 15446 of 15446 scan cells

The first trace stopped on three chains, where the stitched path passes a
``CKINVDCx20`` that timing repair had placed. The check follows that cell
as well as buffers and inverters.

Two doctored copies of the clock tree DEF failed:

============================================ ================================================================
Change                                        Result
============================================ ================================================================
``u_tile6`` turned to N, ``u_tile3`` 5 um     ``u_tile6 ... R0 in the northwest quarter, MX expected`` and
east                                          ``u_tile2-u_tile3 14.828`` over 12 um, exit 1
rectangular die, ``u_tile3`` moved into the   not an L, ``u_tile3`` in the northeast quarter and straddling
northeast quarter                             the notch, three tiles in the bottom row, exit 1
============================================ ================================================================

The wire layer test could not be tried on the top, which has no routed DEF
yet.

Floorplan of the tile, final DEF
--------------------------------

The tile's check stopped with a Tcl error at its wire layer test on the
routed DEF, because a wire has no shape list in Tcl. The wires are now read
with the wire decoder. On ``6_final.def`` every item passes, and a copy with
three M6 segments moved to M8 failed with ``FAIL: 2 nets with wires above M6``.

Other checks of the target
--------------------------

``check-withdrawn`` found nothing in 62 files. ``sim-xcheck`` (2 runs),
``sim-random-start`` (6 runs) and ``scan-tile`` (4 chains) passed.
``scan-top`` on the clock tree netlist stopped at the same inverter::

    FAIL: the scan path passes rebuffer1094 (CKINVDCx20_ASAP7_75t_R) at net1087

``scripts/scan_chains.py`` takes only buffers and inverters of the plain
kinds, so the scan shift of the top will fail until the repair keeps clock
inverters off the chains or the tracer follows them.

Run on the routed top
---------------------

``make -k signoff-own`` ran on the routed top of commit 5a8fabf (run
top_route_3) and the routed tile, and every target passed (exit 0). Flat
timing, one session for each mode and corner:

====== ======= ============== ============= =====================================================
Mode    Corner  Setup (ps)     Hold (ps)     Worst setup endpoint
====== ======= ============== ============= =====================================================
func    slow    +13.0          +18.1         ``u_hub.g_lane[2].u_crossbar.hub_out[5][106]``
func    fast    +47.7          +7.2          ``key_ready``
shift   slow    +699.8         +18.1         ``u_tile7/g_lane[1].u_lane.u_clock_gate.u_cell/SE``
shift   fast    +943.7         +7.2          ``key_ready``
====== ======= ============== ============= =====================================================

The worst hold in every session is the top register
``u_hub.g_lane[3].u_crossbar.hub_out[1][55]`` at its scan input. OpenSTA
credits the common clock path of the ``rst_n`` to ``key_ready`` and
``result_valid`` paths, as sign-off does, so they meet here (+47.7 ps
setup at FF) while the flow's own timer reads them at -45.2 ps. The
``scan_en`` tree meets the shift budget by 699.8 ps, where the clock tree
netlist had missed by 658 ps.

=========================== =========================================================
Check                        Result
=========================== =========================================================
``slvt-share``               tile 0.00%, top 14.33% (13,092 of 91,381 cells)
``floorplan-final-tile``     0 failures
``floorplan-final-top``      0 failures; each chain has its entry register, then
                             tile k's chains 0 to 3, then 1,930 or 1,931 top cells,
                             the last at x 9.1 to 10.1 um
``check-withdrawn``          70 files, 0 findings
``sim-xcheck``,              2 and 6 runs passed
``sim-random-start``
``scan-tile``                4 chains of 1,068 or 1,069 flip-flops
``scan-top``                 8 chains of 6,206 or 6,207 flip-flops, pattern seen after
                             as many shifts
=========================== =========================================================

``make equiv-top`` on the same routed netlist proved it equal to the RTL in
45 s, with the tiles' scan inputs compared as they stand.

The chain rule of ``scripts/check_floorplan_top.tcl`` (entry register, then
the tile's chains in order, then the top's cells) failed on the floorplan
database, where the chains are not yet stitched::

    FAIL: scan chain 0: 0 top cells before and 0 after the chains , last cell at x 1000000000.0 um (at most 14.7), ends at fans out to 0 scan inputs
    FAIL: chains hold 0 of 15454 scan cells
    check_floorplan_top: 9 failures

The same targets ran again on the routed top of run top_route_4 (commit
cca9788, edge registers' clock delayed, scan enables repaired), and every
one passed (exit 0):

====== ======= ============== ============= =====================================================
Mode    Corner  Setup (ps)     Hold (ps)     Worst setup endpoint
====== ======= ============== ============= =====================================================
func    slow    +3.1           +10.0         ``u_hub.g_lane[3].u_crossbar.hub_in[6][6]``
func    fast    +47.7          +5.5          ``key_ready``
shift   slow    +616.2         +10.0         ``u_tile7/g_lane[1].u_lane.u_clock_gate.u_cell/SE``
shift   fast    +943.7         +5.5          ``key_ready``
====== ======= ============== ============= =====================================================

The worst hold is now ``scan_in[1]`` into ``scan_entry[1]``. The SLVT share
of the top is 11.13% (10,078 of 90,528 cells), the floorplan checks of both
levels and the withdrawn-shape check found nothing, ``scan-top`` saw the
pattern on all 8 chains, and ``make equiv-top`` proved the routed netlist
equal to the RTL in 37 s.

The same checks ran on the routed top of run top_route_12 (commit
002b064, registered ``key_ready`` and ``result_valid``, the M7 pairs moved,
the ECO stage), beside the top's sign-off run top_signoff_7, and every one
passed:

====== ======= ============== ============= =====================================================
Mode    Corner  Setup (ps)     Hold (ps)     Worst setup endpoint
====== ======= ============== ============= =====================================================
func    slow    +13.9          +13.7         ``u_tile4/g_lane[3].u_lane.ti_context[15]``
func    fast    +165.2         +6.6          ``u_key_edge.second_table[7]``
shift   slow    +839.7         +13.7         ``u_tile3/g_lane[1].u_lane.u_clock_gate.u_cell/SE``
shift   fast    +1,735.7       +6.6          ``u_tile7/g_lane[1].u_lane.ti_context[48]/SE``
====== ======= ============== ============= =====================================================

The worst hold is ``rst_n`` into ``u_reset.edge_rst_n``. The SLVT share of
the top is 12.73% (11,939 of 93,816 cells) and of the tile 0.00%. The
floorplan checks of both levels passed, the top's with the new test of the
M7 pairs (16 lines, at most 0.854 um from a tile's centre). ``scan-top``
saw the pattern on all 8 chains (6,206 or 6,207 flip-flops each) and
``scan-tile`` on all 4. ``make equiv-top`` proved the routed netlist equal
to the RTL in 59 s. The four-state runs (``reset`` and ``wake``) and the six
random-start runs passed. The withdrawn-shape check read 85 files, the
hand-off folders and the top's merged GDS among them, and found nothing,
and the view check (``make check-views``) passed on both levels.
