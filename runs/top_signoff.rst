Top sign-off
============

The routed top (the record *Top clock tree and routing*) was signed off with ``signoff run
signoff/lpm_cluster.toml --record -j 8`` on the final DEF and the merged GDS,
in both modes (``func`` at 709 ps, ``shift`` at 5 ns) at SS, TT and FF. The
tiles are timed by their Liberty views, one for each corner. The typical
view was written for this run from the tile's final database in a session
of its own (``make views-tile-typical``). The bench is the cluster
testbench, which tests each tile where it stands. The supplies enter at
an area array of 16 um bumps on the M9 straps, each rail on a 43.2 um grid
with the other rail offset by half a pitch, five points a bump.

Verdict
-------

The run started at 00:35 and had not ended when this record was written
(02:05). Its printed results so far::

    PASS  lock, size, design, structure, bench, coverage, crossings, gatesim,
          grid, macros, lvs, placement, drc, parasitics, slack (36 of 36), corners
    FAIL  equiv        fail macros: 32 of 3928 macro inputs differ from the synthesised netlist
    FAIL  rtl          fail macros: 32 of 3928 macro inputs differ from the RTL
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between:
                       key_ready, result_valid[0], result_valid[1], rst_n

The routing, power, ir, clocks, sdc, constrained, exceptions, levels, goals
and record checks were still running at about 02:14, when the session that
had started the run stopped, which ended the run. It wrote no report, so
it has no verdict, and routing, power, IR drop, clocks, the SDC checks and
the record are unjudged at the top. With the four failures above it could
not have been PASS. A second run of the remaining timing, routing and logic
checks follows below where it ended in time.

Failing items
-------------

Logic
~~~~~

The 32 scan inputs of the tiles are tied low in the RTL and in the
synthesized netlist, and the layout stitches them into the chains::

    FAIL  equiv   fail macros: 32 of 3928 macro inputs differ from the synthesised netlist:
                  u_tile7/scan_in[0], u_tile7/scan_in[1], ... and 27 more
    FAIL  rtl     fail macros: 32 of 3928 macro inputs differ from the RTL: ...

The ``[[inserted]]`` entry named only the top's scan ports. It now names
``u_tile*/scan_in*`` as well, with the reason, and this was not yet rerun.

Function
~~~~~~~~

The top's mutants check misses its bar::

    FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught

=============================================== ==================================================
Place                                            Mutant that survived
=============================================== ==================================================
``rtl/lpm_key_intake.sv:90``                     ``write_first && write_slot[i]`` stuck at 1
``rtl/lpm_frame_table.sv:32``                    bit 0 of the entry read address inverted
``rtl/lpm_placement.sv:86``                      ``response_staged`` stuck at 0 in ``limit``
``rtl/lpm_hub.sv:264``                           ``queue_empty[3]`` stuck at 1 in ``lane_idle``
``rtl/lpm_lane.sv:226``                          ``update_pointer`` stuck at 1 (``u_tile6``)
=============================================== ==================================================

The control class survivor (``rtl/lpm_lane.sv:337``, ``~reset`` stuck at 0
before ``to_next``) leaves that class within its bar. These are misses of
the testbench, not of the layout.

After the run the config case gained a lane 3 mask write behind queued
lane 3 keys and lone second words through every intake position. A
mutants-only run on the same RTL (``build/signoff/ver3_mut``) then caught 27
of 30, with the ``lpm_hub.sv:264`` and ``lpm_key_intake.sv:90`` mutants
caught. The pending row was removed.

The three left were first taken to change only the cycle of placement or
the pointer of an ended walk. For two of them that holds. With the limit
of ``lpm_placement.sv:86`` stuck at 2, a cycle that stages a response can
place two keys instead of one, which moves result cycles but no value or
order; in the bench's cases two lanes were never eligible in such a cycle
(0 of 574 stagings in ``banks``). ``update_pointer`` stuck at 1 changes
the pointer only of a walk that has ended, and the tile's ``ctx_out`` shows
it but the cluster's ports do not. The third claim was wrong. The frame
table's read address mutant (``lpm_frame_table.sv:32``) reads entry 15 in
the cycle of entry 14, and every case wrote the same ring into all 16
entries, so the wrong entry routed alike. The ``banks`` case now gives lane
0 a last ring whose entries 7 and 15 take no new key and route by the
reversed ring; a copy of the RTL with this mutant then fails ``banks``
with misroute errors (``expected code 1 tag 221 value 0e76, got code 2``),
and the real RTL passes all 12 runs. The change came after release 1.0, so
the release run's mutant figures are from the earlier vectors.

Timing
~~~~~~

Sign-off's own extraction and timing, one mode and corner a session, read
(worst slack of each check, in ps):

======== ============ ============ ============ ============ ============ ============
Mode      setup SS     hold SS      setup TT     hold TT      setup FF     hold FF
======== ============ ============ ============ ============ ============ ============
func      +3.0         +22.5        (not read)   (not read)    +59.7        +8.2
shift     +936.6       +22.5        +948.7       +13.8        +955.7       +8.2
======== ============ ============ ============ ============ ============ ============

The worst setup path at SS is ``key_valid[0]`` into
``u_key_edge.first_table[4]``. The paths from ``rst_n`` to ``key_ready``
and ``result_valid``, which the flow's own timing reads as its only misses
(-23.8 ps setup at SS, -40.8 ps hold), meet both checks here (hold +22.8 ps
at SS and +9.0 ps at FF), because this timing credits the common clock path
of the two port references. The worst slew at a data pin is 306 ps against
the 320 ps limit at SS.

Electrical
~~~~~~~~~~

The reset and the two outputs that it gates have no port buffer, so that
the gate sits at the pins (see the placement record). Sign-off asks for a
buffer at every port that switches. Now that the sign-off timing credits
the common clock path of these port-to-port paths, port buffers fit their
83 ps, and the next layout gives them buffers again.

Not run or not judged
---------------------

The flat timing of the tiles inside the top was not run, and the top's
slack leaves out the paths inside the tiles, which their own sign-off
covers.

Second, partial run
-------------------

``signoff run signoff/lpm_cluster.toml --only
routing,clocks,sdc,constrained,exceptions,electrical,equiv -j 8`` was started
on the same layout at 02:24 to judge what the first run left open. Its
configuration still named ``u_tile*/scan_in*`` under ``[[inserted]]``,
which the command refuses because that entry takes top ports only::

    ERROR equiv        0 of 1 items passed, 114 s
            error run: [[inserted]] ports: u_tile*/scan_in* matches no port of the final netlist

The entry was taken back to the top's scan ports, and the stitched tile
scan inputs stay in ``signoff/pending``. The run was stopped at 02:55,
still extracting, before any other check reported, so routing, power, IR
drop, clocks, the SDC checks and the record remain unjudged at the top.

Third run
---------

The fixes for the first run's failures went in before it (commits 4cabc76
and 5a8fabf): the RTL joins the tiles' scan chains and layout inserts the
top's segment after them, and ``rst_n``, ``key_ready`` and
``result_valid`` get port buffers. The tile's own run was repeated first
(run tile_signoff_5, PASS). The third whole run of the top (run
top_signoff_3, layout of run top_route_3) took 153 minutes at eight jobs
and ended::

    SIGNOFF FAIL lpm_cluster (not signed off): 24 passed; failed: power, ir, parasitics, clocks, electrical, record

Equiv, rtl, routing (first judged here), drc, lvs, slack (36 of 36), sdc,
constrained, exceptions, levels, goals and mutants passed. The worst
setup is +20.6 ps at SS (``scan_in[3]`` into ``scan_entry[3]``), the reset
paths read +21.6 ps setup at SS and +20.3 ps hold at FF with their port
buffers, and the worst hold is +6.6 ps at FF on a crossbar scan input.

The failures had three causes.

Port buffers named with a bus index. The port buffers were named
``result_valid[0]_port4`` and ``result_valid[1]_port3``. The sign-off's
reader took the bracket for a bus bit, so four nets kept no parasitics and
power and IR drop could not run::

    fail SS: 4 of 95302 loaded nets have no or partial parasitics (unrouted or open?): result_valid[0], result_valid[1], ...
    error run: the parasitics do not fit the layout (instance result_valid\[0\]_port4:Y not found)

The flow names them ``result_valid_0_port`` and so on (commit 4f5c087).

Slews on the scan_en tree. Thirty scan enables and tree buffer inputs in
the crossbar lanes 1 and 2 were over the 320 ps limit in both modes::

    fail slew/func/SS: 30 pins over; worst u_hub.g_lane[1].u_crossbar.hub_in[5][77]$_DFF_P_/SE 0.4199 ns (at most 0.32)

One branch, a ``BUFx2`` driving nine enables over 140 um, read 131 ps on
the global routes and 438 ps with the routed extraction. The functional
mode holds ``scan_en`` by case analysis, and the flow's repairs after
routing ran in that mode, so they never saw these nets. The routed stage
now repairs limits once more against the shift mode's constraints. The
first try of it found nothing, because reading the shift SDC kept the
functional case analysis on ``scan_en``; with that lifted by hand it found
the same 30 pins and buffered them (commit cca9788).

Port skew. The edge registers beside the west-edge clock pin were clocked
too early::

    fail port_skew/func/SS/clk: 0.042426 ns (at most 0.03545), u_key_edge.word_data[65]$_DFF_P_/CLK at 0.4461, mean 0.4885; 260 of 266 port registers over

The tree builder and the global route's estimate had them level with the
other registers (510.5 ps against a mean of 507.8 ps at SS). The flow's own
extraction of the routed top put them 39.1 ps early at SS and 23.2 ps at
FF. Each of the nine leaf buffers that clock edge registers now gets one
``BUFx4`` ahead of it, after the tree repair on the global routes
(commit cca9788). On the next routed top the flow's extraction reads:

================================== ============ ============
Edge registers against the mean     SS           FF
================================== ============ ============
before (run top_route_3)            -39.1 ps     -23.2 ps
after (run top_route_4)             -18.3 ps     -11.1 ps
================================== ============ ============

The flow's worst setup outside the reset paths went from +12.9 to +3.5 ps
(``u_tile6`` into the hub's lane 3 input registers).

Record. A first run at a level has nothing to compare with::

    error run: runs/signoff.csv has no row for lpm_cluster: run once with --record, and commit it

The next run is made with ``--record``.

Fourth run
----------

The fourth whole run (run top_signoff_4, commit 4ab21f4, layout of run
top_route_4) was made with ``--record`` and took 153 minutes at twelve
jobs. It ended::

    SIGNOFF FAIL lpm_cluster (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Clocks, electrical, parasitics and power now pass, with equiv, rtl,
routing, drc, lvs, mutants, gatesim, levels and the SDC checks. Power is
399.7 mW, each tile counting the 41.56 mW of its own run, and the figures
are written to ``runs/signoff.csv``. Two checks fail::

    fail setup/func/SS: -0.005203 ns (at least 0), u_tile6/ctx_out[395] to u_hub.g_lane[3].u_crossbar.hub_in[6][59]$_DFF_P_/D; 2 of 34796 endpoints miss, by 0.007907 ns in all
    fail drop/VDD: 4.7029 % (at most 2), 32.9 mV at u_tile2 (554.31, 50.037)
    fail drop/VSS: 4.6866 % (at most 2), 32.8 mV at u_tile2 (554.31, 49.653)

The setup miss starts at a tile output that drives 36 fF into an
``INVx1_ASAP7_75t_R`` (177 ps); the flow's own extraction read this path at
+3.5 ps and flat timing at +3.1 ps, so both are some 8 ps more hopeful than
sign-off here. A larger first stage would close it. The IR drop is the
top's first judgement; its peak lies inside ``u_tile2`` and has not been
diagnosed. Both are listed in ``signoff/pending``. Worst hold is +9.8 ps.

Fifth run
---------

The fifth whole run (run top_signoff_5, commit 97fb15a, layout of run
top_route_6) was made with ``--record`` at twelve jobs. The layout has
M8 and M9 straps every 5.4 um a net, feed points on every strap under each
bump (``make power-sources``), 10 ps of setup in hand in the repairs, and
the functional repair after the shift-mode one (the record *Top clock tree and routing*).

Setup now passes at every corner, with the tile-to-hub path that failed
before now the worst, at +20.5 ps::

    func  SS  setup +20.5 ps  hold +17.8 ps   u_tile2 to u_hub.g_lane[0].u_crossbar.hub_in[2][79]
    func  TT  setup +39.3 ps  hold +10.3 ps
    func  FF  setup +48.2 ps  hold  +3.9 ps
    shift SS  setup +918.6 ps

IR drop still fails, though it fell by a third::

    FAIL  ir           0 of 2 items passed, 11564 s
        fail drop/VDD: 3.0577 % (at most 2), 21.4 mV at clkbuf_leaf_132_clk (387.072, 179.01)
        fail drop/VSS: 2.7587 % (at most 2), 19.3 mV at clkbuf_leaf_170_clk (430.434, 152.82)

========================== ================== ==================
Worst drop                  top_signoff_4      top_signoff_5
========================== ================== ==================
VDD                         4.70% (u_tile2)    3.06% (hub band)
VSS                         4.69% (u_tile2)    2.76% (hub band)
VDD at the tiles' pins      32.9 mV            13.8 to 16.2 mV
========================== ================== ==================

The peak has moved from the tiles to clock leaf buffers in the hub band,
where the cell rails are fed by M5 straps every 10.8 um and M6 straps every
21.6 um. The tiles' pins still read 2.0 to 2.3%. Neither part has been
analysed further, and both drops are listed in ``signoff/pending``. The
next step is to read ``ir/VDD.current.csv`` by layer, to see how much of
the drop lies in M7 and its vias and how much in the band's lower straps.

Passed so far, in this order: lock, size, structure, design, bench,
coverage, equiv, rtl, gatesim, mutants, crossings, placement, lvs, grid,
drc, macros, power, electrical, parasitics, slack, corners, exceptions,
clocks, constrained and sdc. Routing, levels, goals and record had not
reported at the end of the session, so the run has no verdict here.

Sixth run
---------

The sixth whole run (run top_signoff_6, commit 4a343d1, layout of run
top_route_9) was started with ``--record`` at twelve jobs at 22:07. The
grid now has M5 every 5.4 um and M6 every 10.8 um in the band, M7 in
VDD-VSS pairs that pass within 0.7 um of each tile's centre, and M8-M9 vias
of at most 6 by 6 cuts (the record *Top clock tree and routing*). With 4.4 million fewer
cuts, the grid check reported 2,807 s after the start (5,055 s in run 5).

IR drop now meets its 2% on both rails::

    FAIL  ir           2 of 4 items passed, 9877 s
        fail pending/drop/VDD: nothing fails under the pending row lpm_cluster:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row lpm_cluster:ir:drop/VSS: remove the row

The two failing items are the stale pending rows, which are now removed.
The solver's own reports in the run's ``ir`` folder read::

    Net VDD  Worstcase IR drop: 9.89e-03 V   Percentage drop: 1.41 %
    Net VSS  Worstcase IR drop: 1.11e-02 V   Percentage drop: 1.58 %

========================== ================== ================== ==================
Worst drop                  top_signoff_4      top_signoff_5      top_signoff_6
========================== ================== ================== ==================
VDD                         4.70% (u_tile2)    3.06% (hub band)   1.41% (u_tile2)
VSS                         4.69% (u_tile2)    2.76% (hub band)   1.58% (u_tile3)
worst in the hub band       -                  21.4 mV            5.8 mV (VDD), 6.2 mV (VSS)
tiles' pins                 32.9 mV            13.8 to 16.2 mV    6.6 to 9.9 mV (VDD), 6.1 to 11.1 mV (VSS)
========================== ================== ================== ==================

A tile's own drop was 0.59% in its own run (tile_signoff_6), so the two
levels together stay under the 3% of the specification.

The electrical check fails on two slews at SS, in both modes::

    FAIL  electrical   11 of 13 items passed, 10813 s
        fail slew/func/SS: 2 pins over; worst u_hub.g_lane[2].u_crossbar.hub_in[2][84]$_DFF_P_/D 0.3679 ns (at most 0.32), u_hub.u_config.read_data[30]$_DFF_P_/D 0.3499 ns (at most 0.32)
        fail slew/shift/SS: the same two pins

These two nets are new misses of this layout (top_signoff_5 passed
electrical); both are listed in ``signoff/pending`` and want an ECO on the
routed database. Slack (36 of 36), parasitics and corners pass.

Passed before the record was written (seconds from the start): lock (0),
size (198), design (199), structure (204), bench (232), coverage (272),
equiv (346), rtl (749), gatesim (752), mutants (997), crossings (1014),
grid (2807), power (5062), drc (5426), lvs (6113), macros (7714),
placement (9968), parasitics (10825), slack (10829), corners (10829). The
routing, exceptions, clocks, constrained, sdc, levels, goals and record
checks had not reported when the run was stopped at 01:13, at the end
of the session, so the run has no verdict, and its power and timing figures
are not in ``runs/signoff.csv``. On the same layout the project's flat
timing (``make flat-timing``) read +12.7 ps setup at SS and +5.6 ps hold
at FF, and ``make equiv-top`` proved the final netlist equal to the RTL
(71 s).

Seventh run
-----------

The seventh whole run (run top_signoff_7, commit 49d8ddd, layout of run
top_route_12) was started with ``--record`` at twelve jobs at 05:01, with
``signoff/pending`` empty. Its layout carries the registered ``key_ready``
and ``result_valid`` (the record *RTL freeze*), the M7 pairs moved 0.44 um
west so that both nets pass within 0.854 um of every tile's centre (the
sixth run's record said 0.7 um, but the new floorplan check measured up to
1.294 um on that layout), and the ECO stage after the detailed route (the
record *Top clock tree and routing*).

The run ended at 09:42 with one failing check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lpm_tile: build/signoff/lpm_tile/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL lpm_cluster (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check reads the tile's own sign-off report, which was then that
of tile_signoff_8, failed on its gate-level runs by a testbench fault that
commit 16bfa76 fixed (the record *Tile sign-off*). Every other check
passed, in this order (seconds from the start): lock (0), size (184), structure (188), design (193), bench (217), coverage (239), equiv (323), placement (632), rtl (674), gatesim (745), crossings (861), mutants (959), grid (5121), drc (5628), macros (6171), lvs (6482), electrical (8164), parasitics (8176), slack (8179), corners (8180), power (9333), exceptions (12274), constrained (12275), clocks (12276), sdc (12276), ir (13427), routing (15706), goals (0).
The run wrote its figures to ``runs/signoff.csv``.

Electrical, which failed the sixth run on two slews, passes, and no slew
at SS in either mode reaches 290 ps::

    PASS  electrical   13 of 13 items passed, 8164 s

==================== ============== ============== ==============
Mode and corner       Setup (ps)     Hold (ps)      Worst slew (ps)
==================== ============== ============== ==============
func SS               +3.2           +20.6          285.0
func TT               +112.1         +14.0          260.2
func FF               +162.5         +8.6           254.8
shift SS              +1,765.6       +20.6          285.0
shift TT              +1,975.8       +14.0          260.2
shift FF              +2,086.1       +8.6           254.8
==================== ============== ============== ==============

The worst setup path runs from ``u_hub.u_config.cfg_data[1]`` into
``u_tile6``. The flow's own timer read +14.3 ps on the same layout, one
corner a session, and flat timing +13.9 ps.

IR drop, from the solver's reports in the run's ``ir`` folder::

    Net VDD  Worstcase IR drop: 8.53e-03 V   Percentage drop: 1.22 %
    Net VSS  Worstcase IR drop: 1.11e-02 V   Percentage drop: 1.58 %

against 9.89 mV (1.41%) and 11.1 mV (1.58%) in the sixth run. Power at the
workload is 402.35 mW, with each tile counted at the 41.56 mW of its own
run. The whole run took 4 hours 41 minutes at twelve jobs; the routing
check reported last among the layout checks, at 15,706 s.

After tile_signoff_9 passed, the levels check alone was run on the same
top layout (``--only levels``, its own output folder) and passed::

    PASS  levels       1 of 1 items passed, 184 s

That is no whole run: the top's verdict stays the FAIL of top_signoff_7
until a whole run on the current commit gives its own.

Eighth run, release 1.0
-----------------------

The eighth whole run (run top_signoff_8, commit 95c6124) is the top's run
in release 1.0: a clean clone with an empty build folder, ``make signoff``,
the release bars (``--release``), twelve jobs, with the project's own
checks beside it and the tile's release run (tile_signoff_11) passed
before it. The layout is that of run top_route_12 (the same DEF checksum).
It ran from 12:43 to 17:06 (15,735 s)::

    PASS  routing      6 of 6 items passed, 15735 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
Figure                           top_signoff_7    top_signoff_8
=============================== ================ ================
setup at SS                      +3.2 ps          +3.2 ps
hold at FF, at SS                +8.6, +20.6 ps   +8.6, +20.6 ps
worst slew at SS                 285.0 ps         285.0 ps
IR drop VDD, VSS                 1.22%, 1.58%     1.22%, 1.58%
power at the workload            402.35 mW        402.35 mW
mutants, all and control         27/30, 19/20     27/30, 19/20
levels                           FAIL             PASS
verdict                          SIGNOFF FAIL     SIGNOFF PASS
=============================== ================ ================

The levels check, the only miss of the seventh run, now reads the tile's
release run. Every main figure lies within the bounds of the record that
the seventh run wrote.
