Run t11: the tile's scan outputs in the fastest flavor
=====================================================

Run t11 is the tile rebuilt from the RTL at commit 32b0de2 with one change
to its flavor ECO, and run r22 is the top begun on t11's views. t11 went
through its whole sign-off run; r22 was stopped during the hold repair of
its global route. The change is off in the flow (``ECO_FAST_OUTPUTS`` is
empty in ``flow/eco.mk``) until a top built on such a tile passes its
sign-off.

1. The miss
-----------

Clean rebuilds of commit 3d45771 (``make signoff``) on two other machines
gave one sign-off item that ``signoff/pending`` did not cover:

.. code-block:: text

   pme_top:slack:output_setup/func/SS: -6.1e-05 ns (at least 0), u_tile3/scan_out[0] to scan_out[12]; 1 of 151 endpoints miss, by 6.1e-05 ns in all

Run r21 on this machine met the same endpoint by +0.27 ps, and flat timing
of r21 by +10.4 ps (``runs/top_eco_r21.rst``, section 4). Tile 3 stands in
the east column, and its chain 0 crosses the die to its port on the west
edge. At the top that path runs through a ``BUFx12f`` beside the tile pin,
repeaters at most 80 um apart and the port's own ``BUFx4f``, all SLVT
(specification, section 2), so the top's flavor ECO finds no faster cell on
it and stops there; in r21 it stopped at +0.79 ps on its own extraction.
The path budget is the functional mode's: 20% of the core period outside
the block, from the mean clock arrival.

2. Change
---------

``output_repair`` in ``flow/scripts/route_eco.tcl`` takes, for each output
that ``ECO_FAST_OUTPUTS`` names, the worst path to it and gives every cell on
it the next faster flavor, the launching scan register included, in rounds
until the path has none left. A round that does not raise that path's slack,
or that takes the worst hold below the ECO's hold margin (or the worst setup
below its setup margin) where it was not already, is undone; a round refused
with the register is tried once more without it. It runs after the ECO's
setup and hold swaps, so those are as before. Inside the tile each scan
output is driven by the chain's last register (``SDFHx1``) through one
``BUFx2`` output buffer, both LVT, so the tile's own budget of 30% leaves
these paths hundreds of ps of slack and nothing else speeds them up.

A probe on t11's placed database (3_place, placement parasitics) showed the
rounds and the retry without the register at work before the ECO ran.

3. Tile run t11
---------------

The tile's flow repeated t10 to global route (WNS -5.43 ps, TNS -7.74 ps,
hold +9.96 ps after repair, 323 rows). Its flavor ECO printed:

.. code-block:: text

   routed  slow  max  WNS   -19.75 ps  TNS    -174.38 ps
   routed  fast  min  WNS     7.30 ps  TNS       0.00 ps
   output scan_out[3]    setup   505.90 ps before,   526.59 ps after
   output scan_out[2]    setup   469.89 ps before,   493.38 ps after
   output scan_out[1]    setup   464.89 ps before,   488.80 ps after
   output scan_out[0]    setup   432.05 ps before,   461.85 ps after
   [INFO FLW-0928] 8 cells one flavor faster on the paths to scan_out*.
   [INFO FLW-0926] 0 drivers one flavor faster for slew, 26 cells for setup, and 7 cells one flavor slower for hold.
   eco     slow  max  WNS     7.56 ps  TNS       0.00 ps
   eco     fast  min  WNS     8.06 ps  TNS       0.00 ps

All eight cells went from LVT to SLVT: the four last registers and the four
output buffers. The tile's sign-off run (``signoff run
signoff/pme_tile.toml --record``, 6 jobs beside the top's flow) passed:

.. code-block:: text

   figures: ... power_mw=23.062 period_ns=0.909 setup_slack_ns=0.007565 hold_slack_ns=0.008059 ...
   SIGNOFF PASS pme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup, hold and power are t10's (power 23.0623 against 23.0616 mW).
``runs/signoff.csv`` keeps t10's figures, since the change is off. The ECO
run again on the same routed tile with ``ECO_FAST_OUTPUTS`` empty (variant
``eco_off``) printed no FLW-0928 line, the same FLW-0926 line and the same
slacks as above, as t10 did.

4. Top run r22 on t11
---------------------

The top's flow on t11's views diverged from r21's from its first stage,
as any change in the tile's models makes it do. Its tree stage repaired
hold with 3,295 buffers to +10.0 ps. At global routing its setup repair
stopped at -103.98 ps (``g_lane[4].u_lane.u_convert.y[58]``, RSZ-0062),
against -68.66 ps in r20, and its hold repair began at -95.91 ps at
``u_feeder.feed_data[203]``'s scan input. After 1,680 iterations, with the
stage 115 minutes in, that endpoint had read -81.03 ps since iteration 40
and the hold TNS had fallen from -33,986 to -6,085 ps, so the run was
stopped there. The path into that
scan input was not read, so whether the jump from +10.0 ps after the tree
comes from the tile's new models or only from the new placement is not
known.

5. Not run
----------

No top built on t11 reached detailed routing or sign-off, so the gain at
``scan_out[12]`` was not measured at the top. The output setup miss stands
in ``signoff/pending`` with the figure of the clean rebuilds. Run r21's
top was not rebuilt on this machine with the change off.
