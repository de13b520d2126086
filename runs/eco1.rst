==================
ECO 1 run record
==================

ECO 1 adds STATUS bit 0 (TAP_BUSY) and the ID revision 0x02 to release 1.1 as
a functional ECO on its final database. Run M is ``make eco1`` at commit
7c8105f on the database of run L (release 1.1), with 8 OpenROAD threads. Its
figures are sign-off's on run M's database, the flow's own timing sessions and
the project's checks. Release run N, ``make signoff`` from a clean checkout of ae5285f, rebuilt
release 1.1's database and run M on it with the same figures, and gave SIGNOFF
PASS with ``--release`` for both configurations (release record).

1. Logic patch
==============

Release 1.1's netlist already decodes a read accepted outside reset
(``u_regs.cell_315``), the ID address (``u_regs.cell_301``) and the STATUS
address (``u_regs.cell_210``). The patch uses these three nets and the new
synchronizer output at the inputs of the three changed flops, so none of the
read cones, which reach the count synchronizers, bases and subtractors, is
copied. The table below gives the 11 new cells.

============================================  ============  ==================================================
Cell                                          Master        Function
============================================  ============  ==================================================
``u_tap_update.eco1_cell_0``                  INVx1         Inverted port ready into the busy register
``u_tap_update.tap_busy_reg``                 SDFHx1        Busy register, ungated tap_clk leaf
``u_tap_update.eco1_cell_1``                  INVx2         Busy level from the register's QN, drives the
                                                            crossing
``u_regs.u_busy_sync.stage_1_reg``            SDFHx1        Synchronizer first stage, ungated reg_clk leaf
``u_regs.u_busy_sync.cell_1``                 INVx1         First stage QN to the second stage
``u_regs.u_busy_sync.data_out_reg``           SDFHx1        Synchronizer second stage
``u_regs.u_busy_sync.cell_0``                 INVx1         Synchronized busy level
``u_regs.eco1_cell_0``                        AO31x2        Bit 0: old term, or STATUS read and busy
``u_regs.eco1_cell_1``                        NAND2x1       Not an accepted ID read
``u_regs.eco1_cell_2``                        AND2x2        Bit 8: old term, cleared on an ID read
``u_regs.eco1_cell_3``                        AO21x1        Bit 9: old term, or an accepted ID read
============================================  ============  ==================================================

The inverters follow the convention of release 1.1's synthesis, in which every
register stores its RTL value and drives its loads through an inverter from
QN. Sign-off's ``rtl`` check proved the ECO netlist equal to the patched RTL,
and its ``equiv`` check proved the final netlist equal to the ECO netlist.

The busy register joined ``clknet_4_11__leaf_tap_clk_regs`` (driver 6.7 um
away) and the synchronizer ``clknet_leaf_6_reg_clk`` (2.7 um), both reached
from their clock port through buffers only. Chain 10 takes the busy register
after ``u_tap_update.g_bank_sync[13].u_bank_sync.data_out_reg``, a flop on the
same leaf, and chain 11 takes both synchronizer stages, first stage ahead,
after ``u_regs.reg_rdata[0]_reg``. The chains grow to 312 and 357 flops, so
chain 10 no longer inverts from scan_in to scan_out and chain 11 still does.

2. Route
========

The edit touched 24 nets: 11 new nets, the three old data inputs, the port
ready, the three decode terms, the two clock leaves, two scan-enable nets and
two scan links. The route stage held every other net as special wires in a
scratch session started from the DEF, routed the touched nets there and
rebuilt their wires in the database. The table below gives the nets routed
again by cause.

===============================  =====  ==============================================
Cause                            Nets   Nets
===============================  =====  ==============================================
Pins changed by the edit         24     Listed in ``edit/touched_nets.txt``
Held wire on a new cell's pin    4      ``_35120_``, ``_35203_``, ``net4513``,
                                        ``clknet_leaf_8_dsp_clk_regs``
Pin without access (DRT-1231)    0
Changed by timing repair         0
Total                            28     Goal at most 60
===============================  =====  ==============================================

The router left no violation after its first pass of at most 10 iterations.
The route stage took 93 s on 8 threads, of which 70 s was the scratch
session, against 2,144 s for the full route of release 1.1 and 2,050 s for
the earlier incremental trial without held nets (ECO stage record). The
project's wire comparison of run M's final database with release 1.1's found
28 of 47,555 nets changed, each of them listed, and both supply nets unchanged.

3. Repair
=========

A separate session extracted the routed ECO database, and the repair session
read that SPEF. It found setup +82.3 ps at SS and hold +8.2 ps at FF, with the
new paths at least +15.4 ps of hold, so repair added and resized nothing and
the routed database passed through. No hold cell was needed.

4. Frozen design and goals
==========================

Sign-off compared run M's final database with release 1.1's. The table below
gives the frozen figures and the ECO's goals.

===================  ==========  =======================================
Figure               Run M       Goal or keep
===================  ==========  =======================================
cells_moved          0           0
cells_added          11          at most 40
cells_removed        0           at most 20
cells_resized        0
nets_rerouted        28          at most 60
ports, pins, order   0 changes   kept
outline              0 changes   kept
placement            0 changes   kept (fill and decap placed again)
clock_tree           0 changes   kept, with the three new sinks listed
===================  ==========  =======================================

5. Timing before and after
==========================

The table below gives the worst slack in ps per capture clock and mode, setup
at SS and hold at FF, on extracted parasitics (``make eco1-timing-table``).
The setup figures include the crossing bounds into each clock.

=====  =================  ======  =========  ========  ======
Mode   Clock              Check   Release    ECO 1     Change
                                  1.1
=====  =================  ======  =========  ========  ======
func   dsp_clk            setup   82.4       82.3      -0.1
func   dsp_clk            hold    8.2        8.2       0.0
func   tap_clk            setup   415.9      415.9     0.0
func   tap_clk            hold    12.1       12.1      0.0
func   reg_clk            setup   752.3      716.8     -35.5
func   reg_clk            hold    13.6       13.7      +0.1
shift  dsp_clk            setup   256.7      257.6     +0.9
shift  dsp_clk            hold    8.2        8.2       0.0
shift  tap_clk            setup   752.3      752.0     -0.3
shift  tap_clk            hold    12.1       12.1      0.0
shift  reg_clk            setup   752.3      716.8     -35.5
shift  reg_clk            hold    13.6       13.7      +0.1
=====  =================  ======  =========  ========  ======

The reg_clk setup figure is now the new crossing: the tap busy level reaches
the synchronizer's first stage in 224.2 ps at SS, against its bound of
941 ps (+716.8 ps). TNS is 0 in every mode and corner.

6. Release 1.1 targets on the ECO database
==========================================

The table below gives each target of release 1.1 measured again on run M.

================================  ==================================  ==================================
Target                            Release 1.1 (run J)                 ECO 1 (run M)
================================  ==================================  ==================================
Setup at SS, func and shift       +82.4 ps, +256.7 ps                 +82.3 ps, +257.6 ps
Hold at FF, func and shift        +8.2 ps, +8.2 ps                    +8.2 ps, +8.2 ps (floor PASS)
dsp_clk skew, all sinks, SS/FF    65.0 ps, 39.1 ps                    65.0 ps, 39.1 ps
Mean insertion, SS/FF             332.2 ps, 200.1 ps                  332.2 ps, 200.1 ps
Clock-pin slew at TT              44.8 ps                             44.9 ps
Static IR drop, VDD/VSS           2.64%, 2.43%                        2.64%, 2.43%
Strap share, M6/M7                21.8%, 14.3%                        21.8%, 14.3%
SLVT share                        1.4%                                1.4%
Neighbour ports, worst hold FF    +5.2 ps                             +5.2 ps
Chains                            10 x 498/499, 311, 355              10 x 498/499, 312, 357
Shift simulation                  PASS                                PASS
Coverage, mutants                 100/100, 30/30 and 20/20            100/100, 30/30 and 20/20
View read-back, SS/TT/FF          1.4, 1.3, 1.1 ps                    1.4, 1.3, 1.1 ps
Placed cells, cell area           46,740, 6,613.4 um2                 46,751, 6,615.1 um2
Power at TT                       69.8 mW                             69.8 mW
Die area                          20,266.5 um2                        20,266.5 um2
================================  ==================================  ==================================

7. Verification of the change
=============================

The patched bench has two new runs. test=tap_busy reads STATUS around 16
swaps under traffic, stops dsp_clk during four swaps and reads TAP_BUSY as 1
five times in each stop before dsp_clk runs again, and checks the ID, the
writes to bit 0 and the clear of bit 1. test=tap_busy_resets applies tap_rst_n
alone and reg_rst_n alone in the middle of swaps, with a read in the first
cycle that the port accepts, and all three resets. Every STATUS read of every
run is held to the rule of the interface, section 6.4. Twelve hand mutants of
the ECO lines were all caught (``make eco1-mutants``), and a set with a mutant
that changes nothing fails as it must. Sign-off's faults of the ECO
configuration plant the bit read without the synchronizer (caught by the
crossings check), the busy register behind ``u_port_gate`` in the RTL
(caught by test=tap_busy) and the busy register on a gated leaf in the edit
stage (caught by the gate-level runs of the ECO netlist).

8. What failed or was not checked
=================================

The first sign-off run of the ECO configuration failed ``size``, ``equiv`` and
``gatesim``, because the configuration named a netlist path that the edit stage
does not write, and ``faults``, because the gated-leaf fault's copy lacked the
run-time Liberty files. Both were configuration errors, fixed before run M's
sign-off.

Not checked: the router's handling of a pin without access (DRT-1231) never
occurred in this ECO or in the route stage's tests. The spacing of held wires
to the new cells' pins and the non-default spacing of held clock trunks toward
new wires are left to sign-off's DRC. One case of the patched bench applies
reg_rst_n while dsp_clk is stopped, which the specification's reset rules
(all clocks running during a reset) do not require.
