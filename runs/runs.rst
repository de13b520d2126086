================
Stallion-EQ runs
================

Every run below is the flow of this repository at the commit named, with
8 OpenROAD threads unless stated; runs G2 to G5 of the 1.25 GHz grade use 6,
and their slack is against 0.800 ns. Slack is in ps at SS for setup and at FF for
hold, on the parasitics of the stage (placement estimate, global route
estimate, or extraction by the sign-off command). Cells are placed standard
cells without fill, taps and endcaps.

The table lists every run that reached or decided something.

======  ==========  =====================  =======  =====  ======  ========  =====  =========  ======
Run     Commit      Stage reached          WNS      TNS    Hold    Overflow  DRC    Area um2   Cells
======  ==========  =====================  =======  =====  ======  ========  =====  =========  ======
P1      6b4c0ae     Detailed placement     +137     0      n/a     n/a       n/a    10,090     51,376
P2      6b4c0ae     Stitched placement     +103.8   0      n/a     n/a       n/a    10,073     45,992
C1      6b4c0ae     Clock tree, macros     +71.8    0      +6.7    n/a       n/a    10,486     51,249
                    hung on leaves
A       6b4c0ae     Global route, then     +47.8    0      +14.4   0         crash  10,617     52,830
                    router crash
B       b200ea0     Global route           +35.7    0      +14.5   0         n/a    10,612     52,766
B       6952c00     Routed, filled,        +67.5    0      +4.8    0         0      10,612     50,010
                    signed off (OPEN)
C       7889c5f     Clock tree             +58.8    0      +12.2   n/a       n/a    10,550     51,898
C       7889c5f     Global route           +19.5    0      +14.3   0         n/a    10,608     52,680
C       7889c5f     Routed, 0 violations   n/a      n/a    n/a     0         0      10,608     52,680
C       42b2eb9     ECO, filled, signed    +59.6    0      +5.1    0         0      10,608     49,984
                    off (PASS)
D       d7d5350     Clock tree             +58.8    0      +12.2   n/a       n/a    10,543     51,790
D       d7d5350     Global route           +19.5    0      +14.3   0         n/a    10,603     52,618
D       d7d5350     ECO (no cell added),   +57.6    0      +4.6    0         0      10,603     49,862
                    filled, signed off
E       4fb7be8     Clean rebuild by make  +57.6    0      +4.6    0         0      10,603     49,862
                    signoff, release 1.0
                    (PASS)
F       7585ef7     Global route           +29.9    0      +14.8   0         n/a    10,437     n/a
F       7585ef7     ECO (passed through),  +68.7    0      +9.8    0         0      10,437     46,774
                    filled; clock check
                    failed
G       7585ef7,    Global route, stopped  +11.7    0      +14.0   0         n/a    10,426     n/a
        trunk
H       b4b5351,    ECO (passed through),  +74.0    0      +10.3   0         0      10,432     46,726
        read-clock  filled; clock check
        step        failed
I       H, read-    ECO (passed through),  +67.5    0      +8.6    0         0      10,429     46,693
        clock       filled; clock check
        guard       failed
J       e20d42e     Global route           +26.6    0      +13.3   0         n/a    10,439     n/a
J       e20d42e     ECO (passed through),  +82.4    0      +8.2    0         0      10,439     46,740
                    filled, signed off
K       7c1c04a     Clean rebuild by make  +82.4    0      +8.2    0         0      10,439     46,740
                    signoff; record check
                    failed (release 1.0's
                    record in checkout)
L       9d2b5c9     Clean rebuild by make  +82.4    0      +8.2    0         0      10,439     46,740
                    signoff, release 1.1
                    (PASS)
M       7c8105f     ECO 1 on run L's       +82.3    0      +8.2    n/a       0      n/a        46,751
                    database: edit, held-
                    net route (28 nets),
                    no repair, filled,
                    signed off
N       ae5285f     Clean rebuild by make  +82.3    0      +8.2    n/a       0      n/a        46,751
                    signoff: release 1.1
                    and ECO 1 (PASS for
                    both), release 1.2
O       c989cdb     Spare base on run N's  +82.1    0      +8.2    n/a       274    n/a        47,851
                    database: 1,100
                    spares, 104 tie nets;
                    sign-off failed
                    frozen, routing, DRC,
                    LVS
P       3be24bd     Spare base: site       +81.9    0      +8.2    n/a       0      n/a        47,851
                    search, trial rounds
                    with the block check,
                    signed off
Q       205e30f     Clean rebuild by make  +81.9    0      +8.2    n/a       0      n/a        47,851
                    signoff: spare base
                    and ECO 1 PASS,
                    release 1.1 failed
                    two fault builds
R       9ffb647     Clean rebuild by make  +81.9    0      +8.2    n/a       0      n/a        47,851
                    signoff: all three
                    configurations PASS,
                    release 1.3
S1      07fa402     ECO 2 on run P's       +81.6    0      +8.2    n/a       0      n/a        47,851
                    database: 19 spares,
                    54 nets in two route
                    rounds, signed off
                    (PASS), 11 masks
S       57ee944     ECO 2 with same-       +81.7    0      +8.2    n/a       0      n/a        47,851
                    signal nets below M5:
                    20 spares, 51 nets,
                    9 masks, signed off
                    (PASS, --record)
T       57ee944     Clean rebuild by make  n/a      n/a    n/a     n/a       n/a    n/a        n/a
                    signoff: stopped in
                    ECO 2's synthesis
U       1494093     Clean rebuild by make  +81.7    0      +8.2    n/a       0      n/a        47,851
                    signoff: all four
                    configurations PASS,
                    release 1.4
G1      ec9f7b9     1.25 GHz grade:        -33.3    -53.7  +12.7   0         n/a    10,803     50,576
                    global route, then
                    stopped (script edit)
G2      7556844     Grade: routed,         +14.4    0      +9.4    0         0      10,818     50,726
                    signed off in part
                    (FAIL: ir, clocks)
G3      6b98772     Grade: routed, signed  +21.0    0      +6.9    0         0      10,788     50,386
                    off in part (PASS)
G4      e44ea60     Grade with spares on   +17.8    0      +7.1    0         0      10,942     51,462
                    the tree: routed
G5      7bf7262     Grade, SLVT rule in    +17.8    0      +7.1    0         0      10,942     51,462
                    the ECO stage: signed
                    off (PASS, --record)
V       e44ea60     Releases 1.1 to 1.4    +81.7    0      +8.2    n/a       0      n/a        47,851
                    rebuilt in the
                    development build:
                    equal to run U
W       851501e     Releases 1.1 to 1.4    +81.7    0      +8.2    n/a       n/a    n/a        47,851
                    rebuilt on a new
                    machine: figures
                    equal to run U's,
                    tap_clk port and two
                    placement rows not
X       8bd3ce7     Clean make signoff     n/a      n/a    n/a     n/a       n/a    n/a        n/a
                    stopped at ECO 1's
                    views by a machine
                    shutdown; equal to
                    run W up to there
Y       368672b     Clean make signoff:    +81.7    0      +8.2    n/a       0      n/a        47,851
                    ECO 2 failed only
                    its record (three
                    constraint-audit
                    figures);
                    spares_digest and
                    grade_slvt failed
Y       e95e0a8     ECO 2's sign-off       +81.7    0      +8.2    n/a       0      n/a        47,851
                    --release on run Y's
                    build with the
                    renewed record:
                    SIGNOFF PASS
Z       e95e0a8     Clean make signoff:    +81.7    0      +8.2    n/a       0      n/a        47,851
                    equal to run Y; all
                    five configurations
                    PASS; spares_digest
                    and grade_slvt failed
======  ==========  =====================  =======  =====  ======  ========  =====  =========  ======

Runs M to S have no global route stage, so their area column is empty: ECO 1 added 11
cells and 1.7 um2 of cell area to run L's database (ECO 1 record), the spare
base 1,100 cells and 156.9 um2 to release 1.2's (spare base record), and ECO
2 no cell to release 1.3's (ECO 2 record).
Run O's DRC column is the count of sign-off's router check.
Runs G1 to G5 are the 1.25 GHz grade (grade record, ``runs/grade_1250.rst``):
G1 gives the global-route estimate, G2 to G5 the sign-off command's or the
flow's extraction. Run V's files equal run U's, so its row repeats run U's
figures.

Run records:

* Runs S1 and S, ECO 2 of release 1.4, are described in the ECO 2 record.
  The first edit drove the OUT_MUTE crossing from one inverter (331 ps of
  slew at SS) and its first route left 3 corner-spacing markers that
  sign-off's routing check found; run S1 takes one spare buffer for the
  crossing, and its route stage checks the whole block and routes the nets
  of new markers again. Run S1's route removed M5 and M6 wires of three
  existing nets (11 masks); run S takes the same signals from nets below M5
  (9 masks). Runs T and U, the clean rebuilds of release 1.4, are described
  in the release record.
* Runs O and P, the spare base of release 1.3, are described in the spare
  base record. Run O's sign-off found held wires over and beside the spare
  flops' internal M2 shapes (88 LVS shorts, 274 router-check markers and one
  DRC marker) and counted the spare flops as clock and logic changes; run P
  applies the placement rules and the trial's block check that this
  revealed, and lists the spare flops under the frozen check's exceptions.

* Placement and the first synthesis are described in the specification, section
  on sizes (first synthesis 42,970 cells, 5,650 flops, outline 311.904 x 62.370
  um).
* The clock tree runs C1, A and B are described in the clock tree record.
* The router crash of run A is described in the route crash record.
* The first full sign-off of run B is described in the first sign-off record.
* Run C's power grid is described in the IR drop record, its clock stage in
  section 4 of the clock tree record, and its ECO stage in the ECO record.
* Run D reads the constraints on the parasitics of each stage, extracts with
  the kit's rules, uses clock-gate arcs without conditions and repairs the
  routed database on extracted parasitics. It is described in the flow and
  sign-off timing record. Every stage from synthesis ran again (54 minutes on
  8 threads), and sign-off passed every check except faults, whose two
  crossings faults could not build while the stack script's arguments were
  changing. A second sign-off run on the same database, with the views
  committed and --record, passed all 30 applicable checks and renewed
  signoff.csv.
* Release run E, `make signoff` from a clean checkout in an empty build
  folder, is described in the release record. It reproduced run D's figures
  and views exactly and gave SIGNOFF PASS with ``--release``.
* Runs F to K belong to release 1.1 and are described in the hold record:
  scan chains ordered by clock gate, the kit's delay cells for hold repair,
  stage margins from the measured spread, and distant sinks moved in the
  clock stage (all from run F). Run G added a trunk delay above the first
  branch point and was stopped at global route. Runs F, H and I failed only
  the project's clock-tree check, each on a register file read clock (0.1 ps
  and 6.6 ps after the latest flop, then 91 ps before it), which runs H, I
  and J balanced in turn with a larger step, a guard, and a window below the
  latest flop. Runs G, H and I ran flows that were not committed as such:
  G is 7585ef7 with the trunk change, H is b4b5351 with the read clocks'
  guard replaced by a BUFx4 step counted as 65 ps, and I is H with the read
  clocks held 20 ps below the latest flop. Run J is the flow of e20d42e, signed off with
  ``--record``. Run K, ``make signoff`` from a clean checkout of 7c1c04a,
  failed only sign-off's record check, because the checkout still held
  release 1.0's record; release run L repeated it from 9d2b5c9, which holds
  run J's record. Both are described in the release record.

The signed-off rows of runs B and C give the sign-off command's WNS and hold,
over both modes and the SS, TT and FF corners. Run C's last row is the
database of 7889c5f up to detailed routing, with the ECO stage of 42b2eb9 and
the stages after it; the files of the later commit change nothing before the
ECO stage, so `make` at 42b2eb9 finds those stages up to date. `make signoff`
from a clean checkout of cb68f4c rebuilt run C with the same figures and
passed every step, the command with SIGNOFF PASS. DRC 0 is the router's count; the kit deck found no marker
outside the rules that stock blocks break. Area is the design area reported by
the global route stage; the final stage reports 6,786 um2 of standard cells.
