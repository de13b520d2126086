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
