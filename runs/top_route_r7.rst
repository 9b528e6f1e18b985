Top run r7: make signoff from a clean checkout
==============================================

Run r7 is the first whole ``make signoff`` of both levels in a clean clone
of the repository (``/var/cache/pme-rel``, build folder inside it), on a
machine whose earlier build folder was gone, so that the tile was rebuilt
as well. The top's flow is r6's with the channel feed of commit 5a1baf2 (a
buffer per memory channel, the stream buses in the port groups) and the
scan repeaters of commit a9fe7e2 (dont-touch once placed, fewer on short
nets).

1. The make run
---------------

The clone was made at commit af131e8, which also runs the independent
branches of ``make signoff`` side by side. Its first attempt built the tile
(flow, flavor ECO and views) and stopped at the top's flow::

   make[4]: *** No rule to make target 'build/flow_top/tile_views/pme_tile_slow.lib'

``make signoff`` passed the views' folder to ORFS as a relative path, and
ORFS runs in its own folder. Commit 1f3b3d7 makes that path absolute. The
clone was fast-forwarded to it (the commits between change the hand-off
scripts, the view check and documents only) and ``make signoff`` started
again in the same clone at 16:53, where make found the tile's flow and ECO
up to date and went on.

2. Tile
-------

The rebuilt tile repeats run t5 at every figure read: 8,555 um2 and setup
+0.48 ps, hold +9.89 ps after the tree, as t5 (``runs/tile_t5.rst``). Its
whole sign-off run, alongside the top's flow on six jobs, gave::

   SIGNOFF PASS pme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

3. Top flow
-----------

Timings on eight threads (twelve for detailed routing): synthesis 1.6 min,
floorplan 1.3, placement 13.5, clock tree 5.4, global route 29.4, detailed
route about 75 minutes before its post-route stage.

::

   stage        figure                              r6                     r7
   placement    scan repeaters                      264                    187
                setup after repair (ps)             +40.3                  -79.17 (scan_out[28])
   clock tree   hold buffers                        1,629                  2,751
                setup after repair (ps)             -1.88                  -85.75 (scan_out[13])
                hold after repair (ps)              +8.58                  +8.05
   global rt    setup after repair (ps)             -68.8                  -184.53 (scan_out[13])
                hold after repair (ps)              -53.2                  +5.14
                slew buffers                        -                      978 on 632 nets
   detail rt    worst hold, extracted (ps)          -49.24                 -8.50
                slew and capacitance misses         0                      40

The channel feed did what the trials of r6 showed: the ingress registers
no longer miss, and the worst hold slack on the extracted route is -8.50 ps
against r6's -49.24 ps. The tree's hold repair took 2,751 buffers against
r6's 1,629, nearly all at the ingress data registers (``in_data[125]`` at
-51.5 ps before the repair): their group now holds the stream data
registers (218 clock pins), which the tap balance left at 463.2 ps against
its target of 30 ps ahead of 465.9 ps.

Setup now misses at the scan outputs. Chain 13 ends at
``u_tile3/scan_out[1]`` (x 727 um) and leaves the die at ``scan_out[13]`` on
the west edge (x 0). The path, read in a session on the global route's
database with placement parasitics::

   u_tile3/scan_out[1]      786.3   clock 456.5 ps and the tile's 329.8 ps to its pin
   scan_repeater_94 ... 90  six BUFx4f in RVT, 48 to 72 ps each, dont-touch
   place18903 ... 18907     five BUFx6f and BUFx12f in SLVT from the repair
   scan_out[13]            1431.1   against 1376.3 ps required (-54.9 ps here)

The repair cannot resize or replace a dont-touch repeater, so the chain
keeps six RVT drivers of 80 um each. On the extracted route (a session at SS
in the functional mode with 5% derates, before the post-route stage) the
misses are::

   scan_out[13]   -116.9 ps
   scan_out[30]    -64.7 ps
   scan_out[15]    -56.3 ps
   scan_out[14]    -23.7 ps
   scan_out[12]     -9.4 ps
   u_egress.m_axis_res_tdata[51]   -1.8 ps

and hold at FF misses at two ingress scan inputs (``in_data[38]/SI``
-4.76 ps), which the post-route stage repairs.

4. Repeater trials for the next run
-----------------------------------

Two trials started from r7's global placement (``3_3_place_gp.odb``), on
four threads:

- T1, repeaters BUFx12f in SLVT, still dont-touch: setup after the
  placement repair +40.26 ps (r7: -79.17 ps), after the tree -1.47 ps (r7:
  -85.75 ps), 2,736 hold buffers. The global route's repair then stopped the
  stage::

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_repeater_15819940/A' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_34

  A dont-touch load can stop any later repair_design, so the mark goes.
- T2, repeaters BUFx12f in SLVT and no dont-touch mark; the post-route stage
  walks the scan nets again and puts back any repeater that a repair
  removed. Placement and tree gave T1's figures to the last digit. The
  global route's slew repair passed the net where T1 stopped (963 buffers on
  635 nets), and its setup repair started at -209.8 ps at
  ``u_buffer.u_sram1_lo`` ``wd_in[12]``; every endpoint that it worked on in
  its first 560 moves was a memory input (worst -102.9 ps at
  ``g_lane[4]`` ``waddr_in[4]``), none a scan output, where r7's repair
  spent all its moves on ``scan_out[13]``. It ended at -82.42 ps on 26
  endpoints (-930.8 ps in total) at ``g_lane[4]`` ``waddr_in[3]``, with hold
  +5.22 ps, against r7's -184.53 ps on 34 (-2,722.6 ps); r6 read -68.8 ps
  and r5 -93.6 ps at this stage, and r5 met setup at sign-off.

The flow of the next commit takes T2's repeaters.

5. Top sign-off
---------------

``make signoff`` runs the top's whole sign-off run on eight jobs once the
flow has ended (without ``--record``, so ``runs/signoff.csv`` keeps r5's
rows). The post-route stage first repaired hold to +5.17 ps with no slew or
capacitance miss left (40 cells, 622 nets routed again). Items reported::

   FAIL  slack        34 of 37 items passed
         fail output_setup/func/SS: -0.11692 ns (at least 0), u_tile3/scan_out[1] to scan_out[13]; 7 of 151 endpoints miss, by 0.2911 ns in all
         fail pending/hold/*: nothing fails under the pending row pme_top:slack:hold/*: remove the row
         fail setup/func/SS: -0.005203 ns (at least 0), m_axis_res_tready to u_egress.m_axis_res_tdata[51]$_DFFE_PP_/D; 1 of 19760 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  size, structure, crossings, design, equiv, bench, placement, coverage,
         parasitics, electrical, corners, grid, gatesim, power, rtl, macros,
         exceptions, constrained, sdc, lvs, mutants, routing (2,522 s)

IR drop, DRC and the remaining items had not reported when this record was
written, 44 minutes into the run, and the own checks and hand-off views that
``make signoff`` runs after it had not started. The machine's session ended
about 50 minutes into the sign-off run, which ended the run with it: the IR
solver had finished both rails (its logs end with ``SCRIPT FINISHED``) but
the IR check had not reported, and the DRC check had results for 156 of its 586
windows, which were not judged. So r7 has no verdict and no
flat, target or view figures, and its routed picture was not made.

The hold row of r6 was removed from the pending list after this run, and
the setup rows now carry r7's figures.
