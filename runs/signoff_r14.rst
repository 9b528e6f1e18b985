Run r14: make signoff at the outlines of release 1.1
=====================================================

Run r14 is ``make signoff`` (both sign-off runs with ``--record``) in a clean
clone of commit 4ed7aa9, placed beside the locked limits so that the
sign-off ``lock`` item is judged. It started at 07:16 and rebuilt the tile
(run t9) and the top from the RTL on the new outlines of runs t8 and r13
(``runs/outline_r13.rst``). The tile was signed off. The top's hold repair
after global routing left misses that it could not repair, and the run was
stopped in the top's detailed routing once the cause was found (section 2), so
the top's sign-off, most own checks and the hand-off views have not run on it.

1. Tile, run t9
---------------

t9 repeats t8's placement and tree to the figure (WNS -17.46 ps at
placement). Its global route differs from t8's, because the M6 straps moved
to an offset of 0.213 um (17 pairs).

===========================  ================  ===============
Stage                        t7 (release 1.0)  t9
===========================  ================  ===============
Global route, WNS and TNS    -1.55, -5.66 ps   -5.43, -7.74 ps
Global route, hold           +10.04 ps         +9.96 ps
Detailed route               225,968 um, 0     222,736 um, 0
Routed, extracted, setup SS  +9.41 ps          -19.75 ps
Flavor ECO, setup SS         +9.41 ps          +7.56 ps
Flavor ECO, hold FF          +8.11 ps          +8.06 ps
===========================  ================  ===============

The flavor ECO printed:

.. code-block:: text

   [INFO FLW-0926] 0 drivers one flavor faster for slew, 26 cells for setup, and 7 cells one flavor slower for hold.

The routed tile read -19.75 ps of setup at SS before the ECO, where t7 read
+9.41 ps, so the denser tile needed 26 cells one flavor faster. Its worst
paths at global route ran inside the exponential unit, as in t8.

The tile's whole sign-off run (6 jobs, beside the top's flow) printed:

.. code-block:: text

   SIGNOFF PASS pme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` passed with the locked limits beside the clone. ``record`` is not
applicable in a run that writes the record, and the tile's rows of
``runs/signoff.csv`` come from this run.

=================================  ==============================
Figure                             Tile, run t9
=================================  ==============================
Die, core                          177.498 x 89.37 um, 15,291 um2
Setup slack, SS                    +7.57 ps
Hold slack, FF                     +8.06 ps
Clock insertion and skew, SS       221.0 ps and 28.2 ps
Clock pin slew, worst              38.7 ps
Static IR drop                     0.43% (3.04 mV)
DRC                                0 violations
Cells, synthesized and placed      59,485 and 61,827
Cell area and utilization          8,775.3 um2, 57.73%
Wire                               222,737 um
Power, sustained workload, TT      23.06 mW
Mutants, all and control           96.7% and 95.0%
Coverage, lines and branches       94.6% and 92.2%
=================================  ==============================

The tile reads 57.73%, inside the target check's window of 57.5 to 58%, and
its IR drop rose from 0.37% to 0.43% against its 0.75% share, as the review
estimated (0.39%) for the denser tile. Its setup margin fell from +9.41 to
+7.57 ps. A rebuild of release 1.0 on another machine of the same kind read
the tile's setup 3.8 ps away from this machine's (README), so the margin
holds that spread twice over.

2. Top
------

The top was synthesized on t9's views and placed on the outline of r13,
741.258 x 373.41 um. Placement met setup (+6.40 ps) and read 51.40%.

==========================  ==================  ==================
Figure                      r12                 r14
==========================  ==================  ==================
Placed, WNS and TNS         -13.49, -67.18 ps   +6.40, 0 ps
Placed utilization          52.18%              51.40%
Global route stage          52 min              63 min
Hold buffers                1,117               1,752
Hold after repair (fit)     +10.66 ps           -67.63 ps
Setup after repair (fit)    -50.76 ps           -83.91 ps
Utilization, global route   52.43%              51.66%
Global route wire           949,183 um          957,810 um
==========================  ==================  ==================

The hold repair after global routing, on the fitted wire values, began at
-73.39 ps on 1,874 endpoints (r12: -26.49 ps on 1,157) and stopped at
-67.63 ps:

.. code-block:: text

       0 |       0 |       0 |            0 |    +0.0% | -73.390 | -16353.743 | u_ingress.in_data[82]$_DFF_P_/SI
   final |       0 |    1752 |            0 |    +0.1% | -67.633 | -14416.131 | u_ingress.in_data[127]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1752 hold buffers.

Its setup repair ended at -83.91 ps on a register file's ``waddr_in`` in
lane 4, the path whose estimate at global route read about 190 ps worse than
sign-off in run r8.

A timing session on the global route's database with the placement estimate
at FF (not the flow's fitted values) found the worst hold inside lane 4, at
-45.5 ps from ``s2_addr[4]`` to ``s3_addr[4]``, with the capturing register's
clock 126 ps after the launching one's (410.0 against 536.0 ps, less 32.8 ps
of common path). The tree's groups at CTS arrived as in r12 (ingress 453.5
ps, column 0 gates 462 to 468 ps, target 464.4 ps against 466.0 ps), so the
skew lies below the groups. The clock paths of the two registers part at the
west half buffer:

.. code-block:: text

   261.0 ^ clock_column_0_taps/Y (BUFx16f_ASAP7_75t_SL)
   315.9 ^ clock_tap_column_0_gates_open/Y (BUFx16f_ASAP7_75t_SL)
   382.5 ^ g_lane[4].u_lane.u_gate_s2.u_icg/GCLK (ICGx4_ASAP7_75t_R)
   410.0 ^ g_lane[4].u_lane.s2_addr[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

   313.4 ^ clock_column_1_taps/Y (BUFx16f_ASAP7_75t_SL)
   329.4 ^ clock_tap_column_1_gates_open/Y (BUFx16f_ASAP7_75t_SL)
   407.2 ^ clkbuf_2_0_0_clock_tap_column_1_gates_open_net/Y (BUFx12f_ASAP7_75t_L)
   481.8 ^ clock_split_201/Y (BUFx12f_ASAP7_75t_L)
   498.0 ^ g_lane[4].u_lane.u_gate_s3.u_icg/GCLK (ICGx4_ASAP7_75t_R)
   536.0 ^ g_lane[4].u_lane.s3_addr[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Lane 4's ``s3`` clock gate hung on column 1's tap. The tree's preparation
moves each clock gate to its registers, which put this one at x = 182.2 um,
in the channel between columns 0 and 1, and a load joined the column whose
tile clock pin was nearest. With the tile's clock pin at 88.3 um and its
loss pins ending at 175.3 um, half a tile step (94.0 um) from column 0's
pin now falls inside the lane. The builder's branch from column 1's tap at
x = 234 um to the gate took 74.6 ps in its last buffer alone.

3. Fix and run r15
------------------

``flow/pme_top/cts_prepare.tcl`` now hangs a lane's registers and gates on
their own tile's column, and a load under a tile on that tile's column
(specification, section 10.5). Run r15 takes r14's placed top through the
clock tree and the global route with repair with that rule, to judge the fix
at global route. Section 6 gives its figures.

4. Own checks and what did not run
----------------------------------

The own checks that need only the tile or the synthesized top ran on r14's
files beside the flow:

.. code-block:: text

   PASS scan_shift: pme_tile, 4 chains (106 s)
   PASS fourstate: tile_rtl (1 s, 0 assertion errors)
   PASS fourstate: top_rtl (11 s, 0 assertion errors)
   PASS fourstate: tile_netlist (15 s, 0 assertion errors)
   PASS fourstate: top_netlist (177 s, 0 assertion errors)

The four-state run read t9's final tile netlist and r14's synthesized top.
r14 was stopped by hand at 10:31 in the top's detailed route, once the
cause above was found, since its layout carried the misplaced gate and its
post-route stage would have routed it again for hold. The top's sign-off
run, flat timing, the target checks on the final layouts, scan shift of the
top, the bump map comparison, the hand-off views with their checks, the
same-inputs step, the manifest and the stage record did not run on r14.
The top's rows of ``runs/signoff.csv`` stay those of run r9.

5. Repeatability across machines
--------------------------------

A rebuild of release 1.0 on another machine of the same kind placed the
tile to the same figures and diverged from its global route on (README).
To test whether the C library's choice of code by CPU features (its math
functions have FMA and AVX2 variants) could cause that, tile run t8's
global route stage was run twice beside r14 from t8's clock tree database,
4 threads each, in two folders: once as is and once with
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-AVX,-FMA,-FMA4,-AVX512F,-BMI2,-SSE4_2,-SSE4_1,-SSSE3``.
Their logs agreed line for line but for times, their metric files were
equal, and the DEF and netlist written from both databases were equal byte
for byte. The databases themselves differed in 400 bytes of object order,
so ``scripts/stage_record.py`` hashes a DEF written from each stage's
database. CPU dispatch in the C library is therefore not the cause, and the
cause remains open.

6. Run r15 at global route
--------------------------

Run r15 took r14's placed top through the clock tree and the global route
with repair, with the column rule of section 3. Lane 4's gates and seven
other lane gates moved from column 1's gate tap (37 clock pins to 29) to
column 0's (12 to 20).

==============================  ==================  ==================
Figure after global route       r14                 r15
==============================  ==================  ==================
Hold at the start (fit)         -73.39 ps           -81.39 ps
Hold after repair (fit)         -67.63 ps           -74.62 ps
Hold buffers                    1,752               1,428
Setup after repair (fit)        -83.91 ps           -67.36 ps
Utilization                     51.66%              51.66%
Wire                            957,810 um          956,563 um
==============================  ==================  ==================

The rule cut 324 hold buffers and 16.6 ps of setup miss, but the hold miss
that the repair cannot close is at the ingress, on the position stream's
inputs (``u_ingress.in_data[14]``, and ``in_data[82]`` on its scan input),
not in the lanes:

.. code-block:: text

       0 |       0 |       0 |            0 |    +0.0% | -81.391 | -16093.908 | u_ingress.in_data[82]$_DFF_P_/SI
   final |       0 |    1428 |            0 |    +0.1% | -74.623 | -15654.593 | u_ingress.in_data[14]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Release run r12 closed the same ingress endpoints at global route
(+10.66 ps, ``in_data[122]``). Its cause at the new outline was not traced in
this session. r15 was not routed, and no sign-off ran on it.
