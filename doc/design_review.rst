===========================
Ojai-DFE Design Review
===========================

1 Review
========

The plan was reviewed once by reading, against the customer requirements
only. The review worked concrete cases through the plan for ordinary
operation, limits, errors and mode changes, and recomputed its budgets. Each
finding was raised with a failing case, and the plan was then changed.

The covering runs are named as follows. A bench run is a run of the
testbench (``+test=NAME``), and it compares the decisions, valid bits and
squared errors with the model in every checked cycle. Placed timing is the
trial netlist run record. Sign-off checks are those of the sign-off command,
and the project's own checks are make targets.

2 Findings
==========

The findings are listed in the table below with their severity, the change
that was made and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Lane 9 of block b takes all eight tail terms from block b-1. With the
       terms, four carry-save levels, a 12-bit sign and a four-level prefix
       ahead of the carry select, the loop needs 14.6 ns with derate against
       12.93 ns. The planned 10.5 ns had not been taken from the Liberty.
     - High
     - Block b-2 terms, echo and thresholds are added one cycle ahead, and
       only block b-1 terms stay in the loop. Selection is a serial one-hot
       chain from lane 0 upward with no prefix network. Retiming the terms
       of the early lanes of block b-1 is the named fallback, since taken
       (section 3).
     - Trial netlist run record, section 3 (placed loop path at ss). Sign-off
       timing. Every bench run.
   * - R2
     - Lane 0 of block b needs symbols 10b-19 to 10b-12, which are lanes 1
       to 8 of block b-2. A tail built from the previous block alone gives
       lanes 0 and 1 no tail and drops taps on lanes 2 to 8.
     - Medium
     - The specification states the 17-decision window (block b-2 lanes 1
       to 9, block b-1 lanes 0 to 7) and which terms are inside the loop.
     - Bench run tail_taps (cases tail12 and tail19, a single tap at delay
       12, then at 19, every lane checked)
   * - R3
     - Segments of 160 symbols that start 140 symbols apart share 20
       symbols, not 10. A design built on 10 writes 15 blocks, and its last
       decoded block holds samples of an older segment.
     - Low
     - Segment k is blocks 14k to 14k+15. Neighbours share two blocks,
       written to both detectors, 10 symbols at each end are discarded and
       blocks 14k+1 to 14k+14 are released.
     - Bench run workload (every block released once and in order over
       4,000 cycles)
   * - R4
     - A detector ends a segment about 44 cycles after it starts and begins
       to overwrite its survivors three cycles later, while releasing 140
       decisions takes 14 cycles.
     - Medium
     - A 280-bit hold buffer per detector in decision_release. Survivor
       registers and read clocks are not gated.
     - Bench runs workload and gaps (case survivor_paths, which keeps the
       three survivors apart to the segment end)
   * - R5
     - A read completes on rx_clk, rx_rst_n pulses, and the reg_clk
       acknowledge synchronizer still raises csr_ack with cleared data. The
       held request is then performed again, and its acknowledge can answer
       the next request.
     - High
     - rx_rst_n is synchronized into reg_clk and clears the handshake there.
       csr_rdata is a reg_clk register. No csr_ack while either domain is in
       reset, and a request held through a reset is performed and
       acknowledged once after it.
     - Bench runs rx_reset, reg_reset and csr_collide (resets between
       request and acknowledge on reads and writes, both resets
       overlapping, access right after each reset). ``make check-reset``
   * - R6
     - csr_wdata went straight to an rx_clk register, so its 20 ns input
       delay exceeded the 13.3 ns crossing bound by 6.7 ns. csr_rdata came
       from an rx_clk flop with a 20 ns output delay.
     - High
     - Every port of the register interface has a reg_clk register at the
       south edge, and the crossing bound applies flop to flop.
     - Sign-off timing (register port budgets in func) and the sign-off
       crossings check
   * - R7
     - With freeze resetting to 0 and the configuration cleared by rx_rst_n,
       the LMS adapts for about 200 cycles on default offsets before the
       host can program them, and every rx reset loses the host settings.
     - Medium
     - The configuration is reset by reg_rst_n only, FREEZE resets to all
       groups frozen, and an offset write clears its window's six
       coefficients.
     - Bench runs rx_reset (configuration kept, coefficients cleared),
       reg_reset, offset_change and csr_collide (an offset write clears its
       own window only)
   * - R8
     - A one-cycle eq_valid drop in cycle 14k+5 either shifts later symbols
       by one cycle or feeds invalid samples into decisions, depending on
       whether segments count symbols or cycles.
     - Medium
     - Segments, detector rotation and release count cycles. Every block
       keeps the same latency, dec_valid repeats eq_valid, and an invalid
       block has zero samples and no LMS update.
     - Bench run gaps (a one-cycle drop at each of the 14 segment phases)
   * - R9
     - sdlclkp_4 reaches the 0.5 ns clock transition at about 105 fF, or 28
       flops. Gate groups of 100 to 960 flops need buffer trees below the
       gate, whose nets are above the leaves and break the trunk rule.
     - Medium
     - A gate drives at most 24 flops and is cloned for larger groups. Every
       clock net above the leaves follows the trunk rule on both clocks.
     - ``make check-clocks`` (trunk-rule count)
   * - R10
     - The macro Liberty sets a 0.04 ns transition limit on addr0, addr1 and
       wmask0 (120 pins), and a buf_16 at ss gives about 46 ps into the bare
       pin.
     - Medium
     - A strong buffer next to each pin, repair against a run-time view
       with a 0.08 ns limit, and the pins listed as macro pin exceptions
       with that reason. Replaced by the fix of F4 (section 6).
     - Sign-off electrical check
   * - R11
     - addr1[7:4] sit on the write edge and addr1[3:1] on the side edge, 314
       to 397 um from the middle band, behind macro blockages on met1 to
       met4.
     - Medium
     - The read address drivers are placed in the outer and side channels
       next to their pins, and the specification states which pins face
       where.
     - ``make check-floorplan`` (pin sides, macro orientation). Trial
       netlist run record, section 2 (placed timing at ss)
   * - R12
     - The rx_clk and reg_clk port nets run to the first clock buffers and
       are above the leaves, but were planned on met3 and met2 at default
       width.
     - Medium
     - rx_clk enters on a met5 pin and reg_clk on a met4 pin, both at trunk
       width, and the reg_clk tree follows the same rule.
     - ``make check-clocks`` (trunk-rule count), ``make check-floorplan``
       and ``make check-met5``
   * - R13
     - At four windows and offset 250, the last tap of lane 0 lies 264
       symbols back in a history of 256 symbols.
     - Low
     - The history is the reach rounded up to whole blocks plus one block
       (270 symbols at four windows, 210 at three), and offsets run from 0
       to 64W - 6.
     - Bench run echo_ends (cases echo_low and echo_high, and a stress case
       with the windows at offsets 0 and 186)
   * - R14
     - The unit table summed to 40,600 cells while the floorplan used
       38,000.
     - Low
     - One figure, 40,500 cells at four windows, was used in both places
       until the first synthesis replaced it.
     - Trial netlist run record, section 1. The specification now uses the
       synthesized counts in the unit table and the outline.

3 Changes After the Review
==========================

Three later changes altered the architecture. They are listed in the table
below with the case that motivated each and the runs that cover it. Section 4
gives the result of their review.

.. list-table::
   :header-rows: 1
   :widths: 5 25 40 30

   * - ID
     - Change
     - Case
     - Covered by
   * - C1
     - ECHO_WINDOWS from 4 to 3. Echo reach 192 symbols, history 21
       blocks, offsets 0 to 186.
     - The first synthesis gave 89,401 logic cells at four windows, far
       above the planned 38,000. Three windows gave 81,187, and the
       smallest accepted count is the nearest to the requirement.
     - Trial netlist run record, section 1. Bench runs echo_ends (offsets
       0 and 186) and registers (ID 0xDF03, offset clamp at 186)
   * - C2
     - Squared branch metric min(d^2, 1023) >> 2 in 8 bits, path metrics
       modulo 2^13.
     - On the link of the model's demonstration at 14 dB, the absolute
       difference gave more errors than the DFE decisions (446 against
       368). The saturated square gave 246, a third fewer than the DFE.
     - ``python3 model/demo.py --snr 14``. Every bench run, with the
       detector decisions equal to the model
   * - C3
     - DFE loop with block b-1 lanes 0 to 2 summed in the pre-loop cycle
       (the fallback of R1), nine shared thresholds, and a selection chain
       that resolves one lane per step from a one-hot state of the two
       latest decisions.
     - The derived budget of the planned loop, with lanes 0 and 1 summed
       ahead and two lanes per step, left 0.893 ns for wires and kept six
       block b-1 terms and four carry-save levels in the loop for lane 9.
     - Trial netlist run record, section 3 (placed loop path with +0.232 ns
       at the carry register) and ``make place`` (+0.100 ns at the decision
       register of lane 9). Sign-off timing. Bench run tail_taps and every
       other bench run

4 Review of the Changes
=======================

The changes C1 to C3 were reviewed by reading, against the requirements and
the specification only, in the same way as the plan. No fault was found in the
widths, the modulo comparison, the tie rules or the block schedule. The
findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The loop's placed slacks (+0.077 to +0.232 ns) were read with ideal
       clocks. A launch-to-capture skew of 0.1 ns between the lane 4 and
       lane 9 decision registers takes the worst to 0.
     - High
     - The loop is timed with the propagated tree and extracted parasitics
       at every corner, which the requirement asks for in any case.
     - Sign-off slack (setup/func/ss_100C_1v60)
   * - D2
     - A carry register with no bit or several bits set (an upset, or a scan
       load without a reset) keeps the one-hot chain in that state, so every
       later decision is wrong until an rx reset.
     - Medium
     - A registered one-hot check returns the carry to the two-zero state a
       cycle later, outside the loop path (RTL change after freeze, commit
       ab0d548).
     - A forced upset of the carry in a unit simulation recovers within two
       blocks. No port shows the carry, so the bench can't inject it
   * - D3
     - The echo reach of three windows (192 symbols) leaves about 78 symbols
       for the front end's latency on a 15 m link with its far connector.
       Eight rx_clk cycles of front-end latency put that reflection out of
       reach, where four windows (255 symbols) still reached it.
     - Medium
     - None in this block. The reach follows the window count, which the
       requirements tie to size, and the alignment of offset 0 to the line is
       set by the front end. The limit is stated in the integration notes of
       the interface specification.
     - Bench runs echo_ends (offsets 0 and 186)
   * - D4
     - The branch-metric stage has no recorded slack, and an estimate from
       the placed unit costs leaves about 0.9 ns.
     - Low
     - The detector stages are timed with the whole block.
     - Sign-off slack
   * - D5
     - The specification did not state which cycle's tail coefficients the
       in-loop terms use.
     - Low
     - The in-loop terms use the coefficients held during cycle b+5, registered
       with the pre-loop values. The specification states it.
     - Every bench run, with decisions equal to the model while the LMS
       adapts (workload, adapt)


5 Second Review of the Plan
===========================

A second review by reading, against the requirements and the plan, worked
resets of one domain through the register port and the configuration
registers. Each case was then run as a directed test on the design as it
stood. The cases that held are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - FREEZE, STEP and the offsets sit on rx_clk but were reset by a reset
       that asserts asynchronously. With the link running and adaptation
       on, reg_rst_n falling just ahead of an rx_clk edge dropped the enable
       of the coefficient clock gates inside their latch window, and changed
       the offset select of the echo pipeline inside its setup window. RTL
       simulation and timing analysis show neither.
     - High
     - The configuration registers, the handshake and the reg side's
       acknowledge state see each reset only through a second two-flop
       stage and use it as a synchronous clear, with the clock gates
       enabled by the clear. The port data and the rx read data keep their
       values through a reset of the other domain, because either can still
       be captured for two cycles after it.
     - ``make check-reset-edges`` (pulses of each reset at ten phases of
       rx_clk). Bench runs csr_collide and ack_hold
   * - E2
     - A reg reset returned the offsets to their reset values but kept the
       echo coefficients, so each window applied coefficients adapted at
       another offset, with adaptation frozen, until the host wrote them.
       The host sequence of freeze, offset write and unfreeze was already
       handled, because the clear is part of the clock-gate enable.
     - High
     - The synchronous reg reset clears E[w] of every window with the
       offsets. The specification and the model state it.
     - Bench run echo_clear
   * - E3
     - An rx reset cleared csr_ack while the host still held csr_req after
       seeing it, and the held request was then sent again. The host
       dropped csr_req, saw csr_ack already low and raised the next request,
       which took the repeated access's acknowledge and data.
     - High
     - An rx reset drops port_req but keeps csr_ack and csr_rdata until
       csr_req falls, and the access is not repeated. The rx side holds
       rx_ack high from its reset until it sees port_req low, so an
       acknowledge under way at the reset is never taken for a later
       request. Requests not yet acknowledged are performed after the reset.
     - Bench runs ack_hold and csr_collide

6 Review of the First Full Pass
===============================

The landed repository of the first full pass (make signoff of commit
eb22227, SIGNOFF PASS with three misses in the own checks) was reviewed by
reading the records, the flow and the constraints against the requirements,
and the kit's ss_100C_1v60 tables were read for F4. The findings are listed
in the table below. The run records named in the last column hold the
figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - rx_clk insertion delay 3.740 ns at ss against 3.5. A western tap
       beside the pin sat six inverters from it, with up to three tree
       levels and a gate below, and the three attempts listed as open were
       variants of that one trunk.
     - High
     - Centre-fed spine (G1), budgeted stage by stage from the tables at
       the loads of the sign-off parasitics (specification 10.1).
     - ``make check-clocks`` at ss, tt and ff. Run record
       insertion_delay.rst
   * - F2
     - 6 of 279 drawn trunk nets ended with more than 5 um of met3. The
       router moved them for signal wires that crowded met3 and met4 near
       their pins, although their wires had no fault of their own.
     - High
     - The drawn nets are made special nets for every detailed route, so
       the router treats them as fixed metal, and the stage stops if one
       comes back changed.
     - ``make check-clocks`` trunk count. Run record trunk_rule.rst
   * - F3
     - The detailed router had met5 as its top layer for every net, and
       its antenna cure bridged net673 (a scan enable into a clock gate
       beside an SRAM) on met5.
     - Medium
     - Signals are routed with met4 as the top layer. Antennas are cured
       by diodes, or by a buffer outside the halo beside an SRAM.
     - ``make check-met5``, sign-off antenna. Run record met5_signals.rst
   * - F4
     - The 120 SRAM address and mask pins were excused from the macro's
       0.04 ns limit because no kit cell reaches it, which holds for
       buffers but not for a clkinv_16 fed by a clkinv_16.
     - Medium
     - A held chain of buf_12 and two clkinv_16 beside each switching pin.
       The timer converts the kit's 20-80% slews to the macro's 10-90%
       scale. The exception and the run-time view with 0.08 ns are gone.
       The 60 tied pins need no driver.
     - Sign-off electrical. Run record sram_pins.rst
   * - F5
     - 83,445 logic cells against the requirements' estimate of about
       38,000, with about 22,000 cells between the flat count and the sum
       of the units alone unexplained.
     - Low
     - The planned size is corrected to the measured flat count and given
       by unit. Kept registers account for most of the difference
       (specification 3).
     - Synthesis count in the README and the specification
   * - F6
     - Both SDC files sourced the sign-off command's helper by an absolute
       path and read a variable that the sign-off run sets.
     - Medium
     - The grade set-up is a set of scripts that the SDC and the flow
       source. ``make handoff`` writes a stand-alone SDC for each mode and
       corner with the mean register arrival written in.
     - ``make check-handoff``
   * - G1
     - A spine cut into segments driven in series makes every tap beyond
       a cut a stage later and inverted, about 0.5 ns at ss.
     - High
     - One inverter at the pin feeds the centre, where two inverters drive
       the west and east halves, and every tap hangs on the spine.
     - ``make check-clocks`` skew at ss, tt and ff. Sign-off hold in func
       and shift
   * - G2
     - The first budget priced each stage at 0.30 to 0.35 ns and the gate
       at 0.5 ns.
     - Medium
     - The stages are priced at their real loads (specification 10.1).
       The gates stay sdlclkp_4 and are kept from timing repair. They drive
       their flops through a tree where sign-off's 150 ps at tt asks for
       it, so the deepest path has eight cells.
     - ``make check-clocks`` at ss
   * - G3
     - The macro measures slew from 10% to 90%, the kit from 20% to 80%,
       so 0.04 ns at the macro is about 0.03 ns in the kit's tables.
     - Medium
     - The timers convert between the scales, checked on a small netlist
       against a hand value (specification 7.3).
     - Sign-off electrical. Run record sram_pins.rst

7 Review of the rx_clk Trunk
============================

The centre-fed spine was reviewed by one reviewer who had no part in it,
given the requirements and the changed specification section 10.1. The
reviewer worked the cases below from the kit's tables and confirmed them on
a trial layout of the trunk with sign-off parasitics. The findings were
fixed before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - T1
     - Transition of the trunk stages at ss. The root gives 0.474 ns and
       the east half 0.460 ns at its far tap. The west half had no met5
       run, so its loads saw 0.57 to 0.77 ns through 2.5 kohm of met1 to
       met3.
     - Fault, high
     - Every net above the leaves is drawn and held (F2), and the flow
       stops when one is not.
     - ``make check-clocks`` trunk count, sign-off electrical
   * - T2
     - Clock pin transition at tt. 464 flops behind the LMS gates of 16
       flops saw up to 224 ps against sign-off's 150 ps.
     - Fault, high
     - The gates drive their flops through a tree again.
     - Sign-off clocks check
   * - T3
     - Tap balance on placement estimates left 0.46 ns between the tap
       means after routing.
     - Fault, medium
     - The ECO balances the taps on OpenROAD's extraction of the route,
       as sign-off extracts.
     - ``make check-clocks`` skew at ss, tt and ff
   * - T4
     - Insertion delay at ss. The budget added up to 3.54 ns on the
       deepest path, against 3.427 ns measured with a west half off met5.
     - Fault, medium
     - Held met5 west half (T1). The margin is given in the run record.
     - ``make check-clocks`` at ss
   * - T5
     - Four SRAM write-clock gates had been sized down to sdlclkp_1 by
       timing repair.
     - Fault, low
     - The gates are kept from timing repair.
     - Sign-off electrical
   * - T6
     - Skew at ss, tt and ff, gated against ungated flops, and the scaling
       of the delay cells across corners. 0.521, 0.331 and 0.232 ns.
     - Holds
     - None
     - ``make check-clocks`` at ss, tt and ff
   * - T7
     - Hold at ff in func and shift between scan neighbours on different
       taps or on a gate and a tap. Worst pair 0.243 ns of skew against at
       least 0.247 ns of margin on a direct hop, hold slack +0.104 ns.
     - Holds
     - None
     - Sign-off slack, hold in func and shift. ``make check-scan``
   * - T8
     - SRAM clocks. clk0 at most 0.281 ns and clk1 0.192 ns on the macro's
       scale, half-cycle read setup +4.894 ns (estimate).
     - Holds
     - None
     - Sign-off slack and electrical
   * - T9
     - reg_clk. 78 sinks in three levels, 0.713 ns at ss, its nets above
       the leaves on met4 and met5 only.
     - Holds
     - None
     - ``make check-clocks`` trunk count, sign-off slack
   * - T10
     - Polarity. Every one of the 10,345 rx_clk clock pins sees an even
       number of inversions from the pin.
     - Holds
     - None
     - ``make check-clocks`` at ss

8 Review of Release 1.0
=======================

Release 1.0 (commit ba9d644) was reviewed after its sign-off. The findings
are given in the table below. H1 to H3 are fixed in release 1.1, and H4 is
kept for the next base release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - H1
     - The integration notes said in one section that rx_clk missed the
       insertion limit and that the register arrivals were not recorded,
       and in others that no target was open and that each hand-off SDC
       gives the arrival. The reg_clk row came from an older layout on the
       router's parasitics, with no typical figure.
     - Fault, medium
     - The integration notes describe release 1.1, with every figure from
       its own sign-off parasitics at each corner, reg_clk at ss, tt and
       ff, and the arrival that each hand-off SDC writes.
     - Integration notes of release 1.1, each figure naming its run
   * - H2
     - The hand-off SDC counted the port budgets from the mean register
       arrival, while the signed-off SDC counts from the register nearest
       the mean, so flat hold at ff read 0.141 ns against 0.128 ns.
     - Fault, low
     - Each hand-off SDC writes the early and late arrival of the reference
       register that sign-off measures from, per clock and corner, and
       names it. Each flat run is compared with the sign-off run of its own
       mode and corner.
     - ``make check-handoff`` on release 1.1, no listed miss
   * - H3
     - The release record gave the worst slacks but not the paths.
     - Fault, low
     - The release record names the worst setup path at ss and the worst
       hold paths at ss and ff in each mode, with the stage that dominates.
     - Run record of release 1.1
   * - H4
     - The layout carries no spare cells, so every functional change needs
       new cells in the base layers.
     - Closed in release 2.0, medium
     - None in release 1.1, whose change is all-layer by plan. Release 2.0
       places 54 spare clusters (specification section 15).
     - ``make checks`` and the run record of release 2.0

9 Review of the Release 1.1 Change
==================================

The SQI_WORST change was reviewed before its RTL by one reviewer who had no
part in the patch, given the requirements, the plan of the change and the
changed sections 4.1, 4.2, 5 and 6 of the interface specification. The
reviewer worked the cases cycle by cycle at the nominal clocks. J1 to J3
came from the review of the plan, K1 to K6 from this review. The
specification was corrected for every fault before the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - J1
     - A read of SQI_WORST that lands in the first three rx_clk cycles
       after reg_rst_n falls is not acknowledged but restarts the register.
       The read performed again after the reset returns only the blocks
       since the first landing, so the value is lost.
     - Fault, high
     - The one-window rule is stated for traffic without resets, and the
       case is stated in interface sections 5.2 and 5.3.
     - reg_reset run, reads landing in each of the three cycles
   * - J2
     - Copying the whole cone of the read data register adds about 300
       cells and leaves the old multiplexer dead.
     - Fault, high
     - One OR term per bit ahead of the register, and only the cones of
       the sixteen flops and the sixteen terms are copied.
     - Sign-off frozen and goals of release 1.1, equivalence with the
       patched netlist
   * - J3
     - Sixteen new sinks on one leaf can take the insertion delay over
       3.5 ns.
     - Fault, medium
     - At most four new flops to a leaf, chosen by their latest sink at ss
       (plan section 14.3).
     - ``make sqi-worst-checks`` clocks at ss, tt and ff, sign-off clocks
   * - K1
     - A reg reset that falls after a read of SQI_WORST has landed but
       before csr_ack is seen also loses the value, and the held request
       is performed twice.
     - Fault, medium
     - Interface sections 5.2 and 5.3 give the whole window and say that
       such a request is performed twice.
     - reg_reset run, reset falling 4 to 12 rx_clk cycles after port_req
       rises, 18 reads
   * - K2
     - "Unchanged" by a reg reset read as frozen, while the register keeps
       taking valid blocks through the reset.
     - Fault, low
     - Interface section 5.2 says that it is not cleared and keeps taking
       blocks.
     - reg_reset run
   * - K3
     - A read held through an rx reset is performed again before any valid
       block reaches the ports, so it always returns 0, which the text did
       not give.
     - Fault, low
     - Interface section 5.3 gives the value 0 and says that every block
       from before the reset is lost.
     - rx_reset run
   * - K4
     - After scan shift without an rx reset, SQI_WORST keeps the shifted
       value through any traffic until it is read.
     - Fault, low
     - Interface section 5 requires both resets after shift, as at
       power-up.
     - None, a rule for the user
   * - K5
     - A window without a valid block reads 0, as does a window of
       error-free blocks and address 0x05 of release 1.0.
     - Fault, low
     - Interface section 4.2 says so, and that software tells the releases
       apart by the chip revision.
     - workload run, a window with no block
   * - K6
     - The reset tables of the plan and of the integration notes did not
       list SQI_WORST.
     - Fault, low
     - Both tables list it.
     - None, documents
   * - K7
     - Traffic with gaps, a read in the cycle of a valid block,
       back-to-back reads, the first access after each reset, writes to
       0x05, the latency and the port budgets.
     - Holds
     - None
     - workload, registers, rx_reset and reg_reset runs
   * - K8
     - Chain balance. Sixteen flops in two chains give 1.2%, so they need
       at least three chains.
     - Holds, with the condition met
     - The change spreads them over four chains (0.87%).
     - ``make sqi-worst-checks`` scan, plan section 14.3

10 Review of Release 1.1
========================

Release 1.1 (layout of commit cb96728) was reviewed after its sign-off. Its
findings are given in the table below and are answered in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - M1
     - The RTL comparison of release 1.1 fails 60 path metric registers of
       an unchanged detector after the sign-off command re-reads the
       patched RTL in optimized form. The record did not give the conflict
       limits of the two proofs or the merge of the detector's registers.
     - Fault of the record, low
     - None for release 1.1. Release 2.0 carries SQI_WORST in its RTL and
       is synthesized anew. Its first comparison failed the same way in
       another detector, because the comparison's optimized reading of the
       RTL names a detector's run-time indexed lookahead arrays by memory
       word. Those arrays stand under [[retimed]] with that reason, and the
       comparison passes (run record of release 2.0, section 2.3).
     - Sign-off rtl check of release 2.0
   * - M2
     - Two control mutants (read_enable_high of a detector's high macro
       stuck at 1, survivor_source after best_state stuck at 0) survived
       the sign-off draw since release 1.0 without a test.
     - Fault, medium
     - Neither can change an output, and section 13 of the specification
       gives the written proof of each. The variant of the second that
       forces the final-step source to state -1 does change the decisions,
       and the gaps run kills it. Draws with seeds 3 and 4 left survivors
       that got three new tests (reset_start, the reg release timing and
       rail_steps) or a written reason.
     - Mutant run record of release 2.0 (``runs/mutants_2_0.rst``)
   * - M3
     - The power of releases 1.0 and 1.1 was compared on two workloads.
     - Fault of the record, low
     - The run record of release 2.0 gives the power of both layouts on
       one workload, or states the difference.
     - Run record of release 2.0
   * - M4
     - The worst shift-mode setup path ended at an antenna diode, since
       the bound on the reset inputs has no end point.
     - Fault of the record, low
     - The record names the worst register endpoint as well.
     - Run record of release 2.0
   * - M5
     - Every landing that the bench resolved fell in the later of the two
       rx_clk cycles that interface section 4.1 allows.
     - Fault, low
     - The registers run shifts the design's reg_clk 0.7 ns ahead of or
       0.1 ns behind the bench's, so that reads land in both cycles, and
       prints the count of each (6 and 6). The survivors of mutant draws
       with other seeds get better tests.
     - Registers run (+landings), mutant run record of release 2.0
   * - M6
     - Release 1.1's utilization was measured on a netlist that was not
       laid out.
     - Fault, low
     - Utilization counts the synthesized netlist with the spare cells of
       the layout (plan section 9.1).
     - ``make check-utilization`` on release 2.0

11 Review of the Release 2.0 Change
===================================

The plan of release 2.0 was reviewed first, which gave N1 to N3. The change
was then reviewed before its RTL by one reviewer who had no part in it,
given the requirements, the plan and the changed sections 4 to 6 of the
interface specification and sections 8, 10.1 and 15 of this specification.
The reviewer worked reads of SQI_WORST and REVISION among other accesses,
each reset alone in traffic, scan shift and capture with the spare and tie
cells present, the return from shift, a later metal-only change that uses a
spare flop, its gate and a few gates beside csr_regs, and a metal change of
one revision bit. P1 to P9 came from that review. The specification was
corrected for each of them before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - N1
     - Spare flops whose clocks are tied low leave all clock work to a
       later change, which can neither add a clock cell nor draw a trunk
       net through routed signals.
     - Fault, high
     - Each spare gate is a sink of its region's clock in the base layers,
       balanced and drawn under the trunk rule, with GATE and SCE tied low
       and both spare flops on its GCLK (section 15.3).
     - ``make check-clocks``, trunk rule, spare listing of the run record
   * - N2
     - REVISION does not tell release 1.0 from release 1.1, which both read
       0 at 0x06.
     - Fault, medium
     - Interface section 4.2 gives a probe with SQI_WORST and SQI_LAST
       (see P4).
     - Registers run, probe in traffic
   * - N3
     - Editing rtl/ after release was read as failing the lock check.
     - Rejected
     - The lock holds only the limits. Release 2.0 is a new base, not an
       ECO.
     - CI lock check on the changed RTL
   * - P1
     - New gate taps for the spare gates of slices without a design gate
       load the spine halves, whose worst clock transition was 0.481 ns
       with 48 ps of insertion in hand.
     - Fault, high
     - The spare gates of a slice hang on a small spare tap (clkbuf_4,
       2.1 fF input against 7.5 fF for a gate tap), or on a delay cell of
       the clkdlybuf4 family ahead of it. On the gate tap of the slice
       they made its gated flops 0.2 ns later in a trial. The spine loads,
       transition and insertion are costed from the release 2.0 layout
       (section 15.3).
     - ``make check-clocks`` at ss, sign-off clocks and electrical
   * - P2
     - A spare flop's clock latency was neither defined nor measured, and
       a spare gate balanced as a flop would make its flops a gate delay
       late.
     - Fault, medium
     - A spare gate is balanced as a design gate, at its clock pin plus
       the mean gate delay. The clock report times the spare flops with
       GATE set to 1 by case analysis and holds them to the design's
       range and limits.
     - ``make check-clocks`` at ss, tt and ff, spare listing
   * - P3
     - Nothing kept the layout from folding the revision ties into the
       read logic, and no netlist test moved a bit.
     - Fault, medium
     - The tie cells and their nets are kept in synthesis and in every
       layout stage, and revision_ties takes the metal revision as a
       parameter that a metal change updates. A netlist test moves each
       bit from LO to HI in a copy of the final netlist and reads 0x06.
     - ``make check-revision`` on the final netlist, one copy per bit
       (0x0021 to 0x0028), and on unchanged copies, where it fails
   * - P4
     - The read that told release 1.0 from 1.1 failed around resets and
       after an earlier read of SQI_WORST by other software.
     - Fault, medium
     - Interface section 4.2 gives a probe that reads SQI_WORST, then
       SQI_LAST until it changes to a nonzero L, then SQI_WORST again, and
       states that a reset inside the probe voids it.
     - Registers run: the probe in traffic, and voided by an rx reset and
       by a reg reset, each repeated
   * - P5
     - The sign-off configuration lists nothing for the spare cells, whose
       outputs are constant and whose flops have no RTL partner.
     - Holds, checked
     - The sign-off runs of the release 2.0 layout passed every check with
       no entry for the spare cells.
     - Release run of release 2.0
   * - P6
     - A later metal-only change had no rules of its own and would fail
       the base checks once it uses a spare.
     - Fault, medium
     - Section 15.2 gives the layers that such a change may alter, the
       renaming of a used spare, the reset of a spare flop and the
       sign-off of the change. No trial change was made.
     - None yet, a rule for a later change
   * - P7
     - The wording of the base revision, of the REVISION row of the
       concurrent-request table and of a held SQI_WORST read after an rx
       reset was inexact.
     - Fault, low
     - Bits 7:4 hold the major release number, a metal change moves one
       net for every changed bit, the REVISION row says that the read
       changes no register, and the rx reset row holds at the nominal
       clocks.
     - Registers run
   * - P8
     - Sections 8.3, 8.4 and 9.1 described a design without spares.
     - Fault, low
     - They state the spare flops, the spare gates and the utilization
       with the spare cells.
     - ``make check-utilization``, ``make check-scan``
   * - P9
     - The order of spare insertion and chain stitching was not fixed.
     - Fault, low
     - The spares are created after the scan stitch (section 15.2).
     - ``make check-scan``, the spare flops listed apart
   * - P10
     - Reads of SQI_WORST and REVISION among other accesses, writes to
       0x05 and 0x06, each reset alone with a read held through it, the
       first access after each reset, scan shift and capture with the
       spare and tie cells, the return from shift, a spare flop and gate
       used by a later change, a metal change of one revision bit,
       utilization and power.
     - Holds
     - None
     - Bench runs, ``make checks``

12 Review of the Release 2.1 Change
===================================

Release 2.0 was reviewed as built, which gave Q1 to Q3, and the plan of
release 2.1 was reviewed before the change, which gave R1 and R2. The
changed specification (interface sections 4 to 6 and sections 15 and 16 of
this specification) was then reviewed before the RTL, model and testbench
patches by one reviewer who had no part in the change, given the
requirements and the plan. The reviewer worked STATUS reads landing with and
without a qualifying block, a qualifying block in each cycle between a
landing and the load of csr_rdata, writes to 0x03, each reset alone in
traffic with the first access after it, a reg reset that voids a read, scan
shift and capture with the alarm flop in chain 3 and the return to func,
the second flop of the used gate and the metal change of revision bit 0, and
checked the spare map against the release 2.0 layout. S1 to S4 came from
that review, and the specification was corrected for each before the
patches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - Q1
     - rx_clk skew at ss rose from 0.363 ns (release 1.0) to 0.526 ns
       without a stated cause.
     - Fault, medium
     - The cause is given in the release 2.1 run record. The tap balance
       of release 2.0 left gate taps 4, 9 and 12 and flop taps 3, 6 and 14
       0.11 to 0.22 ns short of its aim with no delay cell, because each
       was short by less than the smallest delay step (0.17 ns), and the
       trees under gate taps 9 and 12 came out 0.29 ns faster. A metal-only
       change cannot alter the clock, so the repair waits for the next
       base.
     - Run record of release 2.1, clock paths of both releases
   * - Q2
     - Mutant 93 and the SRAM select mutants of seeds 3 and 4 survived
       with written reasons where a test exists.
     - Fault, medium
     - Testbench assertions on the SRAM read enables outside each
       detector's read window and on the macro selects with scan_mode
       held.
     - SRAM pin checks of the testbench's macro model; mutant draws of the
       default seed and seeds 3 and 4 (runs/mutants_2_0.rst)
   * - Q3
     - The trigger of the RTL comparison's optimized re-reading was not
       stated.
     - Open, low
     - The signed-off release 2.0 comparison did not re-read the RTL. The
       re-reading happened only in earlier runs on the working build, and
       their reports keep only the results after it, so the trigger is
       not shown. The run record says so.
     - Run record of release 2.1
   * - R1
     - A term of the alarm ORed into the data net of rx_rdata[1] stays live
       after the landing, so a block that arrives while the acknowledge
       crosses changes the read data.
     - Fault, high
     - The bit enters the read value in the landing cycle only (section
       16.1), and the RTL patch writes it in the read multiplexer.
     - Registers run (+landings): 27 trials with a block 1 to 14 cycles
       after the landing, in both landing cycles, on the RTL and, through
       sign-off's gate-level runs, on the release 2.1 netlist
   * - R2
     - The second flop of the used gate fails the release 2.0 clock and
       scan rules whatever the gate is named.
     - Fault, medium
     - The flop stays a spare, with RESET_B on the cluster's LO tie, and
       the checks list it as a spare flop behind a used gate (section
       16.2).
     - ``make sqi-alarm-checks``, clock report and scan check
   * - S1
     - The only nets below met4 that carry sqi_mse[12] start at its flop
       about 560 um east of the cluster, which then drives the whole run
       at over 1 ns of transition.
     - Fault, medium
     - The bit comes through the buf_4 of cluster spare_4_1 (section
       16.2). The first route without it failed the electrical check at
       2.1 ns.
     - Sign-off electrical check of release 2.1; workload run with each of
       bits 12 to 15 alone and 4,095 against 4,096
   * - S2
     - "Every qualifying block is reported by exactly one read" is broken
       by a voided read and by an rx reset.
     - Fault, low
     - Interface section 4.2 states the rule for traffic without resets.
     - reg_reset run, STATUS reads voided 6 and 9 cycles after port_req
   * - S3
     - The second flop of the used gate had no pass rule, and the release
       2.0 fault plants of the spare rules edit cells that release 2.1
       renames.
     - Fault, low
     - The rule is stated in section 16.2. The plants of release 2.1 use
       cluster spare_2_1, and one more plant puts RESET_B of the flop back
       on HI.
     - Faults of the release 2.1 sign-off configuration
   * - S4
     - The revision check expected 0x0020 with one bit moved, which does
       not fit the release 2.1 netlist.
     - Fault, low
     - The base value is a setting of the check, 0x0021 for release 2.1,
       with bits 1 to 3 moved (section 16.4).
     - ``make check-revision`` on the release 2.1 final netlist

S3 and P6 (section 11) assume that a used spare is renamed. That rule is
superseded by section 13 (U1), and a used spare now keeps its instance name.

The cases below held. Each is covered as given.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case and outcome
     - Covered by
   * - A STATUS read at c without a qualifying block returns the alarm held
       during c, which is 0 from c+1. With a qualifying block at c it
       returns the old alarm, and the next read reports the block. 4,095
       does not qualify and 4,096 does.
     - Bench cases on the RTL and the release 2.1 netlist, against the
       model
   * - The mux form of section 16.1 gives the same data as the OR form,
       since release 2.0 reads bit 1 at 0x03 as 0.
     - Sign-off equivalence and RTL comparison of release 2.1
   * - A write to 0x03 leaves the alarm to the block of its cycle.
     - Bench case, with and without a block in the same cycle
   * - The address decode is a full 8-bit compare of two existing decode
       nets.
     - Bench reads of 0x13, 0x43, 0x83 and 0x07 with the alarm set
   * - An rx reset clears the alarm with STATUS[0], and the first access
       after it reads 0. A reg reset alone keeps the alarm.
     - rx_reset and reg_reset bench runs
   * - The gate's SCE on scan_en makes the alarm flop shift in chain 3,
       which grows to 691 flops, and both resets after shift clear it.
     - Scan check and shift simulation of every chain on the release 2.1
       netlist
   * - No clock net changes, and the alarm flop arrives inside the range
       of the design's sinks.
     - ``make sqi-alarm-checks`` clock report at three corners
   * - Revision bit 0 needs one pin moved to the HI net of its tie, and
       0x06 then reads 0x0021.
     - Registers run on the release 2.1 netlist, ``make check-revision``
   * - met4, met5, via3 and via4 are held, and antenna holds on the new
       nets.
     - [frozen] check with the held layers, GDS XOR by layer, sign-off
       antenna check

13 Review of Release 2.1
========================

Release 2.1 was reviewed as built at commit 1a72a62, from its run record,
sign-off excerpt and configuration, the pending rows, the change script and
its make files, the README and the layout picture. The findings are given in
the table below and are answered in release 2.1 itself.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Case
     - Verdict
     - Fix or reason for none
     - Covered by
   * - U1
     - The change renamed the 15 spares that it uses (spare_regs_0_nor2_0
       became u_csr_regs.sqi_alarm_eco_mse_high_n, for example). Sign-off
       names a cell by its instance name in every item, so it counted each
       renamed spare as one cell removed and one added (cells_added 15,
       cells_removed 15) against goals of 0. Two pending rows gave the
       command as the cause, and a cell check that matched cells by master
       and place stood in for the two figures. The renaming was the
       project's own rule (specification section 15.2), so the fault lay
       in the rule and not in the command.
     - Fault, high
     - Used spares keep their instance names (specification section
       15.2). The committed spare map gives each used spare with its term,
       pins and nets, and the change script and the own checks read it
       (specification section 16.2). [frozen] lists no exception and the
       goals stay at 0. The pending rows, the cell check and its fault
       plant are gone.
     - ``make signoff`` of release 2.1 (run 274f5d2, SIGNOFF PASS, cells
       added, removed, moved and resized all 0), its release run (SIGNOFF
       PASS) and the four plants with a bad spare map row (specification
       section 16.4), each seen failing in both runs
   * - U2
     - The README gave release 2.0 as commit c478465 and the branch head,
       and release 2.1 as the branch head. The head moves, so neither entry
       named the commit that the release is built from.
     - Fault, low
     - The README names a fixed commit for each release and the command
       that rebuilds it.
     - Release table of the README
   * - U3
     - In the layout picture of release 2.1 the legend label
       DECISION_RELEASE ran into CSR_REGS and VITERBI_PREPARE into
       LMS_ADAPT, so those units could not be told apart.
     - Fault, low
     - The legend spaces its columns by the longest label, with as many
       columns as the die width holds (``scripts/unit_picture.py``).
     - The committed picture ``runs/layout_spares_2_1.png``
