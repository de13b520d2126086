# Stallion-EQ

Stallion-EQ is one slice of a dual-carrier 8x8 real-valued MIMO equalizer. Each
of its two lanes takes one vector of eight 6-bit samples and a 6-bit subcarrier
index per dsp_clk cycle and returns the vector multiplied by that subcarrier's
8x8 coefficient matrix, rounded and saturated to eight 8-bit samples, seven
cycles later. Sixteen two-port register file macros hold an active and a shadow
matrix for each of the 64 subcarriers; an adaptation engine writes the shadow
matrices on tap_clk and swaps them in atomically, and a register port on reg_clk
reports event counts and the active banks. The block is built flat on ASAP7 with
a seven-metal stack derived from the installed kit, at 1.0625 GHz.

![Routed block, 311.9 x 62.4 um core: lane 0 blue, lane 1 green, input staging and bank control orange, tap update purple, register file red, clock buffers yellow, macros grey, M7 straps red](runs/layout.png)

**Status: signed off (SIGNOFF PASS) at commit 42b2eb9, run C.** The stages up to
detailed routing were built from the files of commit 7889c5f, and the ECO
stage, fill, GDS and hand-off views from those of 42b2eb9 (the later commit
changes nothing before the ECO stage, and `make` finds every stage up to
date). In `make signoff` every step passed except the command, which failed
only because two rows of `signoff/pending` no longer matched a failure. With
the rows removed, `signoff run signoff/stallion_eq.toml --record` on the same
database passed all 28 of its applicable checks in both modes at SS, TT and
FF, and its figures are in `runs/signoff.csv`. `make signoff` was then run from a
clean checkout of commit cb68f4c in an empty build folder: it rebuilt every
stage (the same figures at global route and in the clock check), and all six
steps passed, the command with SIGNOFF PASS (29 checks, its figures within 2%
of `runs/signoff.csv`). The project's own checks (stack
comparison and GDS layers, floorplan and scan targets, clock skew and insertion,
neighbour ports, strap share, Vt share, four-state reset, scan shift through all
12 chains) passed on the same database, and each fails on its bad inputs. The
RTL is frozen at commit 4603d7f (specification, section 16). The hand-off views
(LEF abstract with 448 pins on M1 to M7, Liberty at slow, typical and fast,
each written in a session of its own, flat SDC per mode, netlist, SPEF) are
written from run C's final database by `make views`; no top level has read
them yet.

Known margins: hold at FF is +5.1 ps, which a top level timing this block flat
may use up, and the IR drop at the macro band's lower edge is 2.68% against 3%.
Figures on the register file macros rest on their typical-only Liberty view
with a 10% derate and are estimates.

## Targets and measured results

The table gives each target of the specification with the measured figure and
the run or commit that produced it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 28/8 ps uncertainty | setup +59.6 ps at SS, hold +5.1 ps at FF, both modes, extracted | signoff, run C |
| Throughput | 1 vector per lane per clock | 1.0000 | bench `test=workload` |
| Latency | at most 8 cycles, fixed | 7, spread 0 | bench, every run |
| dsp_clk skew | at most 80 ps over every sink, macros up to 40 ps early within it | 63.4 ps over all sinks at SS (flops 63.4 ps), 41.4 ps at FF | `make check-clock-tree`, run C |
| dsp_clk insertion delay | 350 ps, window 320 to 350 ps at SS | 335.9 ps mean at SS | `make check-clock-tree`, run C |
| Ports against neighbour clocks | no negative slack | pass at SS and FF (worst hold +12.0 ps, out_data at FF) | `make check-neighbor-ports`, run C, extracted |
| SLVT share | at most 32% of cells | 1.2% (LVT 16.7%, RVT 82.1%) | `make check-vt-share`, run C |
| Strap share | at most 25% of M6 and of M7 tracks | M6 21.8%, M7 14.3% | `make check-strap-share`, run C |
| Static IR drop | at most 3% per rail | VDD 2.68%, VSS 2.47% | signoff `ir`, run C, 70.7 mW |
| Clock-pin slew | at most 60 ps at TT | 44.4 ps worst | signoff `clocks`, run C |
| Outline | 5:1 from 48% starting utilization | 311.904 x 62.370 um core (231 rows x 5,776 sites), 48.0% | floorplan stage |
| Size | about 50,000 placed cells, LANES 1 or 2 | LANES = 2, 42,960 cells synthesized, 49,984 placed, 54.6% of core | synthesis and final stage, run C |
| Routing | no overflow, no violation, M1 to M7 only | overflow 0, 0 router violations, DRC and LVS pass | grt stage and signoff, run C |
| Derived stack | removals only, no shape above M7 | compare PASS, GDS layer check PASS | `make stack-compare`, gds stage |
| Scan | 12 chains, 10 dsp, 1 tap, 1 reg | 498 or 499 flops per dsp chain, 311 tap, 355 reg; shift simulation PASS | `scan_shift_sim.py` on run C's netlist |
| Reset | no control output unknown after reset | PASS | `make check-reset-unknown` |
| Bench | coverage 90%, mutants | lines 100%, branches 100%, mutants 29 of 30 and 20 of 20 | signoff, run C |
| Power | workload | 70.7 mW (macros 32.4 mW at 2 mW each) | signoff `power`, run C |

One mutant survives: the clock-gate enable of a row's E4 register stuck at 1.
It only clocks E4 in idle cycles, whose contents E5 never loads, so no output
can show it. It stays listed as a miss of the bench. The flow's own timing of
the final database reads -4.8 ps of hold where sign-off reads +5.1 ps at FF;
sign-off's figure is the one used.

## Building and testing

The repository builds from its own checkout with the tools installed on the
machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and
the installed `signoff` command, which is the project's sign-off and the only
judge of SIGNOFF PASS. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: stack comparison and its bad inputs, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the stitched placement, and the floorplan and scan check |
| `make route` | Derived stack, synthesis, floorplan, scan swap, power grid, placement, scan stitching, clock tree, global and detailed routing, each stage restarted only when its inputs' content changes |
| `make eco` | The ECO stage on the routed database: repairs clock-pin slew over 60 ps at SS and setup or hold misses, or passes the database through |
| `make final views` | Fill, final database, netlist, DEF, SPEF and GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | The project's own checks that `signoff` does not make: clock skew and insertion, neighbour port timing, strap share, Vt share, four-state reset simulation |
| `make signoff` | Everything above from a clean checkout, then the full `signoff run` |
| `make bench` | The testbench on the RTL with Verilator, outside `signoff` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the register file model |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, golden vectors and bad inputs of the checks |
| `constraints/` | `func.sdc` and `shift.sdc`, with shared environment and crossing files |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Stack set-up and comparison, scan stitching support and the own checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout picture |
