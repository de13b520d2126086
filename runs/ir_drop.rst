=====================
IR drop, runs B and C
=====================

Run B's grid missed the static IR drop limit in sign-off's ``ir`` check at
70.5 mW, with the 32 M7 feed points of the specification as the only sources:

.. code-block:: text

   Worstcase IR drop: 2.51e-02 V
   Percentage drop  : 3.59 %          (VDD; VSS 3.24 %)

Cause
=====

The drop did not follow the feed pitch. Binned along x modulo 40 um, the mean
drop at the M1 pins varied only between 15.2 and 17.3 mV, and even rows at the
height of the feed points were 11 to 14 mV down. Most of the drop was therefore
vertical, from the M7 straps down to the rails, and not in the M6 and M7 mesh.
In run B, M5 carried 0.120 um straps every 5.4 um for each net, with one stack
of single V2 to V4 cuts at each crossing with a rail. The worst drop lay under
the macro band's lower edge, where the macros' 2 mW each adds to the logic.

Grid trials
===========

The grid was rebuilt on run B's final database in a scratch session
(``pdngen -ripup``, then the grid script's commands with other widths) and
solved with OpenROAD's ``analyze_power_grid`` on the same layer resistances as
sign-off, with uniform cell activity and 2 mW on each macro. That power
(133 mW) differs from the workload's, so only the ratio to the first grid
counts. The strap share is the strict count of section 11.5 of the
specification.

=================================================  =========  =========  ==============
Grid (M5 width/pitch, M6 width, M7 pitch)          Drop       Ratio      M6 share
=================================================  =========  =========  ==============
0.120/5.4, 0.288, 10 um (run B)                    7.74%      1.00       17.1%
0.120/5.4, 0.544, 10 um                            6.84%      0.88       26.6%
0.120/5.4, 0.288, 5 um                             7.56%      0.98       17.1%
0.216/5.4, 0.288, 10 um                            7.11%      0.92       17.1%
0.120/2.7, 0.288, 10 um                            6.54%      0.84       17.1%
0.216/2.7, 0.544, 10 um                            4.90%      0.63       26.6%
0.216/2.7, 0.416, 10 um (run C)                    5.35%      0.69       21.8%
0.312/2.7, 0.416, 10 um                            5.16%      0.67       21.8%
=================================================  =========  =========  ==============

A denser M7 gained 2%, while doubling the M5 straps and their via stacks gained
16% on its own. M6 and M7 straps are at most 0.544 um wide in this kit, and
0.544 um on M6 takes more than 25% of its tracks. Run C uses 0.216 um M5 straps
every 2.7 um for each net, over the rows and the macros alike, and 0.416 um M6
straps, which scale run B's 3.59% to about 2.5%. Run C's global route used 4.1% of
the remaining M5 resource, with no overflow on any layer.

Result
======

Sign-off's ``ir`` check on run C's final database (after the ECO stage), at
70.7 mW with the same 32 feed points:

.. code-block:: text

   drop/VDD 2.6829 % (at most 3), 18.8 mV at u_tap_store.g_row[3].u_odd.u_macro (150.718, 49.344)
   drop/VSS 2.4699 % (at most 3), 17.3 mV at u_tap_store.g_row[4].u_even.u_macro (163.346, 49.344)

=================  ==========  ==========
Figure             Run B       Run C
=================  ==========  ==========
VDD drop           3.59%       2.68%
VSS drop           3.24%       2.47%
M6 strap share     17.1%       21.8%
M7 strap share     14.3%       14.3%
=================  ==========  ==========

The trials predicted about 2.5% for VDD; the worst point is still at the macro
band's lower edge, between the two feed rows.
