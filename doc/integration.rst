=============================
Stallion-EQ Integration Notes
=============================

1. Design
=========

Stallion-EQ is one slice of a dual-carrier 8x8 real-valued MIMO equalizer, and
the chip holds 32 of them. Each of its two lanes takes a vector of eight 6-bit
samples and a 6-bit subcarrier index per dsp_clk cycle on the north edge and
returns eight 8-bit equalized samples on the south edge 7 cycles later, with
no stall. The adaptation engine writes coefficients and swaps matrices over the
west edge on tap_clk, and a register port on the east edge reads counts and the
active banks on reg_clk. The Stallion-EQ Specification gives the design and the
Stallion-EQ Interface gives the ports, protocols and registers.

The block is one flat level, ``stallion_eq``, built on ASAP7 with a seven-metal
stack derived from the kit, at dsp_clk 1.0625 GHz (0.941 ns). It contains
16 ``fakeregfile_64x64`` register file macros and 47,851 placed standard cells
with 6,772.0 um2 of cell area, not counting taps, fill and decaps, of which
1,100 cells and 156.9 um2 are spare cells (section 12), 20 of them taken by
ECO 2 and the rest tied off. Coordinates
are in um from the die origin at the south-west corner.

These notes describe release 1.4, which is release 1.3 with ECO 2 made in
metal on its spares: the CONTROL register with the output mute and the ID
revision 0x03. Its placement, fill and clock tree are release 1.3's, and 20
of the 1,100 spares now serve the fix. Figures come from run S, ``make eco2``
on run P's database (the flow of commit 57ee944), unless another run is
named. The released views of section 9 are written from run W's rebuild of
that database, with the Gray count bound of section 8 in the constraints,
and release run Y (commit 368672b) wrote the same files; that rebuild is not
byte for byte run S's database (section 9). Release 1.3 was run P, ``make
spares`` at commit 3be24bd (release run R, commit 9ffb647); release 1.2 was run M, ECO 1 on release 1.1's
database (release run N, commit ae5285f); release 1.1 was run J, the flow of
commit e20d42e (release run L, commit 9d2b5c9), and release 1.0 was run D
(release run E). Figures of the earlier releases are kept where releases are
compared.

1.1 Release 1.4
---------------

ECO 2 adds an output mute to the register map. Its cells are taken from
release 1.3's spares, and only metal and via layers change (section 12). The
changes are:

* CONTROL (0x00C, read and write, 0 after reg_rst_n) holds out_valid low on
  both lanes while its bit 0, OUT_MUTE, is 1. Only the valid is masked, so
  out_data and out_index go on changing under the mute, and a muted vector with
  a clipped output still counts in SAT_COUNT. A write takes effect at the south
  pins within 50 ns. The Stallion-EQ Interface, sections 6.2 and 6.5, gives the
  register and its rules.
* ID[15:8] reads 0x03 (ID 0x5345_0302, or 0x5345_0301 at LANES = 1). Software
  that checks the ID for 0x5345_0202 of releases 1.2 and 1.3 must accept the
  new revision.
* reg_rst_n clears OUT_MUTE, so it unmutes the outputs, also in the middle of a
  reload. dsp_rst_n and tap_rst_n leave the bit as it is. Software that never
  writes CONTROL sees the outputs as in release 1.3.
* The bit crosses from one reg_clk register through a two-flop synchronizer on
  dsp_clk, bounded to 941 ps like the other crossings, which adds two timing
  exceptions from reg_clk to dsp_clk.

1.2 Release 1.3
---------------

Release 1.3 adds 1,100 spare cells in 104 groups and 104 tie nets, and
changes nothing else. Sign-off's frozen check confirms against release 1.2's
database that no cell moved, was removed or resized, that ports, pins, the
outline, placement, clock tree and logic are kept, and the project's wire
comparison confirms that only the tie nets differ and no clock net changed.
For the chip team:

* The function, register map (ID 0x5345_0202), scan chains and timing
  exceptions are release 1.2's. Test patterns of release 1.2 still apply.
* The spares are ``dont_touch``, tied low and drive nothing. Section 12
  gives the spare list and how a metal-only fix takes a spare.
* The views of section 9 were written again from the spare database. Their
  timing values differ from release 1.2's by at most 1.5 ps at SS, 1.1 ps at
  TT and 1.0 ps at FF, from the coupling of the tie wires, and their area
  grows by the spares' 157.0 um2.

The table below compares the main figures of release 1.2 and release 1.3.

=================================  ==========================  ==========================
Figure                             Run M (release 1.2)         Run P (release 1.3)
=================================  ==========================  ==========================
Placed standard cells              46,751                      47,851 (1,100 spares)
Standard cell area                 6,615.1 um2                 6,772.0 um2
Utilization of the core            53.7%                       54.5%
Setup at SS, func                  +82.3 ps                    +81.9 ps
Hold at FF                         +8.2 ps                     +8.2 ps
dsp_clk mean insertion, SS         332.2 ps                    332.3 ps
Total power, TT                    69.827 mW                   69.834 mW
Leakage power, TT                  30.40 uW                    30.54 uW
Static IR drop, VDD                2.64%                       2.64%
=================================  ==========================  ==========================

1.3 Release 1.2
---------------

ECO 1 changes the register map and adds three flops. Everything else of
release 1.1, the outline, pins, placement and clock tree included, is kept,
and sign-off's frozen check confirms it against release 1.1's database. The
changes are:

* STATUS (0x004) bit 0, TAP_BUSY, reads 1 while the tap readies are low, and
  ID[15:8] reads 0x02 (ID 0x5345_0202). The Stallion-EQ Interface, sections
  6.2 and 6.4, gives the register and its read rule. Software that checks the
  ID for release 1.1's 0x5345_0102 must accept the new revision.
* The bit crosses from one tap_clk register through a two-flop synchronizer on
  reg_clk, bounded to 941 ps like the other crossings, which adds two timing
  exceptions (section 8).
* Chain 10 has 312 flops and chain 11 357 (section 7.2). Chain 10 no longer
  inverts from scan_in[10] to scan_out[10], so test patterns of release 1.1
  must be generated again.
* 11 cells were added and 28 nets routed again. No hold cell was needed.

The table below compares the main figures of release 1.1 and release 1.2.

=================================  ==========================  ==========================
Figure                             Run J (release 1.1)         Run M (release 1.2)
=================================  ==========================  ==========================
Placed standard cells              46,740                      46,751
Standard cell area                 6,613.4 um2                 6,615.1 um2
Setup at SS, func                  +82.4 ps                    +82.3 ps
Hold at FF                         +8.2 ps                     +8.2 ps
Tap busy crossing at SS            n/a                         224.2 ps of 941 ps
dsp_clk skew over all sinks, SS    65.0 ps                     65.0 ps
Total power, TT                    69.8 mW                     69.8 mW
Static IR drop, VDD                2.64%                       2.64%
=================================  ==========================  ==========================

1.4 Release 1.1
---------------

Release 1.1 keeps the RTL, constraints, timing exceptions and the members and
lengths of the scan chains. The outline, pin positions, macro placement and
supply straps in run J's final DEF are those of run D. Release 1.1 changes the
following:

* Within each scan chain the flops are ordered by the clock gate that drives
  them (section 7.2).
* Hold is repaired with the kit's HB4xp67 delay cells instead of BUFx2
  buffers. The clock-tree stage repairs to a margin of 15 ps, global routing to
  14 ps and the ECO stage to 5 ps.
* The 16 macro read clocks are balanced into a window below the latest dsp_clk
  flop (section 5.1).
* The project's neighbour port check at FF places the neighbour clocks at
  350 ps scaled by this block's ratio of FF to SS insertion delay (section
  5.2).

The table below compares the main figures of the two releases. The slack is
sign-off's over both modes, and the skew is that of the project's clock check
of section 5.1.

=================================  =====================  ==========================
Figure                             Run D (release 1.0)    Run J (release 1.1)
=================================  =====================  ==========================
Placed standard cells              49,862                 46,740
Standard cell area                 6,777.4 um2            6,613.4 um2
Hold cells                         5,112, all BUFx2       1,970, of which 1,967
                                                          HB4xp67 and 3 BUFx2
Setup at SS                        +57.6 ps               +82.4 ps
Hold at FF                         +4.6 ps                +8.2 ps
dsp_clk skew over all sinks, SS    61.8 ps                65.0 ps
Total power, TT                    70.7 mW                69.8 mW
Static IR drop, VDD                2.68%                  2.64%
=================================  =====================  ==========================

2. Outline and keep-outs
========================

The block is a 5:1 rectangle with its long axis from west to east. The 16
macros stand in pairs along the north edge, one pair per slice of 38.988 um,
with the logic of each slice below its pair. The table below gives the outline.

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
Die                                    314.064 x 64.530 um
Core                                   311.904 x 62.370 um, 1.08 um in from each die
                                       edge
Rows                                   231 rows of 0.27 um, 5,776 sites of 0.054 um
Macros                                 8.36 x 28.0 um, lower edge at y = 35.424 um
Macro pair of slice k (k = 0 to 7)     E macro at x = 3.214 + 38.988k um in MY, O
                                       macro 26.360 um further east in R0
Macro halo                             2 um on each side
Channel in each pair                   18 um between the E and O macros
Placement blockages                    9, in the gaps between pairs and at both ends,
                                       from y = 33.424 um to the core's north edge
Macro routing blockage                 M1 to M4 over each macro
Top routing and supply layer           M7
=====================================  ===============================================

The north pins span 31.968 um at the centre of the edge, more than the 4.268 um
gap between pairs 3 and 4, so their M5 wires pass over macros O3 and E4.

The LEF abstract of section 9 obstructs M1 to M7 over the whole outline, so a
chip router sees no free track over the block. Routing over the block needs an
abstract that opens the tracks of section 4.3.

3. Pins
=======

3.1 Edges
---------

Pins are 0.024 x 0.192 um rectangles that touch the die edge, on M5 on the long
edges and on M4 at the ends. Positions below are pin centres read from the
final DEF. The table below gives each edge.

=====  =====  ====  ===========================  ===================================================
Edge   Layer  Pins  Span (um)                    Pitch and order
=====  =====  ====  ===========================  ===================================================
North  M5     112   x = 140.892 to 172.860,      0.288 um. From west to east: in_data bits 47 down
                    y = 64.434                   to 0, in_index bits 5 down to 0, in_valid[0],
                                                 dsp_rst_n, dsp_clk, in_valid[1], in_index bits 6
                                                 up to 11, in_data bits 48 up to 95.
South  M5     142   x = 2.076 to 311.964,        2.496 um inside each lane's half slice, 1.248 um in
                    y = 0.096                    the two half slices that also carry a lane's valid
                                                 and index. Each group rises in bit number from
                                                 west to east.
West   M4     99    y = 3.132 to 31.356,         0.288 um. From south to north: scan_in[0] to
                    x = 0.096                    scan_in[11], scan_en, test_mode, tap_rst_n,
                                                 tap_clk, tap_wr_valid, tap_wr_index, tap_wr_row,
                                                 tap_wr_data, tap_wr_ready, tap_swap_valid,
                                                 tap_swap_index, tap_swap_ready, each bus from bit
                                                 0.
East   M4     93    y = 3.996 to 30.492,         0.288 um. From south to north: reg_rst_n,
                    x = 313.968                  reg_clk, reg_req, reg_write, reg_addr, reg_wdata,
                                                 reg_ack, reg_rdata, scan_out[0] to scan_out[11],
                                                 each bus from bit 0.
=====  =====  ====  ===========================  ===================================================

The 446 signal pins and the VDD and VSS pins of section 4 make the 448 pins of
the abstract.

3.2 Lanes and status bits
-------------------------

On the north edge lane 0 lies west of dsp_clk and lane 1 east of it, each with
its lowest bits nearest the centre. The table below gives where each lane's
pins and the status bits sit.

=================================  =====  ===========================================
Pins                               Edge   Position (um)
=================================  =====  ===========================================
Lane 0: in_data[47:0],             North  x = 140.892 to 156.444
in_index[5:0], in_valid[0]
dsp_rst_n, dsp_clk                 North  x = 156.732 and 157.020
Lane 1: in_valid[1],               North  x = 157.308 to 172.860
in_index[11:6], in_data[95:48]
out_valid[0], out_index[5:0]       South  x = 119.052 to 126.540, west of lane 0's
                                          bits of slice 3
out_valid[1], out_index[11:6]      South  x = 177.516 to 185.004, west of lane 1's
                                          bits of slice 4
tap_wr_ready, tap_swap_ready       West   y = 29.052 and 31.356
reg_ack                            East   y = 17.820
scan_in[11:0]                      West   y = 3.132 to 6.300
scan_out[11:0]                     East   y = 27.324 to 30.492
=================================  =====  ===========================================

Slice k drives out_data bits [8k+7:8k] of lane 0 from the west half of its
width and bits [64+8k+7:64+8k] of lane 1 from the east half. The table below
gives the south pins of each slice.

=====  ============================================  ============================================
Slice  Lane 0 (x in um)                              Lane 1 (x in um)
=====  ============================================  ============================================
0      out_data[7:0], 2.076 to 19.548                out_data[71:64], 21.564 to 39.036
1      out_data[15:8], 41.100 to 58.572              out_data[79:72], 60.588 to 78.060
2      out_data[23:16], 80.076 to 97.548             out_data[87:80], 99.564 to 117.036
3      out_valid[0], out_index[5:0] and              out_data[95:88], 138.540 to 156.012
       out_data[31:24], 119.052 to 136.524
4      out_data[39:32], 158.028 to 175.500           out_valid[1], out_index[11:6] and
                                                     out_data[103:96], 177.516 to 194.988
5      out_data[47:40], 197.052 to 214.524           out_data[111:104], 216.540 to 234.012
6      out_data[55:48], 236.028 to 253.500           out_data[119:112], 255.516 to 272.988
7      out_data[63:56], 275.004 to 292.476           out_data[127:120], 294.492 to 311.964
=====  ============================================  ============================================

4. Power grid
=============

4.1 Straps
----------

VDD and VSS enter at M7 points and reach the cells through M6, M5 and the
follow-pin rails on M1 and M2. Seen from above, the block shows vertical M7
straps over its whole height and horizontal M6 straps below them. The table
below gives the upper strap layers.

=====  ==========  ========  =============  ===========================================
Layer  Direction   Width     Pitch per net  Position
=====  ==========  ========  =============  ===========================================
M5     Vertical    0.216 um  2.7 um         Over the rows and the macros
M6     Horizontal  0.416 um  5.4 um         VDD and VSS 2.7 um apart, 23 in all
M7     Vertical    0.544 um  10.0 um        VDD at x = 4.532 + 10n um and VSS at
                                            x = 9.532 + 10n um (n = 0 to 30), from
                                            y = 1.071 to 63.459 um
=====  ==========  ========  =============  ===========================================

The 31 M7 straps of each net are the VDD and VSS pins of the abstract.

4.2 Feed points
---------------

The chip feeds each net at M7 points on a 40 um pitch in two rows, 16 um and
56 um above the core's south edge. Each point lands on an M7 strap of its own
net, and sign-off uses these 32 points as its power sources. The table
below gives their coordinates.

=====  ===========================  =============================  ======
Net    y (um)                       x (um)                         Points
=====  ===========================  =============================  ======
VDD    17.080 and 57.080            14.532 + 40n, n = 0 to 7       16
VSS    17.080 and 57.080            19.532 + 40n, n = 0 to 7       16
=====  ===========================  =============================  ======

4.3 Tracks left for routing over the block
------------------------------------------

A track counts as taken when a minimum-width wire on it would overlap a strap
or come closer to it than the strap's spacing. The table below gives the share
that the straps take and leave, from the project's strap-share check on the
final database of run J, which gives the same shares as run D. The block's own
signal routing also uses 26,296 um of M6 and 440 um of M7 wire.

=====  ===========  ===================  ====================  =====
Layer  Track pitch  Taken by straps      Left                  Limit
=====  ===========  ===================  ====================  =====
M6     0.064 um     213 of 975, 21.8%    762 tracks, 78.2%     25%
M7     0.064 um     697 of 4,874, 14.3%  4,177 tracks, 85.7%   25%
=====  ===========  ===================  ====================  =====

4.4 Power and IR drop
---------------------

Power is taken by sign-off on the test=workload bench run in func mode at the
typical corner (0.70 V), with each macro counted as 2 mW because the macros
carry no power data. The IR drop is static, with ideal supplies at the 32 feed
points. The table below gives the figures of run J beside those of run D.

===========================  =========================  =========================
Figure                       Run D (release 1.0)        Run J (release 1.1)
===========================  =========================  =========================
Total power                  70.7 mW                    69.8 mW
Macros                       32.4 mW                    32.4 mW
Clock (sign-off's group)     10.5 mW                    10.6 mW
Leakage                      0.03 mW                    0.03 mW
Current per feed point       6.3 mA on average          6.2 mA on average
                             (101 mA over 16 points)    (99.8 mA over 16 points)
VDD drop                     2.68% (18.8 mV)            2.64% (18.5 mV)
VSS drop                     2.46% (17.3 mV)            2.43% (17.0 mV)
Limit                        3% per rail                3% per rail
===========================  =========================  =========================

In both runs the largest VDD drop is at macro O3 (x = 150.718, y = 49.344 um)
and the largest VSS drop at macro E4 (x = 163.346, y = 49.344 um). The limit of
3% is counted from the feed points down to the cell rails, and the block uses
2.64% of it. Any drop in the chip grid ahead of the feed points adds to these
figures, so the chip must share the limit out between the two levels.

The table below splits sign-off's power of each instance by the job of the
cell, from ``make power-groups`` on each run's final database. The clock
network is every cell that drives a net of a clock tree, clock gates included.
The macro row holds only the clock-pin power of the kit's Liberty, and the
2 mW of each macro comes on top of the total.

==================  ======================  ======================
Group               Run D (release 1.0)     Run J (release 1.1)
==================  ======================  ======================
Clock network       9.75 mW, 25.2%          9.90 mW, 26.2%
Registers           11.54 mW, 29.8%         11.63 mW, 30.7%
Hold cells          1.50 mW, 3.9%           0.38 mW, 1.0%
Other logic         15.57 mW, 40.2%         15.56 mW, 41.1%
Macros, Liberty     0.36 mW, 0.9%           0.36 mW, 0.9%
Total               38.71 mW                37.83 mW
==================  ======================  ======================

With the 32 mW of the macros added, the clock network takes 14.2% of the
block's power in run J (13.8% in run D). Sign-off's own clock figure in the
table above counts the clock differently and is not the same figure.

5. Clocks
=========

5.1 dsp_clk
-----------

dsp_clk enters at the north centre and drives one balanced tree with the
4,984 dsp_clk flops and the 16 macro read clocks as sinks. The tree must keep
the skew at 80 ps or less and the mean insertion delay at 320 to 350 ps at SS.
The read clocks are balanced into a window below the latest flop, so that none
of them arrives after the flops. The table below gives the project's clock
check on run J's extracted final database (arrival midway between early and
late), with sign-off's mean arrival at the dsp_clk registers and the furthest
of the 264 dsp_clk port registers from that mean.

========================================  =================  =================
Figure                                    SS                 FF
========================================  =================  =================
Mean insertion delay, flops               332.2 ps           200.1 ps
Earliest and latest flop                  313.4, 369.7 ps    186.3, 225.5 ps
Macro rclk arrival                        304.7 to 349.8 ps  187.4 to 218.3 ps
Skew over the flops                       56.3 ps            39.1 ps
Skew over all sinks                       65.0 ps            39.1 ps
Mean arrival (sign-off)                   332.2 ps           200.1 ps
Port registers from the mean (sign-off)   37.5 ps            24.8 ps
========================================  =================  =================

At SS the earliest read clock (macro E6, 304.7 ps) arrives 8.7 ps ahead of the
earliest flop, so the skew over all sinks is larger than that over the flops.
In run D the read clocks lay inside the spread of the flops (316.1 to 369.9 ps
against 311.0 to 372.8 ps at SS), and both skews were 61.8 ps.

5.2 What the neighbours must match
----------------------------------

The filter bank on the north edge and carrier recovery on the south edge clock
their port registers with an insertion delay of 350 ps at SS. The port budgets
of section 6 assume that figure, and the project's port check times in_* and
out_* against neighbour clocks that arrive 350 ps after the edge at the dsp_clk
pin at SS. At FF the check scales the 350 ps by this block's ratio of FF to SS
mean insertion delay, because the neighbours' trees are taken to speed up as
this block's does. For run J this gives 350 x 200.1/332.2 = 210.8 ps.

Release 1.0's notes placed the neighbour clocks at FF at this block's own FF
mean (202.9 ps in run D), 9.1 ps earlier than the ratio gives, and so reported
11.0 ps of output hold at FF where the corrected check finds 1.9 ps. The table
below gives the worst margin of each port group at FF under the corrected
check, for run D beside run J, with the port where it occurs. Section 6.3
gives each bus at both corners.

==================  =========================  =========================
Figure at FF        Run D (release 1.0)        Run J (release 1.1)
==================  =========================  =========================
Neighbour clock     350 x 202.9/334.9          350 x 200.1/332.2
                    = 212.0 ps                 = 210.8 ps
in_* setup          396.5 ps (in_data[92])     362.0 ps (in_valid[0])
in_* hold           46.2 ps (in_data[69])      44.7 ps (in_index[5])
out_* setup         392.0 ps (out_valid[0])    391.4 ps (out_valid[1])
out_* hold          1.9 ps (out_data[54])      5.2 ps (out_data[51])
==================  =========================  =========================

A north neighbour whose port registers are clocked later than assumed takes
the difference off the input setup margins of section 6.3, and a south
neighbour whose port registers are clocked later takes it off the output hold
margins, which are 5.2 ps at FF in run J. Earlier neighbour clocks take the
difference off the input hold and output setup margins instead. The same holds
at FF for a neighbour whose tree speeds up from SS to FF by another ratio than
this block's.

5.3 tap_clk and reg_clk
-----------------------

tap_clk (500 MHz) enters at the west end and drives the write pipeline and the
16 macro write clocks along the macro band. reg_clk (100 MHz) enters at the
east end and drives the register file. Neither tree has an insertion target,
and their port budgets are counted from the mean arrival at their port
registers. The table below gives their figures in run J.

=======  ======  ==============================  =======================  ==================
Clock    Period  Mean arrival, SS/FF             Port registers from the  Flop spread, SS
                 (sign-off)                      mean, SS (sign-off)      (own check)
=======  ======  ==============================  =======================  ==================
tap_clk  2.0 ns  359.5 ps / 237.4 ps             48.3 ps of 100 ps        88.3 ps
reg_clk  10 ns   114.9 ps / 70.4 ps              33.2 ps of 500 ps        41.5 ps
=======  ======  ==============================  =======================  ==================

5.4 Asynchronous relations
--------------------------

The three clocks are mutually asynchronous. Every crossing is a two-flop
synchronizer on a level, a Gray-coded count or the swap handshake, except the
held swap index, which is stable while it is read. Crossings and the three
reset inputs are bounded to one dsp_clk period (0.941 ns) with ``set_max_delay
-ignore_clock_latency`` and have their hold check cut. Each of the 64 Gray
count bits into reg_clk is bounded tighter, to 841 ps from the clock pin of
its flop, so that the bits of two steps on consecutive dsp_clk edges reach
their synchronizers in order (Stallion-EQ Specification, section 19.4).
Section 8 lists these exceptions.

6. Port timing
==============

6.1 Budgets
-----------

Budgets are external delays counted from the mean clock arrival at the port
registers. The minimum external delay of all ports is 0. The table below gives
the maximum of each port group in each mode.

==================================  ========  =============  =============
Ports                               Clock     func           shift
==================================  ========  =============  =============
in_valid, in_index, in_data         dsp_clk   input 375 ps   input 4.0 ns
out_valid, out_index, out_data      dsp_clk   output 425 ps  output 4.0 ns
tap_wr_*, tap_swap_*                tap_clk   1.0 ns each    4.0 ns
reg_req, reg_write, reg_addr,       reg_clk   5.0 ns each    4.0 ns
reg_wdata, reg_ack, reg_rdata
scan_in[9:0], scan_out[9:0]         dsp_clk   376 ps         4.0 ns
scan_in[10], scan_out[10]           tap_clk   800 ps         4.0 ns
scan_in[11], scan_out[11]           reg_clk   4.0 ns         4.0 ns
dsp_rst_n, tap_rst_n, reg_rst_n     async     0.941 ns       held high
==================================  ========  =============  =============

Each scan budget is 40% of its chain's clock period. A reset budget is the
maximum delay from the pin to the first synchronizer flop.

6.2 Drivers and loads
---------------------

All inputs are driven by a ``BUFx4_ASAP7_75t_L`` and all outputs drive 4 fF,
in the constraints and in the sign-off port environment alike. All outputs are
register outputs. The on-chip variation is 5% early and late, and
10% on the macros, whose view is typical only.

6.3 Port margins
----------------

The project's port check times each bus on the extracted final database, with
the neighbour clocks of section 5.2 and the budgets above. Run D's figures are
those of the corrected check, which changes nothing at SS. The table below
gives the margins at SS, in ps.

=========  ====  ============  ============  ============  ============
Port       Bits  Setup, run D  Setup, run J  Hold, run D   Hold, run J
=========  ====  ============  ============  ============  ============
in_data    96    245.5         191.5         109.4         106.0
in_index   12    283.6         208.9         113.7         94.1
in_valid   2     283.2         202.2         104.6         159.7
out_data   128   311.9         309.0         24.4          26.4
out_index  12    317.5         319.0         58.1          55.4
out_valid  2     329.7         325.5         71.8          44.6
=========  ====  ============  ============  ============  ============

The table below gives the margins at FF, in ps.

=========  ====  ============  ============  ============  ============
Port       Bits  Setup, run D  Setup, run J  Hold, run D   Hold, run J
=========  ====  ============  ============  ============  ============
in_data    96    396.5         373.8         46.2          44.9
in_index   12    413.7         380.8         48.0          44.7
in_valid   2     398.7         362.0         49.2          71.4
out_data   128   400.4         398.1         1.9           5.2
out_index  12    401.2         403.5         22.7          22.7
out_valid  2     392.0         391.4         45.4          24.3
=========  ====  ============  ============  ============  ============

In run J the worst input setup is at in_data[4] at SS and at in_valid[0] at
FF, and the worst output hold at out_data[19] at SS and at out_data[51] at FF.
Input setup at SS is up to 81 ps lower than in run D. Every in_* input drives a
hold cell in both releases, and in run J these are HB4xp67 delay cells (two in
series on in_data[4]). At the lightest load of the kit's SS Liberty an HB4xp67
takes 67 ps against 24 ps for a BUFx2, about twice the ratio at FF.

6.4 Timing models
-----------------

Each Liberty model is written in an OpenROAD session of its own from the final
database, with the extracted parasitics of its corner, the func constraints
and propagated clocks. The ports keep no driving cell, and the output load of
the constraints is set to 0, so the level above adds its own drivers and
loads. The table below gives the arcs of each model.

=========================  ====================================================
Arc                        Pins and values
=========================  ====================================================
Setup and hold             221 inputs against their clocks, measured on the
                           block's own paths with the derates of the
                           constraints
Setup alone                The three resets, and tap_rst_n and reg_rst_n also
                           against dsp_clk
Clock to output, latest    All 189 outputs, without derate
Clock to output, earliest  All 189 outputs, a second arc with the earliest
                           arrival, conditioned on the output's clock
Insertion delay            dsp_clk, tap_clk and reg_clk, as minimum and maximum
                           clock tree path
=========================  ====================================================

The level above applies its own derate to the delay arcs. The setup and hold
values already include the block's 5% (10% on the macros) and must not be
derated again. The earliest arc carries ``when`` on its clock pin because
OpenSTA keeps only one of two unconditional arcs between the same pins, and the
clock is high after every rising edge. scan_en, test_mode and reg_wdata[31:4]
carry no arc, because they are constant or unread in func mode. The models
hold pin capacitances but no power data and no shift-mode timing.

7. Resets and scan
==================

7.1 Resets
----------

The three resets are active low and asynchronous at the pins, and each enters
a two-flop synchronizer on its clock. All three clocks must run while a reset
is asserted, and the resets may be released in any order. Below, edge 1 is the
first edge of the reset's clock that samples the pin high. The synchronizer
may take one more edge in silicon, given in parentheses. The table below gives
the minimum length of each reset and the first cycles after its release.

=========  ========  ===========================  ================================================
Reset      Clock     Minimum length               After release
=========  ========  ===========================  ================================================
dsp_rst_n  dsp_clk   8 cycles (7.5 ns)            Vectors at edges 1 and 2 are ignored. One at
                                                  edge 3 is served in simulation and may be
                                                  ignored in silicon. Every vector from edge 4 is
                                                  served.
tap_rst_n  tap_clk   16 cycles (32 ns)            After a reset of the minimum length both
                                                  readies rise at edge 3 (4). They are high by
                                                  edge 6 at the latest, so the first transfer can
                                                  be accepted between edges 4 and 6.
reg_rst_n  reg_clk   4 cycles (40 ns)             A request held from before release is accepted
                                                  at edge 3 (4) and acknowledged at edge 4 (5).
=========  ========  ===========================  ================================================

dsp_rst_n and tap_rst_n asserted together for 32 ns also clear the active
banks, so all subcarriers then read bank 0. All three asserted together for
60 ns form the power-up reset, which also clears the event counters. Resets
that overlap do so for at least the minimum length of their combination. The
tap store is not reset, so each matrix must be written and swapped before use.

7.2 Scan
--------

The design has full scan and clock gating, with 12 chains each on one clock.
scan_in[i] on the west edge starts chain i and scan_out[i] on the east edge
ends it. Within a chain the flops are grouped by the clock gate that drives
them, and the ungated flops form one group of their own. The groups follow one
another from the west edge to the east edge, and the two stages of a
synchronizer stay next to each other, first stage ahead. Release 1.0 had the
same flops in each chain in another order. ECO 1 inserted its busy register
into chain 10 after a flop on the same tap_clk leaf and its two synchronizer
stages into chain 11 after ``u_regs.reg_rdata[0]_reg``. ECO 2 inserted the
OUT_MUTE flop into chain 11 after ``u_regs.count_base[29]_reg`` and its two
synchronizer stages into chain 4 after ``g_row[3].g_lane[1].u_mac.valid_e2_reg``,
all three spare flops on the leaves of those neighbours. The order of run S is
in ``eco2/edit/scan_chains.txt`` in the build folder. The table below gives the
chains. Every scan flop drives the chain from its inverting output, so a chain
of odd length inverts from scan_in to scan_out.

======  =======  ==========================  ===========================
Chains  Clock    Flops per chain             scan_out against scan_in
======  =======  ==========================  ===========================
0 to 9  dsp_clk  498 or 499, chain 4 500     Inverted where odd (chain 4
                 (4,986 in all)              not inverted)
10      tap_clk  312 (311 in release 1.1)    Not inverted (inverted in
                                             release 1.1)
11      reg_clk  358 (357 in releases 1.2    Not inverted (inverted in
                 and 1.3)                    releases 1.2 and 1.3)
======  =======  ==========================  ===========================

In shift mode scan_en and test_mode are high, the three resets are held high by
the tester, and all three clocks run at 10 ns. test_mode bypasses the reset
synchronizers with the pins and enables all clock gates. While scan_en is high
the macro read and write enables are held low, so the 16 macros stay idle and
the tap store is neither read nor written during shift. Capture cycles can
still write it and shifting scrambles the active banks, so the power-up reset
and a reload of all 64 matrices must follow scan test.

A shift simulation of run S's final netlist passed through all 12 chains with
no error, and sign-off read +257.6 ps of setup at SS and +8.2 ps of hold at FF
in shift mode.

8. Timing exceptions
====================

Sign-off counts 18 exceptions, covering 1,192 endpoints over both modes: the
thirteen crossing bounds of the shared crossings constraints, which both modes
read, and five case-analysis commands. Release 1.4's constraints of run U had
17, covering 1,064 endpoints, without the Gray count bound (18), releases 1.2
and 1.3 had 15, covering 1,058 endpoints, without the two of the OUT_MUTE
crossing (11 and 12), and release 1.1 had 13, without the two of the tap busy
crossing (9 and 10). Endpoint counts are those of sign-off's constraint audit
at SS on run W. The table below gives each exception.

===  =========================================  ====  =====  ==============================================
#    Exception                                  func  shift  Reason
===  =========================================  ====  =====  ==============================================
1    ``set_max_delay 941`` from the three       10    0      Each reset enters a two-flop synchronizer, so
     reset inputs                                            it is bounded to one dsp_clk period instead of
                                                             being timed against a clock.
2    ``set_false_path -hold`` from the three    10    0      As 1. In shift mode the resets are constant.
     reset inputs
3    ``set_max_delay 941``, tap_clk to dsp_clk  66    65     Swap request into its synchronizer and held
                                                             index into the bank logic. The index is stable
                                                             from before the request rises until the
                                                             acknowledge returns.
4    ``set_false_path -hold``, tap_clk to       66    65     As 3.
     dsp_clk
5    ``set_max_delay 941``, dsp_clk to tap_clk  65    65     Active-bank bits and the swap acknowledge into
                                                             tap_clk synchronizers.
6    ``set_false_path -hold``, dsp_clk to       65    65     As 5.
     tap_clk
7    ``set_max_delay 941``, dsp_clk to reg_clk  128   128    Gray event counts and active-bank bits into
                                                             reg_clk synchronizers.
8    ``set_false_path -hold``, dsp_clk to       128   128    As 7.
     reg_clk
9    ``set_max_delay 941``, tap_clk to reg_clk  1     1      Tap busy level into its reg_clk synchronizer
                                                             (release 1.2).
10   ``set_false_path -hold``, tap_clk to       1     1      As 9.
     reg_clk
11   ``set_max_delay 941``, reg_clk to dsp_clk  2     1      OUT_MUTE level into its two-flop dsp_clk
                                                             synchronizer (release 1.4).
12   ``set_false_path -hold``, reg_clk to       2     1      As 11.
     dsp_clk
13   ``set_case_analysis 0`` on scan_en         0     n/a    Test controls are low in func mode.
14   ``set_case_analysis 0`` on test_mode       0     n/a    As 13.
15   ``set_case_analysis 1`` on scan_en         n/a   0      Shift enables every scan mux.
16   ``set_case_analysis 1`` on test_mode       n/a   0      Shift bypasses the reset synchronizers.
17   ``set_case_analysis 1`` on the three       n/a   0      The tester holds every reset inactive while
     resets                                                  shifting. With the synchronizers bypassed,
                                                             the reset pins would otherwise reach the tap
                                                             readies combinationally.
18   ``set_max_delay 841`` from the clock pins  64    64     Each count can step on two consecutive dsp_clk
     of the 64 Gray count flops to reg_clk                   edges, and exception 7 leaves out up to 80 ps
                                                             of skew between the launching flops, so a bit
                                                             of the later step could reach its synchronizer
                                                             first and a sample would read a code that the
                                                             count never held. The bound is the period less
                                                             the skew, less 20 ps (Stallion-EQ
                                                             Specification, section 19.4).
===  =========================================  ====  =====  ==============================================

The endpoints add up to 608 in func mode and 584 in shift mode. The case
analysis sets constants and excepts no endpoint. Every bound is 0.941 ns but
exception 18's 0.841 ns, and no false path or multicycle path is declared for
setup.

9. Views
========

The released views are six files under ``handoff/`` in the repository: the LEF
abstract, a Liberty model for each corner and the flat constraints for each
mode. Each begins with a line that names its generator, ``flow/views.tcl``, and
marks the file as generated. Sign-off's rebuilt check compares each of them
with the file that a clean build writes. The committed files are release
1.4's, which ``make eco2`` wrote into ``eco2/views`` of the build folder from
the rebuilt ECO 2 database of run W, with the Gray count bound of section 8
in the constraints; release run Y, from a clean checkout on another machine,
wrote the same six files byte for byte. That database is not byte for byte
run S's: the placement listing of two rows differs from release 1.3's, and
so does the tap_clk net at the port (13.57 fF against 13.65 fF of input
capacitance at SS), so the models'
tap_clk arcs differ from those written from run S by at most 9.7 ps at SS,
4.0 ps at TT and 2.4 ps at FF, and the constraints name another register as
the tap_clk ports' reference. The LEF abstract is unchanged. The table below
gives the released views.

=================  ===================================  =================  =====
View               File                                 Corner             Mode
=================  ===================================  =================  =====
LEF abstract       ``handoff/stallion_eq.lef``
Timing model       ``handoff/stallion_eq_slow.lib``     SS, 0.63 V, 100 C  func
Timing model       ``handoff/stallion_eq_typical.lib``  TT, 0.70 V, 25 C   func
Timing model       ``handoff/stallion_eq_fast.lib``     FF, 0.77 V, 0 C    func
Constraints        ``handoff/stallion_eq_func.sdc``     SS and FF          func
Constraints        ``handoff/stallion_eq_shift.sdc``    SS and FF          shift
=================  ===================================  =================  =====

The netlist, parasitics and GDS are built by make from the final database and
are not committed. The table below gives them with the DEF, in the build
folder.

=================  ============================================  ===========
View               File in the build folder                      Target
=================  ============================================  ===========
GDS                ``eco2/final/stallion_eq.gds``                make eco2
DEF                ``eco2/final/stallion_eq.def``                make eco2
Netlist            ``eco2/views/stallion_eq.v``                  make eco2
Parasitics         ``eco2/views/stallion_eq_CORNER.spef``        make eco2
=================  ============================================  ===========

CORNER stands for slow, typical or fast. ``eco2/views/stallion_eq_CORNER_model.sdc``
holds the constraints that each model is written with, and is intermediate,
not released. The GDS holds the kit's layout of all standard cells and no
shape on M8, M9 or their vias. The kit has no layout for
``fakeregfile_64x64``, so the GDS carries an empty cell of that name for the
chip to fill. The flat constraints stand without the sign-off procedures and
environment files that the source constraints read, and carry the port
references picked on the routed block. The three SPEF files are identical,
because one set of extraction rules serves all corners. Each model is written
in a session of its own, because with several corners loaded the fast model
takes the slow clock-to-output times.

The table below gives the make targets that build and check the views.

===========================  ======================================================
Target                       What it does
===========================  ======================================================
make final                   Final database, DEF, netlist and the parasitics of the
                             three corners
make timing                  The flow's extracted timing, in one session for each
                             mode and corner (``build/timing/sessions``)
make gds                     GDS stream, then a check that no shape lies above M7
make views                   Every view in ``build/views``, in one session for each
                             corner's model, each mode's constraints and the
                             abstract
make handoff                 make gds and make views
make handoff-views           Copies the six released views from ``build/views``
                             into ``handoff/``
make check-views             The read-back of section 9.1
make check-views-bad-inputs  The read-back of a damaged slow model, a damaged
                             abstract and a folder without them, each of which
                             must fail
make views-repeat            Writes the views again with 2 threads, and each
                             released view must equal the built one byte for byte
===========================  ======================================================

9.1 Read-back comparison
------------------------

Each timing model is read back as a top level reads it, in a session of its own
with the technology LEF of the derived stack, the LEF abstract and the
corner's model, linked into a top of one instance and given the block's func
constraints. It is compared with the flat final database, which has the
corner's parasitics, the same constraints read after the parasitics, and no
driving cell on the ports. At every input the comparison covers the setup and
hold that the port needs against each clock at the block edge. At every output
it covers the latest and earliest arrival after the clock edge, with the 4 fF
load of the constraints.

The tolerance is 2 ps. The setup and hold values of the models are measured on
the block's own paths with the derates of the constraints, and agree to
0.1 ps. The output arcs take the port driver at the lumped load of the level
above, without the resistance of its extracted wire to the pin, so they arrive
up to 1.4 ps early in run J (out_data[74] at SS, 1.1 ps at FF). The 2 ps
tolerance covers this and is a quarter of the 8 ps hold uncertainty.

The read-back of run J's views ran in the clean builds of commits 7c1c04a and
9d2b5c9 by ``make signoff`` (runs K and L), whose final database and views are byte for byte those of
run J. The table below gives the largest difference of each port group at each
corner, as the model's figure less the flat block's, in ps, with the port where
it occurs. Input groups compare setup and hold, and output groups the latest
and earliest arrival. A negative difference at an output means that the
model's arc arrives early.

==============================  ======================  ======================  ======================
Ports                           SS                      TT                      FF
==============================  ======================  ======================  ======================
in_valid, in_index, in_data     0.0                     0.0                     0.0
out_valid, out_index, out_data  -1.4 (out_data[74])     -1.3 (out_data[74])     -1.1 (out_data[74])
tap_* inputs                    0.0                     0.0                     0.0
tap_wr_ready, tap_swap_ready    -0.2 (tap_swap_ready)   -0.2 (tap_swap_ready)   -0.2 (tap_swap_ready)
reg_* inputs                    0.0                     0.0                     0.0
reg_ack, reg_rdata              -1.3 (reg_rdata[20])    -1.2 (reg_rdata[20])    -1.0 (reg_rdata[20])
scan_in[9:0]                    0.0                     0.0                     0.0
scan_out[9:0]                   -0.2 (scan_out[8])      -0.2 (scan_out[8])      -0.2 (scan_out[8])
scan_in[10]                     0.0                     0.0                     0.0
scan_out[10]                    -0.2                    -0.2                    -0.2
scan_in[11]                     0.0                     0.0                     0.0
scan_out[11]                    -0.2                    -0.2                    -0.2
dsp_rst_n, tap_rst_n,           0.0                     0.0                     0.0
reg_rst_n
==============================  ======================  ======================  ======================

Differences of 0.0 are under 0.05 ps. The same target checks the abstract
against the final database. Its layers stop at M7, its size is the die's, its
446 signal pins lie on their edges and layers as placed, and its obstructions
cover the core and the 16 macros on M1 to M7. It also obstructs the kit's six
threshold-voltage layers (LVTN to SLVTP) over the whole die.

The read-back of run J's views passed at all three corners and for the
abstract, and failed on each of its bad inputs. Written again with 2 threads,
the six released views came out the same byte for byte.

10. Derived metal stack
=======================

The product drops M8 and M9. A set-up script builds the seven-metal views from
the installed ASAP7 platform. It removes M8, M9, V7, V8, V9 and the Pad layer,
which is reached only through V9, with the vias and via rules that use them,
from the technology LEF. It drops their tracks, routing adjustments, RC lines
and layer-map entries from the routing, extraction and KLayout views,
renumbers the levels in its copy of the extraction rules, and writes the macro
Liberty without its placeholder power. It changes nothing else, so the kit's
rule decks still apply. A comparison script then shows that the derived views differ from
the kit by removals only and that vias join M1 to M7 through V1 to V6.

Another block runs both against its own kit installation as follows, with
``KIT_DIR`` the ASAP7 platform folder and ``OUT_DIR`` the folder for the
derived views::

    python3 scripts/setup_stack.py --kit KIT_DIR --out OUT_DIR
    python3 scripts/compare_stack.py --kit KIT_DIR --derived OUT_DIR

The comparison prints STACK COMPARE PASS and exits with 0 only when all views
pass. Both scripts exit with a non-zero status on a kit folder that they cannot
read. ``scripts/check_gds_layers.py`` fails on any GDS shape above M7.

The flow and sign-off both extract parasitics with the kit's own rules file,
``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``. The stack's renumbered copy
gave about 1% more wire capacitance on the same layout and is not used (Flow
and sign-off timing, runs C and D, section 5). The table below gives the lines
that ``make stack-compare`` finds removed from each view of the installed kit.

=======================================  ==========  =======  ==========================
View                                     Kit lines   Removed  What is removed
=======================================  ==========  =======  ==========================
Technology LEF                           861         123      M8, M9, V7, V8, V9, Pad
Tracks (make_tracks.tcl)                 18          3        M8, M9, Pad
Layer RC (setRC.tcl)                     20          2        V7, V8
Global route layers (fastroute.tcl)      3           0
Extraction rules                         4,367       2,096    M8, M9, Pad
KLayout technology (asap7.lyt)           135         8        M8, M9, V7, V8, V9, Pad
KLayout layer properties (asap7.lyp)     3,060       0
Macro Liberty without power              520         93       internal power, leakage
=======================================  ==========  =======  ==========================

11. Margins, estimates and open items
=====================================

11.1 Margins
------------

The table below gives the margins of run J that a chip-level run can use up.

============================  ================  =========================================
Figure                        Run J             Limit and note
============================  ================  =========================================
Hold at FF, both modes        +8.2 ps           0 ps, a scan link from a flop of
                                                g_row[3].g_lane[0] into g_row[2].g_lane[1].
                                                A top level that times the block flat may
                                                use it up.
Hold at FF, macro inputs      +12.1 ps          0 ps, write data of macro E2, an estimate
Setup at SS, func             +82.4 ps          0 ps
Output hold at FF, own check  +5.2 ps           0 ps, out_data[51], section 5.2
Input setup at SS, own check  +191.5 ps         0 ps, in_data[4], section 6.3
Static IR drop, VDD           2.64%             3%, at macro O3, between the two feed
                                                rows
dsp_clk skew, SS              65.0 ps           80 ps, over all sinks
dsp_clk insertion, SS         332.2 ps          320 to 350 ps
M6 strap share                21.8%             25%
Clock-pin slew, TT            44.8 ps           60 ps, at a dsp_clk flop
Models against the flat       1.4 ps            2 ps, out_data[74] at SS, section 9.1
block
============================  ================  =========================================

11.2 Estimates
--------------

The macros come with one typical Liberty view (218 ps read access, 50 ps setup
and hold) and no SS or FF view. Timing through them is derated by 10%, and every
figure that rests on them is an estimate, in particular the E1 to E2 and E2 to
E3 paths and the hold at the macro inputs. The worst hold at a macro input at FF
ends at the write data of macro E2 (u_tap_store.g_row[2].u_even), so its
+12.1 ps is an estimate. The block's worst hold of +8.2 ps lies between two
standard cells and does not rest on the macro view. Each macro is counted at
the 2 mW of the specification, because the kit's Liberty holds only
placeholder clock-pin power, and the power and IR drop figures are estimates as
well. The kit has no layout of the macro, and the GDS carries an empty cell in
its place. The kit's Verilog model of the macro does not match its LEF, and
the project simulates its own behavioural model.

11.3 Limits of the views
------------------------

The LEF abstract obstructs M1 to M7 over the whole outline, so a chip router
sees no free track over the block. Routing over the block needs another
abstract that opens the tracks of section 4.3. The read-back of section 9.1
has the following limits:

* Its input comparison is not independent. The setup and hold of the models
  come from the same path measurement that the check makes, so it confirms the
  files as a top level reads them and is no characterisation of its own.
* The models are read at an ideal input transition, so the slew of a top
  level's drivers on the inputs is not checked.
* Outputs are compared at the 4 fF load of the constraints only.
* Only OpenSTA has read the ``when`` condition of the earliest output arcs.
  Other tools may treat it differently.
* The models cover func mode only.

11.4 Not checked
----------------

The following was not run or not judged in run J:

* No chip top level has read the views. The read-back of section 9.1 links each
  model into a top of one instance.
* The kit has no layout of the macro, so DRC and LVS take it as a black box
  with its LEF pins, and the chip must check the filled cell.
* The DRC deck ran on 45 of the die's 224 windows, as sign-off samples them,
  and 38,291 markers of the 14 rules that stock blocks also break were not
  judged.
* The kit has no LVS deck and no antenna rules. Sign-off traced the GDS metal
  and vias to the cell pins and extracted no device.
* Equivalence was proved with scan_en and test_mode at 0 only.
* Sign-off's crossing search covers func mode only. In shift mode its
  constraint check found every path between clocks timed or bounded.
* Crossings inside the macros, which take two unrelated clocks, are not seen.
* Power activity comes from a simulation without cell delays, so glitch power
  is left out.
* The neighbour port check of section 5.2 assumes the neighbours' insertion
  delay at FF from this block's own ratio. No neighbour's tree has been
  measured.


12. Spare cells
===============

Release 1.3 carries 1,100 spare cells for later metal-only fixes. They were
placed into free sites of release 1.2's final database with every existing
cell, wire and clock net kept, and they are tied off and drive nothing. A
spare is ``dont_touch`` in the database, its inputs, the flops' CLK, D, SI
and SE included, are tied low through the tie cell of its group, each on a
short branch of the group's tie net ``spare_<group>_low``, and its outputs are
open. Spare flops are in no scan chain and on no clock net, so the chains of
section 7.2 and the clock sinks of section 5 are those of release 1.2.

12.1 Groups
-----------

The table below gives the kinds of group. A group's point is written by the
spare table script from the floorplan's core and macro positions and the
clock tree's leaf drivers, and its cells take the nearest free sites around
it that pass the placement rules of the spare record.

=============  ======  ===============================================  =====
Kind           Groups  Placement                                        Cells
=============  ======  ===============================================  =====
Grid           32      16 columns on a 19.5 um pitch below the macro    544
                       band, rows at 9.7 and 26.8 um
Channel        16      Two in each macro channel, at 42.4 and 56.4 um   304
Register file  2       East end, near the read data registers and the   34
                       STATUS synchronizers
Tap write      2       West end below the first macro, and south of     34
                       the macro band above the tap update logic
Input          2       Input staging and bank control, channels 3 and   34
                       4 at mid height
Leaf pair      50      At the driver of each ungated register leaf:     150
                       13 of dsp_clk, 18 of tap_clk, 19 of reg_clk
=============  ======  ===============================================  =====

A group holds one TIELOx1 and 16 RVT spares: two SDFHx1, two NAND2x1, two
NOR2x1, one each of AOI22x1, OAI22x1, AO21x1 and XOR2xp5, two INVx2, one
BUFx4f, two HB4xp67 and one HB1xp67. The channel groups hold two more
HB4xp67, because a macro input needs 50 ps of hold. A leaf pair holds two
SDFHx1 and a TIELOx1.

The spare list ``doc/spare_list.csv`` gives every spare with its master,
group, location and the nearest ungated leaf of each clock with its distance,
and ``doc/spare_groups.csv`` gives the same for each group's point. Both are
written by ``scripts/spare_list.tcl`` (``make spares-list``) from the final
database. The column taken_by_eco2 marks the 20 spares that ECO 2 took with
the function each serves: 6 NAND2x1, 3 NOR2x1, 4 INVx2, 2 AO21x1, 1 AOI22x1
and 1 BUFx4f from the lower grid groups 7, 9, 11, 14 and 15 and register file
group 1, and 3 SDFHx1 from the leaf pairs of clknet_leaf_8_reg_clk and
clknet_leaf_11_dsp_clk_regs. The other 1,080 spares stay tied off; ECO 2's
run record gives their reach.

12.2 Reach
----------

The project's reach script measures, Manhattan from cell centres on the
final database, how far each cell is from a spare of each kind and how far
each ungated leaf driver is from its second nearest spare flop. The table
below gives the worst figures of run P.

==================================  ========  ========
Figure                              Bound     Run P
==================================  ========  ========
Any cell to a spare of each logic   22 um     19.5 um
kind (flop, NAND2, NOR2, AOI22,
OAI22, AO21, XOR2, INV, BUF)
Any cell to a spare delay cell      22 um     18.2 um
dsp_clk leaf driver to its second   15 um     12.6 um
spare flop (13 leaves)
tap_clk, 18 leaves                  15 um     13.7 um
reg_clk, 19 leaves                  15 um     10.7 um
==================================  ========  ========

A new flop on an ungated clock therefore hooks onto its leaf with a branch of
at most 13.7 um. Most spares lie within 3 um of their group's point, but
spare flops needed free M2 over their internal shapes and lie up to 36.2 um
from it, so the spare list, not the group point, gives where each spare is.

12.3 Metal-only fixes
---------------------

A later logic fix uses the spares in place and changes only metal and via
masks. It is made as an ECO on the spare base's final database in the
following order:

1. Choose each spare from the spare list, a group's own cells for logic near
   it, and for a new register on an ungated clock a flop of the leaf pair of
   that clock's nearest leaf. A register that belongs behind a clock gate takes
   a flop of the nearest group instead.
2. Clear ``dont_touch`` on each spare taken (``$inst setDoNotTouch 0``) before
   any of its pins is rewired. OpenROAD refuses to disconnect or connect a pin
   of a ``dont_touch`` instance (ODB-0370, ODB-0369).
3. Disconnect each used input from its group's tie net (``spare_<group>_low``)
   and connect it to the fix net. Inputs left unused stay on the tie net.
4. Connect the clock pin of each spare flop taken to its leaf net, and stitch
   the flop into a chain of its own clock next to the nearest chained flop of
   the same leaf, with its scan enable from that flop. A first synchronizer
   stage is never taken as the neighbour, so that a new synchronizer's two
   flops follow each other. Chain lengths then change, and test patterns must
   be generated again.
5. Where a new path misses hold, insert a spare HB4xp67 or HB1xp67 of the
   nearest group. Macro inputs need 50 ps of hold, which the channel groups'
   four HB4xp67 cover. A long new net needs spare BUFx4f along it: the 165 um
   OUT_MUTE crossing of ECO 2 reached 331 ps of slew at SS on one INVx2, over
   the library's 320 ps, and one spare buffer at its middle cured it.
6. Route only the changed nets with every other net held, as the spare base
   did, and keep every cell, fill cell and base layer in place. The scratch
   router sees the held nets as special wires and misses corner spacing to
   them, so check the whole routed block with the router's own check against
   the start database's 109 markers, and route every net of each new marker
   again as an ordinary net. ECO 2 found 7 markers in its first round (3
   corner spacing on M3, 4 end-of-line on M4 along a rerouted clock leaf) and
   none in its second. A net that gains a load is routed again on the fix's
   layers and loses its old wires above them, which adds masks, so take the
   same signal from a net routed below them where one exists. Sign-off's
   frozen ``base_layers`` keep then shows any cell that was moved, resized or
   added.
7. Keep the spare table as the spare base's, since the spare base is rebuilt
   from the same checkout and must place every listed spare. The fix keeps its
   own list of the spares it took (ECO 2's is ``eco/eco2/taken_spares.txt``),
   and its clock-tree and floorplan checks read the table less that list, so a
   taken flop is held to every rule of an ordinary register.
8. Compare the fix's GDS with the spare base's layer by layer. Only M1 to M7
   and V1 to V6 may change. The list of changed layers is the fix's mask
   list.

13. The 1.25 GHz grade
======================

Release 1.5 is Stallion-EQ at dsp_clk 1.25 GHz (0.800 ns), for the product
variant whose carriers are sampled at 80 GS/s. Its function, register map and
ID (0x5345_0302), its outline, pins and macro places are those of release
1.4, so either grade fits the same slot between the same neighbours, and the
grades are told apart by part number. Cells, wires, clock tree and spares are
the grade's own, built again at the new period as a new base. The Stallion-EQ
Specification, section 19, gives its budgets. The grade's figures below come
from run G5, and those of the 1.0625 GHz grade from run S.

13.1 Differences
----------------

The table below gives what differs between the grades as the chip sees them.
Everything else in these notes applies to both grades.

==============================  ==============================  ======================================
Item                            1.0625 GHz (release 1.4)        1.25 GHz (release 1.5)
==============================  ==============================  ======================================
dsp_clk period                  0.941 ns                        0.800 ns
Crossing and reset bounds       941 ps                          800 ps
Gray count bits into reg_clk    841 ps                          700 ps
Released views                  ``handoff/``                    ``handoff/1250/``, same file names
Power, IR drop and grid         Section 4                       Section 13.3
Setup at SS, hold at FF         +81.7 ps, +8.2 ps               +17.8 ps, +7.1 ps
Spare cells                     1,100, 20 taken by ECO 2        1,097, none taken
Scan chain order                Release 1.4's (section 7.2)     The grade's own
==============================  ==============================  ======================================

The table below gives what the grade keeps, with the section of these notes
that describes it.

==============================  ====================================================  ==========
Item                            Kept from release 1.4                                 Section
==============================  ====================================================  ==========
Outline                         Die 314.064 x 64.530 um, core 311.904 x 62.370 um     2
Signal pins                     446 pins on the same edges, layers, positions and     3
                                order
Macro places                    16 macros at the same origins and orientations        2
Feed points                     32 M7 points on a 40 um pitch per net                 4.2
dsp_clk targets                 Skew 80 ps or less, insertion 320 to 350 ps at SS     5.1
Modes                           func, and shift at 100 MHz on 12 chains               7.2
Port budgets                    Those of section 6.1 in absolute time, the scan       6.1
                                ports' 376 ps in func included, except the reset
                                inputs' 800 ps
Drivers, loads, derates         BUFx4 drivers, 4 fF loads, 5% OCV and 10% on the      6.2
                                macros
Timing exceptions               Those of section 8, with the bounds of section 13.4   8
Resets                          Minimum lengths in cycles, and the cycles after       7.1
                                release
Spare plan                      Groups, kinds and leaf pairs, with the grade's own    12
                                spare list
==============================  ====================================================  ==========

13.2 Views
----------

The grade's released views are six files under ``handoff/1250/``, with the
file names of section 9, so a chip that changes grade changes only the folder.
Both grades' views name the cell ``stallion_eq``, so a chip links the views of
one grade only. Sign-off's rebuilt check compares each file with the view that
a clean build of the grade writes. The table below gives them.

=================  ========================================  =================  =====
View               File                                      Corner             Mode
=================  ========================================  =================  =====
LEF abstract       ``handoff/1250/stallion_eq.lef``
Timing model       ``handoff/1250/stallion_eq_slow.lib``     SS, 0.63 V, 100 C  func
Timing model       ``handoff/1250/stallion_eq_typical.lib``  TT, 0.70 V, 25 C   func
Timing model       ``handoff/1250/stallion_eq_fast.lib``     FF, 0.77 V, 0 C    func
Constraints        ``handoff/1250/stallion_eq_func.sdc``     SS and FF          func
Constraints        ``handoff/1250/stallion_eq_shift.sdc``    SS and FF          shift
=================  ========================================  =================  =====

The abstract's outline and its 446 signal pins are release 1.4's, which
sign-off's frozen check confirms against release 1.4's final database. Its VDD
and VSS pins are the M7 straps (section 4.1), so they follow the grade's grid
of section 13.3. The timing models carry the grade's own arcs and insertion
delays, and the constraints the bounds of section 13.4.

The grade's final database, spare cells included, is built by ``make grade``
in ``build/1250``. The table below gives the files that are built there and
not committed.

=================  ====================================================
View               File in the build folder
=================  ====================================================
GDS                ``1250/final/stallion_eq.gds``       
DEF                ``1250/final/stallion_eq.def``       
Netlist            ``1250/views/stallion_eq.v``       
Parasitics         ``1250/views/stallion_eq_CORNER.spef``       
=================  ====================================================

``make grade-handoff`` copies the six views into ``handoff/1250/``, and
``make grade-views-check`` reads them back against the flat final database
with the tolerance of 2 ps of section 9.1.

13.3 Power and IR drop
----------------------

Power is taken as in section 4.4, on the test=workload bench run at the
typical corner, with each macro counted at 2 mW scaled to the read clock,
2 mW x 1.25 / 1.0625 = 2.353 mW. The figures rest on that assumption and are
estimates. The table below compares the grades.

==============================  ==========================  ======================================
Figure                          1.0625 GHz (run S)          1.25 GHz
==============================  ==========================  ======================================
16 macros                       32.0 mW                     37.6 mW
Total power                     69.8 mW                     83.61 mW
Current per VDD feed point      6.2 mA on average           About 7.4 to 7.7 mA (estimate)
Static IR drop                  2.64% VDD, 2.43% VSS        2.57% VDD, 2.77% VSS
Limit                           3% per rail                 3% per rail
Strap share                     21.8% of M6, 14.3% of M7    24.1% of M6, 14.3% of M7
Grid                            Section 4.1                 M5 every 2.16 um, M6 0.544 um
                                                            every 5.94 um (section 13.3)
==============================  ==========================  ======================================

The grade is estimated to draw about a fifth more current through the same
32 feed points, so a drop in the chip grid ahead of them grows in proportion.
The chip must set its share of the 3% limit with the grade's current. The
tracks left for routing over the block follow from the grade's strap share
above, counted as in section 4.3.

13.4 Timing
-----------

The port budgets of section 6.1 stay in absolute time, so the neighbours'
logic and the wires across the abutment see the same budgets at both grades.
The port paths inside the block lose the whole 141 ps by which the period
shrinks. The table below gives the port paths at SS, with the neighbours'
clocks and this block's tree at 350 ps, and a tree at 320 ps in parentheses.

======================  ========================  ========================
Path                    1.0625 GHz                1.25 GHz
======================  ========================  ========================
in_* pins to E0         538 ps (508 ps)           397 ps (367 ps)
E6 to out_* pins        488 ps (518 ps)           347 ps (377 ps)
======================  ========================  ========================

A north neighbour whose port registers are clocked later than 350 ps takes
the difference off the input side, which is the tighter one at this grade.

The timing exceptions are those of section 8, with each ``set_max_delay`` at
800 ps in place of 941 ps, and the Gray count bound at 700 ps in place of 841
ps. Two steps of an event count can fall on consecutive dsp_clk edges 800 ps
apart, and the crossing bound leaves out up to 80 ps of skew between the
launching flops, so a bit of the later step could reach its synchronizer
first. The 64 Gray count bits (four counts of 16) are therefore bounded to
800 - 80 - 20 = 700 ps from their flops' clock pins to reg_clk (Stallion-EQ
Specification, section 19.4). The table below gives the bounds.

==================  ============================================  ================================
#                   Paths                                         Bound
==================  ============================================  ================================
1, 3, 5, 7, 9, 11   Reset inputs and every crossing between       800 ps in place of 941 ps
                    clocks
2, 4, 6, 8, 10, 12  Hold cuts on the same paths                   As in section 8
13 to 17            Case analysis in each mode                    As in section 8
18                  The 64 Gray count bits, from their flops'     700 ps in place of 841 ps
                    clock pins to reg_clk
==================  ============================================  ================================

The reset minimum lengths of section 7.1 are kept in cycles. The 8 cycles of
dsp_rst_n take 6.4 ns at this grade, so the 7.5 ns of the 1.0625 GHz grade
covers both.

The scan chains are stitched by location on the grade's own placement, so
their order is the grade's own and release 1.4's test patterns do not apply
to it. Patterns for the grade are generated from its chain order, which is in
``1250/scan_stitch/scan_chains.txt`` in the build folder.

13.5 Spare cells
----------------

The grade carries the spare plan of section 12 on its own database: the same
54 groups of the same kinds, and a leaf pair at the driver of every ungated
register leaf of the grade's own tree. Its spares are all tied off, and none
is taken. The reach bounds of section 12.2 are measured on the grade's final
database, and a metal-only fix of the grade follows section 12.3 on that
database, with the grade's spare table ``spares/1250/spare_table.txt`` and its
spare list ``doc/spare_list_1250.csv`` with its groups in
``doc/spare_groups_1250.csv``.
