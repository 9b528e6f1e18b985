Top run r5: long clock leaves split, post-route repair on allowed cells
=======================================================================

Run r4 missed setup, clock pin slew, port skew and signal slew
(``runs/top_route_r4.rst``). Its setup, skew and port skew misses came from
the step that moved leaf drivers to their sinks' median, and its signal slew
and capacitance misses from the repair after detailed routing. This record
covers the clock tree trials that chose the replacement for that step, the
two flow changes of commit d32d7cd, and run r5 itself.

1. Causes and changes
---------------------

1.1 Weak buffers from the repair after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pin over the slew and capacitance limits in r4's sign-off sits on a
buffer that the repair after detailed routing inserted, and each of those
buffers is an HB1xp67, a cell on the flow's list of cells not to use::

   wire26101 HB1xp67_ASAP7_75t_L   in col_data[721]   27.4 fF  (limit 23.04)
   wire26103 HB1xp67_ASAP7_75t_SL  in net18850        27.3 fF
   place14086/A                    driven by wire26101   575.8 ps  (limit 320)

The flow sets that list in the placement, clock tree and global route
stages, but not in the route stage, whose hook runs the repair. The hook now
sets it before repairing.

1.2 Clock leaves
~~~~~~~~~~~~~~~~

The builder stops its H-tree at 15 sinks a region, so under the register
taps, where the sinks are a few scattered registers and clock gates, one
leaf can span more than 120 um (``clkbuf_3_2__f_clock_tap_column_3_flops_net``:
12 loads over 120.7 x 13.2 um). Moving the leaf driver to the median of its
sinks (r4) shortened its output wire by half at best and lengthened its input
wire by as much. The replacement splits such a leaf by place into parts of
at most a given span (width plus height of the parts' sinks), with a BUFx12f
at the sink nearest each part's centre, driven by the leaf's driver where the
builder put it (``clock_leaf_split`` in ``flow/pme_top/clock_cells.tcl``).

Four clock trees were built from r4's placed database (whose synthesis,
floorplan and placement are the same under commit d32d7cd) and read on a
global route made in the report session (``make top-report
TOP_REPORT_PARASITICS=global``, four threads). The builder's clustering
options were tried too: ``-sink_clustering_size 10
-sink_clustering_max_diameter 30`` gave the same tree as without them (X1).
Figures of the global route at TT, with the same report on r3's and r4's
trees at SS for scale:

::

   tree                     split leaves  CTS hold   clock pins   worst    register
                            (buffers)     buffers    over 60 ps   (ps)     spread (ps)
   X0  no split             0             3,324      216 (TT)     333.9    173.7 (TT)
   X2  split above 40 um    52 (168)      1,051       53 (TT)     360.3    202.3 (TT)
   X3  split above 25 um    120 (420)     2,661        0 (TT)      38.5    238.4 (TT)
   X3  same, at SS                                     0 (SS)      41.3    270.5 (SS)
   r3  (signed off: 48 pins, 131.1 ps at TT; flat skew 65.5 ps)   213 (SS) 288.9  244.4 (SS)
   r4  (signed off: 61 pins, 174.0 ps at TT; flat skew 174.5 ps)  179 (SS) 347.5  327.8 (SS)

The global route of the report session reads the clock nets slower than
sign-off's extraction did on r3 and r4 (r3: 213 pins over against 48, and a
register spread of 244.4 ps against a flat skew of 65.5 ps), so its figures
rank trees but do not predict the sign-off values. Only X3 has no clock pin
over 60 ps even there. Its register spread lies between r3's and r4's, and
the estimate that the tap balance uses (placement parasitics at SS) gives
82.3 ps for X3 against 76.6 ps for X0 and 82.8 ps for r4. A span of 25 um was
taken (``CLOCK_LEAF_SPAN``). On r5's sign-off the worst clock pin read 35.5
ps at TT, close to the 38.5 ps of X3's global route.

2. Run r5
---------

Run r5 is the whole top flow from synthesis (``build/flow_r5``), run from a
clone of commit d32d7cd with tile t5's views and ECO GDS in place before the
first stage, on eight threads and twelve for detailed routing. Its
synthesis, floorplan and placement came out the same as r4's (legalized HPWL
743,935.5 um in both).

2.1 Clock tree
~~~~~~~~~~~~~~

31 clock buffers were centred on straps, 120 leaves split with 420 buffers,
and 12 clock gates delayed by 23 stages. Figures after the tree and its
repair (placement parasitics, SS), against r4:

::

   figure                              r4             r5
   register late arrivals (ps)         432.1..514.9   428.9..511.4
   register spread (ps)                82.8           82.5
   tile pins (ps)                      280.6..284.0   280.6..284.0
   hold buffers in 4_cts.odb           2,553          1,984
   setup after CTS repair (ps)         -6.86          -11.16

The same stage on the same placement did not always give the same tree: the
builder's net list came out with the ingress taps' two groups in either
order, and an earlier attempt of r5's clock tree from a copy of r4's placed
database gave 2,664 hold buffers against r5's 1,984. The hook sorted the
port registers by their database handles, whose order follows memory
addresses. They are sorted by name since commit 2672373, and two runs of the
stage on r4's placement then gave byte-identical databases (1,984 hold
buffers, setup -11.16 ps). Run r5 was made before that change.

2.2 Global route
~~~~~~~~~~~~~~~~

No overflow (M2 10.8%, M3 11.2% of the resources used). Repair on
global-route wires, against r4:

::

   figure                              r4        r5
   setup at start (ps)                 -166.8    -182.8  (u_buffer.u_sram1_lo wd_in[8])
   setup after repair (ps)             -94.1     -93.6   (scan_out ports)
   hold after repair (ps)              -12.35    -2.47   (u_ingress.in_data[217])
   hold buffers inserted               2,215     568
   stage time (min)                    about 60  31

The setup misses left are 16 scan output ports, as in r3 and r4, where
sign-off read them met on the extracted route.

2.3 Detailed route
~~~~~~~~~~~~~~~~~~

Detailed routing took 50 minutes on twelve threads (13,393 violations after
the first pass, 1,752 after the second, 0 at the end). The hook after it
extracted the route in a session of its own and read 61 slew and
capacitance figures over the limits (both corners counted) and a worst hold
slack of -3.08 ps. The slew misses sit on a few nets of the feeder (scan
enable and its fan-out cells, up to 403.3 ps at ``wire9849/A`` at SS). The
clock pins came out well inside their limit on that extraction, read
separately at TT and SS from the unrepaired database
(``build/r5x/r5_unrep_*.log``)::

   TT         clock pin slew: 0 of 8293 pins over 60 ps, worst 35.5 ps, on 0 nets
   SS         clock pin slew: 0 of 8293 pins over 60 ps, worst 38.4 ps, on 0 nets
   SS         worst slack max 6.13, worst slack min 20.93

The repair inserted 10 buffers in 13 nets for slew and 19 hold buffers, and
routed 336 nets again.
The ECO route ran the router's iterations over the whole die again (2,581
violations after its first pass, 208 after the second, 0 at the end, 38
minutes), and the extraction after it read no slew or capacitance violation
and a worst hold slack of +0.86 ps.

2.4 Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One whole sign-off run with ``--record`` on r5's final database and GDS
(``build/signoff/r5/pme_top``, twelve jobs, tile t5's views and ECO GDS),
with the rows of r4's slack, clock slew, port skew, slew and capacitance
misses taken out of ``signoff/pending`` before it, then the own checks on its
outputs (``build/checks_r5``). Its last lines::

   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/SS/core_clk: 0.094198 ns (at most 0.04545), u_feeder.feed_data[3]$_DFF_P_/CLK
          at 0.4956, mean 0.4014; 5 of 322 port registers over
   PASS  drc          3 of 3 items passed, 2971 s
   SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: clocks

Figures against r4:

::

   figure                                   r4                 r5
   setup slack, worst corner (ps)           -63.3              +5.2  (SS)
   hold slack, worst corner (ps)            +4.07              +4.94 (FF)
   clock pins over 60 ps at TT              61 (174.0 ps)      0 (35.5 ps)
   signal slew and capacitance pins over    10 and 3           0 and 0
   port registers over 45.5 ps              7 (107.2 ps)       5 (94.2 ps)
   static drop VDD, VSS (%)                 1.97, 2.04         2.23, 1.84
   power at TT (mW)                         305.4              306.7
   flat insertion SS, FF (ps)               585.9, 425.5       571.9, 397.4
   flat skew SS, FF (ps)                    174.5, 156.8       160.7, 129.0
   top cells                                55,668             54,507
   utilization (%)                          52.52              52.52

DRC (586 of 2,926 windows), LVS, routing, the grid, the macros, equivalence,
the rtl check, gate-level simulation, bench, coverage and mutants pass.
Scan shift through all 40 chains, the four-state check and the bump map
comparison pass.

The five port registers over the bound are the ends of scan chains 33 to
35, read from the timing report's scan port paths::

   0.4956  u_feeder.feed_data[3]   scan_in[33]
   0.4928  u_feeder.col_data[25]   scan_out[33]
   0.4918  u_feeder.col_data[94]   scan_in[35]
   0.4914  u_feeder.col_data[68]   scan_out[34]
   0.4911  u_feeder.col_data[54]   scan_in[34]

Sign-off counts a chain's end flops as port registers in the functional
mode, where ``scan_en`` is free. The tree's port groups hold the registers of
the stream ports only, so these feeder registers hang on the feeder's gated
branch under column 0's gate tap, which arrives about 90 ps after the ports'
mean on the routed wires. Run r3 met the bound; its chain ends were not
examined.

The flat timing reads the top's SPEF before the tiles' since commit 5b9b38a.
It now sees the wire of the top nets into the tiles' scan pins, and misses
setup by 63.9 ps at SS in the functional mode from ``scan_in[12]`` to
``u_tile3/u_sqrt.a_1[20]`` SI, the first scan flop of a tile chain, over a
long, weakly driven top net (with the earlier order it read these nets with
no wire). Sign-off times the tiles by their Liberty model, whose scan pins
carry no slew limit, so it does not see this path. Flat skew misses at 160.7
ps, from ``u_reduction.g_column[1].column_point`` at 371.0 ps to
``u_feeder.col_data[117]`` at 531.7 ps: the feeder's gated branches come out
about 100 ps later on the routed wires than in the tap balance's estimate.

2.5 Hand-off views
~~~~~~~~~~~~~~~~~~

``make handoff`` on r5's and t5's sign-off outputs (``build/handoff_r5``,
commit 5b9b38a, view checks in ``build/checks_r5/views``) wrote every view.
The abstracts match the specification's outline and pin tables, the fast
models lie below the slow ones, and the models carry every port bit of the
interface specification. Against flat timing every functional port agrees,
and the scan ports miss, 81 figures at SS and 72 at FF::

   note: timing pme_top_slow.lib: largest clock_to_output difference -33.0 ps at scan_out[39] (apb_clk)
   note: timing pme_top_slow.lib: largest setup difference -125.1 ps at scan_in[12] (core_clk)
   note: timing pme_top_fast.lib: largest clock_to_output difference -40.0 ps at scan_out[0] (core_clk)
   note: timing pme_top_fast.lib: largest setup difference -86.0 ps at scan_in[12] (core_clk)

The cause is the one that the flat setup miss shows: long, weakly driven top
nets at the tiles' scan pins and at the ports of chains 37 to 39, whose slew
the models cannot carry.

3. Conclusions for the next top run
-----------------------------------

- Keep: the leaf split (clock pin slew met with 24.5 ps to spare), the
  post-route repair on allowed cells, the deterministic port groups.
- Put the end flops of every scan chain into the port groups of the tree, or
  stitch each chain's ends from the ingress and egress registers, so that
  they arrive at the ports' mean.
- Balance the taps on global-route parasitics of the clock nets, or correct
  the placement estimate of the gate taps' long branches, so that the
  feeder's gated branches do not arrive 100 ps late (flat skew).
- Buffer the top's scan nets at the tiles' scan pins and at the scan ports
  (a BUFx4f within 5 um of each of the 64 tile scan pins, and each chain's
  port buffer beside its port), which removes the flat setup miss at the
  tile scan inputs and the scan port errors of the timing models.
- Static drop on VDD is 2.23% against 2.25%; the 420 split buffers and the
  extra clock current leave little margin.
