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

![pme_tile routed (run t6): the tile's cells and clock tree over its 182.3 x 91.3 um die, pins on the south edge](runs/pictures/pme_tile_t6.png)

![pme_top routed (run r8, whose routed layout run r9 signs off): eight tiles around the spine with its SRAMs, register files and top cells, clock nets drawn](runs/pictures/pme_top_r8.png)

## Targets and measured results

Figures name the run that made them. Tile figures are from the whole sign-off
run of tile run t6 with its flavor ECO, and top figures from the whole
sign-off run of top run r9 (run r8's routed top with its flavor ECO on t6's
views), both at commit c0dc642 and recorded in `runs/signoff.csv`
(`runs/top_route_r9.rst`). Flat figures and the own checks are from
`make signoff-late` on those sign-off outputs. Earlier runs are named where
they explain a change.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload`, sign-off of t6 and r9 |
| Tile setup and hold, SS, TT and FF, both modes | every slack at least 0 | setup +9.41 ps (SS), hold +8.11 ps (FF) | sign-off of t6, SIGNOFF PASS |
| Tile clock insertion and skew | about 220 ps, skew at most 50 ps | 220.5 ps, skew 30.2 ps (SS) | sign-off of t6 |
| Top setup and hold, SS and FF, both modes | every slack at least 0 | setup +19.66 ps (SS), hold +2.69 ps (FF); r8 before the top's flavor ECO: hold -0.14 ps at FF at one ingress register; r7: setup -116.9 ps at `scan_out[13]` | sign-off of r9, SIGNOFF PASS; r8 and r7 |
| Flat setup and hold, SS and FF, both modes | every slack at least 0 | met: setup +11.3 ps (SS), hold +4.7 ps (FF); r6 missed setup by 46.7 ps and hold by 0.1 ps at the ingress | flat timing of r9 with t6 |
| Clock pin slew at TT, top | at most 60 ps | no pin of 8,140 over, worst 34.6 ps (r4: 61 pins over, worst 174.0 ps) | sign-off of r9 and r4 |
| Port registers against the ports' mean arrival, top | within 45.5 ps | none of 322 over, worst 26.2 ps at SS (r5: 5 over, worst 94.2 ps) | sign-off of r9 and r5 |
| Core-clock insertion, flat | at most 595 ps | 469.9 ps at SS, 313.3 ps at FF (r2: 767.1 ps) | flat timing of r9 with t6 |
| Core-clock skew, flat | at most 100 ps | 64.1 ps at SS, 51.0 ps at FF (r6: 101.5 ps, r5: 160.7 ps at SS) | flat timing of r9 with t6 |
| Stall path, one cycle, every tile | met | met in both modes at SS and FF (worst setup +174.7 ps) | flat timing of r9 with t6 |
| Broadcast path, within four cycles | met | three register stages, each met in one cycle (worst hold +34.4 ps at hop 2, SS) | flat timing of r9 with t6 |
| Tile cells (estimate) | about 26,000 | 60,161 synthesized; 56,692 without buffers and ties | sign-off of t6 |
| Tile utilization | 58% | 55.42%, within the 55% lower bound of `scripts/check_targets.tcl` (t5: 54.75%) | target checks on t6 |
| Top utilization (tiles, SRAMs, cells) | 52% | 52.52%, over the target (r6 52.53%, r3 52.45%) | target checks on r9 |
| Channels between tiles | at most 12 um | 10.368 um | target checks on r9 |
| Pin sides | tile south; top west, east, north | met (321 and 556 pins) | target checks on t6 and r9 |
| SLVT share of cells, both levels | at most 35% | 7.2% of 555,141 cells | target checks on t6 and r9 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.37% (VDD) and 0.32% (VSS); top 1.53% (VDD) and 1.35% (VSS) with the bump map (r2: 7.31% and 14.7%) | sign-off of t6 and r9 |
| DRC, LVS, equivalence, gate-level simulation | pass | all pass at both levels; DRC on 38 of the tile's 190 windows and 586 of the top's 2,926 | sign-off of t6 and r9 |
| Scan shift, every chain | pass | tile 4 chains, top 40 chains, 0 errors | `scripts/scan_shift.sh` on t6 and r9 |
| Four-state after reset | no unknown control output | passes on RTL and the final netlists of t6 and r9 | `scripts/fourstate.sh` |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 | tile 28 of 30, control 19 of 20; top 30 of 30 and 20 of 20 | sign-off of t6 and r9, `tb/survivors.rst` |
| RTL coverage, lines and branches | 90% | tile 94.6% and 92.2%; top 96.1% and 93.7% | sign-off of t6 and r9 |
| Power, sustained workload at 909 ps (estimate) | none | 313.1 mW at TT (r9, each tile 22.22 mW); 306.7 mW (r5 with t5) | power check of r9 and r5 |

## Sign-off status

Both levels give SIGNOFF PASS on the current RTL: tile run t6 (26 checks)
and top run r9 (28 checks, `levels` included), at commit c0dc642
(`runs/top_route_r9.rst`). The design is still **not signed off** as the
requirements define it, because r9 is not one `make signoff` from a clean
checkout: the tile was rebuilt from synthesis, while the top's routed
database is run r8's, re-timed and ECO'd against t6's views.

Run r11 (`runs/top_route_r11.rst`) changes the top's route stages so that
the top is routed once, and shortens `make signoff`; its trials start from
run r10's clock tree database and r10's tile, so they are not a clean run:
- Why r10 routed twice: the global route's estimate on the platform's wire
  values put the signal nets' wire capacitance 26% above the extraction's,
  and read every scan-input endpoint that the extracted route had under
  5 ps of hold (worst -7.52 ps) at 9.6 to 28.7 ps. The hold repair after
  global routing now works on wire values fitted to the extraction
  (`flow/pme_top/grt_layer_rc.tcl`, `scripts/fit_layer_rc.py`), to 12 ps,
  with 8 ps more on the scan inputs; setup stays on the platform's values.
- Trial B, with those changes: hold +3.73 ps at FF on the extracted first
  route and setup -34.68 ps at SS on `m_axis_res_tready` paths (a hold
  buffer on that input's branch), which the flavor ECO took to +17.31 ps
  without moving a wire. The post-route stage now routes again for setup
  only below -40 ps. The top's sign-off run on trial B with `--release`:
  **SIGNOFF PASS**, 29 checks (setup +15.78 ps at SS, hold +3.73 ps at FF,
  clock pin slew 39.0 ps, port skew 26.4 ps, IR drop 1.53%, DRC clean on
  586 windows), in 43 minutes. The own checks and hand-off views beside it:
  flat timing, scan shift, four-state and the bump map pass; the top's
  utilization (52.53%) and 36 scan-port figures of the hand-off models miss,
  as in `signoff/pending`.
- The tile's router writes the same database on 14 threads as on 8, in
  16.5 minutes against 34.7; `make signoff` now routes the tile on 14, runs
  the own checks and hand-off views beside the top's sign-off run on the
  flows' final files (a same-inputs step compares them with what sign-off
  judged), and takes `RELEASE=1` for the release bars. Measured on the
  trials, a release run takes about 3.8 hours (r10: 6.6).

Run r10 (`runs/top_route_r10.rst`) is `make signoff` in a clean clone of
commit 49112d7, with the top's route stages of commit 5c26b8e aimed at one
detailed route. It did not end within its session, so it gives no verdict
for the top:
- The tile repeated t6 exactly (the same routed and ECO databases) and gave
  SIGNOFF PASS, and the tile's release run (`--release`) on those outputs
  gave SIGNOFF PASS with 27 checks, `record` included.
- The top was rebuilt from synthesis on t6's views. Its global route ended
  with no slew violation and every scan repeater in place (r8's post-route
  stage had routed again for both), setup -38.94 ps on the estimate and
  hold +8.01 ps. On the extracted route hold read -7.52 ps at FF
  (`scan_in[36]` to `u_ingress.in_data[40]`, which the estimate had at
  +11.4 ps) and setup +0.43 ps, so the post-route stage routed the whole top
  a second time (47 minutes): after it hold +5.38 ps and setup +19.01 ps.
- The top's sign-off run was stopped by the session's end after 23 items,
  every one PASS: slack 36 of 36 (setup +18.58 ps at SS, hold +5.38 ps at
  FF, both modes), clocks 16 of 16 (port skew and clock pin slew), LVS,
  gate-level simulation, electrical, equivalence, the rtl check, mutants,
  the grid and the rest that had reported; routing, IR drop, DRC and
  `levels` had not, nor the own checks.
- The global route's estimate makes long wires about 1.3 times slower than
  the extraction, which explains r8's register-file paths at -96.65 ps at
  global route and met in sign-off; short scan paths err both ways by up to
  23 ps of hold. Of the own
checks, flat timing (both modes, SS and FF), scan shift, four-state and the
bump map pass on r9 and t6, and the target check (top utilization) and the
hand-off view checks (scan ports) fail. Both stand in `signoff/pending`.

- Tile (run t6) and top (run r9): commit 1a50959 changed the tile's
  synthesized netlist, so t5's sign-off report no longer matched the RTL
  (r8's SIGNOFF FAIL on `levels`). The tile's pins are now drawn at the
  floorplan where t5 has them (`flow/pme_tile/pins.tcl`, commits 921d0f1 and
  c0dc642), so the rebuilt tile's LEF is byte-identical to t5's and r8's
  routed top reads it unchanged. t6: 60,161 cells, setup +9.41 ps at SS,
  hold +8.11 ps at FF, 4 cells slower for hold in its flavor ECO. r9: the
  top's flavor ECO on r8's routed database with t6's views (106 drivers
  faster for slew, 1 cell slower for hold), then the whole sign-off run:
  setup +19.66 ps at SS, hold +2.69 ps at FF, port skew 26.2 ps against
  45.5 ps, clock pin slew 34.6 ps against 60 ps, IR drop 1.53% and 1.35%,
  DRC, LVS, gate-level simulation, equivalence, the rtl check, mutants and
  `levels` pass. Both runs recorded their figures in `runs/signoff.csv`.
- Tile (run t5, flavor ECO): SIGNOFF PASS with 27 checks, recorded in
  `runs/signoff.csv`. Each operand select reads its own registered phase
  copy, each clock gate is copied beside groups of at most 24 flops, and the
  post-route ECO swaps cell flavors only (19 launching flops slower for hold,
  2 slew drivers faster), so no wire moves.
- Top (run r5, `runs/top_route_r5.rst`): the whole top flow from synthesis on
  tile t5's abstract, judged by one whole sign-off run with `--record`. The
  builder's long clock leaves (up to 125 um of sparse registers and gates)
  are split into parts of at most 25 um with a buffer each, instead of r4's
  move of leaf drivers to their sinks' median, and the repair after detailed
  routing now keeps to the flow's list of allowed cells (r4's HB1xp67 wire
  buffers gave its slew and capacitance misses). On r5 setup and hold at
  every corner in both modes, clock pin slew (worst 35.5 ps at TT
  against 60 ps), signal slew and capacitance, LVS, DRC, routing, the grid,
  static drop (2.23% VDD, 1.84% VSS), equivalence, the rtl check, gate-level
  simulation and mutants pass. The verdict is SIGNOFF FAIL on one item
  class: 5 of 322 port registers are over the port skew (94.2 ps against
  45.5 ps at SS). They are the end flops of scan chains 33 to 35, feeder
  registers behind the feeder's gated clock, which the tree does not balance
  to the ports' mean; the row for them was added to `signoff/pending` after
  the run.
- Top (run r6, `runs/top_route_r6.rst`): r5's flow with the clock tree
  grouped by memory channel and repeaters on the scan nets. Its sign-off run
  was cut off by a machine shutdown before IR drop and DRC reported, so r6
  has no recorded verdict. Of what reported, the clocks item (port skew
  included), LVS, routing, electrical, gate-level simulation, equivalence,
  mutants and the grid pass, and slack fails at the ingress stream registers:
  setup -36.6 ps at SS (131 endpoints) and hold -6.9 ps at FF (2 endpoints).
  Flat timing of r6 meets insertion (498.0 ps at SS), the stall and broadcast
  paths and the scan inputs, and misses skew by 1.5 ps at SS (101.5 ps; FF
  77.3 ps), setup by 46.7 ps at SS and hold by 0.1 ps at FF, all at the
  ingress inputs. The cause is one channel buffer whose clock net the router
  took round the SRAM block; the flow of commit 5a1baf2 feeds each memory
  channel from its own buffer (on r6's placement at global route, FF hold
  from -49.4 to -0.2 ps, setup +28.3 ps).
- Top (run r7, `runs/top_route_r7.rst`): the first whole `make signoff` of
  both levels, in a clean clone of commit 1f3b3d7 on a machine whose build
  folder was gone (one restart after the tile views' relative path, fixed in
  that commit). The rebuilt tile repeats t5 and passes (SIGNOFF PASS, setup
  +6.73 ps, hold +8.04 ps). The top's flow is r6's with the channel feed of
  commit 5a1baf2, which cleared the ingress misses: hold passes at every
  corner in both modes. Setup misses at SS in the functional mode at seven
  scan outputs, worst -116.9 ps at `scan_out[13]` (chain 13 runs from
  `u_tile3` at the east end to the west edge through dont-touch BUFx4f
  repeaters in RVT), and by 5.2 ps at one egress register from
  `m_axis_res_tready`. Commit eca1344 places BUFx12f repeaters in SLVT
  without the mark; on r7's placement at global route the worst setup went
  from -184.53 ps to -82.42 ps, with no scan output left among the repaired
  endpoints (r5 read -93.6 ps there and met setup at sign-off).
- Top (run r8, `runs/top_route_r8.rst`): r7's tile and r7's top up to
  global placement, then the top's flow from the placement repair with the
  BUFx12f SLVT scan repeaters of commit eca1344, the global route's setup
  repair to a 10 ps margin, and a post-route stage that reads the SDC again
  on the extracted route (the port budgets then count from the routed tree's
  mean arrival, as in sign-off) and repairs setup to a 15 ps margin. Not a
  `make signoff` from a clean checkout. Its first whole sign-off run (before
  the ECO below) passed setup everywhere, clocks, LVS, equivalence, mutants
  and the rest that reported, and failed on hold by 0.14 ps at FF at
  `u_ingress.in_data[205]` and on gate-level simulation from one random
  start state, where the tile's phase check fired before the core reset had
  reached the tile; commit 1a50959 arms that check after four low edges of
  `rst_n`. The new top flavor ECO (`flow/top_eco.mk`, part of `make signoff`)
  swapped one cell and lifted that hold to +2.66 ps. The whole sign-off run
  on the ECO's database: every item that had reported when this status
  was written passes: slack (36 of 36: setup +19.66 ps at SS, hold +2.69 ps
  at FF, every corner in both modes), gate-level simulation (24 of 24),
  electrical, clocks (port skew included), LVS, equivalence, the rtl check,
  mutants, the grid, power, IR drop (1.52% VDD, 1.35% VSS from the
  solver's logs), routing, DRC and 12 more. The verdict is SIGNOFF FAIL on
  `levels` alone: the tile's sign-off report predates the tile check of
  commit 1a50959. Its own checks and hand-off views were not run.
- Own checks on r9 and t6 (`make signoff-late`): flat timing in both modes
  at SS and FF meets every limit (insertion 469.9 ps, skew 64.1 ps, setup
  +11.3 ps at SS, hold +4.7 ps at FF, the stall and broadcast paths). The
  target checks miss the top's utilization (52.52%) alone. Scan shift
  through all 40 top chains and the 4 tile chains, the four-state check and
  the bump map comparison pass. The hand-off views pass the abstract, corner
  and model checks and agree with flat timing at every functional port, and
  miss at the scan ports (39 figures over 10 ps, worst 24.1 ps; r5 up to
  125.1 ps). A weakness found there: in the four-state run of the RTL top
  the tile's phase check of commit 1a50959 arms on four edges of an unknown
  `rst_n` and prints 144 errors, which the four-state check, judging the
  control outputs alone, does not count (`runs/top_route_r9.rst`, section 6).

## RTL freeze

The RTL of both levels is frozen at commit 65a2ae1 (specification, section 11).
A later RTL change needs a reason from a report, a review or a failing test, and
is listed in that section with its reason.

## Closed and open

Closed: the reference model and its cases, the full RTL at full size, the
self-checking top-level testbench (12 runs) and the tile's stall bench, unit
benches of every unit, mutants and coverage of both levels in CI, constraints
of both levels and modes, the tile signed off (runs t5 and t6), the top from RTL to
GDS, the flat timing and target checks, scan shift through every chain and
the four-state check on the final layouts, the hand-off views with their own
checks (`scripts/check_views.sh`), the integration notes
(`doc/integration.rst`) and the RTL freeze. The top's rtl check failed on
run r2 because synthesis merged two duplicated reduction stages; the
reduction no longer duplicates them (`runs/top_rtl_check.rst`). The top's
grid was rebuilt with legal strap widths and a 30 um bump map
(`runs/top_grid.rst`), and its clock tree on M6 and M7 with spine taps
balanced to the tile flops (`runs/top_tree.rst`).

Open: the two misses in `signoff/pending` (top utilization 52.53% against
52%, the hand-off models' clock-to-output at the scan outputs, both with
run r11's figures), and one `make signoff RELEASE=1` from a clean checkout
of the current flow. Run r10, the last clean run, took about 6.6 hours with
its second top route; with r11's changes the steps measured on its trials
add up to about 3.8 hours (`runs/top_route_r11.rst`, section 6). Release 1.0
is not declared: the tile's release run passed on r10's outputs and the
top's on r11's trial B, but no one clean run has given both.
`runs/signoff.csv` still holds run r9's top figures and t6's tile figures,
within 2% of which trial B's lie.

## Use

The test command is `make -j 8 --keep-going --output-sync=target test`, which
CI runs through `.ci/run`: the model and case check, the unit benches, the
top-level bench, the sign-off tool's function checks of both levels (design,
bench, mutants, coverage), the tile through placement with its flow and
floorplan checks, and early sign-off of both levels. The targets run side by
side, and the early runs start when the tile is placed; `make test` alone
runs them in turn. On a shared machine CI took 908 s to 1,346 s
(`runs/ci_time.rst`), and 782 s and 819 s on clean clones of commits d32d7cd
and 5b9b38a. Other targets: `make bench`, `make units`,
`make model`, and the flow stages in `flow/flow.mk` (`tile-synth` to
`tile-final`, `tile-check`) and `flow/top.mk` (`top-views`, `top-synth` to
`top-final`, `top-check`, `top-early`, `top-report`, which also gives the
clock pin slew of each leaf at any corner). Top runs use 8 threads and 14 for
detailed routing (`TOP_CORES`, `TOP_ROUTE_CORES`), so that they repeat; the
tile's flow uses 8 (`FLOW_CORES`) and 14 for detailed routing
(`FLOW_ROUTE_CORES`): it repeated run t6 exactly in run r10, and its router
wrote the same database on 14 threads as on 8 (run r11).
The tile's signal pins are drawn from `flow/pme_tile/pins.tcl`, which
`scripts/freeze_tile_pins.tcl` writes from a routed tile (run t5's), so that
a rebuilt tile keeps its abstract. With `PME_TILE_PINS=` (empty) the pin
placer places them in the south-edge regions of `flow/scripts/tile_pins.tcl`.

`make signoff` rebuilds both levels from a clean checkout and judges them:
the tile to its GDS, its post-route flavor ECO (`flow/eco.mk`) and its whole
sign-off run, the top's tile views, the top through detailed routing (whose
repair after global routing works to the hold margin on wire values fitted
to the extraction, `flow/pme_top/grt_layer_rc.tcl`, and whose post-route
stage repairs and routes the whole top again only on a slew or capacitance
violation, hold below 0 ps or setup below 0 ps on the extracted route), its
post-route flavor ECO and finish (`flow/top_eco.mk`) and its whole sign-off
run (both sign-off runs with `--record`, which rewrites `runs/signoff.csv`;
`make signoff RELEASE=1` runs both with `--release` instead, which compares
the figures with that file and may not write it). Beside
the top's sign-off run go flat timing in both modes, the target checks, the
scan-shift and four-state simulations on the final netlists, the bump map
comparison, and then the hand-off views (GDS, LEF, Liberty at SS and FF
written one corner a session, netlist, SPEF and SDC of both levels, in
`build/handoff`) with their checks: these read each flow's final netlist,
database and SPEF, and the same-inputs step after the sign-off runs fails
unless those equal the files that sign-off exported and extracted
(`scripts/same_inputs.sh`). The hand-off's `MANIFEST`, with each level's
verdict, is written last. The tile's sign-off run goes alongside the tile
views and the top's flow. Every step runs even after one fails, and the
target fails if any did. `make checks-test` shows each own check failing on
a damaged input.

Tools the project needs: the `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy.
