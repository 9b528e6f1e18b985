==================================
ponteland-pme integration notes
==================================

1. Block
========

``pme_top`` is the portfolio margin engine as one hard macro on ASAP7. It takes
option positions on a 256-bit AXI4-Stream, returns one result per account and
batch on a 128-bit AXI4-Stream, and is configured over APB. Inside, eight
hardened pricing tiles (``pme_tile``) sit in two rows with the spine of SRAMs
and top logic between them. The ports and registers are specified in the
ponteland-pme interface specification, and the floorplan and clocking in the
ponteland-pme specification. This note gives what the chip needs to place,
supply, clock, reset, time and test the engine.

Figures marked r12 come from top run r12 and those marked t7 from tile run
t7. Both belong to the release run, one ``make signoff RELEASE=1`` from a
clean checkout of commit 6e1c0ce, as recorded in the run record "Run r12".
Where a figure of an earlier run is kept, it is marked with that run.

The main facts are listed below.

=====================  =======================================================  ======
Item                   Value                                                    Source
=====================  =======================================================  ======
Die                    764.64 x 378.27 um (289,240 um2)                         r12
Core                   760.32 x 373.95 um, inset 2.16 um                        r12
Cells                  54,946 at the top, 8 x 62,618 in the tiles, 12 macros    r12, t7
Signal pins            556, on the west, north and east edges, M4 and M5        r12
Supply pins            ``VDD`` and ``VSS``, M9 straps                           r12
Layers used            M1 to M9, all blocked over the whole die                 r12
Clocks                 ``clk`` 1.1 GHz, ``pclk`` 200 MHz, asynchronous
Supply                 0.7 V nominal, timed at 0.63 V (SS) and 0.77 V (FF)
=====================  =======================================================  ======

2. Outline and pins
===================

The block is a rectangle of aspect 2.0. The abstract blocks M1 to M9 over the
whole die, so no chip signal may cross it, and the chip's own grid must stop at
its edge. Every signal pin lies on the die edge, M4 on the west and east edges
and M5 on the north edge, as listed in the specification, section 9.3. The
exact positions are in the LEF.

The interfaces are placed by edge as listed below.

=====  =======================================================  ===================
Edge   Interfaces                                               Pins
=====  =======================================================  ===================
West   Position stream, scan enable, scan inputs and outputs    340
North  ``clk`` at the middle of the edge, ``rst_n`` beside it   2
East   Result stream, APB with ``pclk`` and ``presetn``         214
=====  =======================================================  ===================

The position stream's pins span the spine's height on the west edge, so the
DMA engine that drives it should stand west of the block. The result stream and
APB leave on the east edge.

3. Power
========

3.1 Supply pins and bumps
-------------------------

The block has one supply, ``VDD`` and ``VSS``. Its grid ends in full-height M9
straps over the whole die, and these straps are the supply pins of the
abstract. The tiles' M6 grids and the macros' M4 pins are reached from them
through the block's own via stacks. The M9 grid alternates 0.608 um ``VDD``
and ``VSS`` straps every 2.7 um (specification, section 9.4), 141 full-height
straps of each rail in run r12.

The block is signed off with its bumps as the only feed points, never with a
feed over every strap, so the chip's bump map must follow the rule below.

- The bumps are 16 um pads in a checkerboard of 30 um pitch, centred on the die.
- A bump is ``VDD`` where its column and row numbers add to an even number, and
  ``VSS`` otherwise.
- Each pad feeds every M9 strap of its own rail that lies wholly under it, at
  four points along the pad.

The feed points are generated from the routed database by
``scripts/bump_map.tcl`` (``make bump-map``), which writes
``signoff/pme_top.bumps.toml``. On the outline of run r12 the rule gives 25
columns by 13 rows, 163 ``VDD`` and 162 ``VSS`` bumps with 1,904 and 1,816 feed
points, the same map as the committed file. The generator and its rule are
the reference, because the count follows the final outline.

3.2 Power of the sustained workload
-----------------------------------

The sign-off's power check takes its activity from the testbench's sustained
workload (four full batches back to back) in functional mode, with ``clk`` at
0.909 ns and ``pclk`` at 5.0 ns, at the typical corner (TT, 0.7 V, 25 C). Each
tile counts with the power of its own run's check on the same workload. Run
r12 with tile t7 gives 313.07 mW, with each tile at 22.22 mW. The check
reports the tiles and memories together as macros (294.73 mW), and the parts
below split that figure by the tiles' own power.

==============================  ==========  ============================================
Part                            Power (mW)  Basis
==============================  ==========  ============================================
Tiles                           177.78      8 x 22.22 mW, tile run t7
SRAMs and register files        116.95      Kit Liberty (60.95 mW) and 6 or 4 mW a macro
Top cells and clock tree        18.35       Run r12, annotated activity
Total                           313.07      Run r12 with t7, TT
==============================  ==========  ============================================

The figure is an estimate, because the SRAM and register file have typical
views only and no power model of their own. The check counts each memory at
the kit Liberty's power plus the requirements' figure of 6 or 4 mW, so the
memories' part is an upper estimate. Activity comes from a simulation without
cell delays, so glitch power is left out. Leakage at the slow corner is several
times that at TT and is not part of the figure.

4. Clocks
=========

Both clocks enter at top pins and have their own trees inside the block. They
are asynchronous to each other, and every crossing inside is synchronized.

==========  ========  ==========  ==========  ==================================
Clock       Pin       Functional  Scan shift  Pin position
==========  ========  ==========  ==========  ==================================
core_clk    ``clk``   909 ps      10 ns       North edge, middle
apb_clk     ``pclk``  5.0 ns      10 ns       East edge
==========  ========  ==========  ==========  ==================================

The block's port budgets count from the mean clock arrival at its port
registers, so the chip must clock its side of each interface at that arrival.
The mean arrivals and the flat figures of run r12 with tile t7 are listed
below, in ps from the edge at the pin.

==========================================  ======  ======  ======  ======================
Figure                                      SS      TT      FF      Limit
==========================================  ======  ======  ======  ======================
core_clk, mean arrival at the registers     395.8   308.2   261.8
apb_clk, mean arrival at the registers      84.3    60.0    46.8
core_clk, flat insertion (latest flop)      470.7           313.9   595 at SS
core_clk, flat skew, register pins only     63.6            48.4    100
core_clk, port register from the mean       26.4    20.5    16.8    45.5
==========================================  ======  ======  ======  ======================

The mean arrivals are those of the port registers as sign-off reads them. In
run r12 all 322 core-clock port registers lie within the 45.5 ps bound of the
mean arrival at every corner, and the 73 APB port registers within 1.1 ps. A
chip that balances its interface registers to the mean arrival therefore sees
the block's port registers within these bounds. The flat skew lies between
the reduction's registers, the earliest, and the flops of tile 0, the latest.
Note that it spans register clock pins only. The 20 clock pins of the 12
memories, which the tree sets 70 ps ahead of the registers (specification,
section 10.5), were left out, and their flat arrivals in r12 were not
recorded. The flat check now counts every core_clk sink. On run r21 of
release 1.1, which is not signed off, the skew over every sink is 119.5 ps
at SS, over the 100 ps limit, and 78.1 ps at FF: the memories arrive at
329.1 to 358.9 ps and the registers at 369.6 to 448.6 ps at SS, and the
registers alone span 78.9 ps at SS and 65.5 ps at FF.

5. Resets
=========

``rst_n`` and ``presetn`` are active low and may be asserted and released at
any time, because each enters a two-stage synchronizer in its own domain. All
logic behind them is reset synchronously, so each reset needs its clock
running. Their minimum low times are given in the specification, section 8, and
are listed below for convenience.

===========  ==========  =================================================  =====================================
Reset        Clock       Minimum low time                                   First transfer after release
===========  ==========  =================================================  =====================================
``rst_n``    ``clk``     32 ``clk`` cycles, and 4 ``pclk`` + 4 ``clk``       Position beat at ``clk`` edge 134
``presetn``  ``pclk``    4 ``pclk`` cycles and 12 ``clk`` cycles             APB transfer ends at ``pclk`` edge 4
===========  ==========  =================================================  =====================================

A core reset alone clears the batches, the sums and the grid, and after it the
block writes zero to its accumulator banks for 128 cycles, with
``s_axis_pos_tready`` low. An APB reset alone leaves the core running. The
windows at the ports, edge by edge, are in the interface specification,
section 6.

6. Port budgets
===============

Each budget below is the time outside the block, as input or output delay,
counted from the mean clock arrival at the port registers of the interface's
clock. Every minimum delay is 0, so the chip must hold each input until the
mean arrival. The resets are asynchronous and have no budget.

==============================  ======================================  ==========  ==========
Interface                       Ports                                   Functional  Scan shift
==============================  ======================================  ==========  ==========
Position stream                 ``s_axis_pos_*``                        590 ps      2.0 ns
Result stream                   ``m_axis_res_*``                        410 ps      2.0 ns
APB                             ``apb_*``                               2.0 ns      2.0 ns
Scan, chains 0 to 38            ``scan_in``, ``scan_out`` on core_clk   182 ps      2.0 ns
Scan, chain 39                  ``scan_in[39]``, ``scan_out[39]``       1.0 ns      2.0 ns
Resets                          ``rst_n``, ``presetn``                  none        none
==============================  ======================================  ==========  ==========

The scan budgets in functional mode are 20% of the period, because the tiles'
chains run straight to the top pins. In shift mode every port has 20% of the
10 ns period. In run r12 every port meets its budget at SS and FF in both
modes as sign-off reads it. The smallest margins are +5.8 ps of hold at
``s_axis_pos_tdata[195]`` (FF) and +15.8 ps of setup at ``m_axis_res_tready``
(SS).

7. Scan
=======

Scan is full. Every flop is a scan flop, and every clock gate opens while
``scan_en`` is high. The 40 chains each stay in one clock domain and run from
``scan_in[k]`` to ``scan_out[k]``. They are listed below, with the lengths
and polarities measured on run r12 with tile t7.

==========  ==============================  ========  ==========  ================
Chains      Content                         Clock     Length      Polarity
==========  ==============================  ========  ==========  ================
0 to 31     Tile t holds chains 4t to 4t+3  core_clk  2,089       Inverting
32 to 37    Top core logic                  core_clk  1,151       Inverting
38          Top core logic                  core_clk  1,152       Non-inverting
39          APB logic                       apb_clk   82          Non-inverting
==========  ==============================  ========  ==========  ================

A shift is made with ``scan_en`` at 1, both clocks at 10 ns, and both resets
high. The first bit shifted in appears at ``scan_out`` after as many rising
edges as the chain has flops, inverted where the table says so. The inputs are
taken on the rising edge, so a tester drives them a quarter period after the
falling edge and samples the outputs there too, as ``scripts/scan_shift.sh``
does on the final netlists of both levels. The 40 chains of run r12 and the
four chains of tile t7 alone passed that simulation with 4,338 shift cycles
and no bit in error. Capture is made with ``scan_en`` at 0 and one functional
clock pulse. No test patterns are delivered with the block.

8. Views
========

The views are built by ``make handoff`` from each flow's final database,
netlist and parasitics (``scripts/handoff.sh``), beside the top's sign-off run.
These are the files that the sign-off runs judge: ``make signoff`` fails unless
they equal, byte for byte, the netlist and database that sign-off exported and
the SPEF that it extracted, but for the SPEF's date line
(``scripts/same_inputs.sh``). The views are not kept in the repository. Each
level's folder holds the files below.

==========================  =================================================================
File                        Content
==========================  =================================================================
``NAME.gds``                Layout, the top with the tile's layout merged in
``NAME.lef``                Abstract with pins, supply straps and full blockages
``NAME.v``                  Netlist after routing, the top instantiating ``pme_tile``
``NAME_slow.spef``          Extracted parasitics
``NAME_fast.spef``          The same parasitics (the kit has one set of extraction rules)
``NAME_slow.lib``           Timing model at SS, 0.63 V, 100 C
``NAME_fast.lib``           Timing model at FF, 0.77 V, 0 C
``NAME_func.sdc``           Constraints of the functional mode
``NAME_shift.sdc``          Constraints of the scan shift mode
==========================  =================================================================

``MANIFEST``, written after the sign-off runs, names the commit, the sign-off
folder, the GDS files, each level's sign-off verdict and the checksum of every
view. The manifest of run r12 names commit 6e1c0ce and gives both verdicts as
PASS.

The SDC files are the committed constraints as the timer resolved them on the
final layout. Each port budget there names one port register as its
``-reference_pin``, the register nearest the mean arrival, so the file reads in
any timer without the sign-off's helper. The reasons for the exceptions stand
in the committed files under ``constraints/``.

Each timing model is written in a session that holds only its own corner's
Liberty, from the functional SDC without its ``set_driving_cell`` and
``set_load``. With both corners in one session the fast model would carry the
slow clock-to-output. The driving cell would be counted into every arc. The
port load is left out so that no model can depend on it, although OpenSTA's
tables do not: the tile models of run t10 came out byte for byte the same with
and without it. The top's models use the tile's model of the same corner,
and the view check holds the tile models that the top's flow reads equal to
the hand-off's, arc for arc.

``make handoff`` then checks the views as the chip would read them
(``scripts/check_views.sh``). The checks are listed below.

==========  ========================================================================================
Check       Rule
==========  ========================================================================================
Abstract    Outline, pin names, directions, edges, layers, regions and counts, and supply layers,
            against the specification, sections 9.1 to 9.4, and the interface specification
Corners     Every clock-to-output and clock tree delay of each fast model below the slow one
Model       Every port bit of the interface specification, sections 1 and 9, with its direction,
            its clock, setup and hold on inputs and clock-to-output on outputs, and no arc on the
            beat bits that the interface leaves unused
Timing      Every setup, hold and clock-to-output of the top's model, each table read at the pin's
            capacitance plus 5 fF, within 10 ps or 1% of flat timing of the handed-off netlists and
            parasitics at the same corner, without derates, and a clock-to-output up to 15 ps late.
            The flat session reads the top's SPEF before the tiles' and stops on any partly
            annotated net
==========  ========================================================================================

9. What the timing models leave out
===================================

The models describe the ports only. They leave out the points below.

- Paths inside the block. The block's own sign-off covers them, and its flat
  timing covers the paths between top and tiles.
- The modes. The models are written with ``scan_en`` free, so that the scan
  arcs are present, and they hold no period, so the shift mode's 10 ns clocks
  are the chip's to apply.
- The driver and load of the chip. Arcs are tables in input slew and output
  load, and none counts a driving cell.
- On-chip variation. The timer writes the arcs without the SDC's derates, so
  they are nominal at their corner, and the chip must apply its own derate to
  them. That derate then covers the block's clock insertion (section 4) as
  well as its port paths. The block's own 5% moved the setup and hold of the
  ports by 35 to 46 ps at SS in run r2.
- A minimum clock-to-output. Each output has one clock-to-output arc, the
  latest, so hold at the chip's receivers must be checked against the flat
  netlist or with a margin.
- The asynchronous resets have a setup arc only. Their bound is one period
  inside the block, and hold does not apply.
- ``s_axis_pos_tdata[255:231]`` are unread and ``m_axis_res_tdata[127:74]`` are
  tied to zero, so they have no arc.
- Power. The Liberty carries no power tables, and section 3.2 gives the
  workload's power.

The functional ports of run r12's models agree with flat timing of the same
netlists and parasitics within the check's tolerance (10 ps or 1%, outputs
up to 15 ps late) at SS and FF, and so do the scan inputs. The scan outputs
do not, and the view check fails there with 36 figures. The tiles' scan
outputs leave through long top nets, and the models extend each output's
table from its driver alone. Their clock-to-output is earlier than flat
timing's at 18 scan outputs at SS and the same 18 at FF, by up to 22.4 ps at
``scan_out[20]`` (SS) and 25.2 ps at ``scan_out[0]`` (FF). Run r5, before
the stronger scan repeaters, differed by up to 125.1 ps. Until this is
closed, the chip must time the scan ports from the flat netlist.

The clock tree path arcs of the top's models must not be taken as the
block's clock arrival. In run r12 they give 300.8 ps as the minimum and
428.6 ps as the maximum for the rising edge of ``clk`` at SS, while at FF
the minimum (211.8 ps) lies above the maximum (163.0 ps). They are written
so by the timer. Use the arrivals of section 4 instead.

10. Status
==========

10.1 Signed off and open
------------------------

Both levels give SIGNOFF PASS with the release bars in run r12, one
``make signoff RELEASE=1`` from a clean checkout of commit 6e1c0ce. Tile run
t7 passed 27 checks and top run r12 passed 29, the check of the tile's own
report included. Release 1.0 is commit 6e1c0ce, and its views are those of
run r12. In the clean checkout no locked limits stood beside the sign-off
configuration, so its lock check was not applicable. ``signoff lock`` in the
project's checkout of the same commit gave LOCK PASS. A release run does not
rewrite the recorded figures, and the record check found every figure of t7
and r12 within its tolerance of the recorded figures of t6 and r9.

The state of both levels in run r12 is listed below.

==================  ==========================================  ==============================================
Item                Tile, run t7 with its flavor ECO            Top, run r12
==================  ==========================================  ==============================================
Sign-off verdict    PASS, 27 checks, release bars               PASS, 29 checks, release bars
Function            Bench, gate-level simulation, equivalence,  Bench, gate-level simulation, equivalence,
                    rtl check, coverage and mutants pass        rtl check, coverage and mutants pass
Layout              LVS and routing pass, DRC passes on 38 of   LVS and routing pass, DRC passes on 586 of
                    the die's 190 windows                       the die's 2,926 windows
Timing              Setup +9.41 ps (SS), hold +8.11 ps (FF)     Setup +15.78 ps (SS), hold +3.73 ps (FF), flat
                                                                setup +0.6 ps (SS), flat hold +3.7 ps (FF)
Clock               220.5 ps, skew 30.2 ps (SS)                 Flat insertion and skew met (section 4), clock
                                                                pin slew 39.0 ps
IR drop             0.37% (VDD), 0.32% (VSS)                    1.53% (VDD), 1.35% (VSS) with the bump map
Utilization         55.42%                                      52.53%, above the target of 52%
Own checks          Scan shift (4 chains) and four-state pass   Flat timing, scan shift (40 chains),
                                                                four-state and bump map pass, target check
                                                                fails on utilization
Views               Abstract and models checked                 Abstract and models checked, scan outputs
                                                                differ from flat timing (section 9)
==================  ==========================================  ==============================================

Run r12 rebuilt both levels from the RTL. Its tile repeats tile run t6 with
the same final netlist, and its top has the same final netlist as trial B of
run r11. Earlier runs are recorded in the run records and are not handed
over.

Two of the project's own checks fail, so the block is not signed off as its
requirements define it. Each has been missed in three or more attempts and
stands in ``signoff/pending`` with the figures of run r12. Release 1.0 is
declared on run r12 with the open items listed below.

- Top utilization is 52.53% of the core against the target of 52%, and the
  target check fails on it.
- The top's timing models differ from flat timing at 36 clock-to-output
  figures of the scan outputs, 18 at SS and 18 at FF, by up to 25.2 ps
  against the 10 ps tolerance, and the view check fails there (section 9).

One weakness of a check was also open in release 1.0. In the four-state
simulation of the RTL top, the tile's phase check armed on four edges of an
unknown ``rst_n`` and printed 144 errors, which the four-state check did not
count. The chip team's own four-state runs of release 1.0's RTL will show
these messages too. Since commit cd4096f the check arms only on a known-low
``rst_n``, and the four-state check fails on any assertion error.

Release 1.1, with new outlines of both levels, is in progress and not
declared. Its outlines change the figures of sections 1 to 3: a tile of
177.498 x 89.37 um, a top die of 745.578 x 377.73 um with 10.422 um
channels, and a bump map of 25 by 13 bumps with 1,876 ``VDD`` and 1,784
``VSS`` feed points. Its tile, run t10, gives SIGNOFF PASS with 28 checks
(setup +7.57 ps at SS, hold +8.06 ps at FF, 57.73% utilization, IR drop
0.43%, 23.06 mW on the sustained workload). Its top, run r21, gives SIGNOFF PASS
with 29 checks, but clean rebuilds of the same commit elsewhere miss setup
at ``scan_out[12]`` by 0.061 ps at SS, and the flat skew over every core_clk
sink and the hand-off view checks miss, so the release is not signed off,
and the figures of this note stay those of release 1.0 until it is. The run
records "Run r21", section 4, and "Run t11", section 1, give the state.

10.2 Estimates
--------------

The SRAM (``fakeram_256x128``) and the register file (``fakeregfile_128x64``)
have a typical view only. Their timing at SS and FF is that view with a 10%
derate, and their power is the kit's Liberty and the specification's figure of
6 or 4 mW. Every figure that rests on them is an estimate: the broadcast from
the position buffers, the accumulator banks' paths, the block's IR drop and the
power of section 3.2. No port path of the block passes through a memory, so the
port arcs of the models do not rest on them.
