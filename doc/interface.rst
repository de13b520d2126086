=====================
Stallion-EQ Interface
=====================

1. Overview
===========

Stallion-EQ has four groups of ports, one on each edge. Sample vectors enter on
the north edge and equalized vectors leave on the south edge, both on dsp_clk.
The adaptation engine writes coefficients and requests swaps on the west edge,
on tap_clk. Counters and status are read, and the output mute is set, over a
request and acknowledge port on the east edge, on reg_clk. The three clocks are
mutually asynchronous. The design itself is given in the Stallion-EQ
Specification.

Widths below are given in terms of ``LANES`` (2 planned, 1 allowed). Lane l
occupies the l-th slice of every lane-wide port. Bit 0 is the least significant
bit, and all samples and coefficients are two's complement.

2. Ports
========

Budgets are external delays in func mode, counted from the mean clock arrival at
the port registers. Each budget is the maximum delay, and the minimum is 0. Data
inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 4 fF. Every output
is a register output. Scan ports have 4.0 ns each way in shift mode (40% of the
10 ns period).

2.1 North edge
--------------

The table below gives the north ports, which connect to the filter bank.

=============  ===  ==========  ========  =============  ==========================================
Name           Dir  Width       Clock     Budget         Function
=============  ===  ==========  ========  =============  ==========================================
dsp_clk        in   1                                    Sample clock, 1.0625 GHz (0.941 ns)
dsp_rst_n      in   1           async     0.941 ns       Reset of the dsp_clk logic, active low
in_valid       in   LANES       dsp_clk   input 375 ps   Lane l carries a vector this cycle
in_index       in   6 x LANES   dsp_clk   input 375 ps   Subcarrier index of each lane
in_data        in   48 x LANES  dsp_clk   input 375 ps   Eight 6-bit samples of each lane
=============  ===  ==========  ========  =============  ==========================================

2.2 South edge
--------------

The table below gives the south ports, which connect to carrier recovery.

=============  ===  ==========  ========  =============  ==========================================
Name           Dir  Width       Clock     Budget         Function
=============  ===  ==========  ========  =============  ==========================================
out_valid      out  LANES       dsp_clk   output 425 ps  Lane l delivers a vector this cycle
out_index      out  6 x LANES   dsp_clk   output 425 ps  Subcarrier index of each lane
out_data       out  64 x LANES  dsp_clk   output 425 ps  Eight 8-bit equalized samples of each lane
=============  ===  ==========  ========  =============  ==========================================

2.3 West edge
-------------

The table below gives the west ports, which connect to the adaptation engine and
to the scan controller.

==============  ===  =====  ========  =============  ==========================================
Name            Dir  Width  Clock     Budget         Function
==============  ===  =====  ========  =============  ==========================================
tap_clk         in   1                               Adaptation clock, 500 MHz (2.0 ns)
tap_rst_n       in   1      async     0.941 ns       Reset of the tap_clk logic, active low
tap_wr_valid    in   1      tap_clk   input 1.0 ns   A row write is offered
tap_wr_index    in   6      tap_clk   input 1.0 ns   Subcarrier of the row
tap_wr_row      in   3      tap_clk   input 1.0 ns   Row k of the matrix
tap_wr_data     in   64     tap_clk   input 1.0 ns   Coefficients c_k0 to c_k7 of the row
tap_wr_ready    out  1      tap_clk   output 1.0 ns  A write is accepted at this edge if offered.
                                                     Equal to tap_swap_ready.
tap_swap_valid  in   1      tap_clk   input 1.0 ns   A swap is requested
tap_swap_index  in   6      tap_clk   input 1.0 ns   Subcarrier to swap
tap_swap_ready  out  1      tap_clk   output 1.0 ns  A swap is accepted at this edge if offered
scan_en         in   1      shift     input 4.0 ns   Scan shift enable, 0 in func mode
test_mode       in   1      static                   Scan test, 0 in func mode
scan_in         in   12     shift     input 4.0 ns   Bit i starts scan chain i
==============  ===  =====  ========  =============  ==========================================

2.4 East edge
-------------

The table below gives the east ports, which connect to the register bus and to
the scan controller.

==============  ===  =====  ========  =============  ==========================================
Name            Dir  Width  Clock     Budget         Function
==============  ===  =====  ========  =============  ==========================================
reg_clk         in   1                               Register clock, 100 MHz (10.0 ns)
reg_rst_n       in   1      async     0.941 ns       Reset of the register file, active low
reg_req         in   1      reg_clk   input 5.0 ns   Request, held until acknowledged
reg_write       in   1      reg_clk   input 5.0 ns   1 for a write, 0 for a read
reg_addr        in   12     reg_clk   input 5.0 ns   Byte address
reg_wdata       in   32     reg_clk   input 5.0 ns   Write data
reg_ack         out  1      reg_clk   output 5.0 ns  One-cycle acknowledge
reg_rdata       out  32     reg_clk   output 5.0 ns  Read data, valid with reg_ack, else 0
scan_out        out  12     shift     output 4.0 ns  Bit i ends scan chain i
==============  ===  =====  ========  =============  ==========================================

The reset inputs are asynchronous. Their budget is the maximum delay from the pin
to the first synchronizer flop.

3. Bit order
============

The table below gives where each field lies in the lane-wide and row-wide
ports.

=============  ======================================  =====================================
Port           Field                                   Bits
=============  ======================================  =====================================
in_valid       Lane l                                  [l]
in_index       Index of lane l                         [6l+5:6l]
in_data        Sample j of lane l                      [48l+6j+5:48l+6j]
out_valid      Lane l                                  [l]
out_index      Index of lane l                         [6l+5:6l]
out_data       Output k of lane l                      [64l+8k+7:64l+8k]
tap_wr_data    Coefficient c_kj, with k = tap_wr_row   [8j+7:8j]
=============  ======================================  =====================================

Dimension j of a vector is 4 x carrier + 2 x polarization, plus 1 for Q. For
example, sample 3 of lane 1 (carrier 0, polarization 1, Q) lies in in_data[71:66],
and output 7 of lane 1 in out_data[127:120].

4. Sample path
==============

A vector is captured on the dsp_clk edge at which its in_valid bit is high (edge
n). Its result is driven after edge n + 6 and is sampled by the next block at
edge n + 7, so the latency is 7 cycles, fixed. out_valid, out_index and out_data
of the lane change together. While out_valid of a lane is low, its out_index and
out_data hold their last values, also through dsp_rst_n. The exception is the
output mute of section 6.5. While OUT_MUTE is set, out_index and out_data change
with every served vector although out_valid stays low. Before the first valid
output after power-up they are undefined. There is no back-pressure, and every
lane can carry a vector in every cycle.

Output k equals sat8((c_k0 x_0 + ... + c_k7 x_7 + 8) >>> 4), with the 17-bit sum,
arithmetic shift and saturation of the Stallion-EQ Specification, section 2. The
matrix is the one active for the vector's subcarrier just after the edge that
captures the vector. Section 5.3 gives how a swap shows at the outputs.

In any cycle the two lanes are meant to carry indices of different parity. The
table below gives the outcome of every combination of valids and parities.

===========  ===========  ================  ==============  ========================
in_valid[0]  in_valid[1]  Index parities    Served lanes    PARITY_COUNT1
===========  ===========  ================  ==============  ========================
1            1            Different         0 and 1         Unchanged
1            1            Equal             0               Plus 1, lane 1 dropped
1            0            Any               0               Unchanged
0            1            Any               1               Unchanged
0            0                              None            Unchanged
===========  ===========  ================  ==============  ========================

A dropped vector leaves out_valid of its lane low in the cycle where it would
have appeared. A served vector with at least one clipped output adds 1 to
SAT_COUNT0 or SAT_COUNT1 of its lane, also when OUT_MUTE holds its out_valid
low. At LANES = 1 only the third and last rows apply.

5. Tap write and swap
=====================

5.1 Rules
---------

The tap port transfers on tap_clk edges. Its rules are:

* A write transfers at an edge where tap_wr_valid and tap_wr_ready are both
  high. It writes row tap_wr_row of subcarrier tap_wr_index in that
  subcarrier's shadow bank, which is the bank that is not active.
* A swap transfers at an edge where tap_swap_valid and tap_swap_ready are both
  high. It makes the shadow matrix of subcarrier tap_swap_index active, and the
  former active matrix becomes its shadow.
* A write and a swap that transfer at the same edge are ordered write first.
* From the edge after a swap is accepted until the swap completes, both readies
  are low. A swap completes at most 24 tap_clk cycles after it is accepted,
  provided both clocks run and tap_rst_n stays high. If dsp_clk stops, the
  swap completes at most 24 tap_clk cycles after dsp_clk runs again.
* Apart from an outstanding swap and the reset cycles of section 8, both
  readies are high.
* The readies are register outputs and never depend on this cycle's inputs.
  Both are driven by one register, so they are always equal.
* An offered transfer may be held or withdrawn while its ready is low. It has no
  effect until it transfers.

The adaptation engine loads a subcarrier by writing its eight rows and then
swapping it. A swap flips the subcarrier's bank and does not check that rows
were written.

5.2 A write, a swap and the completion
--------------------------------------

The table below follows the load of subcarrier 6 edge by edge. Values are those
sampled at each tap_clk edge, and x marks a value that has no effect.

=========  ============  ============  ==============  ==============  ===============================================
Edge       tap_wr_valid  tap_wr_ready  tap_swap_valid  tap_swap_ready  Transfer and effect
=========  ============  ============  ==============  ==============  ===============================================
t0         1             1             0               1               Row 0 of subcarrier 6 is accepted into the
                                                                       shadow bank of subcarrier 6.
t1 to t6   1             1             0               1               Rows 1 to 6 are accepted.
t7         1             1             1               1               Row 7 and the swap of subcarrier 6 are
                                                                       accepted. The row is written first.
t8         x             0             x               0               The swap is outstanding. No transfer.
t9 and on  x             0             x               0               Inside the block the request follows row 7 to
                                                                       the macros and crosses to dsp_clk.
                                                                       ACTIVE_BANK bit 6 flips at one dsp_clk edge and
                                                                       SWAP_COUNT increments.
t7 + c     1             1             0               1               First edge with both readies high, with c at
                                                                       most 24. The swap is complete. The write offered
                                                                       here is accepted into the new shadow bank, which
                                                                       holds the previous active matrix.
=========  ============  ============  ==============  ==============  ===============================================

5.3 Swaps seen at the outputs
-----------------------------

A vector always meets one whole matrix, never rows of two matrices. For a vector
of a subcarrier that is being swapped, the matrix follows from when the vector
is captured at the north pins:

* captured before the tap_clk edge that accepts the swap, it uses the old
  matrix,
* captured after the tap_clk edge at which the readies are first high again, it
  uses the new matrix,
* captured between those edges, it uses either matrix, and once one vector of
  that subcarrier has used the new matrix, every later one does too.

Writes never change the active matrix, so rows written after a swap show at the
outputs only after the next swap of that subcarrier.

6. Register port
================

6.1 Protocol
------------

The requester raises reg_req with reg_write, reg_addr and reg_wdata stable, and
holds all four until it samples reg_ack high. The register file samples reg_req,
reg_write, reg_addr and reg_wdata at each reg_clk edge directly, with no input
register. At the first edge at which it sees reg_req high, outside reset and
not in the cycle right after an acknowledge, it accepts the request. It then
performs a write, or latches the read data, and sets reg_ack for the following
cycle.
reg_rdata carries the read data in the acknowledge cycle and is 0 in every
other cycle. It is also 0 in the acknowledge cycle of a write.

The table below gives one read or write and the start of the next. Values are
those sampled at each reg_clk edge.

=========  =======  =======  =============================================================
Edge       reg_req  reg_ack  Event
=========  =======  =======  =============================================================
n          1        0        The block accepts the request. A write takes effect here, and
                             read data is taken from the state at this edge.
n + 1      1        1        The requester sees the acknowledge, and the transfer is done.
                             The block ignores reg_req at this edge.
n + 2      0 or 1   0        A high reg_req here is a new request, accepted at this edge.
=========  =======  =======  =============================================================

A requester that keeps reg_req high after the acknowledge therefore starts a new
request with the values on the port at edge n + 2. The highest rate is one
transfer every two reg_clk cycles.

6.2 Register map
----------------

Addresses are byte addresses and all 12 bits are decoded. Only the addresses
below are mapped. Every other address, including any with reg_addr[1:0] not 0
and any that differs from a mapped one in a high bit (0x400, for example), reads
0, ignores writes and is acknowledged. Writes to read-only registers are
ignored. Bits not listed read 0.
The table below gives the map and the value that each register reads after the
power-up reset.

=======  =============  ======  ============  ==============================================
Address  Name           Access  After reset   Content
=======  =============  ======  ============  ==============================================
0x000    ID             RO      0x5345_0302   [31:16] 0x5345, [15:8] 0x03, [7:0] LANES
                                              (0x5345_0301 at LANES = 1)
0x004    STATUS         RW1C    0x0000_0000   Bit 0, TAP_BUSY, is read-only. It reads 1
                                              while the tap readies are low and 0 while they
                                              are high, as in section 6.4. Bit 1 is the lane 1
                                              parity error. It reads 1 while PARITY_COUNT1 is
                                              not 0. Writing 1 to bit 1 clears PARITY_COUNT1.
                                              Other bits, bit 0 included, are ignored.
0x008    CLEAR          WO      0x0000_0000   Writing 1 to bit 0 clears SAT_COUNT0, bit 1
                                              SAT_COUNT1, bit 2 SWAP_COUNT, bit 3
                                              PARITY_COUNT1. Several bits may be set in one
                                              write, and their counts clear at the same edge.
                                              Reads 0.
0x00C    CONTROL        RW      0x0000_0000   Bit 0, OUT_MUTE, holds out_valid low on both
                                              lanes while it is 1, as in section 6.5. It
                                              reads as last written. Other bits read 0 and
                                              ignore writes.
0x010    PARITY_COUNT1  RO      0x0000_0000   [15:0] lane 1 vectors dropped for parity
0x014    SAT_COUNT0     RO      0x0000_0000   [15:0] lane 0 vectors with a clipped output
0x018    SAT_COUNT1     RO      0x0000_0000   [15:0] lane 1 vectors with a clipped output
0x01C    SWAP_COUNT     RO      0x0000_0000   [15:0] swaps performed
0x020    ACTIVE_BANK0   RO      0x0000_0000   Bit i is the active bank of subcarrier i,
                                              for i = 0 to 31
0x024    ACTIVE_BANK1   RO      0x0000_0000   Bit i is the active bank of subcarrier 32 + i
=======  =============  ======  ============  ==============================================

At LANES = 1, SAT_COUNT1 reads 0 and CLEAR bit 1 is ignored. PARITY_COUNT1 and
STATUS bit 1 stay 0, because a single lane has no parity error.

The revision field ID[15:8] is 0x03 from release 1.4 on. Releases 1.2 and 1.3
read 0x02 there (0x5345_0202 at LANES = 2) and read 0 at 0x00C, which was not
mapped. Release 1.1 read 0x01 (0x5345_0102 at LANES = 2) and read 0 in STATUS
bit 0. The after-reset value of STATUS bit 0 follows the tap readies, as in
section 6.4.

6.3 Counts
----------

Each count is kept on dsp_clk in a 16-bit Gray counter that is synchronized bit
by bit to reg_clk. The register reads (count - base) modulo 65,536, where the
base is saved on reg_clk. A clear sets the base to the synchronized count at the
edge that accepts the write, so the cleared register reads 0 plus the events
that follow. Counts wrap from 65,535 to 0.

A read shows every event that occurred, and was followed by two dsp_clk
edges, at least 50 ns before the edge that accepts it. Events in the last 50 ns
may or may not be included. The moment of each event is defined as follows:

* a parity error occurs at the capture of the dropped vector,
* a saturation occurs when the saturated vector appears at the south pins,
  with out_valid low if it is muted (section 6.5),
* a swap occurs at its completion at the latest.

ACTIVE_BANK bits are synchronized bit by bit. A read accepted at least 50 ns
after a swap completes shows the new bit, and a read accepted before the swap is
accepted shows the old one.

6.4 Tap port status
-------------------

STATUS bit 0 (TAP_BUSY) shows whether the tap port can accept a transfer. It is
1 while tap_wr_ready and tap_swap_ready are low, that is while a swap is
outstanding or while the tap side is in reset, and 0 while they are high. The
readies always move together. A swap whose dsp side never answers, because
dsp_clk is stopped, leaves TAP_BUSY at 1 until dsp_clk runs again and the swap
completes. dsp_rst_n alone does not hold the readies low, because the swap
receiver goes on serving swaps during that reset.

The bit is taken through a two-flop synchronizer on reg_clk from one tap_clk
register that loads the inverted ready at each tap_clk edge, so the register
follows the readies one tap_clk edge late. A read shows that register at some
time between 50 ns and two reg_clk periods before the edge that accepts it. A
read accepted at least 50 ns after the tap_clk edge that follows a change of
the readies shows the new value, and one accepted within 50 ns of that edge
shows either value. While tap_clk is stopped, the bit may show the readies from
before its last edge. A ready pulse of one tap_clk cycle between back-to-back
swaps may not be seen at all.

The table below gives what each reset does to the bit.

==========================  ==================================================================
Resets asserted             TAP_BUSY
==========================  ==================================================================
tap_rst_n alone             Reads 1 within 50 ns of edge 3 (4) of tap_clk, when the readies
                            fall, and for the rest of the reset. After release it reads 0
                            once the readies have been high for 50 ns (section 8).
reg_rst_n alone             Unchanged. The synchronizer has no reset, so the first read
                            accepted after release (edge 3 (4) of reg_clk) already shows the
                            state of the readies by the rule above.
dsp_rst_n alone             Unchanged. An outstanding swap still completes and the bit
                            returns to 0.
All three                   Reads 1 while the tap side is in reset, as for tap_rst_n alone.
                            The first read after release shows 1 if the readies are still low
                            and 0 once they have been high for 50 ns.
==========================  ==================================================================

6.5 Output mute
---------------

CONTROL bit 0 (OUT_MUTE) lets software hide the output from carrier recovery
while the matrices are reloaded. While the bit is 1, out_valid is low on both
lanes. Only the valid is masked. Every served vector still passes through the
pipeline with the latency of section 4, so out_data and out_index change with
out_valid low, and a muted vector with a clipped output is counted in its
lane's SAT_COUNT. Parity drops are counted as usual.

A write to CONTROL takes effect at the south pins within 50 ns of the reg_clk
edge that accepts it, provided dsp_clk runs, and this applies both to a write
that sets OUT_MUTE and to one that clears it. The rule at the pins is:

* a vector sampled at the south pins at or before the accepting edge follows the
  setting before the write,
* a vector sampled 50 ns or more after the accepting edge follows the setting
  of the write,
* a vector sampled between these times follows either setting. On each lane,
  once one vector follows the new setting every later one does too, until the
  next write changes the bit. The vectors that appear together on both lanes
  always follow the same setting.

If dsp_clk stops within those 50 ns, they are counted from when it runs again.

A write with the value that OUT_MUTE already holds changes nothing. A read of
CONTROL returns the bit as written from the first request accepted after the
write, whether or not dsp_clk runs.

The table below gives what each reset does to OUT_MUTE. Edge 1 is as in
section 8.

==========================  ==================================================================
Resets asserted             OUT_MUTE
==========================  ==================================================================
reg_rst_n alone             Cleared at edge 3 (4) of reg_clk, also in the middle of a reload.
                            The outputs are unmuted within 50 ns of that edge, and CONTROL
                            reads 0 after release.
dsp_rst_n alone             Unchanged. out_valid is low during the reset as in section 8, and
                            after release the mute acts as before.
tap_rst_n alone             Unchanged.
All three                   Cleared, as for reg_rst_n alone. After a power-up reset of the
                            minimum length the first vector served after release is not
                            muted.
==========================  ==================================================================

After power-up and before the first reg_rst_n, OUT_MUTE is undefined. After scan
it holds the value shifted into it until reg_rst_n or a write, so the power-up
reset that follows scan test (section 9) also clears it. Software sets
OUT_MUTE before it reloads the matrices and clears it once the last swap has
completed. Software that never writes CONTROL sees the outputs as in release
1.3.

7. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one address or
resource. Where the outcome is order free, both orders are correct and the
testbench must accept either.

===================================  ====================================================================
Case                                 Outcome
===================================  ====================================================================
Write and swap on one subcarrier at  Both transfer. The write is ordered first, so the row is part of
one tap_clk edge                     the matrix that the swap makes active.
Write and swap on different          Both transfer. The write goes to its subcarrier's shadow bank, which
subcarriers at one edge              the swap does not change.
Two swaps                            Only one swap can be outstanding. The second waits for
                                     tap_swap_ready. A second swap of the same subcarrier makes the
                                     first matrix active again.
Write to a subcarrier whose swap is  Refused, because tap_wr_ready is low while any swap is outstanding.
outstanding                          After completion it goes to the new shadow bank.
Two writes to one row before the     The later write wins. Writes reach the macros in the order in which
swap                                 they were accepted.
Write and read of one subcarrier     They never meet in a macro word. Reads use the active bank and writes
                                     the shadow bank, and the old active bank takes writes only after
                                     the swap completes.
Vector in flight during its          One whole matrix, old or new, by the rule of section 5.3.
subcarrier's swap
Both lanes valid with the same       Lane 0 is served, lane 1 is dropped and PARITY_COUNT1 counts 1,
parity or the same index             as in section 4.
Register read racing a count         Order free for events in the last 50 ns, as in section 6.3.
Register read racing a change of     Either value within 50 ns of the tap_clk edge that follows the
the tap readies                      change, as in section 6.4.
Write of CONTROL and vectors at the  Vectors sampled at the south pins within 50 ns after the accepting
south pins                           edge follow either setting, as in section 6.5.
Register read racing a swap          ACTIVE_BANK may show the bit before or after the flip inside the
                                     window of section 6.3. SWAP_COUNT and ACTIVE_BANK of one swap may
                                     be seen in either order.
Clear racing an event                Order free. The event is either inside the base and not counted, or
                                     after it and counted. A CLEAR bit and STATUS bit 1 have the same
                                     effect on PARITY_COUNT1.
Joint reset of dsp_rst_n and         Every subcarrier reads bank 0 from the clear on, with whatever bank
tap_rst_n                            0 holds. A write accepted just before the tap reset may still land.
                                     ACTIVE_BANK reads 0 in every read accepted 50 ns or more after both
                                     resets are asserted, until the next swap, and SWAP_COUNT is
                                     unchanged. No swap flips while the clear is active. Every matrix is
                                     rewritten and swapped before use.
A reset and a transfer               As in section 8.
===================================  ====================================================================

8. Resets at the ports
======================

Each reset enters a two-flop synchronizer on its clock. Below, edge 1 is the
first edge of that clock at which the reset pin is sampled at its new level. In
simulation the synchronizer takes exactly two edges. In silicon it can take one
more, and the table gives that case in parentheses. The minimum lengths and the
internal effects are given in the Stallion-EQ Specification, section 6.

The table below gives when each port stops and starts accepting transfers.

========================  ========================================  ==================================================
Port                      After the reset is asserted               After the reset is released
========================  ========================================  ==================================================
in_valid (dsp_rst_n)      A vector captured at edge 1 (1 or 2)      Vectors captured at edges 1 and 2 are ignored. One
                          can still reach E1 and count a parity     captured at edge 3 is served in simulation and may
                          error, but is not delivered. Later        be ignored in silicon. Every vector from edge 4 on
                          vectors are ignored. Vectors in flight    is served. The testbench presents none at edge 3,
                          are delivered whole or dropped whole.     or accepts either outcome.
                          out_valid can be high after edges 1 and
                          2 (and 3) and is low after edge 3 (4)
                          until release.
tap_wr_ready and          Readies that were high stay high at       Both readies are low up to edge 3 (4). They rise
tap_swap_ready            edges 1 and 2 (1 to 3), unless a swap     at the first edge at which the synchronized
(tap_rst_n)               accepted at edge 1 lowers them as in      acknowledge is low and no swap is in the pipeline,
                          section 5.1. A transfer at one of these   which after a reset of the minimum length is edge
                          edges completes its handshake, but its    3 (4). They are high at edge 6 at the latest, so
                          write may or may not reach the shadow     the first transfer can be accepted between edges 4
                          bank, and its swap may or may not flip    and 6.
                          its own subcarrier. Both readies are low
                          from edge 3 (4) on.
reg_ack (reg_rst_n)       A request accepted at edge 1 or 2 (3) is  A request held from before release is accepted at
                          acknowledged. reg_ack is low after edge   edge 3 (4) and acknowledged at edge 4 (5). Every
                          3 (4) until release.                      count then reads 0 plus the events since release.
========================  ========================================  ==================================================

A reset of one domain does not stop the other ports. During dsp_rst_n alone the
tap port accepts writes and swaps, swaps complete, and the register port returns
the kept counts and active banks. reg_rst_n alone clears OUT_MUTE and so
unmutes the south port (section 6.5). During tap_rst_n alone the outputs go on
using the active matrices. After a tap reset, rows accepted before it may be missing
from the shadow bank, so the adaptation engine rewrites a subcarrier's eight
rows before it swaps that subcarrier.

9. Test ports
=============

scan_en and test_mode are held at 0 in func mode. For scan shift both are high
and all three clocks run at 10 ns. scan_in[i] feeds chain i and scan_out[i] is
its end. Chains 0 to 9 are on dsp_clk, chain 10 on tap_clk and chain 11 on
reg_clk. While scan_en is high the tap store is neither read nor written. After
scan test the power-up reset is applied and every matrix is reloaded.
