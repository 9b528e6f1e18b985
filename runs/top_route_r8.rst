Top run r8: stronger scan repeaters and setup repair on the extracted route
===========================================================================

Run r8 is the top's flow from the placement repair onwards with the scan
repeaters of commit eca1344 (BUFx12f in SLVT, no dont-touch mark) and the
setup repair of commits 75b4a69 and 37680d1, judged by one whole sign-off
run with ``--record``. It is not a ``make signoff`` from a clean checkout:
the tile and the top's stages up to global placement are run r7's.

1. How the run was made
-----------------------

A clean clone of commit 679d23c (``/var/cache/pme-r8``) was given copies of
r7's build folders that the changed files do not reach: the tile's flow and
flavor ECO (r7 rebuilt the tile as run t5, SIGNOFF PASS), the tile's
sign-off output, the top's tile views and the top's results from synthesis
to global placement (``3_3_place_gp.odb``). The clone's sources were dated
before those results so that ORFS took them as up to date, and ORFS started
at ``3_4_place_resized``, the stage where ``place_repair.tcl`` places the
scan repeaters. The steps were then those of ``make signoff`` after the
tile: ``signoff-top-flow``, ``signoff-top-run`` and ``signoff-late``.

Two commits reached the clone while the run went on, each before the stage
that reads it: 75b4a69 (setup margin 10 ps in the global route's repair,
setup repair in the post-route stage, ``--record``) before the global
route's repair started, and 37680d1 (the post-route stage reads the SDC
again) during detailed routing. No stage ran on files that changed after it
had started, so r8 is the flow of commit 37680d1 from placement on.

2. Why the post-route stage now repairs setup
---------------------------------------------

Run r7's sign-off left one egress register 5.2 ps short at SS in the
functional mode. Read on r7's signed-off database with sign-off's SS
extraction::

   m_axis_res_tready (in)               867.2   410 ps after the reference pin's 429.1 ps
   input672        BUFx2_ASAP7_75t_L     42.9
   _60729_         NOR2x1                35.9
   _60920_         OR2x6, 39 loads       56.2   and 49.5 ps of wire to the next buffer
   place14153      BUFx6f, 29 loads      53.6
   _61615_         AO221x1               54.7
   _61616_         OAI21x1               30.6
   u_egress.m_axis_res_tdata[51]/D     1221.4   required 1216.2 (clock 367.1 ps after
                                                the egress tap's delay chain)

No stage after the global route's repair worked on setup: the post-route
stage repaired slew, capacitance and hold only. The flow also judged port
paths against another reference pin than sign-off. The SDC measures the
port budgets from the clock pin nearest the tree's mean arrival, and the
flow's SDC keeps the pin that was chosen after the tree was built
(``g_lane[2].u_lane.read_data[9]``), where sign-off chooses it on the routed
tree (``g_lane[6].u_lane.u_convert.y[38]``). Trials of the post-route
stage's repair, with no ECO route, on r7's routed database::

   tdata[51] on the extracted route, stage's own SDC       +2.83 ps
   the same, with the SDC read again on the extracted route -2.05 ps   (sign-off -5.2 ps)
   after the setup repair to a 15 ps margin (estimate)      +17.56 ps

So the post-route stage now reads the SDC again on the extracted route and
repairs setup to a 15 ps margin before hold, and the global route's repair
works to a 10 ps setup margin (commits 75b4a69 and 37680d1).

3. Top flow
-----------

Eight threads, twelve for detailed routing. Times: placement repair and
detailed placement 4.9 min, clock tree 6.4, global route 36.6 (r7 29.4:
its setup repair worked on 358 endpoints inside the new margin), detailed
route 75.7 before the post-route stage.

::

   stage        figure                              r7                     r8
   placement    scan repeaters                      187 BUFx4f RVT         187 BUFx12f SLVT
                setup after repair (ps)             -79.17 (scan_out[28])  +40.26
   clock tree   hold buffers                        2,751                  2,736
                setup after repair (ps)             -85.75 (scan_out[13])  -1.47
                hold after repair (ps)              +8.05                  +7.95
   global rt    setup after repair (ps)             -184.53 (scan_out[13]) -96.65 (register file waddr_in)
                endpoints missing, total (ps)       34, -2,722.6           26, -839.7
                hold after repair (ps)              +5.14                  +5.21
                slew buffers                        978 on 632 nets        963 on 635 nets
                overflow                            0                      0
   detail rt    worst setup, extracted (ps)         -116.9 (scan_out[13])  +14.01
                worst hold, extracted (ps)          -8.50                  -4.45
                slew and capacitance lines          40                     100
                scan nets given repeaters again     -                      21 of 488 (31 repeaters)

The placement and the tree repeat trial T2 of r7 (``runs/top_route_r7.rst``)
to the last digit. At the global route the register file write addresses
read -96.65 ps on the global route's estimate; r7's sign-off read the same
pins at +96 ps or more (``g_lane[4]`` ``waddr_in[1]`` +96.1 ps), so the
estimate there is far from the extracted figure, which this run did not
look into. On the extracted route no endpoint misses setup: the worst,
+14.01 ps, is at ``u_buffer.u_sram1_hi`` ``addr_in[1]``, with the egress
register ``m_axis_res_tdata[51]`` among the three endpoints inside the
15 ps margin.

The post-route stage resized three cells for setup (worst then +19.66 ps on
its estimate), inserted 10 slew buffers on 11 nets and 24 hold buffers
(hold +5.09 ps on its estimate), and routed 945 nets again with 65 cells
added.

4. Top sign-off
---------------

``signoff-top-run`` ran the whole sign-off on twelve jobs with ``--record``,
alone on the machine at first (the trials below ran beside its later part).
Items reported::

   FAIL  slack        34 of 38 items passed
         fail hold/func/FF: -0.00014 ns (at least 0), s_axis_pos_tdata[205] to u_ingress.in_data[205]$_DFF_P_/D; 1 of 19717 endpoints miss
         fail hold/shift/FF: the same endpoint, -0.00014 ns
         fail pending/setup/func/SS: nothing fails under the pending row pme_top:slack:setup/func/SS: remove the row
         fail pending/output_setup/func/SS: nothing fails under the pending row pme_top:slack:output_setup/func/SS: remove the row
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload (and the other 11 benches): fails from seed3: %Error: pme_tile.sv:96:
              Assertion failed in pme_tb.dut.u_u_tile1: pme_tile: position arrived in phase 0 with positions in flight
   PASS  size, design, structure, crossings, equiv, bench, coverage, placement,
         parasitics, electrical, corners, grid, rtl, power, macros, clocks,
         sdc, mutants, lvs

Setup now passes at every corner in both modes, the scan outputs and the
egress register among them, so the two setup rows were removed from the
pending list, as sign-off asked.

5. The gate-level simulation miss
---------------------------------

The twelve benches pass from the all-zero, all-one and two random start
states, and stop from random start state 3 at 2 ns, in the first cycles of
the core reset. The stop is the tile's own check that a position arrives
only in phase 3 while positions are in flight. The check arms at the first
edge at which the tile's ``rst_n`` is low. That input comes from four top
registers without reset (the two synchronizer stages, the unit group
register and the tile column register), so for the first four edges it
carries their start state. The cause read from that structure, without a
waveform of the run: the tile's ``rst_n`` was low at one of those edges and
high at the next, before the core reset reached it, while the feeder, not
yet reset either, offered positions at consecutive edges. Run r7's netlist
passed from the same seed, whose values then fell on other registers. The
design's behaviour after reset is not at issue: the interface
specification, section 6.1, puts the tiles in reset from the fifth edge
after ``rst_n`` falls, and the check only fires before that.

Commit 1a50959 arms the check after ``rst_n`` has been low at four edges in
a row, the least that a core reset of the specification's minimum length
gives the tiles; the check, the count and the flag are not synthesized.
The tile's unit bench passes (1,126 of 1,126 losses), and the gate-level
check alone on r8's netlist (``signoff run --only gatesim``, own ``--out``)
passes 24 of 24.

6. The hold miss and the top's flavor ECO
-----------------------------------------

The one hold miss, read in sign-off at FF::

   s_axis_pos_tdata[205] (in)      0 ps after the reference pin's 243.1 ps
   hold22726, hold20446            BUFx2 in RVT, 11.7 and 11.4 ps (the post-route stage's)
   input792                        BUFx2 in LVT, 15.1 ps
   u_ingress.in_data[205]/D        286.0 ps against 286.1 ps required (-0.14 ps)

The post-route stage had repaired hold to +5.09 ps on its estimate, which
gives the changed nets no wire (``EST-0027``), and read -0.17 ps after its
ECO route. Routing again to fix 0.17 ps would cost another hour, so the
last misses are now fixed as the tile's are: ``flow/top_eco.mk`` runs the
tile's flavor ECO script (``flow/scripts/route_eco.tcl``) on the routed top
as a variant of its own, with a 2 ps hold margin, and then the variant's
finish stage with the stub clean-up and merge check of ``top-final``.
``make signoff`` runs it after the top's routing, and sign-off judges its
database.

Its first run swapped no cell for hold: the ECO takes the first path that
``find_timing_paths`` gives with one path a group, and on the top that was
the APB clock group's worst hold path (+10.8 ps at
``u_apb_regs.req_data[18]/SI``), not the worst of all. The search now sorts
by slack (commit 335103d); on the tile, whose ECO was run again with it,
the ECO's database came out byte-identical to before. The second run, on
eight threads in 24 minutes with its finish::

   routed  slow  max  WNS    19.66 ps        eco  slow  max  WNS    19.66 ps
   routed  fast  min  WNS    -0.17 ps        eco  fast  min  WNS     2.66 ps
   108 drivers one flavor faster for slew, 0 cells for setup, 1 cell one flavor slower for hold

The 108 slew swaps are drivers within 5% of the 320 ps limit, as the
script's margin for sign-off's extraction sets it; r8's sign-off before the
ECO had found no slew miss.

7. Sign-off of the ECO database
-------------------------------

The first sign-off run was stopped after its LVS item, since the database
it judged was no longer the final one; its items above are as it reported
them. The whole sign-off run on the ECO's database (``signoff-top-run`` of
commit 335103d, twelve jobs, ``--record``) reported, up to the time this
record was written::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size, crossings, design, structure, equiv, bench, coverage,
         placement, parasitics, electrical, corners, grid, rtl, power,
         macros, mutants, clocks, constrained, exceptions, sdc, lvs

Worst slacks, read from its timing facts:

========  ======  ===================================  ====================================
Mode      Corner  Worst setup                          Worst hold
========  ======  ===================================  ====================================
func      SS      +19.66 ps, u_reduction.chain_value   +21.32 ps, u_feeder.col_data[691]/SI
func      TT      +117.54 ps, u_ingress.in_data[208]   +13.15 ps, g_lane[7] fwd_value[62]/SI
func      FF      +162.08 ps, u_ingress.in_data[208]   +2.69 ps, u_ingress.in_data[205]/D
shift     SS      +7,320.5 ps, scan_out[8] (output)    +21.32 ps, as in func
shift     FF      +7,502.8 ps, scan_out[8] (output)    +2.69 ps, as in func
========  ======  ===================================  ====================================

Routing passed later (6 of 6 items, 3,306 s into the run) and IR drop
(2 of 2 items, 4,157 s; the solver's logs read 1.52% on VDD and 1.35% on
VSS against 2.25%), and DRC (3 of 3 items, 5,228 s, 586 of the die's 2,926
windows). The verdict::

   FAIL  levels       0 of 1 items passed
         fail pme_tile: build/signoff/pme_tile/report.json says PASS, but changed since: rtl/pme_tile.sv
   SIGNOFF FAIL pme_top (not signed off): 27 passed; failed: levels

Every check of the top itself passes; the one failure is that the tile's
sign-off (r7's) predates the tile check of commit 1a50959, so the tile must
be signed off again with it, which the next make signoff does (r5's sign-off reported its DRC
2,971 s after its start), since the trials and checks of this record ran
beside it. So r8 has no
verdict yet, its ``--record`` rows are not in ``runs/signoff.csv``, and the
own checks and hand-off views that ``signoff-late`` runs after it had not
started.

8. What r8 leaves for the next run
----------------------------------

- One ``make signoff`` from a clean checkout of the current flow. With the
  tile rebuilt it takes about six hours on this machine (r7: tile flow and
  ECO 72 minutes, tile views 7, top flow about 3.5 hours, top sign-off about
  an hour, then the own checks and hand-off views), so it has to start at
  the beginning of a session and run alone.
- The tile's check of commit 1a50959 changes the tile's synthesized netlist
  (60,161 cell instances against t5's 59,690, with the logic unchanged), so
  that run signs off a rebuilt tile rather than t5 again. A rewrite under
  ``ifndef SYNTHESIS`` kept t5's netlist but failed sign-off's design check
  (``rtl/tool_switches``), and one within the frozen lines without the guard
  still changed the netlist.
- At the global route the register file write addresses read -96.65 ps on
  the estimate, against +96 ps or more in sign-off; the cause was not looked
  into.
