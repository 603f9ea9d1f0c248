Flow check: supply pins, macros and the router's report
=======================================================

The requirements' section on CI asks the flow at full size to fail on an
illegal macro, an unconnected supply and a router DRC violation, and a
check that cannot run to fail. ``scripts/check_flow.py`` held bars for
``illegal_macros`` and ``unconnected_supply``, but no stage wrote either
key, and the final stage took the router's violation count as 0 when its
report was absent. Since commit 7395eb4:

- The final stage of each level (``flow/common/final.tcl``, which the ECO
  top's final stage runs too) writes ``unconnected_supply`` and
  ``illegal_macros`` to ``6_final.summary``, and ``ci.mk`` requires both at
  both levels beside ``drc`` and ``unrouted``.
- ``unconnected_supply`` counts the supply pins of every instance, memories
  and tiles included, that are on no net of their kind, and those that the
  power grid does not reach from the level's supply ports: the layout
  tool's connectivity check of the power grid, one net at a time, lists
  each such instance in a report, whose entries are counted. A report with
  an entry of another kind, or a check that fails without a report, leaves
  the key out, and the flow check then fails.
- ``illegal_macros`` counts the macros that are unplaced, turned off R0,
  MX, MY and R180, off the manufacturing grid, not wholly inside the core
  outline (the top's L included), or overlapping another macro. The
  master's symmetry is not asked for: the tile's abstract states none, and
  the top mirrors four tiles about the x axis by design.
- A missing router report stops the final stage before it writes
  anything, and the top's ECO stage stops when the route's report that it
  passes on is missing. The router writes the report when it is clean too
  (0 bytes).

The bad inputs (run flow_gate_1)
--------------------------------

Each case read the tile's rebuilt ``6_final.odb`` (commit 7395eb4, DEF
sha256 d7f06122), made one fault in a
scratch session, ran the two counts of ``flow/common/integrity.tcl`` and
wrote a summary that ``scripts/check_flow.py`` judged with the flow
check's ``--require`` list. The scratch script is not in the tree. What
the counts printed, and the check's exit::

    clean            VDD and VSS reach every pin; illegal macros: 0 of 8      exit 0
    cut_memory_vdd   186 VDD vias over g_lane[1].u_lane.u_bank.u_low removed:
                     net VDD misses 1 pins and leaves 55 shapes apart
                     FAIL: flow.lpm_tile.supply 1                             exit 1
    cell_off_net     _13283_/VDD taken off its net: on no POWER net
                     FAIL: flow.lpm_tile.supply 1                             exit 1
    macro_overlap    g_lane[1] low memory moved onto the high one:
                     overlaps (2 of 8); both nets miss 1 pin
                     FAIL: flow.lpm_tile.supply 2, FAIL: flow.lpm_tile.macros 2   exit 1
    macro_outside    g_lane[0] low memory moved to the die's corner:
                     outside the core (1 of 8); both nets miss 1 pin
                     FAIL: flow.lpm_tile.supply 2, FAIL: flow.lpm_tile.macros 1   exit 1
    macro_turned     g_lane[3] low memory turned R90: orientation R90, and
                     it overlaps g_lane[2]'s (2 of 8); the grid still reaches it
                     FAIL: flow.lpm_tile.macros 2                             exit 1
    summary without the two keys
                     FAIL: ... gives no unconnected_supply / illegal_macros   exit 1

The final stage run on a copy of the tile's ``5_route.odb`` without its
router report stopped at once (exit 1)::

    Error: final.tcl, 12 6_final: the router's report .../5_route.drc.rpt is missing

The same fault at the top (same run): on the top's ``6_final.odb`` from
the release build of commit f302382 (DEF sha256 242fe1cc, release 1.0's
top), the 880 VDD vias inside ``u_tile5``'s outline were removed, so that
no M7 strap reaches the tile's M6 supply pin::

    fault: 880 VDD vias inside u_tile5's outline removed
    unconnected supply: net VDD misses 1 pins and leaves 18 shapes apart
    unconnected supply: net VSS reaches every pin
    illegal macros: 0 of 8
    FAIL: flow.lpm_cluster.supply 1                                       exit 1

The grid check's report named the instance::

    violation type: Unconnected instance
        srcs: inst:u_tile5

The released layouts
--------------------

Each final stage of commit f302382 wrote 0 and 0, and no router
violation or unrouted net:

============================ =============== ==================== =================
Layout                        DEF sha256      Built by              Supply, macros
============================ =============== ==================== =================
tile ``6_final``              d7f06122        release build, CI     0, 0 of 8
top ``6_final`` (1.0)         242fe1cc        release build, CI     0, 0 of 8
ECO top ``6_final`` (1.1)     75e11447        release build         0, 0 of 8
============================ =============== ==================== =================

The top's DEF is release 1.0's and the ECO top's that of run top_eco_14.
No earlier record gives the tile's DEF checksum; it was the same in the
three builds of commit 7395eb4 or later (the working checkout and both
release clones), and the top built on its views is release 1.0's. The
layouts needed no change. CI at commit f302382
(clean clone, empty HOME) held both levels to the new keys::

    pass: flow.lpm_tile.drc 0
    pass: flow.lpm_tile.unrouted 0
    pass: flow.lpm_tile.supply 0
    pass: flow.lpm_tile.macros 0
    pass: flow.lpm_cluster.drc 0
    pass: flow.lpm_cluster.unrouted 0
    pass: flow.lpm_cluster.supply 0
    pass: flow.lpm_cluster.macros 0

CI does not build the ECO top. On the release run's build (commit
f302382, the three DEFs above), ``scripts/check_flow.py`` with the same
``--require`` list passed each level's summary::

    pass: flow.lpm_tile.supply 0
    pass: flow.lpm_tile.macros 0
    pass: flow.lpm_cluster.supply 0
    pass: flow.lpm_cluster.macros 0
    pass: flow.lpm_cluster_eco.supply 0
    pass: flow.lpm_cluster_eco.macros 0

with ``drc 0`` and ``unrouted 0`` at each, and exit 0 three times.
