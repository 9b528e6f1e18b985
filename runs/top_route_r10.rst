Run r10: a make signoff from a clean checkout, aimed at one detailed route
=========================================================================

Run r10 is ``make signoff`` in a clean clone of commit 49112d7
(``/var/cache/pme-rel10``, build folder inside the clone, nothing
copied in), started at 09:38:46. It rebuilds both levels from their RTL: the
tile to its GDS and flavor ECO, the tile's sign-off run, the tile's views,
the top from synthesis on those views, the top's post-route stage and flavor
ECO, the top's sign-off run and the own checks. Commits 5c26b8e and 49112d7
changed the top's route stages so that, in the usual case, the top is
routed once (section 2). The run did not end within the session: the
post-route stage found a hold miss and routed the top a second time
(section 4), and the session's end stopped the run at the stage given in
section 6.

1. Where the time of make signoff goes
--------------------------------------

Run r9's logs and run r8's top flow give the time of each step of
``make signoff`` on this machine (15 cores, 47 GB):

=====================================  ===========  ================================
Step                                   Time         Source
=====================================  ===========  ================================
Tile flow to GDS and flavor ECO        83 min       r10 (09:38:57 to 11:01:30)
Tile views, three sessions             4 min        r10, beside the tile sign-off
Top synthesis to clock tree            about 30 min r10
Top global route with its repair       35 min       r10 (grt_repair.tcl 1,765 s)
Top detailed route                     77 min       r10 (4,642 s on 14 threads)
Post-route stage, no ECO route         5 min        r10 (extraction and checks)
Post-route ECO route                   47 min       r10 (r8: about 65 min)
Top flavor ECO and finish              7 min        r10 (r9: 26 min, 6_report 21.5 of it)
Top sign-off run, 14 jobs              73 min       r9 (DRC last at 4,330 s)
Own checks and hand-off views          37 min       r9 (flat timing 2,073 s)
=====================================  ===========  ================================

With the ECO route that is about 6.6 hours, longer than the six hours in
which a session's work must land. Without it, about 5.8 hours. The tile's
sign-off run (26 minutes) goes beside the top's flow and is not on the
critical path.

2. Changes for one detailed route (commits 5c26b8e and 49112d7)
---------------------------------------------------------------

Run r8's post-route stage routed the whole top a second time (its ECO route
of 945 nets took as long as the first route, since the detailed router
routes every net again) because of four findings on the extracted route:
100 pins over the slew limit on 11 nets, hold -4.45 ps at FF, setup
14.01 ps under its 15 ps margin, and 21 scan nets without their repeaters.
Each was traced on r8's databases (``5_1_grt.odb``, and
``5_2_route_unrepaired.odb`` with its extracted SPEF):

- Slew: the global route's own estimate already had the violations at the
  end of its stage, 32 pins, for example ``u_tile3/pos_data[127]`` at 678 ps
  (640 ps extracted) behind placement buffer ``place13901``. The stage
  repaired slew first and timing after, and the setup repair's moves include
  removing buffers. ``grt_repair.tcl`` now repairs slew and capacitance once
  more after the timing repairs.
- Scan repeaters: removed by the same setup repair. ``grt_repair.tcl`` now
  puts them back ahead of its hold repair.
- Port budgets: ``grt_repair.tcl`` reads the SDC again on the globally
  routed tree, as the post-route stage does on the extracted one, so that
  the port budgets it repairs to are measured on routed clock wires.
- Hold margin at global route 8 ps (``GRT_HOLD_MARGIN``, was 5 ps).
- Triggers: the post-route stage routes again only on a slew or capacitance
  violation, hold below 0 ps or setup below 5 ps
  (``POST_ROUTE_HOLD_TRIGGER``, ``POST_ROUTE_SETUP_TRIGGER``); setup
  between 5 ps and its 15 ps margin is left to the flavor ECO.
- Detailed routing on 14 threads (``TOP_ROUTE_CORES``, was 12). In r10 it
  took 4,642 s against r8's 4,541 s on 12, so the two extra threads gave
  nothing.
- The finish stage no longer runs its own drop analysis of both rails
  (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty), which feeds the
  grid from its top straps; sign-off's ir check feeds it from the bump map.
- Flat timing runs two sessions at a time (``FLAT_JOBS = 2``).

A trial of the flavor ECO alone on r8's unrepaired route (no ECO route)
left hold at -2.17 ps and 64 pins over the slew limit: the scan-input hold
paths already carry RVT hold buffers, which no flavor can slow further.

3. The global route's estimate against the extracted route
----------------------------------------------------------

The open question of run r8, register file ``waddr_in`` at -96.65 ps at
global route and met in sign-off, comes from the estimate. On r8's worst
global-route path, ``u_reduction.g_command[2].stage_enable`` to
``g_lane[4].u_lane.u_bank.u_macro/waddr_in[0]``, at SS:

=======================================  ==============  ============
Figure                                   global route    extracted
=======================================  ==============  ============
Launch clock arrival                     488.1 ps        421.9 ps
Capture clock arrival (register file)    368.8 ps        306.7 ps
Data path, launch flop to pin            836.7 ps        677.4 ps
Stage ``place15284`` (BUFx12f), wire     103.4 ps        71.7 ps
Stage ``_45969_`` (NOR2x2), wire         145.2 ps        123.7 ps
Slack                                    -97.9 ps        +62.1 ps
=======================================  ==============  ============

The estimate uses the platform's layer values (``setRC.tcl``), which make
long wires about 1.3 times slower than the extraction rules do, on the clock
and on data alike. Setup slack therefore reads low at global route on long
paths, and the setup repair there works on paths that are met after
routing. Hold moves both ways, since launch and capture clocks both shift:
on r10 a scan-input path lost 22.9 ps of hold from the estimate to
the extraction (section 4). No change was made to the estimate.

4. The top's route stages in r10
--------------------------------

A canary of the top's flow (a clone of commit 5c26b8e with t6's build,
started first at a lower priority and ended after its global route) showed
that the new ``grt_repair.tcl`` runs and gave the same figures as r10's own
global route, to the hundredth of a picosecond.

Global route (r10, estimate): overflow 0 on every layer, setup WNS
-38.94 ps and TNS -162.11 ps at SS (r8 -96.65 ps and -839.7 ps), hold
+8.01 ps at FF. The stage repaired 659 slew violations (937 buffers), 383
setup endpoints (384 cells resized), put back 23 repeaters on 20 scan nets,
repaired 75 hold endpoints (80 buffers), and then 91 slew violations that
the timing repairs had left (9 buffers and one resize), none remaining.

Detailed route: 4,642 s, 22.1 GB peak. The post-route stage on the
extracted route::

   [INFO FLW-0992] 0 slew and capacitance violations on the extracted route.
   [INFO FLW-0996] Worst hold slack on the extracted route -7.52 ps (margin 5 ps).
   [INFO FLW-0998] Worst setup slack on the extracted route 0.43 ps (margin 15 ps).
   [INFO FLW-0954] 0 of 517 scan nets need repeaters.

Slew and the scan repeaters, which r8 routed again for, are clean. Hold and
setup both started the ECO route: 2 slew buffers on 5 nets (repair_design
works 10% inside the limits), 3 cells resized for setup (worst
``u_egress.m_axis_res_tdata[32]``, +0.43 to +18.70 ps), 16 hold buffers on
12 endpoints (worst ``u_ingress.in_data[40]/SI`` from ``scan_in[36]``), 18
cells added and 51 nets unrouted, then the whole top routed again.

Timed apart at FF with the global route's SDC, the unrepaired route's worst
hold paths were ``scan_in[36]`` to ``u_ingress.in_data[40]/SI`` at
-11.51 ps (+11.4 ps estimated), ``in_data[127]/SI`` -8.84 ps,
``u_stall_ctrl.resume/SI`` -4.05 ps and ``g_grid_column[0].upper_en/SI``
-0.05 ps. The counts of endpoints under a bound are close between the two
(under 10 ps: 222 estimated, 477 extracted; under 20 ps: 5,087 and 5,234),
so the loss is on a few paths. Every endpoint under 0 ps on the extracted
route is a scan input (SI); of those under 23 ps on the estimate, 5,844 are
SI pins and 903 others.

Two of the paths, estimate against extraction (FF, same SDC):

=========================================  ==============  ============
Figure                                     global route    extracted
=========================================  ==============  ============
``scan_in[36]`` net, capacitance           7.1 fF          3.2 fF
``scan_in[36]`` to ``in_data[40]/SI``      68.0 ps         52.2 ps
Capture clock after the port reference     44.0 ps         51.2 ps
Slack                                      +11.4 ps        -11.5 ps
``upper_en`` SI net, capacitance           11.1 fF         8.3 fF
``data[8]/CLK`` to ``upper_en/SI``         66.1 ps         57.0 ps
Capture clock after launch clock           58.0 ps         60.7 ps
Slack                                      +15.1 ps        -0.05 ps
=========================================  ==============  ============

The estimate overstates the short scan wires (the global route's total
wire length is 947,371 um against the router's 850,114 um after its first
iteration, and its M2 resistance is 1.56 times the extraction rules'
value), so their data arrives later on the estimate and their hold reads
high; the clock moves by a few picoseconds the other way. The flavor ECO
alone on r10's unrepaired route (a trial apart from the run, as on r8) took
setup from 0.43 to 15.85 ps with 3 cells and hold from -7.52 only to
-4.85 ps with 2 cells, since these paths already carry RVT hold buffers. A
hold margin at global route that covers a loss of 23 ps would repair over
6,700 endpoints; an extra margin on the scan-input ports' 40 paths alone
would cover the two worst but not the internal shift paths. Neither was
tried in this session.

5. Tile and its release run
---------------------------

The tile's flow repeated run t6 exactly: ``base/5_route.odb``,
``base/6_final.def``, ``eco/5_route.odb`` and ``eco/6_final.def`` have the
same checksums as t6's (the GDS differs only in its time stamp). Its
sign-off run (six jobs, beside the top's flow, done at 11:26) gave::

   SIGNOFF PASS pme_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

and wrote the tile's figures to ``runs/signoff.csv``. The tile's release
run, ``signoff run signoff/pme_tile.toml --release`` (four jobs, at a lower
priority beside the top's flow, 11:27 to 12:08, its own output folder) on
the same outputs gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

6. Where the run stood
----------------------

The ECO route (13:38 to 14:25) took 47 minutes: its first iteration left
393 violations against the first route's 13,209 and took 22.6 minutes, its
second 22.1 minutes, and the rest converged to 0. After it::

   [INFO FLW-0994] 0 slew and capacitance violations after the ECO route.
   [INFO FLW-0997] Worst hold slack after the ECO route 5.38 ps.
   [INFO FLW-0999] Worst setup slack after the ECO route 19.01 ps.

The top's flavor ECO swapped 92 drivers one flavor faster for slew and no
cell for setup or hold, and its finish took 7 minutes (the finish report 3.0
minutes without the drop analysis, against 21.5 minutes on r9). The routed
top, clock nets drawn, is ``runs/pictures/pme_top_r10.png``.

The top's whole sign-off run started at 14:32. When the session had to
land, these items had reported, every one PASS::

   PASS  size, crossings, structure, equiv, bench, design, placement,
         coverage, gatesim (24 of 24), grid (7 of 7), parasitics,
         electrical (13 of 13), slack (36 of 36), corners, power, rtl,
         macros (15 of 15), mutants, clocks (16 of 16), exceptions,
         constrained, sdc, lvs (7 of 7)

From its timing reports: setup +18.58 ps at SS
(``u_egress.m_axis_res_tdata[32]``), hold +5.38 ps at FF
(``g_lane[1].u_lane.s2_valid`` scan input), in both modes (r9: +19.66 ps
and +2.69 ps). Routing, IR drop, DRC and ``levels`` had not reported, and
the own checks and hand-off views had not started. The session's end stopped the
run there, so r10 has no verdict for the top and ``make signoff`` no
outcome.

7. What is open
---------------

- One ``make signoff`` from a clean checkout that ends. With the ECO route
  it needs about 7 hours; the post-route hold loss of section 4 decides
  whether the top is routed once.
- The top's release run.
- Top utilization and the view checks at the scan ports (``signoff/pending``).

Leads for the next runs, none tried yet:

- The placement stage repairs setup to a 40 ps margin because run r7's
  paths lost 35 to 45 ps from the placer's estimate to the global route's,
  and section 3 shows that the global route's estimate is itself slower than
  the extraction. That margin buys buffers and upsizes for paths that are
  met once routed, which bears on the top's utilization (52.52% on r9
  against 52%).
- The ECO route routes every net again (iteration 0 of r8's ECO route took
  27 minutes for 945 changed nets). Whether the router can keep the
  unchanged nets' wires is not known here.
- A hold margin on the scan-shift paths alone at global route, or an
  estimate closer to the extraction, for one detailed route.
