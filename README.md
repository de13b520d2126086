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

**Status: not signed off.** The first full pass (run B, database of commit
b200ea0 with the fill stage of 6952c00, sign-off configuration of dff349d) routes
to zero violations and passes timing in both modes at SS, TT and FF, DRC, LVS,
equivalence, gate-level simulation, coverage and mutants. Two items of the command stay open in
`signoff/pending`: static IR drop (3.59% on VDD, 3.24% on VSS, limit 3%) and the
clock-pin slew of 13 tap_clk pins (98.8 ps at TT, limit 60 ps). One of the
project's own checks misses too: the dsp_clk skew over all sinks is 93.6 ps
against 80 ps, because three macro read clocks arrive up to 25 ps before the
earliest flop. The RTL is not
yet declared frozen. The GDS of run B was streamed and passes the layer check, and the hand-off views
(LEF abstract with 448 pins on M1 to M7, Liberty at slow, typical and fast, flat
SDC per mode, netlist, SPEF) were written from it by `make views`; no top level
has read them yet. The flow's stage inputs changed after run B (the Makefile
no longer hashes shift.sdc), so `make` rebuilds the database before it is reused.

## Targets and measured results

The table gives each target of the specification with the measured figure and
the run or commit that produced it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 28/8 ps uncertainty | setup +67.5 ps, hold +4.8 ps, both modes, SS/TT/FF, extracted | signoff, run B |
| Throughput | 1 vector per lane per clock | 1.0000 | bench `test=workload` |
| Latency | at most 8 cycles, fixed | 7, spread 0 | bench, every run |
| dsp_clk skew | at most 80 ps over every sink, macros up to 40 ps early within it | flops 68.4 ps, **all sinks 93.6 ps** at SS (open) | `make check-clock-tree`, run B |
| dsp_clk insertion delay | 350 ps, window 320 to 350 ps at SS | 327.9 ps mean at SS | `make check-clock-tree`, run B |
| Ports against neighbour clocks | no negative slack | pass at SS and FF | `make check-neighbor-ports`, run B, extracted |
| SLVT share | at most 32% of cells | 1.2% (LVT 16.6%, RVT 82.2%) | `make check-vt-share`, run B |
| Strap share | at most 25% of M6 and of M7 tracks | M6 10.7%, M7 10.8% | `make check-strap-share`, run B |
| Static IR drop | at most 3% per rail | **VDD 3.59%, VSS 3.24%** (open) | signoff `ir`, run B, 70.5 mW |
| Clock-pin slew | at most 60 ps at TT | **98.8 ps on 13 pins** (open) | signoff `clocks`, run B |
| Outline | 5:1 from 48% starting utilization | 311.904 x 62.370 um core (231 rows x 5,776 sites), 48.0% | floorplan stage |
| Size | about 50,000 placed cells, LANES 1 or 2 | LANES = 2, 42,960 cells synthesized, 50,010 placed | synthesis and final stage, run B |
| Routing | no violation, M1 to M7 only | 0 router violations, DRC and LVS pass | signoff, run B |
| Derived stack | removals only, no shape above M7 | compare PASS, GDS layer check PASS | `make stack-compare`, gds stage |
| Scan | 12 chains, 10 dsp, 1 tap, 1 reg | 498 or 499 flops per dsp chain, 311 tap, 355 reg; shift simulation PASS | `scan_shift_sim.py` on run B's netlist |
| Reset | no control output unknown after reset | PASS | `make check-reset-unknown` |
| Bench | coverage 90%, mutants | lines 100%, branches 100%, mutants 29 of 30 and 20 of 20 | signoff function, commit 6952c00 |
| Power | workload | 70.5 mW (macros at 2 mW each) | signoff `power`, run B |

One mutant survives: the clock-gate enable of a row's E4 register stuck at 1.
It only clocks E4 in idle cycles, whose contents E5 never loads, so no output
can show it. Figures on the register file macros rest on their typical-only
Liberty view with a 10% derate and are estimates.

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
| `make final views` | Final database, netlist, DEF, SPEF and GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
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
