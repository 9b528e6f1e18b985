===========================
ponteland-pme specification
===========================

1. Design
=========

ponteland-pme is a Black-76 scenario evaluator for portfolio margin. The host
streams option positions on a 256-bit AXI4-Stream into one of two ping-pong
buffers of 256 positions. A feeder reads the full buffer and broadcasts one
position every four cycles to eight identical pricing tiles. Each tile holds two
points of a 16-point grid of price and volatility factors, prices the position
under both and returns one FP32 loss per point. At the top, one scatter-add lane
per tile converts each loss to Q47.16 and adds it into the tile's accumulator
bank at the entry of the position's account. When a batch ends, a reduction
finds the worst of the 16 scenarios of each of the 64 accounts and streams
account, margin and scenario index on a 128-bit AXI4-Stream. Grid loading,
status and a batch counter are reached over APB.

Eight tiles with two points each, fed one position every four cycles, give four
scenario evaluations per cycle. Number formats, port timing and register
behaviour are given in the ponteland-pme interface specification.

1.1 Data flow
-------------

The path of one position through the engine is listed below. Cycles are core
clock cycles in which the pipeline advances.

====================  =====  =====================================================================
Unit                  Level  Work and timing
====================  =====  =====================================================================
``pme_axis_ingress``  top    Input register, two-entry skid, writes the filling buffer
``pme_pos_buffer``    top    Two buffers of two ``fakeram_256x128`` each, one position per address
``pme_feeder``        top    Reads on phase 0, feeder register, four column registers
``pme_tile``          tile   Point 0 loss 71 cycles after the tile input register, point 1 at 74
``pme_scatter_add``   top    Bank read one cycle after the take, sum written four cycles later
``pme_stall_ctrl``    top    Stall register and its column copies, batch-end sequence, idle status
``pme_reduction``     top    Two cycles per account, clears each entry after reading it
``pme_axis_egress``   top    Eight-entry result FIFO, skid entry and output register
``pme_apb_regs``      top    APB decode, synchronizers, request and acknowledge to the core
====================  =====  =====================================================================

2. Levels, clocks and modes
===========================

The engine has two levels. The hardened tile ``pme_tile`` is placed eight times
at the top ``pme_top`` as ``u_tile0`` to ``u_tile7``, tiles 0 to 3 in the upper
row and 4 to 7 in the lower row. Tiles t and t+4 share tile column t. Each level
has a sign-off configuration (``signoff/pme_tile.toml`` and
``signoff/pme_top.toml``).

The two clocks are asynchronous to each other.

========  ========  ======  ================================================
Clock     Port      Period  Domain
========  ========  ======  ================================================
core_clk  ``clk``   909 ps  Tiles, buffers, feeder, lanes, reduction, egress
apb_clk   ``pclk``  5.0 ns  APB decode and the APB side of the crossings
========  ========  ======  ================================================

The modes are listed below. Both use a setup uncertainty of 27 ps and a hold
uncertainty of 8 ps, with 5% on-chip variation.

=====  ========  =======  ===============
Mode   core_clk  apb_clk  Case analysis
=====  ========  =======  ===============
func   0.909 ns  5.0 ns   ``scan_en`` = 0
shift  10 ns     10 ns    ``scan_en`` = 1
=====  ========  =======  ===============

Scan is full, with 40 chains that each stay in one clock domain. Chains 4t to
4t+3 belong to tile t and run straight to top ports, chains 32 to 38 hold the
top core logic and chain 39 the APB logic. Flops are replaced by scan flops and
stitched after placement, so ``scan_out`` is tied low in the RTL. The top's
scan nets, from each scan port through buffers to the first register or tile
pin and back to ``scan_out``, get a ``BUFx12f`` in SLVT 2 um outside the tile
beside every tile scan pin and repeaters at most 80 um apart on nets over
120 um, because the tile's Liberty view sets no slew limit on its scan pins
and the placer's repair left up to 429 um of wire to one of them (run r5). A
tile chain that ends in an east tile crosses the die to its port on the west
edge (chain 13: 727 um), so the repeaters are the strongest buffer that the
flow allows: with ``BUFx4f`` in RVT, marked dont-touch, run r7 missed setup
at ``scan_out[13]`` by 116.9 ps on the extracted route. They are not
dont-touch, since a repair that wants a buffer before a marked cell's input
stops (RSZ-3006); the global route's repair, after its setup repair, and the
post-route stage repeat any scan net that a repair has left without them
(run r6: 35 removed at global routing; run r10: 20 put back at global
routing and none missing after detailed routing). Every ``scan_out`` port is
driven by its own ``BUFx4f`` in SLVT on a free site just inside the core, with
the driver's output within 5 um of the pin, because the top's timing models
extend the output table from the last driver alone (release run r12, with that
driver up to 117 um away, read up to 25.2 ps from flat timing at FF). The same
walks put back a port driver that a repair has removed or moved, and the narrow
cell leaves room for the 16 drivers of one pin cluster within that distance.
Those repeaters and port drivers are SLVT already, so the top's flavor ECO
has no faster cell left on a chain that crosses the die. Run r21's top met
setup at ``scan_out[12]`` (tile 3's chain 0) by 0.27 ps at SS in functional
mode, and clean rebuilds of the same commit elsewhere missed it by 0.061 ps
(``signoff/pending``). The tile's flavor ECO can give the cells on the worst
path to each tile ``scan_out`` pin, the chain's last register and its output
buffer, the SLVT flavor (``ECO_FAST_OUTPUTS`` in ``flow/eco.mk``): in run
t11 that gave the four scan outputs 20.7 to 29.8 ps. It is off until a top
built on such a tile has passed sign-off.

Each pipeline stage register group is clocked through ``pme_clock_gate``, which
holds the kit's ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. The
enable is the valid bit entering the stage and the stage's advance. Valid bits
and control state run on the free clock with a synchronous reset, and datapath
registers have no reset. No input port drives a clock-gate enable. Where an
enable would come from a port, a plain load enable is used instead, in the tile
grid registers (``grid_wr_en``) and the egress output and skid registers
(``m_axis_res_tready``). The ingress input register is gated by the registered
``tready``, and ``tvalid`` is stored as data, so the position ports end at D
pins.

3. Pipeline
===========

3.1 Units
---------

The register stages of each unit are listed below.

====================  ==============================================================================================
Unit                  Stages
====================  ==============================================================================================
``pme_axis_ingress``  Input register (231 data bits and ``tlast``), two skid entries, registered ``tready``
``pme_pos_buffer``    Write and read addresses, states empty, filling, full and draining, read buffer select
``pme_feeder``        Phase counter, read valid, feeder register, four column registers
``pme_tile``          Input register, 19 super-stages of four cycles, loss output register
``pme_scatter_add``   Input register s0, conversion (three stages), two read registers, sum register, one skid entry
``pme_stall_ctrl``    Stall register and four column copies, states run, drain, reduce and resume, losses in flight, idle
``pme_reduction``     Clear counter per bank column, issue and credit, five command stages, bank winner in columns 1 to 3, four column stages, point merge, result
``pme_axis_egress``   Eight FIFO entries, skid entry, output register, registered transfer for the free count
``pme_apb_regs``      Transfer state, request data, response, idle register, three synchronizers into pclk and one into clk
====================  ==============================================================================================

3.2 Arithmetic units
--------------------

Each arithmetic unit is a free-running pipeline held by ``advance``. Operands
are taken on an advancing edge and the result appears at the register outputs
after its latency in advancing edges. The latencies come from
``rtl/pme_pkg.sv``.

===================  =======  =================================================================================================
Unit                 Latency  Stages
===================  =======  =================================================================================================
``pme_fp_mul``       4        Decode and exponent sum, partial products and carry-save tree, final add and round decision, pack
``pme_fp_add``       4        Decode, compare and swap, align and add, leading-zero count and round decision, pack
``pme_int_to_fp``    3        Magnitude, leading-zero count and normalize, round and pack
``pme_fp_to_fixed``  3        Decode and range, shift and round decision, increment, sign and saturate
``pme_log``          10       Table and polynomial as in section 5
``pme_sqrt``         10       Table and polynomial as in section 5
``pme_recip``        10       Table and polynomial as in section 5
``pme_exp``          10       Table and polynomial as in section 5
``pme_ncdf``         10       Table and polynomial as in section 5
===================  =======  =================================================================================================

4. Tile
=======

4.1 Operations
--------------

The tile evaluates, for each point s with price factor a_s and volatility factor
b_s, F_s = F a_s, v = sigma sqrt(T) b_s, d1 = ln(F_s/K)/v + v/2 and d2 = d1 - v.
The call price F_s N(d1) - K N(d2), or the put price K N(-d2) - F_s N(-d1), is
discounted by exp(-rT), and the loss is (P - price) q. The order of the
operations is that of the reference model (``model/engine.py``), so the tile
matches it bit for bit.

The operations of one position and the units that carry them are listed below.
Each unit starts one operation a cycle.

===============  =====  =====  =========================
Operation        Count  Units  Slots used in four cycles
===============  =====  =====  =========================
Multiply         20     6      20 of 24
Add or subtract  8      2      8 of 8
Natural log      2      1      2 of 4
Reciprocal       3      1      3 of 4
Square root      1      1      1 of 4
Exponential      1      1      1 of 4
Normal CDF       4      1      4 of 4
Integer to FP32  1      1      1 of 4
===============  =====  =====  =========================

The adders and the normal-CDF unit are busy in every cycle, which sets the
initiation interval of four cycles.

4.2 Modulo schedule
-------------------

The tile runs a modulo schedule with an initiation interval of four cycles.
Cycle 0 is the cycle in which the position sits in the tile's input register,
and an operation that starts in cycle c runs in phase c mod 4 of super-stage c
div 4. Each unit executes the operation that the schedule gives it for the
current phase. Each value lives in a chain of four-cycle registers from its
producer to its last consumer, 104 registers of 32 bits in all with the input
register. A consumer that starts in the cycle in which a result appears reads
the unit output directly.

The schedule is listed below. It is checked and printed by
``tests/units/tile/schedule.py``, and the result cycle is the cycle in which the
result is at the unit output.

=========  =====  =====  =====  ===========  ======
Operation  Unit   Start  Phase  Super-stage  Result
=========  =====  =====  =====  ===========  ======
sqt        sqrt   0      0      0            10
rt         mul0   3      3      0            7
invk       recip  4      0      1            14
fs0        mul0   8      0      2            12
sigt       mul0   10     2      2            14
fs1        mul1   11     3      2            15
m0         mul2   14     2      3            18
v0         mul1   14     2      3            18
m1         mul1   17     1      4            21
v1         mul0   17     1      4            21
iv0        recip  18     2      4            28
lnm0       log    18     2      4            28
iv1        recip  21     1      5            31
lnm1       log    21     1      5            31
hv0        mul1   28     0      7            32
x0         mul2   28     0      7            32
hv1        mul2   31     3      7            35
x1         mul3   31     3      7            35
d10        add0   32     0      8            36
d11        add0   35     3      8            39
d20        add1   36     0      9            40
n10        ncdf   37     1      9            47
d21        add1   39     3      9            43
n20        ncdf   40     0      10           50
n11        ncdf   42     2      10           52
disc       exp    43     3      10           53
n21        ncdf   43     3      10           53
tf0        mul4   47     3      11           51
tk0        mul3   50     2      12           54
tf1        mul3   52     0      13           56
tk1        mul3   53     1      13           57
u0         add0   54     2      13           58
u1         add0   57     1      14           61
price0     mul4   58     2      14           62
price1     mul4   61     1      15           65
diff0      add1   62     2      15           66
qf         i2f    63     3      15           66
diff1      add1   65     1      16           69
loss0      mul5   66     2      16           70
loss1      mul5   69     1      17           73
=========  =====  =====  =====  ===========  ======

Point 0's loss enters the output register at the end of cycle 70 and point 1's
at the end of cycle 73, so ``loss_valid`` is high for point 0 in cycle 71 and
for point 1 in cycle 74. Point 0 of the next position follows in cycle 75. The
put flag selects the sign of the normal-CDF arguments and the order of the
subtraction for u, without a separate negation step.

4.3 Phase and sequencing
------------------------

A two-bit phase counter counts on each advancing edge. Nineteen super-stage
valid bits move on at the end of phase 3. An idle tile (no valid super-stage)
takes a position in any phase and restarts its count, so that the cycle after
the take is phase 0. A busy tile takes a position only at the end of phase 3,
and an assertion in the RTL reports an arrival in any other phase. The feeder
keeps positions four advancing cycles apart (section 6.3), so the tile follows
the feeder without a shared phase at reset.

All registers of the tile, valid bits and phase included, hold while ``stall``
is high, so the tile resumes in the same state. The loss output register holds
its value and ``loss_valid`` while stalled, and the lane takes an output only in
the cycle after the tile advanced.

The four grid registers (a_0, b_0, a_1, b_1) reset to 1.0 and are written by
``grid_wr_en`` whatever the stall. The top issues grid writes only while the
engine is idle.

5. Function units
=================

5.1 Argument reduction
----------------------

Each function unit reduces its operand to a table position P, evaluates a
piecewise quadratic in fixed point over ``SEGMENTS`` segments of P, and then
normalizes and rounds the result to FP32. The reduced arguments are listed
below, with w = P / 2^width in [0, 1) and x = 2^e (1 + f).

=====  =====  ======================================  ========================  ================================
Unit   Width  Table position P                        Table function of w       Result
=====  =====  ======================================  ========================  ================================
log    23     fraction f                              ln(1 + w)                 e ln 2 + y, or -(\|e\| ln 2 - y)
sqrt   24     f, and one bit for an odd power of two  sqrt(1 + 2w) or sqrt(4w)  2^floor(e/2) y
recip  23     fraction f                              2 / (1 + w)               2^(-e-1) y
exp    21     w of x log2(e) = n + w, n an integer    2^w                       2^n y
ncdf   24     \|x\| on a graded grid (below)          N(\|x\|) - 1/2            1/2 + y, or 1/2 - y for x < 0
=====  =====  ======================================  ========================  ================================

The normal-CDF position is \|x\| in steps of 2^-22 below 3, 2^-21 from 3 to 4
and 2^-19 from 4 to 8, which spends the segments where N changes fastest. For
\|x\| of 8 or more the result saturates to 1.0 or +0. The exponential forms
\|x\| in Q7.21 and multiplies it by log2(e) held in 25 bits with 24 fraction
bits. The reciprocal of an exact power of two skips the table.

5.2 Segments and polynomial
---------------------------

The top log2(``SEGMENTS``) bits of P select the segment, and the remaining bits
are the local position t, of which a few low bits may be dropped (dx). Each
segment holds an unsigned triple (c0, \|c1\|, \|c2\|) with signs fixed for each
function. The evaluation is an integer algorithm, so the model and the RTL agree
bit for bit:

- q = (\|c2\| t2) >> width(t2), with t2 the top bits of dx,
- u = \|c1\| + q or \|c1\| - q,
- v = (u dx) >> (width(dx) + 1),
- y = c0 + v or c0 - v.

The coefficients are fitted by least squares on 65 points of each segment, c2
first and c1 against the quantized c2, and c0 is then centred on the error of
the integer evaluation. c0 of segment 0 is forced so that log(1) = +0, exp(0) =
1.0, sqrt(1) = 1.0 and N(0) = 0.5 exactly. ``python3 -m model.tables`` writes
the tables for 32, 64 and 128 segments into ``rtl/pme_*_table.sv``, and the RTL
picks one by the package's ``SEGMENTS``.

The shared evaluator ``pme_poly`` has five stages: coefficient register, partial
products of the square term, inner term u, partial products of the outer term,
and the sum with c0. The stages of each unit are listed below. Units with fewer
stages are padded to ``LAT_FN`` = 10 by ``pme_poly_delay``.

=====  ===================================================================================================
Unit   Stages
=====  ===================================================================================================
log    1 operand and table, 2 to 6 polynomial, 7 e ln 2, 8 \|ln x\|, 9 normalize, 10 round and pack
sqrt   1 operand and table, 2 to 6 polynomial, 7 pack, 8 to 10 delay
recip  1 operand and table, 2 to 6 polynomial, 7 pack, 8 to 10 delay
exp    1 operand, 2 \|x\| in Q7.21, 3 product with log2(e), 4 split into n + w, 5 to 9 polynomial, 10 pack
ncdf   1 operand, 2 table position, 3 to 7 polynomial, 8 1/2 +- y, 9 leading one, 10 normalize and pack
=====  ===================================================================================================

5.3 Widths
----------

The widths at 64 segments are listed below in bits. Halving the segment count
adds one bit to dx and \|c1\| and two bits to \|c2\| and t2, and doubling it
removes them. y has the width of c0.

=====  ==========  ==  ======  ======  ==  ==  ====
Unit   y fraction  c0  \|c1\|  \|c2\|  dx  t2  drop
=====  ==========  ==  ======  ======  ==  ==  ====
log    23          23  18      11      17  12  0
sqrt   20          21  16      9       16  10  2
recip  20          21  16      10      16  11  1
exp    20          21  16      8       15  9   0
ncdf   21          21  17      11      16  12  2
=====  ==========  ==  ======  ======  ==  ==  ====

5.4 Accuracy
------------

The accuracy is measured against double-precision math by
``tests/units/fn/accuracy.py`` (10,000 random arguments per range) over the
ranges that Black-76 pricing gives each unit. The bound applies at the chosen
``SEGMENTS`` (128, section 5.5), and every unit meets it there. The table gives log2 of
the largest error found.

==========  =============  ========  =====  ======  ======  ======
Check       Range          Kind      Bound  32      64      128
==========  =============  ========  =====  ======  ======  ======
log         0.4 to 2.5     relative  -16    -17.81  -19.12  -18.72
log near 1  0.94 to 1.065  absolute  -20    -20.62  -22.10  -22.52
sqrt        0.02 to 3      relative  -16    -19.38  -19.80  -19.81
recip       0.004 to 400   relative  -16    -19.26  -19.92  -19.81
exp         -0.25 to 0     relative  -16    -19.38  -19.30  -19.25
ncdf        -9 to 9        absolute  -18    -17.30  -19.80  -20.16
==========  =============  ========  =====  ======  ======  ======

The log range excludes arguments with \|ln x\| below 2^-4, which the absolute
check near 1 covers. Note that the normal CDF at 32 segments misses the bound of
64 segments (2^-17.30 against 2^-18), and that log at 128 segments is less
accurate than at 64, because its coefficients lose width.

5.5 Choice of SEGMENTS
----------------------

``SEGMENTS`` is a package parameter with the values 32, 64 or 128. It changes
only the depth of the tables and the widths of section 5.3, and not a latency or
the schedule, so the throughput does not depend on it. It is chosen by
synthesizing the whole tile at all three values and taking the value whose cell
count comes nearest the tile estimate of 26,000 cells, provided that the
accuracy of section 5.4 holds. The tables and the test cases are regenerated
whenever the value changes, because the expected results depend on them.

The trial synthesis of the tile gave the counts below (ORFS synthesis with the
tile's settings, recorded in the run record of the SEGMENTS trial).

========  ======  ===========
Segments  Cells   Area (um2)
========  ======  ===========
32        59,451  7,825
64        58,947  7,726
128       58,942  7,669
========  ======  ===========

``SEGMENTS`` is therefore 128. The three counts lie within 1% of each other,
because deeper tables let the polynomial multipliers narrow, and none comes near
26,000: the six FP32 multipliers alone take about 23,900 cells and the five
function units about 24,000. The outline of section 9 is sized from the
measured area, not from the estimate.

6. Accumulation and batch control
=================================

6.1 Scatter-add loop
--------------------

Each lane takes a loss into its input register s0, reads the bank entry {point,
account} on the next edge and converts the loss to Q47.16 in parallel. The read
data is registered twice, and the 64-bit saturating sum is formed into the sum
register and written back four cycles after the read. The timing is listed
below, counted from the edge T at which s0 takes the loss.

====  ==============================================================
Edge  Event
====  ==============================================================
T     s0 takes the loss
T+1   Bank read of {point, account}, conversion starts
T+2   First read register takes the bank data or a forwarded sum
T+3   Second read register
T+4   Sum register takes the saturating sum, conversion result ready
T+5   Bank write of the sum
====  ==============================================================

A position that repeats an account reads the entry while earlier sums are still
in flight. The lane compares the address of each update with all updates between
its read and its write and forwards the newest sum, as listed below by the
distance in cycles between the two reads.

========  ============================================  =================================================
Distance  Earlier sum at the forwarding edge            Forward
========  ============================================  =================================================
1         Sum register, in the later update's add       Sum with the sum register replaces the read's sum
2         Sum register                                  Second read register takes the sum
3         Sum register                                  First read register takes the sum
4         Written to the bank on the later read's edge  First read register takes the committed sum
========  ============================================  =================================================

At distance 4 the read and the write meet on one address in one cycle. The
register-file model returns unknown data for that read, and the lane keeps the
committed sum for one more cycle to replace it. The loss is added to the second
read register and to the sum register by two adders in parallel, and the
distance 1 select picks one of the two saturated sums. The adder on the sum
register, its saturation, the select and the sum register form a loop that
closes in one cycle (section 10.4).

6.2 Stall
---------

Each position and loss carries the last flag of its batch. The batch-end
sequence is listed below, counted from the edge L at which a lane takes point
1's loss of the last position and from the edge R at which the reduction ends.

====  =========================================================================================
Edge  Event
====  =========================================================================================
L     The lane takes the loss with ``loss_last`` and sends further takes to its skid entry
L+1   The stall register rises, and tiles and feeder still advance on this edge
L+2   Tiles, feeder and column registers hold, and the one loss released at L+1 enters the skid
L+6   Lanes are empty (last write at L+5), and the reduction starts
R     Resume rises after the last result has entered the FIFO, at least 128 cycles later
R+1   Each skid entry moves into s0
R+2   The stall falls, and tiles and feeder advance from the next edge
====  =========================================================================================

The stall register and four copies of it, one per tile column, load the same
next state, so they change on the same edge. Each copy sits beside the stall
pins of its tile column and drives the pipeline enables of its two tiles and
their lanes in one cycle (section 10.2). The stall register itself drives the
feeder, the column registers and the stall control. The next position's point 0
loss follows point 1 of the last position by one cycle, so one loss at most can
leave a tile after the launch, and a single skid entry per lane holds it. The
stages of a lane after the skid never hold, so their writes drain and the
reduction's first read follows the last write. The next batch is fed without
waiting for the drain, so its positions wait in the tiles during the stall.

6.3 Broadcast
-------------

The feeder's two-bit phase counts on every cycle without a stall and holds with
it. The feeder reads the draining buffer only in phase 0 and not while stalled,
across batch boundaries too. A position then passes three register stages: the
feeder register, the column register under its tile column and the tile input
register, so it reaches the first stage of all tiles on the third edge after its
read.

The SRAM output is valid for one cycle only. The feeder register therefore loads
in the cycle after each read whatever the stall, while its valid bit advances
only with the tiles. A stall that rises on the edge of a read cannot lose the
read data. Column register c drives tiles c and c+4, and its valid bit advances
with the tiles.

Because reads happen only in phase 0 and the phase holds with the stall,
positions reach the tiles 4n advancing cycles apart, and two positions cannot
use one unit in the same cycle.

6.4 Reduction
-------------

The reduction reads accounts 0 to 63 in order, point 0 and then point 1 of each
account in consecutive cycles. Column c reads its upper bank (tile c) and lower
bank (tile c+4) and passes the larger sum west to east along a chain of four
registers, and a final stage merges the two points. Columns 1 to 3 read their
banks one cycle ahead of their chain stage and register the winner of the two,
so the chain stage holds the column pitch and a single compare. Each entry is
written to zero one cycle after its read, so the banks start the next batch at
zero.

Of two sums, the greater wins, and of two equal sums, the one with the lower
scenario index wins, the scenario index being 2 x tile + point. The compare is
one unsigned comparison of {inverted sign bit, sum, inverted index}, so the
outcome does not depend on the order of reading.

An account is issued only while the registered free count of the result FIFO
exceeds the number of accounts already in flight. The FIFO holds eight results,
and the skid entry and the output register one each, so the free count starts at
10 entries. The FIFO moves a result on whenever the skid entry is empty, so
``m_axis_res_tready`` reaches only the output and skid registers. A beat taken
at the port returns its credit one cycle later, from a register. Result
backpressure pauses the reduction between accounts, and no result is lost. After
the result of account 63 has entered the FIFO, the batch counter increments and
the stall sequence of section 6.2 resumes the tiles.

6.5 Reset clear
---------------

After the core reset, the reduction's clear counters, one per bank column, write
zero to addresses 0 to 127 of all eight banks in parallel. The clear starts
while the reset is still asserted, so address 0 is written on the first edge
after the logic's reset register rises and address 127 on the 128th. Core ready
rises on the next edge and ``s_axis_pos_tready`` one edge after that. Grid
writes are refused until core ready rises. The banks therefore hold zero before
the first batch after power-up, after scan shift and after a reset that cut a
batch or a reduction short.

7. Memories
===========

The macros are listed below. Both have typical-only Liberty, so timing through
them is an estimate, carried with a 10% derate in the constraints. All pins lie
on the west edge on M4, and the macros block M1 to M4.

======================  =====  ============  ===========================================  ======================  =====
Macro                   Count  Size (um)     Use                                          Wrapper                 Power
======================  =====  ============  ===========================================  ======================  =====
``fakeram_256x128``     4      16.72 x 84.0  Position buffers, bits 127:0 and 255:128     ``pme_sram_256x128``    6 mW
``fakeregfile_128x64``  8      8.36 x 33.6   Accumulator banks, address {point, account}  ``pme_regfile_128x64``  4 mW
======================  =====  ============  ===========================================  ======================  =====

The register file has one read port and one write port, with its write mask tied
to all ones. Each macro has a simulation model of the project under ``sim/``,
because the kit's register-file model has different ports. In these models SRAM
read data is valid for one cycle only, and a register-file read that meets a
write on one address returns unknown data.

8. Resets
=========

``rst_n`` and ``presetn`` each enter a two-stage synchronizer (``pme_sync``) in
their clock domain. The synchronized core reset clears the two stream handshake
registers directly and reaches the rest of the core logic through one register
per unit group, so both ports stop before the logic behind them is reset,
without a reset gate in the port paths. The groups are the ingress, buffers and
feeder, the lanes of each tile column, the stall control, the reduction and
egress, and the core side of the APB block. The tiles take the reset of their
column's lanes through one further register. All resets are synchronous. The
minimum lengths are listed below.

===========  ===================================  ==============================================================================
Reset        Minimum low time                     Reason
===========  ===================================  ==============================================================================
``rst_n``    32 ``clk`` cycles, and at least      Synchronizer, logic and column registers (four cycles), then four
             4 ``pclk`` cycles plus 4 ``clk``     pclk cycles for the APB side to see the core in reset
             cycles
``presetn``  4 ``pclk`` cycles and 12 ``clk``     Synchronizer and one reset edge, then time for the core side to see the request
             cycles                               fall
===========  ===================================  ==============================================================================

A core reset alone clears batches, results, positions in flight, the bank
contents (section 6.5) and the grid, which returns to 1.0. APB transfers that
need the core end with PSLVERR while it lasts, and ID and STATUS stay readable.
An APB reset alone leaves the core running. A transfer in flight is abandoned,
and a grid write cut short may or may not be performed, but always with its own
data, because the request data register has no reset. The synchronizers of
core ready, idle and acknowledge have no reset and keep running through an APB
reset, so the APB side sees the core as it is when its reset ends. The minimum
length of ``presetn`` makes sure that an acknowledge raised for a cut request
has reached the APB side's synchronizer before the first new request, which
then waits for it to fall. The cycle windows at the ports are given in the
ponteland-pme interface specification, section 6.

9. Floorplan
============

9.1 Tile outline
----------------

Utilization is counted on the final layout, with taps, scan flops, the clock
tree and repair buffers in, and the routed tile must read 57.5 to 58%. The
growth from the synthesized cells to the routed tile was measured in tile runs
t4 to t7 (1.15 in t4, 1.14 in t6 and t7, whose 7,800.7 um2 of synthesized
cells routed to 8,894.7 um2). The first outline had allowed for 20%, so t6 and
t7 read 55.42%. The outline below is sized from the measured growth and the
synthesis of run t8.

====================  ========  ==========
Step                  Factor    Area (um2)
====================  ========  ==========
Synthesized cells     1         7,730.1
Routed cells          1.14      8,813.9
Core at 57.75%        1/0.5775  15,262
====================  ========  ==========

The core is 3,247 sites by 323 rows, 175.338 x 87.21 um (15,291 um2), at
which 8,813.9 um2 reads 57.64%. With the 1.08 um inset the die is 177.498 x
89.37 um (15,863 um2, aspect 1.99), within the die-area goal of 16,640 um2.
One row is 47.3 um2 of cells or 0.18 points, so the rows are the only
setting that is changed if a run reads outside the window. The width stays,
and with it the pins of section 9.2. The placed tile, before the tree, must
lie between 45 and 58%, which ``scripts/check_floorplan.tcl`` checks. Run
t8 read 54.34% placed and 57.72% (8,826.8 um2) after global routing.

9.2 Tile pins
-------------

All 321 signal pins of the tile lie on its south edge, facing the spine, on M3
and M5. The edge is 177.498 um long, and the vertical track pitch is 0.036 um
on M3 and 0.048 um on M5. The pin placer sets the pins in four regions given
as fractions of the edge (``flow/scripts/tile_pins.tcl``), and its placement
in run t8 is listed below.

========  ====================================================  ==============  =====  ==========
Region    Pins                                                  Span (um)       Count  Pitch (um)
========  ====================================================  ==============  =====  ==========
West end  ``grid_wr_*``, ``rst_n``, ``scan_en``, ``scan_in``    2.0 to 33.7     41     0.79
Centre    ``clk``                                               88.3            1      none
Middle    ``pos_valid``, ``pos_last``, ``pos_data``, ``stall``  35.5 to 119.8   234    0.36
East end  ``loss_*``, ``scan_out``                              143.8 to 175.3  45     0.72
========  ====================================================  ==============  =====  ==========

The tightest region, the position bus, places one pin per 0.36 um, which is 10
M3 tracks or 7 M5 tracks per pin, so the shorter edge still leaves the pin
pitch well clear of a limit. Of the middle region's 35.5 to 142.0 um, the
placer used the part up to 119.8 um.

The pins are drawn once, from run t8's pin placement, into
``flow/pme_tile/pins.tcl``. Every later tile run draws each pin at exactly
that shape and location, so the tile's abstract, and the top's routing to it,
stay the same when the tile is rebuilt from changed RTL.

9.3 Top outline
---------------

The top is sized so that the routed top reads 51.5 to 52% utilization, counted
as at the tile, with tiles, macros and top cells over the core. Tiles are
placed in two rows of four with 10.422 um channels, the upper row R0 with pins
facing down and the lower row MX with pins facing up, and the spine runs
between the rows. The floorplan script (``flow/pme_top/floorplan.tcl``)
derives the outline in each run from the synthesized netlist and the tile's
abstract. Its growth factor for the top cells after the scan swap, 1.415, is
the one measured in release run r12 (5,933.0 um2 after the swap, 8,392.6 um2
routed with taps and 1,117 hold buffers). Earlier runs used 1.15, which held
only the tree and placement repair, so r3 to r12 read 52.45 to 52.53%. The
derivation below uses r12's synthesis, which the top's RTL has kept.

======================  =====================================  ==========
Item                    Derivation                             Area (um2)
======================  =====================================  ==========
Tiles                   8 x 177.498 x 89.37                    126,904
Position SRAMs          4 x 16.72 x 84.0                       5,618
Accumulator banks       8 x 8.36 x 33.6                        2,247
Top cells, synthesized  39,226 cells, 8,140 of them flops      5,340
With scan               8,140 flops x 0.0729 um2               5,933
Routed                  x 1.415                                8,395
Total                   Macros and routed top cells            143,164
Core at 51.75%          Total / 0.5175                         276,646
======================  =====================================  ==========

The width is set by the tile rows, 4 x 177.498 + 3 x 10.422 = 741.258 um. The
channel is the smallest above the earlier 10.368 um that makes the tile step
(187.92 um) a multiple of 0.432 um, the common multiple of the site width and
the M3 and M5 track pitches, so that every tile pin lies on the top's tracks.
``flow/pme_top/macros.tcl`` stops the flow where a tile would not. The height
is the rest of the core area in whole rows of 0.27 um, 1,383 rows or 373.41
um, so the core is 741.258 x 373.41 um (276,793 um2), at which the total reads
51.72%. One row is 200 um2 or 0.04 points. The die is 745.578 x 377.73 um
(281,627 um2, aspect 1.97), with the core inset by 2.16 um, against the
die-area goal of 291,500 um2. The spine between the rows is 373.41 - 2 x
89.37 = 194.67 um high, which holds an SRAM (84 um) beside a register file
(33.6 um) in one column with 77 um left for the broadcast bus and the lanes.

The pins of the top are listed below. Each signal pin lies on its edge's layer
(M4 on the vertical edges, M5 on the north edge), and the supply pins are the
M9 straps.

=============  ==========================================================  =====  =====
Edge           Ports                                                       Layer  Count
=============  ==========================================================  =====  =====
West           ``s_axis_pos_*``, ``scan_en``, ``scan_in``, ``scan_out``    M4     340
North          ``clk``, ``rst_n``                                          M5     2
East           ``m_axis_res_*``, ``pclk``, ``presetn``, ``apb_*``          M4     214
Over the die   ``VDD``, ``VSS``                                            M9     2
=============  ==========================================================  =====  =====

The spine holds, from west to east:

- the ingress registers along the west edge, within the spine's height,
- the four position SRAMs in two mirrored pairs (MY then R0), each buffer's two
  halves facing one shared channel, under tile 0 and above tile 4, with a gap
  between the pairs for power straps,
- the feeder at the east side of the SRAMs, and the broadcast bus along the
  spine's centre line with one column register under each tile column,
- each accumulator bank directly under or above its tile's loss pins, upper
  banks at the top of the spine and lower banks at its bottom, with their lanes
  beside them,
- the reduction, chained column by column from west to east, ending in the
  egress at the east edge,
- one stall copy on the centre line under each tile column, the grid-write
  register at the spine's centre with a copy of it under each tile column, and
  the APB registers, synchronizers and result FIFO at the east end.

The grid-write register at the centre drives the four column copies, which
leaves a full cycle for the wire to each. Each copy drives the grid pins of its
column's two tiles within the near ports' budget of section 10.1. The position
stream enters on the west edge, and results and APB leave on the east edge.

9.4 Power grid and IR drop
--------------------------

The tile uses M1 to M6 for signals and power, with its power pins on M6. The top
routes signals on M1 to M7, with straps on M8 and M9 that reach the tiles' M6
pins through via stacks. Straps on M5 to M7 cross each macro to reach its M4
power pins.

The static IR drop of 3% per rail is shared as 0.75% in the tile and 2.25% at
the top, because the drops of the two levels add and the macros concentrate the
top's current. Sign-off counts each macro at its Liberty power plus the figure
of the requirements, so that an SRAM draws 9.1 mW over 1,404 um2 (6.5 W/mm2)
and a register file 10.1 mW over 281 um2 (36 W/mm2). A tile draws 21.3 mW
(1.3 W/mm2, tile run t4). The top is judged with its bump map as the feed
points.

The top's mesh is M8 and M9 straps 0.608 um wide, VDD and VSS alternating every
2.7 um, with M9 over the whole die and M8 over the spine and channels. That
width keeps every via-stack pad on M6 and M7 within the 0.64 um maximum width.
Over the memories the straps are denser (M5 at 2.4 um, M6 at 2.16 um and M7 at
2.0 um a rail), and every via array has a cut pitch of 0.114 um.

The supply bumps are 16 um pads in a 30 um checkerboard centred on the die, so
that the nearest bumps of one rail are 42.4 um apart. Each pad feeds every M9
strap of its rail under it at four points. On the outline of run r2 this gives
25 columns by 13 rows, 163 VDD and 162 VSS bumps. At a 40 um pitch the drop
read 17.2 mV against the top's 15.75 mV, and at 30 um 12.7 mV (VDD) and
12.5 mV (VSS), both on run r2's routed database with the new grid (run d6c of
the grid record). The map is generated from the database by the bump-map
script (``scripts/bump_map.tcl``).

10. Timing budgets
==================

Wire delays below are estimates for M4 and M5 (0.020 kohm/um, 0.19 fF/um from
the flow's layer parasitics) repeated every 75 um with ``BUFx12f`` (LVT, slow
corner). A 75 um segment then costs about 34 ps of buffer and 14 ps of wire, or
0.65 ps/um with the 5% late derate. A flop's clock-to-output at the slow corner
is taken as 80 ps and a clock gate's setup as 60 ps, from the kit's Liberty.

10.1 Tile port budgets
----------------------

The tile's input and output delays (``constraints/pme_tile/func.sdc``) are
counted from the mean clock arrival at the port registers. They are listed below
as the share of the 909 ps period spent outside the tile.

====================================================  =======  ======  ====================================================
Ports                                                 Outside  Time    Reason
====================================================  =======  ======  ====================================================
``pos_valid``, ``pos_last``, ``pos_data``, ``rst_n``  30%      273 ps  Column or reset register beside the south edge
``grid_wr_*``                                         30%      273 ps  Column copy of the grid-write register beside the
                                                                       south edge
``loss_*``                                            30%      273 ps  Lane input register beside the loss pins
``stall``                                             45%      409 ps  Column copy of the stall register on the spine's
                                                                       centre line, half the spine away (section 10.2)
``scan_in``, ``scan_out``                             30%      273 ps  As the near ports, shift timing is at 10 ns
====================================================  =======  ======  ====================================================

A near port meets a top register within about 145 um (half the spine and half
the pin region), 80 + 145 x 0.65 = 175 ps against 273 ps. ``stall`` leaves
500 ps minus uncertainty inside the tile, where it lands on one gate level
before the enables.

10.2 Stall path
---------------

The stall must hold the pipeline enables of all eight tiles on the next edge.
Each tile column has its own copy of the stall register on the spine's centre
line, at the x of its tiles' stall pins, so the copy reaches both pins across
half the spine. The farthest enable lies at the far corner of the tile. The
estimate is listed below.

================  ==========================================  ======  ======
Part              Path                                        Delay   Budget
================  ==========================================  ======  ======
Outside the tile  80 ps + 89 um x 0.65 + one buffer           173 ps  409 ps
Inside the tile   (143 + 90) um x 0.65 + gate + tree + setup  326 ps  473 ps
================  ==========================================  ======  ======

The copies load the next state from the stall control at the spine's centre,
up to 290 um away, which leaves most of a cycle for that wire.

The inside part counts 25 ps for the enable gate, three buffer levels of 30 ps
for the fanout to the clock gates and valid bits, and the clock gate's setup,
against 500 ps less 27 ps of uncertainty, which leaves about 147 ps. Flat
timing across both levels is the check of the whole path.

10.3 Broadcast path
-------------------

A position reaches the input register of all tiles on the third edge after its
read, one cycle inside the requirement of four. The three hops are listed below.

====================  ======================================================  ==============
Hop                   Path                                                    Delay
====================  ======================================================  ==============
SRAM to feeder        240 ps clock-to-output (218 ps, +10%) + select + 50 um  300 ps
Feeder to column 3    80 ps + 578 um x 0.65                                   456 ps
Column to tile input  80 ps + 145 um to the pin, then inside the tile         175 ps outside
====================  ======================================================  ==============

The longest hop runs from the feeder at the east side of the SRAMs (about 80 um
from the west edge) to the column register under tile column 3 (about 658 um)
and fits one cycle with about 400 ps to spare.

10.4 Accumulator loop
---------------------

The loop from the sum register through the 64-bit saturating adder and the
forward multiplexer back to the sum register closes in one cycle. The
multiplexer follows the adders, so its select, which drives 64 bits, settles
while the sum is formed. With the estimates of the ponteland-pme design review (finding R11) for the multiplexer
(50 ps), the adder (380 ps) and the saturation (140 ps), and a flop's
clock-to-output and setup, it takes about 80 + 50 + 380 + 140 + 30 = 680 ps, or
740 ps with uncertainty and derate, against 909 ps. The bank's read data is
registered before the loop, so the macro's 240 ps stays out of it.

10.5 Clock budgets
------------------

The core clock enters at ``clk`` on the north edge and runs on M7 down the
channel between tiles 1 and 2, then as an H-tree on M6 along the spine's
centre line to a point under each tile column. A leaf buffer beside each tile
pin and a tap buffer at each column point part there. Trunk and H-tree nets
carry twice the minimum spacing, and every clock net above the leaves is
routed on M6 and M7. The budgets are listed below.

=============================  ============  ==============================================================
Budget                         Value         Derivation
=============================  ============  ==============================================================
Top branch to tile clock pins  290 ps        About 570 um of M7 trunk and M6 H-tree, repeated at most every
                                             100 um (about 0.42 ps/um at SS), plus the port buffer and leaf
Tile insertion                 220 ps        From the tile's ``clk`` to its flops, at most 50 ps of spread
Tile flops                     about 500 ps  Sum of the two
Top registers and macro pins   tile window   Middle of the tile flops' window, set at the taps from the
                                             tile's Liberty clock-tree paths; memories 70 ps ahead for their
                                             50 ps input hold, ingress registers 30 ps ahead for port hold
Flat insertion limit           595 ps        Requirement
Skew inside the tile           50 ps         Half of the flat 100 ps
Skew between tiles and top     50 ps         Other half
=============================  ============  ==============================================================

A wider trunk wire is not used, because the kit's via rules want every V5 and
V6 cut as wide as the wire it lands on. The tile pins therefore arrive about
40 ps over the 250 ps first planned, which the 95 ps between the tile flops
and the flat limit absorb. Run r3 with tile run t5 measured a flat insertion
of 466.3 ps at SS and a flat skew of 65.5 ps. Run r5 measured 571.9 ps and
160.7 ps, because the feeder's gated branches arrive about 100 ps later on
the routed wires than the tap balance's placement estimate gives.

Before the taps are balanced, every BUFx16f of the trunk, the taps and the
memory branches is centred on the nearest VDD M5 strap that crosses its row
segment (within 10 um), since a clock point at the end of a short row
segment between memories drew its current 5 um along the M1 and M2 rails
(2.74% of static drop in run r3, against the top's 2.25%). The builder's
leaves under the taps can span more than 120 um of sparse register and gate
sinks, which misses the 60 ps clock pin slew at TT. A leaf whose sinks span
more than 25 um (width plus height) is therefore split by place into parts of
at most 25 um, each with a BUFx12f at its sink nearest the part's centre,
before the balance. Moving the leaf driver to its sinks' median instead (run
r4) lengthened the driver's own input wire and broke setup and skew.

The four SRAMs of the position buffer stand side by side in column 0, 84 um
tall with channels of 10 to 20 um between them, and the memory grid covers
77% of M7 over each. A clock net that joins registers in two channels must
cross an SRAM on M6, where the feeder's read data also runs. On run r5 global
routing took three of the builder's nets round the whole block instead (339
um of wire for 68 um between the pins of one, 260 ps of slew at SS), and the
feeder registers behind them arrived 90 to 120 ps late, which set the flat
skew and the port skew at three scan chains' end flops. The registers and
clock gates are therefore grouped by memory channel before the tree is built:
within the block's rows a pin's channel is the number of SRAMs to its west
(the strip between the block and the core's west edge is channel 0), pins
above or below the block within its span are north or south of it, and the
rest are in the open. Clock gate bands and spine taps never join two
channels. Each channel has a buffer of its own on the spine's centre line,
fed from the neighbouring channel's buffer nearer the column point, so that
every clock net crosses at most one SRAM, at the spine. One buffer for all
channels at the column point (run r6) had its net routed round the whole
block, 88 ps at FF to the ingress taps. A channel's taps hang on a branch
buffer beside its channel buffer, so that each hop's net drives only the
next hop and that branch. The port registers' taps have a second chain of
the same kind, and its last hop, in channel 0, drives the ingress taps
itself. Column 0's point stands east of every SRAM, at the fourth one's
edge, so that the west half buffer's net crosses none, and both chains start
with a buffer beside it. A long wire keeps its delay from SS to FF, since
the kit has one set of extraction rules, while a delay stage loses about
half, and the tree is balanced at SS. In run r16 the hops to the ingress
still drove their channels' delay stages up to 45 um off the spine, and the
half net crossed an SRAM to reach the column point; the branch took 149 ps
at SS and 137 ps at FF, and the ingress registers came out 21 ps early at
SS and 88 ps late at FF against the port budget's reference register, so
that no number of hold buffers met the position inputs at both corners
(run record *Runs r16 (route) to r20*, sections 1 and 5).

A register or clock gate belongs to the column of the tile above or below
it, one in a channel to the nearer tile, and a lane's registers and gates to
their own tile's column. The lanes sit under the loss pins at the tile's
east end and spill into the channel. In run r14, with the column chosen by
the nearest tile clock pin, a clock gate of lane 4 that the tree's
preparation had moved to its registers in the channel was grouped with
column 1, and its registers were clocked 126 ps after the rest of the lane,
which left the top's largest hold misses after global routing.

11. RTL status
==============

The RTL of both levels is frozen at commit 65a2ae1. It is the RTL that the
tile and the top were laid out from for sign-off, and the interfaces in this
document and in the interface specification are fixed with it. A later change
to the RTL needs a reason from a report, a review or a failing test, and this
section will list each such change with its reason.

The changes since the freeze are listed below with their reasons.

=======  ==================================================  ==========================================================
Commit   Change                                              Reason
=======  ==================================================  ==========================================================
ff1d545  Reduction column clock-gate enable chosen by a      The four-state check failed, because Icarus would not
         generate branch instead of a conditional operator   build the top RTL (``pme_reduction.sv:279: error: A
         on the genvar; the logic is unchanged               reference to a net or variable (`column') is not allowed
                                                             in a constant expression``)
c515c53  Each operand select of the tile reads its own       Tile run t4 missed setup by 2.68 ps at SS from
         registered copy of the phase, asserted equal to     ``phase[0]`` through its 156-load select buffers into
         the phase counter; the logic is unchanged           ``g_mul[1]`` (``s1_nan``), the worst path of its sign-off
e81c228  Reduction chain valid stages 0 and 1 taken from     The top's rtl check failed on run r2 (650 of 8,170
         command stages 3 and 4, and the constant column     registers, 144 bank inputs), because synthesis merged the
         bits of each chain stage's best index no longer     duplicated stages and tied off the constant bits, leaving
         registered; the logic is unchanged                  13 RTL registers without a netlist partner
1a50959  The tile's simulation checks arm after ``rst_n``    Gate-level simulation of top run r8 stopped all 12
         has been low at four edges in a row, instead of     benches from random start state 3 at 2 ns, on the tile's
         at the first low edge; checks only, which           phase check, before the core reset had reached the tile
         synthesis drops, but with this text it maps the     (runs/top_route_r8.rst, section 5)
         unchanged tile to 60,161 cells instead of run t5's
         59,690
cd4096f  The tile's phase checks count only a known low      In the four-state run of the RTL top an unknown ``rst_n``
         ``rst_n`` toward arming, checks only, which         armed them and they printed 144 ``$error`` messages, which
         synthesis drops, but with this text it maps the     the four-state check did not count. That check now fails
         unchanged tile to 7,730.1 um2 instead of t7's       on any assertion error in a simulation log
         7,800.7 um2 (run t8)
=======  ==================================================  ==========================================================

Release 1.0 is commit 6e1c0ce. Its run of ``make signoff RELEASE=1`` from a
clean checkout (run r12) gave SIGNOFF PASS at both levels, with the two
misses of the project's own checks that ``signoff/pending`` lists (the top's
utilization and the timing models at the scan outputs). The RTL of that
commit is the frozen RTL with the changes listed above.
