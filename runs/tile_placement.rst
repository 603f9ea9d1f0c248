Tile placement
==============

Placement was timed at SS with ideal clocks, the setup and hold uncertainty,
derates of 5% on cells and nets and of 10% on the macros, the scan flip-flops
stitched and the four clock gates in place.

First run
---------

The first placement had no list of barred cells in the layout. Its
timing-driven repair inside global placement used SLVT cells and the weak
``xp`` cells (including ``HB1xp67`` as port buffers). It reached -24.5 ps.
The same list as in synthesis (no ``DFFHQx4``, no ``xp`` cells) and no SLVT
are now set in every layout session.

Second run
----------

With LVT and RVT only and no setup repair, the worst slack was -60.4 ps
(TNS -967 ps), on cycle 3 of lane 3::

    r2_syndrome[3]/QN  SDFHx4    64.5
    ... 13 gates of correction and match ...
    _18068_/Y          AND2x2   561.1   fanout 16
    fanout1747/Y       BUFx2    657.3   fanout 21, 16.7 fF
    _18104_/Y          AO32x1   706.4   r3_context[24]/D   slack -60.4

The logic depth is normal for the cycle. The miss came from a weak tree on the
select that steers the context fields at the end of the cycle, built by the
fanout repair. Setup repair on the placed wires was added after detailed
placement, followed by another detailed placement.

Current run
-----------

The scan chains are ordered after a first global placement, the port buffers
are inserted after stitching (so ``scan_in`` and ``scan_out`` get theirs),
``scan_en`` gets its own port buffer because case analysis holds it in the
functional mode, and the fanout repair builds its tree (260 nets of at most 24
enable pins).

============================= ========== ============
Figure                         Run 2      Current
============================= ========== ============
worst setup slack              -60.4 ps   +35.8 ps
total negative slack           -967 ps    0
worst hold slack (ideal)       -3.5 ps    +11.8 ps
standard cell area             not kept   2,508.9 um2
cells (without taps)           not kept   14,610
============================= ========== ============

The worst paths now are ``to_context`` to ``ctx_out`` (+35.8 ps, the 177 ps
share of the port cycle) and ``r2_context`` to ``r3_context`` in cycle 3
(+36.8 ps). The memory read path (``rd_out`` at 239.8 ps with the 10% derate)
has 67 ps to spare into ``r2_parity``.

Two runs from the same inputs wrote the same DEF, byte for byte.

The clock tree, hold at the fast corner, routing and the memories' 50 ps hold
at every corner are not checked yet. The hold figure above uses ideal clocks.
