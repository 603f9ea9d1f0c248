First synthesis at full size
============================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) against
the functional constraints, with LVT and RVT cells only. The tile instantiates
its eight ``fakeram_256x64`` macros from the derived memory set. The top reads
``lpm_tile`` as a black box. Cell counts come from ``scripts/cell_counts.py``
on the written netlists. Logic cells are all standard cells except buffers
and tie cells.

========================= ============= =============
Figure                     lpm_tile      lpm_cluster
========================= ============= =============
cells (with macros)        12,928        57,396
logic cells                12,914        56,880
flip-flops                 4,275         14,361
clock gates                4             4
buffers                    5             506
SLVT share                 0%            0%
standard cell area         2,055.9 um2   9,009.8 um2
macro area (Liberty)       5,503.8 um2   none
========================= ============= =============

The tile is at 45% of the planned 29,000 cells and the top at 151% of the
planned 38,000, both under the ceilings of the limits (58,000 and 76,000).
The tile count comes from commit 61a65e7. The top count comes from RTL that
was not yet committed, so it will move.

The tile's first run (RTL before commit 61a65e7) gave 12,967 cells and 4,255
flip-flops, and its estimate missed the clock by 93 ps on the paths from the
``ctx_out`` registers to the ports. The ports had been charged the depth of
the clock tree (about 155 ps), although their budgets count from the mean
clock arrival at the registers. The synthesis script now sets a zero clock
latency after reading the SDC, and the estimate meets the clock with 1 ps to
spare. Its latest path is cycle 3 of a lane (``r2_syndrome`` to
``r3_context``).

The top misses by 39 ps on the feed-through from ``rst_n`` to ``key_ready``
and ``result_valid``::

    Path from rst_n to key_ready: starts at 327.595, arrives at 414.057, is needed at 375.241, slack -38.816
       382.391    4.4892    38.230     3  BUFx2_ASAP7_75t_R (what drives the port, or its buffer)
       414.057    4.5187    20.360     2  AND2x4_ASAP7_75t_L (_072135_)

Both outputs are a register ANDed with the ``rst_n`` port, so the path
carries the 320 ps input delay and the 285 ps output delay in one cycle. That
leaves 83 ps after the setup uncertainty for two port buffers and the gate,
before any wire across the top. This needs an RTL or budget decision. The
layout cannot repair it.
