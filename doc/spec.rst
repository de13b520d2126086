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
                                                                       steering, 64:1 active-bank lookup, read
                                                                       addresses, sample copies
Tap store                          ``eq_tap_store``, ``eq_tap_ram``    16 ``fakeregfile_64x64`` macros in group E
                                                                       (even indices) and group O (odd indices)
Tap-matrix crossbar                ``eq_crossbar``                     For each row, a 2:1 steer of the E and O
                                                                       words to each lane's coefficient register
Multiplier arrays and adder trees  ``eq_row_mac``                      One per lane and row (16 at LANES = 2), with
                                                                       eight 6x8 products, one carry-save tree,
                                                                       carry-propagate add, rounding, saturation
Tap update and registers           ``eq_tap_update``,                  Write pipeline and swap requester on tap_clk,
                                   ``eq_bank_control``, ``eq_regs``    swap receiver, ``active_bank`` and event
                                                                       counters on dsp_clk, register file on reg_clk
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
E1     Group read addresses and enables, lane         Parity check, lane-to-group steering, 64:1
       valid, index and samples                       lookup of ``active_bank``
E2     Read address inside each macro, and in each    Broadcast of addresses and samples along the
       ``eq_row_mac`` the lane's valid, index,        long axis, up to half the block length
       samples and index[0]
E3     Coefficient register (64 bits) and the         Macro access and the 2:1 crossbar
       lane's 48 sample bits in each ``eq_row_mac``
E4     Partial products in carry-save form            Radix-4 Booth recoding on the sample, first
                                                      compressor levels
E5     Sum as two carry-save rows                     Remaining compressor levels, with the
                                                      rounding constant 8 entered as one more row
E6     Output registers at the south pins             17-bit carry-propagate add, shift, saturation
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

Data-path registers have no reset and are clock gated by the valid of their
stage. Valids and other control registers reset synchronously. While a lane's
out_valid is low, its out_data and out_index hold their last values.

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

5. Tap update and swap
======================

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

6. Resets
=========

The three resets, dsp_rst_n, tap_rst_n and reg_rst_n, are active low and
asynchronous at the pins. Every flop resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. Each reset enters ``eq_reset_sync``, two flops on
the receiving clock, so assertion and release both take effect two or three
edges after the pin changes. tap_rst_n and reg_rst_n are also synchronized to
dsp_clk for the joint clears below. When test_mode is high the synchronizers are
bypassed by the pin.

A reset of one domain alone never changes which matrix is read. The table below
gives what each reset and each combination clears, and its minimum length. All
three clocks must run while a reset is asserted, and resets may be released in
any order.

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
                                                        and the swap receiver returns to idle.
                                                        Counters are kept.
dsp_rst_n and reg_rst_n     Each its own                As each alone.
tap_rst_n and reg_rst_n     Each its own                As each alone.
All three                   Asserted together for       As the pairs, and in addition the Gray event
                            60 ns (6 reg_clk cycles)    counters are cleared. This is the power-up
                                                        reset.
==========================  ==========================  ============================================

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
* The joint dsp and tap clear acts within about 3 ns of the start of the overlap, and the 32
  ns overlap leaves the tap-side synchronizers time to show the cleared bits
  before the tap port accepts a write.
* The counter clear acts within about 3 ns of the start of the overlap of all three. The
  cleared value then needs up to 3 reg_clk edges (30 ns) to pass the
  synchronizers while the register file is still in reset, so its bases follow
  it. The 60 ns overlap covers both.

Counters are never cleared by a pair of resets. A clear while reg_rst_n is high
would make the counts jump backwards under bases saved earlier and would send a
multi-bit change into the synchronizers.

The tap store contents are not reset. After power-up every subcarrier reads bank
0, which is undefined until the adaptation engine has written a matrix into bank
1 and swapped it. No port accepts a transfer while its own logic is in reset.
The cycles around each reset in which a port still refuses a transfer are given
in the Stallion-EQ Interface, section 8.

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
-ignore_clock_latency`` of one dsp_clk period (0.941 ns) or less and
``set_false_path -hold``. Every crossing is a two-flop synchronizer on a level,
a Gray-coded count or the swap handshake.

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
width, about 46 um. Slice k (k = 0 at the west end) holds E macro k and O macro
k, the crossbar for row k, and both lanes' ``eq_row_mac`` for row k. It drives
out_data bits [8k+7:8k] of each lane on the south edge directly below it.

The two macros of a slice stand at the north edge. E is placed in MY and O in
R0, so that their M4 pins face an 18 um channel between them. After 2 um halos
the channel holds 14 um of rows. The pair is 34.72 um wide and is centred in
its slice. Each macro's lower edge is at the largest multiple of 0.048 um that
keeps it inside the core, so its M4 pins lie on M4 tracks. The gaps between
pairs and at both ends carry a placement blockage over the height of the macro
band, because the short row pieces there would hold cells cut off from their
logic.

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

Pins are placed by a script from the port table. The table below gives the
placement rule for each edge. Pin counts and spans are derived in section 11.3.

=====  =====  ========  ===========================================================================
Edge   Layer  Pitch     Placement
=====  =====  ========  ===========================================================================
North  M5     0.096 um  Centred in the gap between macro pairs 3 and 4. From west to east:
                        in_data[47:0], in_index[5:0], in_valid[0], dsp_clk, dsp_rst_n, in_valid[1],
                        in_index[11:6], in_data[95:48].
South  M5     0.96 um   Lane l's bits [64l+8k+7:64l+8k] of out_data centred under the lane's half
                        of slice k. out_valid[0] and out_index[5:0] next to lane 0's bits of slice
                        3, out_valid[1] and out_index[11:6] next to lane 1's bits of slice 4, the
                        rows whose registers drive them.
West   M4     0.48 um   Centred on the edge. Scan group (scan_en, test_mode, scan_in[11:0]) to the
                        south, tap group to the north with tap_clk at its centre.
East   M4     0.48 um   Centred on the edge. scan_out[11:0] to the south, register group to the
                        north with reg_clk at its centre.
=====  =====  ========  ===========================================================================

The north rule needs a gap of at least 11 um between macro pairs 3 and 4. If a
later outline makes the slices narrower than 45.7 um, pairs 3 and 4 are moved
apart to keep it.

9. Clock plan
=============

dsp_clk enters at the north centre. One balanced tree, rooted just below the
macro band at the slice 3 and 4 boundary, drives the flops and the 16 macro rclk
pins. It is built with LVT buffers and clock wire estimates for M5. The table
below gives its targets at SS, measured by the project's own clock script over
every sink. The Measured column is filled from the run records.

=====================================  ============================  ========
Item                                   Target                        Measured
=====================================  ============================  ========
Skew over all sinks, macros included   80 ps or less
Insertion delay (mean arrival)         350 ps, tolerance +0/-30 ps,
                                       so 320 to 350 ps
Macro rclk arrival                     Up to 40 ps before the flop
                                       mean, within the skew
=====================================  ============================  ========

Both neighbours clock their port registers with an insertion delay of 350 ps. A
tree slower than that shortens the output window towards the south neighbour
and needs hold delay on the inputs. A tree faster than 320 ps shortens the input
window and needs hold delay on the outputs. Section 11.4 gives the figures. Sign-off times the ports
from the mean clock arrival at the port registers. The project's port check also
times in_* and out_* at SS against neighbour clocks that arrive 350 ps after the
edge at the dsp_clk pin.

The macro clock pins may be early because each macro input needs 50 ps of hold
(typical view, an estimate) and an early macro clock saves hold buffers. The
macro outputs gain the same time on the E2 to E3 path.

tap_clk enters at the west end and drives the write pipeline and all 16 wclk
pins along the macro band. reg_clk enters at the east end and drives the
register file. These two trees have no insertion target. Their ports are judged
from the mean arrival at the port registers.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``eq_clock_gate``. Their
enable is the stage valid and their SE input is scan_en or test_mode.

10. Power grid
==============

VDD and VSS are fed at M7 points and reach the cells through M6, M5 and the
follow-pin rails. Power and signals share M1 to M7. The table below gives the
strap layers and their starting geometry.

=====  ==========  ========  ==============  ============================================
Layer  Direction   Width     Pitch per net   Use
=====  ==========  ========  ==============  ============================================
M1     Horizontal  0.018 um  0.54 um         Follow-pin rails on every row boundary
M2     Horizontal  0.018 um  0.54 um         Follow-pin rails on every row boundary
M5     Vertical    0.120 um  4.8 um          Straps over rows and over every macro, whose
                                             supply pins are M4 bars
M6     Horizontal  0.416 um  6.4 um          Straps, VDD and VSS 3.2 um apart
M7     Vertical    0.672 um  8.0 um          Straps, VDD centres at x = 4.048 + 8m um and
                                             VSS at x = 8.080 + 8m um, on M7 tracks
=====  ==========  ========  ==============  ============================================

The feed points lie on a 40 um pitch for each net in two rows, 16 um and 56 um
above the core's south edge, so that no cell is more than about 20 um from a
row. Each point lands on an M7 strap of its own net, which works because the
8 um M7 pitch divides 40 um. The sign-off configuration lists exactly these
points as the power sources. The table below gives their coordinates for the
first outline, from the core's south-west corner.

=====  ==========================  =============================  ======
Net    y                           x                              Points
=====  ==========================  =============================  ======
VDD    16.000 um and 56.000 um     4.048 + 40n um, n = 0 to 9     20
VSS    16.000 um and 56.000 um     24.080 + 40n um, n = 0 to 8    18
=====  ==========================  =============================  ======

When the outline changes, the offsets and pitches stay and the rows of points
run to the east edge.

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

======================================  ===================================  ========
Item                                    Estimate                             Measured
======================================  ===================================  ========
Cells after synthesis                   about 40,000
Flip-flops                              about 7,800
Macro inputs needing hold buffers       1,248 (16 x 78, wmask tied high)
Hold buffers                            about 3,700 (typical macro view)
Placed cells with scan, tree and hold   55,000 to 60,000
Standard-cell area                      about 9,500 um2
Macro area                              3,744 um2 (16 x 234 um2, LEF)
Total cell and macro area               about 13,240 um2
Placed cells at LANES = 1               about 30,000
======================================  ===================================  ========

LANES = 2 stays nearest the planned 50,000 cells and is kept unless trial
synthesis shows otherwise.

11.2 Outline
------------

At 48% starting utilization the core needs about 13,240 / 0.48 = 27,590 um2. At
5:1 that is about 74.3 um by 371.4 um. The core height is rounded to a whole
number of 0.27 um rows and the width to a whole number of 0.054 um sites. The
table below gives the first outline, which is recomputed from the first
synthesis and fixed at RTL freeze. The die outline equals the core.

=====================================  ===========================================  ========
Item                                   First outline                                Measured
=====================================  ===========================================  ========
Core height                            74.25 um (275 rows)
Core width                             371.25 um (6,875 sites)
Aspect ratio                           5.00
Core area                              27,565 um2
Utilization, whole core                48.0%
Slice width                            46.41 um
Gap between macro pairs                11.69 um (5.84 um at each end)
Macro band depth                       30 um (28 um macro, 2 um halo)
Row area                               about 19,790 um2 (full rows below the band,
                                       plus 8 channels of 14 x 30 um)
Utilization, row area                  about 48%
=====================================  ===========================================  ========

11.3 Pins
---------

The table below counts the pins of each edge from the port list at LANES = 2 and
checks that they fit with the pitches of section 8.3.

=====  ==================================================  =====  ===============================
Edge   Ports                                               Pins   Span
=====  ==================================================  =====  ===============================
North  in_valid 2, in_index 12, in_data 96, dsp_clk,       112    10.75 um, in the 11.69 um gap
       dsp_rst_n
South  out_valid 2, out_index 12, out_data 128             142    At most 15 pins (14.4 um) under
                                                                  each 23.2 um half slice
West   tap_clk, tap_rst_n, tap_wr_* 74, tap_wr_ready,      99     47.5 um of 74.25 um
       tap_swap_* 7, tap_swap_ready, scan_en, test_mode,
       scan_in 12
East   reg_clk, reg_rst_n, reg_req, reg_write, reg_addr    93     44.6 um of 74.25 um
       12, reg_wdata 32, reg_ack, reg_rdata 32, scan_out
       12
Total                                                      446
=====  ==================================================  =====  ===============================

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
in_* pins to E0         941 - 375 = 566 ps, less       Input wires from the gap to E0 below the band
                        28 ps gives 538 ps (508 ps)
E0 to E1                913 ps                         Parity, steering, 64:1 active-bank lookup
E1 to E2                913 ps, less up to 40 ps       180 um broadcast to the outer slices, 100 to
                        for the early macro clock      150 ps with repeaters, and macro setup of
                                                       55 ps (50 ps typical + 10%, estimate)
E2 to E3                913 ps, plus up to 40 ps       Macro access 240 ps (218 ps typical + 10%,
                        for the early macro clock      estimate), crossbar and channel wire, about
                                                       350 ps in all (estimate)
E3 to E4                913 ps                         Booth recoding, first compressor levels
E4 to E5                913 ps                         Remaining compressor levels, rounding row
E5 to E6                913 ps                         17-bit carry-propagate add, shift, saturation
E6 to out_* pins        941 - 425 = 516 ps, less       Output wires from E6 at the south edge
                        28 ps gives 488 ps (518 ps)
E6 to out_* pins, hold  8 ps (38 ps) of minimum        Clock-to-output of E6 and the output wire
                        delay for the neighbour
Macro input hold (FF)   50 ps + 8 ps, less up to       About 29 ps from a flop at zero skew
                        40 ps early macro clock        (estimate), hold buffers for the rest
======================  =============================  =============================================  ========

11.5 Power grid budgets
-----------------------

A track counts as taken when a strap, grown by its layer's minimum spacing,
covers the track's centre line. The table below gives the strap share of the
starting geometry of section 10.

=====  ==========  ================  ==========  =====  ========
Layer  Track       Tracks per strap  Share       Limit  Measured
       pitch
=====  ==========  ================  ==========  =====  ========
M5     0.048 um    3                 6%          none
M6     0.064 um    7                 14%         25%
M7     0.064 um    11                17.6%       25%
=====  ==========  ================  ==========  =====  ========

Static IR drop is judged at the corner that sign-off uses for power, the typical
corner at 0.70 V, where 3% is 21 mV. The workload's power is not known before
the first placed run. The grid is sized for about 62 mW (32 mW of macros and
about 30 mW of cells, an estimate), which puts about 4.4 mA on each VDD point.
The table below shares the 3% between the parts of the grid.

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
The table below gives the chains.

======  =======  ===================================  ========
Chains  Clock    Flops per chain                      Measured
======  =======  ===================================  ========
0 to 9  dsp_clk  about 710 (estimate)
10      tap_clk  the tap_clk flops, about 300
                 (estimate)
11      reg_clk  the reg_clk flops, about 400
                 (estimate)
======  =======  ===================================  ========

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
from the run records.

=======================================  ============================================  ========
Target                                   Value                                         Measured
=======================================  ============================================  ========
dsp_clk                                  1.0625 GHz at SS, 0.63 V, 100 C, 5% OCV,
                                         hold also at FF
Latency                                  7 cycles, fixed (limit 8)
Throughput                               1 vector per lane per clock
dsp_clk skew                             80 ps or less
dsp_clk insertion delay                  320 to 350 ps at SS
SLVT cells                               32% of cells or less
Strap share                              25% or less of M6 and of M7 tracks
Static IR drop                           3% or less per rail
Outline                                  5:1 from 48% starting utilization
M8, M9 and their vias                    No shape
=======================================  ============================================  ========

The testbench prints ``FIGURE vectors_per_lane_clock`` from a sustained
workload on both lanes and ``FIGURE latency_cycles`` from every run.
