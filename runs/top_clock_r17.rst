Runs r16 (route) to r20: column 0's clock branches at the top
=============================================================

This record continues the run record *Run r16: tile models without the
port load, and the ingress hold at the top*. It gives the end of run r16's
top, which was left routing when that record was written, and four changes
to the top's clock tree preparation (``flow/pme_top/cts_prepare.tcl``), each
judged on the top of r16 (tile run t10, its final views) from the placed
database on: run r17 from the tree through global routing, and runs r18 to
r20 from the tree to a global route without repair. Run r20 was then taken
on through routing, the flavor ECO, sign-off and the own checks
(section 6). A clock stage's delay
quoted here is the late arrival at the capturing register, with the SDC's
5% derate. The RTL, the SDC and the tile
are those of r16.

1. The end of run r16's top
---------------------------

r16's top was routed in 2 h 0 min on 14 threads, with no violation left. On
the extracted route its post-route stage read hold -44.68 ps and setup
-7.60 ps with three slew and capacitance misses, inserted 625 hold buffers
at 235 endpoints and routed 1,830 nets again in 1 h 15 min. The flavor ECO
then swapped 136 drivers for slew, 68 cells for setup and 22 for hold.

.. code-block:: text

   [INFO FLW-0996] Worst hold slack on the extracted route -44.68 ps (margin 5 ps).
   [INFO FLW-0998] Worst setup slack on the extracted route -7.60 ps (margin 15 ps).
   [INFO RSZ-0032] Inserted 625 hold buffers.
   [INFO FLW-0997] Worst hold slack after the ECO route -10.67 ps.
   [INFO FLW-0999] Worst setup slack after the ECO route -33.12 ps.
   eco     slow  max  WNS   -15.61 ps  TNS    -488.18 ps
   eco     fast  min  WNS    -8.97 ps  TNS    -663.01 ps

``runs/pictures/pme_top_r16.png`` shows r16's top after its flavor ECO, with
its clock nets drawn (``make -f flow/top.mk top-picture``).

Both misses are on the position inputs. The worst setup path at SS is
``s_axis_pos_tdata[141]`` to ``u_ingress.in_data[141]`` (-15.61 ps), and the
worst hold path at FF is ``s_axis_pos_tdata[175]`` to ``u_ingress.in_data[175]``
(-8.97 ps), each through nine buffers. Against the port budget's reference
pin (``g_lane[1].u_lane.s0_value[26]``), the ingress registers are clocked
21 ps early at SS and 88 ps late at FF. The four channel buffers on the way
took 149 ps at SS and 137 ps at FF. A buffer on the input costs about 30 ps
of setup at SS for about 10 ps of hold at FF, so no number of them meets
both corners. The top was not taken to sign-off.

Flat timing (``scripts/flat_timing.sh``, functional mode) on r16's final
netlists and SPEFs, with t10's final tile:

.. code-block:: text

   FAIL: core_clk skew 143.6 ps, mean arrival 323.2 ps at g_lane[7].u_lane.u_bank.u_macro/rclk to 466.8 ps at u_ingress.g_skid[1].data_q[11]$_DFF_P_/CLK, above 100.0 ps
   note: core_clk registers: 74906 pins, insertion 503.4 ps, spread 97.3 ps, mean arrival 369.6 ps at u_reduction.g_column[1].column_point$_DFF_P_/CLK to 466.8 ps at u_ingress.g_skid[1].data_q[11]$_DFF_P_/CLK
   note: core_clk memories: 20 pins, insertion 391.4 ps, spread 41.7 ps, mean arrival 323.2 ps at g_lane[7].u_lane.u_bank.u_macro/rclk to 364.9 ps at g_lane[0].u_lane.u_bank.u_macro/rclk
   FAIL: all paths setup slack -25.8 ps, s_axis_pos_tdata[141] to u_ingress.in_data[141]$_DFF_P_/D
   ok:   core_clk skew 99.3 ps, mean arrival 226.9 ps at g_lane[7].u_lane.u_bank.u_macro/rclk to 326.1 ps at u_ingress.g_skid[1].data_q[11]$_DFF_P_/CLK
   FAIL: all paths hold slack -2.9 ps, s_axis_pos_tdata[175] to u_ingress.in_data[175]$_DFF_P_/D

The first four lines are SS, the last two FF. Over every core_clk sink the
flat skew is 143.6 ps at SS and 99.3 ps at FF; over the register pins alone
it is 97.3 and 82.8 ps. The memories came out 30 to 70 ps earlier than the
tree's target for them (70 ps ahead of the registers' 465 ps), and the late
end is column 0's ingress registers. The shift mode was not run.

2. Run r17: a clock chain of its own for the port registers
-----------------------------------------------------------

Column 0's registers and clock gates in the memory channels hang on a chain
of channel buffers, each of which also drove its channel's taps, whose
first delay stages stand up to 45 um off the spine. r17 gives the port
register groups (``ingress_*``, ``egress_*``) a chain of their own beside
the column's, whose buffers drive only the next buffer and the port taps in
their channel.

After the tree, on the placement estimate, hold at the position inputs was
met (+10.5 ps at FF) and setup too (+33.3 ps at SS). After a global route
without repair, on the fitted wire values (a run with a probe in place of
the repair), the chain's own hops took 20.3, 20.4 and 25.8 ps at FF, against
41.1, 42.8 and 21.6 ps on r16's trial, but the first hop, from the west half
buffer to column 0's point, took 75.5 ps at FF and 71.5 ps at SS, where the
same half buffer reaches column 1's point in 32.1 ps at FF. That half net has
38.9 fF of wire for 173 um between its ends, and its branch to column 0
crosses an SRAM. Two misses remained at FF:

.. code-block:: text

   s_axis_pos_tdata[116] to u_ingress.in_data[116]           hold -33.51 ps (FF)
   u_ingress.in_data[221] to u_ingress.g_skid[1].data_q[221] hold -54.03 ps (FF)

The second is new: the skid registers still hang on the column's chain, so
they are now clocked after the input registers at FF. Its setup has room,
and r17's repair after global routing closed most such endpoints with
buffers, but it stopped closing the position inputs at -33.51 ps. That run
was stopped after 1,130 hold passes, before it wrote a database.

3. Run r18: column 0's point past the memories
----------------------------------------------

r18 moves column 0's point along the spine past every macro between it and
the half buffer, to the east edge of the fourth SRAM, so that the half net
crosses no memory, and starts both of column 0's chains with a buffer
beside the moved point, so that only single-load hops cross the SRAMs.
Moved along the spine towards the half buffer, the point keeps the same
length of wire from the half buffer to the tile pins.

After the tree, on the placement estimate, the ingress group's mean stood
at 458.4 ps at SS against 445.5 ps on r17, one buffer more, and the tree
stage ended with setup -1.32 ps and hold +9.87 ps. After a global route
without repair, on the fitted wire values, the half buffer reached the new
first hop in 27.0 ps at FF, against 75.5 ps, and the position inputs were
nearly met at both corners:

.. code-block:: text

   s_axis_pos_tdata[197] to u_ingress.in_data[197]   hold  -2.42 ps (FF)
   s_axis_pos_tdata[202] to u_ingress.in_data[202]   setup +21.51 ps (SS)
   u_ingress.in_data[150] to u_ingress.g_skid[0].data_q[150]   hold -47.03 ps (FF)

The ingress chain's four hops across the SRAMs took 17.3, 18.9, 20.1 and
25.8 ps at FF. The skid
registers' hold miss stayed: on the column's chain the hops to channels 2
and 1 still took 46.3 and 49.6 ps at FF, because each of those buffers drives
its channel's delay stages off the spine.

4. Run r19: branch buffers on the column's chain
------------------------------------------------

r19 hangs each channel's taps on a branch buffer beside the column chain's
hop, so that each hop drives only the next hop and that buffer. After a
global route without repair, on the fitted wire values, the column chain's
hops took 16.9, 19.9 and 19.3 ps at FF (channels 3 to 1) and its nets held
7.3 fF of wire, and the skid registers' worst hold path from the input
registers was met (+31.59 ps at FF). The position inputs missed again,
because the port chain's hop to channel 1 took 49.6 ps at FF: its net also
drives the first delay stage of the port tap in channel 2, 26 um off the
spine, and held 19.2 fF of wire.

.. code-block:: text

   s_axis_pos_tdata[197] to u_ingress.in_data[197]             hold  -34.02 ps (FF)
   s_axis_pos_tdata[202] to u_ingress.in_data[202]             setup +50.50 ps (SS)
   u_ingress.in_data[202] to u_ingress.g_skid[1].data_q[202]   hold  +31.59 ps (FF)

5. Run r20: branch buffers on the port chain too
------------------------------------------------

r20 hangs the port taps in channels 1 and 2 on branch buffers as well, so
that only the port chain's last hop, in channel 0, drives taps itself. After
a global route without repair, on the fitted wire values, the port chain's
hops took 27.0, 17.4, 18.5, 17.5 and 25.6 ps at FF from the half buffer to
channel 0, and the branch nets held 2.0 and 3.6 fF of wire.

.. code-block:: text

   s_axis_pos_tdata[95] to u_ingress.in_data[95]               hold  -3.08 ps (FF)
   s_axis_pos_tdata[202] to u_ingress.in_data[202]             setup +22.28 ps (SS)
   u_ingress.in_data[202] to u_ingress.g_skid[1].data_q[202]   hold  +7.10 ps (FF)
   worst hold  -15.26 ps (FF), g_lane[0].u_lane.u_bank.u_macro/raddr_in[5]
   worst setup -264.36 ps (SS), before any repair after global routing

Against r16's trial, whose position inputs missed hold by 50.98 ps on the
platform's values and 74.7 ps on the fitted ones at the same stage, the
worst position input is within 3.1 ps of hold with 22.3 ps of setup to
spare, and the worst hold miss is a register file input, which the repair
after global routing closes as it does in every run. The position inputs
remain the tightest pair: a hold buffer there costs about 27 ps of setup at
SS for 11 ps at FF.

6. Run r20 to sign-off
----------------------

r20's top, with its tree, was taken through global routing with repair,
detailed routing, the post-route stage and the flavor ECO on 8 threads (14
for detailed routing), then judged by the top's sign-off run and the own
checks, with run t10's final tile and its views.

Global routing ended with no overflow and the top at 52% utilization
(143,006 um2 of cells). Its setup repair left -68.66 ps at a register file
address input, on the fitted wire values; its hold repair inserted 1,128
buffers and stopped at -3.08 ps on ``u_ingress.in_data[95]`` (RSZ-0064), the
position-input pair that section 5 describes. Detailed routing took 2 h 7 min
on 14 threads and ended with no violation. The post-route stage read, on
the extracted route:

.. code-block:: text

   [INFO FLW-0992] 3 slew and capacitance violations on the extracted route.
   [INFO FLW-0996] Worst hold slack on the extracted route -6.96 ps (margin 5 ps).
   [INFO FLW-0998] Worst setup slack on the extracted route -6.35 ps (margin 15 ps).

against -44.68 ps of hold in r16 at the same point. The session that ran it
stopped during its ECO route. ``make -f flow/top.mk top-route-resume`` ran the
stage again from ``5_2_route_unrepaired.odb`` and gave the same three lines to
the digit; its repair inserted 184 hold buffers (hold +5.05 ps on its
estimate) and routed 966 nets again, and the ECO route stopped in its third
pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[7\].u_lane.u_convert.s2_whole\[24\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0995] Slew repair after routing stopped: DRT-1231

The routing stage now keeps the plain route as its result when the repair
or its ECO route fails (``flow/pme_top/drt_repair.tcl``). On r20 that copy
of ``5_2_route_unrepaired.odb`` to ``5_2_route.odb`` was made by hand, as the
stage now makes it, and the flow's fill and copy steps followed
(``make -f flow/top.mk top-do-5_3_fillcell top-do-5_route top-do-5_route.sdc``). The flavor ECO swapped 138 drivers for slew, 11 cells for setup
and 34 for hold:

.. code-block:: text

   routed  slow  max  WNS    -6.35 ps  TNS     -21.18 ps
   routed  fast  min  WNS    -6.96 ps  TNS    -109.36 ps
   eco     slow  max  WNS     0.79 ps  TNS       0.00 ps
   eco     fast  min  WNS    -2.07 ps  TNS     -30.15 ps

``runs/pictures/pme_top_r20.png`` shows the final top with its clock nets.

The top's sign-off run (``signoff run signoff/pme_top.toml``) failed one
check, slack, on hold at FF in both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 546 s
           fail hold/func/FF: -0.00082 ns (at least 0), s_axis_pos_tdata[95] to u_ingress.in_data[95]$_DFF_P_/D; 11 of 19720 endpoints miss, by 0.005367 ns in all
           fail hold/shift/FF: -0.00082 ns (at least 0), s_axis_pos_tdata[95] to u_ingress.in_data[95]$_DFF_P_/D; 11 of 19720 endpoints miss, by 0.005367 ns in all

Every other check of the run passed, drc among them (no violation on the
570 of 2,850 windows that it drew), and the run ended:

.. code-block:: text

   SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +0.00 ps at SS in functional mode (``scan_out[12]`` from
``u_egress.skid_data[51]``), hold +16.39 ps at SS and +12.15 ps at TT, 51.77%
utilization, 861,169 um of wire, 320.2 mW (301.4 mW of it the memories'
and tiles' stated power) and 1.59% static IR drop.

The eleven endpoints are position-input registers, ``in_data`` bits 93,
95, 128, 173, 177, 185, 189, 190, 203, 207 and 213. Of those whose paths
were read, bits 95, 128, 173, 185 and 207 each run through five ``BUFx2``,
the input buffer and four hold buffers. On bit 95 the
five buffers and the register are all of the kit's slowest flavor (R), so
no flavor swap is left there; the flavor ECO stops at a worst path with no
swap left, so it did not reach the others, some of which still have an L
buffer or an L register. The position inputs keep at least 42.1 ps of setup
at SS (``u_ingress.in_data[210]``). At FF the ingress registers are clocked
52.8 ps later than the port budget's reference register
(``u_egress.m_axis_res_tdata[62]``), 0.2949 against 0.2421 ns. Bit 95 needs
one more hold buffer, that is an ECO with routing; none was run.

Flat timing (``scripts/flat_timing.sh``) on r20's final netlists and SPEFs,
with t10's final tile, in both modes:

.. code-block:: text

   == func/SS
   ok:   core_clk insertion 485.6 ps at u_tile4/u_fs1.g_stage[7].held[22]$_DFF_P_/CLK (74926 sinks, 66848 in tiles, 20 on memories)
   FAIL: core_clk skew 119.5 ps, mean arrival 329.1 ps at g_lane[1].u_lane.u_bank.u_macro/wclk to 448.6 ps at u_tile4/u_fs1.g_stage[7].held[22]$_DFF_P_/CLK, above 100.0 ps
   note: core_clk registers: 74906 pins, insertion 485.6 ps, spread 78.9 ps, mean arrival 369.6 ps at u_reduction.g_column[1].column_point$_DFF_P_/CLK to 448.6 ps at u_tile4/u_fs1.g_stage[7].held[22]$_DFF_P_/CLK
   note: core_clk memories: 20 pins, insertion 384.8 ps, spread 29.8 ps, mean arrival 329.1 ps at g_lane[1].u_lane.u_bank.u_macro/wclk to 358.9 ps at g_lane[0].u_lane.u_bank.u_macro/rclk
   ok:   all paths setup slack 11.3 ps, u_tile3/u_expiry.q[6]$_DFF_P_/QN to scan_out[12]
   ok:   all paths hold slack 16.4 ps, g_lane[1].u_lane.read_q2[34]$_DFF_P_/QN to g_lane[0].u_lane.sum_value[21]$_DFF_P_/SI
   == func/FF
   ok:   core_clk skew 78.1 ps, mean arrival 230.8 ps at g_lane[6].u_lane.u_bank.u_macro/rclk to 308.9 ps at u_tile4/u_sqrt.u_poly.valid_3$_SDFFE_PN0N_/CLK
   note: core_clk registers: 74906 pins, insertion 332.1 ps, spread 65.5 ps, mean arrival 243.4 ps at u_reduction.g_column[1].column_point$_DFF_P_/CLK to 308.9 ps at u_tile4/u_sqrt.u_poly.valid_3$_SDFFE_PN0N_/CLK
   ok:   all paths hold slack 1.7 ps, u_feeder.col_data[588]$_DFF_P_/QN to g_lane[5].u_lane.advanced$_SDFF_PN0_/SI

Shift mode gives the same skew lines. Every setup and hold slack meets in
flat timing, the position inputs included (flat timing does not read the
tile's models), and the stall and broadcast paths meet. The skew over every
core_clk sink is 119.5 ps at SS, against 143.6 ps in r16, and misses the
100 ps limit; over the register pins alone it is 78.9 ps. The memories
stand 40.5 ps ahead of the earliest register at SS, as their 70 ps advance
intends, and the late end is now a tile register, not the ingress branch.

The other own checks passed on r20: the layout target checks (top 51.77%,
tile 57.73%, six channels of 10.422 um), scan shift through 4 tile and 40
top chains, the four-state runs of both levels' RTL and final netlists, and
the bump map, which equals the committed one. The hand-off view checks
failed: 13 of the top model's scan-port figures lie 10.1 to 16.4 ps from
flat timing against 10 ps, and three tile pins lie up to 0.02 um outside
the pin spans, which the specification gives to 0.1 um
(``signoff/pending``, ``view_checks``).

The tile's sign-off run (``signoff run signoff/pme_tile.toml``) on t10's
final database, the one whose views and GDS r20 reads, ended SIGNOFF PASS
with 28 checks, setup +7.57 ps and hold +8.06 ps, the figures of r16
(``runs/signoff_r16.rst``).

7. Not run
----------

No hold-buffer ECO was run on r20's routed top for the 0.82 ps, and the
routing stage's ECO route was not made to survive DRT-1231.
