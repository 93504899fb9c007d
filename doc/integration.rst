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
Ojai-DFE Interface Specification. This datasheet describes release 1.1, the
release 1.0 layout with the SQI_WORST register added by a functional change
(section 9). Every figure below names the run that made it, and "run cb96728" stands
for the closing ``make signoff`` run of release 1.1 in a clean clone of
commit cb96728. Coordinates are in um from the lower left corner of the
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
Utilization at the floorplan    46.38% of release 1.0 (commit ba9d644), 46.19%
                                with the release 1.1 netlist (run cb96728)
==============================  ===========================================

1.2 Pins
--------

Signal pins sit on the die edge in bus order, at a nominal pitch of 8 um
that is snapped to the routing tracks. The groups are listed in the table
below, with the span of pin centres along the edge in the final layout of
release 1.1, whose pins are those of release 1.0 as the [frozen] check of
run cb96728 confirms. Bits run south to north on the west and east edges and
west to east on the south edge.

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
it (section 4).
Signal pins are 0.8 x 0.3 um on met3 and 0.14 x 0.49 um on met2.

1.3 Macros
----------

The six SRAMs stand in three columns in the east two thirds of the core.
Each is 479.78 x 397.50 um, and its origin and orientation are given in the
table below.

================================================  ====================  ===========
Instance                                          Origin (um)           Orientation
================================================  ====================  ===========
g_detector[0].u_viterbi_detector.u_sram_low       (1125.16, 81.60)      R0
g_detector[0].u_viterbi_detector.u_sram_high      (1125.16, 962.88)     MX
g_detector[1].u_viterbi_detector.u_sram_low       (1665.20, 81.60)      R0
g_detector[1].u_viterbi_detector.u_sram_high      (1665.20, 962.88)     MX
g_detector[2].u_viterbi_detector.u_sram_low       (2205.24, 81.60)      R0
g_detector[2].u_viterbi_detector.u_sram_high      (2205.24, 962.88)     MX
================================================  ====================  ===========

1.4 Blockages
-------------

The block routes on met1 to met5 over its whole area, so the top level must
treat the outline as blocked on every routing layer. The fixed shapes inside
it are listed in the table below, as drawn in the final layout of release
1.1 (run cb96728), which keeps those of release 1.0.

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
width with twice the minimum spacing.

2 Clocks
========

Both clocks are propagated through trees built inside the block. Insertion
delay is the latest rising arrival at a register or macro clock pin, skew is
the spread of those arrivals, and clock transition is the worst slew on any
pin of the clock's network. The figures are given in the table below, from
``make sqi-worst-checks`` on the parasitics of the sign-off run cb96728.

=======  ========  =========  =====  ================
Clock    Corner    Insertion  Skew   Clock transition
=======  ========  =========  =====  ================
rx_clk   ss        3.452      0.362  0.480
rx_clk   tt        1.720      0.191  0.267
rx_clk   ff        1.146      0.135  0.197
reg_clk  ss        0.790      0.009  0.271
reg_clk  tt        0.415      0.007  0.168
reg_clk  ff        0.285      0.006  0.125
=======  ========  =========  =====  ================

All times are in ns, and the slow corner carries the 1.155 late cell derate.
rx_clk is held to 3.5 ns of insertion delay and 0.6 ns of skew at every
corner, and every clock pin to 0.5 ns of transition. reg_clk has no limit of
its own.

The port budgets count from one reference register of each clock and
corner, the rising-edge register whose arrival is nearest the mean of the
clock's registers. A maximum budget counts from its late arrival and a
minimum budget from its early one, so the block's insertion delay is not
charged to the ports. The top level must therefore deliver each clock to the
block's pin earlier than to its own flops on that clock's ports, by the
reference arrival. Each hand-off SDC writes the arrivals of its corner and
names the register, as given in the table below for run cb96728. Both modes
use the same registers.

=======  ======  ==============================================================  =====  =====
Clock    Corner  Reference register                                              Early  Late
=======  ======  ==============================================================  =====  =====
rx_clk   ss      u_lms_adapt.g_coef[24].value[13]$_DFF_PP0_                      2.695  3.244
rx_clk   tt      g_window[2].u_echo_window.window_symbols[13]$_DFF_PP0_          1.485  1.641
rx_clk   ff      u_lms_adapt.g_coef[5].value[6]$_DFF_PP0_                        1.003  1.108
reg_clk  ss      u_csr_port.csr_rdata[9]$_DFFE_PP0P_                             0.654  0.785
reg_clk  tt      u_csr_port.csr_rdata[9]$_DFFE_PP0P_                             0.372  0.411
reg_clk  ff      u_csr_port.port_addr[1]$_DFFE_PP_                               0.255  0.282
=======  ======  ==============================================================  =====  =====

The two clocks need no balance between them, because every crossing inside
the block is synchronized.

3 Port Budgets and Resets
=========================

3.1 Port Budgets
----------------

The external delays that the top level may use are listed in the table
below. The internal share is what remains after the setup uncertainty of
0.4 ns, and every minimum delay is 0.0 ns. scan_en and scan_mode are held
constant in each mode and carry no budget.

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
           of the handshake. FREEZE, STEP, OFFSET and every     to H2 and T[12] to T[19]
           E[w] take their reset values on the third rx_clk
           edge after the pin falls
=========  ===================================================  ==============================

At power-up, and after scan shift before functional use, both resets must be
asserted together, with both clocks running for at least five rx_clk and
five reg_clk cycles. A host that has seen
csr_ack high must drop csr_req while reg_rst_n is asserted, because a request
still high after the reset is taken as a new one.

4 Scan
======

The flow replaces every flop by its scan twin and stitches 16 chains by
location. No chain crosses a domain, so there are no lockup latches, and the
last flop of each chain has an asynchronous reset so that scan_out is known
after reset in func. The chains are listed in the table below, with their
pins on the south edge.

=====  ============  =======  =====  ===========  ============
Chain  Ports         Clock    Flops  scan_in x    scan_out x
=====  ============  =======  =====  ===========  ============
0      [0]           reg_clk  78     664.01       671.83
1      [1]           rx_clk   688    752.33       760.15
2      [2]           rx_clk   689    896.77       904.59
3      [3]           rx_clk   689    1041.21      1049.49
4      [4]           rx_clk   694    1185.65      1193.93
5      [5]           rx_clk   694    1330.55      1338.37
6      [6]           rx_clk   694    1474.99      1482.81
7      [7]           rx_clk   690    1619.43      1627.71
8      [8]           rx_clk   688    1764.33      1772.15
9      [9]           rx_clk   689    1908.77      1916.59
10     [10]          rx_clk   689    2053.21      2061.49
11     [11]          rx_clk   689    2197.65      2205.93
12     [12]          rx_clk   689    2342.55      2350.37
13     [13]          rx_clk   689    2486.99      2494.81
14     [14]          rx_clk   689    2631.43      2639.71
15     [15]          rx_clk   689    2776.33      2784.15
=====  ============  =======  =====  ===========  ============

The 10,427 flops are the 10,411 of release 1.0 and the sixteen SQI_WORST
flops, which went into chains 4 to 7 beside their nearest links (chains of
688 to 694 rx_clk flops, 0.87% apart). In run cb96728 all 16 chains shifted a
pattern through the final netlist in simulation.

Shift runs both clocks at 40 ns (25 MHz). The test controls take the values
in the table below.

=====  =======  =========  ==========  ==========
Mode   scan_en  scan_mode  rx_clk      reg_clk
=====  =======  =========  ==========  ==========
func   0        0          13.333 ns   40 ns
shift  1        1          40 ns       40 ns
=====  =======  =========  ==========  ==========

scan_en is also the test enable of every clock gate, so all gates are
transparent in shift. With scan_mode at 1 the reset synchronizers pass the
reset pins straight through and the SRAM chip selects are held inactive.
Only these two modes are constrained, and no test patterns are part of the
block.

5 Power
=======

5.1 Supplies and Grid
---------------------

vccd1 and vssd1 are pins on the block's met5 straps, 52 straps for each
supply across the full core width. The grid is given in the table below.

=====  ===========  ==========  ==========  ======================================
Layer  Direction    Width (um)  Pitch (um)  Placement
=====  ===========  ==========  ==========  ======================================
met1   horizontal   0.48        row         Rails on every row
met4   vertical     1.6         27.14       First strap 13.57 um from the core edge
met5   horizontal   1.6         27.2        26 straps from each of the south and
                                            north core edges, first 13.6 um from
                                            the edge, none in the trunk lane
=====  ===========  ==========  ==========  ======================================

met1 joins met4 and met4 joins met5. Each SRAM's met4 ring is joined to the
met5 straps that cross it.

5.2 Drop and Power
------------------

The static drop on each rail may be 2% of the supply in all, and the drops of
the block and of the chip grid add. Sign-off took every met5 strap as a feed
point, so the block's figure is its own share and the rest is left to the
chip grid that feeds the straps. The figures are given in the table below.

=====================================  ==================================  ==============
Figure                                 Value                               Run
=====================================  ==================================  ==============
Block's own static drop, vccd1         0.027%                              cb96728
Block's own static drop, vssd1         0.016%                              cb96728
Left to the chip grid, vccd1           1.973% (35.5 mV at 1.80 V)          cb96728
Left to the chip grid, vssd1           1.984% (35.7 mV at 1.80 V)          cb96728
Power, whole block                     119.2 mW                            cb96728
Power per SRAM                         1.99 to 2.01 mW (estimate)          cb96728
Power, six SRAMs                       12.0 mW (estimate)                  cb96728
=====================================  ==================================  ==============

Power is that of the sign-off power check on the workload run of the
testbench at the typical corner, with the parasitics of the final layout.
The workload run of release 1.1 also reads SQI_WORST in traffic and plans
its valid blocks, so its activity differs from that of release 1.0, which
gave 123.4 mW (commit ba9d644).
Glitch power is left out. The limit per SRAM is 5 mW and 30 mW for the six.

6 SRAM Estimates
================

Only a typical Liberty view exists for the macro, so the figures in the table
below are estimates. Timing figures carry the 1.155 grade derate and a
further 10% on the SRAM's own arcs.

====================================================  ================  ======================================
Figure                                                Value             Source
====================================================  ================  ======================================
clk1 to dout1, typical view at 27.6 fF                0.484 ns          Block Specification, section 7.2
Half-cycle read, left after derates and 0.6 ns skew   4.684 ns          Block Specification, section 7.2
Energy per clock edge and port                        9.59 pJ           Block Specification, section 7.4
Power per SRAM on the workload                        1.99 to 2.01 mW   sign-off power, cb96728
====================================================  ================  ======================================

Each switching address pin is driven by a held chain of a buf_12 and two
clkinv_16 beside it, and is held to the view's own 0.04 ns on its 10-90%
scale. The write mask and the upper address bits are tied by synthesis and
need no driver. No pin is listed as a macro pin exception.

7 Open Items
============

The make signoff run of commit cb96728 gave SIGNOFF PASS for release 1.0
and passed every own check on both layouts. Release 1.1 is not signed off.
The sign-off command failed one of its checks, the comparison of the final
netlist with the RTL, in that run and in the release run, because the proof
re-reads the patched RTL in optimized form and loses the partners of 310
registers of detector 2, whose logic is that of release 1.0. The item is
listed as a fault of the command, and the equivalence tool proves the final
netlist equal to the patched RTL in its place (``make sqi-worst-equiv``).
The deepest rx_clk path holds eight cells from the pin (the root,
a spine half, a delay cell, the tap and four tree inverters), one more than
the stage budget of the specification aimed at, within the 3.5 ns insertion
limit. The layout carries no spare cells, so a later functional change again
needs new cells in the base layers (Design Review, finding H4).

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
arrive within 5.3 ns of the reference register's edge. These are the
registers and arrivals that sign-off measured from, so the hand-off SDCs
give the signed-off port slacks, which ``make sqi-worst-check-handoff``
confirms within 0.010 ns.

9 Changes from Release 1.0
==========================

Release 1.1 adds SQI_WORST at register address 0x05 (Ojai-DFE Interface
Specification, section 4.2), by a functional change on the routed database
of release 1.0. The outline, pins, pin order, placement of every release
cell and the clock tree are those of release 1.0, and the port budgets and
the 58-cycle latency are unchanged. The change adds 204 cells (the
register, its comparator, the read terms and repair buffers) and 43
antenna diodes, routes 265 nets anew and puts the sixteen new flops on five
rx_clk leaves and into four scan chains. The hand-off views
(abstract, timing models, SPEF, SDC) are rebuilt from the changed layout. In
release 1.0 address 0x05 reads 0, and the ID register is the same in both
releases.
