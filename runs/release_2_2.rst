..
   ==========================================================================
   release_2_2.rst
   Release 2.2 acknowledge hold as a metal-only change
   ==========================================================================

===============================================================
Run record: release 2.2, acknowledge hold on release 2.1 spares
===============================================================

Release 2.2 mends the register handshake after a short rx reset with spare
cells of the routed release 2.1 layout and raises the metal revision to 2,
so REVISION reads 0x0022 (specification section 17, interface specification
sections 5.1 and 5.3). No cell is added, removed, moved or resized. The same
change moves the four-state reset check of every release onto the netlist
of its final layout.

1 Cause and Fix
===============

A write of H1 held through an rx_rst_n pulse of 2 to 30 ns was performed
twice when port_req rose on the second reg_clk edge after the fall, and at
reg_clk 120 ns when it rose on the first. The two sides learn of an rx reset
through separate synchronizers. The reg side's flag (u_rx_busy_sync) changes
on the second edge, so ``start`` in csr_port.sv still raised port_req there,
while the rx side had already left its short reset. Once rx_clear fell,
csr_regs.sv dropped rx_ack on the first sample of port_req low and then
captured the request. The reg side then saw the reset, dropped port_req,
took the request for unacknowledged and raised it again after the reset,
and the write landed a second time about 12 rx_clk cycles later, with the
DFE updates in between overwritten.

The fix orders the two views. csr_port gives its flag's output to csr_regs,
which takes it through a two-flop synchronizer and sets port_reset_seen when
it reads the reg side in reset and port_released when it then reads it out
of it, both cleared by rx_clear. rx_ack falls only with port_released set,
so after its reset the rx side takes no request until the reg side has
acted on the reset. A pulse shorter than the least width would not help,
since 2 ns pulses are legal.

The reset check (``make check-reset``) simulated RESET_NETLIST, which was
the synthesized netlist for release 2.0 and the patched synthesized netlist
for release 2.1. Its scan_out is the RTL's constant 0 there, so that item
could not fail, and no delivered netlist had a four-state run. The check now
reads the netlist that the scan check writes from the final layout of each
release, and a plant leaves the last flop of chain 4 without reset.

2 Runs
======

The trials ran in the working build of the branch on its release 2.1
layout, which equals the closing one, and the closing run in a clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - Change and partial sign-off (commit c252647)
     - working build
     - change routed clean; frozen 11/11, equiv 6/6, rtl 7/7, slack 45/45,
       clocks, electrical, routing, antenna pass; crossings failed, since
       its entry named the RTL's port_rx_running where the netlist has
       u_csr_port.u_rx_busy_sync.q (fixed before the commit, crossings
       6/6)
   * - Testbench on both RTLs (commit 75730da)
     - working build
     - release 2.1 RTL: ack_hold 40 errors, the other eleven runs pass;
       release 2.2 RTL: 12/12
   * - Whole sign-off of release 2.2 (commit 75730da, --record)
     - working build
     - SIGNOFF FAIL, 31 checks passed; faults 9 of 11, because the clean
       copy of both reset plants lacked the final layout's netlist that the
       command took as built (fixed in 93e2aed: faults 11/11 for release
       2.2, 9/9 for 2.0 and 14/14 for 2.1 on the same build)
   * - Own checks, hand-off and power of release 2.2 (commit 93e2aed)
     - working build
     - every own check passes; hand-off read back in 104 items with no miss;
       109.81 mW
   * - ``make signoff`` (commit ba1d26d)
     - clean clone, empty environment, THREADS=8
     - section 5

3 Testbench
===========

Run ack_hold of the patched bench holds H1 writes and reads of H1 and STEP
through rx_rst_n pulses of 2, 10.6, 17.5, 24, 31 and 40 ns, at reg_clk 40
and 120 ns (specification section 17.5). Against the release 2.1 RTL
(``make ack-hold-bench AKH_BENCH_RTL=base`` with +revision=0021 for every
run) it failed with 40 errors and the other eleven runs passed::

    ERROR 128243.5 ns ack_hold: write of H1, reg_clk 40 ns, rx reset of 2.0 ns 4.7 ns after R-1: landed by cycle 9552, 8 cycles after rx_rst_n fell and 8 before the acknowledged landing in cycle 9560 or 9561
    ERROR 130486.5 ns ack_hold: write of H1, reg_clk 40 ns, rx reset of 2.0 ns 4.7 ns after R-1: H1 0x0611, T[13] 0xff00, H2 0x0000, expected H1 - T[13] = 0x0511 and H2 = 0 for one landing

20 of the 24 writes landed early, 8 to 10 cycles before the acknowledged
landing at 40 ns and 44 cycles at 120 ns. The four that landed once were the
40 ns pulse at two of three phases and the 24 and 31 ns pulses at the latest
phase. On the release 2.2 RTL all twelve runs pass (10.7 s), every write
shows first on sqi_mse in the later of its two allowed landing cycles, and
ack_hold times 231 accesses at exactly 6 edges up and 4 down.

With the release 2.1 bench, the release 2.2 RTL failed csr_collide (2
errors) and ack_hold (16 errors), each a first access after an rx reset
acknowledged 7 to 9 edges after csr_req was sampled instead of 6, because it
waits for rx_ack to fall. The bench now times the acknowledge from the
seventh reg_clk edge after both reset pins are high (RESET_CLEAR_EDGES 7,
was 4), and interface section 4.1 says so. A read that lands twice cannot be
seen at the ports after an rx reset, since the registers that a read
restarts have just been cleared, so the reads are checked for their value
and one acknowledge only.

4 Change
========

The net search (``eco/ack_hold/find_nets.py``) finds the reg side's flag
output, rx_clear's flop output, the flop of rx_ack with its next-state net,
the scan links and the revision nets in the release 2.1 layout, and checks
that every mapped spare is free and its cluster on rx_clk::

    port_rx_running        u_csr_port.u_rx_busy_sync.q
    rx_running             u_csr_regs.u_rx_clear_sync.q
    rx_ack_flop            u_csr_regs.rx_ack$_DFFE_PP_
    rx_ack_d               _023474_
    chain_sync             2       detour 231.4 um
    chain_state            3       detour 108.3 um

The shared change script (``eco/change.tcl``) reconnected 15 spares, the
flop of rx_ack and two scan links, moved the ties of revision bits 0 and 1,
and routed 25 nets on met1 to met3 with every other net held. The check with
ordinary wires found no violation in the first round, and check_antennas
none. The GDS XOR against release 2.1::

    layer    gds        shapes      xor um2
    mcon     67/44          67        1.651
    met1     68/20         116      125.788
    via      68/44         123        2.768
    met2     69/20          61      101.103
    via2     69/44           9        0.360
    met3     70/20           4       23.669
    layers that differ: mcon met1 via met2 via2 met3

5 Closing Runs
==============

``make signoff THREADS=8`` ran in a clean clone of commit ba1d26d with an
empty environment. It built release 2.0 from synthesis, signed it off and
ran its own checks, then did the same for releases 2.1 and 2.2, each change
applied on the layout before it::

    SIGNOFF PASS ojai_dfe: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF PASS ojai_dfe_sqi_alarm: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS ojai_dfe_ack_hold: 31 passed; not applicable: lock, levels, record

Lock is not applicable because the clone has no locked limits beside it.
For release 2.2, frozen passed 11 of 11 against the release 2.1 layout and
goals 9 of 9 with 0 cells added, removed, moved and resized, the bench 16
of 16 with the new ack_hold cases, gatesim 24 of 24, faults 11 of 11, and
the RTL comparison 7 of 7 with 773 of 31,725 points on random cycles (echo
window sums, as before). Mutants passed with survivor 96, as in release 2.1.
``runs/release_2_2_signoff.txt`` holds the lines. The make ended with status
0, so every own check of the three releases passed, among them::

    PASS  dec_valid  known in 160 rx_clk cycles after reset, high in 100
    PASS  csr_ack  known in 54 reg_clk cycles after reset, ID read as 0xdf03
    PASS  scan_out  known in 160 rx_clk cycles after reset
    PASS  chain_2  692 flops on rx_clk, 64 bits out after exactly 692 shifts
    PASS  chain_3  693 flops on rx_clk, 64 bits out after exactly 693 shifts
    PASS  revision  read 0x06 gave 0x0022 as built
    RESET EDGES PASS: 0 errors

The reset check gave these three lines on the final netlist of each of the
three releases. The DEF files of releases 2.1 and 2.2 in the clone equal
those of the working build byte for byte, so the paths, masks, picture and
hand-off of the working build are those of the closing layout. On the
clone, ``make ack-hold-power`` gave 109.809 mW and ``make
ack-hold-check-handoff`` read the package back in 104 items with no miss,
the flat runs on its SDCs within 0.001 ns of the sign-off slacks.

The release run of the sign-off command on the same build (``signoff run
signoff/ojai_dfe_ack_hold.toml --release``) gave SIGNOFF PASS with 32
checks passed, faults 13 of 13 with the two plants that run only at a
release, and record 20 of 20 against the figures that make signoff wrote.

6 Before and After
==================

The table below gives release 2.1 (run 274f5d2) against release 2.2 (run
ba1d26d).

=================================================  ======================  ======================
Figure                                             Release 2.1             Release 2.2
=================================================  ======================  ======================
Writes performed twice in ack_hold (24 held)       20                      0
REVISION                                           0x0021                  0x0022
Setup at ss, func / shift (ns)                     +0.398 / +6.819         +0.398 / +6.819
Hold at ss / ff (ns)                               +0.419 / +0.133         +0.419 / +0.133
Change's own paths, setup ss / hold ff (ns)        +3.08 / +0.20           +9.41 / +0.20
rx_clk skew, ss / tt / ff (ns)                     0.526 / 0.262 / 0.191   0.526 / 0.262 / 0.191
rx_clk insertion at ss (ns)                        3.387                   3.387
Chains 2 and 3 (flops)                             690 / 691               692 / 693
Used spares (spare map of the layout)              15 and 1 held           28 and 1 held
Power on the workload at tt (mW)                   109.998                 109.809
Clock network / registers / combinational (mW)     19.867 / 40.759 /       19.880 / 40.734 /
                                                   37.332                  37.155
SRAM power per macro (mW, estimate)                2.002 to 2.012          2.002 to 2.012
Reset check input                                  synthesized netlist     final layout's
                                                                           netlist
Reset check plants                                 dec_valid               dec_valid, last flop
                                                                           of chain 4
=================================================  ======================  ======================

Each power figure is on its release's own workload, whose bench differs in
run ack_hold only, and the macro share is an estimate from the SRAMs'
typical-only view.

7 Not Run or Open
=================

- A read that lands twice after an rx reset cannot be seen at the ports,
  since the registers that a read restarts have just been cleared. The
  bench checks the reads' values and single acknowledges only.
- A pulse on rx_rst_n below the least width of interface section 5 that
  cleared the rx side's reset synchronizer but not the reg side's would
  leave rx_ack high until the next rx reset. Simulation cannot show it,
  since one net clears both synchronizers.
- A reg reset keeps its documented rule, by reasoning: port_req is cleared
  at the fall, and the rx side takes no request while it sees the reset,
  so a request can land only before the reset or in its first three cycles.
  No bench case was added for it.
- The reset check's four-state run covers 160 rx_clk cycles after one
  power-up reset, and the four new flops have no reset of their own. They
  are known there because both clocks run during the power-up reset.
- Mutant 96 survives with its written reason, and rx_clk skew at ss stays
  0.526 ns until the next base.
