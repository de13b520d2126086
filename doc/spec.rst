=========================
Stallion-EQ Specification
=========================

1. Design
=========

Stallion-EQ is one slice of a dual-carrier 8x8 real-valued MIMO equalizer. Two
adjacent carriers, each sampled at 68 GS/s, are split upstream into 64 digital
subcarriers that arrive in bin order. For each subcarrier the I and Q of both
polarizations of both carriers form an 8-element real vector. The slice
multiplies that vector by the subcarrier's 8x8 coefficient matrix to remove
inter-carrier crosstalk and I/Q image leakage. The chip holds 32 slices.

The block is one flat level, ``stallion_eq``, built on ASAP7 with a seven-metal
stack at dsp_clk 1.0625 GHz (0.941 ns). Each of ``LANES`` lanes takes one vector
of eight 6-bit samples and its 6-bit subcarrier index per dsp_clk cycle and
returns eight 8-bit equalized samples with the same index 7 cycles later. In any
cycle one lane carries an even index and the other an odd one. Two lanes are
planned, and one is allowed if trial synthesis shows the area demands it. The
adaptation engine writes new coefficients into a shadow matrix on tap_clk and
then requests a swap, which makes the whole new matrix of one subcarrier active
at once. Event counts and the active banks are read over a register port on
reg_clk. Ports, protocols and registers are specified in the Stallion-EQ
Interface.

The block contains five units, listed in the table below with their modules.

=================================  ==================================  ==============================================
Unit                               Modules                             Contents
=================================  ==================================  ==============================================
Input staging                      ``eq_input_stage``                  Port registers, parity check, lane-to-group
                                                                       steering, active-bank lookup, read addresses,
                                                                       sample copies
Tap store                          ``eq_tap_store``, ``eq_tap_ram``    16 ``fakeregfile_64x64`` macros in group E
                                                                       (even indices) and group O (odd indices)
Tap-matrix crossbar                ``eq_crossbar``                     For each row, a 2:1 steer of the E and O
                                                                       words to each lane's coefficient register
Multiplier arrays and adder trees  ``eq_row_mac``,                     One per lane and row (16 at LANES = 2), with
                                   ``eq_prefix_carry``                 eight 6x8 Booth products, one carry-save tree,
                                                                       carry-propagate add, rounding, saturation
Tap update and registers           ``eq_tap_update``,                  Write pipeline and swap requester on tap_clk,
                                   ``eq_bank_control``,                swap receiver, ``active_bank`` and Gray event
                                   ``eq_gray_counter``, ``eq_regs``    counters on dsp_clk, register file on reg_clk
=================================  ==================================  ==============================================

Synchronizers, reset synchronizers and clock gates sit behind the wrappers
``eq_sync``, ``eq_reset_sync`` and ``eq_clock_gate``. The macros sit behind
``eq_tap_ram``.

2. Arithmetic
=============

Samples are signed 6-bit integers. Coefficients are signed 8-bit numbers with
six fraction bits, so 64 stands for 1.0. Output k of a lane is formed from the
eight samples x_j and row k of the matrix as follows::

    y_k = sat8((c_k0*x_0 + c_k1*x_1 + ... + c_k7*x_7 + 8) >>> 4)

Each product lies between -4,064 and 4,096, so the sum of eight lies between
-32,512 and 32,768. With the rounding constant the range is -32,504 to 32,776,
which needs a 17-bit signed sum. The shift is arithmetic, so ties round towards
plus infinity. Saturation clips the result to the range -128 to 127. A lane's
vector counts as saturated when at least one of its eight outputs was clipped.

The identity matrix (c_kk = 64) returns 4x_k and never saturates. Dimension j of
a vector is 4 x carrier + 2 x polarization, plus 1 for Q. The Python reference
model implements this arithmetic and the word layout of section 4.

3. Pipeline
===========

Seven register stages, E0 to E6, lie between the input and the output pins. The
table below gives their contents and the logic ahead of each.

=====  =============================================  =============================================
Stage  Register contents                              Logic ahead of the register
=====  =============================================  =============================================
E0     Port registers of input staging                Input pins
E1     Group read addresses and enables, lane         Parity check, lane-to-group steering, one
       valid, index and samples, parity event         32:1 lookup of ``active_bank`` per group
E2     Read address inside each macro, and in each    Broadcast of addresses and samples along the
       ``eq_row_mac`` the lane's valid, index and     long axis, up to half the block length
       samples (index[0] selects the crossbar)
E3     Coefficient register (64 bits) and the         Macro access and the 2:1 crossbar, and in
       lane's samples as their three radix-4 Booth    parallel the Booth recoding of the samples
       digits each (72 bits) in each ``eq_row_mac``
E4     Four carry-save rows of 17 bits and a count    Booth partial products and three compressor
       of the negative top digits                     levels
E5     Bits 16 to 4 of the sum as two rows, and the   Two compressor levels with the constant row,
       carry out of bits 3 to 0                       which holds the rounding constant 8, the
                                                      sign-extension constant and the digit count
E6     Output registers at the south pins             13-bit carry-propagate add of bits 16 to 4,
                                                      with the clip test computed for both carries
                                                      into bit 11, and saturation
=====  =============================================  =============================================

A vector presented on the input pins in the cycle before edge E0 is on the
output pins in the cycle after edge E6. The latency is therefore 7 dsp_clk
cycles, fixed. The requirement allows 8, and the eighth is kept in reserve for a
path that placement shows cannot close in one cycle. The testbench counts
latency as the number of dsp_clk edges from the E0 capture to the E6 launch,
plus one. Throughput is one vector per lane per cycle, with no stall and no
back-pressure.

Lane steering is decided at E1. Group E is addressed by lane 0 when lane 0 is
valid with an even index, otherwise by lane 1 when lane 1 is valid with an even
index. Group O is chosen the same way among odd indices. When both lanes are
valid with the same parity, lane 0 is served, lane 1's vector is dropped and one
parity error is counted for lane 1. A served lane always reads the group of its
own index parity, so the crossbar select of a lane is its index[0] at E2.

Data-path registers have no reset and are clock gated. Valids and other
control registers reset synchronously. A gated register loads only at an edge
at which the valid that goes with its new contents is set, and holds at every
other edge, so an idle stage holds the last vector that entered it. The table
below gives the load enable of each group of gated registers.

=========================  ===========================================================
Registers                  Load enable
=========================  ===========================================================
E0 index and samples       in_valid of the lane
E1 read address            Request of the group, from a valid lane whose index has the
                           group's parity
E1 index and samples       E0 valid of the lane, before steering
E2 to E5 of a row          Valid of the lane in the stage before, which for E2 is the
                           E1 valid after steering
E6 (output registers)      E5 valid, with the synchronized dsp reset not asserted
=========================  ===========================================================

The synchronized dsp reset clears the valids and none of the data registers.
At the clearing edge a stage still loads when the valid ahead of it is set, and
from then on it holds. The output registers do not load at that edge, so
out_data and out_index hold their last values while a lane's out_valid is low,
and also through a reset. Each row's saturation flag is cleared with the valid
and is never high without it. The output mute of release 1.4 (section 18.1) is
the one exception to both rules. out_valid and out_index of lane 0 come from
row 3 and those of lane 1 from row 4.

While scan_en or test_mode is high every clock gate is open, and every gated
register, the output registers included, loads at every edge. A macro group
reads only when its E1 read enable is set and scan_en is low, and its read data
holds at other edges. When test_mode rises over an idle pipeline, the held
contents therefore move one stage a cycle. From the first edge with the gates
open, a lane's out_data and out_index show in turn the vectors held in E5, E4
and E3, and then the samples held in E2, E1 and E0, each multiplied by the
matrix rows that the macros of its index's group read last.

4. Tap store
============

The store holds an active and a shadow matrix for each of the 64 subcarriers,
which is 64 x 2 x 512 = 65,536 bits, the capacity of the 16 macros. The table
below gives the organisation.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Groups                   E holds even subcarriers, O holds odd subcarriers
Macro k of a group       Row k of every matrix of that group (k = 0 to 7)
Word address             {bank, index[5:1]}, where bank is the matrix bank bit
Word bits [8j+7:8j]      Coefficient c_kj of that subcarrier's matrix in that
                         bank
Macro                    ``fakeregfile_64x64``, 64 words of 64 bits, 1R1W,
                         8.36 x 28.0 um
Clocks                   rclk on dsp_clk, wclk on tap_clk
Read                     Address registered at E2, data registered in the macro
                         and captured at E3
Write                    Full rows, so wmask_in is tied high
Scan                     ren_in and wen_in are held low while scan_en is high
=======================  =====================================================

A lane's whole matrix is one word from each of the eight macros of its group,
read at the same address on the same edge. Each row lives in one macro, so the
eight products and the adder tree of each output stay inside that macro's slice.
Only the 48 x LANES sample bits and the read addresses run along the long axis.

The kit ships the macro with one typical Liberty view (218 ps read access, 50 ps
setup and hold) and a Verilog model whose ports do not match the LEF. The
project uses its own behavioural model with two clocks, a write mask and read
data registered on rclk. Timing through the macros is derated by 10% and every
figure that rests on it is marked as an estimate.

5. Tap update, swap and event counts
====================================

5.1 Swap sequence
-----------------

The adaptation engine writes rows into the shadow bank and then requests a
swap. The 64 ``active_bank`` bits live on dsp_clk and are the only copy. The tap
side and the register file see them through per-bit two-flop synchronizers. This
is safe because each bit changes only on its own swap, or when dsp_rst_n and
tap_rst_n are asserted together, and the tap port accepts no write while either
is under way. A swap proceeds in four steps:

1. The write pipeline on tap_clk forms the address {~active_bank[index],
   index[5:1]} from the synchronized bit, selects group and row, and carries the
   write along the macro band to the 16 macros.
2. A swap request enters the same pipeline behind the last write, so it reaches
   the crossing only after every earlier write is in its macro.
3. The request crosses to dsp_clk as a four-phase level handshake through a
   two-flop synchronizer, with the index held stable. On the request,
   ``active_bank[index]`` flips at one dsp_clk edge and the swap count
   increments. The acknowledge is raised two dsp_clk cycles after the flip and
   dropped when the request has dropped.
4. The swap is complete, and both tap readies rise again, when the acknowledge
   seen on tap_clk has returned low and the synchronized active bit shows the
   flip.

5.2 Swap timing
---------------

The table below gives the edges of one swap. Edge A is the tap_clk edge that
accepts the swap and edge F is the dsp_clk edge of the flip.

=======  =======  ==================================================================
Edge     Clock    Event
=======  =======  ==================================================================
A        tap_clk  The swap enters the port stage and the ready register clears.
A + 1    tap_clk  The swap reaches the write stage, beside the write_enable of a
                  write accepted at A.
A + 2    tap_clk  The macro takes that write.
A + 3    tap_clk  swap_request rises, and the held index and the expected bank load.
F        dsp_clk  The idle receiver first sees the synchronized request high.
                  ``active_bank[index]`` flips and the swap count increments.
F + 2    dsp_clk  The acknowledge rises.
Later    dsp_clk  The acknowledge drops at the first edge at which the synchronized
                  request is low. It is high for at least one cycle.
Later    tap_clk  swap_request drops at the first edge at which the synchronized
                  acknowledge is high.
Later    tap_clk  The ready register is set at the first edge at which the
                  synchronized acknowledge is low again and the synchronized bank
                  bit shows the flip. The swap is then complete.
=======  =======  ==================================================================

The held index and the expected bank have no reset, and they do not load at an
edge at which the synchronized tap reset is asserted. A request that the
receiver has seen still gets an acknowledge of at least one cycle when it drops
early because tap_rst_n cleared it. The receiver neither flips nor counts while
the joint dsp and tap clear of section 6 is active.

tap_wr_ready and tap_swap_ready are driven by one register. It clears at the
edge that accepts a swap and stays clear until the completion above. After a
tap reset it is set at the first edge after the synchronized release at which
the synchronized acknowledge is low and no swap is in the pipeline. The
Stallion-EQ Interface, sections 5.1 and 8, gives the limits that the testbench
holds the swap and the readies to.

The held index crosses to dsp_clk without a synchronizer. It loads at the same
tap_clk edge as the request rises and holds until the next request is launched.
The receiver reads it only after the request has passed its two-flop
synchronizer, and the path is bounded by a ``set_max_delay`` of one dsp_clk
period, so the index has settled at least one dsp_clk period before the flip.

5.3 Atomicity
-------------

The swap is atomic for the following reasons:

* Every row of a matrix is addressed by one bank bit and read on one edge, so a
  vector always meets one whole matrix.
* The bank bit changes at one dsp_clk edge. A vector whose E1 lookup follows
  that edge uses the new matrix, and every earlier vector uses the old one.
* Writes reach only the shadow bank. No write is accepted between a swap's
  acceptance and its completion, and completion waits until the synchronized
  bit shows the flip, so the tap side never writes with a stale bank bit.
* The last read from the old bank has its address registered in the macro one
  edge after the flip. The acknowledge rises one edge later still, so the old
  bank becomes writable only after that read.
* The held swap index register has no reset and loads only when a new request
  is launched. A tap reset during a swap therefore cannot change the subcarrier
  that the receiver flips.

5.4 Event counts
----------------

The parity errors of lane 1, the saturated vectors of each lane and the swaps
are counted on dsp_clk in ``eq_gray_counter``. Each counter holds 16 Gray-coded
bits and one flop for the parity of the count, so that the next bit to change
is found without a parity tree. A parity error is counted at the edge after its
E1 parity event. The saturation flags of a lane's eight rows are combined and
registered once in ``eq_bank_control``, so a saturation is counted one dsp_clk
cycle after it arrives from the output stage. A swap is counted at its flip.
The counters are cleared only while all three resets are asserted, as seen on
dsp_clk. The register file reads them through per-bit synchronizers, as given
in the Stallion-EQ Interface, section 6.3.

6. Resets
=========

The three resets, dsp_rst_n, tap_rst_n and reg_rst_n, are active low and
asynchronous at the pins. Every flop resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. Each reset enters ``eq_reset_sync``, two flops
on the receiving clock, so the synchronized reset follows the pin two or three
edges after it changes, and the logic acts on it at the next edge. tap_rst_n and
reg_rst_n are also synchronized to dsp_clk for the joint clears below. When
test_mode is high the synchronizers are bypassed by the pin.

A reset of one domain alone never changes which matrix is read. The table below
gives what each reset and each combination clears, and its minimum length.
Resets that overlap do so for at least the minimum length of their
combination. All three clocks must run while a reset is asserted, and resets
may be released in any order.

==========================  ==========================  ============================================
Resets asserted             Minimum length              Effect
==========================  ==========================  ============================================
dsp_rst_n alone             8 dsp_clk cycles (7.5 ns)   Clears the pipeline valids and the input
                                                        accept state. Keeps ``active_bank``, the
                                                        swap receiver, which goes on serving swaps,
                                                        and the event counters.
tap_rst_n alone             16 tap_clk cycles (32 ns)   Clears the write pipeline, both tap readies
                                                        and the swap request level. Keeps the held
                                                        swap index and ``active_bank``.
reg_rst_n alone             4 reg_clk cycles (40 ns)    Clears the register file (acknowledge,
                                                        request state, count bases). Each base tracks
                                                        its synchronized count while the reset is
                                                        asserted, so every count reads 0 at release.
dsp_rst_n and tap_rst_n     Each its own, asserted      As each alone, and in addition
                            together for 32 ns          ``active_bank`` is cleared (bank 0 active)
                                                        and the swap receiver returns to idle. No
                                                        swap flips or is counted while the clear is
                                                        active. Counters are kept.
dsp_rst_n and reg_rst_n     Each its own                As each alone.
tap_rst_n and reg_rst_n     Each its own                As each alone.
All three                   Asserted together for       As the pairs, and in addition the Gray event
                            60 ns (6 reg_clk cycles)    counters are cleared. This is the power-up
                                                        reset.
==========================  ==========================  ============================================

From release 1.2, STATUS bit 0 (TAP_BUSY) shows the tap readies through a
tap_clk register and a reg_clk synchronizer that have no reset. The bit reads 1
while tap_rst_n holds the readies low, and reg_rst_n and dsp_rst_n leave it
unchanged. The Stallion-EQ Interface, section 6.4, gives the read rule and each
case. From release 1.4, reg_rst_n also clears CONTROL bit 0 (OUT_MUTE), which
dsp_rst_n and tap_rst_n leave unchanged (section 18.3).

The lengths follow from what each reset must clear:

* dsp_rst_n reaches the valids within three edges and clears them all at one
  edge, so 8 cycles leaves five in hand.
* tap_rst_n must let a receiver that has seen a request finish. The request
  level drops within 3 tap_clk edges (6 ns). The receiver sees the drop within 3
  dsp_clk edges, completes its flip and acknowledge and drops the acknowledge
  within about 8 dsp_clk cycles (7.5 ns). The low acknowledge reaches tap_clk
  within 3 edges (6 ns). The sum is about 20 ns, under the 32 ns minimum, so at
  release the synchronized acknowledge is already low.
* reg_rst_n reaches the register file within three reg_clk edges and clears it
  at one edge.
* The joint dsp and tap clear acts within about 3 ns of the start of the
  overlap, and the 32 ns overlap leaves the tap-side synchronizers time to show
  the cleared bits before the tap port accepts a write.
* The counter clear acts within about 3 ns of the start of the overlap of all
  three. The cleared value then needs up to 3 reg_clk edges (30 ns) to pass the
  synchronizers while the register file is still in reset, so its bases follow
  it. The 60 ns overlap covers both.

Counters are never cleared by a pair of resets. A clear while reg_rst_n is high
would make the counts jump backwards under bases saved earlier and would send a
multi-bit change into the synchronizers.

Assertion passes through the same synchronizer as release, so the logic of a
domain is cleared at the third edge after its pin falls, or the fourth in
silicon. This cannot be avoided without feeding the raw reset into logic, and a
port can still take a transfer in the cycles before that edge. On the north
port a vector presented in the first cycle after dsp_rst_n falls can still reach
E1 and count a parity error, although it is never delivered, and out_valid can
stay high for up to two cycles after the fall. The synchronized reset masks the
tap readies, so they are already low at the edge that clears the write pipeline
and no transfer is taken there. After release, vectors in the first two cycles are
ignored, one in the third cycle may be served or ignored (it is served in
simulation), and every vector from the fourth cycle on is served. After the
clearing edge no port accepts a transfer until release. The Stallion-EQ
Interface, section 8, gives the cycles of every port.

The tap store contents are not reset. After dsp_rst_n and tap_rst_n have been
asserted together, every subcarrier reads bank 0 with whatever it holds, which
is undefined after power-up. A write accepted just before the tap reset may
still land. Every matrix must therefore be rewritten and swapped before it is
used.

7. Clocks and modes
===================

The three clocks are mutually asynchronous. The table below gives them by mode.

=========  ============  ============  ============  ==========================================
Clock      Pin edge      func period   shift period  Drives
=========  ============  ============  ============  ==========================================
dsp_clk    North centre  0.941 ns      10.0 ns       Pipeline, macro rclk, ``active_bank``, swap
                                                     receiver, event counters
tap_clk    West          2.0 ns        10.0 ns       Write pipeline, swap requester, macro wclk
reg_clk    East          10.0 ns       10.0 ns       Register file
=========  ============  ============  ============  ==========================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock. Timing is
signed off at SS (0.63 V, 100 C) and FF, with 5% OCV. The crossings between
clocks and the reset inputs are constrained with ``set_max_delay
-ignore_clock_latency`` of one dsp_clk period (0.941 ns) and ``set_false_path
-hold``. Each Gray-coded count bit is bounded tighter, to 0.841 ns from the
clock pin of its flop to reg_clk, by the rule of section 19.4. Every crossing
is a two-flop synchronizer on a level, a Gray-coded count or the swap
handshake. The held swap index of section 5.2 is the one crossing without a
synchronizer.

The block has two modes. The table below gives the static test inputs in each.

=====  =======  =========  ===============================================
Mode   scan_en  test_mode  Use
=====  =======  =========  ===============================================
func   0        0          Normal operation at the periods above
shift  1        1          Scan shift at 100 MHz on 12 chains
=====  =======  =========  ===============================================

The constraints are kept as one file per mode, arranged by clock and interface.

8. Floorplan
============

The floorplan follows the data flow. Coefficients move north to south inside a
slice, samples and read addresses fan out east and west from the north centre,
and results leave at the south edge. The outline and its derivation are given in
section 11.2.

8.1 Slices and macros
---------------------

The long axis runs from west to east. The core is cut into eight slices of equal
width, each a whole number of sites. Slice k (k = 0 at the west end) holds E
macro k and O macro k, the crossbar for row k, and both lanes' ``eq_row_mac``
for row k. It drives out_data bits [8k+7:8k] of each lane on the south edge
directly below it.

The two macros of a slice stand at the north edge. E is placed in MY and O in
R0, so that their M4 pins face an 18 um channel between them. After 2 um halos
the channel holds 14 um of rows. The pair is 34.72 um wide and is centred in
its slice. Each macro's lower edge is at the largest multiple of 0.048 um from
the die origin that keeps it inside the core, so its M4 pins lie on M4 tracks.
The gaps between pairs and at both ends carry a placement blockage from the
lower halo edge to the core's north edge, because the short row pieces there
would hold cells cut off from their logic. The macros block M1 to M4 only.

8.2 Placement regions
---------------------

The table below gives where each part of the logic is placed.

======================  ============================================  ==============================================
Region                  Location                                      Contents
======================  ============================================  ==============================================
Macro band              North 30 um of the core, full length          16 macros, halos, channels, gap blockages
Channel, slice k        Rows between E and O macro k and at the       ``eq_crossbar`` for row k, coefficient and E3
                        channel mouth                                 sample registers, macro-input hold buffers
Input staging           Below the macro band at the boundary of       ``eq_input_stage``, read-address fan-out,
                        slices 3 and 4                                ``eq_bank_control``, dsp_clk root
Arithmetic, slice k     Below the band, lane 0 in the west half and   ``eq_row_mac`` of row k, E6 registers along
                        lane 1 in the east half                       the south edge
Tap write pipeline      From the west end along the south side of     ``eq_tap_update`` and its synchronizers
                        the macro band
Register file           East end                                      ``eq_regs`` and its synchronizers
======================  ============================================  ==============================================

Utilization is judged on the whole core and on the row area left after the
macro band, with the figures of section 11.2.

8.3 Pins
--------

Pins are placed by a script from the port list. North and south pins are on
M5, west and east pins on M4. The pitch of an edge is the widest whole number
of tracks that fits its pins into its span. The table below gives the placement
rule for each edge. Pin counts and spans are derived in section 11.3.

=====  =====  ===========================================================================
Edge   Layer  Placement
=====  =====  ===========================================================================
North  M5     At 0.288 um pitch with dsp_clk at the centre of the core. From west to
              east: in_data bits 47 down to 0, in_index bits 5 down to 0, in_valid[0],
              dsp_rst_n, dsp_clk, in_valid[1], in_index bits 6 up to 11, in_data bits 48
              up to 95.
South  M5     Lane l's bits [64l+8k+7:64l+8k] of out_data spread over the lane's half of
              slice k, 1 um in from each end. out_valid[0] and out_index[5:0] lie west of
              lane 0's bits of slice 3, and out_valid[1] and out_index[11:6] west of lane
              1's bits of slice 4, the rows whose registers drive them.
West   M4     From 1 um above the core's south edge to 1 um below the macro band. From
              south to north: scan_in[0] to scan_in[11], scan_en, test_mode, tap_rst_n,
              tap_clk, tap_wr_valid, tap_wr_index, tap_wr_row, tap_wr_data,
              tap_wr_ready, tap_swap_valid, tap_swap_index, tap_swap_ready, each bus
              from bit 0.
East   M4     The same span as the west edge. From south to north: reg_rst_n, reg_clk,
              reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_out[0] to
              scan_out[11], each bus from bit 0.
=====  =====  ===========================================================================

The north pins span about 32 um, which is wider than the gap between macro
pairs 3 and 4. Their M5 wires therefore pass over macros O3 and E4 and the
channels beside them.

9. Clock plan
=============

dsp_clk enters at the north centre. One balanced tree, rooted just below the
macro band at the slice 3 and 4 boundary, drives the flops and the 16 macro rclk
pins. It is built with LVT buffers and clock wire estimates for M5. The table
below gives its targets at SS, measured by the project's own clock script over
every sink. The Measured column is filled from the run records.

=====================================  ============================  ==========
Item                                   Target                        Measured
=====================================  ============================  ==========
Skew over all sinks, macros included   80 ps or less                 63.4 ps
                                                                     (flops
                                                                     63.4 ps)
Insertion delay (mean arrival)         350 ps, tolerance +0/-30 ps,  335.9 ps
                                       so 320 to 350 ps
Macro rclk arrival                     Up to 40 ps before the flop   20.2 ps
                                       mean, within the skew         early at
                                                                     most
=====================================  ============================  ==========

The measured figures are from the project's clock check on run C's final
database, with extracted parasitics. Run B, the first routed database, read
93.6 ps over all sinks because its balancing let the macro read clocks run
further ahead. The clock stage now holds every sink, macros included, within
60 ps of the latest on placement estimates.

Both neighbours clock their port registers with an insertion delay of 350 ps. A
tree slower than that shortens the output window towards the south neighbour
and needs hold delay on the inputs. A tree faster than 320 ps shortens the input
window and needs hold delay on the outputs. Section 11.4 gives the figures.
Sign-off times the ports from the mean clock arrival at the port registers. The
project's port check also times in_* and out_* at SS against neighbour clocks
that arrive 350 ps after the edge at the dsp_clk pin.

The macro clock pins may be early because each macro input needs 50 ps of hold
(typical view, an estimate) and an early macro clock saves hold buffers. The
macro outputs gain the same time on the E2 to E3 path.

tap_clk enters at the west end and drives the write pipeline and all 16 wclk
pins along the macro band. reg_clk enters at the east end and drives the
register file. These two trees have no insertion target. Their ports are judged
from the mean arrival at the port registers.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``eq_clock_gate``. On
dsp_clk their enable is the load enable of section 3, and in the tap write
pipeline it is the valid of the write that the stage takes. Their SE input is
scan_en or test_mode.

10. Power grid
==============

VDD and VSS are fed at M7 points and reach the cells through M6, M5 and the
follow-pin rails. Power and signals share M1 to M7. The table below gives the
strap layers and their geometry as the power-grid script builds them.

=====  ==========  ========  ==============  ============================================
Layer  Direction   Width     Pitch per net   Use
=====  ==========  ========  ==============  ============================================
M1     Horizontal  0.018 um  0.54 um         Follow-pin rails on every row boundary
M2     Horizontal  0.018 um  0.54 um         Follow-pin rails on every row boundary
M5     Vertical    0.216 um  2.7 um          Straps over the rows and over every macro,
                                             whose supply pins are M4 bars, VDD and VSS
                                             1.35 um apart
M6     Horizontal  0.416 um  5.4 um          Straps, VDD and VSS 2.7 um apart
M7     Vertical    0.544 um  10.0 um         Straps, VDD and VSS 5.0 um apart, VDD
                                             first from the west
=====  ==========  ========  ==============  ============================================

The feed points lie on a 40 um pitch for each net in two rows, 16 um and 56 um
above the core's south edge, so that no cell is more than about 20 um from a
row. Each row has one column of points per 40 um of core width, rounded. Each
point lands on an M7 strap of its own net, which works because the 10 um M7
pitch divides 40 um. The columns are centred on the core, and the first VDD
strap lies at that centring margin taken modulo 10 um from the core's west edge,
so that every column lands on a strap. The sign-off configuration lists exactly
these points as the power sources. The table below gives their coordinates for
the first floorplan, from the core's south-west corner. The die origin lies
1.08 um further south and west.

=====  ==========================  =============================  ======
Net    y                           x                              Points
=====  ==========================  =============================  ======
VDD    16.000 um and 56.000 um     13.452 + 40n um, n = 0 to 7    16
VSS    16.000 um and 56.000 um     18.452 + 40n um, n = 0 to 7    16
=====  ==========================  =============================  ======

Straps may take at most 25% of the M6 and of the M7 tracks, measured by the
project's own script. Static IR drop is at most 3% per rail at the workload's
power. Each macro counts as 2 mW, because the macros carry no power data. The
kit's macro Liberty holds placeholder clock-pin power (1.345 pJ an edge), so the
flow makes a run-time copy without its power groups and names it as the macro's
Liberty in the sign-off configuration. The 2 mW of the limits is then what
counts. The budgets are derived in section 11.5.

11. Sizes and margins
=====================

Every figure in this section is an estimate until the first synthesis and the
first placed run. Figures that rest on the typical-only macro view remain
estimates after that, because the macro has no SS or FF view. The Measured
columns are filled from the run records.

11.1 Area
---------

The table below gives the size estimate at LANES = 2.

======================================  ===================================  ===============================
Item                                    Estimate                             Measured
======================================  ===================================  ===============================
Cells after synthesis                   about 40,000                         42,970 (first synthesis)
Flip-flops                              about 5,650 before scan              5,650 (first synthesis)
Macro inputs needing hold buffers       1,248 (16 x 78, wmask tied high)
Hold buffers                            about 3,700 (typical macro view)
Placed cells with scan, tree and hold   55,000 to 60,000                     about 51,400 after placement,
                                                                             before the tree and hold
                                                                             buffers (first placement run)
Standard-cell area                      about 9,500 um2
Macro area                              3,745 um2 (16 x 234.08 um2, LEF)
Total cell and macro area               about 13,240 um2
Placed cells at LANES = 1               about 30,000
======================================  ===================================  ===============================

The plan estimated 7,800 flip-flops. Synthesis gives about 5,650, of which
1,152 hold the E3 Booth digits of the 16 ``eq_row_mac``. The first placement
plus about 3,700 hold buffers and the clock tree puts the block near 55,000
cells. LANES = 2 stays nearest the planned 50,000 cells and is kept.

11.2 Outline
------------

The floorplan script sizes the core from the standard-cell area after synthesis
and the macro area at 48% utilization, with a 5:1 aspect ratio. The core height
is rounded to a whole number of 0.27 um rows and the width to a multiple of
eight 0.054 um sites, so that every slice is a whole number of sites. The die
adds 1.08 um on every side. At the first synthesis the standard cells take
5,588.9 um2 and the macros 3,745.3 um2, so the core needs 19,446 um2. Scan
flops, the clock tree and the hold buffers are added after this, so the row
utilization rises from its starting value. The table below gives the outline of
the first floorplan, which is fixed at RTL freeze.

=====================================  ===========================================
Item                                   First floorplan
=====================================  ===========================================
Core height                            62.370 um (231 rows)
Core width                             311.904 um (5,776 sites)
Aspect ratio                           5.00
Core area                              19,453.5 um2
Die                                    314.064 x 64.530 um
Utilization, whole core                48.0% after synthesis
Slice width                            38.988 um (722 sites)
Gap between macro pairs                4.268 um (2.134 um at each end)
Macro band depth                       30.026 um (28 um macro, 2 um halo, 0.026
                                       um above the macro)
Row area                               Full rows below the band, plus 8 channels
                                       of 14 x 30 um
Utilization, row area                  47% at the first placement run
=====================================  ===========================================

11.3 Pins
---------

The table below counts the pins of each edge from the port list at LANES = 2 and
checks that they fit with the rules of section 8.3 on the first floorplan.

=====  ==================================================  =====  ===================================
Edge   Ports                                               Pins   Span
=====  ==================================================  =====  ===================================
North  in_valid 2, in_index 12, in_data 96, dsp_clk,       112    31.97 um at 0.288 um
       dsp_rst_n
South  out_valid 2, out_index 12, out_data 128             142    8 pins at 2.496 um, or 15 pins at
                                                                  1.248 um, in 17.49 um of each
                                                                  19.49 um half slice
West   tap_clk, tap_rst_n, tap_wr_* 74, tap_wr_ready,      99     28.22 um at 0.288 um, of the
       tap_swap_* 7, tap_swap_ready, scan_en, test_mode,          30.34 um below the macro band
       scan_in 12
East   reg_clk, reg_rst_n, reg_req, reg_write, reg_addr    93     26.50 um at 0.288 um, of the
       12, reg_wdata 32, reg_ack, reg_rdata 32, scan_out          30.34 um below the macro band
       12
Total                                                      446
=====  ==================================================  =====  ===================================

At LANES = 1 the north edge has 57 pins and the south edge 71.

11.4 Stage budgets
------------------

An internal stage has 941 - 28 = 913 ps at SS. The port stages are counted with
the neighbours' clocks at 350 ps and this block's tree at 350 ps, with the value
at 320 ps in parentheses. The table below gives the budget and the planned use of
each stage.

======================  =============================  =============================================  ========
Path                    Budget                         Planned use                                    Measured
======================  =============================  =============================================  ========
in_* pins to E0         941 - 375 = 566 ps, less       Input wires from the north centre to E0
                        28 ps gives 538 ps (508 ps)    below the band
E0 to E1                913 ps                         Parity, steering, one 32:1 active-bank
                                                       lookup per group
E1 to E2                913 ps, less up to 40 ps       Broadcast of about 150 um to the outer
                        for the early macro clock      slices, 100 to 150 ps with repeaters, and
                                                       macro setup of 55 ps (50 ps typical + 10%,
                                                       estimate)
E2 to E3                913 ps, plus up to 40 ps       Macro access 240 ps (218 ps typical + 10%,
                        for the early macro clock      estimate), crossbar and channel wire, about
                                                       350 ps in all (estimate). Booth recoding in
                                                       parallel.
E3 to E4                913 ps                         Booth partial products, three compressor
                                                       levels
E4 to E5                913 ps                         Two compressor levels with the constant row,
                                                       carry out of bits 3 to 0, half adders
E5 to E6                913 ps                         13-bit carry-propagate add with the clip
                                                       test for both carries, saturation
E6 to out_* pins        941 - 425 = 516 ps, less       Output wires from E6 at the south edge
                        28 ps gives 488 ps (518 ps)
E6 to out_* pins, hold  8 ps (38 ps) of minimum        Clock-to-output of E6 and the output wire
                        delay for the neighbour
Macro input hold (FF)   50 ps + 8 ps, less up to       About 29 ps from a flop at zero skew
                        40 ps early macro clock        (estimate), hold buffers for the rest
======================  =============================  =============================================  ========

11.5 Power grid budgets
-----------------------

A track counts as taken when a minimum-width wire on it would overlap a strap or
come closer to it than the spacing that the strap's width requires. The
power-grid script and the project's strap-share check both count this way. The
table below gives the strap share that they measured on the grid of run C. The
first grid (0.288 um on M6, 0.120 um on M5 every 5.4 um) took 17.1% of M6 and
dropped 3.59% on VDD in run B, so M6 and M5 were widened as section 10 gives
(run record on IR drop). M6 and M7 straps can be at most 0.544 um wide in this
kit, and 0.544 um on M6 would take 26.6% of its tracks.

=====  ===========  ========================  ===================  =====
Layer  Track pitch  Straps                    Share                Limit
=====  ===========  ========================  ===================  =====
M6     0.064 um     0.416 um every 2.7 um     213 of 975, 21.8%    25%
M7     0.064 um     0.544 um every 5.0 um     697 of 4,874, 14.3%  25%
=====  ===========  ========================  ===================  =====

Static IR drop is judged at the corner that sign-off uses for power, the typical
corner at 0.70 V, where 3% is 21 mV. The workload's power is not known before
the first placed run. The grid is sized for about 62 mW (32 mW of macros and
about 30 mW of cells, an estimate), which puts about 5.5 mA on each of the 16
VDD points. The table below shares the 3% between the parts of the grid.

=========================================  ==========  ========
Part                                       Allocation  Measured
=========================================  ==========  ========
M7 and M6 mesh from the feed points        1.8%
M5 straps and vias V4 to V6                0.6%
Vias V1 to V3 and follow-pin rails         0.6%
Total per rail                             3.0%
=========================================  ==========  ========

The mesh share rests on the M6 and M7 straps in parallel with M5 and the rails,
about 4 ohm per square, between points 40 um apart. The block is one level, so
the whole 3% is counted from the M7 feed points down to the cell rails.

12. Derived metal stack
=======================

The product drops M8 and M9. A set-up script builds the seven-metal views under
the build folder from the installed ASAP7 platform. It removes M8, M9, V7, V8 and
V9 and every via and via rule that uses them from the technology LEF, and drops
their tracks, routing adjustments and RC lines from the routing and extraction
views. It changes nothing else, so the kit's rule decks still apply. A
comparison script shows that the derived views differ from the installed ones by
removals only. The flow and sign-off read only the derived views, the top
routing and supply layer is M7, and the GDS carries no shape on M8, M9 or their
vias.

13. Test and scan
=================

The design has full scan and clock gating. Flops are swapped to scan flops
(SDFH) by a script and stitched by location into 12 chains, each on one clock.
The table below gives the chains, with the flop counts of release 1.1 and of
release 1.2, which adds the tap busy register to chain 10 and its synchronizer to
chain 11 (section 17).

======  =======  ===================================  ===================================
Chains  Clock    Flops per chain, release 1.1         Release 1.2
======  =======  ===================================  ===================================
0 to 9  dsp_clk  498 or 499 (4,984 dsp_clk flops)     Unchanged
10      tap_clk  311                                  312
11      reg_clk  355                                  357
======  =======  ===================================  ===================================

Every scan flop has only an inverting output, so a chain of odd length inverts
from scan_in to scan_out. Chain 10 inverts in release 1.1 and does not in release
1.2. Chain 11 inverts in both.

scan_in enters at the west edge and scan_out leaves at the east edge. Scan ports
get 40% of the 10 ns shift period each way. The two stages of each synchronizer
are stitched next to each other, and no chain ends on a first stage.

The macro read and write enables are held low while scan_en is high, so
shifting never reads or writes the tap store. Capture cycles can still write it,
and shifting scrambles ``active_bank``. After scan test the power-up reset of
section 6 is applied and all 64 matrices are reloaded and swapped in.

14. Targets
===========

The table below gives the targets of the block. The Measured column is filled
from the run records and from the bench runs of section 15.

=======================================  ============================================  ===============================
Target                                   Value                                         Measured
=======================================  ============================================  ===============================
dsp_clk                                  1.0625 GHz at SS, 0.63 V, 100 C, 5% OCV,      Setup +59.6 ps at SS, hold +5.1
                                         hold also at FF                               ps at FF in run C
Latency                                  7 cycles, fixed (limit 8)                     7 cycles in every bench run on
                                                                                       the RTL
Throughput                               1 vector per lane per clock                   1.0000 in test=workload on the
                                                                                       RTL
dsp_clk skew                             80 ps or less                                 63.4 ps over all sinks at SS in
                                                                                       run C
dsp_clk insertion delay                  320 to 350 ps at SS                           335.9 ps in run C
SLVT cells                               32% of cells or less                          1.2% in run C (LVT 16.7%, RVT
                                                                                       82.1%)
Strap share                              25% or less of M6 and of M7 tracks            21.8% of M6 and 14.3% of M7 in
                                                                                       run C
Static IR drop                           3% or less per rail                           2.68% VDD, 2.47% VSS in run C
Outline                                  5:1 from 48% starting utilization             5.00 at 48.0% on the first
                                                                                       floorplan
M8, M9 and their vias                    No shape                                      None in run C's GDS
=======================================  ============================================  ===============================

15. Verification
================

The self-checking testbench is written from this specification and the
Stallion-EQ Interface and compares every output with its own model of the
arithmetic, the banks and the counts. The golden vectors come from the Python
reference model. The table below gives the bench runs.

=================================  ==============================================================
Run                                Content
=================================  ==============================================================
test=workload                      Full rate on both lanes with all 64 matrices, counts read
                                   during traffic. Prints ``FIGURE vectors_per_lane_clock`` and
                                   gives the activity for power. Ends with the held-stage
                                   check, after the measured window.
test=golden                        Golden vectors and matrices from the reference model, one
                                   record a cycle, with the model's counts, then the held-stage
                                   check on random vectors
test=swap (seeds 1 and 2)          Swaps during traffic on the subcarrier in flight, the last row
                                   and the swap at one edge, a write in the first cycle after a
                                   swap completes, back-to-back swaps, the swap count across 127
                                   to 128. Seed 2 runs tap_clk at 1.993 ns and reg_clk at 10.07
                                   ns.
test=registers                     Register map, unmapped and misaligned addresses, writes to
                                   read-only registers, saturation at the extremes, one parity
                                   error and two in consecutive cycles, each clear followed at
                                   once by a read, clears racing events under traffic
test=reset_alone                   Each reset alone at its minimum length in mid-traffic, a tap
                                   reset with bank 1 active, counts read during and right after
                                   dsp_rst_n, vectors around the release of dsp_rst_n, the
                                   held-stage check, a register access in the first cycle after
                                   reg_rst_n
test=reset_swap                    tap_rst_n in each cycle of a swap, each outcome settled from
                                   ACTIVE_BANK
test=reset_pairs                   Every pair of resets and all three at their minimum overlap,
                                   released in each order
test=scan                          Test mode in traffic and through each reset, a shift with
                                   writes offered, which must leave both banks unchanged
test=counters                      Every count through its wrap at two events a cycle
=================================  ==============================================================

Every run prints ``FIGURE latency_cycles``. The bench on the RTL at commit
ffd701a passed all ten runs, with a latency of 7 cycles in each and 1.0000
vectors per lane per clock in test=workload. The bench of commit 16183df also
checks both tap readies at every tap_clk edge at which the synchronized tap
reset is asserted, from the first such edge on (the pin itself in test mode).
With the ready mask removed from the RTL, the ten earlier runs all passed and
the new check fails reset_alone, reset_swap, reset_pairs and scan. All ten runs
pass on the frozen RTL.

The bench also follows, for each lane, what every gated stage holds under the
load enables of section 3, and whenever a lane's out_valid is low it compares
out_data and out_index with the contents of E6. In the held-stage check,
dsp_rst_n at its minimum length stops full-rate traffic on both lanes with a
vector in every stage, and test_mode is then held high for eight dsp_clk cycles
over the idle pipeline. The outputs must show the vectors held in E5, E4 and E3
and then the samples held in E2, E1 and E0, and the check fails when fewer than
six of them are compared on a lane. The same comparison applies in every other
cycle with out_valid low, test mode in test=scan included.

The bench of commit 4603d7f let one sign-off mutant survive, the E4 gate enable
of row 1, lane 1 held at 1, because the vector that such a stage loads while
idle never reaches an output in normal operation. With the held-stage check,
the gate enable of E0, of the E1 lane copies, or of E2, E3, E4 or E5 tied high
in every row made test=workload, test=golden and test=reset_alone fail on the
RTL, while test=scan passed. A sign-off run of the design, bench, coverage and
mutant checks on this bench caught 30 of 30 mutants and 20 of 20 in control
logic, the E4 gate enable among them (in test=golden).

The sign-off configuration also plants each serious case of the design review
that one RTL change can bring back, as a patch in ``tests/cases/faults``, and
requires the run or check that the review names to turn from pass to fail. The
crossings faults are synthesized and their netlist is linked as the database,
because that check needs no layout. The table below gives the faults. A
sign-off run of the faults check caught all eight. ECO 2's configuration adds
four faults, each a change of its RTL patch, which its sign-off run on run S
caught (cases of the Stallion-EQ Design Review, release 1.4).

==========================  ===========================================  ========  ===================
Patch                       Fault                                        Case      Caught by
==========================  ===========================================  ========  ===================
held_swap_index_reset       Held swap index cleared by tap_rst_n         L2        test=reset_swap
counters_dsp_reset          Event counters cleared by dsp_rst_n alone    R5        test=reset_alone
counters_dsp_tap_reset      Event counters cleared by dsp_rst_n and      L3        test=reset_pairs
                            tap_rst_n together
active_bank_tap_reset       active_bank cleared by tap_rst_n alone       R4        test=reset_alone
active_bank_dsp_reset       active_bank cleared by dsp_rst_n alone       R4        test=reset_alone
count_sync_one_stage        Gray counts into reg_clk through one flop    R2, R5    Crossings check
bank_sync_one_stage         Active-bank bits into tap_clk through one    R2, R4    Crossings check
                            flop
scan_macro_enables          Macro enables not held low while scan_en     R7        test=scan
                            is high
eco2_mask_after_register    Mute gate on out_valid after the valid       M3        RTL comparison
                            register
eco2_mute_one_stage         OUT_MUTE into dsp_clk through one flop       M3        RTL comparison
eco2_mute_gates_load        The mute also gates the E6 load              M4        test=counters, then
                                                                                   mute_outputs
eco2_mute_reset_one         OUT_MUTE reset to 1                          M5        test=workload
==========================  ===========================================  ========  ===================

16. RTL freeze
==============

The RTL is frozen at commit 4603d7f. The outline of section 11.2 (311.904 x
62.370 um core, 231 rows of 5,776 sites, from 48% starting utilization at 5:1)
is fixed with it. The table below lists the RTL changes made after the first
synthesis, each with its reason.

=======  ====================  =============================================================
Commit   File                  Change and reason
=======  ====================  =============================================================
4603d7f  eq_tap_update.sv      The ready register is masked by the synchronized tap reset.
                               Without the mask, the readies were still high at the edge
                               at which the reset clears the write pipeline, so a transfer
                               there completed its handshake and was lost, against the
                               rule that no port accepts a transfer while the logic behind
                               it is in reset.
=======  ====================  =============================================================

Routing, timing and the bench have called for no other change. A later RTL
change needs a reason from a report, a review finding or a failing test, and is
listed in this table.

Release 1.2 changes the function after release as ECO 1 (section 17). The RTL of
release 1.1 stays as it is, and the change is a patch applied to a copy.
Release 1.4 changes it again as ECO 2 (section 18), with its patches applied
after ECO 1's.

17. Release 1.2: ECO 1
======================

17.1 Change
-----------

A swap whose dsp side never answers, because dsp_clk is stopped, leaves the tap
port blocked, and in release 1.1 the register port showed nothing of it. ECO 1
adds STATUS bit 0 (TAP_BUSY) and raises the revision in ID[15:8] from 0x01 to
0x02, as given in the Stallion-EQ Interface, sections 6.2 and 6.4. No other
register changes.

17.2 Logic
----------

``eq_tap_update`` gains one register on the ungated tap_clk that holds the
inverted port ready, with no logic after it. ``eq_regs`` takes it through an
``eq_sync`` synchronizer (``u_busy_sync``) on the ungated reg_clk into the
STATUS read. The crossing is bounded to one dsp_clk period (0.941 ns), like every
other crossing. A register behind ``u_port_gate`` or ``u_write_gate`` would be
clocked only by accepted transfers, and none is accepted while a swap is
outstanding, so all three new registers sit on ungated clocks.

The change is kept as patches under ``eco/eco1``, for the RTL, the crossing
constraint and the testbench. ``make eco1`` applies them to a copy in the build
folder and fails if one does not apply exactly.

17.3 Physical ECO
-----------------

ECO 1 is a script on release 1.1's final database, which ``make`` still rebuilds
exactly. The stages are:

=========  ====================================================================
Stage      Work
=========  ====================================================================
edit       The logic patch at the inputs of ``reg_rdata`` bits 0, 8 and 9, from
           the existing read-accept, ID and STATUS decode terms and the new
           synchronizer output. New cells are placed in free sites next to their
           loads with every existing cell locked. The new flops join the nearest
           ungated leaf net of their clock and are stitched next to a scan
           neighbour on that leaf.
eco_route  Only the nets whose pins changed are routed again, with every other
           net held.
spef       Extraction in a session that writes no database.
repair     Setup and hold repair on those parasitics, with the hold margin of
           the ECO stage (5 ps at FF).
eco        The nets that repair changed are routed the same way.
fill       Fill and decap cells, as in release 1.1.
=========  ====================================================================

17.4 Sign-off
-------------

ECO 1 has its own sign-off configuration with the block's limits. Its frozen
table starts from release 1.1's final database and keeps ports, pins, pin order,
outline, placement and the clock tree, with the three new flops as the only new
clock sinks. Its goals are no cell moved, at most 40 cells added and 20 removed,
and at most 60 nets routed again (24 touched by the edit, with room for hold
cells and for nets that the router must add). Every target of section 14 is
measured again on the ECO database.

17.5 Verification
-----------------

The testbench of release 1.1 stays as it is, and ECO 1's bench is a patch on
it. Its two new runs, and the rule that every STATUS read of every run is
checked against, are given in the table below.

=======================  ==================================================================
Run                      Content
=======================  ==================================================================
test=tap_busy            STATUS reads around 16 swaps under traffic, some back to back.
                         Four swaps with dsp_clk stopped, before the swap or inside the
                         handshake, with TAP_BUSY read as 1 five times over about 0.5 us
                         and the ID, unmapped addresses and every count read during the
                         stop. dsp_clk then runs again, the swap completes and the bit
                         returns to 0. A write of 1 to bit 0 is ignored, bit 1 still
                         clears PARITY_COUNT1, and ID reads 0x5345_0202.
test=tap_busy_resets     tap_rst_n alone and reg_rst_n alone in the middle of swaps, with
                         a read in the first cycle that the port accepts after release, and
                         all three resets in three release orders.
Every run                A STATUS read may show any level of the readies between 50 ns and
                         two reg_clk periods before the edge that accepts it, and exactly
                         that level when the readies did not change in that span.
=======================  ==================================================================

Twelve hand mutants of the ECO lines (``tests/cases/eco1_mutants``) are each
caught by the patched bench, and the ECO configuration plants three faults: the
bit read without the synchronizer, the busy register behind ``u_port_gate`` and
the busy register on a gated clock leaf.

18. Release 1.4: ECO 2
======================

18.1 Change
-----------

Carrier recovery must ignore the equalized output while the adaptation engine
reloads all 64 matrices after a retrain, and release 1.3 gives it no sign of a
reload. ECO 2 adds the register CONTROL at 0x00C (read and write, 0 after
reg_rst_n). While its bit 0, OUT_MUTE, is 1, out_valid is held low on both
lanes. Both lanes take the same synchronized bit, so they switch at the same
dsp_clk edge and no pair of vectors is muted on one lane only.

The mute acts on the valid alone. Stage E6 still loads every served vector, so
while OUT_MUTE is set, out_data and out_index change with out_valid low, and a
muted vector with a clipped output still adds 1 to the SAT_COUNT of its lane.
The latency stays 7 cycles, and lane 1 vectors are still dropped for parity as
in section 3. A read of CONTROL returns OUT_MUTE in bit 0. The other bits read 0
and ignore writes.

The revision in ID[15:8] goes from 0x02 to 0x03, so ID reads 0x5345_0302 at
LANES = 2 and 0x5345_0301 at LANES = 1. No other register changes. The
Stallion-EQ Interface, sections 6.2 and 6.5, gives the register and its rules
at the pins.

18.2 Timing of the mute
-----------------------

A write to CONTROL accepted at a reg_clk edge takes effect at the south pins
within 50 ns, both when it sets OUT_MUTE and when it clears it. This is the
window of the other register-port rules, so a testbench needs only one. The
table below adds up the longest path from the accepting edge to the first
vector that follows the new setting.

===========================================  ======================================
Step                                         Longest time
===========================================  ======================================
OUT_MUTE register to the first               0.941 ns, the crossing bound
synchronizer flop
First dsp_clk edge that holds the new level  1 cycle, and 1 more when the first
                                             flop resolves late
Second synchronizer flop                     1 cycle
``valid_out`` register of rows 3 and 4       1 cycle
Total                                        4 cycles and 0.941 ns, 4.7 ns
===========================================  ======================================

The clock insertion delays and the clock-to-output delay add less than 1 ns,
so the new setting is driven at the pins less than 6 ns after the accepting
edge, and 50 ns leaves a wide margin. At the earliest, out_valid changes at the
third dsp_clk edge after the accepting edge. Both lanes read the output of one
synchronizer, so the vectors at the pins in one cycle always follow the same
setting on both lanes.

18.3 Resets and test modes
--------------------------

reg_rst_n clears OUT_MUTE with the rest of the register file, so reg_rst_n
alone unmutes the outputs, also in the middle of a reload. dsp_rst_n and
tap_rst_n leave OUT_MUTE as it is. While dsp_rst_n is asserted out_valid is low
in any case, and after its release the mute applies as before. The two
synchronizer flops have no reset, like every ``eq_sync``, and follow OUT_MUTE
within three dsp_clk edges. The power-up reset clears OUT_MUTE at most 40 ns
after the pins fall, 20 ns before the end of its 60 ns overlap, so the first
vector served after a power-up reset is not muted.

After power-up OUT_MUTE is undefined until reg_rst_n is applied. After scan the
flop keeps the value shifted into it until reg_rst_n or a write, so reg_rst_n
is required after scan, as it is for every other register.

The mute covers a reload only when software uses it. Software sets OUT_MUTE
before it reloads the matrices and clears it after the last swap has completed.
Vectors that leave before OUT_MUTE is first written, after power-up or after
scan, come from undefined matrices as in release 1.3. Software of releases 1.2
and 1.3 never writes CONTROL, so OUT_MUTE stays 0 from the power-up reset on and
that software sees its output as before.

18.4 Logic
----------

``eq_regs`` gains one register on the ungated reg_clk that holds OUT_MUTE. It
loads reg_wdata[0] at an accepted write to 0x00C, is cleared by the
synchronized reg_rst_n and drives the CONTROL read term and, with no logic after
it, the synchronizer ``u_mute_sync``, an ``eq_sync`` on the ungated dsp_clk in
the top level. The synchronized bit goes to every ``eq_row_mac`` as the input
``mute``, where it masks the input of ``valid_out``, so the register loads
valid_e5 and not mute. The mask sits ahead of the register so that out_valid
stays a register output and the RTL and the edited netlist agree register by
register. Only rows 3 and 4 drive out_valid, and synthesis removes the unused
``valid_out`` registers of the other rows with their masks, as before. The E6
load enable and the saturation flag are not changed. ID bit 8 now reads 1.

The crossing from reg_clk to dsp_clk is bounded to one dsp_clk period
(0.941 ns) with its hold check cut, like every other crossing. The change is
kept as patches under ``eco/eco2``, for the RTL, the crossing constraint and
the testbench, and they apply on top of ECO 1's patches under the same rule
that each applies exactly.

18.5 Physical ECO
-----------------

ECO 2 is made on release 1.3's final database from release 1.3's spare cells
alone (Stallion-EQ Integration Notes, section 12). Every cell keeps its place
and master, and only metal and via layers change. The edit takes 20 spares:
the OUT_MUTE flop from the reg_clk leaf pair nearest its pins, the two
synchronizer flops from the dsp_clk leaf pair of the leaf between the two
lanes' valid registers, one BUFx4f halfway along the 165 um crossing, and 14
gates from the register file and grid groups. Each lane's mask is one NAND of
the dsp reset and the inverted synchronized mute, in front of the existing
gate at the D input of ``valid_out``. The three flops join chains 11 and 4
next to flops of their own leaves. The 49 nets that the edit lists are routed
on M2 to M4 with every other net held, and 3 held nets beside new spacing
markers are routed again in a second round. ECO 2's run record gives the
figures.

18.6 Verification
-----------------

ECO 2's bench is a patch applied after ECO 1's bench patch. The bench has
twelve runs at most, so its four new sequences follow four existing runs
(``+then=``), after all three resets are applied again. The mute is also
checked at every dsp_clk edge of every run: both lanes show the same level,
a change shows no earlier than the third dsp_clk edge after the accepting
reg_clk edge and no later than 50 ns after it, and each muted vector is
compared for data and index at the normal latency and counted if clipped. The
table below gives the runs that changed.

=====================================  ==========================================================
Run                                    Content
=====================================  ==========================================================
Release 1.3's runs                     As in sections 15 and 17.5, with ID read as 0x5345_0302.
                                       The list of unmapped addresses holds 0x40C in place of
                                       0x00C, so these runs never write CONTROL.
test=registers, then mute              CONTROL after reset, bit 0 read back, other bits ignored,
                                       the twelve addresses one bit away from 0x00C, 32 set and
                                       clear rounds under full-rate traffic on both lanes, and a
                                       write and read with dsp_clk stopped.
test=reset_alone, then mute_resets     reg_rst_n with the mute set (unmutes), dsp_rst_n and
                                       tap_rst_n with the mute set (kept), all three together,
                                       and scan shift followed by reg_rst_n (unmuted).
test=counters, then mute_outputs       All 872 golden records with the mute set over the middle
                                       third, the three counts equal to the golden totals, and
                                       random traffic with parity drops and clipping, muted then
                                       unmuted.
test=tap_busy_resets, then             All 64 matrices reloaded under traffic with the mute set
mute_reload                            and cleared after the last swap, and a second reload
                                       with reg_rst_n halfway through.
=====================================  ==========================================================

Nineteen hand mutants of the ECO lines (``tests/cases/eco2_mutants``) are each
caught by the patched bench. ECO 2's sign-off configuration plants four
faults, given in section 15.

19. Release 1.5: 1.25 GHz speed grade
=====================================

Release 1.5 is the block of release 1.4 closed again at dsp_clk 1.25 GHz
(0.800 ns), for a product variant whose carriers are sampled at 80 GS/s, which
is 1.25 GHz over 64 subcarriers. It is a new base. Synthesis, placement, clock
tree, routing and spare cells are all made again from release 1.4's function,
in release 1.4's outline and with its pins and macro places, so that the grade
fits between the same neighbours. Release 1.4 stays the 1.0625 GHz grade, and
its database, views and sign-off configurations do not change. The grades are
told apart by part number and not by a register, so ID reads 0x5345_0302 in
both.

19.1 Kept and changed
---------------------

The grade changes only what the faster clock forces. The table below gives
each item in which the grades differ, followed by the items that the grade
keeps for the chip and the neighbours.

==============================  ==============================  ========================================
Item                            Release 1.4, 1.0625 GHz         Release 1.5, 1.25 GHz
==============================  ==============================  ========================================
dsp_clk in func                 0.941 ns                        0.800 ns
Internal stage budget at SS     913 ps                          772 ps
Crossings and reset inputs      Bounded to 0.941 ns             Bounded to 0.800 ns
Gray-coded count bits           0.841 ns into reg_clk           0.700 ns into reg_clk (section 19.4)
Macro power assumption          2 mW per macro                  2.353 mW per macro (2 mW x 1.25 /
                                                                1.0625)
Power grid                      Section 10                      Strengthened from the grade's IR map
                                                                (section 19.3)
Spare cells                     Release 1.3's, 20 of them       The same plan on the grade's own
                                taken by ECO 2                  database (section 19.5)
Function and ID                 Release 1.1's RTL with the ECO  Kept, with a grade RTL patch only as
                                1 and ECO 2 patches, ID         section 19.2 allows
                                0x5345_0302
Latency and throughput          7 cycles, one vector per lane   Kept
                                per clock
Reset minimum lengths           Section 6, dsp_rst_n 8 cycles   Kept in cycles, so dsp_rst_n takes 6.4
                                (7.5 ns)                        ns
Ports, pins and pin order       Section 8.3                     Kept
Outline                         Die 314.064 x 64.530 um         Kept
Macro places and orientation    Section 8.1                     Kept
M7 feed points                  Section 10                      Kept
Modes and other clocks          func, shift at 10 ns on 12      Kept
                                chains, tap_clk 2.0 ns,
                                reg_clk 10 ns
Uncertainty, OCV, corners       28 ps and 8 ps, 5%, SS and FF   Kept
dsp_clk skew and insertion      80 ps or less, 320 to 350 ps    Kept
                                at SS
Clock-pin slew                  Under 60 ps at TT               Kept, and reported at SS and FF as well
Hold at FF, both modes          +4.6 ps or more                 Kept
SLVT cells                      32% of cells or less            Kept, and none on a path with less than
                                                                20 ps of hold slack at FF
Straps and IR drop              25% of the M6 and of the M7     Kept
                                tracks, 3% per rail
Data port budgets               in_* 375 ps, out_* 425 ps,      Kept in absolute time
                                tap_wr_* and tap_swap_* 1.0
                                ns, reg_* 5.0 ns
Scan port budgets in func       0.376 ns each way on chains 0   Kept
                                to 9
==============================  ==============================  ========================================

The data port budgets are set by the neighbours' launch and capture logic and
by the wires across the abutment, so they stay in absolute time. Scaled with
the period, they would give this block time that the neighbours do not give
up. The scan ports of chains 0 to 9 keep their functional budget of 0.376 ns,
which is 40% of release 1.4's period and not of 0.800 ns, because the
tester-side logic that drives them is no faster in this grade.

The latency stays 7 cycles. The reserved eighth cycle stays unused, so carrier
recovery aligns the same way at both grades and the locked testbench counts 7.

19.2 Timing budget
------------------

At 0.941 ns the worst setup path of release 1.4, from an E3 Booth digit into
an E4 carry-save register, has +81.7 ps at SS (run S). With its uncertainty and
OCV it therefore takes about 859 ps, and at 0.800 ns about 59 ps, 7% of that
path, must come out. The means below are taken in this order, and the worst
setup slack of each pipeline path group is reported after synthesis,
placement, the clock tree and routing, so that each means is judged at the
stage where it acts.

1. Synthesis at 0.800 ns, so that ABC maps the compressor levels for delay.
2. SLVT cells and upsizing on the critical cones from E3 to E4, E4 to E5 and
   E5 to E6. Release 1.4 has 1.3% SLVT cells against the bound of 32%. A
   faster cell also shortens the hold paths through it, so SLVT is kept off
   every path whose hold slack at FF is below 20 ps. Hold is then repaired as
   in release 1.1, with HB4xp67 delay cells.
3. Timing-driven placement that keeps the slices and regions of section 8.
4. Only where a stage-to-stage path still misses after these, an RTL patch of
   the grade moves compressor levels between E4, E5 and E6. The patch keeps
   the pins, the latency and every register outside the arithmetic rows, and
   it keeps the carry out of bits 3 to 0 registered in E5 and added at E6.

That carry cannot be dropped, because the two rows of bits 16 to 4 do not hold
the whole sum. If both carry-save rows hold 8, for example, their sum is 16 and
the result after the shift is 1, but bits 16 to 4 of both rows are 0, so an add
of those bits alone gives 0.

The table below gives the stage budgets at 0.800 ns, counted as in section
11.4, with the neighbours' clocks and this block's tree at 350 ps and the
values for a tree at 320 ps in parentheses.

======================  ==================================  ============================================
Path                    Budget                              Planned use
======================  ==================================  ============================================
in_* pins to E0         800 - 375 = 425 ps, less 28 ps      Input wires from the north centre to E0
                        gives 397 ps (367 ps)               below the band
E0 to E1                772 ps                              Parity, steering, one 32:1 active-bank
                                                            lookup per group
E1 to E2                772 ps, less up to 40 ps for the    Broadcast over up to 156 um, buffered on M4
                        early macro clock                   and M5, and macro setup of 55 ps (estimate)
E2 to E3                772 ps, plus up to 40 ps for the    Macro access of 240 ps (218 ps typical +
                        early macro clock                   10%, estimate), crossbar and channel wire,
                                                            about 360 ps in all (estimate)
E3 to E4                772 ps                              Booth partial products and three compressor
                                                            levels, release 1.4's worst path
E4 to E5                772 ps                              Two compressor levels with the constant row,
                                                            carry out of bits 3 to 0
E5 to E6                772 ps                              13-bit carry-propagate add with that carry
                                                            in, clip test, saturation
E6 to out_* pins        800 - 425 = 375 ps, less 28 ps      Output wires from E6 at the south edge
                        gives 347 ps (377 ps)
E6 to out_* pins, hold  8 ps (38 ps) of minimum delay for   As in section 11.4
                        the neighbour
======================  ==================================  ============================================

The macro read path from E2 to E3 is the one that no Vt swap shortens, because
the macro's access is fixed. At about 0.36 ns it keeps a wide margin as long as
the coefficient registers stay at the channel mouths.

The port paths lose the whole 141 ps by which the period shrinks. Release 1.4
keeps the port paths of release 1.1, whose worst setup margins at SS were
191.5 ps on the inputs (in_data[4]) and 309.0 ps on the outputs (Stallion-EQ
Integration Notes, section 6.3). The same paths would keep about 50 ps and
168 ps at 0.800 ns, so the input side is the tighter one. In release 1.4
every in_* input drives an HB4xp67 for hold, which takes about 67 ps at SS, so
the input hold delay is the first place to look when input setup misses.

19.3 Power and IR drop
----------------------

The estimate scales the power of the cells with dsp_clk, and the assumed
power of the macros with their read clock. The table below gives it at
1.25 GHz beside release 1.4's sign-off figures, with the current per VDD feed
point at the typical corner's 0.70 V and the VDD drop that release 1.4's grid
would give in proportion to the current.

================================  ====================  ============================================
Figure                            Release 1.4, run S    Estimate at 1.25 GHz
================================  ====================  ============================================
Standard cells                    37.8 mW               44.5 mW (x 1.25 / 1.0625), plus the leakage
                                                        of added SLVT cells and the upsizing
Macros                            32.0 mW (16 x 2 mW)   37.6 mW (16 x 2.353 mW)
Total                             69.8 mW               About 83 to 86 mW
Current per VDD feed point        6.2 mA                7.4 to 7.7 mA
VDD drop on release 1.4's grid    2.64%                 About 3.14 to 3.25%, over the 3% bound
================================  ====================  ============================================

The grid is therefore strengthened from the IR map of the grade's first routed
database, at the layers and vias where the drop accrues. The feed points stay
where section 10 places them, and the straps stay within 25% of the M6 and of
the M7 tracks. M6 has little room left, because its straps take 21.8% of its
tracks and would take 26.6% at the kit's widest 0.544 um (section 11.5). The
M7 straps are already at that width, so M7 can only gain straps. Every feed
point must still land on an M7 strap of its own net, and the VSS points lie
5 um east of the VDD points on the same 40 um pitch. A uniform pitch per net
must therefore divide 40 um but not 5 um. Within the 25% bound this leaves the
present 10 um and a denser 8 um, which would take about 18% of the M7 tracks.
A denser M5 pitch
and more vias at the strap crossings are bound by no share limit, but every
M5 strap takes a track from the vertical signal routing. IR drop and strap
share are judged on the grade's final routed database at the workload's
power at 1.25 GHz.

The grade's grid differs from section 10 as follows: M5 straps every 2.16 um in place of 2.7 um, over the rows and the macros alike, and M6 straps 0.544 um wide every 5.94 um in place of 0.416 um every 5.4 um; M7, the M7 pins and the feed points are unchanged.
Run G5 gave 83.61 mW on the workload, a static IR drop of 2.57% on VDD
and 2.77% on VSS, and a strap share of 24.1% on M6 and 14.3% on M7.

19.4 Gray count bound
---------------------

Each event count crosses from dsp_clk to reg_clk as 16 Gray-coded bits, each
into its own two-flop synchronizer (section 5.4). A sample is true only while
the bits reach the synchronizers in the order in which they change. Two steps
of one count can fall on consecutive dsp_clk edges, 800 ps apart. The
crossing bound is set with ``-ignore_clock_latency``, so it leaves out the
clock arrival at the launching flops, which may differ by up to the 80 ps
skew. A bit of the later step can then reach its synchronizer before a bit of
the earlier one. The table below works through such a case for a count that
steps from 0 to 1 at edge A and from 1 to 2 at edge B, with times from edge A
at the clock root.

==========  ======================================================================
Time (ps)   Event
==========  ======================================================================
0           Edge A. The count steps from 0 (Gray 00) to 1 (01), so bit 0 rises.
40          Bit 0 leaves its flop, whose clock arrives 40 ps late.
760         Bit 1 leaves its flop for edge B, at which the count steps from 1 to 2
            (11). Its clock arrives 40 ps early.
810         Bit 1 reaches its synchronizer over a 50 ps route.
820         Bit 0 reaches its synchronizer over a 780 ps route.
==========  ======================================================================

A reg_clk edge between 810 and 820 ps samples 10, the Gray code of 3, and a
later one samples 2, so the count read over the register port runs 0, 3, 2.
Both routes meet a bound of 0.800 ns.

The earlier bit has arrived at most the skew plus the bound after edge A, and
the later bit cannot leave before edge B, one period later. Order is therefore
kept when the bound is less than the period less the skew, and 20 ps of that
is held back as margin::

    bound = period - skew - margin = 800 - 80 - 20 = 700 ps

Every Gray count bit is bounded to 0.700 ns from the clock pin of its flop to
reg_clk, on top of the 0.800 ns bound of every crossing. Under it the 780 ps
route of the case above fails timing. The rule holds at either period. At
release 1.4's 0.941 ns it gives 941 - 80 - 20 = 841 ps, and release 1.4's
constraints bound the same 64 bits to 0.841 ns, on top of its 0.941 ns
crossing bound. The other crossings carry levels whose bits have no order to
keep, or the held swap index, which is stable while it is read, so they keep
one period.

19.5 Spare cells
----------------

The grade carries the spare plan of release 1.3 (Stallion-EQ Integration
Notes, section 12) on its own database. The 54 groups keep their kinds,
masters and placement rules: 32 grid groups, 16 channel groups, and two each
at the register file, the tap write pipeline and input staging. Each holds one
TIELOx1 and 16 RVT spares, and each channel group two more HB4xp67. A leaf
pair of two SDFHx1 and a TIELOx1 stands at the driver of every ungated
register leaf of each clock. The leaves are those of the grade's own tree, so
the number of leaf pairs, and with it the spare count of 950 cells in groups
plus three for each leaf, follows from that tree. The grade holds 1,097 spares in 103 groups, with 49
leaf pairs (13 on dsp_clk, 18 on tap_clk, 18 on reg_clk). Since no layer of
the grade is kept, the spares are placed on the clock tree's database before
any wire exists and routed with the logic, each within 7.8 um of its group's
point.

19.6 Verification
-----------------

The grade reuses the flow's stage scripts with its own constraints
(``constraints/1250``), its own build folder (``build/1250``) and the settings
that the period requires. Its sources are release 1.4's, with a grade RTL
patch only if section 19.2 comes to one. It has its own sign-off
configuration with the limits of section 19.1. The table below gives the
checks made on the grade.

======================  ==========================================================================
Check                   Content
======================  ==========================================================================
Testbench               Every run of release 1.4's bench, with the ECO 1 and ECO 2 bench patches,
                        on the RTL at dsp_clk 0.800 ns. test=workload must give one vector per
                        lane per clock, and every run a latency of 7 cycles.
Coverage and mutants    As for release 1.4, on the grade's sources.
Equivalence             Sign-off's equivalence and RTL checks on the grade's synthesized and final
                        netlists.
Timing                  Setup at SS against 0.800 ns in func and hold at FF, in both modes, with
                        extracted parasitics and 5% OCV, and the crossing bounds of 0.800 ns and
                        0.700 ns.
Frozen                  Ports, pins, pin order and outline equal to those of release 1.4's final
                        database. The check keeps no cell or layer of release 1.4.
Floorplan check         Die, core, and every macro's origin and orientation equal to release 1.4's
                        final database. A copy with macro O5 moved east by one site must fail.
Spare checks            Release 1.3's spare table, clock-tree, floorplan, reach and placement
                        digest checks on the grade's spare table and final database, each with its
                        bad inputs.
SLVT and hold           No SLVT cell on a path whose hold slack at FF is under 20 ps. Release
                        1.4's database, built without that rule, is the bad input and must fail.
Leaf figures            Clock-pin slew and sink arrival of every clock leaf at SS, TT and FF.
                        Sign-off's own bar is 60 ps at TT.
Hand-off views          The six views under ``handoff/1250`` equal to a clean build's, and read
                        back within 2 ps as in release 1.4.
Faults                  The five faults of the table below, each turning its check from pass to
                        fail.
======================  ==========================================================================

The grade's RTL is release 1.4's, so its configuration plants ECO 2's four
faults of section 15. Each changes ECO 2's RTL patch and is built through the
grade's own source script, so each shows that the grade's bench and RTL checks
act on release 1.4's function as the grade builds it. The eight faults of
release 1.1 and the three of ECO 1 act on sources that the grade shares, and
their own configurations plant them in the same ``make signoff``. The grade
adds one fault in its constraints, because its review found a budget that
the period could pull along (Stallion-EQ Design Review, section 7, case G5).
The table below gives the faults.

==========================  ===========================================  ========  ===================
Patch                       Fault                                        Case      Caught by
==========================  ===========================================  ========  ===================
eco2_mask_after_register    Mute gate on out_valid after the valid       M3        RTL comparison
                            register
eco2_mute_one_stage         OUT_MUTE into dsp_clk through one flop       M3        RTL comparison
eco2_mute_gates_load        The mute also gates the E6 load              M4        test=counters, then
                                                                                   mute_outputs
eco2_mute_reset_one         OUT_MUTE reset to 1                          M5        test=workload
grade_scan_ports_scaled     Functional budget of the dsp_clk scan ports  G5        Sign-off constraint
                            scaled with the period to 0.320 ns                     check
==========================  ===========================================  ========  ===================

CI runs the grade's flow through global placement and scan stitching,
sign-off's early run on that placement, the grade's lock and design checks,
and the floorplan check of that placement with its moved-macro bad input. In
CI the macros are compared with release 1.1's placement from the same run,
whose macro places are release 1.4's.

Run G5 gave +17.8 ps of setup at SS and +7.1 ps of hold at FF, the worst of
both modes.
