Run r16: tile models without the port load, and the ingress hold at the top
============================================================================

Run r16 is the steps of ``make signoff`` taken one after the other on a new
machine, in the checkout at commit 62bc31f with the locked limits beside it:
the tile (run t10) to its flavor ECO, the tile's sign-off with ``--record``,
the top's views of the final tile, and the top from synthesis through
global routing with repair. It tested two changes. The tile models that the
top reads are written from the tile SDC without ``set_load`` as well as
without ``set_driving_cell`` (``scripts/view_sdc.tcl``), and the flat check
counts every core_clk sink. The top's detailed route was started and is
not part of this record, because the layout carries the ingress hold miss of
section 3.

1. Tile, run t10
----------------

t10 rebuilt the tile from the RTL on the new machine. Its flavor ECO printed
the same line as t9's, and its sign-off gave t9's figures to the last digit,
so ``runs/signoff.csv`` did not change.

.. code-block:: text

   [INFO FLW-0926] 0 drivers one flavor faster for slew, 26 cells for setup, and 7 cells one flavor slower for hold.
   figures: ... cell_area_um2=8775.3 ... power_mw=23.062 ... setup_slack_ns=0.007565 hold_slack_ns=0.008059
   SIGNOFF PASS pme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

2. Tile models without the port load
------------------------------------

The top's tile models of t10 were written twice at SS and FF, once with the
script of commit c874d2a, whose SDC copy keeps ``set_load 5 [all_outputs]``,
and once with the current one. The files are byte for byte the same, and the
new model check agrees:

.. code-block:: text

   ok:   same pme_tile_slow.lib: 323 pins and 597 arcs alike, 1284 tables within 0.5 ps
   ok:   same pme_tile_fast.lib: 323 pins and 597 arcs alike, 1284 tables within 0.5 ps

``write_timing_model`` tabulates each output against its load and does not
read the SDC's port load, so the top's flow and sign-off never counted 5 fF
twice. The same comparison on the tile's clock tree database, with estimated
parasitics, also gave equal files. The model check (``check_views.py same``)
therefore passes on the models of earlier runs too, and it fails only on the
damaged copy of ``make checks-test`` (5 ps added to ``loss_valid``). Measuring
the port budgets on the built tree before the SDC is read did not change the
models either.

Because the models are equal, the top of r16 repeats run r15 exactly.

=================================  ==============  ==============
Top figure                         r15             r16
=================================  ==============  ==============
Placed utilization                 51.40%          51.40%
After the tree, setup and hold     not recorded    -0.48, +9.87 ps
Global route wire                  956,563 um      953,096 um
Setup after repair (fit)           -67.36 ps       -67.36 ps
Hold buffers                       1,428           1,428
Hold after repair (fit)            -74.62 ps       -74.62 ps
=================================  ==============  ==============

3. The ingress hold miss
------------------------

The hold repair after global routing inserts four buffers in its first ten
passes and none at the ingress in the 2,340 that follow:

.. code-block:: text

       0 |       0 |       0 |            0 |    +0.0% | -81.391 | -16093.908 | u_ingress.in_data[82]$_DFF_P_/SI
      10 |       0 |       4 |            0 |    +0.0% | -74.623 | -16050.919 | u_ingress.in_data[14]$_DFF_P_/D
   final |       0 |    1428 |            0 |    +0.1% | -74.623 | -15654.593 | u_ingress.in_data[14]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The position inputs meet their ingress registers with a minimum input delay
of 0 from the reference register nearest the mean arrival. The paths were
read on a trial top (the same flow, placed on the views of the tile's clock
tree database), after its tree and after a global route without repair, at
FF. After the tree, on the placement estimate, the ingress registers were
clocked about 25 ps after the reference and hold was met (+13.3 ps on
``s_axis_pos_tdata[163]``). After global routing, on the platform's wire
values, they were clocked 89 ps after it (reference ``column_busy[2]`` at
305.8 ps, ``u_ingress.in_data[78]`` at 395.1 ps) and hold missed by 51 ps,
and by 74.7 ps on the fitted values, the figure at which r16's repair stops.

The late part is the chain of channel buffers that carries column 0's clock
along the spine to the ingress at the west edge. On the trial top at FF its
four stages took 60.1, 41.1, 42.8 and 21.6 ps after global routing, against
about 52, 21, 21 and 20 ps on the placement estimate, while the reference's branch is mostly
delay cells (eight ``BUFx12f`` stages of 9.3 ps), whose delay the wires do
not change. The trial's global route gives the two longest hops 24.6 and
24.4 fF of wire, over spans of about 30 by 45 um, against 5 to 9 fF of
pins. Why the estimate after the tree reads these nets at half the delay
was not traced. The tree is balanced at SS. A branch made of long wires keeps its
delay from SS to FF, and one made of cells loses about half of it (a
``BUFx12f`` stage takes 19 ps at SS and 9.3 ps at FF), so at FF the ingress
comes out late by about half of the chain's wire delay. The repair's log
gives no reason for stopping. The likely one, not yet measured, is setup on
the same inputs: a hold buffer costs about twice at SS what it gains at FF,
so 75 ps of hold would take about 150 ps of setup, against the repair's
setup margin of 70 ps.

What follows is not yet tried. The ingress branch must carry less wire delay
or the same share of cells as the branches that it is balanced against: its
tap fed by its own buffer from the column point rather than through the
memory channels, or the channel chain cut into shorter, cell-dominated
hops, and the tree balanced at FF as well as SS. Each is judged at global
routing before the top is routed.

4. Not run
----------

The top's detailed route, flavor ECO and sign-off, the flat timing, target,
view, scan-shift, four-state and bump-map checks on the top, and the hand-off
views were not run on r16. The whole of ``make checks-test`` was not run,
because it needs both levels' final layouts. Its new cases ran one by one:
the model check on a copy of the hand-off tile model with 5 ps added to
``loss_valid``, and the flat skew check on a top SPEF whose SRAM clock pin
has 1 pF behind 50 kohm, on the placed top and the tile's clock tree
database, each failing with its expected line.
