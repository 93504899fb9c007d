..
   ==========================================================================
   integration.rst
   Ojai-DFE block data for chip integration
   ==========================================================================

=================================
Ojai-DFE Integration Datasheet
=================================

Ojai-DFE is a flat hard block, ``ojai_dfe``, in sky130hd with six
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. It runs on two asynchronous
clocks, rx_clk at 75 MHz and reg_clk at 25 MHz, and on one supply pair,
vccd1 and vssd1. Port functions and the register map are given in the
Ojai-DFE Interface Specification. This datasheet describes release 2.0, a
new base closed again from synthesis, with SQI_WORST and REVISION in the RTL
and spare cells for later metal-only changes (section 9), and release 2.1,
which adds STATUS[1] by a metal-only change on those spares (section 10).
Sections 1 to 8 hold for both releases except where section 10 says
otherwise.

Every figure below names the run that made it. "Run 2d3151b" stands for the
closing ``make signoff`` run of release 2.0 in a clean clone. Its layout
stages ran at commit 7f9c929, whose layout inputs are unchanged at commit
2d3151b, where the sign-off command and the project's own checks ran. The
hand-off package was written by ``make handoff`` on the same build at
commit 2d3151b. Coordinates are in um from the lower left corner of the
die.

1 Outline, Pins and Blockages
=============================

1.1 Outline
-----------

The outline was fixed at RTL freeze and is given in the table below.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Die                             2862.58 x 1441.60 um (4.127 mm2)
Core                            2842.34 x 1419.84 um (4.036 mm2), 2:1
Core origin                     (10.12, 10.88)
Rows                            522 rows of 2.72 um, 6,179 sites of 0.46 um
Utilization at the floorplan    46.47% with the spare cells (run 2d3151b)
==============================  ===========================================

The utilization counts 84,481 standard cells of 0.731 mm2, spare cells
included, and the six macros of 1.144 mm2.

1.2 Pins
--------

Signal pins sit on the die edge in bus order, at a nominal pitch of 8 um
that is snapped to the routing tracks. The groups are listed in the table
below, with the span of pin centres along the edge as the abstract of run
2d3151b gives them. Every pin is at the place, on the layer and in the order
of release 1.0. Bits run south to north on the west and east edges and west
to east on the south edge.

================  =============================================  =====  =====  ============  ===================
Interface         Pins, in order                                 Side   Layer  Pitch (um)    Span (um)
================  =============================================  =====  =====  ============  ===================
Front end         rx_rst_n, eq_valid, eq_sample[0:99],           west   met3   7.48 to 8.16  y 236.98 to 1204.62
                  tx_symbol[0:19]
rx_clk            rx_clk, 6.4 x 3.2 um                           west   met5                 y 722.50
PCS               dec_valid, dec_symbol[0:19], sqi_mse[0:15]     east   met3   7.48 to 8.16  y 576.98 to 864.62
reg_clk           reg_clk, 0.6 x 2.4 um                          south  met4                 x 287.50
Register port     reg_rst_n, csr_req, csr_write, csr_addr[0:7],  south  met2   7.82 to 8.28  x 296.01 to 639.63
                  csr_wdata[0:15], csr_ack, csr_rdata[0:15]
Test controls     scan_en, scan_mode, scan_in[0], scan_out[0]    south  met2   7.82 to 8.28  x 647.91 to 671.83
Chains 1 to 15    scan_in[i], scan_out[i], one pair per strip    south  met2   7.82 in pair  x 752.33 to 2784.15
================  =============================================  =====  =====  ============  ===================

The front end and PCS groups are centred at mid-height of the die. The
register port group is centred one sixth of the core width from the west
core edge, and the chain pairs sit at the centres of 15 equal strips east of
it (section 4). Signal pins are 0.8 x 0.3 um on met3 and 0.14 x 0.49 um on
met2.

1.3 Macros
----------

The six SRAMs stand in three columns in the east two thirds of the core.
Each is 479.78 x 397.50 um, and its origin and orientation in the final
layout of run 2d3151b are given in the table below. They are the places of
release 1.0.

========================================================  ====================  ===========
Instance                                                  Origin (um)           Orientation
========================================================  ====================  ===========
g_detector[0].u_viterbi_detector.u_sram_low.u_macro       (1125.16, 81.60)      R0
g_detector[0].u_viterbi_detector.u_sram_high.u_macro      (1125.16, 962.88)     MX
g_detector[1].u_viterbi_detector.u_sram_low.u_macro       (1665.20, 81.60)      R0
g_detector[1].u_viterbi_detector.u_sram_high.u_macro      (1665.20, 962.88)     MX
g_detector[2].u_viterbi_detector.u_sram_low.u_macro       (2205.24, 81.60)      R0
g_detector[2].u_viterbi_detector.u_sram_high.u_macro      (2205.24, 962.88)     MX
========================================================  ====================  ===========

1.4 Blockages
-------------

The block routes on met1 to met5 over its whole area, and the abstract
blocks the full outline on every layer from the wells to met5. The top
level must therefore treat the outline as blocked. The fixed shapes inside
it are listed in the table below, as drawn in the final layout of run
2d3151b.

===================  =====  ==========================================================
Shape                Layer  Extent
===================  =====  ==========================================================
Macro halos          all    4 um around each SRAM, free of standard cells
Trunk band           met5   y 691.68 to 763.52 over the full core width, free of
                            straps. The rx_clk feed and spine run in it at 3.2 um
met5 straps          met5   1.6 um wide, 50 of each supply at a pitch of 27.2 um,
                            vssd1 and vccd1 alternating every 13.6 um, from x 10.12
                            to 2852.46
met4 straps          met4   1.6 um wide at a pitch of 27.14 um, the first 13.57 um
                            from the west core edge
Rails                met1   0.48 um on every row
===================  =====  ==========================================================

Clock nets above the leaves also run on met5 between the straps, at 3.2 um
width with twice the minimum spacing. In run 2d3151b none of the 200 such
nets broke that rule, and no signal net used met5. The spare cells of
section 9 are ordinary placed cells under the same abstract and add no
shape that the top level sees.

2 Clocks
========

Both clocks are propagated through trees built inside the block. Insertion
delay is the latest rising arrival at a register or macro clock pin, skew is
the spread of those arrivals, and clock transition is the worst slew on any
pin of the clock's network. The figures of the clock check of run 2d3151b,
on the sign-off parasitics of each corner, are given in the table below.

=======  ========  =========  =====  ================
Clock    Corner    Insertion  Skew   Clock transition
=======  ========  =========  =====  ================
rx_clk   ss        3.387      0.526  0.483
rx_clk   tt        1.686      0.262  0.273
rx_clk   ff        1.145      0.191  0.203
reg_clk  ss        0.812      0.007  0.275
reg_clk  tt        0.425      0.005  0.171
reg_clk  ff        0.291      0.004  0.127
=======  ========  =========  =====  ================

All times are in ns, and the slow corner carries the 1.155 late cell derate.
rx_clk is held to 3.5 ns of insertion delay and 0.6 ns of skew at every
corner, and every clock pin to 0.5 ns of transition. reg_clk has no limit of
its own. The rx_clk figures cover 10,361 clock pins and the reg_clk figures
78. The 108 spare flops (106 on rx_clk, 2 on reg_clk) sit behind clock gates
whose enables are tied low, so they get no clock arrival and are left out of
the table. Timed with their gates enabled, the spare gates and flops took no
figure past its limit at any corner of run 2d3151b.

The port budgets count from one reference register of each clock and
corner, the rising-edge register whose arrival is nearest the mean of the
clock's registers. A maximum budget counts from its late arrival and a
minimum budget from its early one, so the block's insertion delay is not
charged to the ports. The top level must therefore deliver each clock to the
block's pin earlier than to its own flops on that clock's ports, by the
reference arrival. Each hand-off SDC of run 2d3151b names the register and
writes its arrivals, as given in the table below. Both modes use the same
registers and arrivals.

=======  ======  ==============================================================  =====  =====
Clock    Corner  Reference register                                              Early  Late
=======  ======  ==============================================================  =====  =====
rx_clk   ss      g_detector[0].u_viterbi_detector.survivor[1][24]$_DFFE_PP_      2.576  3.100
rx_clk   tt      g_detector[2].u_viterbi_detector.survivor[2][238]$_DFFE_PP_     1.436  1.588
rx_clk   ff      g_detector[2].u_viterbi_detector.survivor[2][85]$_DFFE_PP_      0.975  1.078
reg_clk  ss      u_csr_port.wdata_reg[12]$_DFF_PP0_                              0.673  0.809
reg_clk  tt      u_csr_port.wdata_reg[8]$_DFF_PP0_                               0.382  0.422
reg_clk  ff      u_csr_port.wdata_reg[11]$_DFF_PP0_                              0.262  0.290
=======  ======  ==============================================================  =====  =====

These registers and arrivals differ from those of releases 1.0 and 1.1 at
every corner, because the block was placed and its trees built again. The
two clocks need no balance between them, because every crossing inside the
block is synchronized.

3 Port Budgets and Resets
=========================

3.1 Port Budgets
----------------

The external delays that the top level may use are listed in the table
below. They are those of release 1.0. The internal share is what remains
after the setup uncertainty of 0.4 ns, and every minimum delay is 0.0 ns.
scan_en and scan_mode are held constant in each mode and carry no budget.

=========================================  =======  ======  ========  ========  =====
Ports                                      Clock    Period  External  Internal  Mode
                                                    (ns)    (ns)      (ns)
=========================================  =======  ======  ========  ========  =====
eq_valid, eq_sample (in)                   rx_clk   13.333  5.3       7.633     func
tx_symbol (in)                             rx_clk   13.333  6.7       6.233     func
dec_valid, dec_symbol, sqi_mse (out)       rx_clk   13.333  5.3       7.633     func
csr_* (in and out)                         reg_clk  40.0    20.0      19.6      func
scan_in[1:15], scan_out[1:15]              rx_clk   13.333  6.7       6.233     func
scan_in[0], scan_out[0]                    reg_clk  40.0    20.0      19.6      both
All rx_clk ports                           rx_clk   40.0    20.0      19.6      shift
csr_* (in and out)                         reg_clk  40.0    20.0      19.6      shift
=========================================  =======  ======  ========  ========  =====

Each port meets a register at its edge through a buffer. The drive assumed
at every input is a sky130_fd_sc_hd__buf_2, and the load on every output is
10 fF. The reset pins and the register port crossings are bounded by a
maximum delay of 13.3 ns and have no hold check.

With these budgets the sign-off timing of the release run c478465 closed
with the lowest slacks in the table below, over its 47,387 timed endpoints.
The flat runs on the hand-off SDCs gave the same slacks within 0.001 ns.
Paths that touch the SRAMs rest on their typical-only view and are
estimates.

========================  ==========  ==========  ==========  ========
Mode and check            ss (ns)     tt (ns)     ff (ns)     Run
========================  ==========  ==========  ==========  ========
func, setup               +0.398      +4.893      +5.367      c478465
func, hold                +0.419      +0.240      +0.133      c478465
shift, setup              +6.819      +10.092     +11.179     c478465
shift, hold               +0.419      +0.240      +0.133      c478465
========================  ==========  ==========  ==========  ========

3.2 Resets
----------

Both reset pins are active low, asserted asynchronously and released through
a two-flop synchronizer in every domain that uses them. The register
handshake and the configuration registers see the other domain's reset only
as a synchronous clear. The effect of each pin alone is given in the table
below.

=========  ===================================================  ==============================
Pin        Clears                                               Keeps
=========  ===================================================  ==============================
rx_rst_n   Datapath, transmit history, every coefficient (H0    FREEZE, STEP and OFFSET
           to 0x2000), STATUS, SQI_LAST, SQI_WORST and the rx
           side of the handshake. The outputs are 0 from the
           assertion through cycle 58 after the release
reg_rst_n  Port registers, csr_ack, csr_rdata and the reg side  Datapath, output latency, H0
           of the handshake. FREEZE, STEP, OFFSET and every     to H2, T[12] to T[19] and
           E[w] take their reset values on the third rx_clk     SQI_WORST
           edge after the pin falls
=========  ===================================================  ==============================

REVISION holds no state, so no reset and no scan shift changes it. At
power-up, and after scan shift before functional use, both resets must be
asserted together, with both clocks running for at least five rx_clk and
five reg_clk cycles. The Interface Specification, section 5.3, gives the
edge by which a host that has seen csr_ack high must drop csr_req after a
reg reset. A read of SQI_WORST that a reg reset leaves
unacknowledged still restarts the register, as the Interface Specification
gives in section 5.2.

The reset check simulates the netlist of each release's final layout, with
its stitched chains, port buffers, clock tree, repair cells and used spares,
in four states. In run ba1d26d it found dec_valid, csr_ack and every
scan_out known in the 160 rx_clk cycles after reset, and an ID read of
0xDF03, on releases 2.0, 2.1 and 2.2. The checks of runs 2d3151b and
274f5d2 read the synthesized netlist instead, in which scan_out is a
constant. The RTL reset bench saw no register change between clock edges
over 360 reset pulses.

4 Scan
======

The flow replaces every flop by its scan twin and stitches 16 chains by
location. No chain crosses a domain, so there are no lockup latches, and the
last flop of each chain has an asynchronous reset so that scan_out is known
after reset in func. The chains of run 2d3151b are listed in the table
below, with their pins on the south edge.

=====  ============  =======  =====  ===========  ============
Chain  Ports         Clock    Flops  scan_in x    scan_out x
=====  ============  =======  =====  ===========  ============
0      [0]           reg_clk  78     664.01       671.83
1      [1]           rx_clk   689    752.33       760.15
2      [2]           rx_clk   690    896.77       904.59
3      [3]           rx_clk   690    1041.21      1049.49
4      [4]           rx_clk   690    1185.65      1193.93
5      [5]           rx_clk   690    1330.55      1338.37
6      [6]           rx_clk   690    1474.99      1482.81
7      [7]           rx_clk   690    1619.43      1627.71
8      [8]           rx_clk   690    1764.33      1772.15
9      [9]           rx_clk   690    1908.77      1916.59
10     [10]          rx_clk   690    2053.21      2061.49
11     [11]          rx_clk   690    2197.65      2205.93
12     [12]          rx_clk   690    2342.55      2350.37
13     [13]          rx_clk   690    2486.99      2494.81
14     [14]          rx_clk   690    2631.43      2639.71
15     [15]          rx_clk   690    2776.33      2784.15
=====  ============  =======  =====  ===========  ============

The chains hold the 10,427 design flops. The 108 spare flops are left out,
because their clock gates are held off in both modes. In run 2d3151b every
one of the 16 chains shifted 64 bits through the final netlist in
simulation after exactly its length, and no flop of the netlist was outside
both the chains and the spare cells.

Shift runs both clocks at 40 ns (25 MHz). The test controls take the values
in the table below.

=====  =======  =========  ==========  ==========
Mode   scan_en  scan_mode  rx_clk      reg_clk
=====  =======  =========  ==========  ==========
func   0        0          13.333 ns   40 ns
shift  1        1          40 ns       40 ns
=====  =======  =========  ==========  ==========

scan_en is also the test enable of every design clock gate, so these gates
are transparent in shift. With scan_mode at 1 the reset synchronizers pass
the reset pins straight through and the SRAM chip selects are held
inactive. Only these two modes are constrained, and no test patterns are
part of the block.

5 Power
=======

5.1 Supplies and Grid
---------------------

vccd1 and vssd1 are pins on the block's met5 straps, 50 straps for each
supply across the full core width. The grid is given in the table below.

=====  ===========  ==========  ==========  ======================================
Layer  Direction    Width (um)  Pitch (um)  Placement
=====  ===========  ==========  ==========  ======================================
met1   horizontal   0.48        row         Rails on every row
met4   vertical     1.6         27.14       First strap 13.57 um from the core edge
met5   horizontal   1.6         27.2        25 straps from each of the south and
                                            north core edges, first 13.6 um from
                                            the edge, none in the trunk band
=====  ===========  ==========  ==========  ======================================

met1 joins met4 and met4 joins met5. Each SRAM's met4 ring is joined to the
met5 straps that cross it.

5.2 Drop and Power
------------------

The static drop on each rail may be 2% of the supply in all, and the drops of
the block and of the chip grid add. Sign-off takes every met5 strap as a feed
point, so the block's figure is its own share and the rest is left to the
chip grid that feeds the straps. The figures are given in the table below.

=====================================  ==================================  ==============
Figure                                 Value                               Run
=====================================  ==================================  ==============
Block's own static drop, vccd1         0.024% (0.438 mV)                   c478465
Block's own static drop, vssd1         0.018% (0.331 mV)                   c478465
Power, whole block                     116.6 mW (estimate)                 2d3151b
Power per SRAM                         2.004 to 2.015 mW (estimate)        2d3151b
Power, six SRAMs                       12.05 mW (estimate)                 2d3151b
=====================================  ==================================  ==============

Power is that of the sign-off power check on the workload run of the
testbench at the typical corner, with the parasitics of the final layout.
It rests on the SRAMs' typical-only view, so it is an estimate. Glitch power
is left out. The limit per SRAM is 5 mW and 30 mW for the six.

6 SRAM Estimates
================

Only a typical Liberty view exists for the macro, so the figures in the table
below are estimates. Timing figures carry the 1.155 grade derate and a
further 10% on the SRAM's own arcs.

====================================================  ===================  ======================================
Figure                                                Value                Source
====================================================  ===================  ======================================
clk1 to dout1, typical view at 27.6 fF                0.484 ns             Block Specification, section 7.2
Half-cycle read, left after derates and 0.6 ns skew   4.684 ns             Block Specification, section 7.2
Energy per clock edge and port                        9.59 pJ              Block Specification, section 7.4
Power per SRAM on the workload                        2.004 to 2.015 mW    SRAM power check, run 2d3151b
====================================================  ===================  ======================================

Each switching address pin is driven by a held chain of a buf_12 and two
clkinv_16 beside it, and is held to the view's own 0.04 ns on its 10-90%
scale. The write mask and the upper address bits are tied by synthesis and
need no driver. The sign-off electrical check of run 2d3151b passed with no
macro pin excepted.

7 Open Items
============

Every figure of this datasheet meets its limit in run 2d3151b. The sign-off
verdict of that run was SIGNOFF FAIL on the faults check alone, with the
other 29 checks passed (DRC, LVS, the RTL comparison and the timing at each
corner among them). The failure lay in two planted faults of the project's
own checks, which did not fit the new netlist, and not in the layout. The
fault that removes the reset of the dec_valid flop could not find that flop,
because synthesis now puts a buffer between it and the port. The fault that
turns a north macro found the floorplan check failing already on the clean
copy, because that check counted the spare flops with the chains. Both were
corrected in commit 9abe0c5 without a change to the design, and the faults
check then passed 8 of 8 on the same build. The release run of the sign-off
command on the same build at commit c478465 gave SIGNOFF PASS with 31
checks passed, faults 13 of 13 among them, so release 2.0 is signed off.

The hand-off read-back (``make check-handoff``) passed 99 of 99 items on the
release 2.0 package, with no listed miss. Two items are not complete proofs:

- The RTL comparison passed, but 777 of its 31,710 compare points rest on
  20,000 random cycles rather than a proof. The detectors' lookahead arrays
  are listed as retimed in the sign-off configuration
  (``signoff/ojai_dfe.toml``), because the comparison's optimized reading
  of the RTL renames them, and are left to the equivalence proof against
  the RTL.
- No trial metal-only change has used the spare cells yet (section 9).

The layout now carries spare cells, which closes finding H4 of the Design
Review.

8 Grade Set-up and Constraints
==============================

``make handoff`` writes one SDC for each mode at each corner (for example
``ojai_dfe_func_ss_100C_1v60.sdc``) and the folder ``grade``, which must sit
beside them. Each SDC sets ``grade_corner`` and sources
``grade/timing.tcl`` from its own folder. The scripts read the sky130 kit
under ``PDK_ROOT``. A top level without that variable sets
``grade_pdk_root``, or names its own copies of the cell Liberty and the
technology LEF in ``grade_liberty`` and ``grade_tech_lef``, before it reads
the SDC. A missing kit file or value stops the read with a message that
starts with ``grade:``.

The scripts apply the AEC-Q100 Grade 1 set-up: a maximum transition of
1.0 ns on data and 0.5 ns on clock nets (the tighter of these and the kit's
default), 5% early and late derates on cells and nets, a late cell derate of
1.155 at ss, and a further 10% each way on the SRAM's typical-only arcs. A
top level with its own clocks applies the same set-up by setting
``grade_corner`` and sourcing ``grade/timing.tcl`` after its clocks.
``grade/routing.tcl`` gives the layer use (signals on met1 to met4, met5 for
supply and clock trunks) and the trunk rule (twice the kit's minimum width
and spacing on met4 and met5) as procedures for the top-level layout.

Port budgets count from the arrival of the block's clock at the reference
register of section 2, which each SDC gives as an early and a late number
for its corner and names in a comment. A maximum input budget is added to
the late arrival and a maximum output budget is taken from it, and the
minimum budgets use the early arrival, so the delays apply at the block's
pins against the clock at its clock pin. For example, data on eq_sample must
arrive within 5.3 ns of the reference register's edge. Sign-off counts from
the same registers and arrivals. The package of run 2d3151b holds the SDCs,
the abstract, the Liberty models and SPEF at ss, tt and ff, the netlists
with and without supply pins, the GDS and a manifest with the commit and a
checksum of each file.

9 Changes from Releases 1.0 and 1.1
===================================

Release 2.0 is a new base, built again from synthesis. The outline, pins,
pin order, macro places, ports, port budgets, clocks, modes, the 58-cycle
latency and the structure of the rx_clk trunk are those of release 1.0. The
placement, clock trees, routing and every hand-off view are new, so the top
level must take the new views and the reference arrivals of section 2. The
block has no new pins. The register changes are given in the table below.

==========  ==========  ===================================  ===================================
Address     Register    Releases 1.0 and 1.1                 Release 2.0
==========  ==========  ===================================  ===================================
0x00        ID          0xDF03                               0xDF03
0x05        SQI_WORST   Unmapped in 1.0 (reads 0). Added in  Ordinary register of the RTL, same
                        1.1 by a change on the routed 1.0    function as in 1.1
                        database
0x06        REVISION    Unmapped (reads 0)                   0x0020, base revision 2 and metal
                                                             revision 0
==========  ==========  ===================================  ===================================

The metal revision in REVISION[3:0] comes from four tie cells
(``u_csr_regs.u_revision_ties.g_bit[0]`` to ``g_bit[3]``, each
sky130_fd_sc_hd__conb_1), placed beside csr_regs with their origins
from (563.96, 470.56) to (597.08, 546.72). Each bit is taken from the HI or LO output of its own
cell, so a metal-only change moves a bit by reconnecting one net. In run
2d3151b each of the four bits, moved in a copy of the final netlist, read
back as 0x0021, 0x0022, 0x0024 and 0x0028.

The layout carries 54 spare clusters of 26 cells each, 1,404 cells of
11,418.5 um2 in all, which is 1.56% of the standard-cell area (run 2d3151b).
52 clusters stand on a grid of 200 um over the core, clear of the macro
halos, one more stands beside csr_regs on rx_clk and one beside csr_port on
reg_clk. Each cell is named ``spare_<column>_<row>_<cell>``, with ``regs``
and ``port`` as the column of the two extra clusters. A cluster holds the
cells in the table below.

======================  ======  =====================================================
Cell                    Count   Use
======================  ======  =====================================================
sdlclkp_4               1       Clock gate, GATE and SCE tied low
sdfrtp_1                2       Scan flops with reset, on the gate's GCLK
nand2_1, nor2_1         2, 3    Logic
inv_1, inv_4            2, 1    Logic and small fan-out
buf_2, buf_4            1, 1    Buffers
mux2_1, xor2_1          2, 2    Selects and compares
a21oi_1, o21ai_1        2, 2    Complex gates
and2_1, or2_1           1, 1    Logic
diode_2                 2       Antenna diodes
conb_1                  1       Ties of the other spare inputs
======================  ======  =====================================================

The clock of every cluster is complete in the base layers. The spare gates
of each slice hang on a spare tap, one of 14 clkbuf cells in the trunk row
that are fed from the output of the slice's flop tap. The spare gate of the
csr_port cluster is a sink of the reg_clk tree. With their enables tied low
the spare gates hold their flops' clocks low, so the spare flops are
outside the chains and idle in both modes. Every other spare input is tied
off, and every spare output is left open.

A later functional change is made on metal alone, under the rules of the
Block Specification, section 15.2, which are summarized below.

- The change may alter the contacts from li1 to met1 and every layer from
  met1 to met5 with its vias. The cells, li1 and every layer below stay as
  they are, and no clock net is touched.
- Only the spare cells and the revision ties are reconnected. A used spare
  keeps its instance name, and the change's spare map gives it with its
  term, pins and nets. The checks take the used spares from the map and
  hold them to the design's rules (chained, clocked and balanced).
- A spare flop resets to 0 through RESET_B. A bit that must reset to 1
  stores its inverse, and a bit that must follow the configuration clear
  takes it through its GATE and D logic with RESET_B tied high.
- The metal revision is raised with every such change, by one net per bit
  that changes.
- The change is signed off with the same limits and a frozen table that
  keeps every base layer.

A metal-only change keeps the outline, the pins and the abstract's
blockages, so the top level keeps its floorplan. Its timing models, SPEF,
netlists, GDS and SDCs with their reference arrivals are written again from
the changed layout and must replace those of this release.

10 Release 2.1
==============

Release 2.1 adds STATUS[1], SQI_ALARM, by a metal-only change on the routed
release 2.0 layout, and raises the metal revision to 1. The bit is 1 when a
valid block with sqi_mse of 4,096 or more has reached the ports since the
last read of STATUS landed or since the rx reset (Ojai-DFE Interface
Specification, section 4.2). It reads 0 on releases 1.0 to 2.0, and
REVISION reads 0x0021 on release 2.1 against 0x0020 on release 2.0, which
tells the two apart. Every figure of this section comes from run 274f5d2,
the closing ``make signoff`` in a clean clone, which built release 2.0 from
synthesis, applied the change and gave SIGNOFF PASS for both releases,
unless named otherwise. The figures equal those of the first form of the
change (run e1533bb), which renamed the spares that it used and reconnected
the same cells, since the two GDS files are equal layer by layer.

10.1 What Changed
-----------------

No cell was added, removed, moved or resized, and the outline, pins, pin
order, abstract blockages, clock tree and power grid are those of release
2.0. The change reconnects 15 spare cells and the tie of revision bit 0 and
routes 33 nets again on met1 to met3. The GDS differs from release 2.0's on
the mask layers in the table below, by an XOR of the two files layer by
layer (``make sqi-alarm-masks``). Every other layer, li1, via3, met4, via4
and met5 included, is unchanged.

=======  ========  ======  ==========
Layer    GDS       Shapes  XOR (um2)
=======  ========  ======  ==========
mcon     67/44     137     3.286
met1     68/20     269     125.836
via      68/44     255     5.737
met2     69/20     205     185.531
via2     69/44     133     5.320
met3     70/20     70      375.116
=======  ========  ======  ==========

The spares used are listed in the table below, as the spare map of the
change gives them. The cluster beside csr_regs gives the alarm logic, its
clock gate and its first flop, and four spare buffers of three grid clusters
repeat block inputs whose flops lie far from it.

=====================  ============  ==================================================
Spare                  Cluster       Use
=====================  ============  ==================================================
spare_regs_0_flop_0    spare_regs_0  the alarm register, in rx_clk chain 3
spare_regs_0_gate      spare_regs_0  its clock gate, enabled by the alarm enable or
                                     scan_en
spare_regs_0_nor2_0    spare_regs_0  none of sqi_mse[15:14] set
spare_regs_0_nor2_1    spare_regs_0  none of sqi_mse[13:12] set
spare_regs_0_a21oi_0   spare_regs_0  alarm set, a valid block with any of sqi_mse[15:12]
spare_regs_0_nand2_0   spare_regs_0  access_addr other than 0x03
spare_regs_0_nor2_2    spare_regs_0  landed access to 0x03
spare_regs_0_inv_0     spare_regs_0  access_write inverted
spare_regs_0_and2_0    spare_regs_0  landed read of STATUS
spare_regs_0_or2_0     spare_regs_0  alarm enable, set or landed read
spare_regs_0_mux2_0    spare_regs_0  read data of bit 1 into rx_rdata[1]
spare_4_1_buf_1        spare_4_1     repeater of sqi_mse[12]
spare_3_1_buf_1        spare_3_1     repeater of sqi_mse[13]
spare_3_1_buf_0        spare_3_1     repeater of sqi_mse[14]
spare_2_0_buf_1        spare_2_0     repeater of access_write
=====================  ============  ==================================================

Every used spare keeps its spare name. For test and debug, the alarm
register is spare_regs_0_flop_0 in the netlist and the layout, with its
place in chain 3 given in section 10.2. A used spare is known by the spare
map of the change (Block Specification, section 16.2), which is part of the
hand-off, and by its connections, for example a GATE or SCE that is no
longer on its cluster's tie.

The second flop of the used gate, spare_regs_0_flop_1, stays a spare and is
now clocked whenever the gate opens, so its RESET_B was moved to the
cluster's LO tie and it holds 0. The spares left for later changes are the
other 1,389 cells: 15 of spare_regs_0 (the held flop, a nand2, two
inverters, both buffers, a mux2, both xor2, an a21oi, both o21ai, the two
diodes and the tie), the cells of spare_2_0, spare_3_1 and spare_4_1 but
their used buffers, and the 50 other clusters whole. The
metal revision has bits 1 to 3 left at 0 for later changes.

10.2 Scan, Clocks and Timing
----------------------------

The alarm flop joins rx_clk chain 3 between
u_lms_adapt.g_coef[22].value[4]$_DFF_PP0_ and
u_lms_adapt.g_coef[22].value[15]$_DFF_PP0_, so chain 3 (scan_in[3] to
scan_out[3]) holds 691 flops and the others are as in section 4. No clock net changed, and the alarm flop arrives inside the range
of the design's sinks, so the clock figures of section 2 hold for release
2.1. The slacks of the block are those of release 2.0, and the worst paths
of the change's own nets are given in the table below.

===============================================  ===========  ==========
End point                                        Setup at ss  Hold at ff
===============================================  ===========  ==========
spare_regs_0_flop_0/D                            +9.20 ns     +0.45 ns
spare_regs_0_gate/GATE                           +7.78 ns     +0.62 ns
u_csr_regs.rx_rdata[1]$_DFFE_PP_/D               +3.08 ns     +0.35 ns
u_lms_adapt.g_coef[22].value[15]$_DFF_PP0_/SCD   not shown    +0.20 ns
===============================================  ===========  ==========

The scan input of the alarm flop has +37.27 ns of setup in shift and +0.34
ns of hold at ff. The figures come from ``make sqi-alarm-paths`` on the
sign-off parasitics.

10.3 Views
----------

The outline, pins and blockages of the abstract are unchanged, but the
timing models, netlists, SPEF, GDS and SDCs of release 2.1 are written from
the changed layout and replace those of release 2.0. The hand-off of
release 2.1 is written by ``make sqi-alarm-handoff`` and read back by
``make sqi-alarm-check-handoff``. The package of release 2.1 also holds the
spare map of the change. On the build of run 274f5d2 the read-back passed
104 items with no listed miss, 99 on the views and files that release 2.0's
package also has and 5 on the spare map, which the scan check reads against
the packaged netlist. The flat runs on the hand-off SDCs of release 2.1
reproduced the sign-off slacks within 0.001 ns, for example 0.397 ns of
setup at ss in func against 0.398 ns.


11 Release 2.2
==============

Release 2.2 mends the register handshake after a short rx reset by a
metal-only change on the routed release 2.1 layout, and raises the metal
revision to 2, so REVISION reads 0x0022. In releases 2.1 and earlier a
request that the reg side raised on the second reg_clk edge after rx_rst_n
fell, after a pulse shorter than about two reg_clk cycles, could be performed
twice. In release 2.2 the rx side holds rx_ack high after its reset until the
reg side has acted on the reset and left it, so every request is performed
once after the reset (Ojai-DFE Interface Specification, sections 5.1 and
5.3). At the nominal clocks the first access after an rx reset can be
acknowledged up to three reg_clk edges later than in release 2.1 (Ojai-DFE
Interface Specification, section 4.1), and the register map is unchanged.
Every figure of this section comes from run ba1d26d, the closing ``make
signoff`` in a clean clone, unless named otherwise.

11.1 What Changed
-----------------

No cell was added, removed, moved or resized, and the outline, pins, pin
order, abstract blockages, clock tree and power grid are those of releases
2.0 and 2.1. The change uses the spares in the table below, as its spare
map (Block Specification, section 17.2) gives them, moves revision bit 0
back to LO and bit 1 to HI, and routes 25 nets again on met1 to met3. The
GDS differs from release 2.1's on mcon, met1, via, met2, via2 and met3 (GDS
XOR, ``make ack-hold-masks``).

=====================  ==========  ===================================================
Spare                  Cluster     Use
=====================  ==========  ===================================================
spare_1_0_flop_0       spare_1_0   first stage of the synchronizer of the reg side's
                                   view of the rx reset, in rx_clk chain 2
spare_1_0_flop_1       spare_1_0   second stage, port_running, in chain 2
spare_1_0_gate         spare_1_0   their clock gate, GATE on the cluster's HI tie,
                                   SCE on scan_en
spare_2_0_flop_0       spare_2_0   port_reset_seen, in rx_clk chain 3
spare_2_0_flop_1       spare_2_0   port_released, in chain 3
spare_2_0_gate         spare_2_0   their clock gate, GATE on HI, SCE on scan_en
spare_2_0_and2_0       spare_2_0   port_reset_seen kept while out of rx_clear
spare_2_0_mux2_0       spare_2_0   next state of port_reset_seen
spare_2_0_a21oi_0      spare_2_0   not yet released
spare_2_0_mux2_1       spare_2_0   next state of port_released
spare_2_0_inv_0        spare_2_0   port_released inverted
spare_2_0_a21oi_1      spare_2_0   next state of rx_ack, inverted
spare_2_0_inv_1        spare_2_0   next state of rx_ack into its flop
=====================  ==========  ===================================================

The synchronizer pair joins chain 2 between
g_window[1].u_echo_window.phase[1]$_DFF_PP0_ and
g_window[1].u_echo_window.lms_symbols[1]$_DFF_PP0_, and the flag pair joins
chain 3 between u_echo_subtract.valid_delay[1]$_DFF_PP0_ and
u_csr_regs.access$_DFF_P_, so chain 2 holds 692 flops, chain 3 holds 693
(the alarm flop of release 2.1 among them), and the other chains are as in
section 4. The four new flops are clocked in every cycle and have no reset.
Their values are known after the power-up reset, which runs both clocks for
at least five cycles. The spare buffer spare_2_0_buf_1 of release 2.1 stays
in use. The metal revision has bits 0, 2 and 3 at 0 for later changes.

11.2 Timing and Views
---------------------

No clock net changed, and the four flops arrive inside the range of the
design's sinks, so the clock figures of section 2 hold. The slacks of the
block are those of release 2.1. The worst paths of the change's own nets on
the sign-off parasitics (``make ack-hold-paths``) are given in the table
below.

===========================================  ===========  ==========
End point                                    Setup at ss  Hold at ff
===========================================  ===========  ==========
u_csr_regs.rx_ack$_DFFE_PP_/D                +10.28 ns    +0.31 ns
spare_1_0_flop_0/D (from the reg side)       +11.34 ns    crossing
spare_1_0_flop_1/D                           +11.43 ns    +0.20 ns
spare_2_0_flop_0/D                           +9.72 ns     +0.35 ns
spare_2_0_flop_1/D                           +9.41 ns     +0.37 ns
===========================================  ===========  ==========

The new crossing, from u_csr_port.u_rx_busy_sync.q to spare_1_0_flop_0, is
bounded by the 13.3 ns maximum delay between the clocks (section 3.1) and
listed with the handshake's synchronizers in the sign-off configuration.
The transition of the change's nets is at most 0.694 ns at ss. The hand-off
of release 2.2 is written by ``make ack-hold-handoff`` and read back by
``make ack-hold-check-handoff``, and its package holds the spare map of the
layout, release 2.1's rows and release 2.2's. On the build of run ba1d26d
the read-back passed 104 items with no listed miss, and the flat runs on
the hand-off SDCs reproduced the sign-off slacks within 0.001 ns (0.397 ns
of setup at ss in func against 0.398 ns).

