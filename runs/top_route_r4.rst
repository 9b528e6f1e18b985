Top run r4: tile t5's abstract, clock cells at the straps, post-route hold
==========================================================================

This record covers what run r3's sign-off misses were traced to, the flow
changes that followed (commit 7312904), and top run r4, which is the whole
top flow again from synthesis on that commit with tile t5's views and
ECO GDS.

1. Causes found in run r3
-------------------------

1.1 LVS opens and shorts: the wrong tile abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's LVS of r3 reported 973 open nets at tile pins ("u_tile4/pos_data[56]
with no placed shape") and 4 shorts between column data nets. LVS was run
again with the top's tile views named explicitly (``-D tile_views=...``,
``build/checks_s4/r3e_lvs``) and gave the same lines, so the views named in
the configuration were not the cause.

The pin shapes that sign-off traces come from the tile master stored in the
top's database. In r3's ``2_1_floorplan.odb`` and ``6_final.odb`` that
master has ``pos_data[0]`` on M3 at x 55.512 um and ``pos_data[56]`` on M5
at x 78.72 um, which are the places in tile run t4's LEF. Tile t5's LEF,
the one in r3's views folder, has them at 48.672 um (M5) and 62.112 um. The
floorplan stage reads the LEFs once and every later stage reads the
database, and r3's floorplan started about half a minute before t5's views
were copied into its views folder (floorplan log written 19:37:53 after a
65 s stage, views copied 19:37:26). So r3 was placed and routed against t4's
pins, timed with t5's Liberty, and merged with t5's GDS: the top's wires end
where t4 had its pins, and t5's pins, where they moved, are left open or
touch another net's wire.

No ECO can mend that, since every tile pin and the top's wires to it would
move. Run r4 repeats the top from synthesis with t5's views in place before
the first stage (copied, then the run started from a clone of the commit).

1.2 Missing M2 wires in the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 7 wires of the database that sign-off did not find in r3's GDS (on M2 at
368.214 117.837 um and six more) sit at the 7 paths of KLayout's merge
warnings ("Joining path ... because of short-edged begin or end segments").
Each path ends with a stub of 3 nm whose end point has an explicit
extension of 0, for example::

   ( 368505 * ) VIA23 ( * 254763 ) VIA23 ( 368220 * ) ( 368217 * 0 )

KLayout joins the stub into the segment before it and gives the joined end
the extension 0, so the 9 nm half-width extension of the segment ending at
368220 is lost; the missing shapes' centres lie 3 nm beyond the stub's end,
in that lost extension. ``scripts/def_stubs.py`` drops such stub points where
the drawn shape stays the same (the stub is no longer than half the layer's
width and the point before it has the default extension), and ``top-final``
merges the GDS again from the filtered DEF and fails if the merge still
joins a path. On r3's DEF it dropped 12 points (the 7 joined ones and 5 of
9 nm that KLayout did not warn of) and left none.

1.3 Static drop at column 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's VDD drop of 2.74% on r3 (``build/signoff/pme_top_r3_ir``) is
local: of 528,107 VDD nodes only 8 are over 2.25%, all between x 104.8 and
107.3 um at y 189.27 um, and the drop falls by 0.56 points over those 2.5
um. The two BUFx16f of column 0's clock point (``clock_column_0_taps`` and
``clock_column_0_1``) stand at x 104.868 um, at the west end of a 16 um row
segment (104.76 to 120.85 um) between the SRAM pair and the next macro. The
only M5 strap pair that crosses that segment is at x 110.65 um (the next one,
121.45 um, lies beyond its end), so their current runs 5 um along the M1 and
M2 rails. The points of the other three columns read 0.30 to 0.71%.

``flow/pme_top/clock_cells.tcl`` now centres every BUFx16f of the trunk,
the taps and the memory branches on the nearest VDD M5 strap that crosses
its row segment, if that strap is between 1.5 and 10 um away, before the tap
balance. On r3's tree it moves 31 such cells, column 0's two to x 110.05 um.

1.4 Clock pin slew
~~~~~~~~~~~~~~~~~~

Read from sign-off's TT parasitics of r3 (``build/checks_s4/ana/slew.tcl``),
the clock pins over 60 ps hang on eleven leaf nets of the builder. Their
drivers stand at one end of their sinks: the worst,
``clknet_3_2__leaf_clock_tap_column_0_flops_net``, is driven from x 104.9 um
for 20 flops spread from 54.5 to 105.6 um (131.1 ps at
``u_ingress.skid_wr_ptr``), and the column 3 gates' leaf spans 125 um. A leaf
driver more than 10 um from the median of its sinks now moves to that median
before the balance; on r3's tree that is 24 drivers.

1.5 Hold at one ingress bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_pos_tdata[171]`` missed hold by 15.6 ps at FF in sign-off after the
repair on global-route wires had passed it with 5 ps of margin. The stage
after detailed routing already extracts the route to judge slew; it now
judges hold on the same extraction and repairs it (margin 5 ps, setup kept)
before its ECO route.

1.6 DRC markers of the top's own cells: patches lost in the route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC of r3, run whole this time (``build/checks_s4/r3e_drc``, 586
of the die's 2,926 windows, 4,107 s), judged five rules that r2 did not
break: V1.M2.EN.2 (34,997 markers), M3.S.6 (2,266), M2.S.6 (347), V1.S.3
(11) and M5.S.2 (2, at a pin edge of u_tile2, where the route met t4's
pins). All but the last lie in the spine, among the top's own cells. One of
them, traced in the GDS at (749.75, 170.87) um, is a V1 cut of a VIA12
stacked directly under a VIA23 with no M2 wire between them, so that M2
covers the cut only with the vias' own pads, 2 nm short of it in y. r3's
DEF holds 18,897 such ``VIA12 VIA23`` stacks; r2's and tile t5's hold none.

r2's DEF has 87,184 ``RECT`` patch entries on its nets and r3's has 562:
r3's route stage ran the new hook after detailed routing, which extracted
the layout in the router's own session. Extraction drops the router's
patches from the database in memory (the tile's ECO script already notes
this and extracts in a session of its own), and ORFS then wrote that
database as ``5_2_route.odb``. The hook now writes the database and extracts
it in a separate OpenROAD session (50 s on r3's routed top), before and
after its ECO route (commit 33e6e7f).

2. Run r4
---------

Whole top flow from synthesis (``build/flow_r4``), run from a clone of
commit 7312904 with tile t5's views (ECO database, one corner a session)
and ECO GDS copied in before the first stage; the route stage's hook was
updated to commit 33e6e7f while global routing ran, before it was sourced.
Eight threads.

2.1 Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan's tile master now has t5's pins (``pos_data[0]`` on M5 at
48.672 um, ``pos_data[56]`` at 62.112 um). The new clock-cell step moved 31
BUFx16f over straps (column 0's two to x 110.05 um) and 53 leaf drivers to
their sinks' medians. Figures after the tree and its repair, against r3:

::

   figure                              r3        r4
   register late arrivals (SS, ps)     427.7..492.8   432.1..514.9
   register spread (ps)                65.1      82.8
   tile pins (ps)                      277.8..279.7   280.6..284.0
   hold buffers at CTS                 650       672
   setup after CTS repair (ps)         -0.95     -6.86

The register spread grew by 18 ps: the latest group is column 3's flops
(``g_grid_column[3].lower_en`` at 514.9 ps), whose tap and leaf drivers
moved.

2.2 Global route
~~~~~~~~~~~~~~~~

No overflow. Repair on global-route wires, against r3:

::

   figure                              r3        r4
   setup at start (ps)                 -201.8    -166.8
   setup after repair (ps)             -96.9     -94.1   (scan_out ports)
   hold at start (ps)                  -         -124.1  (u_feeder.feed_data[97])
   hold after repair (ps)              -24.2     -12.35
   hold buffers inserted               493       2,215

The setup misses after the repair are the scan output ports, as in r3,
where sign-off read them met on the extracted route. Hold needed four times
r3's buffers, most of them on the feeder's registers (worst first at
``u_feeder.g_column[0].last_q`` SI, -91.1 ps, through 560 iterations): the
feeder's leaf drivers moved by about 22 um towards their flops, which
delays those flops against the memories that launch into them.

2.3 Detailed route and finish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 70 minutes on eight threads (13,674 violations after
the first pass, 0 at the end, peak 19.7 GB). The hook after it, now
extracting in a session of its own, read 20 slew and capacitance violations
and a worst hold slack of -10.0 ps on the extracted route, and repaired them
(10 buffers on 14 nets for slew, 19 hold buffers, 289 nets routed again).
That ECO route ran the router's full iterations over the die (0th pass 24
minutes with 3,117 violations, 0 at the end, 50 minutes in all), and left
13 slew and capacitance violations and -7.6 ps of hold at
``u_ingress.in_data[205]``, which the repair could not mend with setup held
(RSZ-0064). The finish stage's stub filter found no stub to drop: with the
router's patches kept, the 13 zero-extension ends of the final DEF are paths
of one segment, which KLayout does not join, and the merge reported no
joined path. The filter first counted them as stubs left in place and
stopped the stage; it now leaves one-segment paths alone (commit 176d1a9),
and the filter and the GDS merge were run again on r4's final DEF.

2.4 Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One whole sign-off run with ``--record`` on r4's final database and GDS
(``build/signoff/pme_top``, eight jobs, tile views and ECO GDS of t5), then
the own checks on its outputs (``build/checks_r4``). Lines of sign-off that
failed::

   FAIL  electrical   1 of 13 items passed
     fail slew/func/SS: 10 pins over; worst place14086/A 0.5758 ns (at most 0.32)
     fail capacitance/func/SS: 3 pins over; worst wire26101/Y 27.43 fF (at most 23.04)
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.063255 ns (at least 0), g_lane[4].u_lane.read_data[8]$_DFF_P_/QN
          to u_reduction.chain_value[50]$_DFF_P_/D; 130 of 19755 endpoints miss, by 1.017 ns in all
   FAIL  clocks       11 of 16 items passed
     fail port_skew/func/SS/core_clk: 0.10724 ns (at most 0.04545), u_feeder.feed_data[3]$_DFF_P_/CLK
          at 0.5167, mean 0.4094; 7 of 322 port registers over
     fail slew/func/TT: 173.98 ps (at most 60), u_feeder.col_data[92]$_DFF_P_/CLK; 61 of 8140 pins over

The verdict was SIGNOFF FAIL: 26 checks passed, slack, clocks and
electrical failed, and the run wrote 15 figures to ``runs/signoff.csv``
(power 305.39 mW at TT, cell area 7,794.9 um2, hold slack +4.07 ps). The
pending rows of r3 had been taken out before the run, and rows for the three
failed checks were added after it.

What the changes of this run mended, against r3:

- DRC passes (586 of the die's 2,926 windows, 3,708 s): none of r3's judged
  classes remains.
- LVS passes (7 of 7 items): no open, no short, no wire missing from the GDS.
- Static drop passes on both rails. Read from sign-off's node voltages, the
  worst is 1.97% on VDD and 2.04% on VSS, both at
  ``clkbuf_0_clock_tap_column_0_flops_net`` (120.26, 186.03 um); column 0's
  clock point no longer shows (r3: 2.74% on VDD there).
- Hold passes at every corner in both modes (r3: -15.6 ps at FF).
- Routing, grid, macros, power, equivalence, the rtl check, gate-level
  simulation, bench, coverage and mutants pass; scan shift through all 40
  chains, the four-state check and the bump map comparison pass on r4.

What the clock-cell step made worse:

- Setup: -63.3 ps on 130 endpoints (r3: +0.13 ps). The worst path's launch
  clock passes ``clkbuf_2_2_0_clock_tap_column_0_gates_net``, a driver of ten
  clock gates that the step moved about 56 um to the median of its gates; its
  input wire now takes 141 ps at SS. Its data path ends in a weak wire buffer
  (``wire26094``, HB1xp67) driving 16.5 fF into the reduction.
- Flat skew: 174.5 ps at SS and 156.8 ps at FF (r3: 65.5 and 51.1), from
  ``u_feeder.col_data`` at 369.0 ps to ``u_feeder.feed_data[97]`` at 543.5 ps.
  Flat insertion is 585.9 ps at SS, within 595 ps (r3: 466.3). The feeder's
  leaf drivers moved towards their flops and the balance, which reads the
  tap's mean, did not pull the feed registers back.
- Clock pin slew: 61 pins over 60 ps at TT (r3: 48), worst 174.0 ps. The
  builder's leaves under the taps still span up to 120 um (column 3's flops,
  608.8 to 729.5 um); moving the driver to the median halves the longest
  branch at best, and a moved driver's input wire grows by as much.
- Port skew: 7 of 322 port registers over 45.5 ps, the feeder's feed
  registers again.

Utilization is 52.52% of the top's core (target checks; r3 52.45%), with
2,215 hold buffers at global routing against r3's 493.

3. Conclusions for the next top run
-----------------------------------

- Keep: the tile views in place before synthesis (LVS), extraction after
  detailed routing in a session of its own (DRC patches), clock cells over
  the straps (static drop), hold repair on the extracted route.
- Drop the move of leaf drivers to their sinks' median. The clock pin slew
  needs smaller leaves under the taps (the builder's clustering diameter and
  size for the tap nets), so that no leaf spans more than about 40 um; and a
  moved driver needs its input re-buffered.
- The post-route ECO route reruns the router over the whole die (50 minutes
  here); a repair that leaves a few slew pins should go to the flavor-swap
  ECO of the tile's kind, which needs no routing.
