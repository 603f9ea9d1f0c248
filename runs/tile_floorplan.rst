Tile outline
============

The outline is computed by ``flow/lpm_tile/floorplan.tcl`` from the
synthesized netlist, with the scan flip-flops counted at their final size.

========================================== ============
Figure                                      Value
========================================== ============
standard cells after the scan swap          2,367.6 um2
macros (8 x 16.72 x 42 um, LEF)             5,617.9 um2
core height for 62% at 1.5:1                92.57 um
stacked macro pair with 2 um halos          88.00 um
core (rounded to row pairs)                 139.86 x 92.88 um
die (0.54 um margin)                        140.94 x 93.96 um
utilization at the floorplan                61.5%
utilization after placement                 62.9%
========================================== ============

The 62% height binds, with 4.6 um above the macro stack (88 um), so the
stack fits without a change of the slice. The 0.54 um core margin keeps the
M1 and M2 rails off the die edge. Without it the rails ended on the edge and
became 72 extra supply pin shapes on M2.

The four lane slices are 34.97 um wide. The macro stacks of lanes 0 and 3 sit
on the west and east edges, and those of lanes 1 and 2 back to back in the
middle, each turned so that its pin edge faces its own engine. Lanes 0 and 1
share the engine column from 19.3 to 51.7 um, and lanes 2 and 3 the column
from 89.4 to 121.8 um. No row segment beside a macro is shorter than 32 um,
so every row gets taps (25 um apart).

Every port is on the north edge on M5, on every other track (0.096 um). Each
lane's 226 ports (its context bits in and out, interleaved, and its scan pair)
take 21.6 um above the middle of its slice. The 56 shared ports (the clock among them) sit at the
middle of the tile.

The floorplan check was run on a copy of the placed DEF in which the lower
macro of lane 0 had been turned from MY to R0. It failed as expected::

    FAIL: g_lane\[0\].u_lane.u_bank.u_low (R0) pins face west, lane 0 engine centre at x 26.1 um
    check_floorplan: 1 failures
