..
   ==========================================================================
   trial_netlist.rst
   Trial synthesis, window count and first placement
   ==========================================================================

=====================================
Run record: trial netlist
=====================================

1 Synthesis and the window count
================================

The first synthesis of the full RTL at ECHO_WINDOWS = 4 gave 89,401 logic
cells (90,119 in all, 10,931 registers, 783,105 um2 of standard cells). The
same RTL at three windows gave 81,187 logic cells (81,835 in all, 10,404
registers, 712,167 um2). One echo window therefore costs 8,214 logic cells
and 70,938 um2, counting its share of the echo subtraction and of the LMS
accumulators. The window count that comes nearest the planned 38,000 cells
is the smallest accepted one, so ECHO_WINDOWS is 3 from commit e1c8ff5 on.
Echo reach is then 192 symbols.

The unit counts below come from synthesis of each unit alone at
ss_100C_1v60 and show where the plan's estimates were low. They add up to
67,178 cells at four windows without rx_input and tx_history, so the flat
netlist is about 22,000 cells larger than their sum. The unit runs were made
without the flow's register keeping and with their own constraints, and the
difference was not broken down further.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - echo_window (each, four windows)
     - 2,300
     - 2,804
   * - echo_subtract
     - 600
     - 1,487
   * - dfe_loop
     - 8,000
     - 12,029
   * - viterbi_prepare
     - 600
     - 2,130
   * - viterbi_detector (each)
     - 4,800
     - 10,205
   * - decision_release
     - 1,800
     - 2,358
   * - sqi_mse
     - 1,500
     - 1,844
   * - lms_adapt (four windows)
     - 2,500
     - 5,109
   * - csr_port and csr_regs
     - 1,000
     - 390

The detectors hold most of the excess. Each keeps 27 three-way
compare-selects of lookahead, 36 branch metrics, about 650 pipeline flops and
840 survivor flops behind 3:1 multiplexers, which the plan's 4,800 did not
allow for. Nothing was removed to move the count, and the synthesized netlist
stays within 1.5 times the configured 76,000 cells.

2 Floorplan and placement
=========================

The core is 2842.34 by 1419.84 um (2:1), sized so that the synthesized cell
area plus the six macros fill 46.00% of it. The macros sit in three detector
columns in the east two thirds, north row MX and south row R0, with the
logic in the middle band and the west third. The placed layout is shown in
``placed_trial.png``.

The placed figures below are from ``make place`` at commit 0e32ff5, at
ss_100C_1v60 with scan flops, clock gates, 5% OCV, the 1.155 late cell
derate, 0.4 ns setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - -0.092 ns / -0.206 ns (limit -0.67 ns)
   * - Hold WNS
     - +0.376 ns
   * - Placed cells / taps
     - 90,764 / 37,920
   * - Utilization, floorplan / placed
     - 46.00% / 49.8%

The three failing endpoints are the echo window sums, from the coefficient
flops of lms_adapt through the sign-multiply and the six-term adder::

    Startpoint: u_lms_adapt.g_coef[24].value[6]$_DFF_PP0_
    Endpoint: g_window[2].u_echo_window.window_sum[129]$_DFF_PP0_
                                        -0.092   slack (VIOLATED)

The placement stage has no timing repair, so these are left to the clock
tree stage, where timing is repaired against the propagated clock.

3 DFE loop
==========

The decision carry closes inside one cycle. The path below runs from a block
b-1 decision flop to the selection chain's carry register. The stages are
read from the path report, with the plan's budget of 11.4 ns derated logic
and 1.5 ns for wires against 12.93 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Arrival (ns)
   * - Decision flop
     - sdfrtp_2
     - 0.925
   * - Decision fanout
     - inv_6, inv_8
     - 1.418
   * - Tail term select
     - a22oi_2, two inverters
     - 1.844
   * - Carry-save levels
     - fa_4, fa_1
     - 5.233
   * - 14-bit sign
     - or3, maj3 and nine NAND/NOR/AOI levels
     - 9.127
   * - Candidate decode and selection chain
     - eleven two- and three-input levels
     - 12.011

The required time is 12.244 ns after the 0.690 ns setup of the scan flop, so
this path has 0.232 ns of slack. The same path ending at lane 9's decision
register is the loop's worst, with 0.100 ns of slack in the same database. Lanes 0 to 2 of block b-1 are summed in the
cycle that decides them (the plan's fallback), and the chain resolves one
lane per step from the one-hot pair of the two latest decisions.

4 Not checked in this run
=========================

The clock tree, routing, extraction and the fast corner were not run. The
figures rest on the SRAMs' typical-only view where the path touches a macro,
so those paths are estimates.
