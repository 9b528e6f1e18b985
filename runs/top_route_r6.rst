Top run r6: clock groups by memory channel, scan repeaters
==========================================================

Run r5 failed sign-off on port skew alone, and missed flat skew and flat
setup at a tile scan input (``runs/top_route_r5.rst``). This record covers
the causes found on r5's databases, the flow changes of commits de33568 and
a9fe7e2, and run r6.

1. Causes and changes
---------------------

1.1 Clock nets round the position buffer's SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late registers of r5 (``u_feeder.col_data[117]`` at 571.9 ps, the chain
end flops at 491 to 496 ps) all hang below column 0's gate tap. Their clock
gates' inputs arrived about 90 ps later on the extracted route than in the
placement estimate that the tap balance used, while every other gate
arrived 30 to 50 ps earlier. Comparing every clock pin's arrival between the
two (SS, r5's ``4_cts.odb`` with placement parasitics against its
``6_final.odb`` with sign-off's SPEF) shows three nets with more than 20 ps of
extra delay, all of them the builder's nets among the four SRAMs of the
position buffer (``u_buffer.u_sram*``, 84 um tall, side by side at x 22 to
140 um with channels of 10 to 20 um between them):

::

   net                                                    extra   routed   pins HPWL
   clknet_2_0_0_clock_tap_column_0_gates_net              81.3 ps 338.6 um 68.0 um
   clknet_3_5__leaf_u_feeder.g_column[0].u_gate..band_1   28.9 ps 154.5 um 27.9 um
   clknet_3_4__leaf_u_feeder.g_column[0].u_gate..band_1   23.0 ps 135.2 um 26.7 um

Each joins pins in two channels. Clock nets run on M6 and M7 only, the memory
grid covers 77% of M7 over an SRAM, and M6 over the block carries the
feeder's read data, so global routing took these nets round the whole block
(the first from y 124 to 241 um, 260 ps of slew at ``clock_split_295/A``).
The same three nets lead the list when the global route's guides of r5's
``5_1_grt.odb`` are measured against the pins' HPWL (409.8 um of guides for
68.0 um), so a detour can be seen before detailed routing.

The registers and clock gates are now grouped by memory channel before the
tree is built (``flow/pme_top/cts_prepare.tcl``, commit de33568): clock gate
bands and spine taps never join two channels, and the channel taps hang on
a second buffer at the column point. With all of column 0's taps and their
delay stages on one buffer, its net slowed by 15 to 30 ps during the balance
and left a group without stages 26 ps late; with the second buffer every
group ended within 10 ps of the target (placement estimate, r5's
placement).

1.2 Tile scan inputs
~~~~~~~~~~~~~~~~~~~~

The tile's Liberty view sets no slew limit on its scan pins, so the
placer's repair left up to 429 um from a single buffer to a tile scan input
(``u_tile3/scan_in[0]``, from a BUFx24 at the west edge), which is the flat
setup miss of r5 and the scan port errors of its timing model. Every scan
net, from a scan port through buffers to the first register or tile pin and
back, now gets a BUFx4f beside each tile scan pin and repeaters at most 80 um
apart (``flow/pme_top/scan_repeaters.tcl``, sourced after the placer's
repair).

On r6 the repair at global routing removed 35 of the 264 repeaters again,
which left 430 um before ``u_tile3/scan_in[2]`` (496 ps of slew at FF). Commit
a9fe7e2, made while r6 was in detailed routing, marks the repeaters
dont-touch once placed and lets the post-route stage walk the scan nets
again and repeat any that lost them ahead of its ECO route. r6's post-route
stage ran from that commit.

2. Run r6
---------

Run r6 is the whole top flow from synthesis (``build/flow_r6``), run from a
clone of commit de33568 with tile t5's views and ECO GDS in place, on eight
threads and twelve for detailed routing. Its post-route stage ran from
commit a9fe7e2 (section 1.2). Placement is r5's but for the scan repeaters
(264 on 325 scan nets, legalized HPWL 744,013.7 um against 743,935.5 um), and
setup after the placement repair read +40.3 ps against r5's +4.2 ps.

2.1 Clock tree
~~~~~~~~~~~~~~

The channel grouping gave 29 gate copies (r5: 24) and 18 register taps (r5:
11). Figures after the tree and its repair (placement parasitics, SS):

::

   figure                              r5             r6
   tap groups after the balance (ps)   target +-10    target +-10 (target 465.9)
   register late arrivals (ps)         428.9..511.4   433.0..513.2
   leaves split (buffers)              120 (420)      103 (337)
   hold buffers at CTS                 1,984          1,629
   setup after CTS repair (ps)         -11.16         -1.88
   stage time (min)                    4.1            4.9

2.2 Global route
~~~~~~~~~~~~~~~~

No overflow (M2 10.8%, M3 11.0% used). The three detours of r5 are gone:
no builder net below the taps has guides over 2 x HPWL + 50 um. The
channel taps' own input net ``clock_column_0_channels_net`` went round the
block instead (483 um of guides for 124 um between its 10 pins, from y 124
to 241 um). Repair on global-route wires, against r5:

::

   figure                              r5        r6
   setup at start (ps)                 -182.8    -162.5  (u_buffer.u_sram1_lo wd_in[6])
   setup after repair (ps)             -93.6     -68.8   (scan_out[28])
   hold after repair (ps)              -2.47     -53.2   (ingress inputs, after legalization)
   hold buffers inserted               568       251
   buffers removed by the repair       -         112 (35 scan repeaters)
   stage time (min)                    31        40.5

2.3 Detailed route and the post-route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took about an hour on twelve threads (13,530 violations after
the first pass, 0 at the end). On the extracted route the post-route stage
read no slew or capacitance miss and a worst hold slack of -49.24 ps, at the
ingress input registers. It found 27 scan nets without their repeaters,
added 36, 3 slew buffers and 47 hold buffers, and routed 1,556 nets again
over the whole die (about 45 minutes). After that route the worst hold slack read
-16.14 ps (``u_ingress.in_data[205]``): the hold repair stopped there
(RSZ-0064), short of the setup margin that it keeps.

In a session at FF on the unrepaired route, the ingress registers' clock
runs through the channel taps' input net, whose wire from
``clock_column_0_channels`` to the ingress gate tap's first delay stage takes
87.8 ps, so the registers capture 40 ps after the data of the earliest port
(``in_data[151]``, -40.5 ps). At SS the top registers' clocks spread from
388.7 ps (reduction column 1) to 498.0 ps (feeder ``feed_data``, behind a
channel tap), against 428.9 to 571.9 ps on r5.

The post-route stage of commit a9fe7e2 marked its 36 new repeaters
dont-touch before the flow connected their supplies, and ``global_connect``
skips such cells (ODB-0383), which would have left 72 supply pins open. A
session of its own (``global_connect`` with the marks lifted, then the marks
set again) connected them in ``5_2_route.odb``, ``5_3_fillcell.odb`` and
``5_route.odb`` before the finish stage, with no supply pin left open. The
repeater script now connects the supplies before it marks the cells. The
finish stage took 14 minutes, and the top has 54,951 cells besides taps
and fill (r5: 54,507).

2.4 Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One whole sign-off run with ``--record`` on r6 and tile t5 (twelve jobs) was
under way when the machine it ran on was shut down: the items below had
reported, and ``ir`` and ``drc`` had not. The run left no report and no
``runs/signoff.csv`` rows, so r6 has no recorded verdict; the figures are
those that the run printed.

::

   item                              r6                                    r5
   clocks (port skew included)       pass                                  fail, 94.2 ps at SS
   setup, functional mode, SS (ps)   -36.6 (131 of 19,760 endpoints,       +5.2
                                     s_axis_pos_tdata[66] to
                                     u_ingress.in_data[66])
   hold, func and shift, FF (ps)     -6.9 (2 endpoints, in_data[205])      +4.9
   LVS, routing, electrical,         pass                                  pass
   gate-level simulation, equiv,
   mutants, grid
   IR drop, DRC                      not reported (run cut off)            pass

The own checks on r6's sign-off outputs (``build/checks_r6``):

::

   check                             r6                                    r5
   flat insertion, SS (ps)           498.0 (met)                           571.9 (met)
   flat skew, SS / FF (ps)           101.5 / 77.3 (SS misses by 1.5)      160.7 / 129.0
   flat setup, func, SS (ps)         -46.7 at the ingress inputs           -63.9 at scan_in[12]
   flat hold, FF (ps)                -0.1 at u_ingress.in_data[205]        met
   stall and broadcast paths         met                                   met
   top / tile utilization            52.53% / 54.75%                       52.52% / 54.75%
   SLVT share                        8.1% of 549,343 cells                 8.1%
   scan shift, four-state, bump map  pass                                  pass

Every timing miss of r6 is at the ingress stream registers, which the single
channel buffer clocks late (section 2.3): the scan-input and port-skew misses
of r5 are gone. The hand-off views of r6 were not built. The fix is the
channel feed of section 3, which goes into the next run from synthesis.

3. Channel feed trials for the next run
---------------------------------------

Five ways of feeding the channel taps were built from r6's placed database
(clock tree stage only, ``build/x7``) and read on one global route made in
a session of its own (M2 to M7 at an adjustment of 0.25, clock nets on M6 and
M7), at FF, with r6's own tree as the baseline:

::

   variant                                    channel feed guides   ingress in_data   top registers   hold    setup   CTS hold
                                              / HPWL (um)           mean (ps)         (ps)            (ps)    (ps)    buffers
   r6: one channel buffer at column 0's point 489 / 124             381.8             309.0..391.8    -49.4   +13.2   1,629
   V1: the same without the spacing rule      495 / 124             371.9             309.0..392.6    -39.3    -9.5   1,629
   V2: a buffer per channel, chained          59..104 / 38..82      364.4             308.3..374.3    -38.3   +44.7   1,639
   V3: V2 and the strip west of the block     23..108 / 16..82      329.4             309.0..355.8     -0.2   -42.1   1,759
   V4: V3, column point buffer moved east     195 / 76 (detour)     349.4             309.0..363.6     -9.5   -53.2   1,823
   V5: V3 and the port patterns below         27..108 / 16..82      328.0             309.0..355.8     -0.2   +28.3   1,752

V1 shows that the spacing rule is not the cause: M6 is the only horizontal
layer over the SRAMs, and the feeder's read data already take most of its
free tracks there. V2 feeds each channel from a buffer in the channel next to
it, so that each net crosses one SRAM at the spine, but the ingress
registers stay late. The ingress gate band at x 5.4 um lies west of the
block, which the channel rule counted as open, so it hung on column 0's open
gate tap at x 134 um, and the builder's net crossed all four SRAMs. V3 makes
that strip channel 0. The trials also found that the port groups of the
tree never held the stream buses: ``string match`` reads ``[*]`` in
``s_axis_pos_tdata[*]`` as a set of one character, so on r3 to r6 the ingress
and egress groups held only the valid, last and ready registers. With the
patterns mended (V5) the ingress data registers (218 clock pins under three
gates) are balanced as a port group, though the balance still left that group
28 ps behind its target of 30 ps ahead (placement estimate). V4 moved a crossing and made two others detour, which shows that the
spine crossings are near M6's capacity.

V5 is the flow of the commit after r6. It was read on a global route only.
