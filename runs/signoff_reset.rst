..
   ==========================================================================
   signoff_reset.rst
   Whole sign-off after the reset changes and the drawn trunk
   ==========================================================================

=================================================================
Run record: make signoff after the reset changes and drawn trunk
=================================================================

1 Runs
======

Each run below is ``make signoff`` in a clean clone, which rebuilds every
stage from synthesis and then runs the sign-off command whole and every own
check. The RTL of all three is that of commit 12dc853, with the reset changes
of review cases E1 to E3.

.. list-table::
   :header-rows: 1

   * - Commit
     - Trunk
     - Result
   * - a28f2b5
     - routed by the router (TRUNK_WIRES=0)
     - SIGNOFF FAIL, 28 passed. Only antenna failed, because its pending row
       had nothing left to cover. Own checks: insertion delay, trunk rule
       and met5 count fail
   * - 904a317
     - routed by the router (TRUNK_WIRES=0)
     - Stopped after 25 checks, all passing (antenna among them), to make
       room for the next run. LVS, rtl and DRC were not run
   * - eb22227
     - drawn before routing (TRUNK_WIRES=1)
     - SIGNOFF PASS, 29 passed. Own checks: insertion delay, trunk rule and
       met5 count fail

The run of commit eb22227 took 93 minutes with eight threads: 9 for the
flow from synthesis to the views, 81 for the sign-off command, which DRC
sets on two threads beside the other checks, and 3 for the own checks.
The lines below are from the command's summary::

    PASS  antenna      1 of 1 items passed, 270 s
    PASS  electrical   19 of 19 items passed, 324 s
    PASS  slack        45 of 45 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 647 s
    PASS  gatesim      24 of 24 items passed, 650 s
    PASS  routing      6 of 6 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1041 s
    PASS  lvs          10 of 10 items passed, 2516 s
    PASS  rtl          7 of 7 items passed, 2608 s
    PASS  drc          3 of 3 items passed, 4851 s
    SIGNOFF PASS ojai_dfe: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

2 Figures
=========

The figures below are from the run of commit eb22227. Paths and power that
touch the SRAMs rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup slack, func, ss / tt / ff
     - +0.449 / +4.698 / +5.281 ns
     - sign-off timing reports
   * - Setup slack, shift, ss
     - +4.325 ns
     - sign-off timing reports
   * - Hold slack, func, ss / tt / ff
     - +0.320 / +0.159 / +0.095 ns
     - sign-off timing reports
   * - rx_clk skew, ss / tt / ff
     - 0.415 / 0.232 / 0.175 ns (limit 0.6)
     - make check-clocks, extracted parasitics
   * - rx_clk insertion delay, ss / tt / ff
     - 3.740 / 1.895 / 1.290 ns (limit 3.5)
     - make check-clocks, extracted parasitics
   * - Clock nets above the leaves breaking the trunk rule
     - 6 of 279 (limit 0)
     - make check-clocks
   * - Signal nets with wire on met5
     - 1, net673 (limit 0)
     - make check-met5
   * - Scan chains that shift
     - 16 of 16
     - make check-scan, final netlist
   * - Control outputs unknown after reset
     - none (dec_valid, csr_ack, scan_out)
     - make check-reset, synthesized netlist, whose scan_out is the RTL's
       constant 0 because the chains are stitched after placement
   * - Reset effects between clock edges
     - none in 360 pulses
     - make check-reset-edges
   * - Utilization at the floorplan
     - 46.38% (limit 46% within 1 point)
     - make check-utilization
   * - Power, whole block / each SRAM
     - 121.7 mW / 1.99 to 2.01 mW (limit 5 mW, estimate)
     - sign-off power, workload run
   * - Static IR drop, vccd1 / vssd1
     - 0.015% / 0.010% (limit 2%)
     - sign-off ir
   * - Router DRC, sign-off DRC markers
     - 0 / 0
     - finish stage report, sign-off drc
   * - Logic cells / standard-cell area
     - 83,445 / 727,659 um2 (synthesis)
     - build/synth/reports/summary.txt

The own checks of the three runs compare as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - a28f2b5, router trunk
     - eb22227, drawn trunk
   * - Trunk rule
     - 167 of 279
     - 6 of 279
   * - Signal nets on met5
     - 4
     - 1
   * - rx_clk skew at ss
     - 0.353 ns
     - 0.415 ns
   * - rx_clk insertion delay at ss
     - 3.816 ns
     - 3.740 ns

3 Misses and Causes
===================

The router reached the pins of trunk cells through met1 to met3 pieces of
more than 5 um, ran horizontal pieces on met4 with met3 dips under every
met4 strap, and left most nets without met5. The nets above the leaves are
now drawn before detailed routing, on a met5 lane at the rule width, a met4
riser and a short via stack into each pin. The drawn wires were first
checked alone against the router's rules, which found 830 faults (off-grid
ends, doubled via4 cuts, via pads beside met1 pin strips, closed rings),
and the router moved every net that had one. With those mended and the
diode repair told to spare the drawn wires, six nets are still moved by the
router onto met3, for reasons not traced. A redraw of such nets in the ECO
cured five more but came after the tap balance and took the skew at ss to
0.674 ns, so it is not used.

The insertion delay at ss is set by the depth of the tree: six inverter
stages from the west pin to a tap and three levels under each tap, each
about 0.35 ns at ss with the 1.155 derate. A clkbuf_16 root on each tap tree
made the tree stage later (3.72 ns against 3.25 ns), and the drawn trunk
took 0.08 ns off. Fewer levels need a different trunk, which is not done.

The one signal net on met5 is a scan enable into a clock gate beside an
SRAM. The router's antenna pass bridged it on met5 where no diode found a
row.

4 Not Checked
=============

The run of commit 904a317 was stopped before LVS, rtl and DRC. The SRAMs
are black boxes in DRC and LVS, and density was not checked. Glitch power is
left out of the power figure.

The reset check of these runs simulated the synthesized netlist. Its chains
are stitched only after placement, so scan_out there is the RTL's constant
0 and the scan_out item could not fail, and the port buffers, clock tree
and repair cells of the final netlist had no four-state run.
