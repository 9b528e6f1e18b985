# ponteland-pme

ponteland-pme is the portfolio margin engine of a clearing-risk accelerator: a
Black-76 option scenario evaluator on ASAP7 at 1.1 GHz. The host streams option
positions on a 256-bit AXI4-Stream into ping-pong buffers; a feeder broadcasts one
position every four cycles to eight hardened pricing tiles (`pme_tile`), each of
which prices it under two points of a 16-point price and volatility grid; a
scatter-add converts each loss to Q47.16 and accumulates it per account in eight
register-file banks; at batch end a reduction streams each of the 64 accounts'
worst scenario on a 128-bit AXI4-Stream. The grid is loaded over APB. The
specification is `doc/spec.rst`, the port and register view `doc/interface.rst`,
and the review table `doc/design_review.rst`.

![pme_tile routed (run t5): the tile's cells and clock tree over its 182.3 x 91.3 um die, pins on the south edge](runs/pictures/pme_tile_t5.png)

![pme_top routed (run r4): eight tiles around the spine with its SRAMs, register files and top cells, clock nets drawn](runs/pictures/pme_top_r4.png)

## Targets and measured results

Figures name the run that made them. Tile figures are from the whole sign-off
run of tile run t5 with its flavor ECO (`runs/tile_t5.rst`, commit 99b4fdc).
Top figures are from the whole sign-off run of top run r4 (`runs/top_route_r4.rst`,
flow commits 7312904 and 33e6e7f, recorded in `runs/signoff.csv`), with run r3
(`runs/top_tree.rst`) named where it did better, and flat figures from
`scripts/flat_timing.sh` on the final netlists and extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload`, sign-off of t5 |
| Tile setup and hold, SS, TT and FF, both modes | every slack at least 0 | setup +6.73 ps (SS), hold +8.04 ps (FF) | sign-off of t5, SIGNOFF PASS |
| Tile clock insertion and skew | about 220 ps, skew at most 50 ps | 220.7 ps, skew 28.9 ps (SS); views 161.3 to 207.3 ps | sign-off and views of t5 |
| Top setup and hold, SS and FF, both modes | every slack at least 0 | r4: setup -63.3 ps (SS, 130 endpoints), hold met at every corner; r3: setup +0.13 ps, hold -15.6 ps (FF) | sign-off of r4; `--only` runs of r3 |
| Core-clock insertion, flat | at most 595 ps | r4: 585.9 ps at SS, 425.5 ps at FF; r3: 466.3 and 318.1 ps (r2: 767.1 ps) | flat timing of r4 and r3 with t5 |
| Core-clock skew, flat | at most 100 ps | r4: 174.5 ps at SS, 156.8 ps at FF (missed, feeder leaves); r3: 65.5 and 51.1 ps | flat timing of r4 and r3 with t5 |
| Stall path, one cycle, every tile | met | met in both modes at SS and FF | flat timing of r4 and r3 with t5 |
| Broadcast path, within four cycles | met | three register stages, each met in one cycle (hop 2 hold +5.3 ps) | flat timing of r4 with t5 |
| Tile cells (estimate) | about 26,000 | 59,690 synthesized, 61,799 placed | t5 |
| Tile utilization | 58% | 54.7%, below the 55% that `scripts/check_targets.tcl` allows | sign-off of t5 |
| Top utilization (tiles, SRAMs, cells) | 52% | 52.52%, over the target (r3: 52.45%) | `scripts/check_targets.tcl` on r4 |
| Channels between tiles | at most 12 um | 10.368 um | `scripts/check_targets.tcl` on r4 |
| Pin sides | tile south; top west, east, north | met (321 and 556 pins) | `scripts/check_targets.tcl` on t5 and r4 |
| SLVT share of cells, both levels | at most 35% | 8.1% of 550,060 cells | `scripts/check_targets.tcl` on t5 and r4 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.37%; top 1.97% (VDD) and 2.04% (VSS) with the bump map (r3: 2.74% VDD; r2: 7.31% and 14.7%) | sign-off of t5 and r4 |
| DRC, LVS, equivalence, gate-level simulation | pass | tile: all pass; top: all pass on r4 (DRC on 586 of 2,926 windows); r3's LVS and DRC failed on the wrong tile abstract and lost route patches | sign-off of t5 and r4 |
| Scan shift, every chain | pass | tile 4 chains on t5; top 40 chains on r4 | `scripts/scan_shift.sh` |
| Four-state after reset | no unknown control output | passes on RTL and the final netlists of t5 and r4 | `scripts/fourstate.sh` |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 | tile 28 of 30, control 20 of 20; top 30 of 30 and 20 of 20 | sign-off of t5, `tb/survivors.rst` |
| RTL coverage, lines and branches | 90% | tile 94.6% and 92.1%; top 96.1% and 93.7% | sign-off of t5 and r2 |
| Power, sustained workload at 909 ps (estimate) | none | 305.4 mW at TT (r4 with t5); 311.6 mW (r2 with t4: tiles 170.7, memories 116.9, top cells 24.0) | power check of r4 and r2 |

## Sign-off status

The design is **not signed off**: the tile is, the top is not yet.

- Tile (run t5, flavor ECO): SIGNOFF PASS with 27 checks, recorded in
  `runs/signoff.csv`. Each operand select reads its own registered phase
  copy, each clock gate is copied beside groups of at most 24 flops, and the
  post-route ECO swaps cell flavors only (19 launching flops slower for hold,
  2 slew drivers faster), so no wire moves.
- Top (run r4, `runs/top_route_r4.rst`): the whole top flow again on tile
  t5's abstract, judged by one whole sign-off run with `--record`. Run r3's
  database held tile t4's abstract (its floorplan read the tile LEF before
  t5's views were in place), which gave its LVS opens and shorts, and its
  route stage lost the router's patches to an extraction in the same
  session, which gave its DRC markers; both are mended in the flow. On r4
  LVS, routing, the grid, static drop (1.97% VDD, 2.04% VSS), hold at every
  corner, equivalence, the rtl check, gate-level simulation and mutants
  pass. Setup misses by 63.3 ps on 130 endpoints, 61 clock pins exceed
  the 60 ps clock slew, 7 port registers exceed the port skew, and 10 pins
  the signal slew: the step that moved leaf drivers to their sinks' median
  made the feeder and column 0 gate branches late (r3 met setup, port skew
  and flat skew). DRC passes (586 of the die's 2,926 windows). The verdict
  is SIGNOFF FAIL with 26 checks passed and slack, clocks and electrical
  failed; the rows for them were added to `signoff/pending` after the run.
- Own checks on r4: flat timing in both modes at SS and FF meets insertion
  (585.9 ps) and misses skew (174.5 ps at SS) and setup (-63.3 ps); the
  stall and broadcast paths are met; the target checks miss the top's
  utilization (52.52%) and the tile's lower bound (54.75% against 55%);
  scan shift through all 40 chains, the four-state check and the bump map
  comparison pass. The view checks miss at the scan ports on the views of
  t4 and r2; views of t5 and r4 were not handed over. Every miss stands in
  `signoff/pending` with its figure.

## RTL freeze

The RTL of both levels is frozen at commit 65a2ae1 (specification, section 11).
A later RTL change needs a reason from a report, a review or a failing test, and
is listed in that section with its reason.

## Closed and open

Closed: the reference model and its cases, the full RTL at full size, the
self-checking top-level testbench (12 runs) and the tile's stall bench, unit
benches of every unit, mutants and coverage of both levels in CI, constraints
of both levels and modes, the tile signed off (run t5), the top from RTL to
GDS, the flat timing and target checks, scan shift through every chain and
the four-state check on the final layouts, the hand-off views with their own
checks (`scripts/check_views.sh`), the integration notes
(`doc/integration.rst`) and the RTL freeze. The top's rtl check failed on
run r2 because synthesis merged two duplicated reduction stages; the
reduction no longer duplicates them (`runs/top_rtl_check.rst`). The top's
grid was rebuilt with legal strap widths and a 30 um bump map
(`runs/top_grid.rst`), and its clock tree on M6 and M7 with spine taps
balanced to the tile flops (`runs/top_tree.rst`).

Open: the misses in `signoff/pending`, each with its figure and run (the
top's setup, clock slew, port skew and signal slew of run r4, flat skew, the
utilization targets, the view checks). `make signoff` has not run whole from
a clean checkout; its steps ran one by one (top run r4 from a clone of the
flow's commit). Release 1.0 is not declared.

## Use

The test command is `make -j 8 --keep-going --output-sync=target test`, which
CI runs through `.ci/run`: the model and case check, the unit benches, the
top-level bench, the sign-off tool's function checks of both levels (design,
bench, mutants, coverage), the tile through placement with its flow and
floorplan checks, and early sign-off of both levels. The targets run side by
side, and the early runs start when the tile is placed; `make test` alone
runs them in turn. On a shared machine CI took 908 s to 1,346 s
(`runs/ci_time.rst`). Other targets: `make bench`, `make units`,
`make model`, and the flow stages in `flow/flow.mk` (`tile-synth` to
`tile-final`, `tile-check`) and `flow/top.mk` (`top-views`, `top-synth` to
`top-final`, `top-check`, `top-early`, `top-report`).

`make signoff` rebuilds both levels from a clean checkout and judges them:
the tile to its GDS, its post-route flavor ECO (`flow/eco.mk`) and its whole
sign-off run, the top's tile views, the top to its GDS and its whole sign-off
run, then flat timing in both modes, the target checks, the scan-shift and
four-state simulations on the final netlists, the bump map comparison, and
the hand-off views (GDS, LEF, Liberty at SS and FF written one corner a
session, netlist, SPEF and SDC of both levels, in `build/handoff`) with their
checks. Every step runs even after one fails, and the target fails if any
did. `make checks-test` shows each own check failing on a damaged input.

Tools the project needs: the `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy.
