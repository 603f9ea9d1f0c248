# balustrade-lpm

balustrade-lpm is the longest-prefix-match cluster of one 800 Gb/s pipe of a
switch ASIC. It walks stride-5 tree-bitmap tries for 15 lookup tables and
returns one result for every key, two keys a clock. Eight hardened trie
tiles (`lpm_tile`, four lanes each, every lane a bank of two
`fakeram_256x64` macros and its engine) sit around a crossbar top
(`lpm_cluster`) that moves 112-bit lookup contexts between the tiles on a
compiled frame schedule. It is built in ASAP7 and closes at 709 ps
(1.41 GHz) at SS, 0.63 V, 100 C, on a memory set from which the 256x128
shape is withdrawn.

![Routed top: the L outline with the hub band, four tiles in the bottom row and four in the northwest quarter](runs/lpm_cluster_routed.png)

The picture is the routed top of run top_route_12, the layout released in 1.0.

## Targets and results

Figures come from the runs named in each cell; `runs/runs.csv` lists every
run with its commit, and the run records in `runs/` hold the report lines.

| Target | Specification | Tile (`lpm_tile`) | Top (`lpm_cluster`, release 1.1 ECO) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | **SIGNOFF PASS** (tile_signoff_12) | **SIGNOFF PASS** (top_eco_release_1) |
| Setup at SS, 709 ps, 5% OCV | >= 0 | +3.4 ps (tile_signoff_12); shift +1,962.9 ps | +3.0 ps (top_eco_release_1); shift +1,763.9 ps |
| Hold at SS and FF | >= 0 | +4.0 ps at FF, +15.1 ps at SS (tile_signoff_12) | +8.6 ps at FF, +20.6 ps at SS (top_eco_release_1) |
| Port budgets, port registers near the mean arrival | met at the top | tile budgets 532 ps | met (slack and clocks checks pass, top_eco_release_1) |
| Static IR drop | 1.0% tile, 2.0% top | 0.59% at the worse rail (tile_signoff_12) | 1.22% VDD, 1.58% VSS (top_eco_release_1) |
| Power at the workload | (figure) | 41.6 mW (tile_signoff_12) | 402.6 mW (top_eco_release_1) |
| Die area, outline fixed at RTL freeze | tile 13,243 um2, top 457,810 um2 | 13,243 um2 (goal met, tile_signoff_12) | 457,810 um2 (goal met, top_eco_release_1) |
| SLVT share | <= 25% of cells | 0.00% (0 of 16,774 cells) | 13.04% (12,320 of 94,477 cells, top_eco_own_release_1) |
| DRC and LVS | no fault beyond a stock block's | pass (tile_signoff_12) | pass (top_eco_release_1) |
| Antennas | checked by the sign-off command | not applicable: "the kit has no antenna rules" (tile_signoff_12) | not applicable, same reason (top_eco_release_1) |
| Flat timing across the hierarchy | >= 0 | | +3.2 ps setup at SS, +7.4 ps hold at FF; shift +836.1 ps setup (top_eco_own_release_1) |
| One level of the walk | <= 8 cycles | 8 cycles (bench `workload`, top_eco_release_1) | |
| Sustained lookups per 1,000 clocks | L/2 = 2,000 at L = 4, never below 844 | 2,000 (`workload`); `schedule` 1,997, its second phase 1,998 (top_eco_release_1) | |
| Idle lookup latency | (figure) | 135 cycles (bench `workload`, top_eco_release_1) | |
| Withdrawn 256x128 shape | in no netlist, LEF or GDS | none in 97 files, hand-off views and the merged top GDS included (`make check-withdrawn` in the release clone) | |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (tile_signoff_12, tile_signoff_14) | 28 of 30, 18 of 20 on the patched RTL (top_eco_release_1); 29 of 30, 18 of 20 with the response check (top_eco_release_3) |
| Cells (planned, corrected) | 13,000 a tile, 58,000 top; ceiling 1.5 x the locked 58,000 and 76,000 | 12,920 synthesized, 16,774 placed | 59,428 synthesized, 94,477 placed (top_eco_release_1) |

The figures come from release 1.1, commit f302382: one `make signoff`
from a clean clone with an empty build folder, in which the tile's whole
sign-off (run tile_signoff_12), the ECO top's (run top_eco_release_1) and
the project's own checks (run top_eco_own_release_1) ran (the record
*Release 1.1*). The three layouts came out with the DEF checksums of their
earlier builds, and every main figure of both sign-off runs lies within
the sign-off command's bounds of `runs/signoff.csv`. `make signoff` from
a clean clone of 6c9cc29, the flow check's last script change, on a
replaced build machine, exited 0 after 13,055 s with the same verdicts,
DEF checksums and figures (runs tile_signoff_13, top_eco_release_2 and
top_eco_own_release_2; the record *Release 1.1, made again at
6c9cc29*). `make signoff` from a clean clone of f95e9ed, which adds the
testbench's response check (section *Response slot*), exited 0 after
9,426 s on the current build machine with the same verdicts, DEF
checksums and figures but the ECO top's mutants, 29 of 30 (runs
tile_signoff_14, top_eco_release_3 and top_eco_own_release_3; the record
*Release 1.1 signed off again at f95e9ed, with the response check*). The
RTL is frozen at commit 12a55bf, with two later changes: the tiles' scan
chains joined in the top's RTL, and the registered `key_ready` and
`result_valid` that removed the reset's feed-through (the record *RTL
freeze*); release 1.1's RTL changes are the patches in `eco/`.

## Release 1.0

Release 1.0 is commit 95c6124. Both levels, `lpm_tile` and `lpm_cluster`,
are signed off: `make signoff` gave SIGNOFF PASS at each level with the
sign-off command's release bars, and every own check passed. Nothing stands
in `signoff/pending`. The commits after it add a testbench case, run
records, the README and a failing exit to the top's ECO stage, and leave
both layouts as they were.

## Release 1.1

Release 1.1 is commit f302382. It changes the lane that a key word joins:
the admitting lane whose queue held the fewest words a cycle earlier, in
place of the first in lane order (Interface document, section Frame table
and masks). It is a functional ECO on release 1.0's routed top. `make
signoff` from a clean clone of f302382 gave SIGNOFF PASS for the tile
(tile_signoff_12) and the ECO top (top_eco_release_1) with the release
bars, every own check passed (top_eco_own_release_1), and make exited 0
after 15,122 s (the record *Release 1.1*). Nothing stands in
`signoff/pending`. The commits after it add run records and the README,
make each level's final stage depend on the flow check's script, drop an
unused branch from that script, and add a testbench check and vectors
(section *Response slot* below); the layouts are unchanged.

- The frozen RTL and layout scripts stay as they are, so `make` still
  rebuilds release 1.0, whose top sign-off is `make signoff-top-1.0`. The
  model and testbench have gained tests since, and the ECO's patches of
  them apply to the current files. The ECO's changes are the patches in
  `eco/`, which `flow/eco.mk` applies to a copy under `build/eco/src`. The
  ECO (`flow/lpm_cluster/function_eco.tcl`) synthesizes the patched RTL,
  finds the logic that the released netlist lacks by random simulation
  (`scripts/eco_patch.py`), and places, repairs and routes it on the
  released database with every released cell kept where it was.
- Function, on the patched copy (run top_eco_whole_1, commit 35a07b1):
  the bench's `schedule` run reads 1,997 results per 1,000 clocks and its
  new second phase, eight tables each in two lanes, 1,998; release 1.0's
  RTL under the same testbench reads 1,678 and 1,740 (`make
  eco-bench-1.0`, run top_eco_function_1). `workload` 2,000, `all_tables`
  2,000, `one_lane` 500, idle latency 135 cycles, level 8 cycles, as in
  release 1.0. Mutants 28 of 30 and 18 of 20 control.
- Layout (run top_eco_14, commit 35a07b1): 17 rectified nets, 251 new
  cells and 6 new registers, stitched into a scan chain, and 40 released
  cells removed; no released cell moved. The flow's per-mode timing reads
  +3.2 ps setup at SS and +8.7 ps hold at FF (release 1.0: +14.3 and
  +8.7), with no router violation and no SLVT swap. The patch search is
  deterministic, and breaks ties between equally good rectifications by
  logic depth (the record *Top functional ECO*, top_eco_12 to top_eco_14,
  which also pictures the routed ECO top).
- Own checks on top_eco_14, all passed (`make signoff-beside`): flat timing
  func SS +3.2 ps setup and +10.3 ps hold, func FF +165.8 and +7.4, shift
  SS +836.1, shift FF +1,736.0 and +7.4; SLVT share 13.04% (12,320 of
  94,477 cells); floorplan and scan check of both levels, 0 failures;
  scan shift through the tile's 4 and the top's 8 chains; four-state and
  random-start runs; the withdrawn shape in none of 95 files; equivalence
  of the routed netlist with the patched RTL (62 s); the view check at
  both levels. The cluster's LEF and all of the tile's views equal release
  1.0's byte for byte.
- The sign-off command's whole run on top_eco_14 (run top_eco_whole_1,
  commit 35a07b1) gave SIGNOFF PASS with 30 checks passed: setup +3.0 ps
  at SS, hold +8.6 ps at FF, IR drop 1.22% VDD and 1.58% VSS, 402.55 mW,
  DRC and LVS, the goals of release 1.1 (10 of 10) and [frozen] 7 of 7
  (701 cells added with the repair's buffers, 40 removed, none moved or
  resized). It ran with `--record` rather than the release bars, so that
  `runs/signoff.csv` holds the ECO top's main figures, which the release
  bars compare.
- On the patched RTL a control mutant survives that release 1.0's sample
  did not draw: `lpm_tile_config.sv:71`, bit 1 of a tile's beat count
  inverted on the branch that holds the count while `cfg_valid` is low
  (run top_eco_whole_1). The count is read only while a node write is
  being received, and the configuration unit sends the four data beats
  of a node write in the four cycles after its header (Interface
  document, section Contexts and tile ports), so within a write the held
  branch is taken only around a reset, which clears the write. No check
  at the cluster's ports can tell the mutant apart, and the tile has no
  bench of its own at its ports. This is reasoned from the RTL, not
  proved.

## Response slot

The specification (section Response queue) has a response take one of the
two placement slots of its staging cycle, so that it leaves at the latest
when the lookups placed in that cycle retire. Since commit cfc66d3 the
testbench fails when the result of a lookup word taken after a packet
leaves in the cycle of the packet's response or before it, and the `ecc`
case ends with six log reads, each taken while all four lanes place (the
record *Response slot*). A placement that takes both slots of a staging
cycle, as with the order test of `lpm_placement.sv:62` inverted or the
limit of `lpm_placement.sv:86` held at two, then fails five of the six
reads, on the released RTL and on release 1.1's patched RTL, in the
simulator and in the sign-off command's bench (runs response_slot_1 and
response_slot_4). The sign-off command's function checks on the files of
cfc66d3 catch 29 of 30 mutants and 19 of 20 in control logic on the
released top's RTL (response_slot_2 and CI) and 29 of 30 on the patched
RTL, with 18 of 20 in control where `lpm_tile_config.sv:71` stayed a
survivor (response_slot_3, run beside CI) and 19 of 20 in CI, where the
sign-off command set that mutant aside by rule, without proof, and drew
another; the tile's are 29 of 30 and 18 of 20 in CI, as in release 1.1.
The layouts are unchanged. `make signoff` at f95e9ed gave SIGNOFF PASS at
both levels with the release bars and 29 of 30 and 18 of 20 mutants at
the ECO top, where `lpm_tile_config.sv:71` stayed a survivor (run
top_eco_release_3).

## Open items

- CI (`make ci` through `.ci/run`) passed from a clean clone with an
  empty HOME at commit 3ec0c60 in 37.6 minutes (2,256 s), alone on the
  current build machine, and at cfc66d3 in 22.0 minutes (1,318 s) on the
  same machine, beside the function checks of run response_slot_3 for its
  first seven minutes. On earlier build machines it took 34.1 minutes
  (2,048 s) at 3bbea20, alone, and 32.4 minutes (1,945 s) at e828e86. The
  flow did not change between these runs, and the cause of the spread was
  not found, so the specification's aim of 30 minutes is met in one run of
  four and stays open.
- In release 1.0 a key of a table that no lane admits joins the first
  lane with a non-zero mask and room, not the least loaded one. With one
  word in ten naming such a table on split tables, the bench's `schedule`
  run reads 1,678 results per 1,000 clocks (top_signoff_8): above the 844
  floor, below L/2. Release 1.1 changes this (1,997, top_eco_release_1).
- A word offered in the cycle in which `rst_n` first falls is not taken by
  the edge registers, and the hub's reset would drop it anyway, so no
  bench check can tell the two apart at the ports. A mutant that removes
  `rst_n` from the take would survive the testbench.
- Surviving mutants. At the top, `lpm_lane.sv:226` (`update_pointer` stuck
  at 1) and `lpm_lane.sv:337` (`~reset` stuck at 0 ahead of `to_next`), and
  at the tile `lpm_lane.sv:225` and `r2_context[111]` stuck at 1, change a
  tile's `ctx_out` but no port of the cluster; the tile has no bench of
  its own at its ports. The records *Top sign-off* and *Tile sign-off*
  give the reasons. `lpm_placement.sv:86`, a survivor of the release runs,
  is caught since commit cfc66d3 (section *Response slot*).
- The ECO stage judges slews at the slow corner only (sign-off's TT and FF
  slews were lower on every run so far). Since commit fc67a3b it fails
  while a pin is left within its margin; release 1.0 only reported such
  pins, and had none.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in two make jobs, the reference model's self-tests and the
sign-off command's lock, design, bench, coverage and mutants checks at both
levels beside the flow at full size: both levels through detailed routing
to their final databases and GDS, with the top's ECO stage, and each
level's timing per mode, one corner a session, held to zero slack, and
each level's final database to no router violation, no unrouted net, no
supply pin that the power grid does not reach from the level's supply
ports and no illegal macro (unplaced, turned off the rows' orientations,
overlapping another or outside the core). A missing router report stops
the final stage, and a count that cannot be made fails the check (the
record *Flow check*). Then
come the sign-off command's early check of each placed level, the
floorplan, scan-chain, feed-point and withdrawn-shape checks, and
equivalence of each level's routed netlist with the RTL.

`make signoff` is the release run. From a clean checkout it builds the
kit and the tile to GDS and views, then runs the tile's whole sign-off
beside the top's build (release 1.0's top, then the functional ECO on its
routed database; the top's levels and power checks read the tile's
report), then the ECO top's whole sign-off beside the project's own checks
(four-state and random-start simulation, scan shift through every chain,
flat timing across the hierarchy at each corner and mode, the SLVT share,
the floorplan checks, the withdrawn-shape check, equivalence of each
level's routed netlist with the RTL, and the hand-off views with their
check). Both sign-off runs carry the sign-off command's release bars
(`--release`), which allow nothing open and compare every main figure
with `runs/signoff.csv`. Thread counts are pinned: eight for the flow, six
jobs for the tile's sign-off, twelve for the top's, four at most for an
own check.
`make handoff` writes each level's views for chip integration into
`build/handoff/` and `make check-views` holds their pins and nets to the
netlists; the integration notes list them. `make kit` derives the memory
set, and the stage targets (`synth-tile`, `place-tile`, `route-tile`,
`gds-tile`, `views-tile`, `synth-top`, `place-top`, `route-top`,
`eco-top`, `final-top`, `gds-top`) each save a database and a DEF under
`build/`. `make ir-probe-top` runs the flow's own static IR analysis of the
final top, a guide between sign-off runs.

`make cases` regenerates the test vectors from the reference model and
`make model-test` runs its self-tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking cluster testbench and the project's macro model |
| `model/`, `tests/cases/` | the Python reference model and the vectors it generates |
| `doc/` | the specification, the interface, the design review and integration notes |
| `constraints/` | SDC by level and mode |
| `flow/`, `kit/` | layout scripts by stage and level, and the memory-set preparation |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the runs table, run records, pictures and sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; its README lists their versions and which runs each step |

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off; only SIGNOFF PASS counts as signed off.
