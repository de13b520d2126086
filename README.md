# Stallion-EQ

Stallion-EQ is one slice of a dual-carrier 8x8 real-valued MIMO equalizer. Each
of its two lanes takes one vector of eight 6-bit samples and a 6-bit subcarrier
index per dsp_clk cycle and returns the vector multiplied by that subcarrier's
8x8 coefficient matrix, rounded and saturated to eight 8-bit samples, seven
cycles later. Sixteen two-port register file macros hold an active and a shadow
matrix for each of the 64 subcarriers; an adaptation engine writes the shadow
matrices on tap_clk and swaps them in atomically, and a register port on reg_clk
reports event counts, the active banks and whether the tap port is busy. The block is built flat on ASAP7 with
a seven-metal stack derived from the installed kit, at 1.0625 GHz.

![Routed block of release 1.1 (run J), which release 1.2 keeps, 311.9 x 62.4 um core: lane 0 blue, lane 1 green, input staging and bank control orange, tap update purple, register file red, clock buffers yellow, macros grey, M7 straps red](runs/layout.png)

## Targets and measured results

The table gives each target of the specification with the measured figure and
the run that produced it. Release 1.2 is release 1.1 with ECO 1, a functional
ECO on its final database. Run M is `make eco1` at commit 7c8105f on release
1.1's database; release run N is `make signoff` from a clean checkout of commit
ae5285f in an empty build folder, which rebuilt release 1.1 and ECO 1 with the
same figures and gave SIGNOFF PASS for both. Release 1.1's figures (run J,
commit e20d42e, signed off as run L at 9d2b5c9) are given where the ECO
changed them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 28/8 ps uncertainty | setup +82.3 ps at SS (release 1.1 +82.4), hold +8.2 ps at FF, both modes, extracted | signoff and `make timing`, run M |
| Hold floor | hold at FF not below release 1.0's +4.6 ps, both modes | +8.2 ps in func and shift | `make eco1-checks`, run M |
| Throughput | 1 vector per lane per clock | 1.0000 | bench `test=workload` on the patched RTL |
| Latency | at most 8 cycles, fixed | 7, spread 0 | bench, every run |
| dsp_clk skew | at most 80 ps over every sink, macros up to 40 ps early within it | 65.0 ps over all sinks at SS, 39.1 ps at FF | `make eco1-checks`, run M |
| dsp_clk insertion delay | 350 ps, window 320 to 350 ps at SS | 332.2 ps mean at SS | `make eco1-checks`, run M |
| Ports against neighbour clocks | no negative slack; neighbours at 350 ps at SS and at 350 ps times the FF-to-SS insertion ratio at FF | pass at SS and FF (worst hold +5.2 ps, out_data[51] at FF) | `make eco1-checks`, run M |
| Crossings | bounded to one dsp_clk period | the new tap busy crossing 224.2 ps of 941 ps at SS; every crossing has its listed scheme | `make eco1-timing-table`, signoff `crossings`, run M |
| SLVT share | at most 32% of cells | 1.4% (LVT 17.9%, RVT 80.8%) | `make eco1-checks`, run M |
| Strap share | at most 25% of M6 and of M7 tracks | M6 21.8%, M7 14.3% | `make eco1-checks`, run M |
| Static IR drop | at most 3% per rail | VDD 2.64%, VSS 2.43% | signoff `ir`, run M, 69.8 mW |
| Clock-pin slew | at most 60 ps at TT | 44.9 ps worst | signoff `clocks`, run M |
| Outline | 5:1 from 48% starting utilization, fixed at RTL freeze | die 314.064 x 64.530 um (20,266.5 um2), core 311.904 x 62.370 um, unchanged by the ECO | signoff `goals` and `frozen`, run M |
| Size | about 50,000 placed cells, LANES 1 or 2 | LANES = 2, 46,751 placed (release 1.1 46,740), 53.7% of core | final stage, run M |
| Routing | no overflow, no violation, M1 to M7 only | 0 router violations, DRC and LVS pass | signoff, run M |
| Derived stack | removals only, no shape above M7 | compare PASS, GDS layer check PASS | `make stack-compare`, gds stage |
| Scan | 12 chains, 10 dsp, 1 tap, 1 reg | 498 or 499 flops per dsp chain, 312 tap, 357 reg; shift simulation PASS | `make eco1-floorplan eco1-scan`, run M |
| Reset | no control output unknown after reset | PASS on the patched RTL | `make eco1-checks` |
| Bench | coverage 90%, mutants | patched bench, 12 runs: lines 100%, branches 100%, mutants 30 of 30 and 20 of 20; 12 of 12 hand mutants of the ECO lines | signoff and `make eco1-mutants`, run M |
| Design faults | each serious review case caught | release 1.1: 8 of 8; ECO 1: 3 of 3 | signoff `faults`, run N |
| Hand-off views | read back against the block within 2 ps | worst 1.4 ps at SS, 1.3 ps at TT, 1.1 ps at FF (out_data[74]) | `make eco1-views-check`, run M |
| Power | workload | 69.8 mW (macros 32.4 mW at 2 mW each) | signoff `power`, run M |

ECO 1's own goals were set from the edit before its first route and were not
changed after it. Sign-off's frozen check compares run M's final database with
release 1.1's.

| ECO goal or keep | Goal | Run M |
|---|---|---|
| cells_moved | 0 | 0 |
| cells_added | at most 40 | 11 (3 flops, 8 logic cells, no hold cell) |
| cells_removed | at most 20 | 0 |
| nets_rerouted | touched nets plus an allowance, at most 60 | 28 (24 touched, 4 held nets on new pins, 0 for DRT-1231) |
| ports, pins, pin order, outline, placement, clock tree | unchanged, new sinks listed | 0 changes, the three new flops the only new clock sinks |
| ECO route time | | 93 s on 8 threads in run M, 92 s in run N, against 2,144 s for the full route of release 1.1 |

The ECO record (`runs/eco1.rst`) gives the patch, the nets rerouted by cause,
the before-and-after timing per clock and mode, and what failed.

![ECO 1 in the layout: new cells as black markers, rerouted wires magenta, other cells grey](runs/eco1_layout.png)

Release 1.1's recovery targets, each against release 1.0 (run D), were met in
run J and are unchanged by the ECO within its 11 cells:

| Recovery target | Release 1.0 (run D) | Release 1.1 (run J) |
|---|---|---|
| Hold cells (buffers or delay cells) in the final database, at most 2,556 | 5,112 | 1,970 (1,708 at the clock tree, 262 at global route) |
| Standard-cell area below release 1.0's | 6,777.4 um2 | 6,613.4 um2 |
| Sign-off workload power below release 1.0's | 70.7 mW | 69.8 mW |
| Clock network's share of the cell power | 9.7 of 38.7 mW | 9.9 of 37.8 mW |

## Releases

| Release | Commit | Run | Main figures |
|---|---|---|---|
| 1.0 | 4fb7be8 | E (clean rebuild of run D) | SIGNOFF PASS with `--release`; setup +57.6 ps at SS, hold +4.6 ps at FF; 49,862 cells; 70.7 mW; 5,112 hold buffers; skew 61.8 ps, insertion 334.9 ps at SS; views within 1.6 ps |
| 1.1 | 9d2b5c9 | L (clean rebuild of run J) | SIGNOFF PASS with `--release` (31 checks, lock included); setup +82.4 ps at SS, hold +8.2 ps at FF; 46,740 cells, 6,613.4 um2; 69.8 mW; 1,970 hold cells; skew 65.0 ps, insertion 332.2 ps at SS; views within 1.4 ps |
| 1.2 | ae5285f | N (clean rebuild of release 1.1 and of run M, ECO 1) | SIGNOFF PASS with `--release` for release 1.1's configuration (30 checks) and ECO 1's (32 checks, lock, frozen and record included); 11 cells added, 0 moved, 28 nets routed again in 92 s; setup +82.3 ps at SS, hold +8.2 ps at FF; 46,751 cells, 6,615.1 um2; 69.8 mW; skew 65.0 ps, insertion 332.2 ps at SS; views within 1.4 ps |

Release 1.0 and release 1.1 stay buildable from their commits: `git checkout
4fb7be8` or `git checkout 9d2b5c9`, then `make signoff`, rebuild each with its
own flow and views. In this commit `make` still rebuilds release 1.1's database
exactly: run N's release 1.1 figures equal run L's, and ECO 1 is built on it.

## Status

**Release 1.2 is signed off: SIGNOFF PASS with `--release` for both
configurations, release run N, commit ae5285f.** `make signoff` rebuilt
release 1.1's database from a clean checkout in an empty build folder, with the
locked limits beside it, built ECO 1 on it, and passed all thirteen of its
steps in 8,010 s (release record). Release 1.1's configuration passed 30
checks on release 1.1's database (frozen, antenna, rebuilt and levels not
applicable), with its eight faults caught and its record held. ECO 1's
configuration passed 32 checks on the ECO database (antenna and levels not
applicable): the lock, `frozen` against release 1.1's database, its goals,
`rebuilt` on the committed views, its three faults and its record among them.
A sign-off run with `--record` on run M wrote ECO 1's rows of
`runs/signoff.csv`. The RTL, testbench and golden vectors are unchanged and
locked; ECO 1's changes are the patches under `eco/eco1`. CI (`.ci/run` from a
fresh clone of 3b62706, empty HOME) passed in 525 s. The commits after ae5285f
add a CI case for a patch that does not apply and change documents.

Release 1.1 (run L, commit 9d2b5c9) and release 1.0 (run E, commit 4fb7be8)
stay as they were signed off; their views are in those commits.

The hand-off views are committed under `handoff/`, each marked as generated by
`flow/views.tcl`. They are release 1.2's, written from the ECO database, and
the ECO configuration's `rebuilt` check requires a clean build to write the
same files. Release 1.1's views stay in commit 9d2b5c9. The table lists them.

| View | File | Make target |
|---|---|---|
| LEF abstract on the seven-metal stack (pins on M4 and M5, M1 to M7 obstructed over the block) | `handoff/stallion_eq.lef` | `make eco1 eco1-handoff` |
| Liberty timing model at SS, TT and FF, one session each | `handoff/stallion_eq_{slow,typical,fast}.lib` | `make eco1 eco1-handoff` |
| Flat SDC of each mode | `handoff/stallion_eq_{func,shift}.sdc` | `make eco1 eco1-handoff` |
| Netlist, SPEF of each corner | `build/eco1/views/` | `make eco1` |
| GDS (register file macros as empty cells) | `build/eco1/final/stallion_eq.gds` | `make eco1` |

The integration notes (`doc/integration.rst`) give the register change, the
chain lengths and inversion, the outline, pins, power grid, clocks, port
timing, resets, scan, exceptions, views and the stack set-up for the chip team.

Not checked, or resting on estimates:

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
| `make ci` | The test command: stack comparison and its bad inputs, `signoff` on lock, design, bench, coverage and mutants for release 1.1 and for ECO 1's patched copy, the flow through global placement, `signoff --early` on the stitched placement, and the floorplan and scan check |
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
| `make eco1-handoff` | Copies the ECO's views into `handoff/` |
| `make signoff` | Everything above from a clean checkout, then `signoff run --release` for release 1.1's configuration and for ECO 1's, every own check with its bad inputs, and the records |
| `make bench` | The testbench on the RTL with Verilator, outside `signoff` |

The stack set-up serves other blocks too: `python3 scripts/setup_stack.py --kit KIT_DIR --out OUT_DIR`
writes the seven-metal views of a kit installation, and `python3 scripts/compare_stack.py --kit KIT_DIR --derived OUT_DIR`
checks that they only remove layers.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the register file model |
| `eco/eco1/` | ECO 1's patches of the RTL, the crossing constraints and the testbench |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, golden vectors, bad inputs of the checks and the design's faults |
| `constraints/` | `func.sdc` and `shift.sdc`, with shared environment and crossing files |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Stack set-up and comparison, run-time Liberty, scan stitching support, the own checks and the view check |
| `handoff/` | Released views of release 1.2, generated by `flow/views.tcl` from the ECO database |
| `signoff/` | Sign-off configurations of release 1.1's database and of ECO 1, with their faults, frozen table and rebuilt views, and the locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, layout picture |
