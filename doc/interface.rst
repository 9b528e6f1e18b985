=====================================
ponteland-pme interface specification
=====================================

1. Ports
========

``pme_top`` takes option positions on a 256-bit AXI4-Stream, returns one result
per account and batch on a 128-bit AXI4-Stream, and is configured over an APB
slave in its own clock domain. Its ports are listed below. The position stream
lies on the west edge, the result stream and APB on the east edge, and ``clk``
in the middle of the north edge.

=====================  ===  =====  ========  =============================================
Port                   Dir  Width  Clock     Description
=====================  ===  =====  ========  =============================================
``clk``                in   1      core_clk  Core clock, 1.1 GHz
``rst_n``              in   1      none      Core reset, active low, synchronized inside
``s_axis_pos_tdata``   in   256    core_clk  Position beat (section 2.1)
``s_axis_pos_tvalid``  in   1      core_clk  Position beat valid
``s_axis_pos_tlast``   in   1      core_clk  Last position of a batch
``s_axis_pos_tready``  out  1      core_clk  Position beat accepted, from a flop
``m_axis_res_tdata``   out  128    core_clk  Result beat (section 3)
``m_axis_res_tvalid``  out  1      core_clk  Result beat valid
``m_axis_res_tlast``   out  1      core_clk  Result of account 63
``m_axis_res_tready``  in   1      core_clk  Result beat accepted
``pclk``               in   1      apb_clk   APB clock, 200 MHz, asynchronous to ``clk``
``presetn``            in   1      none      APB reset, active low, synchronized inside
``apb_paddr``          in   12     apb_clk   Byte address
``apb_psel``           in   1      apb_clk   Select
``apb_penable``        in   1      apb_clk   Access phase
``apb_pwrite``         in   1      apb_clk   Write
``apb_pwdata``         in   32     apb_clk   Write data
``apb_prdata``         out  32     apb_clk   Read data, 0 unless a read ends without error
``apb_pready``         out  1      apb_clk   Transfer ends
``apb_pslverr``        out  1      apb_clk   Transfer ends with an error
``scan_en``            in   1      both      Scan shift enable, 0 in the functional mode
``scan_in``            in   40     both      Scan chain inputs, chain 39 on apb_clk
``scan_out``           out  40     both      Scan chain outputs, chain 39 on apb_clk
=====================  ===  =====  ========  =============================================

The two clocks are asynchronous to each other, at any ratio, each at its
functional period or slower. Either clock may stop while no transfer that needs
it is open. ID and STATUS need only ``pclk``, and a BATCHES read or grid write
needs both. The clocks are listed below with their periods in the two modes.

========  ========  ==========  ==========
Clock     Port      Functional  Scan shift
========  ========  ==========  ==========
core_clk  ``clk``   909 ps      10 ns
apb_clk   ``pclk``  5.0 ns      10 ns
========  ========  ==========  ==========

The port budgets are listed below. They are counted from the mean clock arrival
at the port registers and apply to both directions of each interface.

=================  =========================  =======================
Interface          Ports                      Input and output delay
=================  =========================  =======================
Position stream    ``s_axis_pos_*``           590 ps
Result stream      ``m_axis_res_*``           410 ps
APB                ``apb_*``                  2.0 ns
Scan (shift mode)  ``scan_in``, ``scan_out``  20% of the 10 ns period
=================  =========================  =======================

2. Position stream
==================

2.1 Position beat
-----------------

The fields of a position beat are listed below. The FP32 fields follow section
5.

=======  =======  ===============================
Bits     Field    Format
=======  =======  ===============================
31:0     F        Futures price, FP32
63:32    K        Strike, FP32
95:64    sigma    Volatility, FP32
127:96   T        Time to expiry in years, FP32
159:128  r        Rate, FP32
191:160  P        Reference premium, FP32
223:192  q        Quantity, signed 32-bit integer
224      put      1 for a put, 0 for a call
230:225  account  Account, 0 to 63
255:231  none     Ignored
=======  =======  ===============================

2.2 Batches
-----------

A batch ends at a beat with ``s_axis_pos_tlast`` or at its 256th beat. A 256th
beat ends the batch whatever ``tlast`` says, and a ``tlast`` on the 256th beat
ends just that batch. A batch holds 1 to 256 positions, and each batch starts
from zero sums, so its results do not depend on earlier batches.

The engine has two buffers of 256 positions. While one batch is priced, the next
can be received into the other buffer. Positions are priced in the order in
which they were received.

2.3 Stream rules
----------------

``s_axis_pos_tready`` comes from a flop and does not depend on
``s_axis_pos_tvalid``. It is low while both buffers hold batches that are not
yet fully read, during a core reset and during the bank clear after it (section
6). The stream has no ``tkeep``, ``tstrb`` or ``tuser``.

3. Result stream
================

Every batch returns 64 result beats, accounts 0 to 63 in order, with
``m_axis_res_tlast`` on account 63. The fields are listed below.

======  ========  ========================================================
Bits    Field     Format
======  ========  ========================================================
63:0    margin    Maximum of the account's 16 scenario sums, signed Q47.16
69:64   account   Account, 0 to 63
73:70   scenario  Scenario index of the maximum, 2 x tile + point
127:74  none      Zero
======  ========  ========================================================

An account without a position in the batch has 16 sums of zero, so its margin is
0 and its scenario index 0. ``m_axis_res_tvalid`` and the data come from
registers and hold until the beat is taken. Result backpressure of any length is
allowed. It pauses the reduction between accounts without losing a result, and
the next batch waits in the tiles meanwhile.

4. APB registers
================

4.1 Register map
----------------

The registers are listed below. Addresses are byte addresses, and all registers
are 32 bits wide.

================  =======  ======  ===================================================================
Address           Name     Access  Content
================  =======  ======  ===================================================================
0x000             ID       RO      0x504D_4501
0x004             STATUS   RO      Bit 0 ready, bit 1 idle, bits 31:2 zero
0x008             BATCHES  RO      Count of completed batches, 32 bits, wraps, zero after a core reset
0x100 + 16t + 4w  GRID     WO      Tile t (0 to 7), word w: 0 a_0, 1 b_0, 2 a_1, 3 b_1, FP32
================  =======  ======  ===================================================================

STATUS bit 0 (ready) is high when the core is out of reset and its bank clear is
done. Bit 1 (idle) is high when no position is buffered or in flight, no stall
is active and no result is pending. The core turns busy on the clk edge after
the one at which the position stream takes a beat. It turns idle on the clk edge
after the one at which the result stream takes the last result, but not before
the fourth edge after the one at which BATCHES counts the batch. Each bit is a
level synchronized into the pclk domain. Bit 0 follows core ready two or three
pclk edges later, and bit 1 follows the core's idle state one clk edge and then
two or three pclk edges later. A STATUS read returns the bits as they were
before the pclk edge that decodes its access phase, one edge before the read
ends.

BATCHES counts the batches whose result for account 63 has entered the result
FIFO. A read crosses into the core through the request and acknowledge, and it
returns the count as it stood at the core edge that saw the request. A batch
completing on that edge is not included.

A grid write sets one factor of one tile. Each tile's factors reset to 1.0 with
the core, and the grid cannot be read back. Scenario 2t + s uses word 2s (a_s)
and word 2s+1 (b_s) of tile t.

4.2 Responses
-------------

Transfers end as listed below. A transfer that ends with PSLVERR returns read
data 0 and, for a write, changes nothing.

====================================================  ========  ===========
Transfer                                              Response  Wait states
====================================================  ========  ===========
Read of ID or STATUS                                  OKAY      1
Read of BATCHES, core ready                           OKAY      5 or more
Read of BATCHES, core in reset or clearing            PSLVERR   2 or more
Write of GRID, core ready and idle                    OKAY      5 or more
Write of GRID, core not idle                          PSLVERR   5 or more
Write of GRID, core in reset or clearing              PSLVERR   2 or more
Write of ID, STATUS or BATCHES                        PSLVERR   1
Read of GRID                                          PSLVERR   1
Any other address, or an address not a multiple of 4  PSLVERR   1
====================================================  ========  ===========

A BATCHES read or a grid write crosses to the core by a four-phase request and
acknowledge, with its address and data held behind the request. At 200 MHz pclk
and 1.1 GHz clk it takes five wait states (seven pclk edges from the setup
phase). The core decides a grid write on the edge at which it sees the request.
If it is ready and idle then, the write is performed, and otherwise the transfer
ends with PSLVERR. A transfer that needs the core and finds it in reset, as the
APB side sees it, ends with PSLVERR without waiting for the core.

5. Arithmetic
=============

5.1 FP32
--------

All arithmetic is IEEE-754 binary32 with the rules below.

- Every operation rounds to nearest, ties to even.
- Subnormal inputs are read as zero of the same sign. A result is rounded to 24
  significant bits with unbounded exponent, and if its magnitude is then below
  2^-126, it becomes zero of the result's sign.
- Overflow after rounding gives infinity of the result's sign.
- A NaN result is always the quiet NaN 0x7FC00000. A NaN input gives it.
- In a multiply, inf x 0 is NaN and inf x finite nonzero is a signed infinity.
  The sign is the exclusive or of the signs, zero results included.
- In an add, inf + (-inf) is NaN. An exact zero sum of two nonzero operands is
  +0, (+0) + (+0) = +0, (-0) + (-0) = -0 and (+0) + (-0) = +0. A subtraction is
  an addition with the second operand's sign bit flipped.
- The integer conversion rounds a signed 32-bit value to nearest even. It is
  exact below 2^24 in magnitude and for -2^31.

5.2 Function units
------------------

Each function unit takes one FP32 and returns one FP32. Its value is defined bit
for bit by the reference model (``model/funcs.py``), and the special values are
listed below.

=====  ================================================================================================================
Unit   Special values
=====  ================================================================================================================
log    x < 0 or NaN gives NaN, +-0 gives -inf, +inf gives +inf, log(1.0) = +0
sqrt   x < 0 (nonzero) or NaN gives NaN, -0 gives -0, +0 gives +0, +inf gives +inf
recip  +-0 gives +-inf, +-inf gives +-0, NaN gives NaN, results below 2^-126 flush to signed zero, 1/1.0 = 1.0
exp    NaN gives NaN, +inf gives +inf, -inf gives +0, overflow gives +inf, results below 2^-126 give +0, exp(+-0) = 1.0
ncdf   NaN gives NaN, +inf gives 1.0, -inf gives +0, x >= 8 gives 1.0, x <= -8 gives +0, N(0) = 0.5
=====  ================================================================================================================

The normal CDF uses N(-x) = 1 - N(x), formed in fixed point, so the two sides
are consistent. The accuracy of each unit is given in the ponteland-pme
specification, section 5.4.

5.3 Conversion to Q47.16
------------------------

A loss converts to a signed 64-bit count of 2^-16 currency units. The value is
multiplied by 2^16, rounded to the nearest integer with ties to even and
saturated to [-2^63, 2^63 - 1]. +inf and NaN give 2^63 - 1, -inf gives -2^63,
and zero of either sign gives 0.

5.4 Accumulation and maximum
----------------------------

Each of the 1,024 sums (16 scenarios, 64 accounts) starts a batch at zero and
takes its converted losses by 64-bit signed saturating addition, a + b clipped
to [-2^63, 2^63 - 1]. Because saturating addition is not associative, the losses
of one sum are added in position order.

The margin of an account is the largest of its 16 sums, compared as signed
integers. Among equal sums the lowest scenario index wins, with the index
defined as 2 x tile + point, whatever the order in which the engine reads the
sums.

6. Resets
=========

Edge k below is the k-th rising edge of the named clock after the reset input
changed. The minimum low time of each reset is given in the ponteland-pme
specification, section 8.

6.1 Core reset
--------------

The windows of ``rst_n`` are listed below in edges of ``clk``.

==========================  ======================================================================================
Edge after ``rst_n`` falls  Port behaviour
==========================  ======================================================================================
1 to 3                      Transfers on both streams may still complete. Position beats taken here are discarded.
4 and later                 ``s_axis_pos_tready`` and ``m_axis_res_tvalid`` are low, the core logic is in reset
5 and later                 The tiles are in reset
==========================  ======================================================================================

==========================  =======================================================================================
Edge after ``rst_n`` rises  Port behaviour
==========================  =======================================================================================
4                           Core logic leaves reset, bank clear writes address 0 (address k at edge 4 + k)
5                           The tiles leave reset
131                         Bank clear writes address 127
132                         Core ready rises (STATUS bit 0 two or three pclk edges later)
133                         ``s_axis_pos_tready`` rises after this edge, so the first beat can be taken at edge 134
==========================  =======================================================================================

The synchronized reset clears ``s_axis_pos_tready`` and ``m_axis_res_tvalid``
directly, and the logic behind them one edge later from a register of its own,
so both ports are low before the first edge that resets the logic.

Result beats taken at edges 1 to 3 after ``rst_n`` falls are results of the
batch that the reset cuts short, and that batch ends without
``m_axis_res_tlast``. ``m_axis_res_tvalid`` stays low after the reset until the
first batch after it returns its results.

A core reset alone clears the batches, the positions in flight, the pending
results, the sums and BATCHES, and sets the grid back to 1.0. While the core is
in reset or clearing, ID and STATUS stay readable, and BATCHES reads and grid
writes end with PSLVERR.

6.2 APB reset
-------------

The windows of ``presetn`` are listed below in edges of ``pclk``.

============================  =============================
Edge after ``presetn`` falls  Port behaviour
============================  =============================
1 to 3                        A transfer may still complete
4 and later                   ``apb_pready`` is low
============================  =============================

============================  =======================================================================================
Edge after ``presetn`` rises  Port behaviour
============================  =======================================================================================
3                             APB logic leaves reset, an access phase here is decoded
4                             The first transfer can complete, and a BATCHES read or grid write can raise its request
============================  =======================================================================================

An APB reset alone leaves the core running, with its batches, results and
BATCHES count. A transfer in flight is abandoned. The master must drop its
transfer while ``presetn`` is low, because an access phase still held at edge 3
is decoded as a new transfer. A grid write cut short by the reset may or may
not be performed, and if it is, it is performed with its own address and data.

7. Requests that meet
=====================

The outcome where requests meet on one address or resource is listed below.

================================================  =================================================================================================
Case                                              Outcome
================================================  =================================================================================================
One account repeated in a batch                   Losses added in position order, later reads get the in-flight sum forwarded
Read and write of one bank entry in one cycle     The read takes the sum being written (forwarded)
Last position of a batch and first of the next    The next batch waits in the tiles until all sums of the batch are read and cleared
Batch end against the reduction                   Results of a batch include no loss of another batch
Grid write while the engine is busy               PSLVERR, not performed
Grid write against positions arriving             PSLVERR if a position was taken two or more edges before the core saw it, else performed first
Grid write during the bank clear or a core reset  PSLVERR, not performed
BATCHES read while a batch completes              The count as it stood at the core edge that saw the request
STATUS read during a change                       Each bit is a synchronized level, so the two bits may be from different cycles
Core reset during a grid write                    PSLVERR, or OKAY if the core performed it first, and the grid is 1.0 after the reset
Core reset during a BATCHES read                  PSLVERR, or OKAY with the count before the reset
APB reset during a grid write                     Abandoned, performed or not, with its own data if performed
Both resets together                              Order free, each domain comes up as after a reset of that domain alone
Result backpressure across a batch end            The reduction pauses, no result is lost, the next batch waits
================================================  =================================================================================================

A batch never mixes two grids. A performed write reaches the tiles' grid
registers three edges after the edge at which the core sees the request. A
position taken on the edge just before that edge does not yet make the engine
busy. The write then ends OKAY, and that position is priced with the new grid. A
position taken two or more edges earlier makes the engine busy, and the write
ends with PSLVERR.

8. Throughput
=============

Each position occupies the tiles for four cycles, so a full batch is fed in
1,024 cycles. At each batch end the tiles stall while the lanes drain, the
reduction reads 128 entries per bank and the stall is released, about 147
cycles. Back-to-back full batches then take about 1,171 cycles each, or 0.219
positions per cycle, against the required 0.2.

The workload run of the testbench streams four full batches with
``m_axis_res_tready`` held high. It divides the 768 positions of batches 2 to 4
by the cycles between the last results of batches 1 and 4, prints ``FIGURE
positions_per_cycle`` and fails below 0.2. It measured 768 positions in 3,513
cycles, or 0.2186.

9. Tile partition
=================

The hardened tile ``pme_tile`` has the ports below, all on its south edge. All
are on core_clk.

================  ===  =====  =============================================================
Port              Dir  Width  Description
================  ===  =====  =============================================================
``clk``           in   1      Core clock
``rst_n``         in   1      Synchronous reset, active low, from a top register per column
``scan_en``       in   1      Scan shift enable and clock-gate test enable
``scan_in``       in   4      Scan chain inputs
``scan_out``      out  4      Scan chain outputs
``pos_valid``     in   1      Position valid
``pos_last``      in   1      Last position of a batch
``pos_data``      in   231    Position, bits 230:0 of the position beat
``stall``         in   1      Holds all registers of the tile on the next edge
``grid_wr_en``    in   1      Grid write strobe
``grid_wr_addr``  in   2      Grid word, 0 a_0, 1 b_0, 2 a_1, 3 b_1
``grid_wr_data``  in   32     Grid factor, FP32
``loss_valid``    out  1      Loss valid, one advancing cycle per loss
``loss_last``     out  1      Last loss of a batch, on point 1 only
``loss_point``    out  1      Point s of the loss
``loss_account``  out  6      Account of the position
``loss_value``    out  32     Loss, FP32
================  ===  =====  =============================================================

A position taken with ``pos_valid`` gives point 0's loss on the outputs 71
advancing cycles later and point 1's loss three cycles after that. While busy,
the tile takes positions only four advancing cycles apart. An edge is advancing
when ``stall`` was low before it. ``stall`` holds the whole tile, outputs
included, from the edge after it rises, and the outputs keep their values while
it is high. A grid write is performed on the next edge whatever the stall, and
the top issues it only while the engine is idle.

``stall`` may rise in any cycle and last any number of cycles, in every phase of
the tile and with a position offered or not. The tile then gives the same losses
in the same order as without the stall, counted in advancing cycles. The top
itself stalls the tiles only at a batch end, which always falls in the tile's
phase 0, but the tile's own testbench stalls it in every phase with lengths of
1 to 12 cycles. A position offered while ``stall`` is high waits for the next
advancing edge.
