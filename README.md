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

![pme_top routed (run r8): eight tiles around the spine with its SRAMs, register files and top cells, clock nets drawn](runs/pictures/pme_top_r8.png)

## Targets and measured results

Figures name the run that made them. Tile figures are from the whole sign-off
run of tile run t5 with its flavor ECO (`runs/tile_t5.rst`, commit 99b4fdc).
Top figures are from the whole sign-off run of top run r5 (`runs/top_route_r5.rst`,
the whole top flow from synthesis at commit d32d7cd, recorded in
`runs/signoff.csv`), with runs r4 and r3 named where they explain a change, and
flat figures from `scripts/flat_timing.sh` on the final netlists and extracted
parasitics (commit 5b9b38a, which reads the top's SPEF before the tiles').

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload`, sign-off of t5 |
| Tile setup and hold, SS, TT and FF, both modes | every slack at least 0 | setup +6.73 ps (SS), hold +8.04 ps (FF) | sign-off of t5, SIGNOFF PASS |
| Tile clock insertion and skew | about 220 ps, skew at most 50 ps | 220.7 ps, skew 28.9 ps (SS); views 161.3 to 207.3 ps | sign-off and views of t5 |
| Top setup and hold, SS and FF, both modes | every slack at least 0 | r8 with the top's flavor ECO: met, setup +19.66 ps (SS), hold +2.69 ps (FF); r8 before it: hold -0.14 ps at FF at one ingress register; r7: hold met; setup misses at SS in the functional mode, -116.9 ps at `scan_out[13]` (7 scan outputs) and -5.2 ps at one egress register; r6: setup -36.6 ps, hold -6.9 ps at the ingress; r5: met (setup +5.2 ps, hold +4.9 ps) | sign-off of r8 (partial, see status), r7 (make signoff), r6 (cut off) and r5 |
| Flat setup and hold, SS and FF, both modes | every slack at least 0 | r5: hold met; setup met except 63.9 ps short at SS in the functional mode from `scan_in[12]` into tile 3's first scan flop | flat timing of r5 with t5 |
| Clock pin slew at TT, top | at most 60 ps | r5: no pin over, worst 35.5 ps (r4: 61 pins over, worst 174.0 ps) | sign-off of r5 and r4 |
| Port registers against the ports' mean arrival, top | within 45.5 ps | r6: met (clocks item passed); r5: 5 of 322 over, worst 94.2 ps at SS (ends of scan chains 33 to 35); r4: 7 over, 107.2 ps | sign-off of r6, r5 and r4 |
| Core-clock insertion, flat | at most 595 ps | r5: 571.9 ps at SS, 397.4 ps at FF (r3: 466.3 and 318.1 ps; r2: 767.1 ps) | flat timing of r5 and r3 with t5 |
| Core-clock skew, flat | at most 100 ps | r5: 160.7 ps at SS, 129.0 ps at FF (missed, feeder branches late on the routed wires); r4: 174.5 ps; r3: 65.5 ps | flat timing of r5, r4 and r3 with t5 |
| Stall path, one cycle, every tile | met | met in both modes at SS and FF (worst setup +167.9 ps) | flat timing of r5 with t5 |
| Broadcast path, within four cycles | met | three register stages, each met in one cycle (hop 2 setup +93.9 ps, hop 1 hold +29.6 ps at SS) | flat timing of r5 with t5 |
| Tile cells (estimate) | about 26,000 | 59,690 synthesized, 61,799 placed | t5 |
| Tile utilization | 58% | 54.7%, below the 55% that `scripts/check_targets.tcl` allows | sign-off of t5 |
| Top utilization (tiles, SRAMs, cells) | 52% | 52.52%, over the target (r4 the same, r3 52.45%) | `scripts/check_targets.tcl` on r5 |
| Channels between tiles | at most 12 um | 10.368 um | `scripts/check_targets.tcl` on r5 |
| Pin sides | tile south; top west, east, north | met (321 and 556 pins) | `scripts/check_targets.tcl` on t5 and r5 |
| SLVT share of cells, both levels | at most 35% | 8.1% of 548,899 cells | `scripts/check_targets.tcl` on t5 and r5 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.37%; top 2.23% (VDD) and 1.84% (VSS) with the bump map (r4: 1.97% and 2.04%; r2: 7.31% and 14.7%) | sign-off of t5 and r5 |
| DRC, LVS, equivalence, gate-level simulation | pass | tile: all pass; top: all pass on r5 (DRC on 586 of the die's 2,926 windows) | sign-off of t5 and r5 |
| Scan shift, every chain | pass | tile 4 chains on t5; top 40 chains on r5 | `scripts/scan_shift.sh` |
| Four-state after reset | no unknown control output | passes on RTL and the final netlists of t5 and r5 | `scripts/fourstate.sh` |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 | tile 28 of 30, control 20 of 20; top 30 of 30 and 20 of 20 | sign-off of t5, `tb/survivors.rst` |
| RTL coverage, lines and branches | 90% | tile 94.6% and 92.1%; top 96.1% and 93.7% | sign-off of t5 and r2 |
| Power, sustained workload at 909 ps (estimate) | none | 306.7 mW at TT (r5 with t5); 305.4 mW (r4); 311.6 mW (r2 with t4: tiles 170.7, memories 116.9, top cells 24.0) | power check of r5, r4 and r2 |

## Sign-off status

The design is **not signed off**: the tile is (runs t5 and its rebuild in r7); the top's run r8 passes every sign-off item that had reported on its ECO database when this status was written (SIGNOFF FAIL only on `levels`, the tile's report predating commit 1a50959), but no `make signoff` from a clean checkout has yet given SIGNOFF PASS at both levels.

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
  commit 1a50959. The run's own checks and hand-off views were not run,
  and `runs/signoff.csv` keeps r5's top rows.
- Own checks on r5: flat timing in both modes at SS and FF meets insertion
  (571.9 ps) and misses skew (160.7 ps at SS, 129.0 ps at FF, the feeder's
  gated branches about 100 ps late on the routed wires). It misses setup by
  63.9 ps at SS in the functional mode from `scan_in[12]` into tile 3's first
  scan flop, over a long, weakly driven top net, which flat timing only sees
  since it reads the top's SPEF first (commit 5b9b38a); the stall and
  broadcast paths are met. The target checks miss the top's utilization
  (52.52%) and the tile's lower bound (54.75% against 55%). Scan shift
  through all 40 chains, the four-state check and the bump map comparison
  pass. The hand-off views of t5 and r5 (`make handoff` on r5's sign-off
  outputs) pass the abstract, corner and model checks; against flat timing
  every functional port agrees, and the scan ports miss (81 figures at SS,
  72 at FF), up to 125.1 ps on `scan_in[12]` setup at SS, from the same long
  top scan nets. Every miss stands in `signoff/pending` with its figure.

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

Open: the misses in `signoff/pending`, each with its figure and run (flat
skew, setup and hold of run r6, the utilization targets, the view checks at
the scan ports of r5), and one `make signoff` from a clean checkout of the
current flow. That run was last made for r7 (commit 1f3b3d7), and the
session's stop ended it during the top's sign-off, before IR drop, DRC and
the own checks had reported. It takes about six hours with the tile rebuilt
(r7: tile 72 minutes, top flow about 3.5 hours, top sign-off about an hour),
and the tile's check of commit 1a50959 changes the tile's synthesized
netlist (60,161 cells against t5's 59,690), so that run will also sign off a
rebuilt tile. Release 1.0 is not declared.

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
clock pin slew of each leaf at any corner). Top runs use 8 threads and 12 for
detailed routing (`TOP_CORES`, `TOP_ROUTE_CORES`), so that they repeat.

`make signoff` rebuilds both levels from a clean checkout and judges them:
the tile to its GDS, its post-route flavor ECO (`flow/eco.mk`) and its whole
sign-off run, the top's tile views, the top through detailed routing, its
post-route flavor ECO and finish (`flow/top_eco.mk`) and its whole sign-off
run (both sign-off runs with `--record`, which rewrites `runs/signoff.csv`), then flat timing in both modes, the target checks, the scan-shift and
four-state simulations on the final netlists, the bump map comparison, and
the hand-off views (GDS, LEF, Liberty at SS and FF written one corner a
session, netlist, SPEF and SDC of both levels, in `build/handoff`) with their
checks. The tile's sign-off run goes alongside the tile views and the top's
flow, and the own checks alongside the hand-off views, since neither reads
what the other makes. Every step runs even after one fails, and the target
fails if any did. `make checks-test` shows each own check failing on a damaged input.

Tools the project needs: the `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy.
