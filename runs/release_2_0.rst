..
   ==========================================================================
   release_2_0.rst
   Release 2.0 base layers with spare cells
   ==========================================================================

=====================================================
Run record: release 2.0 with spare cells and REVISION
=====================================================

Release 2.0 closes the block again from synthesis to GDS with SQI_WORST and
REVISION in the RTL and 54 spare-cell clusters in the layout (specification
section 15). The runs that shaped it and the closing runs are recorded
below.

1 Runs
======

The runs are listed below. The trials ran in the working build of the
branch, between commits ccd3ddd and a713de3, and the closing runs in a
clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - Trial 1, spare gates on the gate tap of their slice (release 1.0
       netlist)
     - working build, to the clock tree
     - gated flops of slice 2 about 0.2 ns later; spare-only gate taps read
       no latency, since the timer stops the clock at a tied-off gate
   * - Trial 2, a spare tap with a tree on the spine for each slice
     - working build, release 2.0 netlist
     - routed once the tree cells were kept off the taps and out of size 1;
       clock transition 0.543 ns at ss (limit 0.5), RTL comparison failed
   * - Trial 3, one spare tap with a tree for two slices
     - same
     - clock transition 0.506 ns, shared trees up to 0.47 ns later than the
       aim, spare flops past the insertion limit
   * - Trial 4, spare taps fed from the flop taps, no spare trees
     - same
     - clock transition 0.483 ns, insertion 3.387 ns, spare flops within
       the design's range
   * - Closing make signoff (run 2d3151b)
     - clean clone; layout stages at commit 7f9c929, sign-off and own
       checks at 2d3151b
     - SIGNOFF FAIL on the faults check alone (29 passed); every own check
       passed
   * - Faults check again
     - same build, commit 9abe0c5
     - 8 of 8 passed
   * - Release run (run c478465)
     - same build, commit c478465
     - SIGNOFF PASS, 31 checks passed, faults 13 of 13, record 20 of 20
   * - Hand-off
     - same build
     - make handoff and make check-handoff: 99 items passed, flat port slacks within 0.001 ns of sign-off, no listed miss

The layout is reproducible: the final DEF of the clean clone equals that of
the working build of trial 4 byte for byte, at 8 threads.

2 Trials
========

2.1 Spare Clocks
----------------

A spare gate must reach its region's clock in the base layers, because a
metal-only change can neither add a clock cell nor draw a trunk net (design
review, finding N1). Hung on the gate tap of its slice like the design's
gates, the spare gates in the far corners of slice 2 took that tree from
2.880 to 3.126 ns of mean gated-flop latency on placement estimates, and
with it the aim of the tap balance, which sets the insertion delay. A spare
tap with its own tree on the spine for each slice kept the aim, but the
spine's west half then carried seven more risers and the spare trees ran in
the band beside the feed and the spine. The far end of the west half reached
0.543 ns of clock transition at ss against 0.481 ns in release 1.0::

    FAIL  clock_transition/ss_100C_1v60  0.543 ns (limit 0.5) at rx_clk_tap_0/A over 12203 clock network pins

The same trial showed that the balance took clkbuf_16 and clkbuf_8 as delay
cells ahead of several taps, each a larger load on the spine than the
clkbuf_4 and smaller cells of release 1.0. One spare tap for two slices
brought the transition to 0.506 ns, but the shared trees of two full
columns came out up to 0.47 ns later than the aim, and their flops would
have been the latest sinks of the block::

    FAIL  spare_balance/ss_100C_1v60  57 spare gates and flops on rx_clk take the design's sinks past the skew (0.6) or insertion (3.5) limit (limit 0): spare_2_0_flop_0/CLK at 3.584 ns against 2.902 to 3.447 ns; ...

In the closing form each slice's spare tap hangs on the output net of its
flop tap, connected after the trees are built, and drives its spare gates
without a tree. The spine carries only the design's taps, delay cells are
held to clkbuf_4 and smaller or to the clkdlybuf4 family, and the spine
drivers keep the spans beside the centre. The spare taps reach the aim with
a delay cell where needed (2.61 to 2.93 ns against 2.796 ns on placement
estimates), and the figures of the three trials are given in the table
below, at ss on the route's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare tap per slice on the spine
     - One per two slices
     - Spare taps on the flop taps
   * - Clock transition, west spine end
     - 0.543 ns
     - 0.506 ns
     - 0.483 ns
   * - Insertion delay
     - 3.430 ns
     - 3.447 ns
     - 3.387 ns
   * - Skew
     - 0.435 ns
     - 0.546 ns
     - 0.527 ns
   * - Spare flops outside the limits
     - 0
     - 57
     - 0
   * - Clock nets above the leaves
     - 250
     - 235
     - 200

2.2 Trunk Drawing
-----------------

The first route stopped before detailed routing, with one clock net above
the leaves that the trunk script could not draw::

    Error: route.tcl, 101 1 clock nets above the leaves could not be drawn: clknet_0_rx_clk_spare_tap_14_net

The tree builder had put an inv_1 root right beside the spare tap in the
trunk row, where the risers of the slice's taps leave no met4 track. Tree
cells within 15 um of a trunk cell and three rows of the trunk row now move
six rows off it, and no tree cell stays at size 1, since the two inv_1 roots
of the next run were again the only cells without a way into their pins.
Every later route drew all trunk nets in the first pass.

2.3 RTL Comparison
------------------

The first sign-off run of the release 2.0 layout failed the comparison of
the final netlist with the RTL as release 1.1 had, now in detector 1::

    FAIL  rtl          5 of 6 items passed, 1252 s
            fail registers: 60 of 10184 registers' next states differ from the RTL: g_detector[1].u_viterbi_detector.path_metric[0][0], ...
            note: 255 registers of the RTL have no partner: g_detector[1].u_viterbi_detector.branch_third[0][20], g_detector[1].u_viterbi_detector.metric2[2][25], ...
            note: 255 registers of the final netlist have no partner: g_detector[1].u_viterbi_detector.branch_first[2][2][2], ..., g_detector[1].u_viterbi_detector.metric2[2][0][0], ...

The unpartnered registers are the lookahead arrays of one detector
(metric2 to metric4, route2 to route4, branch_first, branch_third and
survivor_source), which the RTL declares as unpacked arrays and reads at
run-time indexes (route2 at choice3, route3 at choice4). The comparison read
the RTL a second time in optimized form, and that reading took the arrays
of one of the three identical detectors for memory words and named their
bits by word (metric2[2][25] for the netlist's metric2[2][2][7]), while
synthesis keeps every register by its element name. The netlist is not at
fault: the equivalence of the placed netlist with the RTL proves all
registers one by one (make equiv), and the detector's RTL is that of
release 1.0, where the comparison passed without the second reading. The
arrays are listed under [[retimed]] in the sign-off configuration with this
reason, so that the comparison judges their next states on its random runs
instead of by name. The comparison then passed on the same layout, and in
the closing run::

    PASS  rtl          7 of 7 items passed, 1714 s
            note: not a full proof: 777 of 31710 compare points rest on 20000 random cycles (g_window[0].u_echo_window.window_sum[100], ...)

3 Closing Runs
==============

3.1 make signoff
----------------

``make signoff THREADS=8`` ran in a clean clone. Its layout stages were
built at commit 7f9c929, whose stage inputs are those of commit 2d3151b,
where the sign-off command and the own checks then ran; the later commits
change the bench and the documents. The sign-off command took 48 minutes.
Its closing lines are given below::

    PASS  drc          3 of 3 items passed, 2708 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       6 of 8 items passed, 65 s
            error dec_valid_unknown_after_reset: the fault's build failed, which is no catch ...: no flop with a reset drives dec_valid in build/synth/ojai_dfe.v
            error north_macro_turned: the command fails without the fault: make[1]: *** [Makefile:169: check-floorplan] Error 1
    figures: bench_symbols_per_cycle=10 bench_latency_cycles=58 bench_latency_spread_cycles=0 bench_landing_early=6 bench_landing_late=6 synth_cells=83077 ... power_mw=116.58 period_ns=13.333 setup_slack_ns=0.39835 hold_slack_ns=0.1326 ...
    SIGNOFF FAIL ojai_dfe (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, levels, record

Two of the project's own checks failed on their clean inputs, not on a
fault. The floorplan check counted the 108 spare flops as scan flops on no
chain, and the plant of the reset check looked for the flop of dec_valid at
the port, where synthesis now puts a buffer, since dec_valid also feeds
SQI_WORST. Commit 9abe0c5 counts the spare flops apart and lets the plant
find the flop through one buffer. The faults check then passed 8 of 8 on
the same build, and the release run below ran every check again.

Every own check passed in the same run: utilization 46.47% with the spare
cells, four-state reset 3 of 3, scan 16 of 16 chains with the 108 spare
flops apart, clocks 7 of 7 at each of ss, tt and ff, met5 0 nets, SRAM
power 7 of 7, and the metal revision check on all four bits of the final
netlist (0x0021, 0x0022, 0x0024 and 0x0028). The reset edge bench ran with
0 errors.

3.2 Release Run
---------------

``signoff run signoff/ojai_dfe.toml --release`` ran on the same build at
commit c478465, which adds the fixed faults, the recorded figures and
documents. It took 51 minutes, planted the five faults kept for a release
beside the others, and compared its figures with ``runs/signoff.csv``. Its
closing lines are given below::

    PASS  lvs          10 of 10 items passed, 1693 s
    PASS  rtl          7 of 7 items passed, 1867 s
    PASS  drc          3 of 3 items passed, 2932 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 74 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ojai_dfe: 31 passed; not applicable: lock, frozen, levels

The lock check found no locked limits beside the clone and did not apply.
The static drop of the block's own grid is
0.438 mV on vccd1 (0.024%) and 0.331 mV on vssd1 (0.018%).

4 Spare Cells
=============

The spare stage placed 54 clusters: 52 on the grid of 200 um centred on the
core (every grid point clear of the macros and their halos by 20 um) and
one each beside csr_regs and csr_port. They hold 1,404 cells of
11,418.5 um2, 1.56% of the synthesized standard-cell area (1.39% of the
placed area with scan flops and taps). The clusters by region are given in
the table below, from the spare stage's log.

.. list-table::
   :header-rows: 1

   * - Region
     - Grid columns (x, um)
     - Rows (y, um)
     - Clusters
   * - West of the macros
     - 0 to 4 (131.29 to 931.29)
     - 0 to 5 (220.80 to 1220.80)
     - 30
   * - Band between the macro rows
     - 5 to 12 (1131.29 to 2531.29)
     - 2 and 3 (620.80 and 820.80)
     - 16
   * - East of the macros
     - 13 (2731.29)
     - 0 to 5
     - 6
   * - Beside csr_regs (rx_clk)
     - regs
     - 496.73, 473.24
     - 1
   * - Beside csr_port (reg_clk)
     - port
     - 484.41, 206.82
     - 1

The picture ``runs/layout_spares_2_0.png`` (make spare-picture, same
layout) shows where they are, in yellow over the units. The four revision
tie cells sit 75 to 112 um from the centre of csr_regs, among its
registers. Each cluster's clock gate is balanced with the design's sinks:
with GATE set to 1 for the report, the spare flops arrive at 2.836 to
3.226 ns at ss, inside the design's 2.861 to 3.387 ns or 0.025 ns ahead of
it (run 2d3151b).

5 Before and After
==================

The figures of release 1.0 (run ba9d644) and release 2.0 are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Logic cells, synthesized
     - 83,445
     - 82,419
   * - Registers
     - 10,411
     - 10,427, and 108 spare flops
   * - Utilization with the spare cells
     - 46.38%
     - 46.47%
   * - Setup at ss, worst of func and shift
     - +0.315 ns
     - +0.398 ns
   * - Hold, worst of ss and ff
     - +0.128 ns
     - +0.133 ns
   * - rx_clk insertion, ss / tt / ff
     - 3.452 / 1.720 / 1.146 ns
     - 3.387 / 1.686 / 1.145 ns
   * - rx_clk skew, ss / tt / ff
     - 0.363 / 0.190 / 0.135 ns
     - 0.526 / 0.262 / 0.191 ns
   * - Clock transition at ss
     - 0.481 ns
     - 0.483 ns
   * - Clock nets above the leaves, breaking the trunk rule
     - 216, 0
     - 200, 0
   * - Power on the workload
     - 123.4 mW
     - 116.6 mW (another workload, see below)
   * - Power per SRAM (estimate)
     - 1.994 to 2.009 mW
     - 2.004 to 2.015 mW
   * - Wire length
     - 4.038 m
     - 3.962 m

The power of the two releases comes from different workloads. The workload
run of release 2.0 reads SQI_WORST and REVISION among its random accesses
and plans its valid blocks as the release 1.1 bench did, which release 1.0's
bench cannot do, so the 6.8 mW between them is not a saving of the design.
The spare cells never switch, and only the clock pins of the 53 rx_clk spare
gates and the spare taps take clock power.

6 Hand-off
==========

``make handoff`` wrote the package of the closing build (abstract, timing
models and parasitics at ss, tt and ff, netlists, GDS and an SDC per mode
and corner with sign-off's reference registers), and ``make check-handoff``
read every view back with the tool that consumes it, 99 items passed. The
flat runs on the hand-off SDCs reproduce the release run's slacks within
0.001 ns in every mode and corner, for example::

    PASS  setup/ss_100C_1v60.func  0.397 ns, sign-off 0.398 ns, tolerance 0.010 ns
    PASS  hold/ff_n40C_1v95.func  0.133 ns, sign-off 0.133 ns, tolerance 0.010 ns
    PASS  setup/ss_100C_1v60.shift  6.818 ns, sign-off 6.819 ns, tolerance 0.010 ns

7 Worst Paths
==============

The worst paths of the release run's reports are given in the table
below. Slack is in ns, and each mode's figures are the worst of its
corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start point
     - End point
     - Dominant stage
   * - Setup, func, ss
     - +0.398
     - u_lms_adapt.g_coef[11].value[6]
     - g_window[0].u_echo_window.window_sum[51]
     - the window's adder tree, with full adders and majority cells of
       0.99 to 1.05 ns, launched behind the coefficient's clock gate at
       3.38 ns
   * - Setup, shift, ss (worst register end point)
     - +6.819
     - rx_rst_n
     - u_tx_history.history[260] (RESET_B, recovery)
     - the rx reset fan-out, bounded by the 13.3 ns maximum delay
   * - Hold, func and shift, ss
     - +0.419
     - tx_symbol[3]
     - u_rx_input.in_tx[3]
     - the input port buffer against the clock tree
   * - Hold, func and shift, ff
     - +0.133
     - csr_wdata[4]
     - u_csr_port.wdata_reg[4]
     - the input port buffer against the reg_clk tree

The shift-mode end point is now a register pin (finding M4): the worst
recovery check into the transmit history, which the reset bound
protects.

8 Not Run or Open
=================

The spare cells were not used by a trial metal-only change, so the rules of
specification section 15.2 for such a change are not yet exercised (design
review, finding P6). Mutants 93 and 96 of the sign-off draw rest on written
proofs, not on tests or a tool's proof. The comparison of the final
netlist with the RTL judges the detectors' lookahead arrays by random runs
(section 2.3). SRAM figures rest on the typical-only view and are
estimates.
