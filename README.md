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

![Placement of the block: lane 0 blue, lane 1 green, input staging and bank control orange, tap update purple, register file red, macros grey, M7 straps red lines](runs/layout.png)

**Status: not signed off.** RESULTS_STATUS

## Targets and measured results

The table gives each target of the specification with the measured figure and
the run or commit that produced it.

RESULTS_TABLE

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
