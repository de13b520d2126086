=========================================
Run record: run B, first full sign-off pass
=========================================

Run B is the flow of commit b200ea0 (gate-balanced clock tree, stack without
Pad) with the fill stage of commit 6952c00, at 8 OpenROAD threads. Detailed
routing took 987 s and converged in five iterations::

    [INFO DRT-0199]   Number of violations = 9629.
    [INFO DRT-0199]   Number of violations = 1050.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The final stage reported 50,010 standard cells (5,650 scan flops, 88 clock
gates, 7,914 buffers), 6,786 um2 of cells and 50.7% of the row area, with
+65.9 ps setup and +5.9 ps hold on its own extraction.

1. First verdict
================

The first `signoff run` (configuration of commit 6952c00) ended in SIGNOFF
FAIL with 23 checks passed. The failing items and their causes were these.

=============  ==================================================  ===============================
Check          Tool's line                                          Cause and fix
=============  ==================================================  ===============================
structure      28 unread inputs: reg_wdata[10], ...                 No register has a writable bit
                                                                    above bit 3; listed under
                                                                    [[allow]] with that reason
crossings      other/dsp_rst_n: reg_rst_n matches no crossing       A shift-mode entry for the
                                                                    resets, in a mode that is not
                                                                    searched; removed
slack          output_setup/shift/SS: -3.5013 ns, tap_rst_n to      The tap readies are masked by
               tap_wr_ready                                         the synchronized reset, which
                                                                    test_mode bypasses; shift mode
                                                                    now holds the resets inactive
ir             drop/VDD 3.5861 %, drop/VSS 3.2401 %                 Open, see below
clocks         slew/func/TT 98.805 ps (at most 60),                 Open, see below
               u_tap_update.write_address[0]_reg/CLK
record         runs/signoff.csv has no row                          Recorded with --record
=============  ==================================================  ===============================

A run of structure, crossings and slack alone on the changed configuration
passed all three, with setup +67.5 ps and hold +4.8 ps over both modes and all
three corners.

2. Open items
=============

The IR drop comes from 70.5 mW of workload power fed through 16 M7 points per
net. The straps use 10.7% of the M6 tracks and 10.8% of the M7 tracks by the
project's count, so wider M6 and M7 straps fit within the 25% limit. This needs
a new power grid stage and a new placement and route.

The slew misses are 13 of 5,650 clock pins on tap_clk, the worst on the tap
write address register. They are to be mended by an ECO stage on the routed
database that upsizes their driver.

3. What was not run
===================

The hand-off views were written from this database afterwards (LEF abstract,
Liberty at slow, typical and fast, one session per corner), but no top level has
read them. The DRC deck ran on 45 of the 224 windows of the die, as the command
samples them, and found only markers of the 14 rules that stock blocks break.
