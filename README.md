# Stallion-EQ

Stallion-EQ is one slice of a dual-carrier 8x8 real-valued MIMO equalizer. Each
of its two lanes takes one vector of eight 6-bit samples and a 6-bit subcarrier
index per dsp_clk cycle and returns the vector multiplied by that subcarrier's
8x8 coefficient matrix, rounded and saturated to eight 8-bit samples, seven
cycles later. Sixteen two-port register file macros hold an active and a shadow
matrix for each of the 64 subcarriers; an adaptation engine writes the shadow
matrices on tap_clk and swaps them in atomically, and a register port on reg_clk
reports event counts, the active banks and whether the tap port is busy, and
holds a CONTROL register whose OUT_MUTE bit holds out_valid low on both lanes
while the matrices are reloaded. The block is built flat on ASAP7 with a
seven-metal stack derived from the installed kit, at 1.0625 GHz, and carries
1,100 spare cells for metal-only fixes, 20 of which serve the output mute.
A second grade closes the same function, outline, pins and macro places at
1.25 GHz (0.800 ns) as a new base, with its own cells, clock tree, power grid,
spare cells and views.

![Routed block of release 1.1 (run J), which releases 1.2 to 1.4 keep, 311.9 x 62.4 um core: lane 0 blue, lane 1 green, input staging and bank control orange, tap update purple, register file red, clock buffers yellow, macros grey, M7 straps red](runs/layout.png)

## Grades

| Grade | dsp_clk | Release | Commit | Run | Status |
|---|---|---|---|---|---|
| 1.0625 GHz | 0.941 ns | 1.4 with the Gray count bound | e95e0a8 | Z | ECO 2's configuration SIGNOFF PASS with `--release` (32 checks) in release run Z, a clean `make signoff`, as in release run Y's build; in both runs `spares_digest` and the grade's `grade_slvt` fail (see Status) |
| 1.25 GHz | 0.800 ns | 1.5 (candidate) | 7bf7262 | G5 | SIGNOFF PASS on the development build, with `--record` (31 checks) and with `--release` (32 checks, record included); in release run Y (clean checkout of 368672b) its configuration passed with `--release` and its views and digest equal G5's, but its `grade_slvt` step failed (see Status) |

Each grade builds from this checkout: `make eco2` builds the 1.0625 GHz grade
(release 1.1's database, ECO 1, the spare base and ECO 2 in turn) and `make
grade` the 1.25 GHz grade in `build/1250`. The views of the 1.0625 GHz grade
are in `handoff/`, those of the 1.25 GHz grade in `handoff/1250/`, with the
same file names.

## Targets and measured results

The table gives each target of the specification with the measured figure and
the run that produced it. Release 1.4 is release 1.3 with ECO 2, the output
mute and the ID revision 0x03, made in metal and vias only from release 1.3's
spares. Run S is `make eco2` on run P's database (release 1.3's spare base)
with the flow of commit 57ee944 and the bench of c506e68, signed off with
SIGNOFF PASS (31 checks, `rebuilt` included) and `--record`. Release 1.3's figures (run P, commit 3be24bd, signed off as release
run R at 9ffb647) are given where ECO 2 changed them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 28/8 ps uncertainty | setup +81.7 ps at SS (release 1.3 +81.9), hold +8.2 ps at FF, both modes, extracted | signoff and `make timing`, run S |
| Hold floor | hold at FF not below release 1.0's +4.6 ps, both modes | +8.2 ps in func and shift | `make eco2-checks`, run S |
| Throughput | 1 vector per lane per clock | 1.0000 | bench `test=workload` on the patched RTL |
| Latency | at most 8 cycles, fixed | 7, spread 0 | bench, every run |
| dsp_clk skew | at most 80 ps over every sink, macros up to 40 ps early within it | 65.1 ps over all sinks at SS (release 1.3 65.0), 38.3 ps at FF (39.2) | `make eco2-checks`, run S |
| dsp_clk insertion delay | 350 ps, window 320 to 350 ps at SS | 332.2 ps mean at SS (332.3) | `make eco2-checks`, run S |
| Ports against neighbour clocks | no negative slack; neighbours at 350 ps at SS and at 350 ps times the FF-to-SS insertion ratio at FF | pass at SS and FF | `make eco2-checks`, run S |
| Crossings | bounded to one dsp_clk period, each Gray count bit into reg_clk to 841 ps | Gray count bits at most 130.5 ps of 841 ps at SS (slack +680.9 ps, SAT_COUNT1 bit 3) in func and shift, all 64 bits bounded; the OUT_MUTE crossing 353.9 ps of 941 ps, the tap busy crossing 224.4 ps; every crossing has its listed scheme | `make eco2-gray-bound`, runs W and Y; `make eco2-timing-table`, signoff `crossings`, run S |
| SLVT share | at most 32% of cells | 1.3% | `make eco2-checks`, run S |
| Strap share | at most 25% of M6 and of M7 tracks | M6 21.8%, M7 14.3% | `make eco2-checks`, run S |
| Static IR drop | at most 3% per rail | VDD 2.64%, VSS 2.43% | signoff `ir`, run S, 69.8 mW |
| Clock-pin slew | at most 60 ps at TT, everywhere and on the two changed leaves | 53.2 ps worst, on the changed dsp_clk leaf (release 1.3 44.9 ps worst, that leaf 31.8 ps); the reg_clk leaf 24.2 ps | signoff `clocks`, `make eco2-leaves`, run S |
| Outline | 5:1 from 48% starting utilization, fixed at RTL freeze | die 314.064 x 64.530 um (20,266.5 um2), core 311.904 x 62.370 um, unchanged | signoff `goals` and `frozen`, run S |
| Size | about 50,000 placed cells, LANES 1 or 2 | LANES = 2, 47,851 placed of which 1,100 spares (20 taken), 54.5% of core | final stage, run S |
| Routing | no overflow, no violation, M1 to M7 only | 0 router violations, DRC and LVS pass | signoff, run S |
| Derived stack | removals only, no shape above M7 | compare PASS, GDS layer check PASS | `make stack-compare`, gds stage |
| Scan | 12 chains, 10 dsp, 1 tap, 1 reg | 498 or 499 flops per dsp chain (chain 4 500), 312 tap, 358 reg; shift simulation PASS | `make eco2-floorplan eco2-scan`, run S |
| Reset | no control output unknown after reset | PASS on the patched RTL | `make eco2-checks` |
| Bench | coverage 90%, mutants | patched bench, 12 runs: lines 100%, branches 100%, mutants 30 of 30 and 20 of 20; 19 of 19 hand mutants of the ECO lines | signoff and `make eco2-mutants`, run S |
| Design faults | each serious review case caught | release 1.1: 8 of 8; ECO 1: 3 of 3; ECO 2: 4 of 4 | signoff `faults`, runs N and S |
| Hand-off views | read back against the block within 2 ps | worst 1.4 ps at SS, 1.3 ps at TT, 1.1 ps at FF (out_data[74]); abstract PASS | `make eco2-views-check`, run S |
| Power | workload | 69.838 mW (release 1.3 69.834 mW; macros 32.4 mW at 2 mW each) | signoff `power`, run S |

ECO 2's own goals were set from the edit stage's list before its first route
and were not raised after it. Sign-off's frozen check compares run S's final
database with release 1.3's.

| ECO 2 goal or keep | Goal | Run S |
|---|---|---|
| cells_added, cells_removed, cells_resized, cells_moved | 0 | 0, 0, 0, 0 |
| nets_rerouted | the edit's listed nets plus a listed allowance, at most 55 | 51 of 52 listed nets differ: 49 from the edit (35 logic, 8 tie, 4 scan, 2 clock leaves) and 3 held neighbours of new spacing markers |
| ports, pins, pin order, outline, base layers, clock tree | unchanged, the three taken flops listed | 0 changes |
| Masks | metal and via layers only, fewest layers | 9 masks: M1 to M5 and V1 to V4; new wires on M2 to M4 only, M5 and V4 from the old wire of one held net handed back (run S1, which routed three nets with M5 and M6 wires again, changed 11) |
| Spares taken | nearest free spare of each master | 20: 6 NAND2x1, 3 NOR2x1, 4 INVx2, 2 AO21x1, 1 AOI22x1, 1 BUFx4f, 3 SDFHx1 |
| Route time | | 361 s on 8 threads in two rounds, the whole-block checks included |

![ECO 2: taken spares as black markers and rerouted wires magenta over the spare map (remaining spares blue), other cells grey, macros dark grey](runs/eco2_layout.png)

The ECO 2 record (`runs/eco2.rst`) gives the delta by spare with its group and
distance, the route rounds, the mask list, the timing per clock and mode before
and after, the new paths, the changed leaves, the reach of the remaining
spares and what failed. The release 1.3 figures of the spare base, its goals
and reach are in the spare base record (`runs/spares.rst`) and in the README of
release 1.3's commit.

ECO 1's figures (run M) and release 1.1's recovery targets (run J) are in
their records and in the README of release 1.2's commit.

### The 1.25 GHz grade

The table gives the grade's targets (specification, section 19) with the
figures of run G5, `make grade` at 7bf7262 in `build/1250`, signed off
with SIGNOFF PASS (31 checks) and `--record` by
`signoff/stallion_eq_1250.toml`. The grade record (`runs/grade_1250.rst`)
gives each run that led to it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk | 1.25 GHz (0.800 ns) at SS, 5% OCV, 28/8 ps uncertainty | setup +17.8 ps at SS, hold +7.1 ps at FF, both modes, extracted; TNS 0 | signoff, run G5 |
| Shift | 10 ns at SS | met in the same run (setup over both modes above) | signoff |
| Hold floor | hold at FF not below +4.6 ps, both modes | +7.1 ps in func and shift | `make grade-checks` |
| Path groups at SS, routed | each stage within the period | E3 to E4 +17.8 ps (worst stage), E0 to E1 +40.6 ps, E5 to E6 +84.2 ps, inputs +59.0 ps, outputs +178.5 ps; table per stage in the grade record | `make grade-stage-slack` |
| Crossings | 0.800 ns, Gray counts 0.700 ns | every crossing has its listed scheme; Gray counts +539.2 ps of slack to 700 ps, other crossings +129.3 ps or more | signoff `crossings`, `make grade-stage-slack` |
| Throughput, latency | 1 vector per lane per clock, 7 cycles | 1.0000, 7, spread 0 at 0.800 ns | bench |
| dsp_clk skew | at most 80 ps over every sink at SS | 51.7 ps over the flops, 67.1 ps over all sinks at SS; 47.8 and 50.1 ps at FF | `make grade-checks` |
| dsp_clk insertion | 320 to 350 ps mean at SS | 327.9 ps mean at SS (197.2 ps at FF) | `make grade-checks` |
| Clock-pin slew | under 60 ps at TT | 54.7 ps worst at TT over 5,656 register clock pins (57.3 ps at SS, 55.4 ps at FF); macro clock pins 55.0 ps at TT, 74.5 ps at SS | signoff `clocks`, `make grade-leaves` |
| Port skew | sign-off's bars | dsp_clk 27.6 ps at SS, 30.4 ps at TT, 32.1 ps at FF (bar 40 ps) | signoff `clocks` |
| Ports against neighbour clocks | SS and FF | pass at SS and FF | `make grade-checks` |
| SLVT share | at most 32% of cells, none where FF hold slack is under 20 ps | 2.5% (1,268 of 51,462 cells); no SLVT cell where FF hold slack is under 20 ps (least 26.6 ps) | `make grade-checks grade-slvt-hold` |
| Strap share | at most 25% of M6 and of M7 | M6 24.1%, M7 14.3% | `make grade-checks` |
| Static IR drop | at most 3% per rail at the workload's power | VDD 2.57%, VSS 2.77% at 83.61 mW | signoff `ir`, run G5 |
| Power | workload at 1.25 GHz, macros at 2.353 mW each | 83.61 mW (macros 38.1 mW of which 37.6 mW at 2.353 mW each, clock network 11.5 mW, registers 13.4 mW, hold cells 0.2 mW, other logic 20.5 mW) | signoff `power`, `make grade-records` |
| Outline, pins, macros | release 1.4's | die 314.064 x 64.530 um; ports, pins, pin order and outline unchanged, 16 macro origins and orientations equal | signoff `frozen` and `goals`, `make grade-floorplan` |
| Size | about 50,000 placed cells | LANES = 2, 51,462 placed cells with 1,097 spares, 7,116.0 um2, 53.1% of the rows | final stage |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 router violations, DRC and LVS pass | signoff |
| Scan | 12 chains | 12 chains: 498 or 499 flops per dsp_clk chain, 312 tap, 358 reg; shift simulation PASS | `make grade-floorplan grade-scan` |
| Bench | coverage, mutants | 12 runs at 0.800 ns; lines 100% (212 of 212), branches 100% (77 of 77), mutants 30 of 30 and 20 of 20 | signoff |
| Faults | the grade's five | 5 of 5 | signoff `faults` |
| Spares | section 10 of the plan on the grade's own tree | 1,097 in 103 groups (49 leaf pairs); worst cell 19.3 um from a spare of a kind (bound 22 um), second spare flop at most 4.3 um from a leaf driver (bound 15 um) | `make grade-reach`, spare table and digest checks |
| Hand-off views | read back within 2 ps | worst 1.8 ps at SS, 1.7 ps at TT, 1.4 ps at FF (out_data[120]); abstract PASS | `make grade-views-check` |

![1.25 GHz grade, run G5: lane 0 blue, lane 1 green, input staging and bank control orange, tap update purple, register file red, clock buffers yellow, macros grey, M7 straps red](runs/grade_1250_layout.png)

![Static IR drop of the 1.25 GHz grade, run G5, VDD above and VSS below, 0 to 21 mV (3%)](runs/grade_1250_ir_map.png)

## Releases

| Release | Commit | Run | Main figures |
|---|---|---|---|
| 1.0 | 4fb7be8 | E (clean rebuild of run D) | SIGNOFF PASS with `--release`; setup +57.6 ps at SS, hold +4.6 ps at FF; 49,862 cells; 70.7 mW; 5,112 hold buffers; skew 61.8 ps, insertion 334.9 ps at SS; views within 1.6 ps |
| 1.1 | 9d2b5c9 | L (clean rebuild of run J) | SIGNOFF PASS with `--release` (31 checks, lock included); setup +82.4 ps at SS, hold +8.2 ps at FF; 46,740 cells, 6,613.4 um2; 69.8 mW; 1,970 hold cells; skew 65.0 ps, insertion 332.2 ps at SS; views within 1.4 ps |
| 1.2 | ae5285f | N (clean rebuild of release 1.1 and of run M, ECO 1) | SIGNOFF PASS with `--release` for release 1.1's configuration (30 checks) and ECO 1's (32 checks, lock, frozen and record included); 11 cells added, 0 moved, 28 nets routed again in 92 s; setup +82.3 ps at SS, hold +8.2 ps at FF; 46,751 cells, 6,615.1 um2; 69.8 mW; skew 65.0 ps, insertion 332.2 ps at SS; views within 1.4 ps |
| 1.3 | 9ffb647 | R (clean rebuild of release 1.1, ECO 1 and run P, the spare base) | SIGNOFF PASS with `--release` for release 1.1's configuration (30 checks), ECO 1's (31) and the spare configuration's (31, lock, frozen, goals, rebuilt and record included); 1,100 spares added, 0 moved, 104 tie nets routed in 170 s; setup +81.9 ps at SS, hold +8.2 ps at FF; 47,851 cells, 6,772.0 um2; 69.8 mW; reach 19.5 um to a logic spare, 13.7 um from a leaf driver to its second spare flop; views within 1.4 ps |
| 1.4 | 1494093 | U (clean rebuild of release 1.1, ECO 1, the spare base and run S, ECO 2) | SIGNOFF PASS with `--release` for release 1.1's configuration (30 checks), ECO 1's (31), the spare configuration's (30) and ECO 2's (32, lock, frozen, goals, faults, rebuilt and record included); 20 spares taken, 0 cells added, removed, resized or moved, 51 nets rerouted in 361 s, 9 masks (metal and vias only); setup +81.7 ps at SS, hold +8.2 ps at FF; OUT_MUTE crossing 353.9 ps of 941 ps; 47,851 cells; 69.8 mW; views within 1.4 ps; clean `make signoff` 8,217 s |
| 1.4 with the Gray count bound | e95e0a8 | Z (clean rebuild of releases 1.1 to 1.4 and of the grade, equal to run Y's at 368672b) | SIGNOFF PASS with `--release` for ECO 2's configuration (32 checks, lock, frozen, goals, faults, rebuilt and record included), release 1.1's (30), ECO 1's (31) and the spare configuration's (30); layout unchanged; each of the 64 Gray count bits bounded to 841 ps, worst +680.9 ps (130.5 ps arrival); setup +81.7 ps at SS, hold +8.2 ps at FF; views rewritten (tap_clk arcs up to 9.7 ps, exception 18); `spares_digest` and `grade_slvt` fail |
| 1.5 | not released (candidate 7bf7262) | G5 (development build, not a clean checkout) | the 1.25 GHz grade: SIGNOFF PASS on the development build with `--record` (31 checks) and `--release` (32 checks); setup +17.8 ps at SS, hold +7.1 ps at FF; 83.61 mW; IR VDD 2.57%, VSS 2.77%; release run Y (`make signoff` from a clean checkout of 368672b, five configurations): the grade's configuration SIGNOFF PASS with `--release` (32 checks), `grade_slvt` failed, so not released |

Release 1.0, 1.1, 1.2 and 1.3 stay buildable from their commits: `git
checkout 4fb7be8`, `git checkout 9d2b5c9`, `git checkout ae5285f` or `git
checkout 9ffb647`, then `make signoff`, rebuild each with its own flow and
views. In this commit `make` still rebuilds release 1.1's database, ECO 1 on
it (release 1.2's database, `make eco1`), the spare base on that (release
1.3's database, `make spares`, checked against the committed placement digest
of run R by `make spares-digest-check`), and ECO 2 on the spare base (`make
eco2`). Release 1.3's views are in its commit; `make spares spares-handoff`
writes them again.

## Status

**Release 1.4 with the Gray count bound is signed off for ECO 2's
configuration: SIGNOFF PASS with `--release` (32 checks) in release run Z,
`make signoff` from a clean checkout of e95e0a8; `make signoff` as a whole
does not pass on this machine (two own steps, below).** Release 1.4's crossing constraints bounded the 64 Gray count
bits into reg_clk by one dsp_clk period only, which does not keep the order
of two count steps on consecutive edges (Stallion-EQ Specification, section
19.4). `eco/eco2/gray_bound.patch`, applied after ECO 2's patches, bounds
each bit from its flop's clock pin to 841 ps, with its reason (integration
notes, section 8, exception 18). The layout needed no change: every bit
meets the bound in both modes at SS, worst +680.9 ps (SAT_COUNT1 bit 3, 130.5
ps), and `make eco2-gray-bound-bad-input` fails all 64 bits under release
1.4's constraints without the patch (runs W and Y). The hand-off views were
written again with the bound (8bd3ce7). Run Y, `make signoff` from a clean
checkout of 368672b, built every configuration in 5,320 s; its ECO 2 sign-off
failed only the record check, on the three figures that the bound adds to
(18 exceptions, 1,192 endpoints), so `--only exceptions --record` renewed
those rows (e95e0a8) and `--release` on run Y's build then passed. Run Z,
`make signoff` from a clean checkout of e95e0a8, rebuilt every release
database byte for byte as run Y and passed all five configurations with
`--release` in its lanes (release record, section 1). In both runs two own steps fail and stay in:
`spares_digest`, since two rows of the rebuilt spare base differ from run
R's committed digest, and the grade's `grade_slvt`, whose bad input, release
1.4's rebuilt database, no longer has the two SLVT cells under 20 ps of FF
hold that it was written for (least 26.0 ps). Both come from one cause that
was not found: release 1.1's chain rebuilt on the machines of runs W and Y
is not run U's, though every sign-off figure equals run U's to 0.1 ps and
the grade rebuilds run G5 byte for byte (ECO 2 record, section 8; release
record, section 1).

**Release 1.5, the 1.25 GHz grade, is closed on the development build and not
yet released.** Run G5 (`make grade` at 7bf7262) gave SIGNOFF PASS
with `--record` for `signoff/stallion_eq_1250.toml` (31 checks, faults
5 of 5) and then with `--release` (32 checks, the record included), and the
grade's own checks passed with their bad inputs. Setup
closed at 0.800 ns without an RTL patch of the grade; the three-attempt rule
did not come into play. In release run Y, `make signoff` from a clean
checkout of 368672b, the grade rebuilt run G5's views and placement digest
byte for byte and its configuration passed with `--release` (32 checks),
but its `grade_slvt` step failed on its bad input (above), so release 1.5 is
not signed off. Run V rebuilt releases 1.1 to 1.4 in the
development build beside the grade (release 1.1's stages with the flow of
6b98772, ECO 1, the spare base and ECO 2 with that of e44ea60): every final
database, DEF and netlist equals release run U's byte for byte, and the views
equal `handoff/` as it was then. The later changes to the global-route and
ECO stage scripts (7bf7262) leave release 1.1's settings off. Rebuilt with
them on other machines (runs W and Y), release 1.1's chain differs from run
U's, as the release 1.4 paragraph above says; whether those changes or the
machine cause it was not settled, though read line by line the changed code
does nothing different under release 1.1's settings.


**Release 1.4 as first released, without the Gray count bound, was signed
off with `--release` for all four configurations in release run U, commit
1494093.** `make signoff` from a clean
checkout of 1494093 in an empty build folder, with the locked limits beside
it, rebuilt release 1.1's database, ECO 1 on it, the spare base on that and
ECO 2 on the spare base, and passed every step in 8,217 s (build 4,921 s):
release 1.1's configuration 30 checks with its eight faults, ECO 1's 31, the
spare configuration's 30 and ECO 2's 32 (lock, frozen, goals, faults 4 of 4,
rebuilt and record included), and every own check with its bad inputs. The
rebuilt spare base equals run R's byte for byte and its placement digest;
the ECO 2 database equals run S's and the committed views the built ones.
Run T, the same from 57ee944, stopped in the build because ECO 2's synthesis
ran before its sources were copied, which 1494093 fixes (release record).

Run S's sign-off of ECO 2's configuration passed 31 checks (antenna and levels not applicable;
`--record` wrote its rows of `runs/signoff.csv`): the lock, `frozen` against
release 1.3's final database with no change in ports, pins, pin order,
outline, base layers or clock tree (the three taken flops listed), the goals
(0 cells added, removed, resized or moved, 51 nets rerouted of at most 55),
`equiv` of the edited netlist against the resynthesized RTL with both patch
sets, `rtl`, `crossings` with the OUT_MUTE synchronizer, routing, DRC, LVS,
timing, power, IR, the bench of 12 runs, coverage, mutants, gate simulation,
four faults and `rebuilt` on the committed views. The project's own checks
passed on run S and failed on their bad inputs: the clock-tree and floorplan
checks with the spare table less the taken spares (a taken flop put back on
its tie net fails both), the wire comparison with release 1.3 (51 listed nets,
no clock net but the edit's two leaves; an unlisted clock leaf and an unlisted
signal net fail it), the mask list (metal and vias only; a GDS with one cell
moved fails it), the spare-base digest (a moved fill cell and a flipped spare
fail it), the taken-spare list, the shift simulation, the view read-back and
the 19 hand mutants (a set with a mutant that changes nothing fails).

The spare configuration keeps signing off release 1.3's database unchanged
and no longer compares `handoff/`. Release 1.3 (run R, commit 9ffb647),
release 1.2 (run N, commit ae5285f), release 1.1 (run L, commit 9d2b5c9) and
release 1.0 (run E, commit 4fb7be8) stay as they were signed off; their views
are in those commits.

The hand-off views are committed under `handoff/`, each marked as generated by
`flow/views.tcl`. They are release 1.4's, written from run W's rebuild of its
database with the Gray count bound in the constraints, and ECO 2's `rebuilt`
check requires a clean build to write the same files; release run Y's did. The LEF abstract equals
release 1.3's. Against the views written from run S, the constraints gain the
bound and name another tap_clk reference register, and the timing models
differ in the tap_clk arcs only, by at most 9.7 ps at SS (run W does not
rebuild run S's tap_clk net byte for byte; see Status). The table lists
them.

| View | File | Make target |
|---|---|---|
| LEF abstract on the seven-metal stack (pins on M4 and M5, M1 to M7 obstructed over the block) | `handoff/stallion_eq.lef` | `make eco2 eco2-handoff` |
| Liberty timing model at SS, TT and FF, one session each | `handoff/stallion_eq_{slow,typical,fast}.lib` | `make eco2 eco2-handoff` |
| Flat SDC of each mode | `handoff/stallion_eq_{func,shift}.sdc` | `make eco2 eco2-handoff` |
| Netlist, SPEF of each corner | `build/eco2/views/` | `make eco2` |
| GDS (register file macros as empty cells) | `build/eco2/final/stallion_eq.gds` | `make eco2` |
| Spare list and groups, taken spares marked (generated) | `doc/spare_list.csv`, `doc/spare_groups.csv` | `make spares-list` |
| Spares taken by ECO 2 (generated) | `eco/eco2/taken_spares.txt` | `make eco2-taken` |

The integration notes (`doc/integration.rst`) give the register changes of
releases 1.4 and 1.2, the spare cells and how a metal-only fix takes them, the chain
lengths and inversion, the outline, pins, power grid, clocks, port timing,
resets, scan, exceptions, views and the stack set-up for the chip team.

Not checked, or resting on estimates:

- Rebuilds on the machines of runs W and Y do not give run U's release 1.1
  chain byte for byte: the tap_clk net at the port (13.57 against 13.65 fF
  at SS, model arcs up to 9.7 ps apart), two rows of the spare base's
  placement listing, and the FF hold slack of a few SLVT cells differ, while
  every sign-off figure equals run U's to 0.1 ps. The cause was not found.
  `make spares-digest-check` therefore fails against run R's digest, so the
  rebuilt spare base is not shown equal to release 1.3's in those two rows,
  and `make grade-slvt-hold-bad-input` fails because its bad input no longer
  has an SLVT cell under the floor. Both stay in and fail.
- The Gray count check (`make eco2-gray-bound`) needs the routed ECO 2
  database, so CI does not run it; `make signoff` does.
- The 1.25 GHz grade: release run Y built it from a clean checkout and its
  configuration passed with `--release`, but its `grade_slvt` step failed
  (above), so release 1.5 is not signed off. The drop by layer was not measured
  (a solve of the project's own with the database's layer resistances gave
  about 48 times sign-off's drop and was not used); the VSS drop fell less
  than VDD's with the new grid (2.88 to 2.77%) for a reason not analysed.
  Macro clock pins reach 74.5 ps of slew at SS (55.0 ps at TT), which no
  target binds. The grade's flat constraints bound the Gray counts from
  their registers' clock pins, so a top that reads them against the
  abstract alone sees those pins missing (the view check's model sessions
  warn and go on). The grade's spares were placed on the clock tree's
  database, so the post-route spare stage of release 1.3 is not what built
  them.
- A dry run of `make signoff` (`make -n`) in the development build executed
  the sign-off lanes, since their commands run outside make: the spare and
  ECO 2 configurations passed with `--release` on run V's databases, while
  release 1.1's failed `faults` because the dry-run flag reached the faults'
  own `make synth`, and the ECO 1 and grade lanes were stopped. None of it
  replaces the release run.

- Spare flops needed free M2 over their internal shapes and lie up to 36.2 um
  from their group's point, against the plan's about 3 um; every reach bound
  holds (section 6 of the spare base record). The spares are RVT, as the
  plan asks; their row neighbours were not checked against a kit rule of
  their own, and sign-off's DRC, which passed, ran on 45 of the die's 224
  windows.
- The pin-access trial rejects a site for any marker of the router's own
  check near a spare or on its tie wire, spacing markers included, which is
  stricter than the plan's pin access and shorts. No pin without access
  (DRT-1231) occurred, so that path of the trial is untested on this design.
- The spare configuration lists no fault of its own; the spare rules are
  covered by the project's checks and their bad inputs. ECO 2's configuration
  plants four.
- ECO 2's mask list has 9 masks. Its new wires use M2 to M4 only, and the
  edit takes same-signal nets routed below M5, but a held net (net2929) that
  a spacing marker handed back had an M5 wire, so M5 and V4 change by under
  0.02 um2. Keeping a handed-back net's wires above M4 was not tried. M1
  changes at the router's pin access.
- The dsp_clk leaf that gained the two synchronizer flops was routed again on
  M2 to M4, and its clock-pin slew rose from 31.8 to 53.2 ps at TT (limit 60
  ps) and to 58.6 ps at SS. The leaf's latest arrival rose by 5.2 ps at SS.
- The synchronizer is two spare SDFHx1 flops (RVT), not a cell made for
  synchronizing; its resolution time was not characterized, as for every
  other synchronizer of the block.
- Where ECO 2 took the last nearby spare of a kind, the remaining spares are
  farther than release 1.3's 22 um reach bound: in the register file, the
  bank control and the east-end output buffers up to 67 cells of a kind are
  up to 31.0 um from a NAND2x1, NOR2x1, INVx2, AO21x1, AOI22x1 or BUFx4f
  (ECO 2 record, section 6). The reach is reported for ECO 2, not held to
  the bound.
- The bench supports LANES = 2 only, so ID 0x5345_0301 at LANES = 1 is not
  tested. On the RTL, scan does not shift the new flops; the netlist's shift
  simulation covers the chains. The mute kept through dsp_rst_n and tap_rst_n
  is caught by one bench sequence only (mute_resets).
- The scratch router does not see corner spacing to held wires; ECO 2's route
  stage checks the whole block with the router's own check after each round
  and routes both nets of each new marker again, which took two rounds.

- The register file macros have a typical-only Liberty view with a 10% derate,
  no power data (2 mW each is counted) and no layout in the kit, so every
  figure that involves them is an estimate, and the GDS carries an empty macro
  cell for the chip to fill.
- Hold at FF is +8.2 ps with the 8 ps uncertainty in. A top level that times
  the block flat may find a few ps less. The hold floor of +4.6 ps is the
  project's own check; sign-off asks only for non-negative slack.
- The view check compares the models with the same path measurement that
  wrote their setup and hold values, at ideal input transition and the 4 fF
  load of the constraints, in functional mode only, and in OpenSTA only.
- The abstract obstructs M1 to M7 over the whole block, so routing over it
  needs another abstract.
- The kit's extraction rules, which sign-off and the flow use, and the
  stack's copy renumbered for seven levels give 1% different capacitance.
  Which of the two is right for the seven-metal stack was not settled.
- The IR drop is static, with ideal supplies at the 32 feed points.
- Release 1.1's own ECO stage still routes the whole block again when it
  edits. ECO 1's route holds every untouched net and routes only the touched
  ones; its handling of a pin without access (DRT-1231) never occurred in this
  ECO or in the route stage's tests, and the spacing of held wires to new pins
  is left to sign-off's DRC.
- The stage hold margins were derived and confirmed at FF only, and the
  insertion delay was not moved above the first branch point: the one
  attempt (run G) gave no fewer hold cells and was not kept (hold record).
- The kit has one extraction rules file, which serves all three corners, so
  the SPEF files of SS, TT and FF are identical and the SS and FF timing carry
  no spread of wire resistance or capacitance between corners.
- The patched bench holds each STATUS read to a window of 50 ns to two
  reg_clk periods, which follows the synchronizer of the interface's section
  6.4; one of its cases applies reg_rst_n while dsp_clk is stopped, which the
  reset rules of the specification do not require.
- The timing, view and check scripts of release 1.1 gained one setting each:
  the constraints are read from the folder of the functional constraints, and
  the reset check takes its RTL folder. Their defaults give release 1.1's
  behaviour.

## Building and testing

The repository builds from its own checkout with the tools installed on the
machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and
the installed `signoff` command, which is the project's sign-off and the only
judge of SIGNOFF PASS. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: stack comparison and its bad inputs, `signoff` on lock, design, bench, coverage and mutants for release 1.1 and for ECO 1's patched copy, the spare configuration's lock with the reach and wire-comparison cases, ECO 2's lock and design with the stale-patch input, the mask-list cases and the digest cases, the flow through global placement, `signoff --early` on the stitched placement, and the floorplan and scan check; the 1.25 GHz grade through scan stitching with `signoff --early`, its lock and design checks, the floorplan check against the release's macros with a moved macro, its path-group table and the record scripts' bad inputs |
| `make route` | Derived stack, synthesis, floorplan, scan swap, power grid, placement, scan stitching, clock tree, global and detailed routing, each stage restarted only when its inputs' content changes |
| `make eco` | The ECO stage on the routed database: repairs clock-pin slew over 60 ps at SS and setup or hold misses, or passes the database through |
| `make final timing` | Fill, final database, netlist, DEF and SPEF, then the flow's extracted timing in one session for each mode and corner |
| `make gds views handoff-views` | GDS, the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode), and their copy into `handoff/` |
| `make check-views check-views-bad-inputs views-repeat` | Read-back of the abstract and models against the flat block, the same check on damaged views, and a byte-for-byte repeat of the views at another thread count |
| `make checks` | The project's own checks that `signoff` does not make: clock skew and insertion, neighbour port timing, strap share, Vt share, four-state reset simulation, hold floor at FF |
| `make hold-record hold-margins scan-links power-groups` | Hold cells by the endpoint they serve, stage estimates against extraction and the margins they give, scan links by clock subtree, sign-off power by group |
| `make eco1` | ECO 1 on release 1.1's final database in `build/eco1`: patched copy of the sources (`eco/eco1/*.patch`, each must apply exactly), logic edit, incremental route with untouched nets held, extraction, repair, fill, final database, timing, GDS and views |
| `make eco1-function eco1-mutants` | `signoff` on lock, design, bench, coverage and mutants of the patched copy, and the hand mutants of the ECO lines |
| `make eco1-checks eco1-floorplan eco1-scan eco1-views-check eco1-wires eco1-timing-table eco1-picture` | Release 1.1's own checks on the ECO database, the wire comparison with release 1.1, the timing table and the ECO picture |
| `make eco1-handoff` | Copies the ECO's views into `handoff/` (release 1.2's commit) |
| `make spares` | The spare base on release 1.2's final database in `build/spares`: spare sites with the pin-access trial (`spares/spare_table.txt`, `spares/trial_rejections.txt`), tie-net route with every other net held, extraction, repair, fill, final database, timing, GDS and views |
| `make spares-table-check spares-trial-rejections` | Writes the spare table again from release 1.2's database and compares it with the committed one; writes the trial's rejected sites for the next build |
| `make spares-checks spares-floorplan spares-check-bad-inputs spares-wires spares-wires-bad-input spares-reach spares-reach-bad-input spares-timing-table spares-views-check spares-scan` | Release 1.2's own checks on the spare database with the spare table, the wire comparison with release 1.2 (no clock net may change), the reach measurement, the timing table, the view read-back and the shift simulation, with their bad inputs |
| `make spares-handoff spares-list spares-picture` | Copies the spare base's views into `handoff/`, writes the spare list under `doc/` and the spare map |
| `make spares-digest-check spares-digest-bad-input` | Compares the rebuilt spare base, cell by cell with fill and decap, with the committed digest of release 1.3's (`spares/base_digest.txt`, written by `scripts/base_digest.tcl` from run R) |
| `make eco2` | ECO 2 on the spare base in `build/eco2`: copy of the sources with ECO 1's and ECO 2's patches (`eco/eco2/*.patch`), synthesis of that RTL for equivalence, the edit on the spares, route rounds on M2 to M4 with every other net held and the whole-block router check, extraction, repair with spare delay cells only, final database, timing, GDS and views |
| `make eco2-function eco2-mutants eco2-mutants-bad-input` | `signoff` on lock, design, bench, coverage and mutants of the doubly patched copy, and the hand mutants of the ECO 2 lines |
| `make eco2-taken-check eco2-checks eco2-floorplan eco2-check-bad-inputs eco2-wires eco2-wires-bad-input eco2-timing-table eco2-leaves eco2-gray-bound eco2-gray-bound-bad-input eco2-masks eco2-masks-bad-input eco2-reach eco2-views-check eco2-scan` | The committed taken-spare list, release 1.3's own checks on the ECO 2 database with the spare table less the taken spares, the wire comparison with release 1.3, the timing table with the OUT_MUTE crossing, the changed leaves, each Gray count bit against its 841 ps bound in both modes (release 1.4's constraints without `gray_bound.patch` as bad input), the mask list, the reach of the remaining spares, the view read-back and the shift simulation, with their bad inputs |
| `make eco2-handoff eco2-taken eco2-picture` | Copies ECO 2's views into `handoff/`, writes the taken-spare list and the ECO 2 picture |
| `make grade` | The 1.25 GHz grade in `build/1250`: release 1.4's sources with the grade's constraints (`constraints/1250/`), synthesis at 0.800 ns, release 1.4's outline, the grade's grid, clock tree, spare cells placed on the tree's database (`spares/1250/spare_table.txt`), routing, the ECO stage, final database, timing, GDS and views |
| `make grade-stage-slack grade-checks grade-floorplan grade-floorplan-bad-input grade-check-bad-inputs grade-slvt-hold grade-slvt-hold-bad-input grade-reach grade-reach-bad-input grade-digest-check grade-digest-bad-input grade-spares-table-check grade-leaves grade-records grade-views-check grade-scan` | The grade's path-group table, the project's own checks with the spare table, the floorplan check against release 1.4's macros (one macro moved by a site as bad input), the SLVT hold rule (release 1.4's database as bad input), spare reach, digest and table, leaf figures at SS, TT and FF, hold and power records, view read-back and shift simulation |
| `make grade-handoff grade-digest grade-spares-table grade-spares-list grade-pictures` | Copies the grade's views into `handoff/1250/`, writes its digest, spare table and spare list, and the layout picture and IR map |
| `make signoff` | Everything above from a clean checkout: release 1.1's database, ECO 1, the spare base and ECO 2 built in turn beside the 1.25 GHz grade, then `signoff run --release` for each of the five configurations and every own check with its bad inputs, in six lanes side by side |
| `make bench` | The testbench on the RTL with Verilator, outside `signoff` |

The stack set-up serves other blocks too: `python3 scripts/setup_stack.py --kit KIT_DIR --out OUT_DIR`
writes the seven-metal views of a kit installation, and `python3 scripts/compare_stack.py --kit KIT_DIR --derived OUT_DIR`
checks that they only remove layers.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the register file model |
| `eco/eco1/`, `eco/eco2/` | Each ECO's patches of the RTL, the crossing constraints and the testbench; ECO 2's list of the spares it took; `eco/eco2/gray_bound.patch`, applied after ECO 2's patches, with the Gray count bound of release 1.4 |
| `spares/` | Spare table of the spare base, the sites that the pin-access trial rejected and the placement digest of release 1.3; under `spares/1250/` the grade's spare table and digest; all generated and committed |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, golden vectors, bad inputs of the checks and the design's faults |
| `constraints/` | `func.sdc` and `shift.sdc`, with shared environment and crossing files; the 1.25 GHz grade's in `constraints/1250/` |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Stack set-up and comparison, run-time Liberty, scan stitching support, the own checks and the view check |
| `handoff/` | Released views of release 1.4, generated by `flow/views.tcl` from ECO 2's database; `handoff/1250/` those of the 1.25 GHz grade from run G5 |
| `signoff/` | Sign-off configurations of release 1.1's database, of ECO 1, of the spare base, of ECO 2 and of the 1.25 GHz grade, with their faults, frozen tables and rebuilt views, and the locked limits |
| `doc/` | Specification, interface, design review, integration notes, spare list (generated) |
| `runs/` | Run table, run records, layout picture |
