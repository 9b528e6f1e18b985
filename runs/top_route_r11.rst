Run r11: the hold repair at global route on fitted wire values
==============================================================

Run r10 (``runs/top_route_r10.rst``) routed the top twice: its extracted
first route read hold -7.52 ps at FF and setup +0.43 ps at SS, and the
post-route stage's triggers (hold below 0 ps, setup below 5 ps) sent it to an
ECO route of 47 minutes. With that second route, ``make signoff`` takes
about 6.6 hours, longer than a session may run before its work lands.
Run r11 finds why the global route's estimate missed the hold, changes the
repair after global routing and the post-route stage's setup trigger, and
runs the changed stages on r10's own clock tree database, which a clean
``make signoff`` of the same commit rebuilds exactly (section 4).

1. Where the estimate missed hold
---------------------------------

Every endpoint's hold slack at FF was read three ways, with the flow's SDC
read again on the tree as in the repair stages (``scan_en`` live):

- on r10's ``5_1_grt.odb`` with the global route's estimate on the
  platform's wire values (the estimate the repair used),
- on the same database with wire values fitted to the extraction (section 2),
- on r10's ``5_2_route_unrepaired.odb`` (its first detailed route, before
  the ECO route) with its extraction by OpenRCX and the kit's rules.

The extracted route reads the flow's own figures (hold -7.52 ps, setup
+0.43 ps). Over the endpoints under 30 ps in both readings (8,736 on the
platform's values, 8,996 on the fitted ones), the extracted hold minus the
estimate's:

===================  =========  ========  ========  =======
Wire values          worst      0.1%      1%        median
===================  =========  ========  ========  =======
Platform (setRC)     -24.9 ps   -11.9 ps  -6.3 ps   -0.4 ps
Fitted               -12.3 ps   -5.8 ps   -3.9 ps   +0.4 ps
===================  =========  ========  ========  =======

All 12 endpoints that the extracted route read under 5 ps are scan inputs
(``SI``); on the platform's values they read 9.6 to 28.7 ps, above the 8 ps
margin that the repair had met. Three paths, each read both ways:

- ``scan_in[36]`` to ``u_ingress.in_data[40]``: -7.52 ps extracted,
  +11.38 ps estimated. The port's own wire was estimated at 7.05 fF against
  3.18 fF extracted, and its two hold buffers' loads 6.84 and 0.70 fF against
  4.60 and 0.66 fF: the data path came 15.8 ps slower on the estimate. The
  tree itself was 40 ps slower on the estimate, nearly alike at the port's
  reference pin and at the register (3.2 ps apart).
- ``u_feeder.col_data[355]`` to ``g_grid_column[0].lower_en``: +3.81 ps
  extracted, +28.74 ps estimated. Its scan wire was estimated at 15.33 fF
  against 9.88 fF, with 21.6 ps of wire delay against 9.4 ps.
- ``g_grid_column[2].data[13]`` to ``u_stall_ctrl.resume``: -4.05 ps
  extracted, +14.47 ps estimated: 11 ps in the data path and 6 ps between
  the two registers' tree branches.

Raising the margin on the platform's values would not serve: a margin that
covers -24.9 ps would repair some 7,600 endpoints.

2. Wire values fitted to the extraction
---------------------------------------

``scripts/layer_rc_data.tcl`` writes, for every signal and clock net of a
globally routed database, the global route's length on each layer and the
extracted resistance and wire capacitance of the same net after detailed
routing. ``scripts/fit_layer_rc.py`` fits, by least squares, one capacitance
per layer over the 53,163 routed signal nets and one resistance per layer
over the 29,881 with two pins, and writes ``flow/pme_top/grt_layer_rc.tcl``
(``make -f flow/top.mk top-layer-rc``). On r10's global route and the
extraction of its first route:

=====  ===============  =============  ===============  =============
Layer  Platform kΩ/um   Fitted kΩ/um   Platform fF/um   Fitted fF/um
=====  ===============  =============  ===============  =============
M2     0.04623          0.03165        0.1845           0.1469
M3     0.03633          0.03479        0.1540           0.1221
M4     0.02031          0.01931        0.1894           0.1436
M5     0.01930          0.02222        0.1716           0.1134
M6     0.01186          0.01414        0.1761           0.1579
M7     0.01253          0.02009        0.1470           0.1319
=====  ===============  =============  ===============  =============

The platform's values put the total wire capacitance of the signal nets at
149,066 fF, 1.26 times the extraction's 118,151 fF; the fit gives
116,116 fF. The fit takes in the global route's own length errors, so its
values are not the drawn wires' values. The script fails if a fitted value
is not positive or its total misses the extraction's by more than 5% (seen
to fail on the same data with every capacitance negated).

The fit is not kept for setup. On it, the extracted route read the
``m_axis_res_tready`` paths into ``u_egress.m_axis_res_tdata`` 52 ps slower
than the estimate (``tdata[32]``: +0.43 ps extracted, +52.8 ps fitted,
+10.98 ps on the platform's values): the 45-load net behind ``wire22813``
and the ``AO221x2`` that it feeds are faster on the fit than routed. Over
the 1,206 setup endpoints under 120 ps, the platform's values read the
extraction at -25.6 ps at the 1% point and +16.7 ps at the median; the fit
-51.6 ps and -7.9 ps.

3. Changes
----------

- ``grt_repair.tcl``: the setup repair and both slew repairs stay on the
  platform's values; the hold repair runs on the fitted values to a margin of
  12 ps (``GRT_HOLD_MARGIN``, was 8 ps on the platform's values), and the
  scan inputs' hold budgets are 8 ps tighter for that repair
  (``GRT_SCAN_IN_HOLD_MARGIN``), since their port wires were the worst
  estimated (``in_data[40]`` -11.9 ps, ``in_data[127]`` -10.0 ps on the fit).
  The SDC's budgets and the platform's values are put back after it. On r10's
  database, the endpoints under 12 ps on the fit include every endpoint that
  the extracted route read under 0 ps.
- ``POST_ROUTE_SETUP_TRIGGER`` 0 ps (was 5 ps): setup from 0 ps up is left
  to the flavor ECO, which took r10's unrepaired route from +0.43 to
  +15.85 ps with no wire moved (trial of ``runs/top_route_r10.rst``).
- Tile: detailed routing on 14 threads (``FLOW_ROUTE_CORES``); the rest of
  the tile flow stays on 8. From t6's global route the router wrote a
  database equal byte for byte to the one on 8 threads, in 16.5 minutes
  against 34.7.
- ``make signoff``: the own checks and the hand-off views run beside the
  top's sign-off run on each flow's final files, which a same-inputs step
  compares with what sign-off exported and extracted (on r10 equal at both
  levels, the SPEF but for its date line); ``RELEASE=1`` applies the
  release bars in both sign-off runs. The same-inputs script was seen to
  fail on a SPEF with one changed value (the case added to
  ``tests/checks/run.sh``, run alone; the whole of ``make checks-test`` was
  not run). On r10's outputs the steps beside the sign-off run took
  42 minutes (flat timing 663 s, hand-off views and their checks 17 min),
  and the manifest step failed, as it must, on r10's missing top report.
- ``GRT_HOLD_SETUP_MARGIN`` 70 ps (after trial A, section 4): the hold
  repair on the fitted values keeps every setup slack it touches at least
  70 ps on those values, since the fit reads setup up to 66.8 ps too fast.

4. Trials on r10's clock tree database
--------------------------------------

Both trials start from r10's ``4_cts.odb`` with t6's views (the tile of
r10, equal to t6): the clock tree stage and everything before it is the
same in a clean ``make signoff`` of the new flow, since no change reaches
those stages, and r10's canary showed that the top repeats exactly at a
fixed thread count. Each trial copies r10's work folder up to the tree and
runs ``top-do-5_1_grt`` on 8 threads, ``top-do-5_2_route`` on 14, fill and
the flavor ECO (``flow/top_eco.mk``) as ``make signoff`` does.

Trial A (fitted values, margin 12 ps, scan inputs 8 ps more, no setup
guard):

- Global route and repair: 1,157 endpoints under the margin on the fitted
  values, 1,129 hold buffers (r10: 80 on the platform's values); the repair
  stage took 1,938 s (r10 1,765 s). On the platform's values the stage ended
  at setup -40.45 ps, TNS -1,126.9 ps (r10 -38.94 ps and -162.1 ps), hold
  +9.47 ps.
- Detailed route: 3,285 s on 14 threads (r10 4,642 s), 13,261 violations
  after the first iteration (r10 13,209), none at the end.
- Extracted route: hold **+2.81 ps** at FF (r10 -7.52 ps), no slew or
  capacitance violation, all 524 scan nets with their repeaters, but setup
  **-29.55 ps** at SS at ``u_egress.m_axis_res_tdata[32]``: the hold repair
  had put ``hold23573`` (``BUFx2`` RVT, 47.2 ps) on the ``m_axis_res_tready``
  input, whose setup the fit read at +52.8 ps. The post-route stage's repair
  fixed setup to +10 ps with six resized cells and started an ECO route; the
  trial was stopped there, since trial B replaces it.

Trial B (trial A with ``GRT_HOLD_SETUP_MARGIN`` 70 ps), started 17:21:

- Global route and repair: the same 1,157 endpoints, 1,117 hold buffers;
  the repair stage took 1,738 s. On the platform's values the stage ended
  at setup -38.94 ps (r10's figure), TNS -444.6 ps, hold +9.47 ps.
- Detailed route: 2,766 s on 14 threads, 13,423 violations after the first
  iteration, none at the end.
- Extracted route (the post-route stage's own reading): no slew or
  capacitance violation, 0 of 524 scan nets without repeaters, hold
  **+3.73 ps** at FF, setup **-34.68 ps** at SS at
  ``u_egress.m_axis_res_tdata[28]`` and 12 more egress registers under
  -21 ps. The margin kept the hold buffer off the ``m_axis_res_tready``
  input itself but not off one of its two branches: ``hold23587``
  (``BUFx2`` RVT, 45.6 ps) after ``input672``, where the fit read setup at
  +19.6 ps after the buffer and the platform's values at -23.1 ps. The
  installed repair's rule for that margin was not traced further.
- With the trigger then at 0 ps, the stage started an ECO route; it was
  stopped, and the route stage's result taken as the stage leaves it when no
  trigger fires (its database written before any repair,
  ``5_2_route_unrepaired.odb``, which the stage's script writes first and
  ORFS writes again unchanged as ``5_2_route.odb``). This is what the
  committed trigger of -40 ps gives: the release run's post-route stage is
  the one change not run as such in this trial.
- Flavor ECO (``top_eco.mk``): 98 drivers one flavor faster for slew,
  10 cells for setup, none slower for hold. After it, setup **+17.31 ps** at
  SS and hold **+3.73 ps** at FF; the stage's own report still lists pins
  over the tile pins' 320 ps limit (worst ``u_tile4/grid_wr_data[27]``
  583.7 ps), as r10's ECO log did (589.1 ps) before its sign-off run passed
  its electrical items; the sign-off run below judges them.
- Fill, ECO and finish took 5 minutes.

5. Trial B's top through make signoff's last steps
--------------------------------------------------

Trial B's final top (``eco/6_final.odb``, with r10's tile and its sign-off
output) was taken through the steps that ``make signoff`` runs after the
top's flow, in a copy of the repository with the committed ``signoff.mk``:
the top's sign-off run with ``--release`` (``RELEASE=1``; a first start with
``--release --record`` stopped at once, since signoff refuses the two
together, which commit 48ab5b3 follows) and, beside it, the own checks and
then the hand-off views with their checks, all on the flow's final files.
The machine also ran CI on a clean clone for the first 12 minutes of it.

Beside the sign-off run:

- Flat timing, both modes, SS and FF (646 s): met. Insertion 470.7 ps at SS
  and 313.9 ps at FF, skew 63.6 and 48.4 ps, setup +0.6 ps at SS
  (``m_axis_res_tready`` to ``u_egress.m_axis_res_tdata[23]``), hold
  +3.7 ps at FF (``u_feeder.col_data[355]`` to
  ``g_grid_column[0].lower_en``), the stall path met into every tile (worst
  setup +29.6 ps, ``u_tile4``) and the broadcast path in three one-cycle
  hops (worst hold +46.5 ps, hop 2).
- Scan shift through the tile's 4 chains and the top's 40, four-state on RTL
  and netlists, and the bump map comparison: pass.
- Target checks: fail on the top's utilization alone, 52.53% against 52%
  (``signoff/pending``).
- Hand-off views: written; their checks fail on 36 scan-port figures, all
  clock-to-output at ``scan_out`` ports (18 at SS, 18 at FF, worst
  ``scan_out[0]`` 25.2 ps earlier in the model than flat at FF), and pass
  on every functional port (``signoff/pending``).

The top's sign-off run with ``--release`` (started 19:07:00, 43 minutes on
14 jobs; DRC last at 2,599 s): **SIGNOFF PASS**, 29 checks passed, not
applicable lock (no lock in the copy), frozen, antenna, rebuilt and faults.
Its figures:

- Slack 36 of 36: setup +15.78 ps at SS, +102.36 at TT, +148.73 at FF; hold
  +3.73 ps at FF, +12.47 at TT, +22.57 at SS; the same in shift mode for
  hold.
- Clocks 16 of 16: latency 395.8 ps, skew 61.4 ps, port registers within
  26.4 ps of the ports' mean arrival (limit 45.5 ps), clock pin slew at TT
  39.0 ps at worst (limit 60 ps).
- Electrical 13 of 13 (the flavor ECO's own list of pins over 320 ps is not
  a sign-off miss); routing 6 of 6; DRC with no marker on the 586 windows
  that the deck drew; LVS 7 of 7; IR drop 1.53% (10.69 mV) with the bump
  map.
- Placement: 54,946 cells, 7,827.4 um2 of cells, utilization 52.53%.
- Power 313.07 mW at TT over the sustained workload.
- Mutants 100% of both sets, coverage 96.1% of lines and 93.7% of
  branches, gate-level simulation 24 of 24, equivalence, the rtl check and
  levels pass.
- Record 17 of 17: every recorded figure within 2% of ``runs/signoff.csv``
  (run r9's figures), which a release compares with and does not rewrite.

The check table as printed (sorted by name):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  goals        2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 175 s
   PASS  routing      6 of 6 items passed, 1783 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  ir           2 of 2 items passed, 2140 s
   PASS  power        4 of 4 items passed, 251 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  placement    4 of 4 items passed, 424 s
   PASS  rtl          6 of 6 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 455 s
   PASS  corners      11 of 11 items passed, 456 s
   PASS  electrical   13 of 13 items passed, 456 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  macros       15 of 15 items passed, 489 s
   PASS  crossings    7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 724 s
   PASS  constrained  19 of 19 items passed, 724 s
   PASS  exceptions   3 of 3 items passed, 724 s
   PASS  sdc          21 of 21 items passed, 724 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 946 s
   N/A   lock         there is no ../shared/lock, so nothing was compared

After the run, the same-inputs step passed at both levels (the flows'
netlists and databases equal to sign-off's exports, their SPEFs to
sign-off's extraction but for the date line) and the hand-off manifest was
written with both verdicts PASS (the tile's from r10's sign-off run).

6. What a release run of make signoff takes now
-----------------------------------------------

Measured on r10 and on r11's trials (this machine, 15 cores):

=====================================  =============  =====================================
Step                                   Time           Source
=====================================  =============  =====================================
Tile to GDS and flavor ECO             about 65 min   r10's 83 min less 18 min of routing
Tile views, three sessions             4 min          r10
Top synthesis to clock tree            28 min         r10
Top global route with its repair       34 min         trial B (repair 1,738 s)
Top detailed route, 14 threads         46 min         trial B (2,766 s)
Post-route stage, no ECO route         5 min          r10 and trial B
Fill, flavor ECO and finish            5 min          trial B
Top sign-off run, checks beside it     43 min         trial B (r9 73 min)
Same-inputs and manifest               1 min          trial B
=====================================  =============  =====================================

About 3.8 hours in all, against 6.6 hours for r10. The tile's sign-off run
goes beside the top's flow. Since every stage repeats exactly at its thread
count and no change reaches the top's stages up to its clock tree, the
release run should rebuild trial B's top; the one stage not run as such is
the post-route stage at its new trigger (section 4).

7. What is open
---------------

- Release 1.0: one ``make signoff RELEASE=1`` from a clean checkout of the
  commit that carries these changes has not been run. Trial B is not that
  run: it starts from r10's clock tree database and r10's tile, with the
  route stage's result taken as the new trigger leaves it.
- ``runs/signoff.csv`` holds run r9's top figures and t6's tile figures;
  trial B's are within 2% of them (its record check). A run with
  ``--record`` on the release's databases would renew them.
- Top utilization 52.53% against 52%, and the hand-off models' scan-port
  clock-to-output, stand in ``signoff/pending`` with trial B's figures.
- The hold repair's setup margin did not keep a hold buffer off a branch of
  the ``m_axis_res_tready`` input; the flavor ECO recovers it here, and a
  larger miss there would route the top again (trigger -40 ps).
- Flat setup is +0.6 ps at SS on the same ``m_axis_res_tready`` paths
  (the top's own sign-off reads +15.78 ps): met, with little room.
