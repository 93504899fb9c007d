..
   ==========================================================================
   runs.rst
   Table of implementation runs
   ==========================================================================

==============
Run table
==============

Every run that decided something is listed below with the stage it reached.
Slack is at ss_100C_1v60 with the sign-off derates, and hold is the worst of
the corners that the run timed. Area is the standard-cell area without taps
and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, four windows
     - 6900941
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 783,105
     - trial_netlist.rst
   * - Trial placement, three windows
     - 0e32ff5
     - detailed placement
     - -0.092
     - -0.206
     - +0.376 (ideal clocks)
     - n/a
     - n/a
     - 819,644
     - trial_netlist.rst
   * - First whole sign-off (trial layout)
     - e1c8ff5 RTL, c9a32b9 back end
     - GDS, whole sign-off
     - +0.457
     - 0
     - +0.082 (ff)
     - 0
     - 0
     - 856,602
     - signoff_trial1.rst
   * - Placement after RTL freeze and the carry recovery
     - ab0d548
     - detailed placement
     - +0.092
     - 0
     - +0.324 (ideal clocks)
     - n/a
     - n/a
     - 823,530
     - signoff_release.rst
   * - make signoff from a clean checkout
     - 1dbbc13
     - GDS, whole sign-off, own checks
     - +0.385
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 719,954 (synthesis)
     - signoff_release.rst
   * - make signoff after the reset changes
     - a28f2b5
     - GDS, whole sign-off, own checks
     - +0.618
     - 0
     - +0.095 (ff)
     - 0
     - 0
     - 727,659 (synthesis)
     - signoff_reset.rst
   * - make signoff with the trunk drawn before routing
     - eb22227
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +0.449
     - 0
     - +0.095 (ff)
     - 0
     - 0
     - 727,659 (synthesis)
     - signoff_reset.rst
   * - Sign-off check of the eb22227 layout without the SRAM pin exception
     - a55ff93
     - GDS, sign-off parasitics, slack, electrical (60 pins over 0.04 ns)
     - +0.449
     - 0
     - +0.095 (ff)
     - 0
     - 0
     - 727,659 (synthesis)
     - sram_pins.rst
   * - Held driver chains at the SRAM address pins
     - 7e02b03
     - GDS, sign-off parasitics, slack, electrical, clocks, antenna, routing
     - +0.405
     - 0
     - +0.103 (ff)
     - 0
     - 0
     - 727,659 (synthesis)
     - sram_pins.rst
   * - Trunk held as drawn, signals on met1 to met4
     - b7b4d5b
     - GDS, sign-off parasitics, slack, antenna, routing, electrical, clocks, DRC
     - +0.575
     - 0
     - +0.121 (ff)
     - 0
     - 0
     - 727,659 (synthesis)
     - trunk_rule.rst, met5_signals.rst
   * - Centre-fed spine, trees under the gates
     - 1505e56
     - GDS, sign-off parasitics, slack, electrical, clocks
     - +0.399
     - 0
     - +0.093 (ff)
     - 0
     - n/a
     - 727,659 (synthesis)
     - insertion_delay.rst
   * - Trunk cells held in the band, taps at the inner slice edges
     - e52b264
     - GDS, sign-off parasitics, slack, electrical, clocks, antenna; routing
       failed on two met4 clearances, removed in 264c1c0
     - +0.315
     - 0
     - +0.128 (ff)
     - 0
     - 2 (sign-off routing)
     - 727,659 (synthesis)
     - insertion_delay.rst
   * - make signoff from a clean clone (release 1.0)
     - ba9d644
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +0.315
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 727,659 (synthesis)
     - release_1_0.rst
   * - SQI_WORST change, trial 2: leaves through buffers alone
     - a91587a + working tree
     - route stopped on 58 pins without access
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - release_1_1.rst
   * - SQI_WORST change, trial 3: sites under release met1 blocked
     - a91587a + working tree
     - GDS, layout tool's extraction
     - -23.844
     - -362.751
     - +0.108 (fast)
     - 0
     - 5 (router check with ordinary wires, repaired)
     - n/a
     - release_1_1.rst
   * - SQI_WORST change, trial 4: repair of the new logic to 0.2 ns
     - a91587a + working tree
     - GDS, layout tool's extraction
     - -1.856
     - -24.990
     - +0.108 (fast)
     - 0
     - 0 after repair
     - n/a
     - release_1_1.rst
   * - SQI_WORST change, trial 5: repair to 1.0 ns, partial sign-off
     - 60f2dcf
     - GDS, every sign-off check in parts
     - +0.321
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 893,260 (placed cells)
     - release_1_1.rst
   * - make signoff from a clean clone (release 1.0 and release 1.1)
     - cb96728
     - GDS of both releases, whole sign-off of each, own checks of each;
       release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF FAIL on the RTL
       comparison alone
     - +0.321 (1.1), +0.315 (1.0)
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 893,255 (1.1), 891,575 (1.0)
     - release_1_1.rst
   * - Release run of release 1.1, and its hand-off
     - cb96728
     - whole sign-off with the release bars (SIGNOFF FAIL on the RTL
       comparison alone, record 18 of 18); hand-off read back in full
     - +0.321
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 893,255
     - release_1_1.rst
   * - Release 2.0, trial 2: spare tap per slice on the spine, partial
       sign-off
     - 85f52cc
     - GDS; structure, equivalence, electrical, slack, clocks and constraints
       passed, RTL comparison failed (section 2.3 of the record)
     - +0.511
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - n/a
     - release_2_0.rst
   * - Release 2.0, trial 4: spare taps on the flop taps
     - a713de3
     - route; clocks at ss on the route's extraction (transition 0.483 ns,
       insertion 3.387 ns)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - release_2_0.rst
   * - make signoff from a clean clone (release 2.0)
     - 2d3151b
     - GDS, whole sign-off, own checks; SIGNOFF FAIL on the faults check
       alone, every own check passed
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_0.rst
   * - Release run of release 2.0, and its hand-off
     - c478465
     - whole sign-off with the release bars, SIGNOFF PASS (31 checks, faults
       13 of 13, record 20 of 20); hand-off read back in full
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_0.rst
   * - Release 2.1, trial 1: change with every input from the nearest net
       below met4
     - 984ae3c
     - metal-only change routed on met1-met3; sign-off electrical failed
       (sqi_mse[12] flop 166.8 fF, 2.139 ns)
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - Release 2.1, trials 2 to 4: spare repeaters for distant inputs
     - eb24ee1, a50ed4b
     - change, sign-off groups but DRC and LVS; every group passed but goals,
       which count the renamed spares
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - make signoff from a clean clone (releases 2.0 and 2.1)
     - eb8f5ca, e1533bb
     - release 2.0 SIGNOFF PASS (30 checks); release 2.1 SIGNOFF OPEN (30
       passed, goals open with tool rows); every own check of both passed
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - Release run of release 2.1, and its hand-off
     - cb53929
     - whole sign-off with the release bars, SIGNOFF FAIL on the two goals
       rows alone (31 checks passed, faults 12 of 12, record 20 of 20);
       hand-off read back
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - Release 2.1 rework on the working build: used spares keep their
       names, spare map read by the change and the own checks
     - 274f5d2 (code from 353b81d)
     - change, sign-off frozen and goals (11 of 11, cells 0/0/0/0), equiv
       6 of 6, RTL comparison 7 of 7 with the alarm register under its spare
       name, power 110.0 mW; own checks with the map passed and the four map
       plants failed them; GDS equal to the first form's layer by layer
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - make signoff from a clean clone (releases 2.0 and 2.1), rework
     - 274f5d2
     - release 2.0 SIGNOFF PASS (30 checks); release 2.1 SIGNOFF PASS (31
       checks, goals 9 of 9, faults 13 of 13); every own check of both
       passed
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - Release run of release 2.1, rework, and its hand-off
     - 274f5d2
     - whole sign-off with the release bars, SIGNOFF PASS (32 checks,
       faults 15 of 15, record 20 of 20); hand-off read back
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_1.rst
   * - Release 2.2 on the working build: acknowledge hold on spare_1_0 and
       spare_2_0, reset check on the final layout
     - 75730da, 93e2aed
     - whole sign-off SIGNOFF FAIL on faults alone (31 passed; two reset
       plants lacked the netlist on the clean copy), faults 11 of 11 after
       93e2aed; frozen 11 of 11, goals 9 of 9, equiv 6 of 6, RTL comparison
       7 of 7; own checks and hand-off (104 items) passed, power 109.81 mW
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_2.rst
   * - make signoff from a clean clone (releases 2.0, 2.1 and 2.2)
     - ba1d26d
     - release 2.0 SIGNOFF PASS (30 checks); release 2.1 SIGNOFF PASS (31);
       release 2.2 SIGNOFF PASS (31, goals 9 of 9, faults 11 of 11); every
       own check of the three passed, the reset check on each final layout
       included
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_2.rst
   * - Release run of release 2.2, and its hand-off
     - ba1d26d
     - whole sign-off with the release bars, SIGNOFF PASS (32 checks,
       faults 13 of 13, record 20 of 20); hand-off read back in 104 items
     - +0.398
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 873,548
     - release_2_2.rst
