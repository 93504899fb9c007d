..
   ==========================================================================
   release_2_1.rst
   Release 2.1 SQI alarm as a metal-only change
   ==========================================================================

========================================================
Run record: release 2.1, SQI alarm on release 2.0 spares
========================================================

Release 2.1 adds STATUS[1], SQI_ALARM, to the routed release 2.0 layout
with spare cells alone and raises the metal revision to 1, so REVISION reads
0x0021 (specification section 16, interface specification section 4.2).
No cell is added, removed, moved or resized. The change reconnects pins of
15 spare cells and one tie cell and routes 33 nets again on met1 to met3,
with met4, met5 and their vias held as release 2.0 has them.

Sections 1 to 10 record the first form of the change, which renamed the
spares that it used and was not signed off. Section 11 records the rework
in which every used spare keeps its name, and its closing runs, which
supersede the closing runs of section 7 and the open items of section 10.

1 Runs
======

The runs that decided the change are listed below. The trials ran in the
working build of the branch on the closing release 2.0 layout, and the
closing runs in a clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - Trial 1, the spare map of section 16.2 with every input taken from
       the nearest net below met4 (commit 984ae3c)
     - working build, release 2.0 final layout
     - routed and checked clean with ordinary wires, held layers unchanged;
       sign-off electrical check failed at ss and tt on sqi_mse[12], whose
       flop drove the whole run: 166.8 fF (limit 115.4 fF) and 2.139 ns
       of transition (limit 1.0 ns)
   * - Trial 2, sqi_mse[12] through the buf_4 of spare_4_1 (working tree
       after commit 05062fb)
     - same
     - electrical check passed; the nets of sqi_mse[13], sqi_mse[14] and
       access_write still came to 0.83 to 0.95 ns at ss; one spacing
       violation beside a held met3 patch came back in three reroutes,
       until the spot was blocked for the reroute
   * - Trial 3, inputs more than 200 um away repeated (commit eb24ee1)
     - same
     - frozen, antenna, routing, electrical, slack and clocks passed;
       equivalence 6 of 6 and RTL comparison 7 of 7 passed, without a
       second reading of the RTL; goals failed on cells_added and
       cells_removed, which count the renamed spares
   * - Trial 4, inputs more than 150 um away repeated, access_write too
       (commit a50ed4b)
     - same
     - as trial 3, with every touched net at most 0.85 ns at ss; bench,
       coverage, gate-level runs and power passed; faults 10 of 10
   * - Closing make signoff (runs eb8f5ca and e1533bb)
     - clean clone, release 2.0 part at eb8f5ca, release 2.1 part at
       e1533bb
     - release 2.0 SIGNOFF PASS (30 checks); release 2.1 SIGNOFF OPEN (30
       checks passed, goals open on the two tool rows); every own check of
       both releases passed
   * - Release run of release 2.1 (run cb53929)
     - same build
     - SIGNOFF FAIL on the goals rows alone (31 checks passed, faults 12
       of 12, record 20 of 20)
   * - Hand-off of release 2.1
     - same build, commit cb53929
     - make sqi-alarm-handoff and make sqi-alarm-check-handoff: 99 items
       passed, no listed miss; flat slacks on the hand-off SDCs within
       0.001 ns of sign-off

2 Change
========

2.1 Nets
--------

The nets that the change joins were found in the release 2.0 layout by
``eco/sqi_alarm/find_nets.py``: the address decode by simulating every net
that depends only on access, access_write and access_addr over all 1,024
input patterns, and the block inputs through the buffers and inverters that
carry them. Of the nets that carry a term, the nearest to the cluster whose
wire lies below met4 was taken. The terms are given in the table below
(build/sqi_alarm/ojai_dfe/nets.txt).

==============  ========================  ==========  ===========================================
Term            Net                       Distance    Note
==============  ========================  ==========  ===========================================
addr[3:0] = 3   _001170_                  64 um       the only net that carries it
addr[7:4] = 0   _001133_                  73 um       the only net that carries it
access, low     net2870                   83 um       3 nets carry it
access_write    u_csr_regs.access_write   195 um      repeated by spare_2_0_buf_1, 68 um from its flop
dec_valid, low  net3514                   52 um       4 nets carry it
sqi_mse[12]     net2819                   569 um      repeated by spare_4_1_buf_1, 198 um from its flop
sqi_mse[13]     net2823                   230 um      repeated by spare_3_1_buf_1, 33 um from its flop
sqi_mse[14]     net2827                   246 um      repeated by spare_3_1_buf_0, 60 um from its flop
sqi_mse[15]     net2831                   95 um
rx reset        net11063                  14 um       220 nets carry it
scan_en         net11799                  14 um       795 nets carry it
rx_rdata[1] D   _024128_                  146 um      the a22o of the hold multiplexer
chain 3 link    g_coef[22].value[4]       4 um        detour of 10.9 um through the alarm flop
revision bit 0  _001405_                  101 um      moved from LO to HI of its tie
==============  ========================  ==========  ===========================================

The copies of sqi_mse[12] to [14] and of access_write near csr_regs carry
wire on met4, so their flops' own nets were taken and given repeaters
(section 2.3).

2.2 Spare Map
-------------

The spares were reconnected and renamed as given in the specification,
section 16.2 (build/sqi_alarm/ojai_dfe/1_change.used). The renaming is
superseded by section 11, in which every spare keeps its name. The alarm flop is
spare_regs_0_flop_0, renamed u_csr_regs.sqi_alarm$_DFFE_PP0P_, the name that
synthesis gives the register of the patched RTL. Its gate spare_regs_0_gate
takes the enable on GATE and scan_en on SCE. The second flop of that gate,
spare_regs_0_flop_1, has its RESET_B on spare_regs_0_lo. Revision bit 0
drives its read net from the HI pin of its tie, and the HI net that was left
without a load is gone.

2.3 Route
---------

The 33 nets whose pins changed were routed again whole on met1 to met3, and
every other routed net was held as special wiring for the route. The touched
nets take 3,716 um of wire (1,103 um of met1, 1,359 of met2, 1,253 of met3)
and 699 vias. With every wire ordinary again the router's checker found one
metal spacing violation on met3 in trial 2::

    violation type: Metal Spacing
        srcs: net:net3514 net:net6114
        bbox = (545.4550, 446.9500) - (545.6400, 447.2500) on Layer met3

net6114 is a release net with wire on met4, so it may not be routed again.
The router held its special wire to a simpler spacing than the ordinary one
and placed net3514 beside its met3 patch three times. The spot is now
blocked on its layer for the reroute of the touched net, which then routes
clean. In the closing layout the first check found no violation. No antenna
violation was found, so no spare diode is used. No touched or rerouted net
has wire on met4 or above.

In trial 1 the flop of sqi_mse[12] drove the whole 570 um run to the cluster.
The sign-off electrical check gave::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_sqi_mse.sqi_mse[12]$_DFF_PP0_/Q 166.8 fF (at most 115.4)
    fail slew/func/ss_100C_1v60: 5 pins over; worst u_csr_regs.sqi_alarm_eco_mse_low_n/B 2.139 ns (at most 1)

Every input more than 150 um from the cluster now comes through a spare
buffer of the grid cluster nearest its flop. The worst transition at ss on
each flop's own net is given in the table below, for the first route (the
electrical check for sqi_mse[12], the path report of trial 2 for the
others, whose nets were the same) and for the closing layout
(build/sqi_alarm/ojai_dfe/reports/paths_func_ss_100C_1v60.txt). The limit is
1.0 ns.

=====================  ===========  ========
Net at its flop        First route  Closing
=====================  ===========  ========
sqi_mse[12]            2.139 ns     0.844 ns
sqi_mse[13]            0.827 ns     0.265 ns
sqi_mse[14]            0.951 ns     0.373 ns
access_write           0.837 ns     0.398 ns
=====================  ===========  ========

3 Paths of the Change
=====================

``make sqi-alarm-paths`` times every end point of the new logic on the
sign-off parasitics, one corner and mode at a time
(build/sqi_alarm/ojai_dfe/reports/paths_*.txt). The worst slack of each is
given in the table below, in ns. The block's own worst paths (section 6)
are not on these nets.

===============================================  ==========  ==========  ==========
End point                                        Setup, ss   Hold, ss    Hold, ff
===============================================  ==========  ==========  ==========
u_csr_regs.sqi_alarm$_DFFE_PP0P_/D               +9.20       +1.41       +0.45
u_csr_regs.sqi_alarm$_DFFE_PP0P_/SCD (shift)     +37.27      +1.06       +0.34
u_csr_regs.sqi_alarm$_DFFE_PP0P_/RESET_B         +8.96       +2.33       +0.87
u_csr_regs.sqi_alarm_eco_gate/GATE               +7.78       +1.96       +0.62
u_csr_regs.rx_rdata[1]$_DFFE_PP_/D               +3.08       +1.36       +0.35
u_lms_adapt.g_coef[22].value[15]$_DFF_PP0_/SCD   not shown   +0.65       +0.20
===============================================  ==========  ==========  ==========

Setup is in func, where the period is 13.333 ns, except for the scan input,
which is timed in shift. The report from the alarm flop's output shows its
worst setup path only, into rx_rdata[1] (+10.10 ns), so the setup of the
scan link out of it is not shown there. The worst setup of the change,
into rx_rdata[1], runs through the read multiplexer of release 2.0 and the
new mux2. The least hold margin, 0.20 ns at ff, is on that scan link into
the next flop of chain 3, so no spare buffer was needed for hold.

4 Causes Asked by the Review of Release 2.0
===========================================

4.1 rx_clk Skew (Q1)
--------------------

A metal-only change cannot alter the clock, so release 2.1 has the skew of
release 2.0, 0.526 ns at ss against 0.363 ns in release 1.0. Release 1.0 was
rebuilt from commit ba9d644 to compare the trees. On OpenROAD's extraction
with the sign-off via resistances its final layout gives the recorded
figures again (skew 0.363 ns, insertion 3.452 ns, transition 0.481 ns at
ss), and release 2.0's route and final layout agree within 1 ps.

The earliest sink of release 2.0 is the write clock (clk0) of the high SRAM
of detector 2, behind its write clock gate on gate tap 12. Its path is
compared with release 1.0's in the table below. Delays are at ss with the
late derate, in ns, and the arrival follows in brackets.

=============================  ============================  ==========================
Stage                          Release 1.0                   Release 2.0
=============================  ============================  ==========================
rx_clk pin and wire            0.265                         0.263
Root (clkinv_16)               0.574 (0.839)                 0.574 (0.837)
Spine east (clkinv_16)         0.615 (1.476)                 0.608 (1.467)
Delay cell                     none                          none
Gate tap 12 (clkbuf_4)         0.552 (2.046)                 0.519 (2.003)
Tree root                      clkinv_4, 0.405 (2.452)       inv_4, 0.204 (2.208)
Tree leaf                      clkinv_16, 0.295 (2.751)      inv_16, 0.240 (2.450)
Write gate (sdlclkp_4)         0.391, at clk0 3.155          0.398, at clk0 2.861
=============================  ============================  ==========================

The tap did not lose a delay cell, since it had none in either release.
The tree under it changed from clkinv_4 and clkinv_16, with the leaf 73 um
off the trunk row, to inv_4 and inv_16 in the trunk row, and the pair came
out 0.24 ns faster. Gate tap 9 behaves alike for detector 1 (2.868 and
2.880 ns). These write clocks account for only 24 ps of the 163 ps of
growth. With clkinv_4 and clkinv_16 put back on the trees of gate taps 9
and 12 as a trial on release 2.0's sign-off parasitics, the earliest sink
moves to the gated flops of u_lms_adapt.g_coef[1] on gate tap 4 at 2.886 ns,
and the skew is still 0.502 ns.

The wider cause is the tap balance at the clock tree stage. Release 2.0's
aim was 2.796 ns (release 1.0: 2.920 ns), and it left gate taps 4, 9 and 12
and flop taps 3, 6 and 14 0.11 to 0.22 ns short of it with no delay cell,
for example gate tap 4 at 2.579 ns and gate taps 9 and 12 at 2.643 ns.
Release 2.0 took 3 delay cells, all clkbuf_2, where release 1.0 took 15.
The balance accepts a delay cell only where the tap then lands within
0.02 ns past the aim, and the smallest delay steps at these taps are 0.17
to 0.23 ns (clkbuf_1 +0.173, clkbuf_2 +0.184, clkbuf_8 +0.214, clkbuf_16
+0.221, clkbuf_4 +0.234 ns at gate tap 12, on placement estimates), so a
tap short by less than about 0.15 ns keeps none. Holding the delay cells to
clkbuf_4 and smaller removed no small step and is not the cause. The late
end stayed where it was: the latest sink, u_lms_adapt.g_coef[9].value[8] at
3.387 ns, was at 3.380 ns in release 1.0. The repair, a delay step of about
0.1 ns or a looser landing window for the balance, waits for the next base
release. Why the tree builder chose inverters in the trunk row for gate
taps 9 and 12 in release 2.0 was not determined.

4.2 RTL Comparison (Q3)
-----------------------

The trigger of the comparison's optimized second reading of the RTL is not
shown in its reports. The closing release run of release 2.0 did not read
the RTL a second time: its rtl folder holds only the written readings, its
points.txt lists 777 undecided registers (none of a detector) and equals
the one of an earlier trial. The second, optimized reading happened only in
two earlier runs on the working build of release 2.0 (one failed on 60
registers, one passed with 1,698 points). Their folders keep only the
results after that reading, because each proof writes its points.txt and
prover logs again, so the first proof's counts and registers are lost. The
comparison's report and the sign-off help do not say when the second
reading runs. The comparison of release 2.1 (working build, 1,388 s) passed
7 of 7 without a second reading, with 773 registers on random runs. The
[[retimed]] entry of release 2.0 stays, as the sign-off help allows for
registers that equivalence proves.

5 Testbench
===========

The patched testbench (specification section 16.5) passes 12 of 12 runs on
the patched RTL (``make sqi-alarm-bench``, 7.9 to 10.6 s for all runs) and
fails on the release 2.0 RTL. With the default expectation every run fails
on the first REVISION read (``read 0x06 gave 0x0020, expected 0x0021``).
With ``+revision=0020``, which leaves the alarm cases alone, the runs fail
as below::

    workload: STATUS after a block at the level: STATUS read 0x0001, expected 0x0003
    workload: STATUS after a block with sqi_mse bit 12 alone: STATUS read 0x0001, expected 0x0003
    rx_reset: STATUS with the alarm set before the rx resets: STATUS read 0x0001, expected 0x0003
    reg_reset: STATUS as the first access after a reg reset: STATUS read 0x0001, expected 0x0003
    registers: read landing in cycle 14966, block in cycle 14967, csr_rdata loaded in cycle 14979:
               read 0x0001 then 0x0001, expected 0x0001 then 0x0003

The errors were 12 (workload), 6 (rx_reset), 7 (reg_reset) and 71
(registers), and 2, 2 and 1 in gaps, echo_ends and adapt, whose closing
STATUS reads now expect the alarm. An RTL variant with the alarm ORed in
after the hold multiplexer, the form that review finding R1 rejects, fails
the registers run alone with 44 errors on the same-cycle and
block-after-landing cases (``read 0x0003 then 0x0003, expected 0x0001 then
0x0003``). The printed levels of the workload run are::

    SQI_ALARM blocks below the level: sqi_mse 0, 1024, 2048, 4000, 4094, 4095, 4095, 4095
    SQI_ALARM one block at the level: sqi_mse 4095, 4096, 4095

6 Masks
=======

The GDS of release 2.1 differs from release 2.0's on the layers in the table
below (``make sqi-alarm-masks``, an XOR of the two files layer by layer in
windows round every shape that differs at the top, with every cell level
included). li1, via3, met4, via4, met5 and every base layer are unchanged.

=======  ========  ======  ==========
Layer    GDS       Shapes  XOR (um2)
=======  ========  ======  ==========
mcon     67/44     137     3.286
met1     68/20     269     125.836
via      68/44     255     5.737
met2     69/20     205     185.531
via2     69/44     133     5.320
met3     70/20     70      375.116
=======  ========  ======  ==========

The first form of the comparison counted the li1 pads of new pin vias as a
change of li1, since it compared the top cell's shapes without the cells'
own li1 under them. Compared in full, li1 is unchanged.

7 Closing Runs
==============

This section records the closing runs of the first form, which renamed the
used spares. It is superseded by section 11.3.

7.1 make signoff
----------------

``make signoff THREADS=8`` ran in a clean clone with an empty environment.
Its release 2.0 part ran at commit eb8f5ca: every stage from synthesis, the
sign-off of release 2.0 and its own checks. Before its release 2.1 part
began the clone was brought to commit e1533bb, whose commits after eb8f5ca
add the committed views of release 2.1 and change the release 2.1 fault
plants only, so the release 2.0 part stands for that commit too. The final
DEF files of both releases equal those of the working build byte for byte. The
results are given in the table below.

===================================  =====================================================
Step                                 Result
===================================  =====================================================
Sign-off of release 2.0              SIGNOFF PASS, 30 checks passed
Own checks of release 2.0            every check passed, reset edges 0 errors, revision
                                     0x0020 as built with each bit moved
Change, views of release 2.1         built, 33 nets routed again, views equal to views/
Sign-off of release 2.1 (--record)   SIGNOFF OPEN, 30 checks passed, goals open on
                                     cells_added and cells_removed (15 each)
Own checks of release 2.1            every check passed (below)
===================================  =====================================================

The own checks of release 2.1 gave, among others::

    PASS  cells_added  0 of 338154 cells
    PASS  cells_moved  0 of 338154 cells
    PASS  scan_flops  10535 flops in the netlist: 10428 in 16 chains, 107 spare, 0 in neither (limit 0)
    PASS  used_gate_spares  1 spare flops behind a used gate, 0 pins off the reset or ties that hold them at 0 (limit 0)
    PASS  chain_3  691 flops on rx_clk, 64 bits out after exactly 691 shifts
    PASS  rx_clk_skew/ss_100C_1v60  0.526 ns (limit 0.6) from g_detector[2].u_viterbi_detector.u_sram_high.u_macro/clk0 to u_lms_adapt.g_coef[9].value[8]$_DFF_PP0_/CLK
    PASS  rx_clk_insertion/ss_100C_1v60  3.387 ns (limit 3.5) at u_lms_adapt.g_coef[9].value[8]$_DFF_PP0_/CLK
    PASS  spare_balance/ss_100C_1v60  0 spare gates and flops on rx_clk take the design's sinks past the skew (0.6) or insertion (3.5) limit (limit 0)
    PASS  trunk_rule  0 of 200 clock nets above the leaves break the rule (limit 0)
    PASS  met5_signals  0 signal nets on met5 (limit 0) with 0 wire and 0 via shapes, and 200 clock trunk nets left out
    PASS  revision  read 0x06 gave 0x0021 as built
    PASS  revision  read 0x06 gave 0x0029 with metal revision bit 3 on HI
    RESET EDGES PASS: 0 errors

The goals line of the release 2.1 sign-off was::

    OPEN  goals        7 of 9 items passed, 0 s
            fail cells_added: 15 (at most 0) [open: tool: the figure counts the 15 spares that the change renames ...]
            fail cells_removed: 15 (at most 0) [open: tool: the figure counts the 15 renamed spares as removed cells ...]

The renamed cells are those of section 2.2, and the frozen check of the
same run passed every item (base layers, placement, clock tree, ports, pins,
pin order, outline, via3, met4, via4 and met5 with 0 changes).

7.2 Release Run
---------------

``signoff run signoff/ojai_dfe_sqi_alarm.toml --release`` ran on the same
build at commit cb53929, which adds the recorded figures of the make
signoff run. It gave SIGNOFF FAIL with 31 checks passed: faults 12 of 12
(the two release-only plants on the changed layout among them), record 20
of 20, DRC, LVS, the RTL comparison and timing at every corner. The release
bars admit no open item, so the two goals rows of ``signoff/pending`` fail
there::

    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_added: 15 (at most 0) [open: tool: the figure counts the 15 spares ...]
            fail cells_removed: 15 (at most 0) [open: tool: the figure counts the 15 renamed spares ...]
    PASS  faults       12 of 12 items passed, 27 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL ojai_dfe_sqi_alarm (not signed off): 31 passed; failed: goals; not applicable: lock, levels

Three attempts were weighed before the rows were written. Keeping the spare
names would meet the figures but breaks the rule of specification section
15.2 that a used spare leaves the spare pattern, on which the own clock and
scan checks rest. Listing the renamed cells under [frozen] except excuses
them in the frozen items but not in the figures. A goal on a formula of
figures cannot tell a renamed cell from a new one, since no figure counts
renames. The static drop of that run is 0.435 mV (0.024%), and its power
on the release 2.1 workload is 110.0 mW.

8 Before and After
==================

The figures of release 2.0 and release 2.1 from the closing ``make signoff``
(runs eb8f5ca and e1533bb) are given in the table below. Power is also
given on one workload, release 2.0's, which the release 2.1 layout runs
with REVISION expected as 0x0021 (``make sqi-alarm-base-power``, working
build at commit 165b3f6, whose DEF equals the closing one byte for byte).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells in the layout
     - 338,154
     - 338,154, 15 spares renamed
   * - Registers in chains, spare flops
     - 10,427, 108
     - 10,428, 107 (one behind the used gate)
   * - Setup at ss, func / shift
     - +0.398 / +6.819 ns
     - +0.398 / +6.819 ns
   * - Hold at ss / ff
     - +0.419 / +0.133 ns
     - +0.419 / +0.133 ns
   * - rx_clk skew, ss / tt / ff
     - 0.526 / 0.262 / 0.191 ns
     - 0.526 / 0.262 / 0.191 ns
   * - rx_clk insertion, ss / tt / ff
     - 3.387 / 1.686 / 1.145 ns
     - 3.387 / 1.686 / 1.145 ns
   * - Wire length
     - 3.962 m
     - 3.964 m
   * - Power, release 2.0 workload
     - 116.583 mW
     - 116.586 mW
   * - Power, own workload
     - 116.583 mW
     - 109.998 mW (release 2.1 workload)
   * - Power per SRAM (estimate)
     - 2.004 to 2.015 mW
     - 2.002 to 2.012 mW (release 2.1 workload)
   * - Masks that differ from release 2.0
     - none
     - mcon, met1, via, met2, via2, met3

The release 2.1 workload drives blocks at chosen levels after a reset of
both domains and reads STATUS in place of some random traffic, so its power
is lower, not that of the layout. On release 2.0's workload the change adds
0.003 mW.

9 Worst Paths
=============

The worst paths of each mode and corner, from the sign-off reports of
release 2.0 (run eb8f5ca) and of the release run of release 2.1 (run
cb53929), are given in the table below. Slack is in ns. Every end point is
a register pin, and none of the paths runs through the change, whose own
paths are given in section 3.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Release 2.1
     - Path of release 2.1
   * - Setup, func, ss
     - +0.398
     - +0.398
     - u_lms_adapt.g_coef[11].value[6] to g_window[0].u_echo_window.window_sum[51]
   * - Setup, func, tt
     - +4.893
     - +4.893
     - scan_in[7] to u_sqi_mse.line[19][14] (SCD)
   * - Setup, func, ff
     - +5.367
     - +5.367
     - scan_in[7] to u_sqi_mse.line[19][14] (SCD)
   * - Setup, shift, ss
     - +7.881
     - +7.881
     - rx_rst_n to u_csr_regs.u_rx_clear_sync.meta
   * - Recovery, shift, ss
     - +6.819
     - +6.819
     - rx_rst_n to u_tx_history.history[260] (RESET_B)
   * - Hold, func and shift, ss
     - +0.419
     - +0.419
     - tx_symbol[3] to u_rx_input.in_tx[3]
   * - Hold, func and shift, tt
     - +0.240
     - +0.240
     - csr_wdata[11] to u_csr_port.wdata_reg[11]
   * - Hold, func and shift, ff
     - +0.133
     - +0.133
     - csr_wdata[4] to u_csr_port.wdata_reg[4]

The hold slack at ss of release 2.1 reads 0.41916 ns against 0.41851 ns in
the release 2.0 run of the same clone, on the same path, which lies away
from the change. Both round to +0.419 ns.

10 Not Run or Open
==================

The list below was left by the first form of the change. Section 11.5 gives
the list that holds after the rework.

- Sign-off's goals cells_added and cells_removed count the 15 renamed
  spares as cells added and removed, so release 2.1 is not signed off by
  the sign-off command (SIGNOFF OPEN). The cell check stands in and finds
  no cell added, removed, moved or resized, and the frozen check finds the
  base layers and placement unchanged. The rows stand in
  ``signoff/pending`` with a reason that starts with 'tool:'.
- The trigger of the RTL comparison's optimized reading (Q3) is not shown
  in its reports (section 4.2).
- Why the tree builder put inverters in the trunk row under gate taps 9 and
  12 of release 2.0 was not determined (section 4.1). The skew stays at
  0.526 ns at ss until the next base release.
- The scan shift check shows that spare_regs_0_flop_1 is held in reset by
  its connections only. Its value is not simulated.
- No spare diode or hold buffer was needed, so that repair path of the
  change script is not exercised. The change stops instead of shrinking the
  held layers if a touched net has wire on met4, and no such net was
  needed.
- The GDS XOR takes about 12 minutes on one core and is not part of
  ``make signoff``. It ran on the working build, whose GDS files are
  streamed from DEF files equal byte for byte to the closing ones.
- Power on one workload was measured on the working build (commit 165b3f6),
  whose DEF equals the closing one byte for byte, not in the closing clone.
- The SRAM figures rest on the typical-only view and are estimates.

11 Rework: Used Spares Keep Their Names
=======================================

11.1 Cause and Fix
------------------

The first form of the change renamed every spare that it used after the
term that the spare makes, following the earlier rule of specification
section 15.2 that a used spare leaves the spare pattern. The sign-off
command identifies a cell by its instance name in every item, so it counted
each of the 15 renamed spares as one cell removed and one added, and the
goals of zero cells added and removed failed (sections 7.1 and 7.2). The
fault lay in the project's renaming rule, not in the command, and the two
'tool:' rows of ``signoff/pending`` were wrong.

In the rework every cell keeps its name. The change reconnects the same
15 spares and the same revision tie as before. A committed spare map,
``eco/sqi_alarm/spare_map.txt``, gives each used spare with its cluster,
role, term, pins and nets (specification section 16.2). The change script
and the net search read it, and the search fails where the repeaters of the
map differ from the place rule. The scan and clock checks take the used
spares from the map rather than from a name pattern and hold them to the
design's rules, and the revision check takes its expected value and the
bits that can still move from the map's revision row. The stand-in cell
check, its fault plant and the two 'tool:' rows were removed, the [frozen]
table lost its exceptions, and the goals stayed at zero. Four new fault
plants each put one bad row into the map. The hand-off carries the map,
and its read-back checks it against the packaged netlist.

The sign-off items and figures before and after the rework are given in
the table below. Before is the release 2.1 part of run e1533bb, after is
the closing ``make signoff`` of section 11.3 (run 274f5d2).

.. list-table::
   :header-rows: 1

   * - Item
     - Before (run e1533bb)
     - After (run 274f5d2)
   * - [frozen] except
     - spare_regs_0_*, the four used buffers and u_csr_regs.sqi_alarm*,
       with a reason
     - none, since no item prints a name
   * - [frozen] items
     - 12 of 12 passed
     - 11 of 11 passed (base layers, placement, clock tree, ports, pins,
       pin order, outline, via3, met4, via4, met5 with 0 changes)
   * - cells_added, cells_removed
     - 15, 15 (open with 'tool:' rows)
     - 0, 0
   * - cells_moved, cells_resized
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - 33
     - 33
   * - Goals
     - 7 of 9 passed, 2 open
     - 9 of 9 passed
   * - Faults
     - 10 of 10 (12 of 12 at the release run), with the cell check plant
     - 13 of 13 (15 of 15 at the release run), with four map plants
   * - Pending rows
     - two, both 'tool:'
     - none
   * - Verdict of release 2.1 in make signoff
     - SIGNOFF OPEN, 30 passed
     - SIGNOFF PASS, 31 passed

The four map plants and what each was seen to give are listed below.

=================================  ==============================================  ==================================
Plant                              Bad row                                         Check and failure
=================================  ==============================================  ==================================
spare_map_without_held_flop        row of spare_regs_0_flop_1 dropped              clocks, FAIL used_gate_spares
spare_map_without_used_gate        row of spare_regs_0_gate dropped                clocks, FAIL spare_gate_ties
spare_map_alarm_flop_held          spare_regs_0_flop_0 given the role held         scan, FAIL chain_list
spare_map_revision_bit_1           the moved tie given as that of bit 1            revision, expected 0x0022
=================================  ==============================================  ==================================

The power breakdown of section 11.4 fails where the instances of the
sign-off power table do not add up to sign-off's power figure, which was
seen once on a table cut to its first 150,000 rows.

11.2 Comparisons and Masks
--------------------------

Equivalence with the patched synthesis passed 6 of 6 with the alarm
register under its spare name, 10,434 of 10,434 next states proved. The RTL
comparison passed 7 of 7 and paired u_csr_regs.sqi_alarm of the patched RTL
with spare_regs_0_flop_0 without an entry. Neither name is in its
points.txt, which lists the 778 of 31,713 compare points that rest on
20,000 random cycles, all of them echo window sums. No [[retimed]] entry
was added. The comparison's folder holds two readings of the RTL. The plain
Verilog reader stopped on a while loop in a constant function of
dfe_loop.sv (line 47), and the SystemVerilog reader read it whole, in the
release 2.0 run of the same build as well.

The GDS of the rework was compared layer by layer with two others by
``eco/sqi_alarm/mask_xor.py`` in the closing build. Against the GDS of the
first form, rebuilt from commit 1a72a62 on the working build's release 2.0
layout, no layer and no instance differs::

    instances only before: 0, only after: 0
    layers that differ: none

Against the release 2.0 GDS of the same closing build, only the six mask
layers of section 6 differ (``make sqi-alarm-masks``)::

    layer    gds        shapes      xor um2
    mcon     67/44         137        3.286
    met1     68/20         269      125.836
    via      68/44         255        5.737
    met2     69/20         205      185.531
    via2     69/44         133        5.320
    met3     70/20          70      375.116
    instances only before: 152, only after: 373
    layers that differ: mcon met1 via met2 via2 met3

The components of the release 2.1 DEF equal those of release 2.0 in name,
master, place and orientation, and the closing DEF equals the working
build's byte for byte.

11.3 Closing Runs
-----------------

``make signoff THREADS=8`` ran in a clean clone of commit 274f5d2 with an
empty environment and took 95 minutes. It built every stage of release 2.0
from synthesis, signed it off and ran its own checks, then applied the
change, signed off release 2.1 and ran its own checks. ``signoff run
signoff/ojai_dfe_sqi_alarm.toml --release`` then ran on the same build at
the same commit. The results are given in the table below.

===================================  =====================================================
Step                                 Result
===================================  =====================================================
Sign-off of release 2.0              SIGNOFF PASS, 30 checks passed
Own checks of release 2.0            every check passed, reset edges 0 errors, revision
                                     0x0020 as built with each bit moved
Change, views of release 2.1         built, 33 nets routed again, views equal to views/
Sign-off of release 2.1 (--record)   SIGNOFF PASS, 31 checks passed, goals 9 of 9,
                                     faults 13 of 13; the recorded figures did not move
Own checks of release 2.1            every check passed (below)
Release run of release 2.1           SIGNOFF PASS, 32 checks passed, faults 15 of 15
                                     (the two release-only plants among them), record
                                     20 of 20, 44 minutes
Hand-off of release 2.1              make sqi-alarm-check-handoff: 104 of 104 items, no
                                     listed miss (99 views and flat runs, 5 on the
                                     packaged spare map); flat setup at ss 0.397 ns
===================================  =====================================================

The goals and frozen lines of the release 2.1 sign-off in ``make signoff``
were::

    PASS  frozen       11 of 11 items passed, 465 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 21 s
    SIGNOFF PASS ojai_dfe_sqi_alarm: 31 passed; not applicable: lock, levels, record

The own checks of release 2.1 gave, among others::

    PASS  spare_map  15 used and 1 held spares in the spare map, 0 not a spare of the layout (limit 0)
    PASS  spare_gate_ties  0 of 53 spare gates with GATE or SCE off a tie cell's LO or on the wrong clock (limit 0)
    PASS  used_gate_spares  1 spare flops behind a used gate, 0 faults against the spare map or the reset and ties that hold them at 0 (limit 0)
    PASS  scan_flops  10535 flops in the netlist: 10428 in 16 chains, 107 spare, 0 in neither (limit 0)
    PASS  chain_3  691 flops on rx_clk, 64 bits out after exactly 691 shifts
    PASS  rx_clk_skew/ss_100C_1v60  0.526 ns (limit 0.6) from g_detector[2].u_viterbi_detector.u_sram_high.u_macro/clk0 to u_lms_adapt.g_coef[9].value[8]$_DFF_PP0_/CLK
    PASS  rx_clk_insertion/ss_100C_1v60  3.387 ns (limit 3.5) at u_lms_adapt.g_coef[9].value[8]$_DFF_PP0_/CLK
    PASS  clock_transition/ss_100C_1v60  0.483 ns (limit 0.5) at rx_clk_tap_0/A over 12089 clock network pins
    PASS  trunk_rule  0 of 200 clock nets above the leaves break the rule (limit 0)
    PASS  met5_signals  0 signal nets on met5 (limit 0) with 0 wire and 0 via shapes, and 200 clock trunk nets left out
    PASS  revision  read 0x06 gave 0x0021 as built
    check-revision passed for base 0x0021 and bits 1 2 3
    RESET EDGES PASS: 0 errors

The paths of the change on the sign-off parasitics (``make
sqi-alarm-paths``) equal those of section 3 under the spare names, for
example spare_regs_0_flop_0/D at +9.20 ns of setup at ss and +0.45 ns of
hold at ff, and spare_regs_0_gate/GATE at +7.78 ns and +0.62 ns. Every
figure of sections 8 and 9 holds for the rework, whose sign-off figures
equal the recorded ones (``runs/signoff.csv`` did not change).

11.4 Power by Group and Unit
----------------------------

The power of release 2.1 on its own workload at the sign-off power corner
(tt_025C_1v80) comes from the power run of the release run (run 274f5d2),
whose total is 109.998 mW, the figure of the ``make signoff`` run as well.
The groups are those of the sign-off power report: its clock group (the
trunk, taps, trees and clock gates), its sequential group (registers, clock
pin power included), the SRAM macros, and every other cell as
combinational. The breakdown by group is given in the table below
(``make sqi-alarm-power``).

===================  ========  =======
Group                mW        Share
===================  ========  =======
Clock network        19.867    18.1%
Registers            40.759    37.1%
Combinational        37.332    33.9%
Macros (estimate)    12.040    10.9%
Total                109.998
===================  ========  =======

Of the total, 65.264 mW is internal, 44.676 mW switching and 0.058 mW
leakage. A cell is given to a unit by its name, or else by the unit of the
registers that it drives, as in the layout picture. Cells that drive
several units are shared, most of them the rx_clk trunk and spine. The
breakdown by unit, largest first, is given in the table below, in mW.

====================  =======  =========  =============  ======  =======
Unit                  Clock    Registers  Combinational  Macros  Total
====================  =======  =========  =============  ======  =======
viterbi_detector 2    1.541    6.614      4.943          4.014   17.111
viterbi_detector 0    1.267    6.742      4.968          4.020   16.997
viterbi_detector 1    1.382    6.692      4.877          4.007   16.957
shared                12.669   0.000      1.384          0.000   14.053
dfe_loop              0.940    3.432      6.246          0.000   10.619
echo_window 1         0.017    1.059      3.678          0.000   4.755
echo_window 0         0.057    0.962      3.483          0.000   4.502
echo_window 2         0.000    0.930      3.350          0.000   4.280
sqi_mse               0.553    3.136      0.532          0.000   4.222
lms_adapt             0.781    1.698      0.969          0.000   3.448
echo_subtract         0.115    2.186      0.864          0.000   3.166
decision_release      0.000    2.822      0.286          0.000   3.109
tx_history            0.432    2.348      0.041          0.000   2.820
viterbi_prepare       0.052    1.230      1.337          0.000   2.619
rx_input              0.000    0.528      0.211          0.000   0.739
csr_regs              0.040    0.277      0.052          0.000   0.368
spare cells           0.002    0.000      0.108          0.000   0.110
csr_port              0.019    0.084      0.003          0.000   0.106
reset_sync            0.000    0.019      0.000          0.000   0.019
====================  =======  =========  =============  ======  =======

The macro figures rest on the SRAMs' typical-only view and are estimates.
The spare cells draw 0.110 mW. Nearly all of it is internal power of the
unused spare clock gates, whose CLK pins are sinks of the clock trees, and
the 15 used spares draw 0.002 mW.

11.5 Not Run or Open
--------------------

- The trigger of the RTL comparison's optimized reading (Q3) is not shown
  in its reports. The closing runs hold a failed plain Verilog reading and
  a complete SystemVerilog reading (section 11.2), and whether either is
  that reading was not determined.
- Why the tree builder put inverters in the trunk row under gate taps 9 and
  12 of release 2.0 was not determined (section 4.1). The skew stays at
  0.526 ns at ss until the next base release.
- The spare balance result of the clock check takes its spare gates and
  flops from the same map-filtered lists as the tie and flop rules, which
  the two clock plants fail, but it judges clock arrivals, which no row of
  the map moves. It was therefore not seen failing on a bad row of its own.
- The scan shift check shows that spare_regs_0_flop_1 is held in reset by
  its connections only. Its value is not simulated.
- No spare diode or hold buffer was needed, so that repair path of the
  change script is not exercised.
- The XOR against the first form ran on a GDS rebuilt from commit 1a72a62
  on the working build, whose release 2.0 DEF equals the closing one byte
  for byte. The power on release 2.0's workload (section 8) was not run
  again for the rework, since the layout is unchanged.
- Releases 1.0 and 1.1 were not rebuilt for the rework. Their commits are
  unchanged.
- The SRAM figures rest on the typical-only view and are estimates.
