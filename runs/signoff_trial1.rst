..
   ==========================================================================
   signoff_trial1.rst
   First whole sign-off run on a routed layout
   ==========================================================================

=====================================
Run record: first whole sign-off
=====================================

1 Run
=====

The first routed layout (three windows, RTL of commit e1c8ff5, back end of
the flow as it stood before commit c9a32b9) was signed off whole with the project's
configuration pointed at it. The run took 82 minutes, of which DRC took 80
on two threads. It gave SIGNOFF FAIL with 18 checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.457 ns
   * - Setup slack, shift, ss_100C_1v60
     - +2.591 ns
   * - Hold slack, ss / ff
     - +0.389 ns / +0.082 ns
   * - Clock latency / skew (sign-off figures)
     - 1.944 ns / 0.482 ns
   * - Clock-pin slew at tt
     - 233.9 ps (limit 150)
   * - DRC / router violations
     - 0 / 0
   * - LVS
     - pass, the SRAMs as black boxes
   * - Placed cells / utilization
     - 91,243 / 50.8%

2 Failures and their causes
===========================

Most failures had one cause. The clock tree named each trunk cell and its
output net alike, and the netlist readers stop on that::

    ERROR: Cannot add cell `\rx_clk_branch_1_0' because a signal with the
    same name was already created

This stopped rtl, equiv, structure, crossings, power, ir and the netlist half
of gatesim, and the same 23 trunk nets had no parasitics. The tree now names
every net apart from its cell (suffix ``_net``), and the clock tree and finish
stages stop on any net named like an instance.

The other failures were separate:

- clocks: 5,549 of 10,404 clock pins were over 150 ps at tt. The tree builder
  now bounds sink slew at 0.2 ns at ss, which gave 108 ps at tt.
- electrical: one scan_en branch reached 1.02 ns at ss against 1.0 ns.
  Repair now treats scan_en and scan_mode as switching, with 25% of the limit
  in hand.
- goals: macro_power_mw was not measured, because power did not run.
- record: runs/signoff.csv did not exist yet.

The antenna check also noted that the SRAM LEF has no gate areas. The
configuration now names the run-time LEF that adds them.

3 Not checked
=============

The own checks (skew, insertion delay and trunk rule, met5 signal wires,
shift simulation and four-state reset simulation on the final netlist, SRAM
power) were not run on this layout. SRAM timing figures rest on the
typical-only view and are estimates.
