Run r12: release 1.0, make signoff RELEASE=1 from a clean clone
===============================================================

Run r12 is ``make signoff RELEASE=1`` in a clean clone of commit 6e1c0ce,
with the build folder inside the clone and nothing built before it. It
rebuilt the tile (run t7) and the top from the RTL, judged both with
``signoff run --release``, ran the project's own checks and wrote the
hand-off views. It started at 20:42:57 and ended at 00:54:15, 4 hours 11 minutes
in all, on the flow's fixed thread counts (8, and 14 for detailed routing).
Its verdicts are the figures of release 1.0.

1. Tile, run t7
---------------

The tile's flow repeated run t6: the final netlist and SDC of the flavor ECO
are byte-identical to t6's (run r10's), and the DEF written from each final
database is identical line for line. The databases themselves differ in 225
bytes, which the DEF does not carry. The flavor ECO made the same four cells
one flavor slower for hold (+7.54 to +8.11 ps at FF).

The tile's sign-off run with ``--release`` (6 jobs, 1,291 s, beside the
top's flow) printed:

.. code-block:: text

   SIGNOFF PASS pme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its figures are t6's.

=================================  ==============================
Figure                             Tile, run t7
=================================  ==============================
Setup slack, SS                    +9.41 ps
Hold slack, FF                     +8.11 ps
Clock insertion, SS                220.5 ps
Clock skew                         30.2 ps
Clock pin slew, worst              40.3 ps
Static IR drop                     0.37% (2.59 mV)
DRC                                0 violations
Cells, synthesized and placed      60,161 and 62,618
Utilization                        55.42%
Power, sustained workload, TT      22.22 mW
Mutants, all and control           96.7% and 90.0%
Coverage, lines and branches       94.6% and 92.2%
Record                             16 of 16 within 2% of t6's
=================================  ==============================

2. Top
------

The top was synthesized on t7's views and taken through the flow of
commit 6e1c0ce. Its clock tree database is byte-identical to run r10's, so
the stages after it repeated run r11's trial B, and the final netlist of the
top's flavor ECO is byte-identical to trial B's.

=========================  ========  ===========  ==========  ==========
Stage                      Time      WNS (ps)     TNS (ps)    Hold (ps)
=========================  ========  ===========  ==========  ==========
Synthesis to clock tree    25 min    -            -           -
Global route with repair   52 min    -38.94       -444.6      +9.47
Detailed route, extracted  61 min    -34.68       -478.45     +3.73
Flavor ECO and finish      5 min     +17.31       0           +3.73
=========================  ========  ===========  ==========  ==========

The hold repair after global routing inserted 1,117 hold buffers. The
post-route stage read the extracted route and did not route again, since
setup was above its -40 ps trigger and hold above 0 ps:

.. code-block:: text

   [INFO FLW-0996] Worst hold slack on the extracted route 3.73 ps (margin 5 ps).
   [INFO FLW-0998] Worst setup slack on the extracted route -34.68 ps (margin 15 ps).

The flavor ECO then swapped cells without moving a wire:

.. code-block:: text

   [INFO FLW-0926] 98 drivers one flavor faster for slew, 10 cells for setup, and 0 cells one flavor slower for hold.

This is the first run in which the post-route stage at its -40 ps trigger ran
as a stage. The global route took 52 minutes against trial B's 35, with the
same results (section 6).

3. Top sign-off
---------------

The top's sign-off run with ``--release`` (14 jobs, 56 minutes, DRC last at
3,338 s) printed:

.. code-block:: text

   SIGNOFF PASS pme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of its report equals that of trial B's sign-off run but the
simulation time. The figures below are r12's.

======================================  ====================================
Figure                                  Top, run r12
======================================  ====================================
Setup slack, SS, TT, FF (func)          +15.78, +102.36, +148.73 ps
Hold slack, FF, TT, SS (both modes)     +3.73, +12.47, +22.57 ps
Clock latency and skew, SS              395.8 ps and 61.4 ps
Port registers from the mean, SS        26.4 ps (limit 45.5 ps), 0 of 322
Clock pin slew, TT                      39.0 ps (limit 60 ps), 0 of 8,140
Static IR drop with the bump map        1.53% VDD, 1.35% VSS (limit 2.25%)
DRC                                     0 violations on 586 of 2,926 windows
LVS                                     0 opens of 55,927 nets, 0 shorts
Cells placed, cell area, utilization    54,946, 7,827.4 um2, 52.53%
Power, sustained workload, TT           313.07 mW
Mutants, all and control                30 of 30, 20 of 20
Coverage, lines and branches            96.1% and 93.7%
Gate-level simulation                   24 of 24
Record                                  17 of 17 within 2% of r9's
======================================  ====================================

The ``lock`` item was not applicable in the clone, which has no locked
limits beside it. ``signoff lock`` in the project's own checkout of the same
commit printed ``LOCK PASS`` (0 of 2 locked files missing or changed).

At a release the tile's stall bench does not count towards the mutant
check (the sign-off tool's rule for an extra bench). The tile's control
draw then caught 18 of 20 against the bar of 14: number 96, which the stall
bench caught in r10's run with ``--record``, survived beside number 113.
Number 96 (``advance`` stuck at 1 in ``g_add[0]``) shows only when the
tile is stalled outside its phase 0, which the top never does
(``tb/survivors.rst``).

4. Own checks and hand-off views
--------------------------------

Beside the top's sign-off run, on the flows' final files:

========================  ======  ================================================================
Check                     Result  Figures
========================  ======  ================================================================
Flat timing               pass    742 s; section 5
Target checks             fail    top utilization 52.53% against 52%; the rest met
Scan shift                pass    tile 4 chains, top 40 chains, 4,338 shift cycles at 10 ns
Four-state                pass    RTL and final netlists of both levels
Bump map comparison       pass    25 x 13 bumps, 1,904 VDD and 1,816 VSS feed points
Hand-off views            built   both levels, ``MANIFEST`` with both verdicts PASS
View checks               fail    36 clock-to-output figures at ``scan_out`` over tolerance
Same inputs               pass    each flow's final netlist and database equal sign-off's
========================  ======  ================================================================

The target checks printed:

.. code-block:: text

   ok:   pme_tile utilization 55.42% of a 180.14 x 89.10 um core
   FAIL: pme_top utilization 52.53% of a 760.32 x 373.95 um core, above 52.0%
   ok:   6 channels between tiles, widths 10.368 um, at most 12.0 um
   ok:   pme_tile: 321 signal pins on their sides (south)
   ok:   pme_top: 556 signal pins on their sides (north, west, east)
   ok:   SLVT 7.2% of 555890 cells (8 x 62618 in tiles and 54946 at the top), SLVT 39969, LVT 122842, RVT 393079, other 0

The view checks pass the abstracts, corners and port lists of both levels
and every functional port's arcs. The 36 misses are 18 at SS and 18 at FF,
every one a model earlier than flat timing:

.. code-block:: text

   FAIL: timing pme_top_slow.lib: clock_to_output of scan_out[20] against core_clk: model 830.8 ps, flat 853.1 ps, -22.4 ps beyond 10.0 ps
   FAIL: timing pme_top_fast.lib: clock_to_output of scan_out[0] against core_clk: model 428.1 ps, flat 453.3 ps, -25.2 ps beyond 10.0 ps

In the four-state run of the RTL top the tile's phase check still prints
144 errors (``select phase copy 17 is x, phase is x``), since it arms on
four edges of an unknown ``rst_n``. The four-state check judges the control
outputs and passes. The weakness of the check is listed in the integration
notes' open items and was left as it is, so that the tile stays t6.

5. Flat timing
--------------

The flat timing report of r12 covers both modes at SS and FF. Its lines
below are the limits' lines and, for the stall path into the eight tiles and
each hop of the broadcast path, the worst line of each group as printed
(``build/checks/flat_timing/flat_timing.log``). The stall path is timed
from the stall register copies to every pipeline enable of each tile in
the next cycle. The broadcast path takes three register stages from the
buffer read to each tile's first stage, so it arrives on the third edge,
within the four cycles.

.. code-block:: text

   == func/SS
   ok:   core_clk insertion 470.7 ps at u_tile0/u_fs1.g_stage[9].held[10]$_DFF_P_/CLK (74906 pins, 66848 in tiles)
   ok:   core_clk skew 63.6 ps, mean arrival 370.8 ps at u_reduction.read_addr[22]$_DFF_P_/CLK to 434.4 ps at u_tile0/u_fs1.g_stage[9].held[10]$_DFF_P_/CLK
   ok:   all paths setup slack 0.6 ps, m_axis_res_tready to u_egress.m_axis_res_tdata[23]$_DFFE_PP_/D
   ok:   all paths hold slack 22.6 ps, g_lane[3].u_lane.select_q2_sum$_SDFF_PN0_/QN to g_lane[3].u_lane.sum_value[7]$_DFF_P_/SI
   ok:   stall to u_tile4 setup slack 29.6 ps, u_stall_ctrl.stall_column[0]$_SDFF_PN0_/QN to u_tile4/u_input_gate.u_icg_copy_5/ENA
   ok:   stall to u_tile1 hold slack 229.8 ps, u_stall_ctrl.stall_column[1]$_SDFF_PN0_/QN to u_tile1/u_exp.valid_1$_SDFFE_PN0N_/D
   ok:   broadcast hop 1 setup slack 400.5 ps, u_buffer.u_sram0_hi.u_macro/rd_out[74] to u_feeder.feed_data[202]$_DFF_P_/D
   ok:   broadcast hop 1 hold slack 89.8 ps, u_buffer.u_sram1_lo.u_macro/rd_out[126] to u_feeder.feed_data[126]$_DFF_P_/D
   ok:   broadcast hop 2 setup slack 241.5 ps, u_feeder.feed_data[83]$_DFF_P_/QN to u_feeder.col_data[776]$_DFF_P_/D
   ok:   broadcast hop 2 hold slack 46.5 ps, u_feeder.feed_data[77]$_DFF_P_/QN to u_feeder.col_data[77]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile3 setup slack 217.5 ps, u_feeder.col_data[776]$_DFF_P_/QN to u_tile3/u_sigma.g_stage[0].held[19]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile5 hold slack 168.1 ps, u_feeder.col_data[418]$_DFF_P_/QN to u_tile5/u_premium.g_stage[0].held[27]$_DFF_P_/D

   == shift/SS
   ok:   core_clk insertion 470.7 ps at u_tile0/u_fs1.g_stage[9].held[10]$_DFF_P_/CLK (74906 pins, 66848 in tiles)
   ok:   core_clk skew 63.6 ps, mean arrival 370.8 ps at u_reduction.read_addr[22]$_DFF_P_/CLK to 434.4 ps at u_tile0/u_fs1.g_stage[9].held[10]$_DFF_P_/CLK
   ok:   all paths setup slack 7317.8 ps, u_tile3/u_sigma.g_stage[1].held[11]$_DFF_P_/QN to scan_out[12]
   ok:   all paths hold slack 22.6 ps, g_lane[3].u_lane.select_q2_sum$_SDFF_PN0_/QN to g_lane[3].u_lane.sum_value[7]$_DFF_P_/SI
   ok:   stall to u_tile4 setup slack 9120.5 ps, u_stall_ctrl.stall_column[0]$_SDFF_PN0_/QN to u_tile4/u_input_gate.u_icg_copy_5/ENA
   ok:   stall to u_tile1 hold slack 229.8 ps, u_stall_ctrl.stall_column[1]$_SDFF_PN0_/QN to u_tile1/u_exp.valid_1$_SDFFE_PN0N_/D
   ok:   broadcast hop 1 setup slack 9491.5 ps, u_buffer.u_sram0_hi.u_macro/rd_out[74] to u_feeder.feed_data[202]$_DFF_P_/D
   ok:   broadcast hop 1 hold slack 89.8 ps, u_buffer.u_sram1_lo.u_macro/rd_out[126] to u_feeder.feed_data[126]$_DFF_P_/D
   ok:   broadcast hop 2 setup slack 9332.5 ps, u_feeder.feed_data[83]$_DFF_P_/QN to u_feeder.col_data[776]$_DFF_P_/D
   ok:   broadcast hop 2 hold slack 46.5 ps, u_feeder.feed_data[77]$_DFF_P_/QN to u_feeder.col_data[77]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile3 setup slack 9308.5 ps, u_feeder.col_data[776]$_DFF_P_/QN to u_tile3/u_sigma.g_stage[0].held[19]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile5 hold slack 168.1 ps, u_feeder.col_data[418]$_DFF_P_/QN to u_tile5/u_premium.g_stage[0].held[27]$_DFF_P_/D

   == func/FF
   ok:   core_clk insertion 313.9 ps at u_tile0/grid[114]$_SDFFE_PN0P_/CLK (74906 pins, 66848 in tiles)
   ok:   core_clk skew 48.4 ps, mean arrival 243.7 ps at u_reduction.read_addr[22]$_DFF_P_/CLK to 292.1 ps at u_tile0/grid[114]$_SDFFE_PN0P_/CLK
   ok:   all paths setup slack 135.8 ps, m_axis_res_tready to u_egress.m_axis_res_tdata[23]$_DFFE_PP_/D
   ok:   all paths hold slack 3.7 ps, u_feeder.col_data[355]$_DFF_P_/QN to g_grid_column[0].lower_en$_SDFF_PN0_/SI
   ok:   stall to u_tile4 setup slack 384.6 ps, u_stall_ctrl.stall_column[0]$_SDFF_PN0_/QN to u_tile4/u_input_gate.u_icg_copy_3/ENA
   ok:   stall to u_tile3 hold slack 128.6 ps, u_stall_ctrl.stall_column[3]$_SDFF_PN0_/QN to u_tile3/phase[1]$_SDFFE_PN0N_/D
   ok:   broadcast hop 1 setup slack 456.2 ps, u_buffer.u_sram0_hi.u_macro/rd_out[83] to u_feeder.feed_data[211]$_DFF_P_/D
   ok:   broadcast hop 1 hold slack 130.2 ps, u_buffer.u_sram1_lo.u_macro/rd_out[126] to u_feeder.feed_data[126]$_DFF_P_/D
   ok:   broadcast hop 2 setup slack 490.6 ps, u_feeder.feed_data[89]$_DFF_P_/QN to u_feeder.col_data[782]$_DFF_P_/D
   ok:   broadcast hop 2 hold slack 17.0 ps, u_feeder.feed_data[146]$_DFF_P_/QN to u_feeder.col_data[146]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile4 setup slack 475.6 ps, u_feeder.col_data[215]$_DFF_P_/QN to u_tile4/u_quantity.g_stage[0].held[23]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile5 hold slack 60.6 ps, u_feeder.col_data[418]$_DFF_P_/QN to u_tile5/u_premium.g_stage[0].held[27]$_DFF_P_/D

   == shift/FF
   ok:   core_clk insertion 313.9 ps at u_tile0/grid[114]$_SDFFE_PN0P_/CLK (74906 pins, 66848 in tiles)
   ok:   core_clk skew 48.4 ps, mean arrival 243.7 ps at u_reduction.read_addr[22]$_DFF_P_/CLK to 292.1 ps at u_tile0/grid[114]$_SDFFE_PN0P_/CLK
   ok:   all paths setup slack 7473.6 ps, u_tile7/u_strike.g_stage[11].held[25]$_DFF_P_/QN to scan_out[29]
   ok:   all paths hold slack 3.7 ps, u_feeder.col_data[355]$_DFF_P_/QN to g_grid_column[0].lower_en$_SDFF_PN0_/SI
   ok:   stall to u_tile4 setup slack 9475.6 ps, u_stall_ctrl.stall_column[0]$_SDFF_PN0_/QN to u_tile4/u_input_gate.u_icg_copy_3/ENA
   ok:   stall to u_tile3 hold slack 128.6 ps, u_stall_ctrl.stall_column[3]$_SDFF_PN0_/QN to u_tile3/phase[1]$_SDFFE_PN0N_/D
   ok:   broadcast hop 1 setup slack 9547.2 ps, u_buffer.u_sram0_hi.u_macro/rd_out[83] to u_feeder.feed_data[211]$_DFF_P_/D
   ok:   broadcast hop 1 hold slack 130.2 ps, u_buffer.u_sram1_lo.u_macro/rd_out[126] to u_feeder.feed_data[126]$_DFF_P_/D
   ok:   broadcast hop 2 setup slack 9581.6 ps, u_feeder.feed_data[89]$_DFF_P_/QN to u_feeder.col_data[782]$_DFF_P_/D
   ok:   broadcast hop 2 hold slack 17.0 ps, u_feeder.feed_data[146]$_DFF_P_/QN to u_feeder.col_data[146]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile4 setup slack 9566.6 ps, u_feeder.col_data[215]$_DFF_P_/QN to u_tile4/u_quantity.g_stage[0].held[23]$_DFF_P_/D
   ok:   broadcast hop 3 to u_tile5 hold slack 60.6 ps, u_feeder.col_data[418]$_DFF_P_/QN to u_tile5/u_premium.g_stage[0].held[27]$_DFF_P_/D

6. Time
-------

The steps of r12, from the run's log and the flow logs' times:

=====================================  ========  ==============================
Step                                   Time      Trial B or r10 (section 6 of
                                                 the record of run r11)
=====================================  ========  ==============================
Tile to GDS and flavor ECO             48 min    about 65 min
Tile views and top synthesis to CTS    28 min    32 min
Top global route with its repair       52 min    35 min
Top detailed route, post-route stage   61 min    46 and 5 min
Fill, flavor ECO and finish            5 min     5 min
Top sign-off run, checks beside it     56 min    43 min
Same inputs and manifest               1 min     1 min
Total                                  4.19 h    about 3.8 h
=====================================  ========  ==============================

The tile's detailed route took 20 minutes on 14 threads. The top's global
route repair took 2,670 s against trial B's 1,738 s, and its detailed route
3,551 s against 2,766 s, with the same results. The tile's sign-off run
shared the machine during the first minutes of the global route, and the
rest of the difference was not traced.

7. The own checks on damaged inputs
-----------------------------------

``make checks-test`` was run whole, for the first time since the same-inputs
case was added, on trial B's sign-off outputs and hand-off views, whose
final netlist r12 repeats. All 20 cases failed their check as they must
(``20 passed, 0 failed (2332 s)``), among them the same-inputs case on a
SPEF that differs in one value and each view check on its damaged view.

8. What is open
---------------

- Top utilization 52.53% against 52%, and the hand-off models' clock-to-output
  at 36 scan-output figures, stand in ``signoff/pending`` with r12's
  figures. The design is therefore not signed off as its requirements
  define it, and release 1.0 is declared with them open.
- ``runs/signoff.csv`` holds the figures of t6 and r9. The figures of t7 are
  equal to them, and those of r12 lie within 2% (its record check). No run
  with ``--record`` was made on r12's databases.
- Flat setup is +0.6 ps at SS on ``m_axis_res_tready`` paths, met with
  little room, and the hold repair's setup margin did not keep a hold
  buffer off that input's branch.
