Top functional ECO (release 1.1)
================================

Release 1.1 changes the lane that a key word joins (Interface document,
section Frame table and masks) by a functional ECO on release 1.0's routed
top (commit 95c6124, final DEF sha256 242fe1cc). The frozen RTL, model,
testbench and layout scripts stay as they are; the changes are the patches
in ``eco/``, which ``flow/eco.mk`` applies to a copy under
``build/eco/src``. The tile is not touched.

The flow of the ECO is: synthesis of the patched RTL as for the released top;
``scripts/eco_patch.py``, which finds the logic that the new netlist adds to
the released one; ``flow/lpm_cluster/function_eco.tcl``, which edits,
places, repairs and routes it on the released database; then the final
stage, the per-mode timing and the GDS as for the released top.

Model figures before the RTL
----------------------------

The throughput model of the reference model (``model/lpm_throughput.py`` in
the model patch) gives the testbench's release 1.0 figures exactly
(workload 2,000, all_tables 1,999, one_lane 500, schedule 1,678 results per
1,000 clocks). Random traffic over eight tables, each admitted by two lanes,
both key words valid every cycle, 8,000 lookups:

=================================== ======== ============ ===============
Case                                 Rule A   Rule B       Rule B,
                                     (1.0)    (current     registered
                                              counts)      (release 1.1)
=================================== ======== ============ ===============
schedule                             1,678    1,999        1,997
random, seeds 1, 2, 3                1,712,   1,999,       1,999,
                                     1,757,   1,999,       1,998,
                                     1,741    1,998        1,998
workload, all_tables, one_lane       2,000,   2,000,       2,000,
                                     1,999,   2,000,       2,000,
                                     500      500          500
=================================== ======== ============ ===============

Under rule A the intake is shared and in order, so a word whose lanes are
full stops the words behind it: in ``schedule`` every unadmitted word goes to
lane 0, whose queue is full in 21% of the cycles. Rule B keeps the queues
level. A variant in which word 1 avoids word 0's lane instead of counting
it gave the same figures within 1 per 1,000 clocks.

Attempts
--------

=========== ============================================ ========= ========= =========== ======================
Run          Patch                                         Cells     Removed   Setup SS,   Outcome
                                                           added               new paths
=========== ============================================ ========= ========= =========== ======================
top_eco_1    counts compared in the join's cycle; cones     534       110       -1,047.3    stopped after the
             of the 68 changed registers copied                                 (placed)    first route
top_eco_2    counts compared a cycle ahead (6 registers);   404 + 6   163       -228.2      not proved: order
             cones copied                                                                   registers unnamed
top_eco_3    nets rectified instead of cones copied         255 + 6   28        -381        repair stalled on a
                                                                                            port path
top_eco_4    second word formed beside the first's choice   233 + 6   18        -377.9      as top_eco_3
top_eco_5    ports left out of the session's repair;        233 + 6   18        -217.9      not equivalent
             SLVT swaps on failing paths
top_eco_6    a released net reused only if at most three    251 + 6   25        -78.0       not equivalent
             levels deeper than the new one
top_eco_7    patch checked on two fresh pattern sets        250 + 6   37        -109.5      proved equal to the
             (16,384 patterns each); a third repair                                         patched RTL
top_eco_8    repair may buffer released nets                250 + 6   37        +6.3        one released cell
                                                                                            moved by a site
top_eco_9    released cells set back before each           250 + 6   37        +4.8        six registers outside
             legalization                                                                   the scan chains
top_eco_10   new registers stitched into the scan chains    250 + 6   37        +4.0        the layout of
                                                                                            release 1.1
=========== ============================================ ========= ========= =========== ======================

The setup figures of top_eco_1 to top_eco_6 come from the stage's own
session (both corners, paths through the new cells); those of top_eco_7 to
top_eco_10 from the flow's per-mode timing of the final stage, one corner a
session.

top_eco_1. Comparing four 8-bit queue counts in the join's own cycle put
22 levels between ``push_first`` and ``room_two`` (1,047 ps short before
repair). The counts are now compared a cycle ahead from the queues' loads and
held in one register per pair of lanes, and word 1 avoids word 0's lane when
another fits; the model gives the same figures (table above).

top_eco_2. Copying the cones of the changed registers also copied the
intake's next-state logic behind the pop count, in small new cells far from
the intake (228 ps short after repair). The proof failed because the
reference synthesis of the proof left the order registers, written in a loop
over an unpacked array, without names (6 registers without partner); the
RTL now names one register per pair (``g_pair[k].lower_first``).

top_eco_3 and 4. The patch rectifies nets: a released net that, fed from a
net of the new netlist, makes every register input behind it right, so that
the released gates behind it stay. The two-corner session's port budgets
mixed the corners and showed ``result_data`` 394 ps short of setup and
``rst_n`` 436 ps short of hold on untouched paths, and the repair stalled on
them; the per-mode timing (one corner a session) had those paths met.

top_eco_5 and 6. With ports left out of the session's repair and cells on
the failing paths swapped to SLVT in place, top_eco_6 came to 78 ps short.
The proof then failed, and a fresh random seed showed why: 44 registers
differed from the new netlist. The rectification had been chosen on 4,096
patterns on which a wrong net can look right, since the rule change shows
only under rare combinations of masks, room and counts (1 to 139 differing
bits in 4,096). The patch is now chosen on 16,384 patterns and checked on
two fresh sets of 16,384; a net that fails the check is barred and the
registers behind it get their cones copied.

top_eco_7 and top_eco_8
-----------------------

The patch of top_eco_7 passed the check in its first build: 138 changed
register inputs, 17 rectified nets, 250 new cells and 6 new registers, 37
released cells removed, 73 released nets reused. The routed netlist of the
ECO stage is proved equal to the patched RTL by the own equivalence check::

    EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    PASS: lpm_cluster: .../5_4_function.v equals the RTL (45 s)

and the sign-off command's logic group passed on its final DEF (run
top_eco_logic_1): size, structure, equiv, crossings, rtl, and frozen 7 of
7, with cells_added 380, cells_removed 37, cells_resized 212 (the SLVT
swaps), cells_moved 0 and nets_rerouted 3,695. The six order registers
take the clock leaf of the nearest released register of the free clock.

Its per-mode timing read 109.5 ps short at SS, on a path that the ECO did
not change::

    Startpoint: u_hub.g_lane[3].u_queue.occupied[0]$_DFF_P_
    Endpoint: u_hub.g_lane[3].u_crossbar.place_to[0][2]$_DFF_P_
      58.96  774.55 ^ rebuffer10113/Y (BUFx3_ASAP7_75t_SL)
            -109.47   slack (VIOLATED)

The new order logic reads the queues' occupancy from across the hub, and
its load slowed the released buffer of ``occupied[0]``. The repair held
released nets as well as cells, so it could not take the new loads off.
top_eco_8 lets repair buffer released nets while released cells keep
their places and sizes. Same patch, the stage's own session (both
corners, ports left out):

========================== =========== =========== =========== ===========
Step                        top_eco_7   top_eco_7   top_eco_8   top_eco_8
                            setup SS    hold FF     setup SS    hold FF
========================== =========== =========== =========== ===========
placed and routed           -575.5                  -575.5
repaired (round 2)          -140.9      8.7         -2.3        8.7
SLVT swaps                  214 cells               9 cells
after the swaps             -109.5      3.8         +6.3        8.7
========================== =========== =========== =========== ===========

The flow's per-mode timing of the final stage, one corner a session:

=============== =========== =========== ===========
Figure           release     top_eco_7   top_eco_8
                 1.0
=============== =========== =========== ===========
setup SS, func   +14.3       -109.5      +6.3
hold SS, func    +20.5       +14.5       +20.5
setup FF, func   +163.8      +163.4      +163.8
hold FF, func    +8.7        +3.8        +8.7
=============== =========== =========== ===========

top_eco_8 to top_eco_10
-----------------------

The sign-off command's logic group on top_eco_8 (run top_eco_logic_2)
passed size, structure, equiv, crossings, rtl and the gate simulation (24
of 24), and failed [frozen] placement on one released cell::

    fail placement: 1 changes: _091825_ (was 411.264 187.38 R0, is 411.21 187.38 R0)

Repair had shifted the neighbour of a buffer that it inserted. From
top_eco_9 on, every released cell is set back to its released place before
each legalization, and the log names it::

    function eco: _091825_ set back from 411210 187380 to 411264 187380

top_eco_9 then passed [frozen] 7 of 7 (run top_eco_logic_3: cells_added
684, cells_removed 37, cells_resized 9, cells_moved 0, nets_rerouted
4,683). The own checks ran on top_eco_8 and the views on top_eco_9 (``make
signoff-beside``): flat timing at both corners in both modes passed (func
SS +6.5 ps setup and +10.2 ps hold, func FF +165.7 and +7.2, shift SS
+836.2, shift FF +1,735.8 and +7.2), SLVT 13.07% of the top's cells, the
withdrawn shape in none of 83 files, scan shift through the tile's 4 and
the top's 8 chains, equivalence of both levels' routed netlists with the
patched RTL, and the view check at both levels. The cluster's LEF and the
tile's views equal release 1.0's byte for byte. The floorplan and scan
check of the top failed::

    FAIL: 6 flip-flops without scan
    check_floorplan_top: 1 failures

The order registers were plain flip-flops. ``make`` rebuilt top_eco_9 from
the committed script during that run, and its DEF had the checksum of the
first build (e03076cf).

top_eco_10 creates each new register as a scan flip-flop and stitches it
into the chain of the released register whose clock leaf it takes, just
ahead of it; all six went into chain 5 (6,213 flip-flops, the others 6,206
and 6,207). On it (final DEF sha256 f1089e26):

================================ ===================================================
Check                             top_eco_10
================================ ===================================================
per-mode timing, func            setup SS +4.0 ps, hold SS +20.5, setup FF +163.6,
                                 hold FF +8.7 (release 1.0: +14.3, +20.5, +163.8,
                                 +8.7)
router violations, unrouted      0, 0
floorplan and scan check         ``check_floorplan_top: 0 failures``
scan shift                       ``SCAN PASS 8 chains``
equivalence with patched RTL     ``PASS: lpm_cluster: .../6_final.v equals the RTL``
flat timing, func SS             setup +4.0 ps, hold +9.7 ps
sign-off logic group             size, structure, equiv, crossings, rtl, frozen 7 of 7
(run top_eco_logic_4)            pass: cells_added 709, cells_removed 37,
                                 cells_resized 5, cells_moved 0, nets_rerouted 4,651
================================ ===================================================

Of the 709 cells added, 256 are the patch (250 cells and the 6 registers)
and the rest are the repair's buffers, on the new nets and on released nets
that the new logic loads. The 37 removed cells are release 1.0's logic of
the old choice that the patch left without loads, each listed under
``except`` in the [frozen] table with the reason, as are the 6 registers.

Not yet run on top_eco_10: the sign-off command's timing, layout and deck
groups, the own flat timing at FF and in shift mode, and the whole
sign-off with the release bars. A timing run on
top_eco_8 (run top_eco_timing_1) had not finished when this record was
written.

Sign-off timing on top_eco_8
----------------------------

The sign-off command's timing group on top_eco_8 (run top_eco_timing_1,
started before top_eco_9 and top_eco_10) passed slack (36 of 36), corners
(11 of 11) and electrical (13 of 13), and failed parasitics at every
corner::

    fail SS: 15 of 98382 loaded nets have no or partial parasitics (unrouted or open?):
      clknet_leaf_100_clk, clknet_leaf_97_clk, clknet_leaf_99_clk, eco_function_net_0,
      eco_function_net_129 and 10 more

The 15 nets are the six new registers' outputs, the three clock leaves
that took them, four patch nets and two repair nets: every one of them
ends on a new register. The sign-off command's own SPEF holds them with
their resistances and capacitances. The DEF that it extracts from names the
released registers with their brackets escaped and the new ones without::

    - u_hub.g_lane\[0\].u_crossbar.forward\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ...
    - u_hub.u_join.g_ahead[0].g_pair[1].lower_first$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ...

so the pins of the new registers do not match the netlist's names, and the
nets on them go unannotated. The ECO stage creates the registers under the
netlist's plain names; it must escape the brackets as the released names
are. The flow's own extraction annotated every loaded net (flat timing:
``0 loaded drivers unannotated``). The fix is the next step, with a
sign-off timing run on the ECO top after it. Its slack figures, for what they show with those nets
unannotated:

=============== ================= =========================================
Mode, corner     Setup, ps         Hold, ps
=============== ================= =========================================
func SS          +3.0 (u_tile6     +20.6
                 cfg_data[1], as
                 in release 1.0)
func FF          +162.4            +8.6
shift SS         +1,765.0          +20.6
shift FF         +2,084.9          +8.6
=============== ================= =========================================

Flat timing of top_eco_10 (own check, the flow's parasitics): func SS
+4.0 / +9.7 ps, func FF +165.5 / +7.1, shift SS +835.5 / +9.7.

top_eco_11 escapes the brackets of the new registers' names. Its netlist
file is byte for byte that of top_eco_10 (sha256 ebd07772), so the
equivalence proof of top_eco_10 holds for it, and its per-mode timing is
the same (func SS +4.0 ps setup, FF +8.7 ps hold). Its DEF now reads::

    - u_hub.u_join.g_ahead\[0\].g_pair\[1\].lower_first$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ...

The sign-off command's parasitics and [frozen] checks on it (run
top_eco_check_1) pass::

    PASS  frozen       7 of 7 items passed, 1005 s
    PASS  parasitics   3 of 3 items passed, 5276 s

No net is left unannotated at any corner in either mode, and the timing
sessions of that run read func SS +3.2 ps setup (``u_tile6/cfg_data[1]``,
as in release 1.0) and +20.6 ps hold, func FF +162.4 ps setup and +8.6 ps
hold. Its slack check itself was not part of the run.

Reproducibility of the patch
----------------------------

Run again after the session's last layout, the patch search gave another
set of rectified nets (40 cells removed in place of 37): it walked Python
sets, whose order follows the interpreter's string hashing, so ties fell
differently from one run to the next. Both patches passed their checks,
but ``make`` must rebuild one. The search now sorts what it walks and
breaks ties by name, and two runs with different hash seeds gave the same
patch byte for byte: 17 rectified nets, 252 cells and 6 registers added,
38 released cells removed. The [frozen] table's except list is written from
it. The ECO top that ``make`` now builds therefore differs from top_eco_11
in a few rectified nets; its timing, proof and sign-off come from the
release run, not from the runs above.

top_eco_12 to top_eco_14
------------------------

The first build of the deterministic patch (top_eco_12) stopped at the
second repair's legalization::

    function eco: _090329_ set back from 417474 184680 to 417420 184680
    [WARNING DPL-0005] Overlap check failed (1).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Repair had upsized a new cell and shifted its released neighbour by one
site. The neighbour went back to its released place as intended, but the
legalizer held every cell placed before the round, the upsized one too, so
the overlap had no way out. The legalization now locks only the released
cells, and new cells make way.

That build (top_eco_13) routed, but missed setup at SS by 32.9 ps on 64
endpoints after 198 SLVT swaps, all through one rectified net::

    u_hub.g_lane[1].u_queue.room_one$_DFF_P_/QN
      rebuffer, 10 new cells (eco_function_170 ... eco_function_236)
      _105386_/B ... 7 released cells ... u_hub.u_intake.read_slot[3][7]$_DFFE_PP_/D
      -32.9 ps

Two rectifications removed 25 mismatching bits each, and the search, now
sorted by name, took ``_056515_`` fed from the new net ``_058446_``. That
new net lies 12 levels deep in the new netlist and the released net 9
levels ahead of the registers, 21 in all. Run top_eco_10's patch, whose
choice had followed the string hashing, fed ``_062867_`` from ``_049023_``
instead (4 and 5 levels, 9 in all). Ties of equal gain now go to the
rectification with the fewest levels through the new net and on through
the released one, a property of the two netlists alone.

top_eco_14 (commit 35a07b1) takes ``_062867_`` again: 17 rectified nets,
251 cells and 6 registers added, 40 released cells removed, 73 released
nets reused. Run again on the same netlists after the sign-off run, the
search wrote the same edit script and report byte for byte. It met
timing at the second repair without a swap:

========================== =========== =========== ===========
Step, setup SS in session   top_eco_13  top_eco_14  top_eco_10
========================== =========== =========== ===========
placed and routed           -584.6      -576.9
repaired (round 2)          -88.2       +3.2
SLVT swaps                  198 cells   none
round 3                     -32.9       +3.2        +4.0
========================== =========== =========== ===========

The flow's per-mode timing of its final stage, one corner a session:

=============== =========== =========== ===========
Figure           release     top_eco_13  top_eco_14
                 1.0
=============== =========== =========== ===========
setup SS, func   +14.3       -32.9       +3.2
hold SS, func    +20.5       +20.5       +20.5
setup FF, func   +163.8      +163.3      +163.8
hold FF, func    +8.7        +8.7        +8.7
setup SS, shift  +1,765.6                +1,739.7
=============== =========== =========== ===========

Its worst path at SS is the one of top_eco_7, ``occupied[0]`` of lane 3 to
the crossbar, which the new logic loads. 0 router violations, 0 unrouted
nets, 13,574.1 um2 of cells, 94,477 cells; DEF sha256 75e11447, netlist
9fb59561. The [frozen] except list is written from its patch.

The own checks ran on top_eco_14 beside the sign-off command's whole run
(``make signoff-beside``) and all passed:

================================ ===================================================
Check                             top_eco_14
================================ ===================================================
flat timing, func SS              setup +3.2 ps, hold +10.3 ps, 0 failing endpoints
flat timing, func FF              setup +165.8 ps, hold +7.4 ps
flat timing, shift SS             setup +836.1 ps, hold +10.3 ps
flat timing, shift FF             setup +1,736.0 ps, hold +7.4 ps
SLVT share                        tile 0.00%, top 13.04% (12,320 of 94,477)
floorplan, tile and top           ``check_floorplan: 0 failures``,
                                  ``check_floorplan_top: 0 failures``
scan shift                        ``SCAN PASS 4 chains``, ``SCAN PASS 8 chains``
four-state, random-start          ``PASS: 2 runs``, ``PASS: 6 runs``
withdrawn shape                   ``check_withdrawn: 95 files, 0 findings``
equivalence                       tile 14 s; top: ``.../lpm_cluster_eco/6_final.v
                                  equals the RTL (62 s)``, the patched RTL
hand-off views                    960 pins at the tile, 242 at the top, SPEF with
                                  all 98,398 nets of the top's netlist
================================ ===================================================

The cluster's LEF and every view of the tile equal release 1.0's byte for
byte; the top's netlist, SPEF and Liberty change.

Whole sign-off of the ECO top
-----------------------------

The sign-off command's whole run on top_eco_14 (run top_eco_whole_1,
commit 35a07b1, twelve jobs, 16,021 s) passed every check::

    PASS  frozen       7 of 7 items passed, 1331 s
    PASS  slack        36 of 36 items passed, 9151 s
    PASS  ir           2 of 2 items passed, 13777 s
    PASS  routing      6 of 6 items passed, 16021 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It ran with ``--record``: the release bars compare every main figure with
``runs/signoff.csv``, which had no row for the ECO configuration, so a
release run before this one would have failed its record check. Its
figures beside release 1.0's (top_signoff_8):

=========================== ============= =============
Figure                       release 1.0   top_eco_whole_1
=========================== ============= =============
setup, func SS               +3.2 ps       +3.0 ps
hold, func FF                +8.6 ps       +8.6 ps
hold, func SS                +20.6 ps      +20.6 ps
IR drop, VDD and VSS         1.22%, 1.58%  1.22%, 1.58%
power at the workload        402.35 mW     402.55 mW
cells placed                 93,816        94,477
cell area                    13,510.4 um2  13,574.1 um2
synthesized cells            59,269        59,428
wire length                  2,482,071 um  2,488,550 um
timed endpoints              85,188        85,218
bench schedule, shared       1,678, 1,740  1,997, 1,998
mutants, control             27/30, 19/20  28/30, 18/20
=========================== ============= =============

[frozen]: 701 cells added (the patch's 257 and the repair's buffers), 40
removed, none resized or moved, 4,726 nets rerouted. The patch is 251
cells and 6 registers, under the few hundred that would need a reason
beyond the rule itself. The release run (``make signoff`` from a clean
clone) has not been made.

A reading of the patch search after that run found that its simulation
evaluated every gate fed only by registers and ports twice, and kept the
second place in its evaluation order, behind the gates that it feeds. The
values were right, but the order was not topological, so the depth walk
added for top_eco_14 had to skip such gates. The simulation now queues
each gate once. On top_eco_14's netlists the search writes the same edit
script and report byte for byte as before, so the layout and its sign-off
stand.

.. image:: lpm_cluster_eco_routed.png

The routed ECO top of top_eco_14, drawn from its final DEF by
``flow/lpm_cluster/routed_picture.tcl`` in the ECO stage of ``make``. At
this scale it cannot be told from release 1.0's top: the patch lies in the
hub band, and no released cell moved.
