=================================
Ojai-DFE Block Specification
=================================

1 Design
========

Ojai-DFE is the receive decision back end of a 1000BASE-T1 PHY (IEEE 802.3bp,
Physical Layer Specifications and Management Parameters for 1 Gb/s Operation
over a Single Twisted-Pair Copper Cable). Every rx_clk cycle it takes ten
equalized PAM3 samples and the ten local transmit symbols from the front end
on its west edge. It cancels the echo tail that the front end leaves, makes
speculative DFE decisions, decodes them again with three interleaved 3-state
Viterbi detectors and gives ten decisions with a valid bit and a per-block
squared error to the PCS on its east edge. Sign-sign LMS adapts the echo, DFE
and target taps on one lane per cycle. A four-phase register port on reg_clk
gives the host the offsets, step sizes, freeze bits, coefficients and status.

The block is one flat level, ``ojai_dfe``, in sky130hd with six
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. rx_clk runs at 75 MHz
(13.333 ns), reg_clk at 25 MHz (40 ns), and the two are asynchronous. The
latency from the input ports to the output ports is 58 rx_clk cycles for every
block.

The main sizing parameter is ``ECHO_WINDOWS`` (W below), legal from 3 to 6
and 4 by default. The transmit history holds ``HISTORY_BLOCKS`` blocks of ten
symbols, with::

    HISTORY_BLOCKS = (64*W + 9) / 10 + 1        (integer division)

which gives 21, 27, 33 and 40 blocks for W = 3, 4, 5 and 6.

Ports, registers and the handshake are specified in the Ojai-DFE Interface
Specification.

2 Conventions
=============

Symbol n of the stream is lane ``n mod 10`` of block ``n / 10``. Lane 0 is
the oldest symbol of a block and sits in the least significant bits of every
10-lane bus. A lane of width N occupies bits ``[N*i +: N]``. PAM3 symbols are
coded 2'b00 for 0, 2'b01 for +1 and 2'b11 for -1. On tx_symbol the code 2'b10
is read as 0. Decisions only ever carry the three legal codes.

Each domain has a two-flop reset synchronizer. When rx_rst_n is released
between two edges, the internal rx reset ends after the second rising edge of
rx_clk. Cycle 0 is the rx_clk period that ends with the third rising edge
after the release, and block b is the content of eq_valid, eq_sample and
tx_symbol during cycle b (sampled at the end of cycle b). Every rx-domain
counter is reset to 0 and holds c during cycle c. "Held during cycle c" means
the value a register has between the edge that starts cycle c and the edge
that ends it.

In the formulas below, x_n is the equalized sample of symbol n, s_n the
transmit symbol and a_n the DFE decision. Symbols and decisions take the
values -1, 0 and +1. A transmit symbol or decision with a negative index, or
from before the last rx reset, is 0.

3 Units
=======

The data flows west to east through the units in the table below. Each unit
is one module in its own file. The cell figures are estimates at W = 4 and
are replaced by the counts of the first synthesis.

=========================  ==============================================================  =================
Unit                       Function                                                        Cells (planned)
=========================  ==============================================================  =================
rx_input                   Input registers, zeroes the samples of invalid blocks           200
tx_history                 Shift register of the last HISTORY_BLOCKS transmit blocks       700
echo_window (x W)          Six taps at one offset for all ten lanes, adder tree            2,300 each
echo_subtract              Sum of the windows, subtracted from each sample                 600
dfe_loop                   Tail, 90 speculative slicers, decision selection                8,000
viterbi_prepare            Residual, 6-bit soft sample and slicer error                    600
viterbi_detector (x 3)     Segment memory, lookahead branch metrics, ACS, survivors        4,800 each
decision_release           Hold buffers and in-order release to the output registers       1,800
sqi_mse                    Squared error per block, aligned to its decisions               1,500
lms_adapt                  Sign-sign LMS, coefficient accumulators, host access            2,500
csr_port, csr_regs         reg_clk port registers, handshake, register file                1,000
sram_256x32                Wrapper of the SRAM macro
clock_gate                 Wrapper of sky130_fd_sc_hd__sdlclkp_4, test enable on scan_en
sync_2ff, reset_sync       Two-flop synchronizer and reset synchronizer
Total at W = 4                                                                             40,500
=========================  ==============================================================  =================

The release unit's module is named ``decision_release`` because ``release``
is a Verilog keyword.

4 Pipeline and Latency
======================

Block b enters in cycle b and moves one stage per cycle with its valid bit.
Gaps in eq_valid never stall or shift the pipeline. The schedule of block b
is given in the table below.

==================  ===============================================================================
Cycle               Step for block b
==================  ===============================================================================
b                   Ports sampled into the rx_input registers, samples zeroed if eq_valid is low
b+1                 Transmit history shifts in block b's symbols, samples delayed
b+2                 Echo window symbol selection with the offset held during b+2
b+3                 Sign-multiply by the echo coefficients held during b+3, per-window adder tree
b+4                 v = x minus the sum of the windows, registered
b+5                 DFE pre-loop with the DFE coefficients held during b+5 (section 6)
b+6                 DFE loop, decisions of block b registered
b+7                 Viterbi preparation, z, q and e registered
b+8                 LMS update, SQI, soft samples presented to the SRAM write port
14k+8 to 14k+23     Segment k written (16 blocks, both overlap blocks to both detectors)
14k+30 to 14k+57    Detector of segment k pulses seg_done once with its 280 decisions
b+57                Release loads block b's decisions into the output registers
b+58                dec_valid, dec_symbol and sqi_mse of block b on the ports
==================  ===============================================================================

The latency is therefore 58 cycles for every block, with a spread of 0. The
groups add up as in the next table, against the limit of 96 cycles.

==========================================  ========
Group                                       Cycles
==========================================  ========
Input registers and echo cancellation       5
DFE pre-loop, loop, preparation, write      4
Segment fill, read and decoding             48
Release into the output registers           1
Total (limit 96)                            58
==========================================  ========

The 48 cycles of the third group are set by the first released block of a
segment. Block 14k+1 is written in cycle 14k+9 and must be in the output
registers in cycle 14k+58, one cycle after the latest seg_done. Every later
block of the segment is released one cycle after the one before it, so all
blocks see the same delay.

Internal stage boundaries may move only where the sampling cycles above stay
exactly as stated. These are the cycles in which offsets, echo and DFE
coefficients, freeze bits and step sizes are held, the target snapshot, the
LMS update cycle and the output cycle.

5 Arithmetic
============

All arithmetic is exact integer arithmetic in two's complement. None of the
widths below can overflow.

5.1 Coefficients
----------------

Every coefficient is a 16-bit signed accumulator in Q10.6. The datapath uses
``acc >>> 6``, a 10-bit signed value (floor). The coefficients are the echo
taps E[w][k] (w < W, k = 0 to 5), the main cursor H0, the DFE taps H1 and H2,
and the tail taps T[d] (d = 12 to 19). Below, a coefficient name stands for
its datapath value unless the accumulator is named.

5.2 Echo Cancellation
---------------------

Window w uses the offset o_w held during cycle b+2 and the echo coefficients
held during cycle b+3. For symbol n of block b::

    echo_n = sum over w < W, k = 0..5 of  E[w][k] * s(n - o_w - k)
    v_n    = x_n - echo_n

v_n fits in 16 bits. The transmit history is cleared by the rx reset, so
symbols from before the reset count as 0.

5.3 DFE Decisions
-----------------

H0, H1, H2 and T as held during cycle b+5 are used for every DFE, preparation
and error term of block b. With p1 = a(n-1) and p2 = a(n-2)::

    tail_n      = sum over d = 12..19 of  T[d] * a(n - d)
    TH          = H0 >>> 1
    y_n(p1, p2) = v_n - tail_n - H1*p1 - H2*p2

    a_n = +1  if y_n > TH
          -1  else if y_n < -TH
           0  otherwise

If TH is negative and both conditions hold, +1 wins. Decisions of blocks
before the reset are 0. The tail of a lane spans two blocks. Over a block the
tail uses 17 decisions, lanes 1 to 9 of block b-2 and lanes 0 to 7 of block
b-1. Lane n takes 9 - n terms from block b-2 (none for lane 9) and, for
n >= 2, n - 1 terms from block b-1. Section 6 gives the structure that
computes this within one cycle.

5.4 Viterbi Preparation and Slicer Error
----------------------------------------

With the coefficients of cycle b+5::

    z_n = v_n - tail_n - H2 * a(n-2)
    q_n = sat6((z_n + 4) >>> 3)             sat6 clamps to [-32, 31]
    e_n = z_n - H1 * a(n-1) - H0 * a_n      16-bit signed

q_n is the 6-bit soft sample written to the detector memories. e_n is the
slicer error used by the LMS and the SQI.

5.5 Squared Error
-----------------

For block b::

    ec_n   = clamp(e_n, -127, 127)
    sqi(b) = (sum over the ten lanes of ec_n^2) >> 2

The largest value is 10 x 127^2 / 4 = 40,322, so sqi_mse fits in 16 bits. An
invalid block has sqi(b) = 0.

5.6 Adaptation
--------------

One lane is adapted per valid block, lane l = b mod 10, with n = 10b + l and
sigma = sgn(e_n) in {-1, 0, +1}. The update is computed in cycle b+8 with the
freeze bits and step exponents held during b+8, and the results are held from
cycle b+9. Each group below is updated only while its freeze bit is 0, and
every update saturates the accumulator to [-32768, 32767].

=======  ======  =====  ================================================================
Group    Freeze  Step   Update of the accumulators
=======  ======  =====  ================================================================
echo     bit 0   mu_e   E[w][k] += sigma * s(n - o_w - k) * 2^mu_e
dfe      bit 1   mu_d   H1 += sigma * a(n-1) * 2^mu_d, H2 += sigma * a(n-2) * 2^mu_d,
                        T[d] += sigma * a(n-d) * 2^mu_d
target   bit 2   mu_t   H0 += sigma * a_n * 2^mu_t
=======  ======  =====  ================================================================

The echo update uses the same symbols and offsets as block b's own echo term.
An invalid block causes no update.

A host write to a coefficient that lands in cycle t is held from t+1 and
takes the place of any LMS update of that coefficient in cycle t. A write to
OFFSET[w] in cycle t also sets E[w][0] to E[w][5] to 0 from t+1, again in
place of any update in that cycle.

5.7 Invalid Blocks
------------------

A block with eq_valid low has its ten samples replaced by 0 at the input
register. Everything else is computed for it as usual. Its transmit symbols
enter the history, its decisions feed the tails and the carry of later
blocks, and its soft samples go to the detectors. It causes no LMS update,
and its outputs are dec_valid = 0, dec_symbol = 0 and sqi_mse = 0. Block 0
is always invalid.

5.8 Viterbi Detection
---------------------

Segment k covers blocks 14k to 14k+15, which are 160 symbols at positions
p = 0 to 159 (symbol 140k + p). It is decoded by detector k mod 3 and
releases blocks 14k+1 to 14k+14 (positions 10 to 149). Only segments with
k >= 0 exist after a reset.

The target of segment k is taken from H0 and H1 (datapath values) as held
during cycle 14k+8::

    G0 = (H0 + 4) >>> 3
    G1 = (H1 + 4) >>> 3

The state is the previous symbol, with index 0 for -1, 1 for 0 and 2 for +1.
Every tie goes to the lowest index. The branch metric of position p from
state value u (symbol p-1) to symbol c is::

    d          = q_p - G0*c - G1*u
    BM_p(u, c) = min(d^2, 1023) >> 2

The squared metric is used because the absolute difference gave more errors
than the DFE alone on the link of the model's demonstration. Saturating the
square at 1023 and dropping two bits keeps every branch metric in 8 bits and
gave the same error count as the full square, because a branch with
|d| of 32 or more is never on a surviving path at a usable SNR.

Four positions are taken per step, and step i (i = 0 to 39) covers positions
4i to 4i+3. For each start state s (symbol 4i-1) and end state e (symbol
4i+3)::

    M1[c1]  = BM_4i(s, c1)
    M2[c2]  = min over c1 of (M1[c1] + BM_4i+1(c1, c2))
    M3[c3]  = min over c2 of (M2[c2] + BM_4i+2(c2, c3))
    M[s][e] = min over c3 of (M3[c3] + BM_4i+3(c3, e))

The path (c1, c2, c3) that gives each minimum is kept, with ties to the
lowest index at every stage. The path metrics start at 0 for every state and
follow::

    PM_0[s]    = 0
    PM_i+1[e]  = min over s of (PM_i[s] + M_i[s][e])

The best end state is the argmin of PM_40. Tracing back through the 40 steps
gives decisions for all 160 positions. The RTL keeps 13-bit modulo path metrics, which is enough for a spread of
4 x 255 = 1020, and a register exchange. Its results equal those of the exact
integer model.

A detector has 42 cycles per segment for 40 steps. The 27 paths between each
pair of start and end states are reduced outside the ACS, so the ACS loop
holds one three-way add-compare-select per cycle. The survivors are resolved
at the end of the segment into a 280-bit hold buffer in decision_release,
because the next segment of the same detector starts to overwrite them two
cycles later. Release reads the hold buffers in order, ten symbols per cycle.

6 DFE Loop
==========

6.1 Structure
-------------

The decision carry is the one loop of the design that must close in a single
cycle for all ten lanes. Its structure is fixed here because the cell delays
at the slow corner leave little room.

In the pre-loop cycle (b+5) each lane forms its sample minus the block b-2
tail terms and subtracts the shifted thresholds ``H1*p1 + H2*p2 + TH`` and
``H1*p1 + H2*p2 - TH`` for the nine values of (p1, p2). The terms of block b-1
lanes 0 and 1 are added in the same cycle. Those two decisions are resolved
by the first step of the selection of block b-1, about 3 ns into the cycle.
Lanes 0 to 3 of block b then have their whole tail, and their 18 signs are
taken and registered as candidates. Lanes 4 to 9 register their 18 partial
values.

In the loop cycle (b+6) lane n of lanes 4 to 9 adds its n - 3 terms from
block b-1 lanes 2 to n-2 in carry-save form, joins each partial value in one
more carry-save level and takes the 18 signs. The nine candidates of a lane
are one-hot {+1, 0, -1}. Selection runs as a serial chain of five steps from
lane 0 upward. Each step takes the two latest decisions and resolves two lanes
with a nine-way AND-OR, so lanes 8 and 9 are resolved last. The candidate of
the upper lane of a pair is composed ahead of the step from the candidates of
both lanes. No parallel prefix is used.

The in-loop sum of a lane is at most 6 x 512 = 3072 in magnitude. The partial
values are clamped to +/-3073 in the pre-loop cycle, which leaves every sign
unchanged, so the in-loop comparisons are 14 bits wide.

dfe_loop is placed as one compact region with its decision registers at its
centre. Each decision register is duplicated so that no copy drives more than 20
loads, which keeps buffer trees out of the loop.

6.2 Timing Budget
-----------------

The delays below are read from the sky130_fd_sc_hd ss_100C_1v60 Liberty at
the stated loads, which include 0.2 fF per um of local wire. The critical
path runs from a block b-1 decision through the candidate of lane 7, the
step that resolves lanes 6 and 7, and the step that resolves lanes 8 and 9.
Its stages are listed in the table below.

================================  ==============================  ==============  ============
Stage                             Cell and arc                    Load (fF)       Delay (ns)
================================  ==============================  ==============  ============
Decision register, block b-1      sdfxtp_4 CLK to Q               67.6            1.010
Term select                       a22oi_1 A1 to Y                 8.7             0.502
Carry-save levels (3)             maj3_2 A to X                   8.7             2.448
Sign, generate                    nand2_1 A to Y                  5.9             0.177
Sign, prefix levels (4)           o21ai_1 and a21oi_1 B1 to Y     6.4 to 12.7     1.492
Sign bit                          xnor2_1 A to Y                  6.8             0.439
One-hot candidate                 nor2_1 A to Y                   4.2             0.290
Composite candidate of lane 7     a222oi_1 A1, inv_2              5.3, 3.8        0.869
Nine-way select, lanes 6 and 7    a222oi_1 A1, nand3_1 A          3.1, 22.5       1.202
Two-lane step, lanes 8 and 9      and2_1, a222oi_1 C1, nand3_1    15.7 to 22.5    1.487
Cell delay                                                                        9.916
================================  ==============================  ==============  ============

The budget against the clock follows in the next table.

================================================  ===========
Item                                              Time (ns)
================================================  ===========
Clock period                                      13.333
Setup uncertainty                                 -0.400
Setup of sdfxtp_4 (data 0.57 ns, clock 0.3 ns)    -0.587
Cell delay with the 1.155 derate                  -11.453
Left for wire delay and placement                 0.893
================================================  ===========

The carry alone (a register and five steps) takes 8.30 ns, or 10.18 ns with
derate and setup. The pre-loop path from block b-1 lanes 0 and 1 into the
registers of block b takes 8.09 ns and leaves 3.0 ns after derate, setup and
uncertainty. The next table compares this structure with the two that keep
every block b-1 term in the loop, computed with the same cells and loads.
Neither of those closes.

===============================================================  ==========  ==========
Loop structure                                                   Cells (ns)  Slack (ns)
===============================================================  ==========  ==========
All block b-1 terms in the loop, one lane per selection step     13.69       -3.36
All block b-1 terms in the loop, two lanes per selection step    11.40       -0.82
Block b-1 lanes 0 and 1 ahead, two lanes per step (this design)  9.92        0.89
===============================================================  ==========  ==========

If placed timing does not leave 0.89 ns for wires, lane 2 of block b-1 is
also summed ahead. That gives 1.67 ns in the loop but cuts the pre-loop path
to 0.35 ns, so the pre-loop stage must then be placed next to the decision
registers.

7 Memories
==========

7.1 Organization
----------------

Detector d owns two macros, the "low" macro for lanes 0 to 4 and the "high"
macro for lanes 5 to 9. A block occupies one word in each. The word layout is
given in the table below.

==========  ====================================================
Bits        Content
==========  ====================================================
[6i+5:6i]   q of lane i (low macro) or lane i+5 (high macro), i = 0 to 4
[31:30]     0
==========  ====================================================

Port 0 writes 60 bits per cycle (30 per macro) during the 16 cycles of the
detector's write window. Port 1 reads. A segment uses 16 words in each macro,
and the addresses are internal to the detector. The detector never reads a
word in the cycle in which port 0 writes it, because the macro gives no
defined read data for that case.

7.2 Read Timing
---------------

The macros register their inputs at the rising edge, write at the falling
edge and give port 1 read data after the falling edge. The read data
therefore has half a cycle and is captured by flops placed next to the dout1
pins. Only a typical Liberty view exists for the macro, so the figures in the
next table are estimates. They carry the 1.155 grade derate and a further 10%
for the typical view.

=================================================  ===========
Item                                               Time (ns)
=================================================  ===========
Half period                                        6.667
Setup uncertainty                                  -0.400
clk1 to dout1, typical view at 27.6 fF             0.484
with 1.155 and 1.10 derates                        -0.615
Setup of the capture flop (sdfxtp_1)               -0.368
Clock skew between macro and capture flop (limit)  -0.600
Left (estimate)                                    4.684
=================================================  ===========

The behavioural model used in simulation gives the data 3 ns after the
falling edge. With that figure 2.3 ns would be left, so the half-cycle read
holds even if the view is optimistic by a factor of five.

7.3 Address and Mask Pins
-------------------------

The macro Liberty sets a 40 ps transition limit on addr0, addr1 and wmask0
(120 pins in total), and no kit cell meets it at ss. Each of these pins is
driven by a buf_12 or buf_16 placed next to the pin, which gives 40 to 46 ps
into the bare pin at ss. The constraints set the limit on these pins to the
value that this buffer reaches, and the pins are listed as macro pin
exceptions with that reason.

7.4 Power
---------

The typical view gives 9.59 pJ per clock edge on each port. A port clocked
every cycle at 75 MHz draws 1.44 mW. clk1 runs every cycle and clk0 is gated
to the 16 cycles of every 42 in which the detector writes, so a macro draws
about 2.0 mW, or 2.2 mW with the 10% typical-view derate (estimate). The
limit is 5 mW per macro and 30 mW for the six.

8 Clocks, Resets and Modes
==========================

8.1 Clock Domains
-----------------

All datapath, coefficient and register file flops are on rx_clk. reg_clk
clocks only the port registers and the reg_clk half of the handshake in
csr_port. Every crossing is a two-flop synchronizer on a level signal, with
the address and data held stable while the level is high. The crossings are
bounded flop to flop by a maximum delay of 13.3 ns.

8.2 Resets
----------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in every domain that uses it. The four synchronized resets are
listed in the next table.

===============  ===========  =========  ===========================================================
Reset            From pin     Clock      Clears
===============  ===========  =========  ===========================================================
rx_reset_n       rx_rst_n     rx_clk     Datapath, history, coefficients, STATUS, SQI_LAST,
                                         rx side of the handshake
reg_rx_reset_n   rx_rst_n     reg_clk    reg side of the handshake (csr_ack low)
cfg_reset_n      reg_rst_n    rx_clk     FREEZE, STEP, OFFSET, rx side of the handshake
reg_reset_n      reg_rst_n    reg_clk    Port registers, csr_rdata, reg side of the handshake
===============  ===========  =========  ===========================================================

An rx reset alone restarts the datapath and the coefficients (H0 to 0x2000,
which is 128.0, and all others to 0) and keeps the host's configuration. A
reg reset alone restores FREEZE, STEP and the offsets to their reset values
and leaves the datapath and the coefficients running. FREEZE resets to all
groups frozen, so adaptation starts only when the host clears it. The port
behaviour during and after each reset is specified in the Ojai-DFE Interface
Specification.

8.3 Modes
---------

There are two timing modes. In ``func`` rx_clk runs at 13.333 ns and reg_clk
at 40 ns, with scan_en and scan_mode held at 0. In ``shift`` both clocks run
at 40 ns (25 MHz) with scan_en and scan_mode held at 1.

Every flop is written as a plain flop in the RTL and replaced by a scan flop
in the flow. The flow stitches 16 chains. Chain 15 (scan_in[15] to
scan_out[15]) holds every reg_clk flop, and chains 0 to 14 hold the rx_clk
flops, with lengths within 1% of each other. Chains never cross a clock
domain, so no lockup latches are needed. scan_out is tied to 0 in the RTL
and driven by the stitched chains in the netlist.

With scan_mode at 1 the reset synchronizers pass the reset pins straight
through, so the tester controls every reset. The SRAM chip selects csb0 and
csb1 are held at 1 in scan_mode to keep the macros idle.

8.4 Clock Gating
----------------

Every clock gate is a ``clock_gate`` wrapper around sky130_fd_sc_hd__sdlclkp_4
with scan_en on its test enable, so every gate is transparent in shift. The
gated groups are listed in the next table.

===============================  ==============================================
Group                            Enable
===============================  ==============================================
SRAM clk0 of each macro          Write window of its detector (16 of 42 cycles)
LMS coefficient accumulators     Update of its group, host write or clear
Configuration registers          Write strobe of the register
===============================  ==============================================

The read clocks, the survivor registers and the decision registers are not
gated. A gate drives at most 24 flops and is cloned for larger groups, which
keeps every gate a leaf of the clock tree. The limit follows from the
Liberty. sdlclkp_4 reaches the 0.5 ns clock transition at 105 fF, and a
scan flop's clock pin with its share of wire is about 4 fF.

9 Floorplan
===========

9.1 Outline
-----------

Utilization is the standard-cell area of the synthesized netlist plus the
macro area, over the core area, and is 46% at the floorplan. The outline is a
2:1 rectangle with its long side east-west. The planned figures at W = 4 are
derived below. They are replaced at RTL freeze by the measured cell area.

=====================================  ==================================
Item                                   Planned value
=====================================  ==================================
Cells                                  40,500 at about 13 um2
Cell area                              0.527 mm2
Macro area (6 x 479.78 x 397.5 um)     1.144 mm2
Total                                  1.671 mm2
Core area at 46%                       3.632 mm2
Core, 2:1                              2,695 x 1,348 um
=====================================  ==================================

9.2 Placement
-------------

The west third (about 900 um) holds rx_input along the west edge, then
tx_history, the echo windows, dfe_loop, viterbi_prepare and lms_adapt. The
register port logic is at the south edge of the west third. The unit cells
of the west third use about 0.32 mm2 of its 1.21 mm2, which leaves room for
the wide buses between the units.

The east two thirds hold three detector columns, each one macro wide
(480 um), with 60 um channels between them. The three columns and two
channels take 1,559 um of the 1,797 um. The rest holds the channel on the
west side of the first column and decision_release with the output registers
at the east end. A column has one macro in a north row in orientation MX and
one in a south row in R0. The two rows and two outer channels of at least
60 um take 915 um of the height, which leaves a middle band of about 433 um.
The macro pins then face the following places:

* dout1, clk1, addr1[0] and csb1 face the middle band, where the detector
  logic and the read capture flops are placed.
* din0, wmask0, clk0, addr0[0] and addr1[7:4] face the outer channels.
* addr0[7:1], web0 and csb0 face the west side channel, and addr1[3:1] the
  east side channel.

The write registers and the read address drivers are placed in the channels
next to their pins.

9.3 Pins
--------

Signal pins are on met3 on the west and east edges and on met2 on the south
edge, placed in bus order by query. The west edge carries 122 signal pins
(eq_valid, eq_sample, tx_symbol, rx_rst_n), the east edge 37 (dec_valid,
dec_symbol, sqi_mse) and the south edge 78 (the register port, reg_rst_n and
scan). rx_clk enters on the west edge at mid-height on a met5 pin at trunk
width, and reg_clk on the south edge on a met4 pin at trunk width.

10 Clock Tree and Power Grid
============================

A trunk for rx_clk runs east along the middle band on met5 at twice the
minimum width and spacing. Branches on met4 under the same rule reach the
west region, each detector column and the outer channels. reg_clk gets a
small tree at the south edge under the same rule. Every clock net above the
leaf buffers follows the trunk rule on both clocks, and leaf buffers, clock
gates acting as leaves and everything below them use the default rule. The
trunk is buffered, because one clkbuf_16 cannot drive 2.7 mm within the
0.5 ns clock transition. The targets on rx_clk are a skew of 0.6 ns and an
insertion delay of at most 3.5 ns. A script of the project counts the clock nets
above the leaves that break the trunk rule, and the count must be 0.

The power grid uses the met1 rails, met4 vertical straps and met5 horizontal
straps. A macro grid joins each macro's met4 vccd1 and vssd1 pins to met5.
The met5 straps leave a gap along the clock trunk. Signals are routed on met1
to met4 only, and met5 carries only power and the clock trunks. Static IR
drop is at most 2% of the supply on each rail.

11 Constraints and Port Budgets
===============================

Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% OCV on cells and nets, early and late. At the slow
corner cell delays take a further 10% late derate for aging and a 150 C
junction, 1.155 in total. The uncertainty is 0.4 ns for setup and 50 ps for
hold. The maximum transition is 1.0 ns on data nets and 0.5 ns on clock
nets. Port delays count from the mean clock arrival at the registers, so the
insertion delay is not charged to a port.

The port budgets in the table below leave the internal share after the
external delay and the setup uncertainty. Every port connects to a register
at its edge, so the internal path is a buffer and a short wire.

=======================================  =============  ===============  =====================  =======
Ports                                    Period (ns)    External (ns)    Internal share (ns)    Mode
=======================================  =============  ===============  =====================  =======
eq_valid, eq_sample (in)                 13.333         5.3              7.633                  func
tx_symbol (in)                           13.333         6.7              6.233                  func
dec_valid, dec_symbol, sqi_mse (out)     13.333         5.3              7.633                  func
csr_* (in and out)                       40.0           20.0             19.6                   func
scan_in, scan_out, scan_en, scan_mode    40.0           20.0             19.6                   shift
=======================================  =============  ===============  =====================  =======

The largest internal path is an output register to its pin across the last
few microns of the east edge, about 1.5 ns with derate, so every port keeps
more than 4.5 ns. The reset pins and the register port crossings are bounded
flop to flop by a maximum delay of 13.3 ns.

12 Echo Reach and Size
======================

A window covers six consecutive delays, and its offset runs from 0 to
64W - 6, so the echo reach is 64W symbols. One symbol is 1.333 ns at
750 MBd. The history must hold lane 0's oldest tap, 64W - 1 symbols back,
which sets HISTORY_BLOCKS. The cell figures scale the estimate of section 3
by 2,300 cells per window, 26 cells per history block and 71 cells per LMS
coefficient. They are estimates, and the count of the first synthesis
replaces them.

===  ===============  ===========  ===========  =================  ============  ================
W    Reach (symbols)  Reach (ns)   Offset max   History (blocks)   Cells (est.)  Core at 46% (um)
===  ===============  ===========  ===========  =================  ============  ================
3    192              256.0        186          21                 37,600        2,665 x 1,332
4    256              341.3        250          27                 40,500        2,695 x 1,348
5    320              426.7        314          33                 43,400        2,726 x 1,363
6    384              512.0        378          40                 46,300        2,755 x 1,378
===  ===============  ===========  ===========  =================  ============  ================

13 Verification
===============

The testbench plays the cases of the bit-true model and compares dec_valid,
dec_symbol and sqi_mse with it in every checked cycle. Some mutants of the
sign-off mutation runs survive because no output can change with them. They
are listed in the table below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Read enable of a detector's high macro held at 1
     - The added reads fall between segments and in the steps whose four
       samples all come from the low macro, and no output uses their data.
   * - Survivor source kept between segments instead of being set back to
       its own state
     - After the last step all three survivors hold the same decisions, and
       the next segment sets every source before its first use.
   * - Survivor source of state 0 or +1 not set to the best end state
     - Only the survivor of state -1 goes to the hold buffer.
   * - seg_done of a detector held at 1
     - The hold buffer then reloads in every cycle, but the next segment
       writes each position only after that position has been released.
   * - Last-step flag of a detector without its reset
     - rx_clk runs during a reset, so the flag is cleared on the first edge
       while the stages after it are still held in reset.
   * - DFE decisions enabled during the warm-up after a reset
     - The reset clears the samples and the coefficients, and the first
       edge fills the stages ahead of the loop with zeros, so every warm-up
       decision is 0, as in the model.
   * - Held port address and data reloaded in every reg_clk cycle
     - The rx side takes them only at capture, and the host holds them
       until csr_ack rises.
   * - SRAM write select that ignores scan_mode
     - It changes the macro pins in shift only.
