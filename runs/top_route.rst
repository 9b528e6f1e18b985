==============================================================
Run record: pme_top clock tree, routing and GDS
==============================================================

1. Runs
=======

The top was taken from placement through the clock tree, global and
detailed routing to a merged GDS. Run r1 was synthesized, floorplanned and
placed from a copy of the RTL of commit 619402e (top RTL of commit 65a2ae1)
and carried the first complete tree. Run r2 restarts from r1's placed
database with the register groups of section 2. The tile views come from
the tile's routed database (182.304 x 91.26 um), extracted with OpenRCX in
one session a corner, so that the tree is balanced against the routed
tile's own insertion. Tree experiments before r1 were made on s1, a copy of
the placed run8 database of the previous record, with views of the tile's
clock tree database, and show only the tree.

The first placement of r1 stopped in detailed placement, because the
stall fence of tile column 0 lies on the second SRAM pair:

::

   [ERROR DPL-0017] cannot place instance u_stall_ctrl.stall_column\[0\]$_SDFF_PN0_.

The placement repair hook now moves a fence that overlaps a macro along
the spine to the nearer side of that macro (to x 81.626 um here), and r1
was placed again from the resize step.

The tile's clock insertion from its routed views is listed below, in ps
from its clk pin to its flops (rising edge).

=======  ========  ========
Corner   Min       Max
=======  ========  ========
slow     205.2     280.7
typical  153.3     211.5
fast     124.1     176.8
=======  ========  ========

2. Clock tree
=============

The stock tree builder puts every block pin and clock gate on one macro
tree and the free flops on a register tree behind delay buffers, which its
latency balancer sizes against the blocks' Liberty insertion. On this top
that tree failed in four ways, each found on the placed database:

- Views of a placed tile carry its whole unbuffered clock net as pin
  capacitance (352 fF). The tile pins then saw a 2.3 ns slew and the
  balancer put in 1,597 delay buffers. Views are made from the tile's clock
  tree or routed database only.
- The eight tile pins shared the macro tree with the 113 clock gates and
  arrived at 306 to 366 ps, seven levels deep.
- The placer left clock gates near their enable logic. The gate of
  reduction column 0 sat 367 um from its flops, which spread over 551 um,
  and ICGx1 took 150 to 195 ps to drive the wire to its branch.
- The balancer chases the deepest gated branch, so every branch was
  delayed to it (registers at 553 to 719 ps, then 649 to 831 ps on r1),
  and the registers still spread by 181 ps on r1.

The builder's lines on s1 with the placed tile views, and on r1, show the
first and the last of these:

::

   [INFO CTS-0037] Total number of delay buffers: 1597
   [INFO CTS-0037] Total number of delay buffers: 100
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 577 hold buffers.

The flow now builds the tree in four steps. The hook before the tree builds
the trunk from clk down the channel between tiles 1 and 2 (four BUFx12f
over 191 um) and an H-tree to the eight tile pins (root, half, pair, column
and one leaf a tile), marked as timing cells so that the builder leaves
them alone. It cuts each clock gate's flops into bands of at most 100 um
along the spine, adds a copy of the gate for each band at the middle of its
flops (117 gates, 10 copies on r2) and sizes every gate to ICGx4. The
builder then makes the register branch with a buffer every 80 um on long
segments instead of every 30. After the tree, every gated group and every
group of free flops on one clock net that ends early gets BUFx12f stages in
front of it, up to the latest group, and the tile branch gets stages at
its root until the middle of the tile flops' window meets the middle of
the registers' window. On r2 the hook reported:

::

   [INFO FLW-0987] 159 register groups, latest 830.1 ps: 155 groups delayed by 906 stages.
   [INFO FLW-0987] 159 register groups, latest 830.1 ps: 33 groups delayed by 35 stages.
   [INFO FLW-0984] Tile pins 416.1 to 427.5 ps, tile flops about 664.7, registers 777.8 to 822.9: 8 stages ahead of the tile root.

The memories are taken off the clock before the tree and get one BUFx12f
each, beside their clock pins, fed from the net one level above the
nearest free leaf. Hung on the leaf itself they came 85 ps after the
registers, and hold at the register files' inputs (50 ps in their Liberty)
started at -147 ps and could not be repaired.

The figures below are late arrivals of the rising edge at the slow corner
in ps, after the branch balance, on the placed database with the placer's
wire estimate (clock wires at the M5 values). The last column counts the
builder's delay buffers and the hook's own stages. The runs on s1 used the
views of the tile's clock tree database.

====  ===========================================  ==========  ==========  ==========  ======
Run   Tree                                         Tile pins   Registers   Memories    Delay
====  ===========================================  ==========  ==========  ==========  ======
s1    stock, one macro tree                        306..366    up to 768   macro tree  201
s1    own trunk and tile tree, gate bands, ICGx4   443..453    553..719    638..754    96
r1    same, routed tile views, memory buffers      484..495    649..831    743..821    104
r2    and register groups                          552..564    779..827    743..821    1,049
====  ===========================================  ==========  ==========  ==========  ======

Two variants were measured on the way and dropped. Without the balancer
the gated groups ended up to 430 ps after the free flops (413 to 842 ps).
Without the builder's long-wire repair the registers spread over 546 to
774 ps.

With global-route wires the tree of r2 reads as below, in ps of late
arrival at each corner. The flat columns add the routed tile's own
insertion to the tile pins and take the top's registers with them, and
leave the memories out.

======  ==========  ==========  ==========  ==========  ==========
Corner  Tile pins   Registers   Memories    Flat        Flat skew
======  ==========  ==========  ==========  ==========  ==========
slow    571..619    798..867    758..838    776..900    124
fast    365..408    501..587    479..554    489..587    98
======  ==========  ==========  ==========  ==========  ==========

The tile pins spread by 48 ps once routed, against 11 ps on the placer's
estimate, and the memories come up to 135 ps ahead of the latest flop,
which report_clock_latency counts as 236 ps of skew at the slow corner.
The flat skew of the registers and tile flops misses the limit of 100 ps by
24 ps at the slow corner and meets it at the fast corner. The flat
insertion of 900 ps misses the limit of 595 ps by 305 ps, and the budget
of the specification's section 10.5 (tile pins at 250 ps, tile flops at
500 ps) is missed at every step after the trunk. The trunk alone takes
150 ps to the spine's centre, the tile H-tree 250 ps more to the
tile pins, and the tile's own tree 205 to 281 ps after that. The register
branch needs 300 to 350 ps from the spine's centre to cover 760 um, and
the gated groups add a gate and a local tree, so the balance lands every
register near the latest. A shorter tree needs a faster trunk (M7, or a
mesh along the spine) and a shallower tile tree, which were not tried.

3. Routing
==========

Global routing of r2 found no overflow on any layer, with 933,148 um of
wire on 63,536 nets and a usage of 9.8% on M2, 10.2% on M3 and under 6%
above. Pin access took 260 s and the route 57 s. The stock repair after
global routing was replaced by a hook that repairs slew and setup only. On
r1 the stock hold pass added 880 buffers over 500 iterations without
moving the worst hold slack (-88.3 ps at u_ingress.in_valid), and was
stopped by hand. The hook fixed 143 slew violations with 215 buffers and
repaired setup from 367 endpoints in 525 s.

Detailed routing of r2 on five threads did not converge in the time of
this record. Its first pass took 32 minutes at a peak of 18.6 GB and left
14,192 violations, most of them on M2 in the spine:

::

   [INFO DRT-0199]   Number of violations = 14192.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Recheck             12   2395      0   1515      0    337      0     67
   Short                0   1291     52    471      9    147     18     86
   eolKeepOut           0   3711      0    744      0    283      0     60

The second pass ran at the same pace (12,192 violations at 20%). The run
was left going and converged: the passes left 14,192, 1,741, 921, 29, 2, 2
and 0 violations, in 1 hour 39 minutes on five threads with a peak of 19.7
GB, and 836,128 um of wire. The tile's first pass, for comparison, left
1,730 violations. The flow's final report was stopped after 12 minutes in
its metrics, once the final database, DEF, netlist and SPEF were written,
and the GDS was merged from that database (``make -f flow/top.mk
top-do-gds``). The routed top is ``runs/pictures/pme_top_routed.png``.

The worst slack and its negative total at each stage (WNS and TNS, ps)
are listed below, each corner timed in its own session with the current
functional constraints. Placed figures use ideal clocks and the placer's
estimate, the tree figures the placer's estimate on the built tree, and
global figures a global route in the session. Setup at the fast corner has
no failing endpoint at any stage.

==========  ====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Stage       Run   Slow setup  Slow setup  Slow hold   Slow hold   Fast setup  Fast hold   Fast hold
                  WNS         TNS         WNS         TNS         WNS         WNS         TNS
==========  ====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
placed      r1    +14.2       0           +13.5       0           +161.6      +0.9        0
tree        r1    -83.8       -2,976.3    -72.8       -263.0      +85.1       -99.1       -3,730.7
tree        r2    -133.4      -8,088.0    -48.0       -309.2      +141.5      -74.1       -6,057.6
global      r2    -136.7      -866.4      -47.8       -581.6      +7.8        -64.8       -6,281.9
detailed    r2    -           -           -           -           -           -           -
==========  ====  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The repair after r1's tree added 577 hold buffers and stopped with hold
failing (RSZ-0064), and r2's added 9,344 and stopped at -74.6 ps. On r1
the worst setup path was the result stream's ready into the egress data
registers, where hold buffers for ready's later endpoints sat on the
shared path. The same path was the worst after r2's tree (-133.4 ps) and
was repaired after global routing.

The remaining setup misses at the slow corner are the tile scan pins,
which the functional constraints time at 20% of the period although no
chain shifts with scan_en low. The worst runs from u_tile7's scan_out[3]
to scan_out[31] on the west edge, where the tile's clock pin at 571 ps,
391 ps from the tile's clock to its scan_out and 710 ps of buffered wire
across the die miss by 137 ps. No placement of the top makes that path
short enough. The tile chains need a register at the spine, or the
exception that the functional constraints withdrew.

The hold misses are at the ingress port registers (in_data, in_valid),
whose input delay counts from the mean clock arrival of all registers,
while these registers sit at the late end of the registers' window. The
repair stopped there without padding these paths (RSZ-0064).

4. Finish and GDS
=================

The platform gives M8 and M9 no resistance, and the final report's drop
analysis stops there (PSM-0021). The finish stage sets them to the kit's
extraction values first. The top's GDS takes the tile's layout from the
tile's own final GDS (TILE_GDS), and only the memories, which have no
layout in the kit, may stay empty.

The finish stage and the GDS merge were checked on r2's global-routed
database, copied as the routed one. Fill and the final DEF and GDS were
written, and the final report stopped at reading a SPEF that an unrouted
layout does not produce. The merged GDS holds the top cell pme_top with
eight instances of pme_tile (182.304 x 91.26 um, shapes on 36 layers) from
the tile's final GDS, and empty memory cells:

::

   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

With M8 and M9 given their resistance, the flow's own drop analysis of
VDD ran and read 19.7 mV (2.82%) with the default feed over every top
strap and default activity. That already exceeds the top's share of
2.25% (ponteland-pme specification, section 9.4), while sign-off judges the drop with the bump
map, which feeds the grid at fewer points.

5. Sign-off of r2
=================

The whole sign-off run of r2 (``signoff run signoff/pme_top.toml -D
top_work=build/h3/r2 -D tile_work=build/flow_t4 -D tile_views=...``, ten
cores) read the final database, GDS and netlist above with the tile's views
and GDS of tile run t4. Its results are listed below. The verdict was
SIGNOFF FAIL with 20 checks passed, in 61 minutes, most of them in DRC.

============  =======  ===================================================================
Check         Result   Figure or item
============  =======  ===================================================================
slack         FAIL     setup met everywhere; hold -49.9 ps (SS) to -56.0 ps (FF) at the
                       ingress port registers, 267 to 434 of 19,698 endpoints
electrical    FAIL     19 pins over the 320 ps slew limit at SS (worst 377 ps)
clocks        FAIL     port skew 55.5 ps at u_feeder.feed_data[2] (bound 45.5 ps), clock
                       slew 123.5 ps at 12 pins (limit 60 ps, TT)
ir            FAIL     7.31% on VDD and 14.7% on VSS with the bump map, at the east
                       register files
rtl           FAIL     650 registers of reduction column 3 and 144 inputs of register
                       file 7 differ in the random runs
crossings     FAIL     78 crossings unlisted; passes with the entries added after the run
structure     FAIL     54 constant and 25 unread port bits; passes with the entries added
equiv, lvs    PASS     final against synthesized netlist; GDS traced to the pins
gatesim       PASS     24 runs on the synthesized and the final netlist
power         PASS     workload power of the top with its tiles
drc           FAIL     356 M6 and 190 M7 grid shapes over the 640 nm maximum width, 2 V7
                       spacing markers, on 586 of 2,926 windows
levels        FAIL     the tile's run failed and predates the reduction's change
routing       PASS     router's checker clean, no open or short
============  =======  ===================================================================

The hold misses are the ingress registers, which the tree clocks about 50
ps after the port budget's mean arrival. The register groups of section 2
delay every group to the latest one, and the global-route repair of r2
leaves hold alone, so nothing pulled these registers back. The IR drop is
worst at the register files of lanes 3 and 7 at x 745 um, east of the last
M9 strap pair at x 728 um, which the M8 straps alone feed. The rtl check
gives the same result against the frozen RTL of commit 65a2ae1, from which
r2 was synthesized, so it is not caused by the later change to the
reduction. Equivalence with the synthesized netlist and the gate-level
bench pass, and the cause has not been found.

The flat timing of t4 and r2 in functional mode read a core-clock insertion
of 767.1 ps at SS (488.4 ps at FF) against 595 ps, and a skew of 92.2 ps
(72.2 ps at FF) against 100 ps. The tree's trunk, the register groups'
delay stages and the tile's own 280 ps add up to it. Every stall path to
every tile and the three broadcast stages meet their cycle at both corners.

6. Not run
==========

The tile views and GDS are those of the tile's base run, so the tile's
post-route ECO is not in this top. The shift mode of the flat timing was not
run. Run r1 was not taken past global routing. Run r2 changed the tree, the
repair after global routing and the reset ports' input delay together, so
its gain is not divided among them. The change to rst_n and presetn was
made while r2's tree was being repaired, so r2's stages carry the old
delay, and their logs show about -130 ps at the reset synchronizer that
the reports, which read the current constraints, do not.
