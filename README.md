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

![pme_top placed (run8): eight tiles in two rows, the spine with SRAMs and banks between them](runs/pictures/pme_top_placed.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload`, commit 8d49d84 |
| Tile cells (estimate) | about 26,000 | 58,942 synthesized (`SEGMENTS` = 128) | `runs/segments_trial.rst`, commit 0c8c6c2 |
| Top logic cells (estimate) | about 14,000 | 34,620 synthesized | top synthesis, `runs/top_flow.rst` |
| Tile placed WNS at SS, 909 ps | no worse than -45 ps | -0.66 ps on 8 threads (+0.16 ps after the clock tree); -52.8 ps on a 4-thread run of the current RTL, worst in the multipliers' stage 2 to 3 | `runs/tile_flow.rst` (RTL of commit 03196a8), `runs/tile_rerun.rst` |
| Top placed WNS at SS, 909 ps | no worse than -45 ps | +9.4 ps on the current RTL (ideal-clock tile views; -99.8 ps with global-route wires) | run7 of `runs/top_flow_2.rst`, RTL of commit 7f5fb72 |
| Tile utilization | 58% | 57.0% after detailed routing | `runs/tile_flow.rst` |
| Top utilization (tiles, SRAMs, cells) | 52% | 52.0% placed | `runs/top_flow.rst` |
| Channels between tiles | at most 12 um | 10.368 um | top floorplan |
| SLVT share of cells | at most 35% | 14.0% (tile synthesis) | tile synthesis |
| Mutants caught (sign-off tool) | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, tile 29 of 30 and 18 of 20 | CI on commit beb6a0b, `tb/survivors.rst` |
| RTL coverage, lines and branches | 90% | passes at the top | CI |
| Setup and hold at SS and FF, both modes, signed off | every slack at least 0 | not yet run whole | open |
| Core-clock skew and insertion, flat | 100 ps, 595 ps | not yet measured | open |
| Static IR drop | 0.75% tile, 2.25% top | not yet measured | open |

The design is **not signed off**. No level has been through a whole `signoff`
run yet. The tile has been routed once, with hold at -20.1 ps after detailed
routing as the route stage reads it and no post-route repair; the post-route ECO
stage (`make -f flow/eco.mk tile-eco`) is written but has not run to the end.
The top has been placed. The multipliers' stage 2 to 3 has no margin at the
tile: one placement met the target and another missed it by 8 ps. Both levels are over
the planned cell counts by 2.3 to 2.5 times, for the measured reasons given in
the SEGMENTS trial record, and their outlines were sized from the measured area.

## RTL freeze

The RTL of both levels is frozen at commit 65a2ae1 (specification, section 11).
A later RTL change needs a reason from a report, a review or a failing test, and
is listed in that section with its reason.

## Closed and open

Closed: the reference model and its cases, the full RTL at full size, the
self-checking top-level testbench (12 runs, about 13 s), unit benches of every
unit, mutants and coverage in CI, constraints of both levels and modes, the flow
of both levels through placement on their designed floorplans, the floorplan and
scan checks, a scan-shift simulation of every chain, and a four-state
simulation of both levels.

Open: clock trees and routing of the top, a post-route ECO and the GDS of the
tile, whole sign-off runs of both levels in both modes, flat timing across the
hierarchy, IR drop with the bump map, hand-off views, `make signoff`, and the RTL
freeze. The four-state check (`scripts/fourstate.sh`) first failed on the tile,
whose `loss_last` was unknown after reset; with that register reset it passes on
the RTL and on both levels' netlists synthesized from commit 6f19ca8 and later.
The scan-shift check (`scripts/scan_shift.sh`) passes on the tile's four chains
of 2,062 flops and on all 40 chains of the placed top (run6 of the top record,
with the tile's netlist after its clock tree), 73,804 scan flops in all.

## Use

The test command is `make test` (what CI runs through `.ci/run`): the model and
case check, the unit benches, the top-level bench, the sign-off tool's function
checks (design, bench, mutants, coverage), the tile through placement with its
flow and floorplan checks, and early sign-off of both levels. Other targets:
`make bench`, `make units`, `make model`, and the flow stages in `flow/flow.mk`
(`tile-synth` to `tile-final`, `tile-check`) and `flow/top.mk` (`top-views`,
`top-synth` to `top-final`, `top-check`, `top-early`).

Tools the project needs: the `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy.
