=============
Release runs
=============

1. Release 1.4 with the Gray count bound, runs Y and Z
======================================================

Release 1.4's layout is unchanged; its constraints gain
``eco/eco2/gray_bound.patch``, which bounds each of the 64 Gray count bits
into reg_clk to 841 ps (ECO 2 record, section 8), and its views were written
again from run W's rebuild. Run Y is ``make signoff`` from a clean checkout
of 368672b in an empty build folder, beside the locked limits, on 8 OpenROAD
threads with sign-off at four jobs, on a machine other than run W's. It built
release 1.1's database, ECO 1, the spare base and ECO 2 in 5,320 s, with the
1.25 GHz grade beside, and then ran six lanes side by side. The table gives
the steps.

.. code-block:: text

   build           PASS, 5,320 s
   command         PASS, 1,652 s   release 1.1's configuration, 30 checks
   stack           PASS, 3 s
   floorplan       PASS, 17 s
   checks          PASS, 349 s
   scan            PASS, 207 s
   records         PASS, 210 s
   views           PASS, 2,149 s
   eco1_command    PASS, 2,492 s   ECO 1's configuration, 31 checks
   eco1_checks     PASS, 215 s
   eco1_views      PASS, 631 s
   eco1_scan       PASS, 68 s
   eco1_mutants    PASS, 249 s
   spares_command  PASS, 1,455 s   the spare configuration, 30 checks
   spares_table    PASS, 7 s
   spares_checks   PASS, 280 s
   spares_wires    PASS, 64 s
   spares_reach    PASS, 33 s
   spares_views    PASS, 584 s
   spares_scan     PASS, 61 s
   spares_digest   FAIL, 3 s       rows y = 22.950 and 55.080 um differ from run R's
   eco2_command    FAIL, 1,541 s   31 passed; record: 3 of 20 figures
   eco2_taken      PASS, 1 s
   eco2_checks     PASS, 254 s
   eco2_wires      PASS, 160 s
   eco2_gray       PASS, 131 s     64 bits, worst +680.9 ps to 841 ps
   eco2_masks      PASS, 276 s
   eco2_reach      PASS, 11 s
   eco2_views      PASS, 583 s
   eco2_scan       PASS, 70 s
   eco2_mutants    PASS, 356 s
   grade_command   PASS, 2,966 s   the grade's configuration, 32 checks
   grade_table     PASS, 3 s
   grade_checks    PASS, 280 s
   grade_slvt      FAIL, 134 s     the bad input passed
   grade_reach     PASS, 28 s
   grade_digest    PASS, 17 s
   grade_views     PASS, 610 s
   grade_scan      PASS, 89 s
   grade_records   PASS, 426 s

ECO 2's configuration failed only its record check, on the three figures of
the constraint audit that the bound adds to: 18 exceptions where run S's
record has 17, 1,192 excepted endpoints where it has 1,064, and 1.782 where
it has 0.941 for the sum of the distinct path-delay bounds. Sign-off renews
a record with ``--record`` after a change that moves its figures; ``signoff
run signoff/stallion_eq_eco2.toml --only exceptions --record`` on run Y's
build renewed those three rows of ``runs/signoff.csv`` and no other (commit
e95e0a8). ``signoff run signoff/stallion_eq_eco2.toml --release`` on run Y's
build at e95e0a8 then gave SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  lock         3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: ... power_mw=69.836 period_ns=0.941 setup_slack_ns=0.081668
     hold_slack_ns=0.00816 timed_endpoints=25642 exceptions=18
     excepted_endpoints=1192 max_delays_ns=1.782 latency_spread_cycles=0
   SIGNOFF PASS stallion_eq_eco2: 32 passed; not applicable: antenna, levels

The built ECO 2 views equal the committed ``handoff/`` files (8bd3ce7), as the
rebuilt check found, and the Gray count table equals run W's. The grade's
views and placement digest equal run G5's.

Two steps failed for the cause that the ECO 2 record (section 8) describes:
the release 1.1 chain rebuilt on this machine, as on run W's, does not equal
run U's. ``spares_digest`` compares the rebuilt spare base with run R's
committed digest, and two rows differ. ``grade_slvt`` runs the SLVT hold
rule on release 1.4's rebuilt database as its bad input, which must fail
with two SLVT cells under 20 ps of FF hold; the rebuilt database has none
(least 26.0 ps), so the bad input passed and the step failed. Both steps
stay as they are and fail on this machine. The whole run took 9,873 s and
ended with three lanes failed (spares, eco2, grade) and four passed.

Run Z is ``make signoff`` from a clean checkout of e95e0a8, with the renewed
record, in another empty build folder on the same machine, with the same
settings. Its build took 5,250 s. Release 1.1's, ECO 1's, the spare base's
and ECO 2's final databases equal run Y's byte for byte; the grade's final
DEF, netlist and GDS equal run Y's, and its databases from global routing
on differ in their binary only. ECO 2's configuration passed in the lane:

.. code-block:: text

   SIGNOFF PASS stallion_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS stallion_eq_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS stallion_eq_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS stallion_eq_eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS stallion_eq_1250: 32 passed; not applicable: antenna, levels

The steps of run Z:

.. code-block:: text

   build           PASS, 5,250 s
   command         PASS, 1,649 s
   stack           PASS, 3 s
   floorplan       PASS, 22 s
   checks          PASS, 342 s
   scan            PASS, 212 s
   records         PASS, 259 s
   views           PASS, 2,133 s
   eco1_command    PASS, 2,528 s
   eco1_checks     PASS, 258 s
   eco1_views      PASS, 670 s
   eco1_scan       PASS, 100 s
   eco1_mutants    PASS, 300 s
   spares_command  PASS, 1,458 s
   spares_table    PASS, 5 s
   spares_checks   PASS, 262 s
   spares_wires    PASS, 64 s
   spares_reach    PASS, 35 s
   spares_views    PASS, 648 s
   spares_scan     PASS, 84 s
   spares_digest   FAIL, 2 s       the same two rows as run Y
   eco2_command    PASS, 1,552 s   32 checks, record 20 of 20
   eco2_taken      PASS, 0 s
   eco2_checks     PASS, 226 s
   eco2_wires      PASS, 169 s
   eco2_gray       PASS, 115 s     64 bits, worst +680.9 ps to 841 ps
   eco2_masks      PASS, 329 s
   eco2_reach      PASS, 11 s
   eco2_views      PASS, 679 s
   eco2_scan       PASS, 84 s
   eco2_mutants    PASS, 409 s
   grade_command   PASS, 3,120 s
   grade_table     PASS, 3 s
   grade_checks    PASS, 315 s
   grade_slvt      FAIL, 154 s     the bad input passed, as in run Y
   grade_reach     PASS, 33 s
   grade_digest    PASS, 19 s
   grade_views     PASS, 788 s
   grade_scan      PASS, 99 s
   grade_records   PASS, 493 s

So the spare lane failed on ``spares_digest`` and the grade lane on
``grade_slvt``, as in run Y, and the build and the other four lanes passed. The whole run
took 10,274 s.

CI (``.ci/run`` from a fresh clone of 6ee0a88 with an empty HOME) passed its
nine steps in 1,311 s beside run Z's build.

2. Release 1.4, runs T and U
============================

Release 1.4 is the spare base of release 1.3 with ECO 2 made in metal on its
spares (run S, ``make eco2`` at 57ee944, signed off with ``--record``). Run T
is ``make signoff`` from a clean checkout of 57ee944 in an empty build folder,
beside the locked limits. Its build stopped after 4,086 s in ECO 2's
synthesis, which read the patched sources before the stage that copies them
had run; the development build had held the copy from earlier stages. Commit
1494093 makes ``make eco2`` copy the sources first and changes nothing else.

Run U is ``make signoff`` from a clean checkout of 1494093 in an empty build
folder, beside the locked limits, on 8 OpenROAD threads with sign-off at four
jobs. It built release 1.1's database, ECO 1 on it, the spare base on that
and ECO 2 on the spare base in 4,921 s, and then ran five lanes side by side.
Every step passed. With ``--release``, release 1.1's configuration passed 30
checks with its eight faults, ECO 1's 31, the spare configuration's 30 (it no
longer compares the views) and ECO 2's 32 (lock, frozen, goals, faults 4 of
4, rebuilt and record included). The rebuilt spare database equals run R's
byte for byte, and the placement digest check passed; the ECO 2 database
equals run S's byte for byte, and the committed views equal the built ones.
The whole run took 8,217 s. The table below gives the steps of the lanes.

.. code-block:: text

   command         PASS, 1,167 s
   stack           PASS, 2 s
   floorplan       PASS, 18 s
   checks          PASS, 352 s
   scan            PASS, 152 s
   records         PASS, 252 s
   views           PASS, 1,721 s
   eco1_command    PASS, 2,099 s
   eco1_checks     PASS, 250 s
   eco1_views      PASS, 652 s
   eco1_scan       PASS, 60 s
   eco1_mutants    PASS, 235 s
   spares_command  PASS, 987 s
   spares_table    PASS, 3 s
   spares_checks   PASS, 257 s
   spares_wires    PASS, 62 s
   spares_reach    PASS, 32 s
   spares_views    PASS, 640 s
   spares_scan     PASS, 56 s
   spares_digest   PASS, 10 s
   eco2_command    PASS, 1,037 s
   eco2_taken      PASS, 0 s
   eco2_checks     PASS, 233 s
   eco2_wires      PASS, 167 s
   eco2_masks      PASS, 420 s
   eco2_reach      PASS, 11 s
   eco2_views      PASS, 645 s
   eco2_scan       PASS, 60 s
   eco2_mutants    PASS, 336 s

3. Release 1.3, runs Q and R
============================

Release 1.3 is release 1.2's database with the spare base (run P, ``make
spares`` at 3be24bd, signed off with ``--record``). Its views, spare list and
committed trial rejections were committed at 205e30f. Run Q is ``make
signoff`` from a clean checkout of 205e30f in an empty build folder, beside
the locked limits, on 8 OpenROAD threads with sign-off at four jobs. It built
release 1.1's database, ECO 1 on it and the spare base on that, and then ran
four lanes side by side. The table below gives the steps.

==============  ============================================================  ==============
Step            Content                                                       Run Q
==============  ============================================================  ==============
build           Release 1.1's stages, ECO 1, the spare base (one trial        PASS, 3,851 s
                round, the sites blocked by the committed rejections)
command         ``signoff run --release``, release 1.1's configuration        FAIL, 912 s
stack           Stack comparison and its bad inputs                           PASS, 2 s
floorplan       Floorplan and scan check and its bad inputs                   PASS, 18 s
checks          Release 1.1's own checks and their bad inputs                 PASS, 353 s
scan            Shift simulation and its bad inputs                           PASS, 160 s
records         Hold, margin, scan-link and power records with bad inputs     PASS, 271 s
views           View read-back of release 1.1, bad inputs, repeat             PASS, 1,583 s
eco1_command    ``signoff run --release``, ECO 1's configuration              PASS, 1,966 s
spares_command  ``signoff run --release``, the spare configuration            PASS, 857 s
spares_table    Spare table written again and compared, with a bad input      PASS, 3 s
spares_checks   Own checks with the spare table, floorplan check, bad inputs  PASS, 259 s
spares_wires    Wire comparison with release 1.2 and its bad input, timing    PASS, 59 s
                table
spares_reach    Reach measurement and its bad input                           PASS, 33 s
spares_views    View read-back of the spare base's views                      PASS, 665 s
spares_scan     Shift simulation through the chains of the spare base         PASS, 53 s
==============  ============================================================  ==============

The spare database of run Q equals run P's byte for byte, its views equal the
committed ones, and all 110 figures of the spare configuration's sign-off
equal run P's (setup +81.9 ps at SS, hold +8.2 ps at FF, 47,851 cells,
104 nets rerouted, 69.834 mW). The spare configuration passed 31 checks with
``--release`` (antenna, levels and faults not applicable), its record check
against rows written by run O's sign-off among them, and ECO 1's
configuration passed 31 (antenna, rebuilt and levels not applicable).

Release 1.1's configuration failed ``faults`` with 6 of 8 caught: the builds
of count_sync_one_stage and bank_sync_one_stage stopped in synthesis because
their copies held no run-time Liberty file. Past 3 GB of build folder,
sign-off copies built files over 1 MB only when the run reads them or a fault
names them, and the spare base's stages took the build folder past that size.
Commit 9ffb647 names the six files as the faults' needs. With that change
(checkout advanced to 118976e, no other change to the configuration),
``signoff run --release`` of release 1.1's configuration on run Q's build
passed 30 checks (frozen, antenna, rebuilt and levels not applicable), all
eight faults caught. All three configurations have thus passed with
``--release`` on run Q's clean build, release 1.1's in a second command
after the fix. Run R, ``make signoff`` from a clean checkout of 9ffb647 in an empty build
folder, repeated the whole release in one run and passed every step in
7,389 s (build 4,253 s). Release 1.1's configuration passed 30
checks with all eight faults caught, ECO 1's 31 and the spare configuration's
31, each with ``--release``. Its spare database and views equal run P's
byte for byte. The table below gives its steps.

.. code-block:: text

   command         PASS, 1011 s
   stack           PASS, 3 s
   floorplan       PASS, 19 s
   checks          PASS, 367 s
   scan            PASS, 141 s
   records         PASS, 250 s
   views           PASS, 1620 s
   eco1_command    PASS, 1964 s
   eco1_checks     PASS, 245 s
   eco1_views      PASS, 647 s
   eco1_scan       PASS, 52 s
   eco1_mutants    PASS, 228 s
   spares_command  PASS, 886 s
   spares_table    PASS, 4 s
   spares_checks   PASS, 270 s
   spares_wires    PASS, 60 s
   spares_reach    PASS, 34 s
   spares_views    PASS, 643 s
   spares_scan     PASS, 51 s

4. Release 1.2, run N
=====================

Release 1.2 is release 1.1's database with ECO 1 (run M, ``make eco1`` at
7c8105f). Its sign-off record and views were committed at ae5285f. Run N is
``make signoff`` from a clean checkout of ae5285f in an empty build folder,
beside the locked limits, on 8 OpenROAD threads with sign-off at four jobs. It
rebuilt release 1.1's database from synthesis, built ECO 1 on it and signed
off both, each with its own configuration and build folders. The table below
gives the steps.

============  ==============================================================  ==========
Step          Content                                                         Run N
============  ==============================================================  ==========
build         Release 1.1's stages, final database, timing, GDS and views,    PASS, 2,581 s
              then ECO 1's sources, edit, route, extraction, repair, fill,
              final database, timing, GDS and views
command       ``signoff run --release`` on release 1.1's configuration        PASS, 856 s
eco1_command  ``signoff run --release`` on ECO 1's configuration              PASS, 1,306 s
stack         Stack comparison and its bad inputs                             PASS, 2 s
floorplan     Floorplan and scan check and its bad inputs                     PASS, 18 s
checks        Release 1.1's own checks and their bad inputs                   PASS, 342 s
views         View read-back, its bad inputs and the repeat                   PASS, 1,464 s
scan          Shift simulation and its bad inputs                             PASS, 123 s
records       Hold, margin, scan-link and power records with bad inputs       PASS, 239 s
eco1_checks   Own checks on the ECO database, floorplan and scan check,       PASS, 231 s
              wire comparison and its bad inputs, timing table
eco1_views    View read-back of the ECO's views                               PASS, 601 s
eco1_scan     Shift simulation through the ECO's chains                       PASS, 43 s
eco1_mutants  Hand mutants of the ECO lines and the no-op set                 PASS, 204 s
Total                                                                         8,010 s
============  ==============================================================  ==========

Release 1.1's configuration gave SIGNOFF PASS with 30 checks passed (frozen,
antenna, rebuilt and levels not applicable: it no longer compares
``handoff/``), with every figure within its record, and all eight faults
caught. ECO 1's configuration gave SIGNOFF PASS with 32 checks passed (antenna
and levels not applicable), the lock, frozen, goals, rebuilt and record among
them, and its three faults caught:

.. code-block:: text

   SIGNOFF PASS stallion_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS stallion_eq_eco1: 32 passed; not applicable: antenna, levels

Run N's release 1.1 database gave run J's figures (setup +82.4 ps, hold +8.2
ps, 46,740 cells, 6,613.4 um2), and its ECO gave run M's: 11 cells added, 28
nets routed again (92 s), setup +82.3 ps at SS and hold +8.2 ps at FF, the tap
busy crossing at 224.2 ps of 941 ps, skew 65.0 ps and mean insertion 332.2 ps
at SS, views within 1.4 ps. CI (``.ci/run`` from a fresh clone of 3b62706 with
an empty HOME) passed its six steps in 525 s.

5. Release 1.1, runs K and L
============================

Release 1.1 is run J's flow (commit e20d42e) with its views committed at
7c1c04a and its sign-off record at 9d2b5c9. Runs K and L are `make signoff`
from a clean checkout in an empty build folder, on 8 OpenROAD threads with
sign-off at four jobs. Each checkout lay beside the locked limits, so
sign-off compared the lock itself.

Run K, from a clean checkout of 7c1c04a, rebuilt run J exactly, and every
step passed except the sign-off command. Its record check compared the
figures with ``runs/signoff.csv`` as committed at 7c1c04a, which still held
release 1.0's, and two of them lay outside its tolerance:

.. code-block:: text

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 6613.4, recorded as 6777.4 (within 136)
           fail setup_slack_ns: 0.082427, recorded as 0.057574 (within 0.0188)
   SIGNOFF FAIL stallion_eq (not signed off): 30 passed; failed: record

The record had been renewed from run J in the project folder at 9d2b5c9, after
7c1c04a. Run L is the same build from a clean checkout of 9d2b5c9. The table
below gives the steps of both runs.

==========  ========================================================  ================  ================
Step        Content                                                   Run K             Run L
==========  ========================================================  ================  ================
build       Stack, run-time Liberty, synthesis to fill, final         PASS, 2,100 s     PASS, 2,262 s
            stage, extracted timing, GDS, views
command     signoff run --release                                     FAIL, 953 s       PASS, 947 s
stack       Stack comparison and its bad inputs, unreadable kits      PASS, 2 s         PASS, 2 s
floorplan   Floorplan and scan targets and their bad inputs           PASS, 20 s        PASS, 21 s
checks      Clock tree, neighbour ports, strap share, Vt share,       PASS, 372 s       PASS, 361 s
            four-state reset, hold floor, each with its bad inputs
views       View read-back, its bad inputs, repeat at 2 threads       PASS, 1,631 s     PASS, 1,494 s
scan        Scan shift through all 12 chains and its bad inputs       PASS, 165 s       PASS, 136 s
records     Hold record and margins, scan links, power by group,      PASS, 279 s       PASS, 241 s
            and their bad inputs
==========  ========================================================  ================  ================

Run K took 5,522 s and run L 5,464 s. Both ran while other work shared the
machine's 15 cores, so their times are not comparable with run E's.

Sign-off in run L gave SIGNOFF PASS with ``--release``: 31 checks passed, the
lock and the record included, and frozen, antenna and levels were not
applicable. The figures equal run J's and run K's:

.. code-block:: text

   setup_slack_ns=0.082427 hold_slack_ns=0.008153 cell_area_um2=6613.4
   die_area_um2=20267 ir_drop_pct=2.6404 power_mw=69.825 clock_slew_ps=44.782
   mutants 30 of 30, control 20 of 20, lines 100%, branches 100%
   exceptions=13 excepted_endpoints=1054

Every stage wrote the same figures as run J (clock tree 1,708 hold cells,
global route 262, ECO stage passing the routed database through with setup
+82.4 ps and hold +8.2 ps), and the views equal the committed ones. The own
checks gave dsp_clk skew over all sinks 65.0 ps at SS and 39.1 ps at FF, mean
insertion 332.2 ps at SS, worst neighbour port hold +5.2 ps at FF
(out_data[51], neighbours at 210.8 ps), strap share M6 21.8% and M7 14.3%,
SLVT 1.4%, and hold at FF +8.2 ps in both modes against the +4.6 ps floor.
The view read-back's worst difference was 1.4 ps at SS, 1.3 ps at TT and
1.1 ps at FF (out_data[74]), within 2 ps. Each check failed on each of its
bad inputs.

6. Release 1.0, run E
=====================

Run E is `make signoff` from a clean checkout of commit 4fb7be8, in an empty
build folder, on 8 OpenROAD threads with sign-off at its default of four
jobs. It rebuilt every stage from the derived stack to the hand-off views and
then ran sign-off with ``--release`` and every own check with its bad inputs.
The checkout lay outside the project's usual place, so sign-off found no lock
folder to compare and reported its lock check as not applicable. The lock was
compared in the project's own folder on the same day (LOCK PASS).

2.1 Steps
---------

The table below gives the steps of `make signoff` in run E.

==========  ========================================================  ======  ========
Step        Content                                                   Result  Time
==========  ========================================================  ======  ========
build       Stack, run-time Liberty, synthesis to fill, final         PASS    4,005 s
            stage, extracted timing, GDS, views
command     signoff run --release                                     PASS    1,217 s
stack       Stack comparison and its bad inputs, unreadable kits      PASS    3 s
floorplan   Floorplan and scan targets and their bad inputs           PASS    23 s
checks      Clock tree, neighbour ports, strap share, Vt share,       PASS    260 s
            four-state reset, each with its bad inputs
views       View read-back, its bad inputs, repeat at 2 threads       PASS    1,988 s
scan        Scan shift through all 12 chains and its bad inputs       PASS    227 s
==========  ========================================================  ======  ========

The whole run took 7,723 s (2 hours 9 minutes). The view step is the longest
after the build, because the read-back measures every port in a session for
each corner on both sides.

2.2 Sign-off
------------

Sign-off gave SIGNOFF PASS with ``--release``: 30 checks passed, and lock,
frozen, antenna and levels were not applicable. The released views equalled
the committed ones byte for byte (rebuilt, 6 of 6), and all eight design
faults were caught (faults, 8 of 8). Every figure equals run D's:

.. code-block:: text

   setup_slack_ns=0.057574 hold_slack_ns=0.004639 placed_cells=49862
   die_area_um2=20266.54992 ir_drop_pct=2.6794 (VSS 2.4646) power_mw=70.705
   clock_slew_ps=55.126 mutants 30 of 30, control 20 of 20
   exceptions=13 excepted_endpoints=1054 utilisation_pct=54.50

The stages wrote the same figures as run D at every step (clock tree +58.8
and +12.2 ps, global route +19.5 and +14.3 ps, 49,862 cells), and the flow's
extracted timing equals sign-off's in both modes at SS, TT and FF.

2.3 Own checks and views
------------------------

The own checks gave the figures of run D: dsp_clk skew over all sinks
61.8 ps at SS and 43.8 ps at FF, mean insertion 334.9 ps at SS, worst
neighbour port hold +11.0 ps (out_data at FF), strap share M6 21.8% and
M7 14.3%, SLVT 1.2%. Each check failed on each of its bad inputs.

The views that run E wrote equal the committed ones in handoff/, and the
read-back passed at SS, TT and FF. The worst difference between a model and
the flat block was 1.6 ps at SS, 1.2 ps at FF and 1.5 ps at TT, against a tolerance of 2 ps, on the latest
arrival at reg_rdata[20], whose model arc leaves out the resistance of the
wire to the pin. Every input group agreed to under 0.05 ps.

2.4 Not checked
---------------

The lock was not compared inside run E (see above). The view check measures
the models' setup and hold with the same path search that wrote them, so it
confirms the files as a top level reads them rather than characterizing them
again. No chip top level has read the views.
