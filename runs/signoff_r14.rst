Run r14: make signoff at the outlines of release 1.1
=====================================================

Run r14 is ``make signoff`` (both sign-off runs with ``--record``) in a clean
clone of commit 4ed7aa9, placed beside the locked limits so that the
sign-off ``lock`` item is judged. It started at 07:16 and rebuilt the tile
(run t9) and the top from the RTL on the new outlines of runs t8 and r13
(``runs/outline_r13.rst``). The tile was signed off. The top's hold repair
after global routing left misses that it could not repair, and the run was
still in the top's detailed routing when this record was written, so the
top's sign-off, the own checks and the hand-off views have not run on it.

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
skew lies below the groups, inside lane 4's branch. The cause was not traced
further in this run: lane 4 is the lower lane of column 0, beside the stall
fence that the placement moves clear of SRAM ``u_sram1_lo``, and both its
setup and its hold misses are the largest of the top.

3. Not run
----------

When this record was written, the top was in detailed routing, and its
post-route stage (``drt_repair.tcl``) would read hold below its 0 ps trigger
on the extracted route and route the top again. Neither fits in this
session, so the top's sign-off run, flat timing, the target checks on the
final layouts, scan shift and four-state on the final netlists, the bump map
comparison, the hand-off views with their checks, the same-inputs step, the
manifest and the stage record did not run on r14. The top's rows of
``runs/signoff.csv`` stay those of run r9. Section 4 gives the post-route
stage's figures as far as they came.
