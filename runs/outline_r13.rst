Runs t8 and r13: the outlines of release 1.1
=============================================

Release 1.0 read 55.42% at the tile and 52.53% at the top, against the
specification's 58% and 52%. Both misses had one cause. The tile outline
allowed 20% of growth from synthesis to the routed tile, where tile runs t4
to t7 measured 14 to 15%, and the top outline allowed 15% for the tree and
repair of its own cells, where release run r12 measured 41.5% after the scan
swap, 1,117 hold buffers among them. The oversized tiles then took the room
that the top's die-area goal left for its cells. Runs t8 and r13 tried the
outlines that the measured growth gives (specification, sections 9.1 to 9.3)
at placement and global route before any routing.

1. Tile, run t8
---------------

The tile's RTL now counts only a known-low ``rst_n`` toward arming its phase
checks (specification, section 11). Synthesis mapped it to 7,730.1 um2,
against 7,800.7 um2 for t7, although the change is in checks only, so the
outline was sized from t8's own synthesis. The first floorplan, 325 rows,
was stopped before placement when that figure came in: it would have read
about 57.3%.

The pins were placed once by the pin placer in the regions of
``flow/scripts/tile_pins.tcl`` (``PME_TILE_PINS`` empty), written to
``flow/pme_tile/pins.tcl`` by ``scripts/freeze_tile_pins.tcl`` from
``3_2_place_iop.odb``, and the flow was run again from the floorplan with the
pins drawn LOCKED.

=======================  =================  =================
Figure                   t7 (182.3 x 91.3)  t8 (177.5 x 89.4)
=======================  =================  =================
Core                     16,051 um2         15,291 um2
Placed, WNS and TNS      -27.36, -71.85 ps  -17.46, -61.65 ps
Placed utilization       52.30%             54.34%
Global route, WNS, TNS   -1.55, -5.66 ps    -4.96, -4.96 ps
Global route, hold       +10.04 ps          +9.95 ps
Global route overflow    0                  0
Global route wire        322,167 um         317,179 um
Cells after global rt    8,894.7 um2        8,826.8 um2
Utilization              55.42%             57.72%
=======================  =================  =================

The growth from synthesis to global route was 1.142 (t7: 1.140), and the
utilization lies inside the window of 57.5 to 58% that the target check now
holds. The worst setup path at global route ran inside the exponential unit
(``u_exp.magnitude_2[2]`` to ``u_exp.product_high_3[35]``). The global route
reported no overflow on any layer (M2 39.9% used, M3 31.1%). t8 was stopped
after global routing, and its layout is rebuilt by run r14.

One finding of the outlines' review (``doc/design_review.rst``, section 5)
changed the tile after t8: its M6 straps moved to an offset of 0.213 um, so
that 17 pairs fit (t8 had 16 VDD straps). The width and the pins stayed.
The floorplan check of CI passed on t8's placement:

.. code-block:: text

   ok:   aspect ratio 1.99
   ok:   utilization 54.3%
   ok:   every signal pin on south, layers M3 M5; supply pins on M6
   ok:   4 chains of 2089 2089 2089 2089 flops, 8356 scan flops

2. Top, run r13
---------------

Run r13 took the top to placement on views of t8's placed tile, to judge the
outline before the tile was routed. Its first floorplan stopped at the macro
placement on the new check of the tile origins:

.. code-block:: text

   [INFO FLW-0971] Core 741.096 x 373.410 um (276732.7 um2), die 0 0 745.416 377.730.
   [ERROR FLW-0927] Tile column 1 at x 190.026 um is off the 0.432 um grid; the channel (10.368 um) and the tile width (177.498 um) must add up to a multiple of it.

With the 10.368 um channel, 1,504 of the 2,568 tile pins would have lain off
the top's M3 and M5 tracks (review finding O1). With 10.422 um the floorplan
and placement completed:

.. code-block:: text

   [INFO FLW-0970] Macros 134769.1 um2, top cells 5339.6 um2 (8140 flops), grown 8395.2 um2.
   [INFO FLW-0971] Core 741.258 x 373.410 um (276793.1 um2), die 0 0 745.578 377.730.
   [INFO FLW-0955] 40 scan port drivers placed, 0 moved back, largest driver-to-port distance 3.51 um.

==========================  ==================  ==================
Figure, placed              r12                 r13
==========================  ==================  ==================
Core                        284,322 um2         276,793 um2
WNS and TNS                 -13.49, -67.18 ps   -22.64, -94.68 ps
Hold                        -9.45 ps            +0.80 ps
Top cells                   67,261, 7,397 um2   68,425, 7,483 um2
Utilization                 52.18%              51.39%
==========================  ==================  ==================

r12 gained 0.35 points from placement to the routed top, which puts r13 near
51.74%. The unit timing report of the placed top (``make -f flow/top.mk
top-timing``) found one group below zero, the result stream's ready port into
the egress, as in r12, and every stall, broadcast and accumulator group met:

.. code-block:: text

   start unit -> end unit             endpoints   worst ps  worst path
   port -> u_egress                           8      -22.6  m_axis_res_tready -> u_egress.m_axis_res_tdata[31]$_DFFE_PP_/D

The bump map written by ``scripts/bump_map.tcl`` from r13's placed database
equals the one from its floorplan (25 by 13 bumps, 1,876 VDD and 1,784 VSS
feed points), as r12's placed and routed maps were equal, and it is the
committed map. r13 was not taken past placement.

3. Not checked
--------------

Neither run was routed, and no sign-off or own check ran on them. r13's tile
views come from t8's placed tile, whose M6 straps differ from the committed
grid. Both layouts are rebuilt from a clean checkout by run r14.
