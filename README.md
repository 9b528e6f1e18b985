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
run of tile run t4 (`runs/tile_route.rst`), top figures from the whole
sign-off run of top run r2 (`runs/top_route.rst`), and flat figures from
`scripts/flat_timing.sh` on the final netlists and extracted parasitics of
those two runs, in functional mode.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload`, sign-off of t4 and r2 |
| Tile setup and hold, SS and FF, both modes | every slack at least 0 | setup -2.68 ps (2 endpoints), hold -0.72 ps (1 endpoint) | sign-off of t4 |
| Top setup and hold, SS and FF, both modes | every slack at least 0 | setup met; hold -49.9 ps (SS) to -56.0 ps (FF) at the ingress port registers | sign-off of r2 |
| Core-clock insertion, flat | at most 595 ps | 767.1 ps at SS, 488.4 ps at FF | flat timing of t4 and r2 |
| Core-clock skew, flat | at most 100 ps | 92.2 ps at SS, 72.2 ps at FF | flat timing of t4 and r2 |
| Stall path, one cycle, every tile | met | setup 181.7 ps, hold 153.1 ps at worst (SS) | flat timing of t4 and r2 |
| Broadcast path, within four cycles | met | three register stages, each met in one cycle | flat timing of t4 and r2 |
| Tile cells (estimate) | about 26,000 | 59,767 synthesized | t4 |
| Tile utilization | 58% | 55.8% | sign-off of t4, `scripts/check_targets.tcl` |
| Top utilization (tiles, SRAMs, cells) | 52% | 52.62%, over the target | `scripts/check_targets.tcl` on r2 |
| Channels between tiles | at most 12 um | 10.368 um | `scripts/check_targets.tcl` on r2 |
| Pin sides | tile south; top west, east, north | met (321 and 556 pins) | `scripts/check_targets.tcl` on t4 and r2 |
| SLVT share of cells, both levels | at most 35% | 7.5% of 568,415 cells | `scripts/check_targets.tcl` on t4 and r2 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.35%; top 7.31% (VDD) and 14.7% (VSS) with the bump map | sign-off of t4 and r2 |
| DRC, LVS, equivalence, gate-level simulation | pass | tile: all pass; top: LVS, equivalence and gate-level simulation pass, DRC fails on grid widths (548 markers) | sign-off of t4 and r2 |
| Scan shift, every chain | pass | tile 4 chains, top 40 chains, on the final layouts | `scripts/scan_shift.sh` |
| Four-state after reset | no unknown control output | passes on RTL and final netlists of both levels | `scripts/fourstate.sh` |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20 | `tb/survivors.rst` |
| RTL coverage, lines and branches | 90% | 96.1% and 93.7% at the top | sign-off of r2 |

## Sign-off status

The design is **not signed off**. Both levels have a GDS and a whole run of
the sign-off command in both modes at every corner, and each miss stands in
`signoff/pending` with its figure.

- Tile (run t4): SIGNOFF FAIL with 25 checks passed. Slack misses by 2.68 ps
  (setup) and 0.72 ps (hold), and record has no row yet. The post-route ECO
  (`make -f flow/eco.mk tile-eco`) repaired both with one resized cell and
  one hold buffer, but its detailed routing stopped on DRT-1231 at two pins
  it had not touched, so the tile is judged as the flow routed it.
- Top (run r2): the whole run passed equivalence, LVS, gate-level simulation,
  routing, power, crossings and structure (once their entries were added),
  and failed slack (hold at the ingress port registers), electrical (19 slew
  pins), clocks (one port register's skew, 12 clock pins' slew), IR drop with
  the bump map, DRC (grid straps over the M6 and M7 maximum width, two V7
  spacing markers), the rtl check, levels (the tile's run failed) and record:
  SIGNOFF FAIL with 20 checks passed.
- Own checks: flat timing misses the insertion limit (767.1 ps at SS) and
  flat hold at the ingress ports; the target checks miss the top's
  utilization by 0.62 points. Both run in `make signoff` and are seen to fail
  on damaged inputs (`make checks-test`, 9 cases). Flat timing was run in
  functional mode only, for time.

## RTL freeze

The RTL of both levels is frozen at commit 65a2ae1 (specification, section 11).
A later RTL change needs a reason from a report, a review or a failing test, and
is listed in that section with its reason.

## Closed and open

Closed: the reference model and its cases, the full RTL at full size, the
self-checking top-level testbench (12 runs), unit benches of every unit,
mutants and coverage of both levels in CI, constraints of both levels and
modes, both levels from RTL to GDS with whole sign-off runs, the flat timing
and target checks, scan shift through every chain and the four-state check
on the final layouts, and the RTL freeze.

Open: the misses in `signoff/pending`; among them, the top's IR drop with the
bump map (the east register files lie beyond the last M9 strap pair), the
flat insertion of the top's tree, the ingress port hold, the top's rtl check
(650 registers of reduction column 3 differ in random runs, while equivalence
and the gate-level bench pass), and the tile's post-route ECO. The whole `make signoff` has not run from a
clean checkout; its steps ran one by one on runs t4 and r2, the hand-off
step (`scripts/handoff.sh`) among them, which wrote GDS, LEF, Liberty at SS
and FF, netlist, SPEF and SDC of both levels.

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
