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
