..
   ==========================================================================
   release_1_0.rst
   Closing sign-off and release 1.0
   ==========================================================================

=============================================
Run record: closing sign-off and release 1.0
=============================================

1 Runs
======

Release 1.0 is commit ba9d644. Its runs are listed below in order.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - ``make backend``
     - clean clone of commit 264c1c0, eight threads
     - layout, GDS, abstract and timing models. The abstract and models were
       copied into views/ in commit 7322553, which changed no flow input
   * - ``make signoff``
     - the same clone at commit ba9d644, eight threads; every stage up to
       date, so the run went straight to the sign-off command and the own
       checks
     - SIGNOFF PASS, 31 checks passed, and every own check passed
   * - ``make handoff`` and ``make check-handoff``
     - the same build
     - package written; every read-back passes except the flat hold
       comparison (section 4)
   * - ``signoff run signoff/ojai_dfe.toml --release``
     - the same build, with the figures that make signoff recorded
     - SIGNOFF PASS, 32 checks passed, among them faults 9 of 9 with the three that only a release plants, and record 18 of 18

The sign-off command took 46 minutes, DRC setting it. Its summary lines of
the make signoff run are given below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  slack        45 of 45 items passed, 287 s
    PASS  gatesim      24 of 24 items passed, 454 s
    PASS  clocks       16 of 16 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  lvs          10 of 10 items passed, 1450 s
    PASS  rtl          7 of 7 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 2500 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 72 s
    SIGNOFF PASS ojai_dfe: 31 passed; not applicable: frozen, levels, record

2 Figures
=========

The figures of the make signoff run are compared with those of the last
whole run before the closure work (commit eb22227) in the table below.
Figures that touch the SRAMs rest on their typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - eb22227
     - ba9d644
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 31 checks
   * - Setup at ss, worst of func and shift
     - 0
     - +0.449 ns
     - +0.315 ns
   * - Hold, worst of every corner and mode
     - 0
     - +0.095 ns (ff)
     - +0.128 ns (ff)
   * - rx_clk insertion delay, ss / tt / ff
     - 3.5 ns
     - 3.740 / 1.895 / 1.290 ns
     - 3.452 / 1.720 / 1.146 ns
   * - rx_clk skew, ss / tt / ff
     - 0.6 ns
     - 0.415 / 0.232 / 0.175 ns
     - 0.363 / 0.190 / 0.135 ns
   * - Clock transition, ss / tt / ff
     - 0.5 ns
     - not checked
     - 0.481 / 0.267 / 0.197 ns
   * - Clock nets breaking the trunk rule
     - 0
     - 6 of 279
     - 0 of 216
   * - Signal nets on met5
     - 0
     - 1
     - 0
   * - SRAM address pins over 0.04 ns (macro scale)
     - 0
     - 120 excepted
     - 0, no exception
   * - Power, whole block (workload)
     - n/a
     - 121.7 mW
     - 123.4 mW
   * - Power per SRAM
     - 5 mW
     - 1.99 to 2.01 mW
     - 1.99 to 2.01 mW
   * - Cell area after routing
     - n/a
     - 871,902 um2
     - 891,575 um2
   * - Utilization at the floorplan
     - 46% within a point
     - 46.38%
     - 46.38%
   * - Scan shift, four-state reset, reset edges
     - pass
     - pass
     - pass

The own checks of make signoff gave: utilization 46.38%, four-state reset
3 of 3, scan shift 16 of 16 chains, clocks at ss, tt and ff 4 of 4 each,
met5 0 nets, SRAM power 7 of 7 (1.992 to 2.009 mW), reset edges 0 errors.
The deepest rx_clk path holds eight cells from the pin.

3 Release Run
=============

``signoff run signoff/ojai_dfe.toml --release`` ran on the build of the
make signoff run, with the figures that run wrote to runs/signoff.csv, and
took 47 minutes. The sign-off command refuses the release bars in a run
that writes the record, so the two are separate runs on one build. Its
closing lines are given below::

    PASS  drc          3 of 3 items passed, 2706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 88 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ojai_dfe: 32 passed; not applicable: frozen, levels

Its figures equal those of the make signoff run. Static IR drop is 0.027%
on vccd1 and 0.016% on vssd1, the block's own share, which leaves 1.973%
and 1.984% of the supply to the chip's grid. The worst SRAM address pin
reads 0.0368 ns on the macro's scale against 0.04 ns, and hold is +0.453 ns
at ss and +0.128 ns at ff in both modes. Nothing is open, and
signoff/pending is empty.

4 Hand-off
==========

``make handoff`` wrote build/handoff from the final layout: the merged GDS
(148 MB), the scan netlist with and without supply pins, the abstract LEF,
Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the
SDC of func and shift at each corner, the grade set-up scripts and a
manifest with the size, commit and run of each file. ``make check-handoff``
read each view back with the tool that consumes it. The results are given
in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Abstract and models under a small top, each corner
     - 9 of 9 each. 239 pins on their edge and layer, supplies on met5,
       clock tree arcs 3.035, 1.481 and 0.981 ns on rx_clk
   * - Scan netlist in the shift bench
     - 16 of 16 chains
   * - Netlist with supply pins
     - elaborates
   * - Flat timing, func and shift at each corner, hand-off SDC alone
     - 6 of 6 each. Setup +0.315 ns at ss (func), hold +0.141 ns at ff
   * - Flat setup against the sign-off figure
     - pass, 0.315 against 0.315 ns
   * - Flat hold against the sign-off figure
     - FAIL, 0.141 against 0.128 ns, tolerance 0.010 ns
   * - GDS in KLayout
     - 4 of 4. 337,558 instances equal the layout's components

The hold comparison fails because the hand-off SDC counts port budgets from
the mean register arrival, as the top level applies them, while the
project's SDC counts them from the sign-off command's reference register.
Register to register paths time the same in both. The miss is kept as it
is, with this cause.
