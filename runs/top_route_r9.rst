Run r9: the tile rebuilt on the current RTL with fixed pins, r8's top re-timed
==============================================================================

Run r9 signs off both levels on the RTL of commit 1a50959 and later, whose
tile check (the phase check armed after four low edges of ``rst_n``) changed
the tile's synthesized netlist, so that run t5's tile and its sign-off
report no longer match the RTL (run r8's SIGNOFF FAIL on ``levels``). It is
not a ``make signoff`` from a clean checkout: the tile is rebuilt from
synthesis (tile run t6), while the top's routed database is run r8's, from
before its flavor ECO.

1. How the run was made
-----------------------

The tile's pins were placed by the pin placer in south-edge regions, from
the tile's placement, so a changed netlist would move them, and the top's
routed wires would no longer reach them. Commits 921d0f1 and c0dc642 draw
every tile pin at the floorplan where t5's routed tile has it:
``flow/pme_tile/pins.tcl`` holds the 321 shapes in database units, written
by ``scripts/freeze_tile_pins.tcl`` from t5's ``eco/6_final.odb``, and
``flow/scripts/fixed_pins.tcl`` (the tile's ``FOOTPRINT_TCL``) draws them
LOCKED. Drawn on t5's floorplan, the 321 shapes equal t5's to the database
unit. ORFS's place stage drops ``FOOTPRINT_TCL`` and runs the pin placer
anyway; it stopped (signal 6 in ``initConstraints``) on a region that names
a LOCKED pin, so ``tile_pins.tcl`` sets no region when the pin file is
given, and the placer then places none of them.

A clean clone of commit c0dc642 (``/var/cache/pme-r9``) was given a copy of
r8's top build folder without its ECO variant and tile views. The steps
were those of ``make signoff``, with the top's flow cut to its flavor ECO:

::

   make -j1 signoff-tile-build                  tile flow to GDS and its flavor ECO (t6)
   make -j1 signoff-tile-run SIGNOFF_RUN_JOBS=6  beside:
   make -j1 signoff-views; make -j1 -f flow/top_eco.mk top-eco
                                                 the tile's views, then the top's
                                                 flavor ECO on r8's routed database
   make -j1 signoff-top-run TOP_SIGNOFF_RUN_JOBS=14
   make -j2 signoff-late                         own checks and hand-off views

The first attempt (commit 921d0f1) stopped at the tile's pin placement as
described above; the script then ran the later steps on missing inputs,
which failed at once.

2. Tile run t6
--------------

The tile's flow from synthesis, eight threads, on the RTL of commit 1a50959
with the pins of section 1. Figures from the flow's own reports at the slow
corner, and from the whole sign-off run (``build/signoff/pme_tile``):

=============================  =============  =============  ==============================
Stage                          t6             t5             note
=============================  =============  =============  ==============================
Synthesized cells              60,161         59,690         same logic, other netlist
Placement, WNS                 -27.36 ps      -5.24 ps       ideal clock
Clock tree                     2,399          2,411          hold buffers; 562 gate copies
Global route, WNS / hold       -1.55 ps       -0.89 ps       hold met, 84 more hold buffers
Detailed route                 42 min         33 min         0 violations, 20.0 GB peak
Finish, setup / hold           +9.41 ps       +6.73 ps       one hold miss before the ECO
Flavor ECO                     4 cells        21 cells       t6: 4 slower for hold; t5: 19, and 2 faster for slew
Sign-off setup (SS)            +9.41 ps       +6.73 ps
Sign-off hold (FF)             +8.11 ps       +8.04 ps
Clock latency / skew (ps)      220.5 / 30.2   220.7 / 28.9   sign-off, SS
Cell area                      8,841.6 um2    8,733.9 um2
Power (workload, TT)           22.22 mW       21.46 mW
=============================  =============  =============  ==============================

Detailed routing ran beside a CI run for its first 20 minutes. The tile's
sign-off run (six jobs, beside the top's views and flavor ECO, 28 minutes)
gave SIGNOFF PASS with 26 checks: slack 30 of 30, gate-level simulation 24
of 24, LVS, DRC, equivalence, the rtl check, mutants (survivors 0, 26 and
113, as before; ``tb/survivors.rst``), IR drop, clocks and the rest. It
wrote its 14 figures to ``runs/signoff.csv`` (record: not compared).

The tile's views were written in one session a corner from t6's database.
Its LEF is byte-identical to t5's (``diff`` of the two files), so r8's
routed top reads the new tile unchanged.

3. Top flavor ECO on t6's views
-------------------------------

``top_eco.mk`` ran on r8's routed database (``base/5_route.odb``, after r8's
post-route stage) with t6's views, and then the ECO variant's finish with
t6's GDS merged. Its timing on the extracted route, in the ECO's own
session::

   routed  slow  max  WNS    19.66 ps      eco  slow  max  WNS    19.66 ps
   routed  slow  min  WNS    21.32 ps      eco  slow  min  WNS    21.32 ps
   routed  fast  max  WNS   162.01 ps      eco  fast  max  WNS   162.01 ps
   routed  fast  min  WNS    -0.17 ps      eco  fast  min  WNS     2.66 ps

   [INFO FLW-0926] 106 drivers one flavor faster for slew, 0 cells for setup,
   and 1 cells one flavor slower for hold.

The worst slacks equal r8's with t5's views to the hundredth of a
picosecond, since none of the worst paths ends or starts in a tile; r8's
ECO swapped 108 drivers for slew and the same one cell for hold. The ECO
took 26 minutes with its finish.

4. Sign-off of both levels
--------------------------

The top's whole sign-off run (14 jobs, 73 minutes from the end of the ECO's
finish, DRC the last at 4,330 s) judged the ECO's database with
t6's views, GDS and sign-off report::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   SIGNOFF PASS pme_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The figures of the top's run, with r8's on t5's tile for comparison:

=====================================  ==================  ==================
Item                                   r9 (t6)             r8 (t5)
=====================================  ==================  ==================
Setup, SS                              +19.66 ps           +19.66 ps
Hold, FF                               +2.69 ps            +2.69 ps
Port skew, core clock, SS              26.2 ps of 45.5     met
Clock pin slew, TT                     34.6 ps of 60       met
IR drop, VDD and VSS                   1.53% and 1.35%     1.52% and 1.35%
Power, workload at TT                  313.1 mW            not recorded
Mutants, all and control               30 of 30, 20 of 20  30 of 30, 20 of 20
=====================================  ==================  ==================

Both runs rewrote ``runs/signoff.csv`` (``--record``), which is committed
from this run. The lock check is not applicable in the clone, which has no
locked limits beside it, and no run compared figures with an earlier
record.

5. Own checks and hand-off views
--------------------------------

``make signoff-late`` ran on the two sign-off outputs (07:37 to 08:14). Flat
timing of both netlists with each level's extracted parasitics, in both
modes::

   func  SS  ok: core_clk insertion 469.9 ps, skew 64.1 ps, setup +11.3 ps, hold +21.3 ps
   func  FF  ok: core_clk insertion 313.3 ps, skew 51.0 ps, setup +152.2 ps, hold +4.7 ps
   shift SS  ok: insertion and skew as func, hold +21.3 ps
   shift FF  ok: insertion and skew as func, hold +4.7 ps
   stall to every tile, next cycle: worst setup +174.7 ps (u_tile4, SS)
   broadcast, three register hops: worst hold +34.4 ps (hop 2, SS)

Every flat figure is met, the first run to meet them all (r6 missed skew by
1.5 ps, setup at the ingress by 46.7 ps and hold by 0.1 ps). The target
check then failed on the top's utilization::

   ok:   pme_tile utilization 55.42% of a 180.14 x 89.10 um core
   FAIL: pme_top utilization 52.52% of a 760.32 x 373.95 um core, above 52.0%
   ok:   SLVT 7.2% of 555141 cells (8 x 62618 in tiles and 54197 at the top)

That failure ended the recipe of ``signoff-checks``, so scan shift,
four-state and the bump map did not run in it. They were run by hand with
the recipe's commands on the same outputs, and all passed: 4 tile chains and
40 top chains shifted with 0 errors, no unknown control output after reset
on the final netlists, and the bump map of the routed top equal to the
committed one (25 x 13 bumps, 1,904 VDD and 1,816 VSS feed points). Commit
0eecbf7 makes every own check run after one fails.

The hand-off views were built, and their checks pass the LEFs, the corners
and the models of both levels, and every functional port of the top's
models against flat timing. They fail at the scan ports: 21 figures at SS
and 18 at FF are more than 10 ps apart, worst 24.1 ps (``scan_out[0]``
clock-to-output at FF, model earlier than flat), and ``scan_in[18]`` setup
11.8 ps at SS. Run r5 missed there by up to 125.1 ps, before the BUFx12f scan
repeaters.

6. What is open
---------------

- r9 is not a ``make signoff`` from a clean checkout. Such a run rebuilds
  the top from synthesis on t6's views, which no run has yet done.
- Top utilization 52.52% against 52% (``signoff/pending``).
- The view checks at the scan ports (``signoff/pending``).
- The tile's mutant draw on this RTL left numbers 0 and 113 unlisted. Commit
  b28dc97 adds account 56 to the special case, which catches number 0, and
  lists 113 as unreachable (``tb/survivors.rst``). That bench change came
  after r9's sign-off runs, whose mutant figures are those above.
- In the four-state run of the RTL top, the tile's phase check printed 144
  errors (``select phase copy 17 is x, phase is x``) in all eight tiles. The
  check of commit 1a50959 counts an edge at which ``rst_n`` is not 1, so an
  unknown ``rst_n`` from the four unreset top registers arms it before the
  core reset reaches the tile. The four-state check judges the control
  outputs alone and passed. Counting only edges with ``rst_n`` at 0 would
  change the tile's RTL text, and with it the netlist of t6, so it is left
  for the next tile rebuild.
- Flat timing wrote the Tcl error ``can't read "side"`` into its
  ``setup.rpt`` and ``hold.rpt`` in all four runs, while its pass and fail
  lines, which are the check, came out as above. The reports are written by
  a redirect of ``report_checks`` from the next commit on.
