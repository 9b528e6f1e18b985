# ponteland-pme

ponteland-pme is the portfolio margin engine of a clearing-risk accelerator: a
Black-76 option scenario evaluator on ASAP7 at 1.1 GHz. The host streams option
positions on a 256-bit AXI4-Stream into ping-pong buffers. A feeder broadcasts
one position every four cycles to eight hardened pricing tiles (`pme_tile`),
each of which prices it under two points of a 16-point price and volatility
grid. A scatter-add converts each loss to Q47.16 and accumulates it per account
in eight register-file banks, and at batch end a reduction streams each of the
64 accounts' worst scenario on a 128-bit AXI4-Stream. The grid is loaded over
APB. The specification is `doc/spec.rst`, the port and register view
`doc/interface.rst`, the integration notes `doc/integration.rst` and the review
table `doc/design_review.rst`.

![pme_top routed in the release run (r12): eight tiles around the spine with its SRAMs, register files and top cells, clock nets drawn](runs/pictures/pme_top_r12.png)

## Release 1.0

Release 1.0 is commit 6e1c0ce. One `make signoff RELEASE=1` in a clean clone
of that commit (run r12, `runs/release_r12.rst`) rebuilt both levels from the
RTL and gave **SIGNOFF PASS** at both, with the release bars: the tile
(run t7, whose layout equals run t6's) with 27 checks and the top with
29 checks. Flat timing in both modes, scan shift through every chain,
the four-state check and the bump map comparison pass on its outputs. The
hand-off views that it built from the final databases (`make handoff`, in
`build/handoff`, whose `MANIFEST` names the commit and both verdicts) are the
views of the release. Nothing built is committed.

The design is **not signed off** as its requirements define it, because two
of the project's own checks miss in that run. Both stand in
`signoff/pending` after three or more attempts each.
- The target check of the top's utilization reads 52.53% of the core
  against 52%.
- The check of the hand-off timing models against flat timing misses at 36
  clock-to-output figures of the `scan_out` ports (worst 25.2 ps at FF,
  tolerance 10 ps). Every functional port agrees.

## Release 1.1, in progress

Release 1.1 is a derivative with new outlines and the RTL of release 1.0,
but for a simulation-only guard in the tile's phase checks. Both outlines
are sized from the growth that the earlier runs measured
(`doc/spec.rst`, section 9), so that the routed tile reads 57.5 to 58% and
the top 51.5 to 52%, and a buffer within 5 um of each `scan_out` port drives
it, so that the timing models start their output tables at the port. The
outlines were reviewed before the top was laid out at the new size
(`doc/design_review.rst`, section 5), and runs t8 and r13 judged them at
global route and placement (`runs/outline_r13.rst`).

Runs r14 to r19 at the new outlines are described in their run records.
Run r20 took the top with column 0's rebuilt clock branches through routing
(record "Runs r16 (route) to r20", section 6), and run r21 took r20's
routed top through the flavor ECO again, whose hold repair now gives a
register's clock gate the faster flavor where its data path has no slower
one left (`runs/top_eco_r21.rst`). The top's sign-off run passes on r21.
Clean rebuilds of the same commit elsewhere (`make signoff`) missed setup
at `scan_out[12]` by 0.061 ps at SS, where r21 met it by 0.27 ps.
Release 1.1 is not declared, because that setup figure, the flat skew over
every core_clk sink and the hand-off view checks miss. All three stand in
`signoff/pending`. A tile ECO that gives the tile's scan outputs 20.7 to
29.8 ps (run t11) is in the flow but off, since no top built on it has
reached sign-off (`runs/scan_out_t11.rst`).

| Figure | Target | Run r21 |
|---|---|---|
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, setup +0.27 ps at SS (`scan_out[12]`; **-0.061 ps, missed**, on clean rebuilds elsewhere), hold +1.65 ps at FF (`g_lane[5].u_lane.advanced`), drc with no violation on 570 of 2,850 windows, IR drop 1.59% |
| Flat setup and hold, SS and FF, both modes | every slack at least 0 | setup +10.4 ps (SS), hold +1.7 ps (FF) |
| Core-clock insertion, flat | at most 595 ps | 485.6 ps at SS, 332.1 ps at FF |
| Core-clock skew, flat, every sink | at most 100 ps | **119.5 ps at SS, missed**; 78.1 ps at FF; over register pins alone 78.9 and 65.5 ps |
| Stall and broadcast paths, flat | met | met |
| Utilization, routed | tile 57.5 to 58%, top 51.5 to 52% | tile 57.73%, top 51.77% |
| Scan shift, four-state, bump map | pass | pass (4 tile and 40 top chains) |
| Hand-off views against flat timing, pin spans | within 10 ps; pins in their spans | **missed**: 13 scan-port figures of the top's models 10.1 to 16.4 ps off; 3 tile pins up to 0.02 um outside spans given to 0.1 um (`signoff/pending`) |
| Tile sign-off (t10, the database that r21 reads) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, setup +7.57 ps, hold +8.06 ps (`runs/signoff_r16.rst`) |

## Targets and measured results

Every figure is from run r12 at commit 6e1c0ce. Tile figures come from the
sign-off run of t7 and top figures from that of r12, and flat figures and
the target checks from the own checks of the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, back-to-back full batches | at least 0.2 positions per cycle | 0.2186 | bench `test=workload` in the sign-off runs of t7 and r12 |
| Tile setup and hold, SS, TT and FF, both modes | every slack at least 0 | setup +9.41 ps (SS), hold +8.11 ps (FF) | sign-off of t7 |
| Tile clock insertion and skew | about 220 ps, skew at most 50 ps | 220.5 ps, skew 30.2 ps (SS) | sign-off of t7 |
| Top setup and hold, SS, TT and FF, both modes | every slack at least 0 | setup +15.78 ps (SS), hold +3.73 ps (FF) | sign-off of r12 |
| Flat setup and hold, SS and FF, both modes | every slack at least 0 | setup +0.6 ps (SS, from `m_axis_res_tready`), hold +3.7 ps (FF) | flat timing of r12 |
| Core-clock insertion, flat | at most 595 ps | 470.7 ps at SS, 313.9 ps at FF | flat timing of r12 |
| Core-clock skew, flat | at most 100 ps | 63.6 ps at SS, 48.4 ps at FF over register clock pins; the 20 memory clock pins, set 70 ps ahead, were not counted and their arrivals were not recorded | flat timing of r12 |
| Stall path, next cycle, every tile | met | met into all eight tiles, worst setup +29.6 ps (SS, `u_tile4`) | flat timing of r12 |
| Broadcast path, within four cycles | met | three register stages, each met in one cycle, worst hold +17.0 ps (FF, hop 2) | flat timing of r12 |
| Clock pin slew, top | at most 60 ps | worst 39.0 ps at TT, no pin of 8,140 over | sign-off of r12 |
| Port registers against the ports' mean arrival, top | within 45.5 ps | worst 26.4 ps at SS, none of 322 over | sign-off of r12 |
| Tile cells (estimate) | about 26,000 | 60,161 synthesized, 62,618 placed | sign-off of t7 |
| Tile utilization | 58% | 55.42%, within the 55% lower bound of `scripts/check_targets.tcl` | target checks of r12 |
| Top utilization (tiles, SRAMs, cells) | 52% | **52.53%, missed** (`signoff/pending`) | target checks of r12 |
| Channels between tiles | at most 12 um | 10.368 um | target checks of r12 |
| Pin sides | tile south; top west, east, north | met (321 and 556 pins) | target checks of r12 |
| SLVT share of cells, both levels | at most 35% | 7.2% of 555,890 cells | target checks of r12 |
| Static IR drop | tile 0.75%, top 2.25% (of 3% per rail) | tile 0.37% (VDD) and 0.32% (VSS); top 1.53% (VDD) and 1.35% (VSS) with the bump map | sign-off of t7 and r12 |
| DRC, LVS, equivalence, gate-level simulation | pass | pass at both levels; DRC on the deck's windows (38 of the tile's, 586 of the top's) | sign-off of t7 and r12 |
| Scan shift, every chain | pass | tile 4 chains, top 40 chains | `scripts/scan_shift.sh` in r12 |
| Four-state after reset | no unknown control output | passes on RTL and on both final netlists | `scripts/fourstate.sh` in r12 |
| Hand-off timing models against flat timing | within 10 ps | **36 scan-output figures over, worst 25.2 ps (FF); missed** (`signoff/pending`); every functional port within | `scripts/check_views.sh` in r12 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | tile 29 of 30 and 18 of 20; top 30 of 30 and 20 of 20 | sign-off of t7 and r12 |
| RTL coverage, lines and branches | 90% | tile 94.6% and 92.2%; top 96.1% and 93.7% | sign-off of t7 and r12 |
| Power, sustained workload at 909 ps (estimate) | none | 313.1 mW at TT, each tile 22.22 mW | power check of r12 |

The memories have typical views only, so the power figure and every timing
figure through a memory are estimates (`doc/integration.rst`, section 10.2).

## Closed and open

Closed: the reference model and its cases, the RTL at full size and its
freeze at commit 65a2ae1 (later changes with their reasons in the
specification, section 11), the self-checking top-level testbench and the
tile's stall bench, unit benches, mutants and coverage of both levels,
constraints of both levels and modes, both levels from RTL to GDS with their
flavor ECOs, flat timing, the target checks, scan shift and the four-state
check, the hand-off views with their own checks, and the integration notes.

Open for release 1.0 are the two misses that stood in `signoff/pending`
with their figures and causes when it was declared, and one weakness of a
check.
- Top utilization is 52.53% of the core against 52%, because the outlines
  allowed 20% of growth for the tile, where 14 to 15% was measured, and
  15% for the top cells, where 41.5% was measured (`runs/outline_r13.rst`).
- The hand-off models' clock-to-output at 36 `scan_out` figures lies up to
  25.2 ps from flat timing against the view check's 10 ps, because the
  last scan repeater sat up to 117.6 um from its port and the models extend
  each output table from the driver alone (`runs/top_route_r11.rst`).
- The tile's phase check armed on an unknown `rst_n` in the four-state run
  of the RTL top and printed 144 errors, which the four-state check did not
  count. Since commit cd4096f the check counts only a known-low `rst_n`, and
  the four-state check fails on any assertion error.

Release 1.1 addresses the three. Every own check has run at its outlines
in run r21, whose top passes its sign-off run, and `signoff/pending` lists
the misses that the run and clean rebuilds of its commit leave open.
- Setup at `scan_out[12]` in functional mode is +0.27 ps at SS in r21 and
  -0.061 ps on clean rebuilds of the same commit elsewhere. Tile 3's chain
  0 crosses the die on top repeaters and a port driver that are all SLVT,
  so the top's flavor ECO has nothing left to swap on it.
- The flat skew over every core_clk sink, the 20 memory clock pins
  included, is 119.5 ps at SS against 100 ps, because the memories' 70 ps
  advance adds to the registers' own spread of 78.9 ps.
- The hand-off view checks miss at 13 scan-port figures of the top's
  models, which lie 10.1 to 16.4 ps from flat timing against 10 ps, and at
  three tile pins up to 0.02 um outside spans that the specification gives
  to 0.1 um.

The record of every run is in `runs/`, with the table of runs in
`runs/runs.rst`. `runs/signoff.csv`, against which the sign-off runs compare their figures,
holds the tile's figures from run t9 (run r14, with `--record`) and the top's
from run r21. Tile run t10 gave the same sign-off figures in run r16 and
again beside r20.

## Use

The test command is `make -j 8 --keep-going --output-sync=target test`, which
CI runs through `.ci/run`: the model and case check, the unit benches, the
top-level bench, the sign-off tool's function checks of both levels (design,
bench, mutants, coverage), the tile through placement with its flow and
floorplan checks, and early sign-off of both levels. On clean clones of
commits d2dc7b5, b7bc455 and 6e1c0ce it took 705, 789 and 900 s
(`runs/ci_time.rst` on where the time goes).

`make signoff` rebuilds both levels from a clean checkout and judges them.
The tile is taken to its GDS with its post-route flavor ECO (`flow/eco.mk`)
and its whole sign-off run. The top is built on the tile's views through
detailed routing, its post-route flavor ECO and finish (`flow/top_eco.mk`)
and its whole sign-off run. Beside the top's sign-off run go flat timing in
both modes, the target checks, scan shift and four-state simulation on the
final netlists, the bump map comparison and the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and SDC of both levels, in
`build/handoff`) with their checks. A same-inputs step then compares the
files that those read with what sign-off judged, and the hand-off
`MANIFEST` with each level's verdict is written last. Both sign-off runs
take `--record`, or `--release` with `make signoff RELEASE=1`. Every step
runs even after one fails, and the target fails if any did. Run r12 took
4.2 hours. `make checks-test` shows each own check failing on a damaged
input.

The flows use fixed thread counts: 8 threads, and 14 for detailed routing
(`FLOW_CORES`, `FLOW_ROUTE_CORES`, `TOP_CORES`, `TOP_ROUTE_CORES`). On one
machine a flow then repeats exactly: release run r12 repeated the layouts of
t6 and r11's trial B. On another machine of the same kind, a clean-checkout
`make signoff RELEASE=1` of commit 56404ff (design files equal to
6e1c0ce's) placed the tile to the same figures and then diverged from the
tile's global route on. It gave the same verdicts, with the figures below
moved from r12's. The cause is not known. Holding the C library's CPU
dispatch to the x86-64 baseline did not change the tile's global route on
this machine (`runs/signoff_r14.rst` gives the test), so that channel is
ruled out. `make signoff` now ends by writing `build/signoff/stages.rst`
(`scripts/stage_record.py`), the hash of a DEF written from every stage's
database and of every hand-off view with the stage's figures, and
`runs/stages_r12.rst` is that record for r12, so that a rebuild anywhere
names its first differing stage.

| Figure | r12, this machine | Other machine | Moved |
|---|---|---|---|
| Tile global route TNS | -5.66 ps | -6.00 ps | 0.34 ps |
| Tile sign-off setup | +9.41 ps | +13.22 ps | 3.81 ps |
| Top sign-off setup, SS | +15.78 ps | +15.43 ps | 0.35 ps |
| Top sign-off hold, FF | +3.73 ps | +3.43 ps | 0.30 ps |
| Flat setup | +0.6 ps | +8.0 ps | 7.4 ps |
| Flat hold, FF | +3.7 ps | +7.2 ps | 3.5 ps |
| Flat skew, SS | 63.6 ps | 65.9 ps | 2.3 ps |
| Top utilization | 52.53% | 52.54% | 0.01 points |
| View check misses at scan_out | 36 | 38 | 2 |

A slack can therefore move by up to about 8 ps between machines, and a
release should keep at least that margin on every slack that it reports as
met. Release 1.0's flat setup of +0.6 ps did not. Run t9's tile keeps
+7.57 ps of setup and +8.06 ps of hold.

The flow stages are targets of `flow/flow.mk` (`tile-synth` to `tile-final`)
and `flow/top.mk` (`top-views`, `top-synth` to `top-final`, `top-report`,
`top-picture`).

Tools the project needs: the `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and Python 3 with NumPy.
