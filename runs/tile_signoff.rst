Tile sign-off
=============

The routed tile was signed off with ``signoff run signoff/lpm_tile.toml``
on the final DEF and GDS, in both modes (``func`` at 709 ps, ``shift`` at
5 ns) at SS, TT and FF. The bench is the cluster testbench with the tile
seen as ``dut.u_tile0``. The supplies are fed at 234 points a net on the M6
straps, where the top's M7 straps (10.8 um apart, VDD and VSS alternating)
cross them.

First run
---------

::

    FAIL  structure    fail constant_output: cfg_rdata[15]
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  ir           fail drop/VDD: 1.2173 % (at most 1), 8.52 mV at bank_clock_lane22018 (89.802, 76.41)
                       fail drop/VSS: 1.104 % (at most 1), 7.73 mV at bank_clock_lane22018 (89.802, 76.14)
    ERROR record       runs/signoff.csv has no row for lpm_tile
    SIGNOFF FAIL lpm_tile (not signed off): 24 passed; failed: mutants, structure, ir, record

Bit 15 of ``cfg_rdata`` is 0 by the Interface document (log fields are 15
bits wide), so it is listed under ``[[allow]]`` with that reason. The IR
drop came from the rail at a tap buffer, and the cause and fix are in the
tile routing record. The run also added 1.8 mW to each memory on top of the
3.9 mW that its Liberty gives in the workload. That counted the memory twice,
and the addition was removed. It did not move the drop.

Second run
----------

The second run was made on the layout with the tap root at the clock pin,
with ``--record``, which wrote the main figures to ``runs/signoff.csv``::

    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  ir           0.58686 %, 4.108 mV
    SIGNOFF OPEN lpm_tile (not signed off): 26 passed; open: mutants

=============================== ============== ==============
Figure                           First run      Second run
=============================== ============== ==============
setup slack, func SS             +1.3 ps        +3.4 ps
hold slack, func FF              +0.2 ps        +4.0 ps
hold slack, func SS              +13.5 ps       +15.1 ps
clock latency, SS                194.3 ps       160.7 ps
clock skew                       15.6 ps        16.2 ps
clock-pin slew, TT               38.4 ps        38.7 ps
IR drop                          1.22%          0.59%
power (workload, TT)             56.0 mW        41.6 mW
router violations, DRC           0, 0           0, 0
placed cells                     16,889         16,774
verdict                          FAIL           OPEN
=============================== ============== ==============

The power of the first run includes the 14.4 mW that counted the memories
twice.

Open item
---------

The mutants check is the only miss, and it is a miss of the testbench. Five
survivors among the 30 drawn over all modules:

============================================ =====================================================
Place                                         Mutant
============================================ =====================================================
``rtl/lpm_lane.sv:225``                       ``double_error`` stuck at 0 in ``update_best``
``rtl/lpm_lane.sv:81``                        ``at_tile`` stuck at 1 in ``misroute``
``rtl/lpm_tile_config.sv:33``                 the capture decode stuck at 1 for lane 1
``rtl/lpm_lane.sv:199`` (lane 1, bit 1)       ``prefix_position`` stuck at 0 in ``prefix_below``
``rtl/lpm_lane.sv:199`` (lane 2, bit 2)       ``prefix_position`` stuck at 0 in ``prefix_below``
============================================ =====================================================

These point at tests that the cluster testbench lacks: a double-bit error in
a node whose internal prefix matches (the best match must not change), a
child pointer whose tile field differs from the tile that the context
reaches next (the misroute flag and result code 2), a capture of lane 1's
log followed by other header commands and a read of the copy, and internal
prefixes whose popcount below the match depends on bits 1 and 2 of the
position. The control survivors (``r2_context[111]`` stuck at 1, ``~reset``
stuck at 0 before ``to_next``) leave the control class at 18 of 20 caught,
within its bar.

Not run
-------

Flat timing of the tile inside the top, the project's own scan shift
simulation and its four-state check after reset were not run for this
record.

Third and fourth runs
---------------------

The cluster testbench gained the ``banks`` run, which reaches every tile
and lane, and its idle-latency probe now waits for the setup to finish. On
the same layout the third run caught 27 of 30 mutants over all modules and
18 of 20 in control logic, so the pending row for mutants no longer covered
a miss::

    FAIL  mutants      2 of 3 items passed, 412 s
            fail pending/all: nothing fails under the pending row lpm_tile:mutants:all: remove the row
    SIGNOFF FAIL lpm_tile (not signed off): 26 passed; failed: mutants

With the row removed, the fourth run (commit 2a405fa, layout unchanged)
passed every check that applies::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_lookups_per_kclk=2000 bench_lookup_latency_cycles=135 bench_level_cycles=8
             synth_cells=12920 power_mw=41.554 setup_slack_ns=0.003439 hold_slack_ns=0.004049
    SIGNOFF PASS lpm_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The remaining three mutant survivors (a double error that still updates the
best match, which the error code hides, and two stuck valid bits that only
feed the lane's clock-gate enable) change no output that the bench could
see.

Fifth run
---------

The tile's bench is the cluster testbench, so the top's RTL is among the
tile's inputs, and the change that joins the tiles' scan chains in the top's
RTL asked for a new run. The tile was rebuilt from synthesis; its netlist
and DEF came out byte for byte as before (only the GDS header differs).
The fifth run (run tile_signoff_5, commit 5a8fabf) passed, and its figures
matched the recorded ones::

    PASS  slack        36 of 36 items passed, 54 s
    PASS  gatesim      24 of 24 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The whole run took 8.5 minutes at six jobs.

Sixth run
---------

The tile was rebuilt on a new build machine, with the routed repair's
margins moved into the level's settings at their old values (2 ps setup,
3 ps hold). Its DEF came out byte for byte as before. The top's sign-off
reads the tile's GDS, so the tile was signed off again on it (run
tile_signoff_6, commit 97fb15a)::

    PASS  bench        15 of 15 items passed, 630 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The bench now includes the ``schedule`` run with unadmitted keys. The whole
run took 13 minutes at six jobs, beside the top's flow.

Seventh and eighth runs
-----------------------

The locked limits now carry the outline fixed at RTL freeze as a goal on
the die area (13,243 um2). The tile's layout is unchanged, but its
testbench is the cluster's, whose RTL changed (``key_ready`` and
``result_valid`` registered, the record *RTL freeze*).

- tile_signoff_7 (commit 64a90a3) is no verdict on the tile: the RTL change
  landed while the run was going, so bench, coverage, mutants and gatesim
  read the new RTL against the old testbench and failed. The other 24
  checks passed, the new goal among them.
- tile_signoff_8 (commit e77876d) failed gatesim alone. Every gate-level
  run stopped at the first edge::

      fail synth/test=workload: fails from seed1: BENCH FAIL, after: ERROR workload cycle 0: result on word 1 alone

  From a random start, the registered ``result_valid`` holds its power-up
  value until the first edge at which ``rst_n`` is sampled low, and the
  testbench judged it before that edge. The testbench now judges every
  output only from the edge after the first reset edge (commit 16bfa76),
  and the gate-level check on the tile then passed 24 of 24. The other 27
  checks of tile_signoff_8 passed::

      PASS  electrical   13 of 13 items passed, 182 s
      PASS  slack        36 of 36 items passed, 183 s
      PASS  ir           2 of 2 items passed, 718 s
      PASS  goals        1 of 1 items passed, 0 s

Ninth run
---------

With the testbench's output checks starting after the first reset edge
(commit 16bfa76), the tile's ninth whole run (run tile_signoff_9, commit
e3f9c50, the same layout) passed, at eight jobs in 12.5 minutes::

    PASS  gatesim      24 of 24 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 736 s
    PASS  ir           2 of 2 items passed, 753 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.4 ps at SS and hold +4.0 ps at FF, IR drop 0.54% (VDD) and
0.59% (VSS), power 41.56 mW, and the die area meets its new goal at
13,243 um2. The run rewrote the tile's figures in ``runs/signoff.csv``.

Tenth run, with the release bars
--------------------------------

The release bars (``--release``) compare every main figure with
``runs/signoff.csv`` and allow nothing open. They were first tried on the
tile's existing layout at commit 7aa2b02 (run tile_signoff_10, eight jobs,
its own output folder), which passed in 692 s with all 18 recorded figures
within their bounds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Eleventh run, release 1.0
-------------------------

The tile's run in the release (run tile_signoff_11, commit 95c6124, from a
clean clone with an empty build folder, six jobs beside the top's build)
rebuilt the layout exactly (its final DEF has the checksum of every earlier
build of this layout) and passed in 849 s::

    PASS  mutants      2 of 2 items passed, 847 s
    PASS  drc          3 of 3 items passed, 849 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ================ ================
Figure                       tile_signoff_9   tile_signoff_11
=========================== ================ ================
setup at SS                  +3.4 ps          +3.4 ps
hold at FF                   +4.0 ps          +4.0 ps
IR drop VDD, VSS             0.54%, 0.59%     0.54%, 0.59%
power at the workload        41.56 mW         41.56 mW
mutants, all and control     pass             29 of 30, 18 of 20
die area                     13,243 um2       13,243 um2
=========================== ================ ================
