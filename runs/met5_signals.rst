..
   ==========================================================================
   met5_signals.rst
   Signal routing kept to met1-met4
   ==========================================================================

===============================================
Run record: signal routing kept to met1-met4
===============================================

1 Report Before
===============

Signals may use met1 to met4 only, and ``make check-met5`` counts the
signal nets with wire or vias on met5. On the final layout of commit
a55ff93, whose flow is that of the last whole run (commit eb22227), it gave::

    FAIL  met5_signals  1 signal nets on met5 (limit 0) with 1 wire and 2 via shapes, and 279 clock trunk nets left out: net673

2 Diagnosis
===========

net673 carries the scan enable from the buffer rebuffer673, at 1119, 895 in
the gap between the two SRAMs of detector 0, to the SCE pin of the write
gate of the low SRAM, at 1147, 73 below that macro. Its 870 um of wire run
down the west edge of the SRAM, where the halo leaves no row for a diode,
so the diode rounds gave up on it::

    [WARNING GRT-0243] Unable to repair antennas on 2 net(s), net673 among them. 1 lead into blocks: diodes and repeaters need rows near the wire, ...

The route stage then ran the router once more with its own antenna cure and
met5 as the top layer for every net, and the cure bridged net673 on met5::

    [INFO GRT-0302] Inserted 1 jumpers for 2 nets.

The per-net met1-met4 range of the signal nets is kept only as far as the
router can, and the top layer given to the detailed router was met5 for
every net, so any later cure or repair could climb to met5 as well.

3 Fix
=====

The detailed router now gets met4 as its top layer in the route and in the
ECO, and the signals are routed globally again with met1-met4 once the
trunk is drawn and held. The drawn trunk is held as special wires, so the
met4 top layer does not make the router draw it anew. The router's own
antenna cure is no longer run. After the diode rounds, every input pin that
still breaks the antenna rule gets a buf_8, whose larger gate ends the long
wire on a cell in the rows. Where the pin lies within 20 um of an SRAM, the
SRAM's own pins included, the buffer is placed outside the halo. The diode
rounds then run again.

In the run below, the new route of net673 passes the rows in the gap
between the SRAMs and nine diodes cure it. The csb0 pin of the low SRAM of
detector 2 got a buffer at 2199.24, 109.67, outside the halo, which the
diodes alone did not cure.

4 Figures After
===============

The figures below are from commit 01925ce, run with ``make eco finish
THREADS=4`` from the 7_cts.odb of commit a55ff93, then ``signoff run
signoff/ojai_dfe.toml --only
parasitics,slack,antenna,routing,electrical,clocks``, ``--only drc`` on the
GDS and ``make -k check-met5``. Commit 7032ee3 gives the same final layout,
bit for bit. The figures before are from the whole run of commit eb22227.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eb22227)
     - After (01925ce)
   * - Signal nets on met5
     - 1 (net673), 1 wire and 2 vias
     - 0
   * - met5 wire, all nets
     - not recorded
     - 21,948 um, trunk only
   * - Antenna violations after the route / ECO / finish
     - 2 / 0 / 0
     - 0 / 0 / 0
   * - Sign-off antenna check
     - pass
     - pass
   * - Antenna buffers
     - none
     - 1 (csb0 of the detector 2 low SRAM)
   * - Router DRC, final layout
     - 0
     - 0
   * - Sign-off DRC markers
     - 0
     - 0

The line of the check after the fix is::

    PASS  met5_signals  0 signal nets on met5 (limit 0) with 0 wire and 0 via shapes, and 280 clock trunk nets left out

5 Not Checked
=============

Sign-off LVS and the other checks of a whole run were not run on this
layout, and DRC treats the SRAMs as black boxes. A buffer placed by the
antenna cure can add delay on its path. None was on a failing path in this
run, and setup at ss is +0.575 ns. The make signoff run of commit ba9d644
(release_1_0.rst) counts 0 signal nets on met5, with antenna, routing, DRC
and LVS passing.