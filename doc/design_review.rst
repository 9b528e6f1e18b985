===========================
ponteland-pme design review
===========================

1. Review of the plan
=====================

Before design work, the architecture plan was reviewed by reading it against the
requirements. It looked for faults in ordinary operation, at limits, in errors
and mode changes, and against the budgets. The operation count, the broadcast
depth, the stall path estimate, the port budgets, the pin counts and the macro
facts were recomputed and found to close. Each fault found is listed below with
its failing case, its severity, the fix taken into the plan and the test or run
that covers it. Bench runs are those of ``tb/runs.txt``, and unit tests lie
under ``tests/units/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - The last loss of a batch is read at cycle A and written at A+4, while the
       first losses of the next batch arrive at A+3 and A+4. They read or
       forward the old batch's sums, and both batches come out wrong, most
       visibly when the last position of one batch and the first of the next
       share an account.
     - The stall rises in the cycle after a lane takes ``loss_last``. The next
       batch waits in the tiles, the lanes' writes drain, and the reduction's
       first read follows the last write.
     - Bench runs ``repeat`` and ``stall_phase`` (batch ends on the next batch's
       account, one-position batches back to back). Unit tests
       ``top_accum`` (lane and accumulate benches with batch-end stalls).
   * - R2
     - high
     - Only control state is reset, and an entry is cleared only when the
       reduction reads it. After power-up, scan shift or a reset in mid-batch,
       the first batch adds into undefined or stale sums.
     - After the core reset, all 128 entries of the eight banks are written to
       zero in parallel (128 cycles), with ``tready`` low and grid writes
       refused until the clear ends.
     - Bench runs ``reset_core`` and ``reset_both`` from a random initial state,
       with resets cut into the feeding and into the reduction at random
       points, each followed by a whole batch checked from zero sums. A reset at
       every phase of a batch and of the reduction is not covered. Scan shift
       followed by a batch is not covered.
   * - R3
     - high
     - A core reset in the access phase of a grid write leaves the request high
       while the APB side answers PSLVERR. The core may still perform the
       write, and a stale acknowledge can complete the next write early with
       changing data.
     - Four-phase request and acknowledge. The APB side drops the request on a
       core reset and starts a request only with the core out of reset and the
       acknowledge low. Its synchronizers of core ready, idle and acknowledge
       have no reset and keep running through an APB reset, and a new request
       waits until the acknowledge of a request cut by that reset has fallen.
       The core ignores a request after its reset until it has seen it low.
       Each reset lasts at least four cycles of the other clock beyond its own
       stages.
     - Bench run ``reset_xfer`` (core reset in each pclk cycle of a grid write
       and of a BATCHES read, then a write in the first cycle after the reset)
       and ``reset_apb_xfer`` (the same with the APB reset). Unit test
       ``top_front`` (APB bench at pclk 5.0, 3.1 and 0.6 ns).
   * - R4
     - high
     - The tile was sized from 3,000 um2 of synthesized cells at 58%, but scan
       (11 to 13%) and the tree and repair (8 to 24%) bring the routed cells
       to 3,600 to 4,200 um2, or 69 to 81% utilization.
     - The outline is sized from the synthesized area with that growth. The
       tile synthesis gave 7,483 um2, so the tile outline is now
       179.28 x 89.64 um and the top about 747 x 357 um (ponteland-pme
       specification, section 9).
     - ``scripts/check_floorplan.tcl`` on the placed tile (45 to 58% before the
       tree). Utilization of the routed tile is not measured yet.
   * - R5
     - high
     - With the top tree balanced to the tile pins at 300 ps and 250 ps inside
       the tile, tile flops arrive at 550 ps and top registers at 300 ps, a flat
       skew of 250 ps. Hold on the 1,848 broadcast inputs would need about
       9,000 buffers.
     - Tile pins at about 250 ps and tile flops at about 500 ps. Top registers
       and macro clock pins are balanced to 500 ps by a separate delayed branch.
       Skew is shared as 50 ps in the tile and 50 ps between the levels.
     - Not covered yet. The flat timing script over both levels is not
       written, and no clock tree has been built.
   * - R6
     - high
     - The four SRAMs draw 24 mW over 5,618 um2 (about 4.3 W/mm2). Scaling a
       measured M8 and M9 mesh gives 3.5 to 7.2% drop at a top share of 2%.
     - The drop is shared as 0.75% in the tile and 2.25% at the top. Straps on
       M5 to M7 cross each macro to its M4 pins, the SRAM pairs are separated,
       and the top is judged with its bump map as the feed points.
     - Not covered yet. The IR check of ``signoff run`` needs a routed tile and
       the top flow, which is not written.
   * - R7
     - medium
     - The host holds ``m_axis_res_tready`` low across a reduction. The
       reduction keeps reading and clearing, and results beyond the FIFO's room
       are lost with their entries already zero.
     - The reduction reads an account only while the FIFO has room for it and
       for every result in its pipeline, and the stall stays high until the
       last result is in the FIFO.
     - Bench run ``backpressure`` (``tready`` low for 4,000 cycles across two
       batch ends, then random). Unit test ``top_accum`` (reduction bench with
       ``tready`` held low for over 3,000 cycles).
   * - R8
     - medium
     - The stall rises on the edge at which the draining buffer takes the
       feeder's address. The macro's output is valid for one cycle only, the
       held feeder register misses it, and all tiles get an undefined
       position.
     - The buffer's read data is captured in the cycle after each read whatever
       the stall.
     - Unit test ``top_front`` (random stalls counted at each of the four
       feeder phases, positions checked at the column registers). Bench run
       ``stall_phase`` (batch ends shifted through the four phases).
   * - R9
     - medium
     - The tile output register is held by the stall and still shows the same
       loss, which is also written into the skid, so after release the loss
       can be added twice.
     - A lane takes a tile output only in the cycle after its tile advanced.
       The skid holds only the loss released after the stall's launch, and it
       is emptied first on release.
     - Unit test ``top_accum`` (lane bench with a stalled output model, which
       checks that losses presented equal losses taken). In the bench a double
       addition shows only as a wrong sum, and no count of additions per lane
       is kept.
   * - R10
     - medium
     - Gating the 256-bit ingress register by ``s_axis_pos_tvalid`` puts the
       port on a clock-gate enable and leaves about 25 ps of the 292 ps inside
       the block.
     - No input port drives a clock-gate enable. The ingress register is gated
       by the registered ``tready``, and ``tvalid`` is stored as data.
     - Not covered yet. Placed and signed-off timing of the position ports
       needs the top flow.
   * - R11
     - medium
     - Bank read data entering the adder unregistered gives a loop of about
       900 ps (240 ps clock-to-output with derate, 50 ps forward multiplexer,
       380 ps add, 140 ps saturation, setup, uncertainty and OCV) against
       909 ps.
     - The read data is registered in the cycle after the read, so the loop
       starts at a flop.
     - Not covered yet. Placed timing of the loop needs the top flow. The
       estimate is in the ponteland-pme specification, section 10.4.
   * - R12
     - low
     - With synchronous resets behind a two-stage synchronizer,
       ``s_axis_pos_tready`` and ``m_axis_res_tvalid`` keep their functional
       values for a few cycles after ``rst_n`` falls and stay low for a few
       cycles after it rises.
     - The interface specification gives the window in cycles counted from
       ``rst_n`` (ponteland-pme interface specification, section 6).
     - Bench runs with a core reset (``reset_core``, ``reset_both``,
       ``reset_xfer``), whose window check requires both ports low from edge 3
       and ``tready`` first high between edges 131 and 136. The APB window is
       checked in all runs. Unit test ``top_front`` checks the same windows.

2. Second review of the plan
============================

A second review of the fixed plan found the three cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - high
     - Nothing kept positions on the tile's four-cycle schedule across batches
       and stalls. A batch's first read six cycles after the previous batch's
       last, or a stall rising in the cycle after a read, lets two positions
       4n+2 cycles apart collide on an adder.
     - One modulo-4 phase at the top, held by the stall. Reads happen only in
       phase 0, across batches too. The read data is captured whatever the
       stall, but its valid bit advances only with the tiles. The tile's phase
       counter follows arrivals, and the tile asserts that none arrives off
       phase.
     - Unit test ``top_front`` (positions reach the column registers only in
       phase 3 under random stalls). Unit test ``tile`` (built with assertions,
       positions four advancing cycles apart, stalls and restarts). Bench runs
       ``stall_phase``, ``short`` and ``repeat``. The bench is built without
       assertions, so there an off-phase arrival shows only as wrong results.
   * - S2
     - high
     - Consecutive positions of one account read and write one bank address in
       the same cycle, and the register file gives no defined read data then.
     - The forward covers a write in the read's own cycle (distance 4 in the
       ponteland-pme specification, section 6.1). The register-file model
       returns unknown data when a read and a write meet on one address.
     - Unit test ``top_accum`` (lane bench, which fails unless forwards at
       distances 1 to 4 all occur). Bench run ``repeat`` (one account back to
       back).
   * - S3
     - medium
     - The scenario index among equal maxima was not defined, so it depended on
       the order in which the reduction reads the banks.
     - The index is 2 x tile + point, and the lowest index wins whatever the
       read order.
     - Unit test ``top_accum`` (reduction bench with values from a small pool,
       so equal maxima are common). Bench run ``special`` (options priced 0 in
       some scenarios, tied above index 0), and the ``unity`` case (all 16 sums
       equal), which runs in ``reset_core``, ``reset_both`` and
       ``reset_xfer``.

3. Changes since the review
===========================

Synthesis of the tile gave 7,483 um2 of cells, against the 3,000 um2 of the
plan, and the tile and top outlines were derived again from it. With the larger
outline, the stall path, the top clock branch and the grid-write path are longer
than the plan assumed. Their estimates are in the ponteland-pme specification,
section 10, and the grid-write register moved to the spine's centre. This change
has not been reviewed yet.

4. Review of the clock and grid plans for run r3
================================================

The clock tree plan and the power grid plan for run r3 of the top were
reviewed against the requirements, the ponteland-pme specification (sections
9.3, 9.4 and 10), the locked limits of both levels, run r2 and its sign-off
failures. The grid plan was read as it stood when it was declared ready. The
numbers below were recomputed by hand from the platform's layer values, the
kit's Liberty and DRC deck, and the macro placement of the floorplan script.
No flow, timing or sign-off run was made for this review.

The following were recomputed and found to close. A trunk or H-tree segment
of 96 um on M6 or M7 behind an SLVT ``BUFx16f`` takes about 25 ps of cell and
9 ps of wire at the slow corner, 35 to 38 ps with the late derate, which is
within about 10% of the plan's segment figures. The slew at the far end of a
segment is 35 to 45 ps at the slow corner, including the column buffer that
drives two leaves and the taps. The 45 SLVT tree cells do not move the SLVT
share. The ingress group's 30 ps lead lies inside the 45.5 ps port skew
bound at both corners. The flat insertion of 578 ps with the tile of run t4
is 17 ps inside the limit, and run r2's flat insertion at sign-off (767.1 ps)
came out below the sum of its placed tile-pin estimate and the tile's own
insertion (845 ps). For the grid, a 0.608 um strap at 5.4 um a rail gives
3.56 ohm/sq, and every via-stack pad (0.608, 0.544, 0.288 and 0.12 um) is
within M6.W.2 and M7.W.2 and is an odd multiple of the minimum width or no
multiple at all (M6.W.3, M7.W.3). The cut pitch of 0.114 um leaves 82 nm
between V6 or V7 cuts and 74 nm between V8 cuts, against 45 and 57 nm. On
r2's macro edges only one window of about 0.35 um in the 2.7 um period keeps
every M8 strap off a memory edge, and the offset search finds it (2.633 um)
or stops the flow. Every pad lies over two or three whole straps of its rail
at both bump pitches, both rails reach the east edge (the last straps end at
759.8 and 762.5 um), and the levels' shares add to 0.35% + 1.81% = 2.16%
against 3%. A sheet model of the planned mesh with r2's loads read 17.6 mV
at 40 um and 11.7 mV at 30 um, close to the plan's runs d6b (17.2 mV) and
d6c (12.7 mV). Current density was not judged, because the kit gives no
limit.

The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1
     - high
     - The memory group is brought to the same target as the registers, but
       the memories need 50 ps of hold at every corner on 1,704 inputs (138
       on each SRAM, 144 on each register file). At the fast corner the
       memory branch and the launching register's branch part at the column
       point about 180 ps before the sinks, so the derates open 18 ps. With
       8 ps of uncertainty and about 30 ps of clock-to-output, each input
       starts near -40 ps. Run r2 measured -147 ps with the memories 85 ps
       late, or about -60 ps when on time. That is several thousand hold
       buffers, against about 90 delay cells in the plan, in a top whose run
       r2 was already over its 52% utilization.
     - Bring the memory group about 70 ps ahead of the registers' target
       (four ``BUFx12f`` stages fewer). Writes and addresses into the
       memories then keep about 680 ps for a local path, and the read data
       gains the same 70 ps. No memory lies on a port path, so the port
       skew check is not affected.
     - Run r3's clock tree report (memory group arrival). Flat hold at SS
       and FF in both modes. Hold buffer count of r3's repair.
   * - C2
     - medium
     - ``MIN_CLK_ROUTING_LAYER`` is set to M6, and the platform applies it
       through ``set_routing_layers -clock`` to every clock net, not only
       above the leaves. All 8,140 register clock pins, the gate copies and
       the 20 memory clock pins then need a V1 to V5 stack, and their leaf
       wiring moves to M6 and M7. The grid already takes about 26% of the M6
       tracks in the spine, where r2's first detailed routing pass left
       14,192 violations.
     - Set the clock range back to M4 to M7 and hold only the trunk and
       H-tree nets on M6 and M7, by routing them first or by a per-net layer
       limit. Estimate the leaf nets with the M4 and M5 values.
     - Run r3's global route report (clock wire and vias by layer) and the
       first detailed routing pass.
   * - C3
     - medium
     - The tile of run t4 spreads its own flops over 205 to 281 ps at SS, 76
       ps against the 50 ps share of the specification, section 10.5. The
       plan's budget puts the tile flops at 487 to 578 ps, a flat skew of 91
       ps before any top register or routing is counted. Run r2 measured
       92.2 ps. The plan lists the 17 ps insertion margin as its risk, but
       not the 9 ps of skew margin.
     - Judge r3's flat skew with a tile whose own tree is held within 50 ps.
       Until then, keep every top register group inside the tile flops'
       window and report the tile pins' spread after routing.
     - Flat timing at SS and FF in both modes (insertion and skew).
   * - C4
     - low
     - The column point of column 0 (92.8, 189.3 um) lies inside SRAM
       ``u_sram1_lo`` (86.0 to 102.72 um by 146.88 to 230.88 um). The column
       buffer and the column's memory tap are placed over the macro and
       legalized 7 to 10 um away, so column 0's branch is longer than the
       other three by 3 to 5 ps and the H-tree is no longer equal.
     - Place column 0's cells at the nearest free site in the strap gap
       (x 75.92 to 86.0 um) and give the other columns the same extra wire,
       or take the four column arrivals after legalization into the
       balance.
     - Run r3's clock tree report (tile pin arrival of each column).
   * - C5
     - low
     - The plan rejects a 160 nm trunk because its vias would add the
       V5.M6.AUX.2 and V6.M7.AUX.2 classes. Both classes already stand in
       run r2's sign-off DRC (13,014 and 4,817 markers) without failing it,
       and 160 nm is in the M6 and M7 width table. A remedy for a routed
       trunk that loses more than 17 ps is thereby set aside on a wrong
       reason.
     - Keep the 160 nm rule on the trunk and H-tree as the fallback if r3's
       routed tile pins arrive after 314 ps at SS (595 ps less the tile's
       281 ps).
     - Run r3's clock tree report and flat insertion at SS. DRC on the
       routed GDS.
   * - G1
     - medium
     - The specification, section 9.4, still gives a 40 um checkerboard (19
       by 10 bumps, 95 a rail), and the grid plan's own description of the
       bump map script does too. The plan's run d6b read 17.2 mV (2.46%) on
       VDD at 40 um, over the 15.75 mV share, and only the 30 um map of run
       d6c (25 by 13 bumps, 163 VDD and 162 VSS) meets it at 12.7 mV. A
       grid built from the specification fails.
     - State the 30 um pitch in the specification and the plan, with its
       bump counts and the nearest same-rail spacing of 42.4 um, and
       regenerate the map from r3's own database.
     - ``signoff run --only grid,ir`` on r3's routed database, because the
       ir check does not run on a placed one.

5. Review of the outlines of release 1.1
========================================

The new tile and top outlines, the tile's pin regions and their placement,
the power grid and bump pitch at the new sizes, and the drivers at the scan
outputs were reviewed against the requirements and the ponteland-pme
specification (sections 2, 9 and 10), before the top was laid out at the new
size. The tile's pins had been placed in run t8 for the review. The review
worked from the scripts, the databases of release run r12 and of run t8's
floorplan, and OpenROAD queries on them.

The following were recomputed and found to close. The tile core of 3,247
sites by 323 rows reads 57.64% at the measured growth, and 57.68% when r12's
ratio from tap insertion to the routed tile is taken instead. The 321 pins lie
on the tile's own tracks, in the spans of section 9.2. The top closes at 1,383
rows and 51.73%, and its window of 51.5 to 52% allows the top cells a growth
of 1.306 to 1.539 (r12 measured 1.415). The spine of 194.67 um holds the SRAMs
at 144.72 to 228.72 um and the banks at 95.85 to 129.45 and 248.28 to 281.88
um, with 77 um left, and the M8 offset search finds 0.761 um. The banks follow
the loss pins by query, and the column 3 bank clears the core edge. The near
ports reach a top register within 139.5 um (171 ps against 273 ps). The
clock tree keeps its repeater counts, its longest run is 93.9 um
against 100 um, and the column points keep equal wire. The IR estimates are
0.39% for the tile (1.45 W/mm2) and 1.57% (VDD) and 1.39% (VSS) for the top,
against 0.75% and 2.25%. At the scan outputs, r12's worst functional setup at
SS was +45.9 ps, and a port driver costs about 25 ps of it. Shift setup keeps
at least 7,317 ps and hold at FF at least +60.4 ps, which a driver only adds
to.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - O1
     - high
     - The tile step of 177.498 + 10.368 = 187.866 um is 434.875 times
       0.432 um, so the tile origins fall at 2.160, 190.026, 377.892 and
       565.758 um. The platform's tracks start at the die origin (M3 at
       0.009 um and a pitch of 0.036 um, M5 at 0.012 and 0.048 um), and
       the tiles' pins lie on the tile's own tracks. In columns 1 and 3 the
       M3 pins sit half a track off, and in columns 1 to 3 the M5 pins 30
       to 42 nm off: 1,504 of the 2,568 tile pins, where 140 of 210 gaps
       between M3 pins are two tracks.
     - The channel is 10.422 um, which makes the tile step 435 times
       0.432 um, and ``flow/pme_top/macros.tcl`` stops the flow
       (FLW-0927) where a tile origin is off the 0.432 um grid. It stopped
       the first floorplan of run r13, which had the old channel.
     - Run r13's floorplan (tile origins) and detailed route (DRC).
   * - O2
     - medium
     - The tile's window of 57.5 to 58% is 8,792 to 8,869 um2 of cells on
       the 15,291 um2 core, so the growth from run t8's 7,730.1 um2 must lie
       between 1.137 and 1.147. Run t4 measured 1.150, which reads 58.14%.
       No outline on the 0.432 um width grid and whole rows holds both
       1.14 and 1.15.
     - The outline is sized from the measured 1.14. A tile that reads
       outside the window gets one row more or less, with the width and
       pins kept (specification, section 9.1), and the tile and the top
       are run again.
     - Run t8's routed utilization in the target checks.
   * - O3
     - medium
     - The committed bump map was made on the 764.64 um die of r12. Its
       first column lies at 22.32 um, and 52 feed points lie beyond the
       new 745.578 um edge. The bump-map comparison of ``make signoff``
       fails, and sign-off's IR check reads feed points off the die.
     - The map is written again from run r13's placed top, whose M9
       straps are those of the routed one (on r12 the maps from the placed
       and the routed database are equal), and committed before the
       release run.
     - Bump-map comparison and sign-off's ir check in the release run.
   * - O4
     - low
     - With the M6 straps at an offset of 0.513 um, the tile has 16 VDD
       and 17 VSS straps, since the VDD strap at 88.233 to 88.521 um no
       longer fits under the core's top at 88.29 um. The top 19 rows are
       then fed over up to 5.3 um of M5, against 2.7 um elsewhere.
     - The M6 offset is 0.213 um, which fits 17 pairs.
     - Tile sign-off's ir and grid checks in run t8.
   * - O5
     - low
     - The specification gave one top row as 0.07 points of utilization
       (it is 0.04) and the grid-write path as up to 460 um (it is
       466 um), and the tile's settings still named run t5 as the source
       of the pins.
     - Corrected.
     - None needed.
