Release 1.1 signed off again at f95e9ed, with the response check
=================================================================

Commit cfc66d3 added the testbench's response check and the ``ecc``
case's six rounds of log reads under full load (the record *Response
slot*); f95e9ed adds its record. ``make signoff`` was run at f95e9ed from
a clean clone beside the locked limits, with an empty build folder and an
empty HOME. It ran from 18:07:30 to 20:44:36 on 2026-12-27 (9,426 s, 2 h
37 min) on the current build machine, and make exited 0.
``signoff/pending`` was empty.

The tile's final DEF (sha256 d7f06122), release 1.0's top (242fe1cc) and
the ECO top (75e11447) came out as in release 1.1, and each final stage
wrote ``unconnected_supply 0`` and ``illegal_macros 0``.

The tile (run tile_signoff_14)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 345 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO top (run top_eco_release_3)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 644 s
    PASS  frozen       7 of 7 items passed, 660 s
    PASS  slack        36 of 36 items passed, 4642 s
    PASS  ir           2 of 2 items passed, 6607 s
    PASS  routing      6 of 6 items passed, 7824 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lpm_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The main figures equal release 1.1's: tile setup +3.4 ps at SS, hold
+4.0 ps at FF, IR drop 0.54% VDD and 0.59% VSS, 41.56 mW; ECO top setup
+3.0 ps at SS, hold +8.6 ps at FF (+20.6 ps at SS), IR drop 1.2187% VDD
and 1.5806% VSS, 402.55 mW, 94,477 cells placed, [frozen] 701 added, 40
removed, none moved or resized, bench ``schedule`` 1,997 and its second
phase 1,998. The mutants are 29 of 30 and 18 of 20 control at the tile,
as before, and 29 of 30 and 18 of 20 control at the ECO top, where release
1.1's run had 28 of 30: ``lpm_placement.sv:86`` is now caught by
``test=ecc``, and the survivors are ``lpm_lane.sv:226`` and, in control,
``lpm_lane.sv:337`` and ``lpm_tile_config.sv:71``.

The own checks (run top_eco_own_release_3) all passed with release 1.1's
figures: flat timing func SS +3.2 / +10.3 ps, func FF +165.8 / +7.4 ps,
shift SS +836.1 / +10.3 ps, shift FF +1,736.0 / +7.4 ps, 0 failing
endpoints; SLVT share tile 0.00%, ECO top 13.04% (12,320 of 94,477);
``check_floorplan: 0 failures`` and ``check_floorplan_top: 0 failures``;
``SCAN PASS 4 chains`` and ``SCAN PASS 8 chains``; four-state ``PASS: 2
runs`` and random-start ``PASS: 6 runs``; equivalence of the tile's
routed netlist with the RTL (6 s) and of the ECO top's with the patched
RTL (25 s); the view check at both levels (960 and 242 pins, 18,013 and
98,398 SPEF nets); ``check_withdrawn: 83 files, 0 findings`` in the call,
and 97 files with no finding when run again in the clone afterwards.

Release 1.1, made again at 6c9cc29
==================================

Commit 6c9cc29 holds the flow check's scripts in their final form (the
record *Flow check*): after f302382 only the check's final-stage
dependencies and an unused branch changed, with run records and the
README. ``make signoff`` was run at that commit from a clean clone beside
the locked limits, with an empty build folder, on a replaced build
machine. It ran from 02:41:26 to 06:19:01 on 2026-12-27 (13,055 s, 3 h
38 min), and make exited 0. ``signoff/pending`` was empty. CI ran beside
it from 03:19 to 03:52.

The tile's final DEF (sha256 d7f06122), release 1.0's top (242fe1cc) and
the ECO top (75e11447) came out as in release 1.1, and each final stage
wrote ``unconnected_supply 0`` and ``illegal_macros 0``.

The tile (run tile_signoff_13, 431 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 427 s
    PASS  ir           2 of 2 items passed, 431 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO top (run top_eco_release_2, 10,975 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 847 s
    PASS  slack        36 of 36 items passed, 4026 s
    PASS  ir           2 of 2 items passed, 9146 s
    PASS  routing      6 of 6 items passed, 10975 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lpm_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every main figure equals release 1.1's: tile setup +3.4 ps at SS, hold
+4.0 ps at FF, IR drop 0.54% VDD and 0.59% VSS, 41.56 mW, mutants 29 of
30 and 18 of 20 control; ECO top setup +3.0 ps at SS, hold +8.6 ps at FF
(+20.6 ps at SS), IR drop 1.2187% VDD and 1.5806% VSS, 402.55 mW, 94,477
cells placed, [frozen] 701 added, 40 removed, none moved or resized,
4,726 nets rerouted, bench ``schedule`` 1,997 and its second phase 1,998,
mutants 28 of 30 and 18 of 20 control, with the same survivors.

The own checks (run top_eco_own_release_2) all passed with release 1.1's
figures: flat timing func SS +3.2 / +10.3 ps, func FF +165.8 / +7.4 ps,
shift SS +836.1 / +10.3 ps, shift FF +1,736.0 / +7.4 ps, 0 failing
endpoints; SLVT share tile 0.00%, ECO top 13.04% (12,320 of 94,477);
``check_floorplan: 0 failures`` and ``check_floorplan_top: 0 failures``
with every scan cell in a chain; ``SCAN PASS 4 chains`` and ``SCAN PASS
8 chains``; four-state ``PASS: 2 runs`` and random-start ``PASS: 6
runs``; equivalence of the tile's routed netlist with the RTL (7 s) and
of the ECO top's with the patched RTL (27 s); the view check at both
levels (960 and 242 pins, 18,013 and 98,398 SPEF nets);
``check_withdrawn: 83 files, 0 findings`` in the call, and 97 files with
no finding when run again in the clone afterwards.

Each level's timing views are written in a session of their own per
corner. In this build the tile's fast view gives clock-to-output arcs
from 122.6 ps and its slow view from 215.1 ps (smallest rising-edge
``cell_rise`` value in each file), so the fast view does not carry the
slow corner's delays.

Release 1.1
===========

Release 1.1 is commit f302382: release 1.0's layouts with the functional
ECO of the record *Top functional ECO* on its top. It was made from a
clean clone of that commit, with an empty build folder, by one call::

    make signoff

which ran from 20:47:52 on 2026-12-26 to 00:59:54 (15,122 s, 4 h 12 min),
and make exited 0. The kit, the tile and its views were built first, then
the tile's whole sign-off ran at six jobs beside the top's build and the
ECO, then the ECO top's whole sign-off at twelve jobs beside the own
checks, the equivalence of each level's routed netlist and the hand-off
views. Both sign-off runs carried the release bars (``--release``).
``signoff/pending`` was empty. An earlier start of the same commit from a
clone where the locked limits could not be compared was stopped after 40
minutes (release11_try1) and is not the release.

The tile's final DEF (d7f06122), release 1.0's top (242fe1cc) and the ECO
top (75e11447, that of run top_eco_14) came out as in their earlier
builds, and each final stage counted 0 unconnected supply pins and 0
illegal macros (the record *Flow check*).

Verdicts
--------

The tile (run tile_signoff_12, 618 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO top (run top_eco_release_1, 12,647 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 988 s
    PASS  slack        36 of 36 items passed, 6975 s
    PASS  ir           2 of 2 items passed, 10484 s
    PASS  routing      6 of 6 items passed, 12647 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lpm_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its main figures equal those of run top_eco_whole_1 on the same layout:
setup +3.0 ps at SS, hold +8.6 ps at FF (+20.6 ps at SS), IR drop 1.2187% VDD
and 1.5806% VSS, 402.55 mW, 13,574.1 um2 of cells, 94,477 cells placed,
[frozen] 701 cells added, 40 removed, none moved or resized, 4,726 nets
rerouted; bench ``schedule`` 1,997 and its second phase 1,998 results per
1,000 clocks, ``workload`` 2,000, latency 135 cycles, level 8 cycles;
mutants 28 of 30 and 18 of 20 control, with the survivors of
top_eco_mutants_1.

Own checks
----------

Every own check passed (run top_eco_own_release_1), with the figures of
top_eco_own_14:

============================== =========================================================================
Check                           Result
============================== =========================================================================
flat timing, func SS            setup +3.2 ps, hold +10.3 ps, 0 failing endpoints
flat timing, func FF            setup +165.8 ps, hold +7.4 ps, 0 failing endpoints
flat timing, shift SS           setup +836.1 ps, hold +10.3 ps, 0 failing endpoints
flat timing, shift FF           setup +1,736.0 ps, hold +7.4 ps, 0 failing endpoints
SLVT share                      tile 0.00% (0 of 16,774), ECO top 13.04% (12,320 of 94,477)
floorplan, tile and ECO top     ``check_floorplan: 0 failures``, ``check_floorplan_top: 0 failures``;
                                chains hold 4,275 of 4,275 and 15,460 of 15,460 top scan cells
withdrawn shape                 ``check_withdrawn: 83 files, 0 findings``
four-state, random-start        ``PASS: 2 runs``, ``PASS: 6 runs``
scan shift                      ``SCAN PASS 4 chains`` (4,275), ``SCAN PASS 8 chains`` (49,660)
equivalence                     tile 6_final.v equals the RTL (9 s), ECO top 6_final.v equals the
                                patched RTL (42 s)
hand-off views                  960 pins at the tile, 242 at the top; SPEF with all 18,013 and
                                98,398 nets
============================== =========================================================================

As in release 1.0, the withdrawn-shape check ran before the hand-off views
existed; run again in the same clone afterwards (``make
check-withdrawn``, outside the one call) it read 97 files with no finding.

Release 1.0
===========

Release 1.0 is commit 95c6124. It was made from a clean clone of that
commit, with an empty build folder, by one call::

    make signoff

which ran from 11:55:47 to 17:06:06 (18,619 s, 5 h 10 min), and make exited 0. The kit and the tile were
built first (two minutes), then the tile's whole sign-off ran at six jobs
beside the top's build, then the top's whole sign-off at twelve jobs beside
the project's own checks, the equivalence of each level's routed netlist
and the hand-off views. Both sign-off runs carried the release bars
(``--release``): nothing may be open, and every main figure is compared
with ``runs/signoff.csv``. ``signoff/pending`` was empty.

Both levels rebuilt the layouts that the earlier runs signed off or
measured. The tile's final DEF and the top's (sha256 242fe1cc, the same
after the ECO stage and the final stage) have the checksums of every
earlier build of them, the top's being that of run top_route_12.

Verdicts
--------

The tile (run tile_signoff_11, 849 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (run top_signoff_8, 15,735 s)::

    PASS  routing      6 of 6 items passed, 15735 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every own check passed. The lines that each printed:

============================== =========================================================================
Check                           Result
============================== =========================================================================
flat timing, func SS            setup +13.9 ps, hold +13.7 ps, 0 failing endpoints
flat timing, func FF            setup +165.2 ps, hold +6.6 ps, 0 failing endpoints
flat timing, shift SS           setup +839.7 ps, hold +13.7 ps, 0 failing endpoints
flat timing, shift FF           setup +1,735.7 ps, hold +6.6 ps, 0 failing endpoints
SLVT share                      tile 0.00% (0 of 16,774), top 12.73% (11,939 of 93,816)
floorplan, tile (final DEF)     ``check_floorplan: 0 failures``, 4 chains hold 4,275 of 4,275 scan cells
floorplan, top (final DEF)      ``check_floorplan_top: 0 failures``, 8 chains hold 15,454 of 15,454
                                top scan cells
withdrawn shape                 ``check_withdrawn: 73 files, 0 findings``
four-state runs                 ``reset``, ``wake``: ``PASS: 2 runs``
random-start runs               three seeds each of ``reset`` and ``wake``: ``PASS: 6 runs``
scan shift, tile                ``SCAN PASS 4 chains`` (4,275 scan flip-flops)
scan shift, top                 ``SCAN PASS 8 chains`` (49,654 scan flip-flops, the tiles' included)
equivalence                     tile 6_final.v equals the RTL (14 s), top 6_final.v equals the RTL (68 s)
hand-off views                  every LEF and Liberty pin list equals the netlist's ports (960 at the
                                tile, 242 at the top), and each SPEF names every net of its netlist
============================== =========================================================================

The withdrawn-shape check ran before the hand-off views existed, so it read
73 files. Run again in the same clone once the views were built (``make
check-withdrawn``, outside the one call), it read 85 files, the views and
the top's merged GDS among them, with no finding.

Against the README
------------------

Every figure that the README gave from runs top_signoff_7, tile_signoff_9
and top_route_12 came out the same in the release: the top's setup slack
+3.2 ps at SS, hold +8.6 ps at FF and +20.6 ps at SS, IR drop 1.22% and
1.58%, 402.35 mW, 13,510.4 um2 of cells, 93,816 cells placed; the tile's
+3.4 ps, +4.0 ps, 0.54% and 0.59%, 41.56 mW; the flat timing, SLVT share
and bench figures. Of the top's sign-off figures only the RTL simulation's
run time differs (4.2 s against 4.1 s). The README's table now names the
release's runs. The mutant figures are those of the release's commit; the
banks case changed afterwards catches one more at the top (run
top_function_1).
