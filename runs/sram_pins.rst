..
   ==========================================================================
   sram_pins.rst
   SRAM address pins held to the macro's own limit
   ==========================================================================

=============================================
Run record: SRAM address and write mask pins
=============================================

1 Runs
======

Each layout below was built with ``make backend`` and checked by the sign-off
command with ``--only parasitics,slack,electrical`` on four threads.
The layout of commit a55ff93 is the same as that of commit eb22227 and gives
the same sign-off slack. Its sign-off run was made with the macro pin
exception already taken out of the configuration, so that the electrical
check reads the 120 pins against their own limit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Flow
     - Result
   * - a55ff93
     - run-time SRAM view with 0.08 ns, strong buffers from repair
     - electrical fails, 60 pins over 0.04 ns at ss and 1 at tt, in both
       modes
   * - 0c38035
     - kit SRAM view, held driver chains inserted ahead of the placement
       repair
     - electrical, parasitics and slack pass

For commit 0c38035 the flow from synthesis to the views took 13 minutes and
the sign-off checks 5 minutes. A third run,
not committed, inserted the chains after the placement repair instead. Its
ECO stage left setup at +0.050 ns in the layout tool's estimate and 28 clock
pins of the rx_clk_gate_tap_1 net over the 0.5 ns clock transition, so it
was not taken to sign-off.

The lines below are from the sign-off summaries::

    a55ff93
    FAIL  electrical   15 of 19 items passed, 362 s
            fail slew/func/ss_100C_1v60: 60 pins over; worst g_detector[2].u_viterbi_detector.u_sram_high.u_macro/addr1[0] 0.06937 ns (at most 0.04)
            fail slew/func/tt_025C_1v80: 1 pins over; worst g_detector[2].u_viterbi_detector.u_sram_high.u_macro/addr1[0] 0.04157 ns (at most 0.04)
    figures: period_ns=13.333 setup_slack_ns=0.44918 hold_slack_ns=0.095228

    0c38035
    PASS  electrical   19 of 19 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  slack        45 of 45 items passed, 293 s
    figures: period_ns=13.333 setup_slack_ns=0.40526 hold_slack_ns=0.1028

2 Cause
=======

The macro Liberty limits addr0, addr1 and wmask0 to 0.04 ns, measured from
10% to 90%, and the kit measures from 20% to 80%. Both timers convert a
transition into the thresholds of the library whose pin it reaches, which
was shown on a small netlist (specification, section 7.3). The limit is
therefore checked on the macro's own scale, about 0.030 ns in the kit's
tables. The run-time view with 0.08 ns let repair stop at strong buffers,
which gave 0.058 to 0.069 ns at the 60 switching pins. The other 60 pins are
tied off by synthesis and never switch.

3 Fix
=====

``flow/sram_pins.tcl`` drives each switching pin with a clkinv_16 in the
first free row space outside the halo, fed by a second clkinv_16 and led by
a buf_12. The cells and their nets are fixed and held from repair. The lead
buffer was added after the first build, in which timing repair sized the
cell ahead of the pair down to an inv_1 and the pins reached 0.050 ns at the
clock tree stage. The flow and sign-off now read the kit's SRAM view, and
the sign-off configuration has no macro pin exception.

The 180 cells stay where the placement stage put them through to the final
layout, with the same masters, locations and orientations in both DEFs.
``make equiv`` proves the placed netlist equal to the RTL, and
``make check-floorplan`` passes its 14 items.

4 Figures
=========

The figures below are at ss_100C_1v60 unless another corner is named, on
the sign-off command's extracted parasitics. Pin transitions are on the
macro's scale. Paths that touch the SRAMs rest on their typical-only view
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - a55ff93
     - 0c38035
   * - Worst switching addr0 / addr1 pin
     - 0.0612 / 0.0694 ns
     - 0.0364 / 0.0374 ns
   * - Worst switching address pin, ff
     - 0.0305 ns
     - 0.0186 ns
   * - Worst tied address or mask pin
     - 0.0009 ns
     - 0.0011 ns
   * - Wire on the pin nets
     - n/a
     - 0.9 to 2.7 fF
   * - Inner inverter from its pin
     - n/a
     - 4.14 to 5.80 um
   * - Worst clk0 / clk1 pin
     - 0.119 / 0.176 ns
     - 0.118 / 0.132 ns
   * - Worst din0 / csb0 pin
     - 0.714 / 0.654 ns
     - 0.658 / 0.490 ns
   * - Setup slack, func, whole design
     - +0.449 ns
     - +0.405 ns
   * - Hold slack, func, ss / ff
     - +0.320 / +0.095 ns
     - +0.339 / +0.103 ns
   * - Setup into addr0 and addr1
     - +7.360 ns
     - +8.173 ns
   * - Hold into addr0 and addr1, ss / ff
     - +1.278 / +0.519 ns
     - +1.481 / +0.562 ns
   * - Setup into din0
     - +8.548 ns
     - +8.363 ns
   * - Hold into din0, ss / ff
     - +0.877 / +0.369 ns
     - +1.219 / +0.506 ns
   * - Half-cycle read from dout1, setup ss / ff
     - +4.967 / +5.649 ns
     - +4.722 / +5.581 ns
   * - Paths from dout1, hold ss / ff
     - +6.385 / +6.733 ns
     - +6.427 / +6.768 ns
   * - rx_clk skew, ss / tt / ff (limit 0.6 ns)
     - 0.415 / 0.232 / 0.175 ns
     - **0.819** / 0.436 / 0.298 ns
   * - rx_clk insertion delay, ss / tt / ff (limit 3.5 ns)
     - **3.740** / 1.895 / 1.290 ns
     - **4.094** / 2.071 / 1.396 ns
   * - Clock nets breaking the trunk rule
     - **6** of 279
     - **16** of 204
   * - Signal nets on met5
     - **1**
     - **2**

wmask0 is tied high, so no path reaches it. The clock and met5 figures are
from the project's own check scripts, run as ``make checks`` runs them, on
the same parasitics. For commit a55ff93 the tt and ff clock figures and the
met5 count are those recorded for commit eb22227, whose layout is the same.
The two met5 nets of commit 0c38035 (net572, a scan enable into a clock
gate, and net11990, a buffer in the band driving one at the south edge)
carry none of the new cells.

5 Open
======

Setup slack fell by 44 ps and the rx_clk skew at ss now misses its limit.
The worst setup path runs from u_dfe_loop.decision_pos[3] to
u_viterbi_prepare.slicer_error[79], away from the SRAMs. It is launched at
3.96 ns from tap 1 and captured at 3.22 ns, which costs 0.31 ns after the
reconvergence credit. The tree differs because the placement repair saw a
different netlist. The drawn net of rx_clk_gate_tap_1 reached 0.74 ns at its
clock gates after routing, the ECO balanced the taps to 4.469 ns against
4.254 ns before, and a delay cell ahead of tap 1 put its latest register at
4.094 ns. The run with the chains after the placement repair shows the same
weakness at that tap. The tree and trunk stages were not changed here.

The worst pin keeps 2.6 ps of margin. On the layout of commit 0c38035 the
sign-off placement, antenna, routing, clocks, sdc and constrained checks
pass as well. DRC, LVS and the remaining sign-off checks, and the early
placement run of CI, were not run on it.
