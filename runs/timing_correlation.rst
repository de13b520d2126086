======================================
Flow and sign-off timing, runs C and D
======================================

Run C's final stage read -4.8 ps of hold at FF where sign-off read +5.1 ps on
the same database. The flow's SPEF and the Liberty models handed off are
written by the flow, so a top level timing the block flat on them would have
seen a hold violation that sign-off did not. This record gives the causes,
found on run C's final database, and the agreement reached in run D.

1. Same paths, run C
====================

The worst hold path of the flow and of sign-off at FF in functional mode is
the same one, from scan_in[6] to the SI pin of
g_row[4].g_lane[1].u_mac.index_out[0]_reg. The two reports differ mainly in
the reference of the input delay:

.. code-block:: text

   flow       176.3  176.3   clock network delay (propagated)
                0.0  176.3 v input external delay
              ...   -4.8   slack (VIOLATED)
   sign-off   0.0000 0.1859  input external delay
              ...    0.0058  slack (MET)

Port budgets count from the register nearest the mean dsp_clk arrival, which
the constraints pick as they are read. The final stage read them right after
the database, before any parasitics, so the register was picked on timing
without wires. With the SPEF read later, that register arrived 9.6 ps before
the mean at FF, and every input path looked 9.6 ps shorter. Sign-off reads
the SPEF, then the constraints, then the SPEF again for the port loads.

The worst setup path at SS (g_row[1].g_lane[1].u_mac.g_product[7].digit_two[2]_reg
to tree_e4[41]_reg) showed the second cause. Its cells were 1 to 2 ps slower
in the flow at every stage, 53.9 ps of slack against 59.6 ps. Timing the flow's
own script (flow/sta.tcl) on sign-off's SPEF gave sign-off's figures exactly,
so the difference lay in extraction alone. Sign-off extracts with the kit's
rules file, and the flow used the stack's copy renumbered for seven levels.
Extracting run C's database with the kit's rules and the same via resistances
gave a SPEF equal to sign-off's except for its date line. The renumbered copy
gives about 1% more wire capacitance (8.84 fF against 8.75 fF on
clknet_0_dsp_clk, for example).

The third cause was in the corner libraries. Sign-off times the kit's ICG
cells with the condition on their CLK to GCLK arcs removed, and the flow used
the kit's files as they are. Functional mode holds no clock-gate input at a
constant, so only the shift mode, where test_mode holds every gate's SE high,
changed: the flow read 7.7 ps of FF hold there where sign-off read 5.1 ps.

2. Fixes
========

Each fix is made at its cause:

* Every stage after the clock tree reads the constraints again on the
  parasitics it times with (placement estimates in the clock stage, global
  route estimates in the global route stage, the extracted SPEF in the ECO
  stage), and sets the parasitics again after them. The stages log how far
  the port reference sits from the mean before and after.
* The flow extracts with the kit's rules file, as sign-off does.
* A run-time copy of each sequential Liberty drops the condition on the ICG
  delay arcs only (scripts/icg_liberty.py), as sign-off's copy does.
* The flow's own extracted timing runs in one session for each mode and
  corner (flow/sta.tcl, make timing), with the SPEF read before and after the
  constraints.

The table below gives the flow's figures on run C's final database, in ps, as
each fix is added. Setup is at SS and hold at FF unless the column says TT.

===========================================  ======  ======  ======  ======  ======  ======
Flow timing on run C's database              Func    Func    Func    Shift   Shift   Shift
                                             setup   hold    TT      setup   hold    TT
                                                             hold                    hold
===========================================  ======  ======  ======  ======  ======  ======
Final stage of run C (both corners, one      +53.9   -4.8    n/a     n/a     n/a     n/a
session, constraints before the SPEF)
One session per corner, constraints read     +53.9   +5.1    n/a     +256.5  +7.7    n/a
on the SPEF
And the ICG arcs without condition           +53.9   +5.1    n/a     +256.5  +5.1    n/a
And the kit's extraction rules               +59.6   +5.1    +14.2   +262.4  +5.1    +14.2
Sign-off, run C                              +59.6   +5.1    +14.2   +262.4  +5.1    +14.2
===========================================  ======  ======  ======  ======  ======  ======

With all three fixes the flow's figures equal sign-off's at SS, TT and FF in
both modes, to the 0.1 ps that the reports print.

3. Repair on extracted parasitics
=================================

The ECO stage now repairs the routed database on its extracted parasitics,
with the constraints read on them, and no longer on placement estimates.
OpenROAD's repair_timing uses the annotated SPEF of every net it does not
touch. The run C version added about 60 hold buffers on scan-in pins, whose
hold the stale port reference had understated by 9.6 ps. Run D is built from
scratch, so none of those buffers exists in it.

The clock and global route stages had the same fault. Their constraints were
read before any parasitics, so their hold repair worked against a port
reference picked on timing without wires. Run D's logs give how far that
reference sat from the mean, and the repair now runs on the reference read on
the stage's own parasitics.

4. Run D
========

Run D is the flow of commit d7d5350, every stage from synthesis on run
again (the stack was up to date), with the bench and fault changes of commit
285cc0d, which change no stage. Its logs give
how far the port reference sat from the mean before the constraints were read
again:

.. code-block:: text

   Port reference of dsp_clk as read on the unbalanced tree: ... slow -12.6 ps, fast -9.2 ps from the mean
   Port reference of dsp_clk read on the balanced tree: ... slow +0.1 ps, fast -0.2 ps from the mean
   Port reference of dsp_clk as read on the clock stage's database: ... slow -18.2 ps, fast -14.4 ps from the mean
   Port reference of tap_clk as read on the clock stage's database: ... slow +45.2 ps, fast +30.4 ps from the mean
   Port reference of dsp_clk read on global-route parasitics: ... slow -0.0 ps, fast +0.1 ps from the mean

So run C's global route repair saw the dsp_clk inputs 14.4 ps early at FF
and added hold buffers that they did not need, and saw the tap_clk inputs
30.4 ps late. The hold buffers chained behind input ports show the shift.
They were counted on both final databases by walking from each input port
through cells named hold*:

=============================================  ======  ======
Hold buffers behind input ports                Run C   Run D
=============================================  ======  ======
in_data, in_index, in_valid, scan_in            414     356
(dsp_clk)
tap_wr_data, tap_wr_index, tap_wr_row           213     268
(tap_clk)
reg_req (reg_clk)                                 1       1
=============================================  ======  ======

The stages inserted 4,286 hold buffers at the clock tree, 826 at global
route and none at the ECO stage (run C: 4,394, 780 and 60). The ECO stage
found one register clock pin over 60 ps at SS, the same one as in run C, and
moved it to a sibling leaf. Repair on the extracted parasitics found no setup
miss and no hold slack under its 2 ps margin, so the stage added no cell:

.. code-block:: text

   ECO before: 1 register clock pins over 60 ps at SS (worst 71.6 ps at
   u_bank_control.active_bank[62]_reg/CLK), worst setup 60.7 ps, worst hold 3.0 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   ECO after: 0 register clock pins over 60 ps at SS, worst setup 57.6 ps, worst hold 4.6 ps

The table below gives the flow's extracted timing of run D's final database
(make timing) beside sign-off's, in ps, with TNS 0 in every case.

==========  =======  ================  ================
Mode        Corner   Setup, flow /     Hold, flow /
                     sign-off          sign-off
==========  =======  ================  ================
func        SS       +57.6 / +57.6     +12.9 / +12.9
func        TT       +286.2 / +286.2   +9.5 / +9.5
func        FF       +339.0 / +339.0   +4.6 / +4.6
shift       SS       +263.8 / +263.8   +12.9 / +12.9
shift       TT       +481.1 / +481.1   +9.5 / +9.5
shift       FF       +597.1 / +597.1   +4.6 / +4.6
==========  =======  ================  ================

Hold is met at every corner in both modes with the 8 ps hold uncertainty and
the 5% OCV in. At +4.6 ps, the FF hold margin is thin.

5. Not settled
==============

Which rules file is the right one for the seven-metal stack was not
settled. The kit's file and the stack's renumbered copy hold the same tables
for M1 to M7 and differ only in their layer count and the tables of the
removed layers, yet they give 1% different capacitance. The flow follows
sign-off, which is the judge. The views handed off carry the kit rules'
parasitics.
