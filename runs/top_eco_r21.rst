Run r21: the position inputs' clock gate in the top's flavor ECO
================================================================

Run r21 is run r20's routed top (record *Runs r16 (route) to r20*, section
6) taken through the flavor ECO again with one change to
``flow/scripts/route_eco.tcl``, then through the top's sign-off run and the
own checks. The routed database, the tile (run t10) and its views are r20's.

1. Cause
--------

r20's sign-off missed hold at FF by 0.82 ps at eleven position-input
registers (``u_ingress.in_data``). On bit 95 the input buffer, the four hold
buffers and the register are all of the R flavor, so the ECO found no
slower flavor on the worst path and stopped there, at -2.07 ps on its own
extraction. The ingress registers are clocked 52.8 ps after the port
budget's reference register at FF, which is what the hold buffers make up.

2. Fix
------

When the worst hold path has no flavor left on its data path, the ECO now
gives the capture register's clock gate (``ICGx4``, found through at most
three tree buffers above the register) the next faster flavor. That moves
the clock of the gate's whole group earlier by a few ps and needs no
routing, as every flavor swap. The same checks as for other swaps apply: a
swap that does not improve the worst hold slack, or takes setup below its
margin, is undone.

The change was first tried in an OpenROAD session on r20's ECO database
with its extraction, swapping the four ingress clock gates by hand:

.. code-block:: text

   base     SSmax    0.79 SSmin   16.39 FFmax  155.05 FFmin   -2.07  FF-hold-fail 30
   icg_L    SSmax    0.79 SSmin   16.39 FFmax  154.82 FFmin    0.37  FF-hold-fail 0
   icg_SL   SSmax    0.79 SSmin   16.39 FFmax  154.59 FFmin    1.65  FF-hold-fail 0

Setup is not touched. With SL the worst hold path becomes a lane's scan
input (``g_lane[5].u_lane.advanced``) at +1.65 ps.

3. ECO
------

``make -f flow/top_eco.mk top-eco`` from r20's routed database took 12
minutes with the finish stage. The ECO gave ``u_ingress.u_in_gate.u_icg_band_2``
(27 of the 40 worst hold endpoints) the L and then the SL flavor, and 26
more cells than in r20 the slower flavor:

.. code-block:: text

   [INFO FLW-0926] 138 drivers one flavor faster for slew, 11 cells for setup, and 60 cells one flavor slower for hold.
   eco     slow  max  WNS     0.79 ps  TNS       0.00 ps
   eco     slow  min  WNS    16.39 ps  TNS       0.00 ps
   eco     fast  max  WNS   154.92 ps  TNS       0.00 ps
   eco     fast  min  WNS     1.21 ps  TNS       0.00 ps

against -2.07 ps of hold at FF in r20. Flavor swaps change no shape of the
layout, so ``runs/pictures/pme_top_r20.png`` shows r21 as well.

4. Sign-off and own checks
--------------------------

The top's sign-off run (``signoff run signoff/pme_top.toml --record``), with
the two hold rows taken out of ``signoff/pending``, passed slack in every
mode and corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 692 s

Every other check passed, drc among them (no violation on the 570 of 2,850
windows that it drew, in 6,296 s), and the run ended:

.. code-block:: text

   figures: ... power_mw=320.2 period_ns=0.909 setup_slack_ns=0.000266 hold_slack_ns=0.001651 ...
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst hold is +1.7 ps at FF (``u_feeder.col_data[588]`` to
``g_lane[5].u_lane.advanced``, the scan input), the position inputs keep at
least +1.9 ps, and setup is +0.27 ps at SS (``scan_out[12]``), against
-0.82 ps of hold and +0.00 ps of setup in r20.

Flat timing (``scripts/flat_timing.sh``) on r21's final netlists and SPEFs
gives setup +10.4 ps at SS (``scan_out[12]``) and hold +1.7 ps at FF on the
same scan input, in both modes, and the stall and broadcast paths meet. The
clock gate does not change either end of the skew:

.. code-block:: text

   FAIL: core_clk skew 119.5 ps, mean arrival 329.1 ps at g_lane[1].u_lane.u_bank.u_macro/wclk to 448.6 ps at u_tile4/u_fs1.g_stage[7].held[22]$_DFF_P_/CLK, above 100.0 ps
   ok:   core_clk skew 78.1 ps, mean arrival 230.8 ps at g_lane[6].u_lane.u_bank.u_macro/rclk to 308.9 ps at u_tile4/u_sqrt.u_poly.valid_3$_SDFFE_PN0N_/CLK

The target checks (top 51.77%, tile 57.73%), scan shift through 4 tile and
40 top chains, the four-state runs and the bump map pass. The hand-off view
checks fail on the same 13 scan-port figures and 3 pin-span edges as in r20. The
same-inputs step found the netlist, database and SPEFs that the own checks
read equal to those that both sign-off runs judged.

5. Not run
----------

The tile was not taken through its ECO again. The new swap acts only on a
hold path with no flavor left, and t10's ECO ended at its hold margin
(+8.06 ps against 8 ps), so the change is expected to leave the tile as it
is, but that rests on reasoning, not on a run. The skew over every sink
(119.5 ps at SS) and the view checks were not worked on.
