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

## Targets and results

Figures come from the runs named in the last column, at the commit given
there; `runs/runs.csv` has every run and `runs/*.rst` the records.

| Target | Specification | Tile (`lpm_tile`) | Top (`lpm_cluster`) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | **PASS** (tile_signoff_4) | **not signed off**: the whole run stopped before its verdict; equiv, rtl and electrical fail, routing, power and IR unjudged (top_signoff_1) |
| Setup at SS, 709 ps, 5% OCV | >= 0 | +3.4 ps (tile_signoff_4) | +3.0 ps (top_signoff_1) |
| Hold at SS and FF | >= 0 | +4.0 ps at FF (tile_signoff_4) | +8.2 ps at FF (top_signoff_1) |
| Shift mode, 5 ns | >= 0 | +1,962.9 ps setup (tile_signoff_2) | +936.6 ps setup (top_signoff_1) |
| Key input 320 ps, result output 285 ps | met at the top | tile budgets 532 ps | met in sign-off slack (top_signoff_1); flow timer -23.8 ps on the reset gates, listed |
| Static IR drop | 1.0% tile, 2.0% top | 0.59% (tile_signoff_4) | not judged yet |
| SLVT share | <= 25% of cells | 0.00% | 11.50% (`scripts/slvt_share.py` on the routed netlists) |
| DRC and LVS | no fault beyond a stock block's | pass (tile_signoff_4) | pass (top_signoff_1) |
| One level of the walk | <= 8 cycles | 8 cycles (bench `workload`) | |
| Sustained lookups per 1,000 clocks | L/2 = 2,000 at L = 4, never below 844 | 2,000 (bench `workload`) | |
| Idle lookup latency | (figure) | 135 cycles (bench `workload`) | |
| Withdrawn 256x128 shape | in no netlist, LEF or GDS | none in 70 files (`make check-withdrawn`) | |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (tile_signoff_4) | 27 of 30 (top_mutants_2; top_signoff_1 read 25 before the config case grew) |
| Cells (planned, corrected) | 13,000 a tile, 58,000 top; ceiling 1.5 x the locked 58,000 and 76,000 | 12,920 synthesized, 16,774 placed | 59,431 synthesized, 90,726 placed |

The bench figures come from the sign-off command's bench check at commit
2a405fa (tile_signoff_4), where the tile was signed off on its routed
layout. The top's figures come from its routed layout at commit e277ba2
and the partial whole run recorded in `runs/top_signoff.rst`; the open
items are listed in `signoff/pending`. The RTL is frozen at commit
12a55bf (see `runs/rtl_freeze.rst`).

## Open items

- The top is not signed off. Its one whole run ended without a verdict, and
  a second, partial run was stopped before it reported, so routing, power,
  IR drop, clocks and the SDC checks are unjudged there
  (`runs/top_signoff.rst`). Every known miss is in `signoff/pending`.
- The flow's own timer reads the top's reset gates at -23.8 ps setup and
  -40.8 ps hold, which sign-off meets; a shallower top clock tree was tried
  three times and not adopted (`runs/top_clock_tree.rst`).
- Flat timing across the hierarchy has not been rerun on the final top.
- `make ci` has been run piece by piece, not end to end from a clean clone,
  and with mutants at both levels and the top routed it takes longer than
  30 minutes. `make signoff` has not been run whole.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-tests, the sign-off command's lock,
design, bench and mutants checks at both levels, the flow at full size
(the tile through detailed routing, the top as far as CI_TOP_STAGE in
`ci.mk`), the sign-off command's early check of each placed level, the
floorplan, scan-chain and withdrawn-shape checks, and equivalence of each
level's last netlist with the RTL.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the top, and then the project's
own checks (four-state and random-start simulation, scan shift through
every chain, flat timing across the hierarchy at each corner and mode, the
SLVT share and the floorplan checks). `make kit` derives the memory set,
and the stage targets (`synth-tile`, `place-tile`, `route-tile`,
`gds-tile`, `views-tile`, `synth-top`, `place-top` and on) each save a
database and a DEF under `build/`. The hand-off views are listed in
the integration notes.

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
