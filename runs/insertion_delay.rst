..
   ==========================================================================
   insertion_delay.rst
   rx_clk trunk and insertion delay
   ==========================================================================

================================================
Run record: rx_clk trunk and insertion delay
================================================

1 Starting Point
================

The make signoff run of commit eb22227 measured an rx_clk insertion delay of
3.740 ns at ss_100C_1v60 against the limit of 3.5 ns, with 0.415 ns of skew
(``make check-clocks`` on the sign-off parasitics). Its trunk ran from the
west pin to the centre of the core through two repeaters and then back out
through three binary branch levels, so a western tap sat six inverters from
a pin beside it, with up to three tree levels and a gate below. The trunk is
described in the Ojai-DFE Block Specification, section 10.1.

2 Runs
======

Each trunk below was built from the same placement through routing, ECO and
fill, and measured with ``scripts/clock_report.tcl``. The first three rows
use the sign-off command's parasitics (``signoff run ... --only
parasitics``), the others the route or ECO stage's own extraction, which
reads about 0.6 ns later on the clock (section 3). Runs marked working copy
were made from variants of ``flow/cts.tcl`` on top of commit a55ff93 that
were not kept. Figures at ss are derated by 1.155.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Source
     - Insertion ss / ff (ns)
     - Skew ss / ff (ns)
     - Limiting cause
   * - First pass: two repeaters, three branch levels, 8 slices
     - eb22227, sign-off parasitics
     - 3.740 / 1.290
     - 0.415 / 0.175
     - Six inverter stages to every tap, three tree levels below
   * - Centre-fed spine, 16 slices, no trees under the gates
     - working copy, sign-off parasitics
     - 3.427 / 1.208
     - 0.521 / 0.232
     - 464 gated clock pins at 224 ps at tt against sign-off's 150 ps
   * - Centre-fed spine, 16 slices, trees under the gates
     - 1505e56, sign-off parasitics
     - 3.494 / 1.178
     - 0.512 / 0.228
     - West spine half routed on met1 to met3 (2.5 kohm), 0.35 ns
   * - As above, with the trunk held as drawn
     - working copy, sign-off parasitics
     - 3.404 / 1.168
     - 0.391 / 0.202
     - Spine half and root at 0.48 to 0.52 ns of transition once the SRAM
       pin drivers moved the placement
   * - Two roots at the pin, trunk cells held in the mid-height row, band
       of 72 um
     - working copy, sign-off parasitics
     - 3.786 / 1.278
     - 0.472 / 0.216
     - The pin's driver gives the two root inputs 0.68 ns
   * - One root, trunk cells held in the mid-height row, band of 72 um
     - working copy, sign-off parasitics
     - 3.390 / 1.132
     - 0.434 / 0.201
     - Root 0.508 ns and east spine end 0.518 ns of transition
   * - As above, taps at the inner slice edges, met4 kept clear under the
       long runs
     - working copy, sign-off parasitics
     - 3.508 / 1.201
     - 0.386 / 0.183
     - Delay cells from the ECO's balance overshoot on the latest taps
   * - As above, feed and spine drawn first, tap balance aimed 0.08 ns
       below the latest tap, no rebalance in the ECO
     - e52b264, sign-off parasitics
     - 3.451 / 1.146
     - 0.364 / 0.135
     - Passes, with 0.480 ns of worst clock transition
   * - As above, with the tap balance aimed at the latest tap
     - working copy, sign-off parasitics
     - 3.576 / 1.189
     - 0.509 / 0.194
     - Delayed taps overshoot their aim after routing

3 Diagnosis
===========

On the sign-off parasitics a 3.2 um met5 trunk wire carries about 0.26 fF
per um. The technology LEF's plate and edge values give about 0.1, which the
plan's first budget used. The centre feed of 1,427 um loads the root with
0.44 pF and each spine half its driver with 0.42 to 0.45 pF, close to the
0.47 pF at which a clkinv_16 reaches the 0.5 ns clock transition. The layout
tool's own extraction gives the same wires 0.40 fF per um, which is why the
stage reports of the flow read the trunk about 0.6 ns later than sign-off.

The sign-off command holds clock pins to the 1.0 ns data limit, so the
0.5 ns clock limit is now an item of ``make check-clocks``. With it in
place, four causes of the misses were found and mended in turn:

- The trunk drawing took the lanes from the smallest net up, so the feed
  and spine, drawn last, found their lanes taken and ran up to 140 um away
  from the band with long risers (0.69 pF on the east half). They are now
  drawn first, and the met5 straps leave a band of 72 um at mid-height
  instead of 17.44 um.
- The legalizer moved taps up to 20 um off the trunk row, beyond a riser's
  reach of the spine lane, which then took a side run. The trunk cells are
  now held in the mid-height row.
- The ECO resized taps and took out delay cells on its own timing view,
  and each change dropped the routed wire of the spine and timed it on
  estimates. The ECO now leaves the taps as the clock tree stage set them
  and times the route on OpenROAD's extraction, as sign-off does.
- Delay cells aimed at the latest tap came out later than their aim after
  routing, and the latest of them set the insertion delay. The aim now lies
  0.08 ns below the latest tap.

A trunk of four balanced feed levels keeps every net under 0.45 pF even at
0.40 fF per um, but it adds two inverters to every tap and measured later.
A second root at the pin shares the feed's load but leaves both roots'
inputs at 0.68 ns behind the pin's driver. The centre-fed spine of the plan,
with its trunk cells held in the band, is the structure that keeps both
limits.

4 Result
========

The make signoff run of commit ba9d644 (run record release_1_0.rst)
measured the figures below with ``make check-clocks`` on the sign-off
parasitics. The latest register sits on the tap of the dfe_loop slice, and
the worst clock transition is at the input of a delay cell on the west half
of the spine.

==========  =============  ==========  =================  ===========
Corner      Insertion      Skew        Clock transition   Trunk rule
==========  =============  ==========  =================  ===========
ss          3.452 ns       0.363 ns    0.481 ns           0 of 216
tt          1.720 ns       0.190 ns    0.267 ns           0 of 216
ff          1.146 ns       0.135 ns    0.197 ns           0 of 216
==========  =============  ==========  =================  ===========

The limits are 3.5 ns, 0.6 ns, 0.5 ns and 0. The deepest path holds eight
cells from the pin, one more than the first budget allowed.
