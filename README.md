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

![pme_tile routed (run t4): the tile's cells over its 182.3 x 91.3 um core, pins on the south edge](runs/pictures/pme_tile_routed.png)

![pme_top clock tree (run r2): trunk and H-tree to the eight tile pins, register branches in the spine](runs/pictures/pme_top_tree.png)

## Targets and measured results

Figures name the run that made them. Tile figures are from the whole sign-off
run of tile run t4 (`runs/tile_route.rst`); top figures are from the flow's
own reports of top run r2 (`runs/top_route.rst`), because the top has not
reached a whole sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload`, sign-off of t4 |
| Tile setup and hold, SS and FF, both modes | every slack at least 0 | setup -2.68 ps (2 endpoints), hold -0.72 ps (1 endpoint), all else met | sign-off of t4 |
| Top setup and hold | every slack at least 0 | setup -136.7 ps, hold -47.8 ps (SS) and -64.8 ps (FF), global route | r2, `runs/top_route.rst` |
| Tile cells (estimate) | about 26,000 | 59,767 synthesized | t4 |
| Top logic cells (estimate) | about 14,000 | 34,620 synthesized before the last RTL changes | `runs/top_flow.rst` |
| Tile utilization | 58% | 55.8% | sign-off of t4 |
| Top utilization (tiles, SRAMs, cells) | 52% | 53% after the clock tree | r2 |
| Channels between tiles | at most 12 um | 10.368 um | top floorplan |
| SLVT share of cells, both levels | at most 35% | 8.5% (own check, earlier databases) | `scripts/check_targets.tcl` |
| Core-clock insertion, flat | at most 595 ps | about 900 ps at SS | r2 with routed tile views |
| Core-clock skew, flat | at most 100 ps | 124 ps at SS, 98 ps at FF | r2 with routed tile views |
| Tile clock latency and skew (own registers) | - | 279 ps, 57 ps | sign-off of t4 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.35%; top not judged yet | sign-off of t4 |
| Tile DRC, LVS, equivalence, crossings, gate-level simulation | pass | pass (DRC on 38 of 190 windows) | sign-off of t4 |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20 | `tb/survivors.rst` |
| RTL coverage, lines and branches | 90% | 96.1% and 93.7% at the top | sign-off `--only coverage` |

## Sign-off status

The design is **not signed off**.

- Tile: the whole run of `signoff run signoff/pme_tile.toml` on run t4 ended
  SIGNOFF FAIL with 25 checks passed. Slack misses by 2.68 ps (setup) and 0.72
  ps (hold) and record has no row yet; both stand in `signoff/pending`. The
  post-route ECO (`make -f flow/eco.mk tile-eco`) repaired them in one resized
  cell and one hold buffer, but its detailed routing stopped twice with
  DRT-1231 on pins it had not touched, so the tile is judged as the flow
  routed it.
- Top: run r2 went through the clock tree and global routing with no
  overflow, and its detailed routing had not converged when this was
  written. No whole sign-off run of the top exists yet, and no routed GDS.
  Its timing misses (scan pins timed in functional mode, ingress port hold),
  the flat insertion of about 900 ps and the IR drop with the bump map are
  open.
- Own checks: `make signoff` runs flat timing (`scripts/flat_timing.sh`) and
  the target checks (`scripts/check_targets.tcl`) after both sign-off runs.
  Both are seen to fail on damaged inputs (`tests/checks/run.sh`, 8 of 8),
  but neither has run on final databases of both levels, since the top has
  none.

## RTL freeze

The RTL of both levels is frozen at commit 65a2ae1 (specification, section 11).
A later RTL change needs a reason from a report, a review or a failing test, and
is listed in that section with its reason.

## Closed and open

Closed: the reference model and its cases, the full RTL at full size, the
self-checking top-level testbench (12 runs), unit benches of every unit,
mutants and coverage of both levels in CI, constraints of both levels and
modes, the tile from RTL to GDS with a whole sign-off run, the top through
its clock tree and global routing, the floorplan and scan checks, a
scan-shift simulation of every chain, a four-state simulation of both levels,
and the RTL freeze.

Open: the top's detailed routing, GDS and whole sign-off run, the tile's
post-route ECO, flat timing and the target checks on final databases of both
levels, and the hand-off views (`make handoff`, written and not yet run). The
four-state check (`scripts/fourstate.sh`) and the scan-shift check
(`scripts/scan_shift.sh`) last ran on the netlists of the previous session
(tile chains of 2,062 flops, all 40 chains of the placed top), not on the
final ones.

## Use

The test command is `make test` (what CI runs through `.ci/run`): the model and
case check, the unit benches, the top-level bench, the sign-off tool's function
checks (design, bench, mutants, coverage), the tile through placement with its
flow and floorplan checks, and early sign-off of both levels. Other targets:
`make bench`, `make units`, `make model`, and the flow stages in `flow/flow.mk`
(`tile-synth` to `tile-final`, `tile-check`) and `flow/top.mk` (`top-views`,
`top-synth` to `top-final`, `top-check`, `top-early`, `top-report`).

`make signoff` rebuilds both levels from a clean checkout and judges them: the
tile to its GDS and its whole sign-off run, the top's tile views, the top to
its GDS and its whole sign-off run, then flat timing, the target checks, the
scan-shift and four-state simulations on the final netlists, the bump map
comparison and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist,
SPEF and SDC of both levels, in `build/handoff`). Every step runs even after
one fails, and the target fails if any did. `make checks-test` shows each own
check failing on a damaged input. The tile's post-route ECO is
`make -f flow/eco.mk tile-eco`, which `make signoff` does not call until it
converges.

Tools the project needs: the `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy.
