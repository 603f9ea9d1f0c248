Tile clock tree
===============

The tile's tree is built from the placed database with both corners loaded
(SS and FF, the memories' typical view at both) and clock wires estimated as
M5. The eight memories are taken off the clock before the tree is built and
joined again afterwards through the bank clock tap, so that the tree builder
balances the 4,275 scan flip-flops and the four lane clock gates alone. The
constraints are then read again with the tree in place, so that the port
delays count from the mean clock arrival, and setup and hold are repaired at
both corners. Hold on the shift paths (``QN`` to ``SI``) is repaired in a
separate step with the functional case analysis on ``scan_en`` lifted.

Bank clock tap
--------------

The tap as built has a root buffer (``BUFx16f``) at the clock pin on the
port's net, beside the register tree's root, and one ``BUFx12f`` for each
lane's pair of macros, beside the pair's pin edge and on an M5 supply strap.
That is two levels of buffers against the register tree's three or four.

Six layouts were timed on the placed tile. The first five rows come from
the first placement, before the pins were moved onto the routing tracks, and
the last two from the final one.

=================================================== ============ ============
Layout of the tap                                    tap at SS    tap at FF
=================================================== ============ ============
shared root at the macros, one buffer a lane         30.9 ps      15.9 ps
one buffer a lane on the tree root's output          29.3 ps      7.8 ps
one buffer at the clock pin for all eight macros     -53.5 ps     -70.4 ps
one buffer a lane, all four at the clock pin         47.2 ps      5.3 ps
one buffer a lane beside its pair, on the port net   76.6 ps      35.1 ps
the same, final placement                            88.4 ps      47.1 ps
root at the clock pin, one buffer a lane (kept)      42.8 ps      17.6 ps
=================================================== ============ ============

The wire from the clock pin to the macros, up to about 110 um, decides the
fast-corner figure. Behind a buffer its RC delay is the same at both
corners, so it eats most of the tap at FF. Put on the port's net, ahead of
both the tap and the register tree, it gave the largest tap, but it loaded
the port with 28 fF: the clock edge at the tree's root slowed to 122 ps and
the mean register arrival at SS grew to 224 ps. The 5% derate then costs the
ports' paths about 4 ps more on each side, because a port's delay counts from
a register's clock pin and no common clock path is credited. With that
layout the routed tile missed setup at sign-off by 1.2 ps on ``ctx_in[440]``::

    0.0564    0.0564 ^ clk (in)                    28.5 fF, slew 122 ps
    0.0500    0.1064 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
    ...
                      -0.0012   slack (VIOLATED)

The root buffer at the pin keeps the port's net to two loads. The register
tree's mean arrival fell from 224 ps to 171 ps at SS, and the tap fell to
17.6 ps at FF, below the 28 ps that the design review planned. Hold
repair makes up the rest on the bank inputs, as the specification allows:
67 hold buffers stand in front of the 592 bank inputs.

Figures
-------

Figures at the clock tree stage come from placement estimates. The last
column is from the routed tile with extracted parasitics.

========================================== ============== ==============
Figure                                      4_cts          6_final
========================================== ============== ==============
register insertion delay, SS (mean)         171.4 ps       162.6 ps
register arrival spread, SS                 8.2 ps         9.2 ps
register insertion delay, FF (mean)         100.4 ps       95.9 ps
register arrival spread, FF                 14.8 ps        16.1 ps
bank clock tap, SS                          42.8 ps        44.6 ps
bank clock tap, FF                          17.6 ps        22.0 ps
bank input hold slack, SS                   107.2 ps       111.6 ps
bank input hold slack, FF                   19.1 ps        20.7 ps
bank input setup slack, SS                  59.9 ps        48.7 ps
bank read path setup slack, SS              55.9 ps        67.0 ps
========================================== ============== ==============

Before hold repair the bank inputs held at 0.0 ps at FF and +79.1 ps at SS,
and their setup at SS was -9.7 ps. The four lane clock gates sit one level
below the root, and the tree builder balanced the gated branches against the
free ones to within the spread above.

Sign-off on the routed tile reads a mean clock arrival of 160.7 ps at SS,
117.9 ps at TT and 95.3 ps at FF, a skew of 16.2 ps, a port skew of 10.6 ps
and a worst clock-pin slew of 38.7 ps at TT, against the kit's 60 ps.

Hold buffers
------------

The routed tile holds 2,139 hold buffers (16,774 cells against 14,610 after
placement). Most of them sit on the ``ctx_in`` paths. These ports have a
minimum input delay of 0 against the mean clock arrival, and the derate
applies to the whole clock latency of both the reference register and the
capturing one, so each path needs about 30 ps of delay at FF, while at SS
only 177 ps of the cycle are left inside the tile. Both limits meet on
these paths, and they set the tile's worst setup and hold slack after
routing.

Clock slew on the tree
----------------------

The tile's constraints set no ``set_max_transition -clock_path``, so the
slew at every pin of the tree is not measured by a script of the project.
The sign-off's own clock-pin slew check covers the register clock pins.
