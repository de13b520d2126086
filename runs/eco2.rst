=====================
ECO 2 run record
=====================

Release 1.4 adds the CONTROL register with the output mute (OUT_MUTE) and
raises the ID revision to 0x03, made in metal and vias only on release 1.3's
final database from its spares. Run S is ``make eco2`` on run P's database
(the spare base, byte for byte run R's) with the flow of commit 57ee944 and
the bench of commit c506e68, 8 OpenROAD threads, signed off with
``--record``. Release run U rebuilt it byte for byte from a clean checkout
of 1494093 (release record). Run S1 is the first build of the same edit at commit 07fa402;
it passed sign-off too, but its route removed M5 and M6 wires of three
existing nets (section 3). The figures below are sign-off's on run S's
database, the flow's own timing sessions and the project's checks.

1. Delta on the spares
======================

The edit stage (``flow/eco2_edit.tcl``) takes each new gate from the nearest
free spare of its master, measured as the mean Manhattan distance to the
placed pins of the nets it joins. It clears ``dont_touch``, moves each used
input from its group's tie net to the fix net and leaves unused inputs tied.
No cell was created, placed, moved, resized or removed. The OUT_MUTE register
came from the reg_clk leaf pair nearest its pins, the synchronizer from the
dsp_clk leaf pair of clknet_leaf_11_dsp_clk_regs (22.0 um from the midpoint
of the two valid registers), and one spare BUFx4f splits the 164.6 um
crossing in two. An existing net that gains a load is routed again on M2 to
M4 and would lose any old wire above M4, so the edit takes the same signal
from a net that stays below M5 where one exists: the low-address decode
ahead of its buffer, reg_addr[3] inverted back from its existing inverter
(one more INVx2), and lane 1's copy of the dsp reset for both lanes' masks.
The table below lists the 20 spares taken (``eco/eco2/taken_spares.txt``).

=============================  ==========  ================  =================  ========
Spare                          Master      Group             Function           Distance
=============================  ==========  ================  =================  ========
spare_grid_14_lower_inv_1      INVx2       grid_14_lower     address_3          4.9 um
spare_grid_14_lower_nand2_1    NAND2x1     grid_14_lower     control_bits       5.8 um
spare_grid_14_lower_nand2_0    NAND2x1     grid_14_lower     control_range      10.6 um
spare_grid_14_lower_nor2_0     NOR2x1      grid_14_lower     control_upper      0.8 um
spare_grid_15_lower_nand2_0    NAND2x1     grid_15_lower     control_select_n   15.3 um
spare_grid_15_lower_inv_1      INVx2       grid_15_lower     control_select     0.8 um
spare_grid_15_lower_nand2_1    NAND2x1     grid_15_lower     control_write_n    8.2 um
spare_grid_15_lower_aoi22_0    AOI22x1     grid_15_lower     out_mute_mux       1.6 um
spare_grid_15_lower_nor2_0     NOR2x1      grid_15_lower     out_mute_reset     10.5 um
spare_leaf_reg_clk_07_flop_0   SDFHx1      leaf_reg_clk_07   out_mute_register  3.8 um
spare_grid_15_lower_inv_0      INVx2       grid_15_lower     out_mute_level     3.2 um
spare_grid_15_lower_nor2_1     NOR2x1      grid_15_lower     control_read       1.7 um
spare_grid_15_lower_ao21_0     AO21x1      grid_15_lower     read_data_0        11.3 um
spare_register_file_1_ao21_0   AO21x1      register_file_1   read_data_8        16.9 um
spare_grid_11_lower_buf_0      BUFx4f      grid_11_lower     mute_crossing_1    78.8 um
spare_leaf_dsp_clk_11_flop_0   SDFHx1      leaf_dsp_clk_11   mute_sync_stage_1  87.9 um
spare_grid_07_lower_inv_1      INVx2       grid_07_lower     mute_sync_level    9.6 um
spare_leaf_dsp_clk_11_flop_1   SDFHx1      leaf_dsp_clk_11   mute_sync_stage_2  9.9 um
spare_grid_09_lower_nand2_0    NAND2x1     grid_09_lower     valid_mask_0       33.1 um
spare_grid_09_lower_nand2_1    NAND2x1     grid_09_lower     valid_mask_1       27.0 um
=============================  ==========  ================  =================  ========

By master the delta is 6 NAND2x1, 3 NOR2x1, 4 INVx2, 2 AO21x1, 1 AOI22x1,
1 BUFx4f and 3 SDFHx1. The distance is the mean Manhattan distance from the
spare to the other pins of its nets, so the buffer's and the first
synchronizer flop's include the far end of the crossing. CONTROL is decoded
from the existing address terms (upper bits zero, bits 7 to 4 zero, bits 1
to 0 zero) and the two address bits. Its register loads reg_wdata[0] on an
accepted write and is cleared by the synchronized reg_rst_n. Read data bit 0
adds the CONTROL read term to ECO 1's gate and bit 8 the ID read term. Each
lane's valid mask is one NAND of the dsp reset and the synchronizer's
inverted output, which replaces the inverted reset at the existing NOR in
front of valid_out, so valid_out loads valid_e5 only outside reset and while
unmuted. The OUT_MUTE flop went into chain 11 after
``u_regs.count_base[29]_reg`` and the two synchronizer flops into chain 4
after ``g_row[3].g_lane[1].u_mac.valid_e2_reg``, so chain 4 holds 500 flops
and chain 11 358, both now with no inversion. The shift simulation passed on
all 12 chains.

2. Nets and route
=================

The edit stage listed 49 nets before any route. The route stage routes only
listed nets on M2 to M4 with every other net held, checks the whole block with
the router's own check against the 109 markers of release 1.3's database, and
hands back every net of each new marker for another round
(``scripts/eco2_route.sh``). The table below gives the nets by cause.

==========================  =====  =====================================================
Cause                       Nets   Content
==========================  =====  =====================================================
Logic (fix)                 35     20 new nets and 15 existing nets that gained or lost
                                   a pin
Tie nets cut                8      One for each group that gave a spare
Scan                        4      Two scan-enable nets and two chain links
Clock leaves                2      clknet_leaf_11_dsp_clk_regs, clknet_leaf_8_reg_clk
Handed back (spacing)       3      Held neighbours of new markers: _36731_, net2929,
                                   _35463_
Total listed                52     51 differ from release 1.3 (``_35463_`` came out
                                   unchanged); goal at most 55
==========================  =====  =====================================================

Round 1 routed the 49 nets with no router violation in 106 s, and the block
check found 7 markers that release 1.3 lacks: 3 Corner Spacing markers on M3
between new and held wires, which the scratch router does not see as special
wires, and 4 end-of-line markers on M4 along the rerouted reg_clk leaf. Round
2 routed the 7 nets of those markers in 51 s, and the block check found no new
marker. The whole route stage, the start database's check included, took
361 s on 8 threads. No pin lacked access (DRT-1231) and no held net was
handed back by the scratch router itself. The wire comparison with release
1.3 passed: 51 nets differ, all listed, and no clock net other than the two
leaves. Extraction ran in its own session, and repair found no hold or setup
miss on the new paths, so it took no spare delay cell and the database
passed through.

3. Frozen figures and masks
===========================

Sign-off's frozen check against release 1.3's final database passed with no
change in ports, pins, pin order, outline, base layers or clock tree (the
three taken flops listed). Its goals gave 0 cells added, removed, resized or
moved and 51 nets rerouted (at most 55). The spare base's digest
(``spares/base_digest.txt``, 117,033 instances from run R) equalled the
rebuilt spare base's.

``scripts/mask_list.py`` compares run S's GDS with release 1.3's layer by
layer, flattened, and writes the mask list below. Only metal and via layers
are on it. It failed, as it must, on a copy of release 1.3's GDS with one
spare flop moved by one site (well, fin, GATE, Active, LISD, V0 and the other
cell layers changed).

======  ======  ===============  ======
Layer   GDS     Changed area     Shapes
======  ======  ===============  ======
M1      19/0    0.020 um2        109
V1      21/0    0.089 um2        275
M2      20/0    11.484 um2       799
V2      25/0    0.478 um2        1,474
M3      30/0    7.246 um2        909
V3      35/0    0.219 um2        507
M4      40/0    12.250 um2       246
V4      45/0    0.002 um2        4
M5      50/0    0.019 um2        2
======  ======  ===============  ======

The mask count is 9. The new wires use M2 to M4 only. M1 changes where the
router's pin access touches cell pins. M5 and V4 change because net2929, a
held net handed back by a corner-spacing marker in round 1, had an M5 wire.
Run S1, whose edit still took net117 (the buffered reg_addr[3], on M5 and M6
from the east edge), net2835 and net2929, changed 11 masks (M1 to M6, V1 to
V5). A third form, which would keep a handed-back net's wires above M4 or
steer the marker away, was not tried.

4. Timing
=========

The table below gives the worst slack per clock and mode, setup at SS and
hold at FF, from the flow's extracted timing sessions on release 1.3's and
run S's databases (``make eco2-timing-table``).

======  =================  ======  ======  ======  ======
Mode    Clock              Check   1.3     1.4     Change
======  =================  ======  ======  ======  ======
func    dsp_clk            setup   +81.9   +81.7   -0.2
func    dsp_clk            hold    +8.2    +8.2    0.0
func    tap_clk            setup   +415.1  +415.0  -0.1
func    tap_clk            hold    +12.2   +12.2   0.0
func    reg_clk            setup   +716.7  +716.6  -0.1
func    reg_clk            hold    +13.7   +14.0   +0.3
shift   dsp_clk            setup   +257.6  +257.6  0.0
shift   dsp_clk            hold    +8.2    +8.2    0.0
shift   tap_clk            setup   +752.0  +752.0  0.0
shift   tap_clk            hold    +12.2   +12.2   0.0
shift   reg_clk            setup   +716.7  +716.6  -0.1
shift   reg_clk            hold    +13.7   +14.0   +0.3
======  =================  ======  ======  ======  ======

TNS is 0 everywhere, and the hold floor of +4.6 ps holds in both modes. The
OUT_MUTE crossing takes 353.9 ps of its 941 ps bound at SS (slack +587.1 ps),
and the tap busy crossing 224.4 ps. The new paths' worst slacks from the
repair stage's sessions are given below.

=========================================  ==============  =============
Path end                                   Setup at SS     Hold at FF
=========================================  ==============  =============
Synchronizer stage 1 D (crossing)          +587.1 ps       cut
Synchronizer stage 2 D                     +742.9 ps       +39.5 ps
valid_out D, row 3 lane 0 (valid gate)     +430.0 ps       +30.4 ps
valid_out D, row 4 lane 1 (valid gate)     +540.2 ps       +30.7 ps
OUT_MUTE register D (register port)        +4,533.3 ps     +15.8 ps
reg_rdata[0] D (register port)             +4,186.3 ps     +35.4 ps
reg_rdata[8] D (register port)             +3,974.6 ps     +51.5 ps
Scan inputs of the three flops             +770.9 ps       +20.7 ps
=========================================  ==============  =============

Run S1 first drove the crossing by one INVx2 over 164.6 um, which put 331 ps
of slew on the synchronizer's D pin at SS against the library's 320 ps. One
spare buffer at the middle cured it.

5. Clocks
=========

The two leaves that gained flops were measured before and after at SS, TT
and FF (``make eco2-leaves``). Their nets were routed again on M2 to M4, so
the dsp_clk leaf's clock-pin slew rose by 19 to 24 ps.

===========================  ======  =====  =================  =================
Leaf                         Corner  Sinks  Slew (1.3 -> 1.4)  Latest arrival
===========================  ======  =====  =================  =================
clknet_leaf_11_dsp_clk_regs  SS      24     39.8 -> 58.6 ps    348.9 -> 354.1 ps
clknet_leaf_11_dsp_clk_regs  TT      24     31.8 -> 53.2 ps    266.2 -> 272.1 ps
clknet_leaf_11_dsp_clk_regs  FF      24     28.8 -> 52.3 ps    219.9 -> 226.4 ps
clknet_leaf_8_reg_clk        SS      21     31.9 -> 32.7 ps    125.4 -> 126.5 ps
clknet_leaf_8_reg_clk        TT      21     23.7 -> 24.2 ps    94.9 -> 95.8 ps
clknet_leaf_8_reg_clk        FF      21     19.9 -> 20.3 ps    77.8 -> 78.5 ps
===========================  ======  =====  =================  =================

Over the whole block the worst clock-pin slew at TT is 53.2 ps (limit 60),
on the changed dsp_clk leaf. The project's clock-tree check gives 65.1 ps of
dsp_clk skew over all sinks at SS (release 1.3 65.0) and 38.3 ps at FF, and
332.2 ps of mean insertion at SS (332.3) and 200.1 ps at FF. That check
runs at SS and FF only, so skew and mean insertion at TT were not measured;
at TT only the two leaves' slew and arrivals above were.

6. Other targets
================

Sign-off on run S passed every check: frozen, goals, equiv (the edited
netlist against the resynthesized RTL with both patch sets), rtl, crossings
(the OUT_MUTE synchronizer listed), routing, DRC, LVS, slack, clocks,
electrical, power, IR, bench (12 runs), coverage (lines and branches 100%),
mutants (30 of 30 and 20 of 20), gatesim, faults (4 of 4) and rebuilt (six
views). IR drop is 2.64% on VDD and 2.43% on VSS, the strap share 21.8% on M6
and 14.3% on M7, the SLVT share 1.3%, and the neighbour-port check passes at
SS and FF. Power on the workload is 69.838 mW (release 1.3 69.834 mW). The
views read back within 1.4 ps at SS, 1.3 ps at TT and 1.1 ps at FF, and the
die is 20,266.5 um2 as before. The 19 hand mutants of the ECO lines were all
caught by the patched bench, and a set with a mutant that changes nothing
failed the mutant script.

The reach of the remaining spares, against release 1.3's bounds, shows
where ECO 2 used the last spare of a kind nearby. Grid group 15 gave all its
NAND2x1, NOR2x1, INVx2, AOI22x1 and AO21x1, so in the register file and at
the east end 26 to 52 cells of each of those kinds are 22 to 31.0 um from the
nearest one (worst at output242), and in the bank control 67 cells are up to
26.3 um from a BUFx4f. Every leaf driver still has two spare flops within
12.6 um (dsp_clk), 13.7 um (tap_clk) and 10.7 um (reg_clk).

7. What failed on the way
=========================

* The first edit drove the crossing from one INVx2 and failed the slew limit
  (331 ps at SS). Two buffers cured it, and one was kept, since each buffer
  costs a tie net and a new net against the rerouted-net goal.
* Sign-off's routing check of the first route found 3 Corner Spacing markers
  on M3 between new and held wires, which the scratch router had passed. The
  block check and the hand-back round were added to the route stage.
* Run S1 (07fa402) passed sign-off (31 checks, 54 nets rerouted) but changed
  11 masks, M5, M6, V4 and V5 among them, because three existing nets that it
  routed again had old wires on M5 and M6. Run S takes same-signal nets
  below M5 and changes 9 masks; the one M5 shape left comes from a held net
  that a spacing marker handed back.
* The first bench patch added four runs, and sign-off's design check allows
  twelve. The four mute sequences now follow four existing runs
  (``+then=``), after all three resets, in the same runs.
* The floorplan check counted fill and decap in the row use (100%), which
  only a database with fill shows; it now leaves them out, as every earlier
  database had no fill at that check.
* The reach script fails against release 1.3's bounds where the taken spares
  were the nearest of their kind. For ECO 2 it is a measurement: its figures
  are reported and only a run that measures nothing fails.

8. Gray count bound (runs W, X and Y)
=====================================

Release 1.4's crossing constraints bounded every path from dsp_clk to reg_clk,
the 64 Gray count bits among them, by one dsp_clk period (941 ps) with
``-ignore_clock_latency``. That bound does not keep the order of the bits of
two count steps on consecutive dsp_clk edges: with up to 80 ps of skew
between the launching flops, a bit of the later step can reach its
synchronizer before a bit of the earlier one, and a reg_clk sample between
them reads a code that the count never held (Stallion-EQ Specification,
section 19.4). ``eco/eco2/gray_bound.patch``, applied after ECO 2's patches,
bounds each count bit from the clock pin of its flop to reg_clk to
941 - 80 - 20 = 841 ps. The other crossings were read for the same cause: the
active-bank bits, the tap busy flag, the OUT_MUTE level and the reset inputs
are levels whose bits have no order to keep, since no two of their changes
fall on consecutive edges (a swap flips a bank bit only after a full
handshake), and the held swap index is stable while it is read, so they keep
one period.

Run W is ``make`` at 851501e (release 1.1's database, ECO 1, the spare base
and ECO 2, with release 1.4's constraints as released) in the development
build. ``make eco2-gray-bound`` then timed run W's final ECO 2 database, which
the bound does not change, against the patched constraints at SS in both
modes. Every one of the 64 bits is a path-delay end with the 841 ps bound
(required time plus library setup), and each meets it. The table gives the
worst bit of each count; shift mode gives the same figures.

=================  ========  ==========  =========================================
Count              Slack     Arrival     Worst bit
=================  ========  ==========  =========================================
PARITY_COUNT1      +687.1    125.9 ps    count_gray[1]
SAT_COUNT0         +688.6    123.6 ps    count_gray[3]
SAT_COUNT1         +680.9    130.5 ps    count_gray[3]
SWAP_COUNT         +689.1    122.6 ps    count_gray[5]
=================  ========  ==========  =========================================

Arrival is from the launching flop's clock pin, clock latency left out, as
the bound counts it. Release run Y (``make signoff`` from a clean checkout
of 368672b on another machine, release record) gave the same table to
0.1 ps. The layout needs no change. ``make
eco2-gray-bound-bad-input`` builds release 1.4's constraints without the patch
and runs the same check, which fails on all 64 bits with a bound of 941 ps.
Sign-off's constraint audit on run W counts 18 exceptions over 1,192
endpoints, exception 18 covering 64 endpoints in each mode, and finds a reason
for each.

Run W does not rebuild run U's databases byte for byte. Two builds on that
machine agree with each other (run W and run X, a release run stopped at
ECO 1's views, are equal stage for stage through release 1.1's detailed route
and ECO stage), and run W's
figures equal run U's to 0.1 ps (release 1.1: setup +82.4 ps, hold +8.2 ps,
46,740 cells, 6,613.4 um2; release 1.4: setup +81.7 ps, hold +8.2 ps). Its
LEF abstracts, spare places and nearest leaves (the spare list written
again equals ``doc/spare_list.csv``) and ECO 2's taken spares are equal. Its
tap_clk net at the port is not: the models of every release have 13.57 fF
of input capacitance on tap_clk at SS against 13.65 fF in the views of runs
L, N, R and S, their tap_clk arcs move by up to 9.7 ps at SS (4.0 ps at TT,
2.4 ps at FF), and the constraints name another register as the tap_clk
ports' reference. The spare base's placement digest differs from run R's in
two rows (y = 22.950 and 55.080 um, fill and decap among the 796 and 238
instances). The cause was not found; the tools report the same versions, and
the earlier runs were made on another machine, whose instruction set was not
recorded. Release 1.4's hand-off views are therefore written again from run
W's database with the bound in the constraints: the SDCs gain exception 18
and the new tap_clk reference, the models the tap_clk arcs above, and the
LEF is unchanged.

Run Y was made on a third machine, one with AVX-512 (run W's had none; the
earlier machine's instruction set was not recorded). It wrote release 1.4's
six views byte for byte as run W did, and release 1.1's views with a tap_clk
difference of the same kind from those of run L (13.56 against 13.64 fF of
input capacitance at SS, arcs up to 9.7 ps later, another reference
register). Its spare base differs from run R's
digest in the same two rows, with the same instance counts; no single change
of one instance's orientation, master or position (up to 20 sites either
way), and no exchange of two instances' positions, gives run R's digest of
either row, so more than one instance differs in each. Its rebuilt release
1.4 database has no SLVT cell on a path with under 20 ps of FF hold slack
(least 26.0 ps, load_slew2947, BUFx3), where run U's had two, with the same
worst hold of +8.2 ps. Its 1.25 GHz grade, built beside from the same
checkout, equals run G5 byte for byte in views and placement digest. So the
release 1.1 chain, and not the tools as a whole, gives another result on
these machines; where in that chain the first difference arises was not
found, since no database of run U is kept.
