..
   ==========================================================================
   reset_cases.rst
   Directed runs on resets of one domain
   ==========================================================================

=====================================================
Run record: resets of one domain at the register port
=====================================================

1 Cases
=======

Three cases from the second review of the plan (Ojai-DFE Design Review,
section 5, E1 to E3) were run as directed tests on the design as it stood
(commit b5e9931), then on the changed RTL. The runs are described in the
Ojai-DFE Block Specification, section 13.

E1
   reg_rst_n or rx_rst_n asserted alone on a running link, at ten phases of
   rx_clk, with pulses of 2 ns and 200 ns. ``make check-reset-edges`` fails
   when a configuration register, a clock-gate enable, a coefficient, the
   handshake state or the data of a crossing changes away from a rising edge
   of its own clock.
E2
   Bench run echo_clear. Window 1 adapts at offset 120, and reg_rst_n is
   pulsed alone. Then OFFSET[2] is written while frozen and FREEZE is
   cleared.
E3
   Bench run ack_hold. rx_rst_n pulses through an acknowledge that the host
   holds, and through every cycle from a request to its acknowledge.

2 Results
=========

The results of the three designs are listed in the next table. Commit
1921a8a is the first change, and commit 12dc853 mends the two crossings that
the reset edge check found in it.

.. list-table::
   :header-rows: 1

   * - Run
     - b5e9931
     - 1921a8a
     - 12dc853
   * - make check-reset-edges
     - FAIL, 5,940 changes between edges (540 configuration, 180
       handshake, 5,220 clock-gate enables)
     - FAIL, 42 crossing data changes before capture
     - PASS, 0 of 148,949 changes
   * - echo_clear, reg reset part
     - FAIL, all 18 E[w][k] kept
     - PASS
     - PASS
   * - echo_clear, offset write while frozen
     - PASS
     - PASS
     - PASS
   * - ack_hold
     - FAIL, 189 errors
     - FAIL, read data 0
     - PASS
   * - csr_collide
     - FAIL (rules of the new specification)
     - FAIL, read data 0
     - PASS

Lines from the runs on commit b5e9931::

    ERROR 718508.655 ns: reset_edges_tb.u_freeze_watch changed 13.284 ns
        after a rising edge of its clock (reg_rst_n 2 ns, 13.28 ns after an
        rx_clk edge, 0 cycles into a write of OFFSET[1])
    ERROR 718508.655 ns: ...g_coef[0].u_clock_gate.u_reset_gate_watch.u_watch
        changed 13.284 ns after a rising edge of its clock
    ERROR 21009.7 ns csr: E[0] after reg reset: read 0x40 gave 0x0d00,
        expected 0x0000
    ERROR 2847.7 ns csr: csr_ack fell while csr_req was still high

On commit 1921a8a a reg reset cleared port_addr, port_wdata and port_write
while the rx side could still capture them, and rx_clear set rx_rdata to 0
while the reg side could still take an acknowledge raised before the rx
reset::

    ERROR csr_collide: read of H0 under rx reset, delay 5: 0x0000,
        expected 0x1111

Commit 12dc853 keeps both crossings' data through the other domain's reset
and loads csr_rdata on the edge that raises csr_ack.

3 Sign-off of the Function
==========================

``signoff run --only bench,coverage,mutants -j 4`` on the final RTL and
bench passed 16 of 16 bench runs, with 100% of lines (616 of 616) and 99.5%
of branches (205 of 206, the scan bypass branch of reset_sync). The mutants
were caught at 30 of 30 and 18 of 20 in control logic. The two survivors
(93 and 96) are in the Viterbi detector and cannot change an output, as
listed in the specification, section 13.

4 Not Checked
=============

``make check-reset-edges`` runs on the RTL only. On the netlist the clears
are timed as ordinary synchronous paths. The ordering of section 5.3 of the
interface specification holds while the reg_clk period is more than twice
the rx_clk period, which the bench does not vary.
