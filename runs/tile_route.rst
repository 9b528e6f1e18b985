==================================
Run record: pme_tile routed (t4)
==================================

1. Run
======

Run t4 took the tile from synthesis to GDS on the frozen RTL (commit 65a2ae1,
the tile's files unchanged since e2a7cdd), on eight threads. It differs from
the earlier runs of the tile by two changes, each answering a report line of
the record of the previous run:

- The FP32 multiplier's stage 3 holds only the last carry-save level and the
  48-bit add. Normalization and the round decision moved to stage 4 beside the
  increment. The previous run failed at global route on
  ``g_mul[4].u_mul.s2_row_0[12]`` to ``s3_carry`` (-34.99 ps), where the add and
  the 24-input carry AND shared one cycle.
- The clock tree is built against the M5 clock wire values (19 ohm/um instead
  of the platform's 51 ohm/um) with ``BUFx12f`` buffers.

The stages gave the figures below, from the flow's own reports at the slow
corner (the route figures are from the ECO stage's reading of the routed
database with OpenRCX parasitics).

=============================  ========  ========  ========  ========  =====  ===========
Stage                          WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Utilization
=============================  ========  ========  ========  ========  =====  ===========
Placement, ideal clock         -6.43     -10.39    -         -         -      52%
Clock tree, after repair       -0.45     -         +9.62     -         -      54%
Global route, after repair     -2.08     -5.37     met       0         -      56%
Detailed route                 -2.68     -2.73     +0.58     -         0      56%
=============================  ========  ========  ========  ========  =====  ===========

Synthesis gave 59,767 cells (7,742 um2). The worst path at placement runs from
the phase register into an FP32 adder's operand select, and at global route
inside the square-root polynomial (``u_sqrt.u_poly.inner_3`` to
``outer_part_4``). The multipliers no longer appear among the worst paths.

2. Clock tree
=============

The tree has 64 delay buffers for latency balancing and 2,836 hold buffers
were added after it (4,993 in the previous run). Latency at the flops is 343
ps at the slow corner in the tree stage's report, counted from the clock
port with the port's driver. The routed and extracted tile reads 205 to 297 ps
from its clock pin at the slow corner and 124 to 184 ps at the fast one
(views of the top). Skew as the stage reports it (229 ps) pairs a flop with a
clock gate's clock pin and is not the skew between flops.

3. Routing
==========

Global routing found no overflow (M2 38.1%, M3 28.9%, M4 13.4% used; 320,221
um). Detailed routing took 55 minutes on eight threads with a peak of 19.7 GB,
and ended with no violation after the 16,627 of its first pass.

4. Post-route ECO
=================

The ECO stage (``make -f flow/eco.mk tile-eco``) read setup -2.68 ps and hold
+0.58 ps at the slow corner and hold +0.01 ps at the fast one on the routed
database. Its repair to 10 ps margins resized 5 cells and added 66 hold
buffers, which changed 528 nets. Its detailed routing then stopped twice with
DRT-1231, on pins that the ECO had not touched:

::

   [ERROR DRT-1231] Pin u_sqrt.result_7\[17\]$_SDFF_PN0_/D does not have access point
   [ERROR DRT-1231] Pin u_premium.g_stage\[10\].held\[0\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_premium.g_stage\[11\].held\[31\]$_DFF_P_/D does not have access point

The script now frees the named nets and routes again (up to three times).
Each attempt ran two passes of about ten minutes over the whole die (892 then
528 violations, and 1,420 then 1,056 on the second attempt) before stopping on
a new pin. The ECO was stopped after the second attempt, because its 20 GB ran
beside the top's detailed routing, and the tile was finished and signed off
as the flow routed it.

A second ECO (variant eco2) used margins of 3 ps, which eco.mk now sets. Its
repair resized one cell and added one hold buffer, so only 6 nets changed,
and its detailed routing still stopped on the same two pins in its second
pass. The pins lose their access points whatever the ECO changes, so the
next attempt should free their nets before the first pass. That run was
stopped in its second attempt to leave memory and time to the top, so the
ECO stage has not converged on this database, and the misses of a few
picoseconds stay open.

5. Sign-off
===========

The whole sign-off run (``signoff run signoff/pme_tile.toml -D
tile_work=build/flow_t4``, 16 minutes on six cores) judged the routed database
as the flow finished it. Its verdict was SIGNOFF FAIL, with 25 checks passed,
slack failed on 5 of 30 items and record failed because ``runs/signoff.csv``
has no row for the tile. Every other check passed, among them equivalence,
crossings, the gate-level simulation (24 runs), LVS as the kit allows it,
DRC (38 of 190 windows, with 11,438 markers in 13 rules that stock blocks
break too), IR drop and the clock checks. Its main figures are listed below.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup, worst (func, SS)     -2.68 ps on 2 of 16,753 endpoints
Hold, worst (func, TT)      -0.72 ps on 1 endpoint
Utilization                 55.8% (cells, taps and macros over the core)
Cell area                   8,905 um2
Clock latency               279 ps
Clock skew                  57 ps
Static IR drop              0.35% (2.45 mV), limit 0.75%
Power (typical, workload)   21.3 mW
Wire length                 225,800 um
==========================  ==========================================

The setup misses start at the phase register, whose 156 loads of operand
select are reached through four buffers, and end in the first stage of
multiplier 1. The hold miss is a scan input port into the scan pin of a
delay-line flop. Both are listed in ``signoff/pending``. The ECO of section 4
(variant eco2) repaired them with one resized cell and one hold buffer
before its routing stopped.

The layout picture is ``runs/pictures/pme_tile_routed.png``.
