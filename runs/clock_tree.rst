=====================================
Run record: dsp_clk tree construction
=====================================

Three clock tree runs on the stitched placement of commit 6b4c0ae decided how
the register file read clocks join the tree and how the tree is balanced. All
figures are slow-corner (SS) arrivals with placement parasitics and the M5
clock wire estimate, measured over every dsp_clk register sink.

1. Macro clocks hung on leaf nets
=================================

The first run took the 16 ``rclk`` pins off dsp_clk before tree synthesis and
connected each to the nearest ungated leaf net afterwards. Only about a dozen
leaf nets are ungated, so the nearest one lay 26 to 77 um away. The report
read::

    643.34 source latency u_tap_store.g_row[0].u_even.u_macro/rclk ^
   -235.69 target latency g_row[0].g_lane[1].u_mac.coefficient_e3[49]_reg/CLK ^
    435.64 setup skew

The macro clocks arrived up to 500 ps after the flops, and hold repair inserted
3,976 buffers. The macros are now ordinary sinks of the tree.

2. Macros as ordinary sinks
===========================

With the macros as sinks the spread fell, but the end slices were reached about
110 ps before the centre. Grouped by slice, the mean arrival was 256 to 265 ps
in slices 0, 1 and 7 and 347 to 359 ps in slices 3 and 4. The tree builder
balances each clock gate's subtree, but not the gated subtrees against each
other. Smaller sink clusters (10 sinks, 20 um) and three clustering levels left
the spread at 128 to 146 ps.

3. Balancing at the clock gates
===============================

The clock stage now measures the mean arrival below each clock gate and below
each macro clock pin, and puts a BUFx2 ahead of every gate whose sinks arrive
more than 70 ps before the latest group (100 ps for a macro), in rounds until
none does. Five rounds inserted 129 buffers.

The table below compares the second and third runs.

=============================  ==============  ==============
Figure (SS, placement RC)      Ordinary sinks  Gate balancing
=============================  ==============  ==============
Flop arrival, min to max (ps)  244 to 392      320 to 392
Flop spread (ps)               148             72
Flop mean arrival (ps)         316             344
Macro arrival (ps)             227 to 378      298 to 394
Hold buffers                   4,522           4,386
Delay buffers                  0               129
=============================  ==============  ==============

The balanced tree meets the 80 ps skew and the 320 to 350 ps insertion window
of the specification on placement parasitics. The routed figures come from the
project's clock check on the final database and are recorded in the run table.

4. Run C: every sink in the window, long leaves split
=====================================================

Run B's routed tree met the flop skew (68.4 ps) but not the skew over all
sinks (93.6 ps), because the balancing step let the macro read clocks run
100 ps behind the latest group's mean, and one tap_clk leaf net of the write
registers ran 185 um behind a single BUFx12f (98.8 ps of slew at TT in
sign-off). Run C changes the clock stage in three ways.

* tap_clk and reg_clk leaf nets whose sinks spread more than 50 um along the
  core are split into groups, each behind a BUFx4 at its centre (8 nets, 16
  buffers). dsp_clk keeps the builder's leaves, since an extra level would move
  its sinks against the balanced rest (a trial that split dsp_clk leaves too
  raised the latest sink from 397 to 427 ps).
* Register clock pins over 55 ps at SS on placement estimates get a larger
  leaf driver, in up to three rounds (69, 15 and 10 pins; 11 drivers resized).
* Balancing counts every sink. The first round's latest sink is the target,
  and a clock gate or macro whose earliest sink is more than 60 ps before it
  gets a delay buffer, unless its latest sink would then pass the target. The
  macros have no extra allowance, and their read clocks are driven by a BUFx4
  (a BUFx2 gave 160 ps of slew at the 25 fF pin).

Six rounds inserted 166 delay buffers and took the sinks from 229 to 395 ps
to 322 to 395 ps on placement estimates. The table below gives the project's
clock check at SS on the extracted final database, for run B and for run C
after its ECO stage.

=================================  ============  ============
Figure (SS, extracted)             Run B         Run C
=================================  ============  ============
Flop skew (ps)                     68.4          63.4
Skew over all sinks (ps)           93.6          63.4
Macro read clocks (ps)             273.9-357.8   315.7-371.4
Mean insertion (ps)                327.9         335.9
tap_clk flop spread (ps)           91.2          110.4
Worst register clock slew, TT      98.8          44.4
=================================  ============  ============

At FF the skew over all sinks is 41.4 ps. Run C's routed tree still left one
dsp_clk register (active_bank[62]) 82 um from its BUFx24 leaf driver, at
71.2 ps at TT in sign-off. The ECO stage moved it to a nearer leaf net of the
same level, as the ECO record describes. The tap_clk spread grew with the
split leaves; tap_clk has no skew target, and sign-off finds its port registers at most
38.0 ps from their mean arrival at SS, against 100 ps.
