..
   ==========================================================================
   trunk_rule.rst
   Clock nets above the leaves held exactly as drawn
   ==========================================================================

==========================================================
Run record: clock nets above the leaves held as drawn
==========================================================

1 Report Before
===============

The clock nets above the leaves are drawn before detailed routing, on a met5
lane at the rule width, a met4 riser and a short via stack into each pin.
``make check-clocks`` counts the nets that break the trunk rule. On the
final layout of commit a55ff93, whose flow is that of the last whole run
(commit eb22227), it gave the line below, with estimated parasitics::

    FAIL  trunk_rule  6 of 279 clock nets above the leaves break the rule (limit 0): rx_clk_branch_1_2_net (0.30 um wide on met4, 10.1 um on met3, 5.5 um on met3); rx_clk_gate_tap_1_net (11.0 um on met3, 5.5 um on met3, 5.8 um on met3); clknet_1_3_0_rx_clk_tap_0_net (5.5 um on met3, 6.4 um on met3); clknet_1_1_0_rx_clk_tap_1_net (11.0 um on met3, 14.7 um on met1, 19.3 um on met3); clknet_4_16__f_rx_clk_tap_0_net (11.5 um on met3, 5.5 um on met3, 6.4 um on met3)

The sixth net, which the line leaves out, is clknet_4_6__f_rx_clk_tap_1_net.
Eleven of the 279 nets had not been drawn at all ("no lane for pin") and
were routed by the router.

2 Diagnosis
===========

The route and the ECO of commit a55ff93 were repeated from their input
databases, with the drawn wires written out before the detailed route, a
violation report after every iteration of the router and
``report_net_routing`` at the end. The drawn wires had no fault that the
router's checker reports. It found no violation on the layout with only
the drawn wires in it, and no drawn net had a spacing or via4 cut fault
between its own shapes. The router nevertheless changed the wires of 74 of the 268
drawn nets. On most of them it only trimmed the via4 and met5 pad left at a
lane end, but on the six nets below it took the wire apart where signal
wires crowded met3 and met4 near the pins and routed the net again. Its
route puts horizontal pieces on met4 with met3 dips under the met4 straps,
as before the trunk was drawn, and on rx_clk_branch_1_2_net it dropped the
rule width on met4. The nets were under dont_touch and the diode repair
spared them, which does not stop the router from moving wires.

The table below gives each net with its pins, its drawn wire, what the
router reported and what it left. Lengths are in um. All pins are reached
from their li1 or met1 shape by a via stack with at most 4.6 um of met3.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Drawn wire
     - Router log and DRC report
     - Left by the router
   * - rx_clk_gate_tap_1_net
     - 28: the gate tap and the CLK pins of 27 clock gates over 280 by
       500 um of slice 1
     - met5 1143, met4 601, 67 via4
     - 69 violations in iteration 1, shorts and spacing on met4 with signal
       nets near 587 to 598, 440 to 446; still reported in iterations 2 to
       4 and 11 to 12; first net named by DRT-9860; 132.5 of 1732 off the
       trunk layers
     - no met5 left, met3 171 with 114 in pieces over 5
   * - clknet_1_3_0_rx_clk_tap_0_net
     - 6: a tree buffer at 158, 991 and the inputs of five buffers over x 31
       to 307, y 978 to 1049
     - met5 276, met4 165
     - met4 short with clknet_4_16__f_rx_clk_tap_0_net at 224.6, 990.1,
       beside the buffer where the two nets meet, after the router moved
       both; 50.3 off the trunk layers
     - met5 162, 23 of met3 in pieces over 5
   * - clknet_4_16__f_rx_clk_tap_0_net
     - 3: the buffer fed by the net above, at 229, 986, and two leaf
       buffers
     - met5 68, met4 96
     - 18 violations in iteration 1 with signal nets on met2 to met4 near
       220 to 225, 986 to 990; 12.9 off the trunk layers
     - no met5 left, 36 of met3 in pieces over 5
   * - clknet_1_1_0_rx_clk_tap_1_net
     - 5: a tree buffer at 663, 627 and the inputs of four buffers over x
       398 to 679, y 548 to 701
     - met5 281, met4 202
     - not reported in the repeated route, which moved other nets; 60.8 off
       the trunk layers in the repeated ECO
     - met5 187, met3 pieces of 11.0, 11.0 and 19.3 and a 14.7 met1 piece
       near 577 to 664, 602 to 609
   * - clknet_4_6__f_rx_clk_tap_1_net
     - 3: a buffer at 601, 605 and two leaf buffers
     - met5 78, met4 66
     - 25.3 off the trunk layers in the repeated ECO
     - met5 17, 29 of met3 in pieces over 5
   * - rx_clk_branch_1_2_net
     - 4: the branch inverter at 1793, 722, the delay cells ahead of
       rx_clk_tap_4 and rx_clk_gate_tap_4, and rx_clk_tap_5, all in the
       trunk band
     - kept as drawn by the route; drawn again by the ECO (met5 538) after
       the delay cell ahead of rx_clk_tap_4 changed
     - 37 violations in iteration 1 of the ECO route, on met3 with signal
       nets and with rx_clk_branch_2_1_net near 1793, 722, where the redraw
       of rx_clk_tap_4_delay_net had found no lane and the router routed
       it; 73.6 off the trunk layers
     - met5 184, met3 85 with 66 in pieces over 5, met4 partly at 0.30

The drawing had one fault that the checker does not report. A link from a
side lane could stand on the track of the riser that it served, which joined
the two on met4 and hung the whole link on the gate while met4 is etched.
That broke the antenna rule on rx_clk_tap_3_net and
clknet_3_5__f_rx_clk_tap_2_net, and the ECO released both nets to the router
for diodes. With links kept off the riser, the held wires showed faults that
the router had mended before by routing a net again: links of one net on
adjacent tracks (via4 cut and met4 spacing) and runs of one net on
neighbouring lanes 0.2 um apart on met5. In the ECO, a trunk net that kept
its drawing was cleared as a signal wire when it lay near a redrawn net.
This did not happen in the run of commit a55ff93, but it did in a first run
with the hold.

3 Fix
=====

Every net above the leaves, found by the query of the clock check, is
drawn before the detailed route. A pin that finds no lane is drawn again
with that way barred, nets that still find none go first in a second pass,
and pins that reach one met4 track are joined by a riser alone. For each
net a plan with a main lane, a chain of lanes and a tree of lanes are
tried, and the shortest is taken. Links keep the rule spacing from each
other and from their own risers, runs on neighbouring lanes keep the rule
spacing, and risers that meet on one track are one path. A net whose
wire breaks the antenna rule is drawn again with shorter input risers,
since diodes are kept off drawn nets. The stage stops with an error if a
net is left without a wire.

For the detailed route the drawn nets are made special, with their shapes
as special wires, and their own wires are set aside. The router routes the
signal nets around them with met4 as the top layer and can neither move
nor redraw them. After the route each drawn net gets its own wire back, and
the stage stops with an error if any shape differs from the drawing. The ECO
holds the trunk in the same way, draws again only the nets of trunk cells
that it changes, and no longer clears trunk nets that keep their wires. A
trunk cell that misses the clock transition at the largest size of its
family is doubled, which took rx_clk_gate_tap_1 (0.63 pF with its drawn
wire) within the 0.5 ns limit.

The release check was tried in a session on the ECO database of the run
below. It passed on two held nets, and it stopped with "1 held trunk wires
changed: rx_clk_tap_0_net" when one recorded shape of that net was moved by
10 nm.

4 Figures After
===============

The figures below are from commit 01925ce, run with ``make eco finish
THREADS=4`` from the 7_cts.odb of commit a55ff93, then ``signoff run
signoff/ojai_dfe.toml --only
parasitics,slack,antenna,routing,electrical,clocks``, ``--only drc`` on the
GDS and ``make -k check-clocks check-met5`` on the extracted parasitics.
Commit 7032ee3 gives the same final layout, bit for bit. The figures before
are from the whole run of commit eb22227.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eb22227)
     - After (01925ce)
   * - Clock nets above the leaves breaking the trunk rule
     - 6 of 279
     - 0 of 280
   * - Nets drawn before routing
     - 268 of 279
     - 279 of 279, and 24 drawn again by the ECO
   * - Drawn nets whose wire reaches the final layout unchanged
     - not checked
     - all 280, the ECO's drawing for the 24
   * - Signal nets on met5
     - 1 (net673)
     - 0
   * - Router DRC, final layout
     - 0
     - 0
   * - Sign-off antenna, routing, parasitics
     - pass
     - pass
   * - Sign-off DRC markers
     - 0
     - 0
   * - Places with other metal inside the rule's double spacing (DRT-9801)
     - 0 (commit a55ff93)
     - 2,426
   * - Dead ends on drawn nets (check_wiring)
     - 0 (commit a55ff93)
     - 15
   * - Setup slack, func, ss
     - +0.449 ns
     - +0.575 ns
   * - Hold slack, func, ss / tt / ff
     - +0.320 / +0.159 / +0.095 ns
     - +0.449 / +0.227 / +0.121 ns
   * - rx_clk skew, ss / tt / ff (limit 0.6)
     - 0.415 / 0.232 / 0.175 ns
     - 0.551 / 0.336 / 0.251 ns
   * - rx_clk insertion delay, ss / tt / ff (limit 3.5)
     - 3.740 / 1.895 / 1.290 ns
     - 3.962 / 2.032 / 1.381 ns
   * - Wire length, signal nets
     - not recorded
     - 4,052,535 um, met5 21,948 um (trunk only)
   * - Standard-cell area of the final layout, without taps and fill
     - 871,902 um2 (commit a55ff93)
     - 873,749 um2

The stages took the times below on four threads. The route and the ECO of
commit a55ff93 ran on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - a55ff93
     - 01925ce
   * - Route
     - 148 s
     - 75 s
   * - ECO
     - 97 s
     - 48 s
   * - Sign-off, six checks
     - not run
     - 600 s
   * - Sign-off DRC
     - 4851 s in the whole run
     - 2171 s

5 Open and Not Checked
======================

The drawn wires are heavier than the router's, so skew and insertion delay
at ss rose by 0.14 and 0.22 ns. Skew stays within its limit, and the
insertion delay was over its limit before.

The router keeps other wires at the LEF spacing from the held trunk, not at
the rule's double spacing. The finish stage counts 2,426 such places
(DRT-9801). Routing obstructions over the extra spacing left 2,515
violations that the router did not close, so they are not used.

``check_wiring`` lists 15 dead ends on drawn nets, each a met5 run end of
up to 1.6 um beyond the via of a riser that ended on a neighbouring via.
They are not opens, and sign-off's routing and parasitics checks pass.

In a first run with the fix, sign-off's parasitics check found two drawn
nets with partial parasitics, where a riser began in the middle of another
riser of the net on one met4 track. Such risers are now drawn as one path.

Sign-off LVS and the other checks of a whole run were not run on this
layout, and DRC treats the SRAMs as black boxes. With the centre-fed spine
of commit ba9d644, whose feed and spine are drawn first, the make signoff
run (release_1_0.rst) counts 0 of 216 nets breaking the rule, and the whole
sign-off, LVS and DRC among it, passes.