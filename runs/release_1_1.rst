..
   ==========================================================================
   release_1_1.rst
   SQI_WORST change and release 1.1
   ==========================================================================

======================================================
Run record: SQI_WORST change and release 1.1
======================================================

Release 1.1 adds the SQI_WORST register to the routed release 1.0 database
by the change of specification section 14. The runs that shaped the change
and the closing runs are recorded below.

1 Runs
======

The runs are listed below. The trials ran on a copy of the release
1.0 build at working states between commits a91587a and 60f2dcf, and the
closing runs on a clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - Trial 1, cones placed at their mean pins, leaves of any rx_clk net
     - copy of the release 1.0 build
     - stopped: the nearest leaves lay behind clock gates
   * - Trial 2, leaves that reach the rx_clk pin through buffers alone
     - same
     - routed, but the router found no way into 58 pins of new cells
       placed under release met1 wiring
   * - Trial 3, sites under release met1 wiring blocked
     - same
     - routed, 5 violations once the held wires were ordinary again; setup
       -23.8 ns at ss on the comparator
   * - Trial 4, check and repair with ordinary wires, weighted cone
       placement, repair of the new logic to 0.2 ns
     - same
     - clean route, setup -1.856 ns at ss on the comparator, 182 cells
   * - Trial 5, repair to 1.0 ns (commit 60f2dcf)
     - same
     - clean route, setup +0.071 ns at ss on the layout tool's extraction,
       204 cells; partial sign-off runs of section 3
   * - Closing make signoff
     - clean clone of cb96728
     - release 1.0 SIGNOFF PASS (31 checks); release 1.1 SIGNOFF FAIL on
       the RTL comparison alone (31 passed); every own check passed on
       both layouts
   * - Release run of release 1.1
     - same build
     - SIGNOFF FAIL on the RTL comparison alone, 32 checks passed, record
       18 of 18
   * - Hand-off of release 1.1
     - same build
     - make sqi-worst-check-handoff, every read-back passed, no listed
       miss

2 Trials
========

2.1 Clock Leaves
----------------

The first trial took as a leaf any net that drives register clock pins and
carries rx_clk. Near the new flops the latest sinks at ss were 3.19 to
3.21 ns on nets such as clknet_leaf_0__000418_, which lie behind clock gates
of the register file and would have clocked SQI_WORST only on a register
write. Leaves are now the nets that reach the rx_clk pin through buffers
and inverters alone. The flops went onto leaves 20 to 24 of tap 4, whose
latest sinks are at 3.206 to 3.210 ns.

2.2 Pin Access
--------------

In the second trial the router stopped with 58 pins of new cells that it
could not enter, such as the A pin of u_csr_regs.eco_read_or[15]. The fill
and decap cells that the new cells replaced lie under release signal wire
on met1, which stays in place, so the pins under it had no way in. The
free sites under release met1 wire and vias are now blocked for placement
until the fill goes back: 68,461 stretches under 1,130,850 shapes. The
largest move of a new cell from its starting place is 92 um.

2.3 Held Wires
--------------

Every release net is made special for the route, with its shapes as special
wires. The router closed its route with none left, but the router's check
of the whole layout found 5 violations once the wires were ordinary again,
for example::

    violation type: Metal Spacing
        srcs: net:u_sqi_mse.held_magnitude\[5\]\[0\] net:u_csr_regs.eco_001704
        bbox = (1031.2050, 512.2300) - (1031.4000, 512.5300) on Layer met3

The router holds special wires to a simpler spacing rule. The route stage
now checks with ordinary wires and routes each violation again with the
release nets in it, which stayed in one case until both nets were routed
anew. The closing change routed 4 release nets again beside it
(net4297, _075656_, net3893, net20283).

2.4 Comparator Timing
---------------------

The copied comparator is a chain of 16 o221ai_1 stages. Placed at the mean
of its pins, it was strung out between the sqi_mse flops and the register
file, with up to 90 fF on single stages, and the path from
u_sqi_mse.sqi_mse[1] to u_csr_regs.sqi_worst[7] missed by 23.8 ns at ss.
With new pins weighted six times in the placement and the new logic
repaired on placement estimates to 0.2 ns, the same path missed by
1.856 ns on the extracted route, with 0.67 ns of clock skew against it and
the new nets routed round the held release wiring. Repaired to 1.0 ns, it
met with the rest of the design (+0.071 ns on the layout tool's extraction,
+0.321 ns at sign-off). The repair added 100 cells and rebuilt 23 copied
gates away.

The before-and-after figures of the trials are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 3
     - Trial 4
     - Trial 5
   * - Setup at ss, layout tool's extraction
     - -23.844 ns
     - -1.856 ns
     - +0.071 ns
   * - Slew violations, layout tool's extraction
     - 334
     - 10
     - 10 (release 1.0 has 10)
   * - Cells added (sign-off frozen)
     - 127
     - 182
     - 204
   * - Violations with ordinary wires
     - 5
     - 0 after repair
     - 0 after repair

3 Partial Sign-off Runs of Trial 5
==================================

Before the closing run, the release 1.1 configuration ran on the build of
trial 5 in parts: frozen, goals, equivalence, structure, crossings,
placement, macros, grid, routing and antenna (all passed, cells added 204,
no cell moved or removed, 265 nets rerouted); parasitics, corners, slack,
clocks, electrical, SDC, constraints, exceptions, power, IR drop and the
rebuilt views (all passed, setup +0.321 ns at ss, hold +0.128 ns at ff);
gate simulation (24 of 24) and coverage; DRC and LVS (LVS passed, DRC
3 of 3). The closing run gave the same layout byte for byte.

4 Closing Runs
==============

4.1 make signoff
----------------

``make signoff`` in a clean clone of commit cb96728, with 8 threads, took
124 minutes. It built release 1.0 byte for byte as signed off (the final
DEF equals that of commit ba9d644), applied the change, built the views of
both releases and ran the sign-off command and the own checks on each. The
change gave the same layout, byte for byte, as trial 5. The closing lines of
the two sign-off runs are given below::

    SIGNOFF PASS ojai_dfe: 31 passed; not applicable: frozen, levels, record

    PASS  frozen       7 of 7 items passed, 766 s
    FAIL  rtl          5 of 6 items passed, 1892 s
            fail registers: 60 of 10129 registers' next states differ from the RTL:
            g_detector[2].u_viterbi_detector.path_metric[0][0], ... and 55 more
            note: 310 registers of the RTL have no partner: ...
    PASS  drc          3 of 3 items passed, 3207 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 11 s
    SIGNOFF FAIL ojai_dfe_sqi_worst (not signed off): 31 passed; failed: rtl;
    not applicable: levels, record

The own checks passed on both layouts: utilization, four-state reset 3 of 3,
reset edges 0 errors, scan 16 of 16 chains, clocks 4 of 4 at ss, tt and ff,
met5 0 nets and SRAM power 7 of 7.

The failed item is the comparison of the final netlist with the patched
RTL. The same check passed for release 1.0 in the same run on the same
detector logic, and the equivalence check of release 1.1 proved all 10,433
registers of the final netlist equal to the patched synthesized netlist,
whose registers carry the same names as release 1.0's apart from the
sixteen new ones. In the release 1.0 run the proof read the RTL once and
left 664 points to random runs. In the release 1.1 run it read the RTL a
second time in optimized form after 26 minutes, while the CI run of the
same commit shared the machine, and the optimized reading has no partners
for 310 registers of detector 2 on each side, so 60 path metric registers
that they feed could not be matched.

The release run of section 4.2, alone on the machine, failed the same
item in the same way, so the fallback does not come from the shared
machine. The detector logic of the final netlist is that of release 1.0,
which the same check passed against the same detector RTL, and the
equivalence check proves the final netlist equal to the patched netlist
register by register. The item is listed in signoff/pending as a fault of
the command, and ``make sqi-worst-equiv`` stands in for it: the layout
tool's netlist of the final database is proved equal to the patched RTL by
the equivalence tool, register by register with scan_en at 0 (proved,
1 min 40 s). With the release 1.0 RTL as reference the same rule ends
inconclusive on the unpartnered SQI_WORST registers and fails.

4.2 Release Run
---------------

``signoff run signoff/ojai_dfe_sqi_worst.toml --release`` ran alone on the
build of the make signoff run and took 47 minutes. Its closing lines are
given below::

    FAIL  rtl          5 of 6 items passed, 1610 s
    PASS  lvs          10 of 10 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 2738 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 13 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ojai_dfe_sqi_worst (not signed off): 32 passed; failed: rtl;
    not applicable: levels

The figures of release 1.1 against release 1.0, both from the make signoff
run of cb96728, are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 31 checks
     - FAIL on rtl alone, 31 of 32 passed (32 of 33 in the release run)
   * - Setup at ss, func / shift
     - 0
     - +0.315 / +2.446 ns
     - +0.321 / +2.299 ns
   * - Hold at ss / ff
     - 0
     - +0.453 / +0.128 ns
     - +0.453 / +0.128 ns
   * - rx_clk insertion delay, ss / tt / ff
     - 3.5 ns
     - 3.452 / 1.720 / 1.146 ns
     - 3.452 / 1.720 / 1.146 ns
   * - rx_clk skew, ss / tt / ff
     - 0.6 ns
     - 0.363 / 0.190 / 0.135 ns
     - 0.362 / 0.191 / 0.135 ns
   * - Clock transition, ss / tt / ff
     - 0.5 ns
     - 0.481 / 0.267 / 0.197 ns
     - 0.480 / 0.267 / 0.197 ns
   * - rx_clk sinks
     - n/a
     - 10,345
     - 10,361
   * - Trunk rule, met5 signals
     - 0, 0
     - 0 of 216, 0
     - 0 of 216, 0
   * - Static IR drop, vccd1 / vssd1
     - 2%
     - 0.027% / 0.016%
     - 0.027% / 0.016%
   * - Power, whole block (workload)
     - n/a
     - 123.4 mW
     - 119.2 mW, on the patched workload run
   * - Power per SRAM (estimate)
     - 5 mW
     - 1.992 to 2.009 mW
     - 1.996 to 2.014 mW
   * - Registers, synthesized cells
     - n/a
     - 10,411, 84,049
     - 10,427, 82,621
   * - Cell area after routing, placed cells
     - n/a
     - 891,575 um2, 97,930
     - 893,255 um2, 98,177
   * - Wire length, met5 wire
     - n/a
     - 4,038,001 um, 22,273 um
     - 4,071,745 um, 22,273 um
   * - Cells added, removed, resized, moved
     - at most 236, 0, n/a, 0
     - n/a
     - 204, 0, 0, 0
   * - Nets rerouted
     - n/a
     - n/a
     - 265
   * - Scan chains
     - within 1%
     - 688 to 689
     - 688 to 694 (0.87%)
   * - Utilization at the floorplan
     - 46% within a point
     - 46.38%
     - 46.19%

The 204 added cells are the 127 of the copy less 23 rebuilt away by repair,
and 100 repair cells. Sign-off does not count the 43 antenna diodes or the
266 new fill and decap cells among them, and the 233 fill and decap cells
that gave way are listed in ``release_1_1_given_way.txt``. The new workload
run reads SQI_WORST in traffic and plans its valid blocks, which moves the
power figure.

4.3 Hand-off
------------

``make sqi-worst-handoff`` wrote build/sqi_worst/handoff from the release
1.1 layout on the same build: the merged GDS, the netlists with and without
supply pins, the abstract, Liberty models and SPEF at ss, tt and ff, the SDC
of func and shift at each corner with the reference arrivals of sign-off,
the grade scripts and the manifest. ``make sqi-worst-check-handoff`` read
them back with the results given in the table below. The flat hold at ff,
the listed miss of release 1.0, now reads 0.127 ns against sign-off's
0.128 ns (H2).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Abstract and models under a small top, each corner
     - pass. 239 pins on their edge and layer, supplies on met5, clock
       tree arcs 3.035, 1.481 and 0.981 ns on rx_clk
   * - Scan netlist in the shift bench
     - 16 of 16 chains, with the sixteen new flops in chains 4 to 7
   * - Netlist with supply pins
     - elaborates
   * - Flat timing, func and shift at each corner, hand-off SDC alone
     - 6 of 6 runs. Each slack within 0.001 ns of the sign-off run of its
       mode and corner, setup +0.321 ns at ss (func), hold +0.127 ns at ff
   * - GDS in KLayout
     - 4 of 4. 337,838 instances equal the layout's components

The reference registers that the hand-off SDCs name are given in the
integration notes, section 2. They differ from those of release 1.0 at
every corner, because the sixteen new sinks and the rerouted leaf nets move
the mean arrivals, and another register becomes the nearest.


5 Worst Paths
=============

The worst paths of release 1.1 are taken from the timing reports of the
sign-off run of cb96728 (timing/MODE/CORNER/setup.rpt and hold.rpt), and
given in the table below. Release 1.0 has the same paths in the same run,
with setup +0.315 ns and hold +0.453 and +0.128 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 28 8 24

   * - Check
     - Mode
     - Start
     - End
     - Slack (ns)
     - Dominant stage
   * - Setup, ss
     - func
     - u_dfe_loop.decision_pos[6]
     - u_viterbi_prepare.slicer_error[136]
     - +0.321
     - Carry chain of eight fa_1 cells in the slicer error, 9.0 of the
       11.7 ns data path (largest stage 1.154 ns)
   * - Setup, ss
     - shift
     - rx_rst_n (input)
     - ANTENNA_577/DIODE (reset tree)
     - +2.299
     - The reset bypass mux _079591_ (0.852 ns) in a 35-stage reset tree
       under the 13.3 ns bound
   * - Hold, ss
     - func and shift
     - csr_wdata[7] (input)
     - u_csr_port.wdata_reg[7]
     - +0.453
     - Input buffer input11028 (bufbuf_8, 0.408 ns)
   * - Hold, ff
     - func and shift
     - csr_wdata[0] (input)
     - u_csr_port.wdata_reg[0]
     - +0.128
     - Input buffer input11015 (buf_2, 0.094 ns) and hold buffer
       hold17349 (0.053 ns), launched from the reference register's early
       arrival (0.256 ns) against the capture clock (0.285 ns)

6 Failed or Unchecked
=====================

The items below failed or were not checked in full.

- The sign-off RTL comparison of release 1.1 fails in both closing runs,
  as given in section 4.1. It stands in signoff/pending as a fault of the
  command, with ``make sqi-worst-equiv`` in its place, so release 1.1 is
  not signed off.
- The testbench places each landing between the bounds of interface
  section 4.1. At the nominal clocks reg_clk is close to three rx_clk
  periods, and every landing that the bench resolved was in the later of
  the two cycles, so the earlier one is allowed but not exercised.
- Mutants: the default draw of sign-off passes (30 of 30 and 18 of 20 in
  control logic, no csr_regs survivor). Draws with other seeds left
  survivors in datapath units unchanged since release 1.0, which are not
  answered here.
- A return from scan shift to func without resets (design review, K4) is
  a rule for the user and has no test.
- The stage reports of the change time on the layout tool's extraction,
  which prices the met5 trunk higher than sign-off's (setup +0.071 ns
  there against +0.321 ns at sign-off). Sign-off's figures are the ones
  given.
- The layout carries no spare cells (design review, H4).
- The hand-off of release 1.0 was not built again in the clean clone. Its
  read-back with the corrected SDC (H2) ran on a copy of the release 1.0
  build: 15 of 15, flat hold 0.127 ns against 0.128 ns at ff.
