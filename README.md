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
| Sign-off verdict | SIGNOFF PASS at both levels | **PASS** (tile_signoff_5, again in tile_signoff_6) | **not signed off**: IR drop and slack now pass, two slews over the limit fail electrical; routing, clock and SDC checks of the sixth run unreported (top_signoff_6) |
| Setup at SS, 709 ps, 5% OCV | >= 0 | +3.4 ps (tile_signoff_5) | +20.5 ps (top_signoff_5) |
| Hold at SS and FF | >= 0 | +4.0 ps at FF (tile_signoff_5) | +3.9 ps at FF, +17.8 ps at SS (top_signoff_5) |
| Shift mode, 5 ns | >= 0 | +1,962.9 ps setup (tile_signoff_5) | +918.6 ps setup at SS (top_signoff_5) |
| Port budgets, port registers near the mean arrival | met at the top | tile budgets 532 ps | met; port skew 21.8 ps against 35.5 (top_signoff_4) |
| Static IR drop | 1.0% tile, 2.0% top | 0.59% (tile_signoff_5) | 1.41% VDD, 1.58% VSS (top_signoff_6; 3.06% in top_signoff_5) |
| Power at the workload | (figure) | 41.6 mW | 399.7 mW (top_signoff_4) |
| SLVT share | <= 25% of cells | 0.00% | 13.05% (`make slvt-share`, top_route_9) |
| DRC and LVS | no fault beyond a stock block's | pass (tile_signoff_5) | pass (top_signoff_6) |
| Flat timing across the hierarchy | >= 0 | | +12.7 ps setup SS, +5.6 ps hold FF (`make flat-timing`, top_route_9) |
| One level of the walk | <= 8 cycles | 8 cycles (bench `workload`, tile_signoff_5 and top_signoff_4) | |
| Sustained lookups per 1,000 clocks | L/2 = 2,000 at L = 4, never below 844 | 2,000 (bench `workload`, tile_signoff_5 and top_signoff_4) | |
| Idle lookup latency | (figure) | 135 cycles (bench `workload`, tile_signoff_5 and top_signoff_4) | |
| Withdrawn 256x128 shape | in no netlist, LEF or GDS | none in 70 files (`make check-withdrawn`) | |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (tile_signoff_5) | pass (top_signoff_4) |
| Cells (planned, corrected) | 13,000 a tile, 58,000 top; ceiling 1.5 x the locked 58,000 and 76,000 | 12,920 synthesized, 16,774 placed | 59,272 synthesized, 90,528 placed |

The tile's figures come from its whole run at commit 5a8fabf
(tile_signoff_5). The top's setup, hold and shift figures come from its
fifth whole run at commit 97fb15a (top_signoff_5, layout of run
top_route_6), its IR drop, DRC and LVS from its sixth at commit 4a343d1
(top_signoff_6, layout of run top_route_9), and power and port skew from
its fourth at commit 4ab21f4 (top_signoff_4); `runs/top_signoff.rst` and
`runs/tile_signoff.rst` hold the report lines. The RTL is frozen at
commit 12a55bf, with one later change asked for by sign-off (the tiles'
scan chains joined in the top's RTL, `runs/rtl_freeze.rst`).

## Open items

- The top is not yet signed off. Its fifth whole run (top_signoff_5)
  failed only IR drop, at 3.06% (VDD) and 2.76% (VSS) against 2%. The
  flow's own solver (`make ir-probe-top`) placed the band's drop in the
  cell rails and M5 straps, and sign-off's current report showed that it
  draws each tile's current from the middle of the tile's M6 pins. The
  grid now has M5 every 5.4 um and M6 every 10.8 um in the band and M7 in
  VDD-VSS pairs that pass within 0.7 um of each tile's centre (commit
  4a343d1, layout of run top_route_9). The sixth whole run (top_signoff_6)
  on it reads 1.41% (VDD) and 1.58% (VSS); its IR check failed only on the
  two pending rows that this left stale, which are removed. Lock, size,
  design, structure, bench, coverage, equiv, rtl, gatesim, mutants,
  crossings, grid, power, drc, lvs, macros, placement, parasitics, slack
  (36 of 36) and corners pass in it. Electrical fails on two slews at SS,
  367.9 ps at `hub_in[2][84]` of lane 2 and 349.9 ps at
  `u_config.read_data[30]`, against 320 ps, in both modes (listed in
  `signoff/pending`; an ECO on the routed database is the next step).
  The run was stopped at 01:13, three hours in, before routing,
  exceptions, clocks, constrained, sdc, levels, goals and record
  reported, so it has no verdict and the layout's sign-off figures are
  not yet in `runs/signoff.csv`.
- The M7 pairs' offset (`m7_strap_offset`) is set for the tiles' present
  places; a floorplan that moves a tile needs it set again, and no check
  tests it yet.
- The flow's own timer reads the reset's port-to-port paths to `key_ready`
  and `result_valid` at -50.5 ps setup and -32.7 ps hold (top_route_9),
  because it gives them no common-clock credit; sign-off and flat timing
  meet them (listed as `flow.lpm_cluster.*`). On top_route_9 flat timing
  (`make flat-timing`) reads +12.7 ps setup at SS and +5.6 ps hold at FF,
  and the top's SLVT share is 13.05%.
- A key of a table that no lane admits joins the first lane with a
  non-zero mask and room, not the least loaded one. With one word in ten
  naming such a table on split tables, the bench's `schedule` run reads
  1,678 results per 1,000 clocks (tile_signoff_6): above the 844 floor,
  below L/2.
- `make ci` passed end to end through `.ci/run` from a clean clone with an
  empty HOME at commit 5ff5026, in about 50 minutes (the flow to the top's
  final database, the early checks, the pending list and equivalence of
  both levels). The commit after it changes only the own IR probe and
  drops an always-empty setting; the grid it draws is the same.
  `make signoff` has been run in its parts, not in one call.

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
