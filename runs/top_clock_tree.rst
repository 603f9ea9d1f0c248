Top clock tree and scan enable
==============================

The top's port budgets are taken against the mean clock arrival of its
15,446 registers (``at_mean_arrival clk``). The 5 % derates act on that
reference latency at both ends of a port-to-port path, with no reconvergence
credit, so the single gate from ``rst_n`` to ``key_ready`` and
``result_valid`` loses about a tenth of the latency in setup and again in
hold. The routed top of this record had a 12-level tree with 470 ps of
insertion at SS, and these paths missed setup by 24 ps and hold by 41 ps.

In shift mode ``scan_en`` reached the tiles' clock-gate enables through 28 top
buffers and 7 in the tile, which the flat timing put at -758 ps of setup.

The work was done in a copy of the repository with its own build folder
(``build/pd_top3``), from the main build's ``3_place`` on. Nothing of it has
been ported into the main flow yet, for the reasons given below. The changes
against the main flow are in ``build/pd_top3/work/top_tree.patch``.

Cause
-----

The tree builder balances the tiles' pins against the registers with the
views' insertion (about 155 ps at SS), and builds the rest of the tree in
small groups joined two to four at a time. From the clock pin on the west
edge to the hub (x 300 to 550 um) that gave stages of 130 to 180 um with
100 ps edges and 12 levels. None of its options (no insertion delay, buffer
distance, sink clusters, a looser skew limit) brought the registers below
450 ps in the estimates.

What was built
--------------

``flow/lpm_cluster/clock_trunk.tcl`` places the tree by hand before any
tree builder runs, and ``flow/lpm_cluster/scan_enable.tcl`` replaces the
repair buffers on ``scan_en``. Both use the procedures of
``flow/lpm_cluster/buffer_trees.tcl``, which cut the sinks of a net into
compact groups at the median of the longer side and put a buffer at the
middle of each group, one level at a time. The coordinates and cells are in
``flow/lpm_cluster/settings.tcl``.

- A trunk of ``BUFx24`` (SLVT) runs from the clock pin along the band at
  x 140, 275 and 400 um. The last one drives four hub roots at x 305 to
  500 um and the four crossbar clock gates. (In ``top_tree_1`` two hub roots
  at x 335 and 465 um drove the gates of their halves.)
- Each hub root drives the trees of its quarter (``BUFx16f`` leaves of up to
  56 registers, ``BUFx24`` above them for up to 14 leaves). The gates are sized
  up to ``ICGx8DC`` and drive trees of their own with the same two levels.
- The crossbar registers that capture from tiles 3 and 6 (``hub_in[3]``,
  ``hub_in[6]``) hang one buffer lower, because those tiles are clocked late.
- The tiles' clock pins are driven from their own branches off the trunk,
  with a driver next to each pin. Tiles 2 and 3 are fed by a separate line
  of four buffers along y 105 um from the root.
- The edge registers at the west pins are fed back from the trunk's end, so
  that they share the kind of wire of the hub.
- ``scan_en`` keeps its port buffer and gets a trunk of four ``BUFx12f`` along
  the band and three levels by location (40, 10 and 8 loads a buffer), for
  15,458 loads.

The hand-built cells are set dont-touch. The hook on the global routes no
longer evens out a hand-built tree (``repair_clock_tree``), because the
skew on the late registers is on purpose.

Results
-------

The runs are ``top_tree_1`` (the trunk as above), ``top_tree_2`` (one more
buffer level under each hub root) and ``top_tree_3`` (the trunk carried on to
x 400 um, four hub roots across the hub and the gates fed from the trunk's
end) in ``runs/runs.csv``. The settings in the copy are those of
``top_tree_3``; its build folder holds the layout of ``top_tree_3``. Latency is the mean
of the top's register clock pins at SS; the spread is from the earliest to
the latest register. "Flow" is the final stage's own report (both corners in
one session), "per corner" is ``6_final.func.summary``, which times each
corner alone as the sign-off does.

=============================== ============ ============ ============ ============
Figure                          main build   top_tree_1   top_tree_2   top_tree_3
=============================== ============ ============ ============ ============
latency SS, estimate after CTS  499.5 ps     361.5 ps     369.6 ps     376.1 ps
latency SS, global route        530.9 ps     422.4 ps     419.0 ps     416.3 ps
latency SS, routed              469.9 ps     391.4 ps     398.2 ps     387.3 ps
register spread SS, routed      31.2 ps      181.2 ps     178.6 ps     137.8 ps
tile clock pins SS, routed      329.8 ps     286.4 ps     285.9 ps     270.5 ps
flow worst setup / hold         -27.6/-44.5  +0.1/-21.5   -18.2/-89.9  -15.9/-58.7
per corner setup SS             -23.8 ps     -30.2 ps     -15.1 ps     -15.7 ps
per corner hold SS              -40.8 ps     -36.2 ps     -34.9 ps     -36.1 ps
per corner hold FF              -30.2 ps     -55.1 ps     -57.5 ps     -53.1 ps
``scan_en`` at a tile pin, SS   3670 ps      not read     not read     3639 ps
DRC                             0            0            0            0
=============================== ============ ============ ============ ============

In ``top_tree_3`` the only failing endpoints in the per-corner report are
the three outputs behind ``rst_n`` (``key_ready``, ``result_valid[0]`` and
``result_valid[1]``), in setup at SS and in hold at both corners. The tile
hops, the key stream and the crossbar paths meet at both corners.

In ``top_tree_1`` the worst per-corner setup moved to the key stream
(``key_valid[1]`` to ``u_key_edge.first_table[4]``, -30.2 ps): with the
derates, the edge register's clock came at 279 ps and that of the reference
register, behind a crossbar gate, at 422 ps. The paths from ``rst_n`` missed hold by 36 ps at SS and 55 ps at
FF. No hold buffer went onto them, because ``direct_paths.tcl`` already keeps
their nets untouched after placement.

The latency did not come down to the 200 to 250 ps that the port window
needs. The estimates after the tree promised 260 to 270 ps while the trunk
nets had a wide rule and a layer range, but after global routing neither was
seen in the estimates, and in the routed and extracted layout the hub root
stage alone took 101 to 115 ps at SS (one ``BUFx24`` with its half of the hub
on one net). An extra buffer level under the hub roots (``top_tree_2``) made
the routed result worse, not better.

Open points
-----------

- The hub roots need their loads split over more buffers near the load, and
  the trunk's stage lengths need to be set from extracted wires, not from
  the placement estimates, which were 25 to 50 % too fast for these nets.
- With the register spread at 180 ps, the tiles' hop margins and the edge
  registers have to be set again against the routed tree.
- The ``scan_en`` tree did not shorten the worst arrival at a tile pin (3.64
  ns against 3.67 ns, port at 2.42 ns). The electrical repair on the global
  routes put weak ``load_slew`` buffers (``BUFx2``, ``BUFx3``) onto the long nets
  of the new tree, 100 to 150 ps each, and the trunk's last buffer drives five
  groups across the band. Its nets need to be kept from that repair, with
  groups sized for the wire. The dont-touch on the cells does not cover
  their nets.
- ``scripts/flat_timing.tcl`` refused the layout of ``top_tree_1`` (814
  partially annotated drivers, all at tile pins, starting with the new
  ``clk_drive_u_tile*`` nets), so the shift check across the hierarchy was not
  made on these layouts.
- Nothing was ported into the main flow and no sign-off was run on these
  layouts: the other sign-off run was still going, and the per-corner figures
  were not better than the main build's.
