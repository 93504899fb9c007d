..
   ==========================================================================
   signoff_release.rst
   Whole sign-off of make signoff from a clean checkout
   ==========================================================================

=========================================
Run record: make signoff, commit 1dbbc13
=========================================

1 Run
=====

``make signoff THREADS=8`` was run in a clean clone of commit 1dbbc13. It
rebuilt every stage from synthesis to the GDS and the views in about 25
minutes, then ran the sign-off command whole (85 minutes, set by DRC, which
runs on two threads beside the other checks) and the project's own checks.
The RTL is that of commit ab0d548, the frozen RTL with the carry recovery of
review finding D2. The lines below are from the command's summary::

    PASS  equiv        6 of 6 items passed, 656 s
    FAIL  antenna      0 of 1 items passed, 608 s
            fail nets: 1 nets break an antenna rule: rx_clk_branch_1_3_net on met4
            at rx_clk_tap_7_delay12300/A (ratio 618.55, at most 400.00)
    PASS  electrical   19 of 19 items passed, 746 s
    PASS  slack        45 of 45 items passed, 789 s
    PASS  gatesim      20 of 20 items passed, 1033 s
    PASS  clocks       16 of 16 items passed, 1227 s
    PASS  power        4 of 4 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  lvs          10 of 10 items passed, 2777 s
    PASS  rtl          7 of 7 items passed, 2955 s
    PASS  drc          3 of 3 items passed, 5111 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ojai_dfe (not signed off): 28 passed; failed: antenna;
    not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The figures below are from this run. Paths and power that touch the SRAMs
rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup slack, func, ss / tt / ff
     - +0.385 / +4.603 / +5.179 ns
     - sign-off timing reports
   * - Setup slack, shift, ss
     - +5.961 ns
     - sign-off timing reports
   * - Hold slack, ss / tt / ff
     - +0.435 / +0.237 / +0.128 ns
     - sign-off timing reports
   * - rx_clk skew, ss / tt / ff
     - 0.442 / 0.247 / 0.189 ns (limit 0.6)
     - make check-clocks, extracted parasitics
   * - rx_clk insertion delay, ss / tt / ff
     - 3.923 / 2.084 / 1.434 ns (limit 3.5)
     - make check-clocks, extracted parasitics
   * - Clock nets above the leaves breaking the trunk rule
     - 216 of 251 (limit 0)
     - make check-clocks
   * - Signal nets with wire on met5
     - 4 (limit 0)
     - make check-met5
   * - Scan chains that shift
     - 16 of 16 (76 flops on reg_clk, 688 to 689 on rx_clk)
     - make check-scan, final netlist
   * - Control outputs unknown after reset
     - none (dec_valid, csr_ack, scan_out)
     - make check-reset, synthesized netlist, whose scan_out is the RTL's
       constant 0 because the chains are stitched after placement
   * - Utilization at the floorplan
     - 46.19% (limit 46% within 1 point)
     - make check-utilization
   * - Power, whole block / each SRAM
     - 119.6 mW / 2.00 to 2.01 mW (limit 5 mW, estimate)
     - sign-off power, workload run
   * - Static IR drop, vccd1 / vssd1
     - 0.02% / 0.01% (limit 2%)
     - sign-off ir
   * - Global route overflow, router DRC, sign-off DRC markers
     - 0 / 0 / 0
     - route and finish stage reports, sign-off drc
   * - Logic cells / standard-cell area
     - 81,940 / 719,954 um2 (synthesis)
     - build/synth/reports/summary.txt

The static drop is the block's own, fed over every met5 strap at its pins.
At the chip level the package and the top-level grid take the larger share
of the 2% budget.

3 Misses and causes
===================

The antenna violation is on a clock trunk net, which the flow kept
dont_touch through antenna repair. Commit a5f20ad releases the trunk nets
while antennas are repaired. The partial sign-off of that layout (slack,
electrical, clocks, antenna, routing and parasitics) passes antenna, but the
change has not had a whole run.

The insertion delay at ss is set by the trunk. The clock tree stage
estimates 3.3 ns, and the routed trunk adds about 0.6 ns where it leaves
met4 and met5 near pins or narrows to the default width. The same pin
access breaks the trunk rule on 216 nets, by met1 to met3 stubs of more than
5 um and default-width pieces near pins. Commit 0d184f3 gives the rule to
every net that the check counts as trunk (149 of 251 still break it on that
layout). The real cure is trunk pin access from met4, which is not done.

The four signal nets on met5 are router bridges on nets into SRAM select
pins where no diode found a row. Commit 8b751ae buffers each csb1 pin from
the channel, after which the count is 0 on that layout, not yet in a whole
run.

4 Not checked
=============

In this run the own checks stopped at the first failing one (make without
-k), so the met5 count and the SRAM power check were run by hand on the same
build; make signoff now runs every check. The SRAMs are black boxes in DRC
and LVS, and their timing and power come
from the typical-only view. Glitch power is left out of the power figure.
The layout changes of commits a5f20ad, 0d184f3 and 8b751ae have had only a
partial sign-off.

The reset check of these runs simulated the synthesized netlist. Its chains
are stitched only after placement, so scan_out there is the RTL's constant
0 and the scan_out item could not fail, and the port buffers, clock tree
and repair cells of the final netlist had no four-state run.
