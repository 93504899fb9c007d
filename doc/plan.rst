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

The main sizing parameter is ``ECHO_WINDOWS`` (W below), legal from 3 to 6.
The design is built with W = 3, the smallest accepted count, which was chosen
after the first synthesis (section 12). The transmit history holds
``HISTORY_BLOCKS`` blocks of ten symbols, with::

    HISTORY_BLOCKS = (64*W + 9) / 10 + 1        (integer division)

which gives 21, 27, 33 and 40 blocks for W = 3, 4, 5 and 6. At three windows
the echo reach is 192 symbols and each offset runs from 0 to 186.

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
is one module in its own file.

=========================  ==============================================================
Unit                       Function
=========================  ==============================================================
rx_input                   Input registers, zeroes the samples of invalid blocks
tx_history                 Shift register of the last HISTORY_BLOCKS transmit blocks
echo_window (x W)          Six taps at one offset for all ten lanes, adder tree
echo_subtract              Sum of the windows, subtracted from each sample
dfe_loop                   Tail, 90 speculative slicers, decision selection
viterbi_prepare            Residual, 6-bit soft sample and slicer error
viterbi_detector (x 3)     Segment memory, lookahead branch metrics, ACS, survivors
decision_release           Hold buffers and in-order release to the output registers
sqi_mse                    Squared error per block, aligned to its decisions
lms_adapt                  Sign-sign LMS, coefficient accumulators, host access
csr_port, csr_regs         reg_clk port registers, handshake, register file
sram_256x32                Wrapper of the SRAM macro
clock_gate                 Wrapper of sky130_fd_sc_hd__sdlclkp_4, test enable on scan_en
revision_ties              One sky130_fd_sc_hd__conb_1 per metal revision bit
sync_2ff, reset_sync       Two-flop synchronizer and reset synchronizer
=========================  ==============================================================

The release unit's module is named ``decision_release`` because ``release``
is a Verilog keyword.

3.1 Size
--------

The requirements give the size as about 38,000 cells, which was an estimate.
W is at its smallest accepted value, so the planned size is the measured one,
82,419 logic cells in the flat synthesized netlist of release 2.0 at W = 3
(make synth, commit 14f29d0). The netlist holds 83,077 standard cells with
10,427 registers and 719,723 um2 of cell area beside the six macros. Logic
cells are all standard cells except buffers and tie cells, and they include
inverters, registers and clock gates. Nothing was added to the design or
removed from it to move the count.

Release 2.0 adds SQI_WORST and REVISION to csr_regs (section 15.1). The
sixteen SQI_WORST flops with their compare and read logic take csr_regs from
716 to 807 logic cells, and REVISION adds the four tie cells of
revision_ties, which are not logic cells. The whole flat netlist is
synthesized again, so it moves by more than the change. The units outside
csr_regs come out 1,117 logic cells smaller than in release 1.0, and the
totals fall as given in the table below.

=====================  =====================  =====================  ========
Figure                 Release 1.0, a55ff93   Release 2.0, 14f29d0   Change
=====================  =====================  =====================  ========
Logic cells                           83,445                 82,419    -1,026
Standard cells                        84,049                 83,077      -972
Registers                             10,411                 10,427       +16
Buffers                                  602                    652       +50
Tie cells                                  2                      6        +4
Cell area (um2)                      727,659                719,723    -7,936
=====================  =====================  =====================  ========

The spare cells of section 15.2 are not part of the size. They are added in
the layout after global placement, apart from the RTL, and no synthesized
netlist holds them.

3.2 Cells by Unit
-----------------

Only registers, clock gates, SRAM macros and the four revision tie cells keep
their hierarchy path in the flat netlist (10,471 of the 83,077 standard
cells). Every other cell has a generated name and is counted with the unit
whose named cells it drives, through other such cells. A cell that drives
several units goes to the one among them that also feeds it, and the
remaining ones are counted as shared. ``scripts/unit_picture.py`` makes this
count with ``--table`` and shades the layout picture by the same rule. At
commit a55ff93 a synthesis of the same design that kept each unit's border
but optimized across it gave the same number of cells of every type, and the
same count for every unit except dfe_loop, lms_adapt and csr_regs, whose 512
border cells it left at the top level with the shared ones.

The count by unit of commit 14f29d0 is given in the table below. The
synthesized columns come from ``--netlist`` on the synthesized netlist, and
the Layout column gives the logic cells of the unit from ``--def`` on the
final DEF of the same commit (section 3.4). Logic cells include the
registers, clock gates and inverters of their row. The revision tie cells lie
inside csr_regs, so the script counts them there as tie cells, which no
column lists. The csr_regs row thus stands for 817 cells, namely 807 logic
cells, 6 buffers and the 4 ties.

The Alone column is the unit synthesized by itself at W = 3 with the
settings of the flow (section 3.3). It was measured for release 1.0 at commit
a55ff93 and was not run again for release 2.0. Its csr_regs figure is
therefore the logic of release 1.0, without SQI_WORST and REVISION, and its
total is that of release 1.0.

======================  ===========  =========  ===========  =======  =========  =========  ========
Unit                    Logic cells  Registers  Clock gates  Buffers  Inverters  Alone      Layout
======================  ===========  =========  ===========  =======  =========  =========  ========
rx_input                        224        122            0        2          1        223       225
tx_history                      402        402            0        0          0        420       411
echo_window (x 3)            18,015        528            0      276      1,308     15,078    18,540
echo_subtract                 1,253        464            0        0        235      1,214     1,265
dfe_loop                     12,862        802            0      144      1,338     12,007    13,627
viterbi_prepare               2,505        279            0       10        201      2,144     2,649
viterbi_detector (x 3)       37,644      5,229            6       63      4,509     35,380    38,912
decision_release              2,394        916            0       24         20      2,236     2,500
sqi_mse                       1,807        861            0        1        106      1,844     1,909
lms_adapt                     4,176        618           29      108        456      4,168     4,594
csr_port                        132         74            0        0          4        128       136
csr_regs                        807        124            5        6         84  292 (1.0)       899
reset_sync (x 4)                  8          8            0        0          0         12         8
Shared                          190          0            0       18         94          -       877
Spare cells                       -          -            -        -          -          -     1,134
Total                        82,419     10,427           40      652      8,356     75,146    87,686
======================  ===========  =========  ===========  =======  =========  =========  ========

The spare cells are not design cells and appear only in the layout. Each of
them drives nothing and is fed only by its cluster's tie cell or, for the
spare clock gate, by a spare tap above the units (section 15.3), so the rule
finds no unit for it and the script counts it as shared. The table takes
them out of Shared by their ``spare_`` names. Their row holds the 1,134 logic
cells of the 54 clusters (108 flops, 54 clock gates, 162 inverters and 810
other gates), and the clusters also hold 108 buffers and 54 tie cells. The
design itself has 86,552 logic cells in the layout.

The detectors hold 46% of the logic cells of the synthesized netlist, the
echo windows 22% and dfe_loop 16%. The three windows have 5,902 to 6,088
cells each and the three detectors 12,540 to 12,562. Each detector keeps 27
three-way compare-selects of lookahead, 36 branch metrics, about 650
pipeline flops and 840 survivor flops behind 3:1 multiplexers, and its two
macros are not counted.

3.3 Unit Runs and the Flat Count
--------------------------------

The first unit counts (trial netlist run record, section 1) add up to 67,178
cells for nine units at W = 4. The flat netlist at W = 4 held 89,401 logic
cells, about 22,000 more, and the flat count at W = 3 is 16,267 above them.
Those unit runs had free registers and their own constraints. They were
repeated at commit a55ff93 and then changed one setting at a time up to the
flat build, as given in the table below. Each change is measured against the
step before it, and the split depends on the order of the steps.

====  ==============================================================  ===========  ========
Step  Build                                                           Logic cells  Change
====  ==============================================================  ===========  ========
1     Nine units of the first count alone, free registers, W = 4           68,582
2     The same at W = 3                                                    64,105    -4,477
3     With rx_input, tx_history and the reset synchronizers                64,760      +655
4     Registers kept by name and polarity, as in the flow                  75,146   +10,386
5     All units in one run, unit borders kept, design constraints          79,170    +4,024
6     Flat (make synth)                                                    83,445    +4,275
====  ==============================================================  ===========  ========

The unit runs of steps 1 to 4 use a 13.333 ns clock (40 ns for csr_port),
the setup uncertainty and derates of the functional constraints, and 1.0 ns
at every port. Step 1 gives 1,404 cells (2.1%) more than the first count.
Three windows take one echo window out and shrink lms_adapt, echo_subtract
and csr_regs (step 2). The units that the first count left out add 655 cells
(step 3).

Register keeping is the largest step. The flow keeps every register by name
and polarity so that the RTL comparison of sign-off can follow the netlist.
The register count hardly moves (10,376 free, 10,384 kept), but the logic
between the registers is built in another way. An echo window grows from
2,581 to 5,026 cells, because its lane sums are then built from XOR and
small gates with 23 full adders instead of 477, and its area grows by 23%
(27,042 to 33,277 um2). The windows give 7,335 cells of this step and the
detectors 2,893. The flat build shows the same effect, with 77,173 logic
cells (6,272 fewer) when its registers are free.

Step 5 builds every unit apart inside the design, with the functional
constraints at the ports and budgets that synthesis sets at the unit borders.
These budgets are tighter than the 1.0 ns of the unit runs, and the
detectors (+1,942) and windows (+1,266) grow most. This build still misses
the 13.333 ns clock by 1.38 ns by the synthesis estimate.

The flat build of step 6 meets the clock with 0.22 ns to spare by the same
estimate. It grows most in the echo windows (+1,841) and dfe_loop (+1,259),
at the ends of the paths that cross unit borders. These are the LMS
coefficients into the window sums, which is the latest path of the flat
netlist, and the dfe_loop decisions into viterbi_prepare, which is the latest
path of step 5. The flat netlist also has 602 buffers against 124 in step 5,
and the logic count leaves them out. Constants and unread outputs pass the borders only in the flat
build, but they remove little, namely 85 register bits that nothing reads
(65 of the dfe_loop tail, 18 of the oldest transmit history and 2 in
viterbi_prepare).

Of the 16,267 cells between the first count and the flat count at W = 3,
register keeping accounts for 10,386, the budgets at the unit borders for
4,024, the flat build for 4,275, the units outside the first count for 655
and the repeat of the unit runs for 1,404. The smaller window count takes
4,477 off. At W = 4 the flat build of commit a55ff93 gives 88,796 logic
cells.

Scan flops are not part of these counts. The flops are swapped one for one
for their scan twins after the floorplan, so the layout holds the same
registers as its synthesized netlist (10,411 in release 1.0 and 10,427 in
release 2.0), beside the 108 spare flops of section 15.2.

3.4 Cells Added by the Layout
-----------------------------

The routed layout of commit 14f29d0 holds 94,675 standard cells beside
37,920 taps, 2,078 antenna diodes and 203,475 filler and decap cells, and
87,686 of them are logic cells. The standard cells include the 1,296 spare
cells of section 15.2 with 1,134 logic cells, and the 108 diodes of the
spare clusters are among the antenna diodes. Without the spare cells the
layout holds 93,379 standard cells and 86,552 logic cells. Its 10,535
registers are the 10,427 of the synthesized netlist and the 108 spare flops.

Repair, the clock tree and the spare stage add the cells in the table below,
grouped by the names that the layout flow gives them. The groups are counted
in the final DEF by name prefix, over the cells whose names the synthesized
netlist does not hold. The shares in the last column come from the rule of
section 3.2, because the names do not tell the unit.

===============================  ======  ===================================================================
Added by                         Cells   Largest shares
===============================  ======  ===================================================================
Timing repair, rebuffering        8,802  viterbi_detector 2,865, dfe_loop 1,554, echo_window 1,514
Spare cells                       1,296  54 clusters, all shared by the rule of section 3.2
Hold repair                         967  viterbi_detector 494, sqi_mse 142, dfe_loop 97
Clock tree                          677  shared 368 above the leaves and 14 spare taps, the rest at unit leaves
Slew and capacitance repair         520  shared 219, viterbi_detector 136, echo_window 36
Port buffers                        233  rx_input 123, csr_port 45, decision_release 28
SRAM address pin drivers            180  viterbi_detector 180
Tie cells and SRAM read selects      96  viterbi_detector 93
Antenna repair buffers                4  viterbi_detector 4
Total                            12,775
===============================  ======  ===================================================================

The rebuffering cells are 4,475 buffers and 4,327 inverters, and the clock
tree has 444 buffers and 233 inverters. Timing repair remaps no logic in
this layout, where that of commit a55ff93 replaced 5,853 synthesized cells
with 6,277 cells of remapped logic. It removes 1,177 cells of the
synthesized netlist, 635 buffers and 542 inverters, most of them in the echo
windows (517) and dfe_loop (309). The layout thus adds 11,598 cells to the
synthesized netlist. Without the spare cells it adds 10,302, of which 4,133
are logic cells, most of them in the detectors (1,268), dfe_loop (765),
shared (687) and the echo windows (525).

4 Pipeline and Latency
======================

4.1 Block Schedule
------------------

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
14k+57              Detector of segment k asserts seg_done with its 280 decisions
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
registers in cycle 14k+58, one cycle after seg_done. Every later block of the
segment is released one cycle after the one before it, so all blocks see the
same delay. The schedule has no spare cycle, so a stage added anywhere in the
detector or the release adds a cycle of latency.

Internal stage boundaries may move only where the sampling cycles above stay
exactly as stated. These are the cycles in which offsets, echo and DFE
coefficients, freeze bits and step sizes are held, the target snapshot, the
LMS update cycle and the output cycle.

4.2 Detector Schedule
---------------------

Segment k is decoded by detector k mod 3, whose cycle counter repeats every
42 cycles. The detector takes one step of four positions per cycle, so 40
steps fit in 42 cycles. Step i (i = 0 to 39) moves through the cycles listed
in the table below.

==================  ===============================================================================
Cycle               Detector step for segment k
==================  ===============================================================================
14k+8 to 14k+23     Port 0 writes block 14k+j in cycle 14k+8+j, one word in each macro
14k+8               H0 and H1 held during this cycle are rounded into the target snapshot
14k+9+i             Read address of step i on port 1
14k+10+i            Read data after the falling edge, captured at the next rising edge
14k+11+i            Branch metrics of positions 4i and 4i+1
14k+12+i            Lookahead over two positions, branch metrics of position 4i+2
14k+13+i            Lookahead over three positions, branch metrics of position 4i+3
14k+14+i            Lookahead over four positions, 3 x 3 metrics M[s][e] registered
14k+15+i            Add-compare-select of step i
14k+16+i            Survivor update of step i
14k+55              All survivor sources set to the best end state
14k+56              All three survivors take the best one
14k+57              seg_done asserted, seg_decisions holds positions 10 to 149
==================  ===============================================================================

The snapshot moves to a working copy at the end of cycle 14k+10. The branch
metrics of segment k run until 14k+52, past the next snapshot of the same
detector in 14k+50, so they must not use the snapshot register itself. Step
5m+r reads lanes 4r to 4r+3 (mod 10) of blocks 2m and 2m+1 of the segment,
each macro at its own address. A word is read at least one cycle after its
write. Segments alternate between two regions of 16 words in each macro.

The survivors of segment k are final during cycle 14k+57 and stay unchanged
through 14k+58. The next segment of the same detector overwrites them at the
end of 14k+58, so decision_release copies them into a 280-bit hold buffer of
that detector when seg_done is asserted.

4.3 Release
-----------

In cycle 14k+58+j (j = 0 to 13) the output registers take the ten decisions
of block 14k+1+j from the hold buffer of detector k mod 3, and block 14k+1+j
is on the ports during cycle 14k+59+j. A 49-stage delay line carries the
valid bit of each block from cycle b+8 to the output registers, so dec_valid
and dec_symbol leave together. dec_symbol is 0 for an invalid block.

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
b-1. Lane n takes min(8, 9 - n) terms from block b-2 (none for lane 9) and,
for n >= 2, n - 1 terms from block b-1. Section 6 gives the structure that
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
gives decisions for all 160 positions. The 27 paths between each pair of
start and end states are reduced ahead of the ACS, so the ACS loop holds one
three-way add-compare-select per cycle.

The RTL keeps path metrics modulo 2^13 and orders two of them by the sign of
their difference. A four-position metric is at most 4 x 255 = 1020, so the
path metrics of a step lie within 1020 of each other and the candidates of
the next step within 2040, which is less than half the 8192 range. The
survivors are kept by register exchange for positions 10 to 149 only. The
results equal those of the exact-integer model.

The branch metric was chosen on the link of the model's demonstration
(``python3 model/demo.py --snr 14``). The link has a main cursor of 128,
postcursors of 40 and 10 and one reflection of 26, -14 and 7 at 90 symbols,
with a main-cursor SNR of 14 dB. The SNR is the mean power of the
main-cursor term (128^2 x 2/3 for equally likely PAM3 symbols) over the
power of the added Gaussian noise, whose rms is then 20.85 LSB. The run
covers 20,000 cycles with the coefficients written to the channel values
and adaptation on.
Its error counts over 199,410 released symbols are given in the table below.
The last two rows are runs of the same demonstration with the model's branch
metric changed, which are not kept in the repository.

==========================================  =======  ========
Decisions                                   Errors   SER
==========================================  =======  ========
Released, min(d^2, 1023) >> 2 (built)       246      1.23e-3
DFE                                         368      1.85e-3
Plain slicer                                24,005   1.20e-1
Released, absolute difference abs(d)        446      2.24e-3
Released, full square d^2                   249      1.25e-3
==========================================  =======  ========

The absolute difference gave more errors than the DFE decisions that the
detector is meant to improve on, and the square gave a third fewer.
Saturating the square at 1023 and dropping two bits keeps a branch metric
in 8 bits and costs nothing on this link.

6 DFE Loop
==========

6.1 Structure
-------------

The decision carry is the one loop of the design that must close in a single
cycle for all ten lanes. Each lane compares its sample, less its tail, with
18 thresholds, two for each of the nine pairs (p1, p2), and the decisions of
the lanes before it choose one of the nine results.

In the pre-loop cycle (b+5) each lane forms its sample minus the terms of
block b-2 and, for lanes 2 to 9, minus the terms of block b-1 lanes 0 to 2.
The loop decides block b-1 in the same cycle, and its chain resolves lanes 0
to 2 first, early enough for their terms to be summed ahead of the loop. The
result is clamped and registered once per lane. Nine thresholds shared by all
lanes are registered with it, one for the +1 slicer of each pair::

    THR(p1, p2) = -(H1*p1 + H2*p2) - TH - 1

The -1 slicer of (p1, p2) uses the bitwise complement of THR(-p1, -p2), so
nine registers serve all 18 comparisons. Lanes 0 and 1 take their whole tail
from block b-2, so their 18 signs are taken and registered in the pre-loop
cycle.

In the loop cycle (b+6) lane n of lanes 5 to 9 adds its n - 4 terms from
block b-1 lanes 3 to n-2 in carry-save form, joins each threshold in one more
carry-save level and takes the 18 signs. Lanes 2 to 4 have no term left and
compare the registered value directly. The split of the tail is given in the
table below.

======  =================  ====================  ===================  ==============
Lane    Block b-2 terms    Block b-1, pre-loop   Block b-1, in loop   Sign width
======  =================  ====================  ===================  ==============
0       lanes 1 to 8       none                  none                 13, pre-loop
1       lanes 2 to 9       none                  none                 13, pre-loop
2       lanes 3 to 9       lane 0                none                 13
3       lanes 4 to 9       lanes 0 and 1         none                 13
4       lanes 5 to 9       lanes 0 to 2          none                 13
5       lanes 6 to 9       lanes 0 to 2          lane 3               13
6       lanes 7 to 9       lanes 0 to 2          lanes 3 and 4        14
7       lanes 8 and 9      lanes 0 to 2          lanes 3 to 5         14
8       lane 9             lanes 0 to 2          lanes 3 to 6         14
9       none               lanes 0 to 2          lanes 3 to 7         14
======  =================  ====================  ===================  ==============

A tail term is at most 512 in magnitude and a threshold at most 1280. The
registered value of a lane with t terms in the loop is therefore clamped to
the smallest width w of at least 12 bits with 2^(w-1) > 512*t + 1280, which
leaves all signs unchanged. This gives 12 bits for t of 0 or 1 and 13 bits
for t of 2 to 5, and the sign is taken one bit wider. The full residual
v - tail for the Viterbi preparation is summed off the loop from an
unclamped copy.

The selection chain carries a nine-bit one-hot state from lane to lane. Bit
3*(a_n + 1) + (a_n-1 + 1) is set after lane n, which is also the candidate
index of lane n+1. Each state bit of the next lane is one AND-OR over three
bits of the current state and the matching candidates, with a fanout of
three. The chain starts at lane 0 from the carry register, which holds the
state after lane 9 of block b-1. No parallel prefix is used.

After a reset the decisions are forced to 0 and the carry register to the
state of two zero decisions until block 0 reaches the loop in cycle 6. The
blocks in flight at the reset therefore count as decided 0, as in the model.

A carry register with no bit or with several bits set would keep the chain
in that state for good, since every later state is formed from it. A
registered check therefore returns the carry to the state of two zero
decisions one cycle after it finds it not one-hot. This never happens in
operation and only guards against an upset or a scan load without a reset.

The block b-1 tail terms added inside the loop use the tail coefficients held
during cycle b+5, which are registered with the pre-loop values, so a
coefficient update that lands during cycle b+6 does not reach block b.

The decision registers are not duplicated. Synthesis and placement drive
their loads through inverters (inv_6 and inv_8 on the worst path).

6.2 Timing
----------

The worst placed path into the carry register starts at the decision
register of block b-1 lane 4 and runs through an in-loop tail term, a 14-bit
sign and the selection chain (trial netlist run record, section 3). The
figures are at ss_100C_1v60 with scan flops, clock gates, 5% OCV, the 1.155
late cell derate and ideal clocks. The stages are listed in the table below.

====================================  ========================================  ============
Stage                                 Cells                                     Arrival (ns)
====================================  ========================================  ============
Decision register                     sdfrtp_2                                  0.925
Decision fanout                       inv_6, inv_8                              1.418
Tail term select                      a22oi_2, two inverters                    1.844
Carry-save levels                     fa_4, fa_1                                5.233
14-bit sign                           or3, maj3 and nine NAND, NOR, AOI levels  9.127
Candidate decode and selection        eleven two- and three-input levels        12.011
====================================  ========================================  ============

The path meets the clock as shown in the next table.

================================================  ===========
Item                                              Time (ns)
================================================  ===========
Clock period                                      13.333
Setup uncertainty                                 -0.400
Setup of the carry register (sdfrtp_1)            -0.690
Arrival                                           -12.011
Slack                                             0.232
================================================  ===========

The same path also ends at the decision register of lane 9. Its last gate is
an a31oi_1 and its setup is 0.708 ns, which leaves +0.100 ns, the least slack
in the loop. The paths into the pre-loop registers close as well. The
early-sum path from the carry register through lanes 0 to 2 of block b-1 has
+0.224 ns, and the registered signs of lanes 0 and 1 have +0.077 ns. These
three figures are from the same placed database (``make place`` at the
frozen outline), reported at the decision and pre-loop registers.

The loop budget was derived from the ss Liberty before the RTL was written,
for a loop with lanes 0 and 1 of block b-1 summed ahead and two lanes
resolved per selection step. The next table sets its stages, with the 1.155
derate, against the placed path of the built loop.

================================================  ============  ============
Stage                                             Derived (ns)  Placed (ns)
================================================  ============  ============
Decision register and fanout                      1.167         1.418
Tail term select                                  0.580         0.426
Carry-save levels                                 2.827         3.389
Sign                                              2.435         3.894
Candidate decode and selection                    4.444         2.884
Arrival                                           11.453        12.011
Setup of the capture flop                         0.587         0.690
Left after the 0.4 ns uncertainty                 0.893         0.232
================================================  ============  ============

The derivation left 0.893 ns for wires and the placed path keeps 0.232 ns.
The placed arrival includes the wires and is 0.558 ns later in total, and the
capture flop carries a reset, which adds 0.103 ns of setup over the
sdfxtp_4 of the derivation. Two stages account for most of the difference in
arrival. Synthesis built the 14-bit sign from an or3 and maj3 stage and nine
NAND, NOR and AOI levels, 1.459 ns more than the four-level prefix of the
derivation. The one-lane chain with its one-hot state takes 1.560 ns less
than the two-lane steps with composite candidates. The carry-save stage is
two full-adder cells on the path and costs 0.562 ns more than three maj3
levels. The derivation had also predicted that summing lane 2 of block b-1
ahead would cut the early-sum path to 0.35 ns. The placed early-sum path
keeps 0.224 ns.

The clock tree, routing and the fast corner were not timed for these paths.

7 Memories
==========

7.1 Organization
----------------

Detector d owns two macros, the "low" macro for lanes 0 to 4 and the "high"
macro for lanes 5 to 9. A block occupies one word in each. The word layout is
given in the table below.

==========  ==================================================================
Bits        Content
==========  ==================================================================
[6i+5:6i]   q of lane i (low macro) or lane i+5 (high macro), i = 0 to 4
[31:30]     0
==========  ==================================================================

Port 0 writes 60 bits per cycle (30 per macro) during the 16 cycles of the
detector's write window, with web0 tied low and wmask0 tied to all ones.
Port 1 reads. A segment uses 16 words in each macro, and the addresses are
internal to the detector. The detector never reads a word in the cycle in
which port 0 writes it, because the macro gives no defined read data for
that case.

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

The macro Liberty sets a transition limit of 0.04 ns on addr0, addr1 and
wmask0, 120 pins over the six macros. The macro measures transitions from
10% to 90% of the supply and the kit from 20% to 80%. For a ramp the 10-90
time is 4/3 of the 20-80 time, so the limit is about 0.030 ns in the kit's
tables.

Both the layout tool's timer and the sign-off timer convert a transition to
the thresholds of the library whose pin it reaches, by the ratio of the two
threshold spans. A kit slew into a macro pin is scaled by 4/3, and a dout1
slew into a kit cell by 3/4. The kit sets slew_derate_from_library to 1.0
and the macro leaves it at that default, so it plays no part. This was read
from the Liberty headers and confirmed on a small netlist at ss_100C_1v60,
in which a clkinv_16 fed by a clkinv_16 drives addr0[0] of one macro through
2 fF of lumped wire. Both timers give the figures in the table below.

======================================================  ==========  ==========
Slew                                                    Rise (ns)   Fall (ns)
======================================================  ==========  ==========
clkinv_16 output, from its ss table by hand at 8.89 fF  0.02782     0.02730
clkinv_16 output, reported                              0.02782     0.02730
addr0[0], reported                                      0.03709     0.03640
addr0[0], macro view edited to 20-80 thresholds         0.02782     0.02730
======================================================  ==========  ==========

The limit is therefore checked on the macro's own scale, and the flow and
sign-off read the kit's view of the macro as it is.

The detector addresses 32 words of each macro, so synthesis ties addr0[7:5]
and addr1[7:5] low and wmask0 high. These 60 pins keep a tie cell each and
never switch. Each of the other 60 pins, addr0[4:0] and addr1[4:0], is
driven by a clkinv_16 in the nearest free row space outside the 4 um halo. A
second clkinv_16 beside it feeds it, and a buf_12 feeds that one. Timing
repair resizes the cell ahead of the outer inverter for area, since these
paths have nanoseconds of slack. An inv_1 there gave 0.54 ns into the 38 fF
of the clkinv_16 and left the pin at 0.050 ns, so the buf_12 is part of the
chain. The three cells and their nets are fixed in place and held from
repair. ``flow/sram_pins.tcl`` inserts them in the placement stage, ahead of
the first repair.

The transition at the pin then depends mainly on the wire of the pin net.
The next table gives it from the ss table of clkinv_16 for 0.06 ns at the
inner inverter's input.

==============  ===============  =================
Pin net wire    Kit scale (ns)   Macro scale (ns)
==============  ===============  =================
2 fF            0.0283           0.0377
3 fF            0.0291           0.0387
4 fF            0.0298           0.0398
==============  ===============  =================

The rows next to a macro end at the halo. An inverter on a side edge sits
4.14 um from its pin, and one on the top or bottom edge 5.06 to 5.80 um
away, in the first row clear of the halo. addr1[7:4] lie on the outer edge
at a pitch of 0.68 um, but only addr1[4] switches, so its inverter has the
row to itself and the halo keeps its width.

On the routed layout of commit 0c38035, with the sign-off command's
extracted parasitics at ss_100C_1v60, the worst of the 60 pins is 0.0374 ns
on the macro's scale (addr1[4] of the low macro of detector 0). The pin nets
carry 0.9 to 2.7 fF of wire, and the sign-off electrical check passes at
every corner with all 120 pins checked (SRAM pin run record).

The macro's default_max_transition of 0.5 ns applies by the Liberty rules to
output pins only, and both timers read it so. The clock pins clk0 and clk1
are held by the SDC's clock transition limit of 0.5 ns instead, which the
timers also compare on the macro's scale, so it is 0.375 ns in the kit's. On
the same layout the worst clock pin at ss is 0.118 ns on clk0, driven by its
clock gate, and 0.132 ns on clk1, driven by the tree, both on the macro's
scale. The data pins din0, csb0, csb1 and web0 have no limit of their own
either and are held to the SDC's 1.0 ns. At ss din0 reaches 0.66 ns and csb0
0.49 ns on the macro's scale.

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

A host access crosses to rx_clk, is performed in one rx_clk cycle and crosses
back. The Ojai-DFE Interface Specification, section 4, gives the reg_clk edges
on which csr_ack rises and falls and the outcome of concurrent requests.

8.2 Resets
----------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in every domain that uses it. The four synchronized resets are
listed in the next table.

===============  ===========  =========  ===========================================================
Reset            From pin     Clock      Clears
===============  ===========  =========  ===========================================================
rx_reset_n       rx_rst_n     rx_clk     Datapath, history, coefficients, STATUS, SQI_LAST, SQI_WORST
reg_rx_reset_n   rx_rst_n     reg_clk    Nothing directly, see below
cfg_reset_n      reg_rst_n    rx_clk     Nothing directly, see below
reg_reset_n      reg_rst_n    reg_clk    Port registers, csr_ack, csr_rdata, reg side of the handshake
===============  ===========  =========  ===========================================================

The register handshake and the configuration registers drive clock gates,
select lines and the coefficient clears of a datapath that keeps running
through a reset of the other domain. An asynchronous change there could clip
a gated clock or break the setup of the echo window's offset select, and
neither shows in RTL simulation or in timing analysis. These registers
therefore see a reset only through a second two-flop stage behind its
synchronizer, which asserts and releases on a clock edge, and use it as a
synchronous clear. The three clears are listed in the next table.

=============  ===============  =========  =========================================================
Clear          From             Clock      Clears
=============  ===============  =========  =========================================================
rx_clear       rx_reset_n       rx_clk     rx side of the handshake, rx_ack set high
cfg_clear      cfg_reset_n      rx_clk     FREEZE, STEP, OFFSET and every E[w], with their clock
                                           gates enabled
rx_busy        reg_rx_reset_n   reg_clk    port_req and the acknowledge state, keeping csr_ack
=============  ===============  =========  =========================================================

An rx reset alone restarts the datapath and the coefficients (H0 to 0x2000,
which is 128.0, and all others to 0) and keeps the host's configuration. A
reg reset alone restores FREEZE, STEP and the offsets to their reset values,
clears the echo coefficients so that no window applies coefficients adapted
at another offset, and leaves the datapath and the other coefficients
running. FREEZE resets to all groups frozen, so adaptation starts only when
the host clears it. The port
behaviour during and after each reset is specified in the Ojai-DFE Interface
Specification.

8.3 Modes and Scan
------------------

There are two timing modes. In ``func`` rx_clk runs at 13.333 ns and reg_clk
at 40 ns, with scan_en and scan_mode held at 0. In ``shift`` both clocks run
at 40 ns (25 MHz) with scan_en and scan_mode held at 1.

Every flop is written as a plain flop in the RTL. The flow replaces each one
by its scan twin after the floorplan and stitches 16 chains by location after
a first global placement. The chains are listed in the table below.

=======  ========  =============  ================================================================
Chain    Clock     Flops          Content
=======  ========  =============  ================================================================
0        reg_clk   78             Every reg_clk flop of the design
1 to 15  rx_clk    689 or 690     rx_clk flops in 15 strips of equal count, ordered west to east
=======  ========  =============  ================================================================

The spare flops of section 15.2 are left out of the chains, since their clock
is held off in both modes.

An rx_clk chain runs north through the west half of its strip and back south
through the east half, so that it starts and ends near its pins on the south
edge. The last flop of each chain has an asynchronous reset and is not the
first stage of a synchronizer, so that scan_out is known after reset in the
functional mode. No chain crosses a clock domain, so no lockup latches are
needed. scan_out is tied to 0 in the RTL and driven by the stitched chains in
the netlist.

With scan_mode at 1 the reset synchronizers pass the reset pins straight
through, so the tester controls every reset. The SRAM chip selects csb0 and
csb1 are held at 1 in scan_mode to keep the macros idle.

8.4 Clock Gating
----------------

Every clock gate of the design is a ``clock_gate`` wrapper around
sky130_fd_sc_hd__sdlclkp_4 with scan_en on its test enable, so every such
gate is transparent in shift. The spare gates of section 15.2 have both
enables tied low. The
gated groups are listed in the next table.

=================================  ==============================================  ===============
Group                              Enable                                          Loads per gate
=================================  ==============================================  ===============
SRAM clk0, one gate per macro      Write window of its detector (16 of 42 cycles)  1 macro pin
LMS coefficient, one gate each     Update of its group, host write or clear        16 flops
FREEZE, STEP, each OFFSET[w]       Write strobe of the register                    3, 12, 9 flops
=================================  ==============================================  ===============

The read clocks, the survivor registers and the decision registers are not
gated. A gate may drive at most 24 flops, which keeps each gate a leaf of
the clock tree. The limit follows from the Liberty. sdlclkp_4 reaches the
0.5 ns clock transition at 105 fF, and a scan flop's clock pin with its share
of wire is about 4 fF.

9 Floorplan
===========

9.1 Outline
-----------

Utilization is the standard-cell area of the synthesized netlist plus the
macro area, over the core area. From release 2.0 the spare cells of section
15.2 are counted with the synthesized cells, because they are laid out from
the start. The outline is a 2:1 rectangle with its long
side east-west, and it was fixed at RTL freeze from the netlist at W = 3 as
derived in the table below.

==================================================  ======================
Item                                                Value
==================================================  ======================
Standard cells (synthesis at W = 3)                 712,167 um2
Macros (6 x 479.78 x 397.5 um)                      1,144,275 um2
Total                                               1,856,442 um2
Core area at 46%                                    4,035,743 um2
Core height at 2:1, 522 rows of 2.72 um             1,419.84 um
Core width, 6,179 sites of 0.46 um                  2,842.34 um
Core area as built                                  4,035,668 um2
Utilization at the floorplan                        46.00%
Margins, 22 sites and 4 rows                        10.12 um and 10.88 um
Die                                                 2,862.58 x 1,441.60 um
==================================================  ======================

With taps, port buffers and repair buffers the trial placement reached 49.8%
(trial netlist run record, section 2).

9.2 Macros and Placement
------------------------

The macros are placed in three detector columns in the east two thirds of
the core (1,894.89 um), and the west third (947.45 um) holds standard cells
only. The positions follow from the settings in the next table.

==================================================  ======================
Item                                                Value
==================================================  ======================
Column width (macro 479.78 um)                      480 um
Channel between columns                             60.26 um
Three columns and two channels                      1,559.86 um
Side channel west of column 0                       167.59 um
Side channel east of column 2                       167.44 um
South row above the south core edge                 70.72 um (26 rows)
North row below the north core edge                 70.34 um
Middle band between the macro rows                  483.78 um
==================================================  ======================

Column d holds the macros of detector d. The low macro sits in the south row
in orientation R0 and the high macro in the north row in MX, so that both
read ports face the middle band. The macro pins then face the following
places:

* dout1, clk1 and addr1[0] face the middle band, and csb1 sits on the east
  side next to it.
* din0, wmask0, clk0, addr0[0] and addr1[7:4] face the outer channel.
* addr0[7:1], web0 and csb0 face the channel on the west side of the column,
  and addr1[3:1] the channel on the east side.

Standard cells are placed by timing-driven global placement at a target
density of 0.55 with no region constraints. In the trial placement the logic
filled the west third and the middle band, and the outer channels stayed
nearly empty (layout picture of the README).

9.3 Pins
--------

Signal pins are on met3 on the west and east edges and on met2 on the south
edge, at a pitch of 8 um and in bus order. The pin groups are listed in the
table below.

==========  =====  ======  =================================================================
Edge        Pins   Layer   Content and position
==========  =====  ======  =================================================================
West        122    met3    rx_rst_n, eq_valid, eq_sample, tx_symbol, centred at mid-height
East        37     met3    dec_valid, dec_symbol, sqi_mse, centred at mid-height
South       48     met2    Register port, reg_rst_n, scan_en, scan_mode, chain 0, centred
                           at one sixth of the core width
South       30     met2    scan_in and scan_out of chains 1 to 15, one pair at the centre
                           of each of 15 strips east of the register port
==========  =====  ======  =================================================================

rx_clk enters at mid-height of the west edge on a met5 pin of 6.4 x 3.2 um,
and reg_clk on the south edge west of the register port on a met4 pin of
0.6 x 2.4 um.

10 Clock Tree and Power Grid
============================

10.1 Clock Tree
---------------

The rx_clk trunk runs along the middle band at mid-height of the core. A
clkinv_16 beside the west pin drives a met5 feed to the centre of the core,
where two clkinv_16 in parallel drive the west and east halves of a met5
spine. The core width is cut into 16 slices of 177.6 um, and each slice has
a tap on the spine at its inner edge, so that each spine half ends 80 um
short of the outer slice centre. Every tap is therefore the same two
inverters from the pin, with the same polarity. A second root beside the
pin was tried to share the feed's load, but the pin's driver then gave the
two roots 0.68 ns of transition at their inputs. The trunk cells stand in the row at
mid-height and are held there, so that every input pin lies within a
riser's reach of the spine lanes. The met5 straps leave a band of about
72 um free at mid-height, which holds the feed, the spine and the risers of
the taps. The router keeps signal wire off met4 under every met5 trunk run
longer than 400 um, where the extraction would price the run about 60%
higher. The taps are clkbuf_16, whose input of
7.5 fF keeps the spine light and whose two internal stages keep the clock
upright. A spine cut into segments driven in series would make every tap
beyond a cut a stage later and inverted, which the skew limit cannot absorb.

Each slice has two taps. One feeds the flops and SRAM read clocks of the
slice. The other, the gate tap, feeds the clock gates of the slice, so that
the delay of a gate (about 0.65 ns at ss) does not make all flops of the
slice later. Each clock gate is moved to the median of its loads, its flops
further than 40 um from it are pulled in. Each tap, each gate output and
reg_clk then get a tree of their own, since a gate into 16 flops gives 224 ps
at their clock pins at tt against the 150 ps that sign-off allows, with cells at
most 800 um apart and clusters of at most 32 sinks, so that a slice 1.4 mm
tall is covered in two or three levels. The trees may use inverters, which
cost about 0.1 to 0.4 ns each at ss against 0.5 ns for a buffer. After the
trees are built, the mean register latency of each tap is brought to that of
the latest tap, with an aim of 0.02 ns, by the size of the tap buffer and,
where needed, a delay cell ahead of it. The ECO sets the taps once more on
OpenROAD's extraction of the route, as sign-off extracts, with its aim
0.08 ns below the latest tap.

The trunk was costed from the ss_100C_1v60 tables at the loads that the
sign-off parasitics give, with the 1.155 derate, as listed below. On those
parasitics a 3.2 um met5 wire carries about 0.26 fF per um, which is more
than twice what the technology LEF's plate and edge values give (about 0.1).
A clkinv_16 reaches the 0.5 ns clock transition at about 0.47 pF, so the
feed (1.42 mm and two inverter inputs) and each spine half (1.42 mm and 13
tap inputs) are close to the most that one stage can drive. The layout
tool's own extraction reads about 0.4 fF per um, so the flow's stage reports
show the trunk about 0.5 ns later than sign-off does.

=========================  ==========  =========  ===========  ============
Stage                      Cell        Load (pF)  Delay (ns)   Transition
=========================  ==========  =========  ===========  ============
rx_clk pin, buf_2 driver   port        0.045      0.27         0.35
Root to the centre         clkinv_16   0.44       0.59         0.47
Spine half                 clkinv_16   0.42       0.63         0.43
Delay cell (early taps)    clkbuf_2    0.015      up to 0.47   0.14
Tap                        clkbuf_16   0.02-0.10  0.23-0.58    0.06-0.18
Tree, two to four levels   inverters   0.05-0.42  0.8-1.0      0.10-0.41
Clock gate (gated flops)   sdlclkp_4   0.07       0.65         0.37
=========================  ==========  =========  ===========  ============

From the pin to a flop this adds up to 3.3 to 3.5 ns at ss, 1.7 ns at tt
and 1.2 ns at ff. The make signoff run of commit ba9d644 measured 3.452,
1.720 and 1.146 ns, with 0.363, 0.190 and 0.135 ns of skew and at most
0.481 ns of clock transition at ss. Release 2.0, with the spare taps of
section 15.3, measured 3.387, 1.686 and 1.145 ns, with 0.526, 0.262 and
0.191 ns of skew and at most 0.483 ns of clock transition at ss (run
2d3151b of its run record). Its earliest sink is the read clock of an SRAM
of detector 2. The deepest path has eight cells, one
more than the seven that the first budget allowed: the two trunk inverters,
a delay cell, the tap and four tree inverters, which together cost less
than two buffer levels. Other trunks were built and measured on the same
sign-off parasitics and are kept in the run record. The trunk of the first
pass (two repeaters to the centre, three binary branch levels back out,
then the taps) gave 3.740 ns. A feed tree of four inverter levels, which
holds every trunk net under 0.45 pF at 0.4 fF per um, gave 3.620 ns and
0.651 ns of skew, because the two extra levels cost more than the lighter
loads gain.

A clock net above the leaves is one that drives a buffer or inverter of a
tree, or a clock gate with more than 24 loads or a tree of its own. On both
clocks these nets follow the non-default rule ``clock_trunk``, at twice the
minimum width and spacing of met4 and met5, which the grade set-up reads
from the technology LEF. The router kept that rule poorly near pins and ran
horizontal pieces on met4 with met3 dips under every met4 strap, so the nets
are drawn before detailed routing. Each gets a met5 run 3.2 um wide in a lane
clear of the met5 straps, a met4 riser 0.6 um wide to each pin, and a via
stack into the pin with at most 4.6 um of met3. The router moves wires in
its way, held or not, so the drawn nets are made special nets for every
detailed route, in the route stage and in the ECO, and take their own wires
back afterwards. The flow stops if a held net comes back changed. Signals
are routed with met4 as the router's top layer, and antennas are cured by
diodes, or by a buffer outside the halo where a net ends beside an SRAM,
never by a bridge to the layer above. Nets into flops, SRAM clock pins and
small clock gates keep the default rule. reg_clk gets a small tree at the
south edge under the same rule.

The targets on rx_clk are a skew of 0.6 ns and an insertion delay of at most
3.5 ns. ``make check-clocks`` measures both at the ss, tt and ff corners,
holds every pin of both clock networks to the 0.5 ns clock transition (the
sign-off command holds clock pins to the 1.0 ns data limit), and counts the
clock nets above the leaves that break the trunk rule, which must be 0. ``make check-met5`` counts the signal wires and vias on met5, which
must also be 0.

10.2 Power Grid
---------------

The grid settings are listed in the table below.

==========  ===========  ===========  ===========  =====================================
Layer       Direction    Width (um)   Pitch (um)   Placement
==========  ===========  ===========  ===========  =====================================
met1        horizontal   0.48         row          Rails on every cell row
met4        vertical     1.6          27.14        First strap 13.57 um from the core edge
met5        horizontal   1.6          27.2         25 straps from each of the south and north
                                                   core edges, first 13.6 um from the edge
==========  ===========  ===========  ===========  =====================================

The two sets of met5 straps leave a band of about 72 um without met5 power at
mid-height, where the rx_clk trunk runs. met1 joins met4, and met4 joins
met5. A macro grid joins each macro's met4 supply ring to the met5 straps
that cross it, with a 4 um halo around the macro. Signals are routed on met1
to met4 only, and met5 carries only the straps and the clock trunks. Static
IR drop must be at most 2% of the supply on each rail.

11 Constraints and Port Budgets
===============================

Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% OCV on cells and nets, early and late. At the slow
corner cell delays take a further 10% late derate for aging and a 150 C
junction, 1.155 in total. The SRAM arcs take a further 10% each way because
only a typical view exists. The uncertainty is 0.4 ns for setup and 50 ps for
hold. The maximum transition is 1.0 ns on data nets and 0.5 ns on clock nets.
Port delays count from the mean clock arrival at the registers, so the
insertion delay is not charged to a port.

The port budgets in the table below leave the internal share after the
external delay and the setup uncertainty. scan_en and scan_mode are held
constant in each mode and have no budget.

=========================================  =======  ======  ========  ========  =========
Ports                                      Clock    Period  External  Internal  Mode
=========================================  =======  ======  ========  ========  =========
eq_valid, eq_sample (in)                   rx_clk   13.333  5.3       7.633     func
tx_symbol (in)                             rx_clk   13.333  6.7       6.233     func
dec_valid, dec_symbol, sqi_mse (out)       rx_clk   13.333  5.3       7.633     func
csr_* (in and out)                         reg_clk  40.0    20.0      19.6      func
scan_in[1:15], scan_out[1:15]              rx_clk   13.333  6.7       6.233     func
scan_in[0], scan_out[0]                    reg_clk  40.0    20.0      19.6      both
All rx_clk ports                           rx_clk   40.0    20.0      19.6      shift
csr_* (in and out)                         reg_clk  40.0    20.0      19.6      shift
=========================================  =======  ======  ========  ========  =========

Each port connects to a register at its edge, so the internal path is a
buffer and a short wire. The scan ports carry nothing in func but keep half a
period outside, so that the first and last flops of each chain stay timed.
The reset pins and the register port crossings are bounded flop to flop by a
maximum delay of 13.3 ns in both modes and have no hold check.

12 Echo Reach and Size
======================

A window covers six consecutive delays, and its offset runs from 0 to
64W - 6, so the echo reach is 64W symbols. One symbol is 1.333 ns at
750 MBd. The history must hold lane 0's oldest tap, 64W - 1 symbols back,
which sets HISTORY_BLOCKS.

The plan assumed four windows at about 40,500 cells. The first synthesis gave
89,401 logic cells at four windows and 81,187 at three, so one window costs
8,214 logic cells with its share of the echo subtraction and the LMS
accumulators (trial netlist run record, section 1). Three windows is the
smallest accepted count and the nearest to the requirement of about 38,000
cells, so the design is built with W = 3. The sizes for each legal count are
given in the table below.

===  ===============  ===========  ===========  =================  ==========================
W    Reach (symbols)  Reach (ns)   Offset max   History (blocks)   Logic cells (synthesis)
===  ===============  ===========  ===========  =================  ==========================
3    192              256.0        186          21                 81,187 (built)
4    256              341.3        250          27                 89,401
5    320              426.7        314          33                 not synthesized
6    384              512.0        378          40                 not synthesized
===  ===============  ===========  ===========  =================  ==========================

The built design is more than twice the required size of about 38,000
cells. Nothing was removed to move the count.

13 Verification
===============

The testbench plays the cases of the bit-true model and compares dec_valid,
dec_symbol and sqi_mse with it in every checked cycle.

Some detector faults reach the outputs only when paths tie. The path_ties
case of the gaps run is decoded at a 1+D target, where a segment that lies
wholly inside an alternating run has three paths of equal metric. Its
decisions then depend on the path metrics being cleared at the segment start
and on the tie rule. Two such segments of detectors 1 and 2 end on a sample
that a different G0 reads differently, and H0 is written between their
target snapshot and the next snapshot of the same detector, so a target
loaded early changes their released decisions. The case ends with samples
spread evenly over q = -8 to 7 at the target (-4, -4), which gives many
near-ties in the lookahead. The detector mutants caught by this case are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Mutant
     - Change
     - Caught by
   * - 26
     - Path metrics of detector 0 not cleared between segments
     - Run segments of detector 0
   * - 29
     - One bit of a three-position lookahead sum of detector 2 inverted
       in a comparison
     - Near-tie samples
   * - 94
     - G0 of detector 1 loaded outside the target load cycle
     - H0 write after segment 34
   * - 105
     - Target sum of detector 2 loaded in every cycle
     - H0 write after segment 71

The mutant numbers of this table are those of the seed 2 draw of release
1.0.

A branch metric is clipped to 255 when the error of its hypothesis reaches
32, and no link case gives an error of 64 or more, where a wrong magnitude
bit would slip under the clip. Two more cases of the gaps run reach it, with
the soft sample at the rail (-32) and a rival path that differs from the
true one only in that hypothesis and wins every tie.

* rail_pairs (1+D target): alternating runs in which one -1 repeats on the
  third position of a step. The opposite run predicts +1, +1 there.
* rail_steps (1-D target, H1 = -H0): segments that start in a run of +1,
  which steps to 0 on each position of a step in turn for each detector.
  The run of -1 predicts +32 from state -1 there.

Any metric below 255 for that miss changes at least 70 released decisions of
the segment.

The register map runs read REVISION (0x06) with the expected value
``+revision=`` (0x0020 by default). It is the first access after the power-up
reset of every run, after an rx reset and after a reg reset in traffic, one
of the workload's random accesses, and part of both sweeps of the registers
run. Writes to 0x06 in traffic and after a reg reset must leave REVISION,
SQI_WORST and SQI_LAST as they were. ``make check-revision`` reads 0x06 from
a netlist (NETLIST, the hand-off netlist by default) in the simulator with
the kit's cell models, first as built and then from one copy for each metal
revision bit k in REVISION_BITS, with that bit of revision_ties moved from
LO to HI. The netlist as built must read REVISION_BASE (0x0020 by default)
and each copy REVISION_BASE | 1 << k (0x0021, 0x0022, 0x0024 and 0x0028 for
release 2.0). Every run goes, and the check fails if any read differs. A
base that is not a 16-bit hexadecimal value, or a bit that is already HI in
it, fails. With REVISION_EDIT=no every copy is left unchanged and every
copy fails. On the synthesized netlist of commit 86b8a43 the four copies
pass and take about 4 s together. Release 2.1 is read with REVISION_BASE
0x0021 and bits 1 to 3 (section 16.4).

The registers run ends with the release probe of the Ojai-DFE Interface
Specification, section 4.2. Each probe plans a burst of 30 valid random
blocks, all with a nonzero squared error, which reaches the ports while
SQI_LAST is polled, with the ports quiet before and after it. A reset at the
second read of SQI_WORST therefore leaves no block to count, and the voided
probe reads 0 as release 1.0 would. The five probes of the run are given in
the table below. The run prints a line for each with both SQI_WORST reads
and L, and every read of a probe is also checked against the cycles in
which it may land.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Probe
     - Reset at the second SQI_WORST read
     - Check
   * - In traffic
     - None
     - At least L and nonzero
   * - rx reset
     - rx_rst_n falls 150 ns after the request, after the landing and
       before csr_ack, for 120 ns
     - Voided, 0 because the reset cleared the register
   * - Repeated after it
     - None
     - At least L and nonzero
   * - reg reset
     - reg_rst_n falls six rx_clk cycles after port_req rises, after the
       landing and before csr_ack
     - Voided, 0 because the register restarted at the landing
   * - Repeated after it
     - None
     - At least L and nonzero

A copy of the RTL whose read of 0x05 returns 0, as release 1.0 does, fails
all three probes without a reset.

The ports do not show the cycle in which an access lands, so the bench
checks a read of STATUS, SQI_LAST or SQI_WORST against both cycles that it
may land in, the cycles from the second and from the third rx_clk edge
after port_req rises. In zero-delay simulation a request always lands in the
later one, because the first synchronizer flop samples port_req on the
first rx_clk edge after it. With ``+landings`` the registers run holds three
rx_clk periods to exactly one reg_clk period and puts the bench's reg_clk
edges 0.3 ns after an rx_clk edge. The design's reg_clk leads them by 0.7 ns
or lags by 0.1 ns, as an rx_clk tree longer or shorter than the reg_clk tree
would, so its edge falls 0.4 ns before or after that rx_clk edge. Twelve
trials alternate the two, each with a valid block in both cycles, and each
landing must be the one that its lead gives. The run prints FIGURE
landing_early and landing_late (6 and 6) and fails if either is 0.

Two runs start requests and blocks right at a reset. In echo_ends a case
from a reset of both domains carries valid random blocks from block 1 on,
whose ports the bench works out itself (no echo, H1 and tail at 0), so the
first released block must carry its squared error. In reg_reset a request
raised with the rise of reg_rst_n must be acknowledged on the tenth reg_clk
edge, because the reg side leaves reset on the second edge and its view of
the rx reset clears two edges later.

The testbench's model of the SRAM macro checks the chip selects of every
macro at its pins in every run, from the end of the first reset. A detector
reads a segment in the 40 cycles after the first write of that segment
(section 4.2). Step 5m reads lanes 0 to 3 and step 5m+4 reads lanes 6 to 9,
so the high macro has nothing to read in the first and the low macro in the
second. The chip selects of both ports must be high while scan_mode is high
(section 8.3). The checks are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Fails when
   * - Read steps
     - csb1 is low outside the 40 cycles after the first write of a segment
   * - Lanes
     - csb1 of the high macro is low in step 5m, or csb1 of the low macro in
       step 5m+4
   * - Scan mode
     - csb0 or csb1 is low while scan_mode is high

The pins are sampled at the falling edge of clk1. The model tells the two
macros of a detector apart by their instance names (u_sram_low and
u_sram_high), which the netlists keep, and a macro with neither name fails.
The rx_reset run ends in scan mode with random valid blocks on the inputs.
It runs 90 cycles each of capture, shift and capture, which covers two write
windows of every detector in each part, and the ports are not judged there.
Both resets fall before scan_mode does, because the reset synchronizers
switch from the pins back to their own flops when it falls. A copy of the
RTL in which detector 2 reads its high macro in every step of a segment
fails every run on the lanes check and on nothing else.

The sign-off mutation figures are given in the table below for the default
draw and two other seeds (run record ``runs/mutants_2_0.rst``). The release
2.0 columns are the bench of the release 2.0 sign-off, and the pin check
columns are the bench with the SRAM pin checks (commit b27fd5e), both run on
the release 2.0 RTL.

=======  ==========  ==========  ==========  ==========  =====================
Draw     All         All         Control     Control     Survivors with
         2.0         pin checks  2.0         pin checks  pin checks
=======  ==========  ==========  ==========  ==========  =====================
Default  30 of 30    30 of 30    18 of 20    19 of 20    96
Seed 3   26 of 30    27 of 30    20 of 20    20 of 20    2, 14, 25
Seed 4   26 of 30    27 of 30    18 of 20    18 of 20    8, 25, 29, 90, 102
=======  ==========  ==========  ==========  ==========  =====================

Mutant 93 of the default draw, the read enable of detector 1's high macro
held at 1, fails every run on the read steps check. The SRAM write select
that ignores scan_mode (seed 3 13 in detector 2's low macro, seed 4 4 in
detector 0's high macro) fails the rx_reset run on the scan mode check.
Seeds 3 and 4 each set aside one mutant of an SRAM write clock gate's test
enable, which changes the macro pins only while the macro is idle, and drew
another in its place. The release 2.0 survivors of seed 3 were 2, 13, 14
and 25, and those of seed 4 were 4, 8, 25, 29, 90 and 102.

Some mutants of the sign-off mutation runs survive because no output can
change with them. They are listed in the table below with the reason, and
with their numbers in the draws above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Survivor source kept between segments instead of being set back to
       its own state (default 96, state 0 of detector 0)
     - The kept value is used only from seg_done to the first survivor
       update of the next segment. survivor_step is 0 in those cycles, so
       no slot takes survivor symbols, and all three survivors hold the
       decisions of the best end state, so copying any of them changes
       none. The source of state -1 is not affected, so seg_decisions holds
       through the hold buffer load. The first ACS step of the next segment
       sets every source before its first survivor update, and every
       released slot is then written in all three states at its own step,
       so nothing held before the segment reaches its decisions. The
       final-step value of the same sources forced to state -1 (index 0) is
       not equivalent. Cases survivor_paths, rail_pairs and rail_steps end
       segments of detector 0 on a best state of 0 or +1 with survivors
       apart in released positions, and the gaps run fails on it with 101
       errors.
   * - Survivor source of state 0 or +1 not set to the best end state
     - Only the survivor of state -1 goes to the hold buffer.
   * - seg_done of a detector held at 1, or raised in the middle of a
       segment by a last-step flag set early (seed 3 25, seed 4 25 and 102)
     - The hold buffer then reloads in every cycle, but the next segment
       writes each position only after that position has been released.
       The positions not yet written still hold the decisions of the
       segment being released, which all three survivors share.
   * - Last-step flag of a detector without its reset
     - rx_clk runs during a reset, so the flag is cleared on the first edge
       while the stages after it are still held in reset.
   * - DFE decisions enabled during the warm-up after a reset (seed 3 2)
     - Warm-up decisions reach the outputs only through the DFE and tail
       coefficients. The rx reset clears every one of them, and no host
       write lands before the seventh cycle after the reset, when the loop
       is live.
   * - Input sample register without its reset (seed 3 14)
     - Block 0 is never valid, so the register loads 0 on every edge of the
       internal rx reset, which lasts at least two rx_clk edges, and holds 0
       at its release as the reset would.
   * - Held port address and data reloaded in every reg_clk cycle
     - The rx side takes them only at capture, and the host holds them
       until csr_ack rises.
   * - End of an access taken without port_req low (seed 4 8)
     - rx_ack stays high while the request is seen high after the access,
       and also through an rx reset, which clears ack_taken on the reg side
       in any case. The synchronized acknowledge therefore falls with
       ack_taken set only after port_req has fallen.
   * - Write region of a detector held or not toggled (seed 4 29 and 90)
     - A detector reads segment k from 14k+9 to 14k+48 and writes its next
       segment from 14k+50, so reads and writes never overlap and one
       region serves every segment. The read region is taken from the
       write region in the first write cycle of each segment.

Three runs check the register port and the configuration around resets of
a single domain. They use the ports only, so they also run on netlists. The
runs are described in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks
   * - csr_collide
     - rx and reg reset pulses from each reg_clk cycle of an access up to
       its acknowledge, and both resets overlapping
     - An access acknowledged by the second reg_clk edge after rx_rst_n
       falls is not repeated, so a write of H1 is lost to the reset and a
       read of H0 returns the value written before it. A later
       acknowledge carries the access performed after the reset.
   * - ack_hold
     - rx_rst_n pulses of 2 ns and of three or five reg_clk cycles, in
       steps of 11.7 ns through an acknowledge held for eight reg_clk
       cycles, and in steps of 8.3 ns from a request to its acknowledge
     - csr_ack and csr_rdata unchanged until csr_req falls, one
       acknowledge per request, H1 at 0 after its acknowledged write, read
       data as for csr_collide, and the next read with its own data
   * - echo_clear
     - Window 1 adapting at offset 120 on random blocks, reg_rst_n pulsed
       alone, then OFFSET[2] set to 180 while frozen and FREEZE cleared
       with no valid block
     - FREEZE, STEP, OFFSET and every E[w][k] at their reset values,
       dec_valid equal to eq_valid 58 cycles earlier across the reset,
       E[2] at 0 and E[0] kept after the OFFSET[2] write

In every run the host monitor fails a csr_ack that rises from the third
reg_clk edge after rx_rst_n falls through the fifth edge after it rises, or
near a reg reset. It also fails a csr_ack that falls while csr_req is
high, unless a reg reset caused it, and a csr_rdata that changes on any
edge other than the one that raises csr_ack, except through a reg reset.

A change between clock edges does not show at the ports in RTL simulation,
so ``make check-reset-edges`` runs an RTL bench with hierarchical references
in Verilator. It drives random valid blocks with FREEZE at 0 and the
configuration away from its reset values, and pulses reg_rst_n alone and
rx_rst_n alone 180 times each. The pulses are 2 ns and 200 ns long, fall at
ten phases from 0.05 ns after a rising edge of rx_clk to 0.05 ns before the
next, and start in each of nine reg_clk cycles of a write in flight. The
check fails when any of the signals in the table below changes outside the
time step of a rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Signals
     - Clock
     - Exempt while
   * - FREEZE, STEP, OFFSET, window_clear, coef_write, clock gates of the
       register file
     - rx_clk
     - never
   * - Echo accumulators, other clock gates
     - rx_clk
     - rx_reset_n is low
   * - csr_ack, csr_rdata, port_req, ack_taken, ack_synced
     - reg_clk
     - reg_reset_n is low

The exempt signals are cleared asynchronously by the reset of their own
domain, as intended.

The check also fails when port_write, port_addr or port_wdata change within
the rx_clk cycle before the edge that captures them, or rx_rdata within the
reg_clk cycle before the edge that takes the acknowledge or the one that
raises csr_ack. Such a change would break the setup of the capturing flops,
which RTL simulation cannot show. Both crossings must hold their data through a reset of the sending
domain, because the receiving side still captures for two or three of its
cycles after that reset falls. Build and run take about 45 s.

14 Release 1.1
==============

This section describes commit cb96728, whose ``make signoff`` builds releases
1.0 and 1.1. Release 2.0 takes the change into the RTL (section 15), and the
change's scripts in ``eco/sqi_worst``, its sign-off configuration and its
pending item are not part of later commits.

Release 1.1 adds the SQI_WORST register (Ojai-DFE Interface Specification,
section 4.2) as a functional change on the routed database of release 1.0
(commit ba9d644). The RTL, testbench, model, constraints and layout scripts
of release 1.0 are unchanged, so ``make signoff`` still builds and signs off
that database. The change is held in ``eco/sqi_worst``. Its patches are
applied by make to a copy of rtl/, tb/ and model/ in the build folder, and
its layout scripts work on a copy of the final release 1.0 database.

14.1 Logic
----------

The RTL patch adds sixteen flops in csr_regs, reset by the rx reset like
SQI_LAST, and one OR term per bit ahead of the read data register. Address
0x05 reads 0 through the release 1.0 read multiplexer, so the existing read
value ORed with SQI_WORST, taken only in a read access of 0x05, gives the new
read value without a change to the multiplexer. The read term is a kept net
(worst_read) in the patched netlist, so that its cone can be found there.

The patched copy is synthesized with the flow's script and settings. The
change copies the fan-in cones of the sixteen new flops and of the sixteen
read terms from that netlist into the database, back to registers and ports
that match by name. A cone gate whose inputs are all release nets and which
equals a release gate on the same nets, up to buffers, is not copied. Two
gates are found so, the reset select of the rx reset and one buffer, which
keeps the new flops on the release reset tree. The copy holds 95 gates, the
sixteen flops as scan flops and sixteen or2 cells, 127 cells in all.

The budget for added cells follows from the two synthesized netlists. The
unit count of section 3.2 gives csr_regs 840 cells in the patched netlist
against 722 in the released one, a difference of 118. The whole netlists
differ by -1,428 cells, because every unit is synthesized again and the
flat optimization moves by more than the change. The change may add at most
twice the unit difference, 236 cells.

14.2 Placement
--------------

No release cell moves. Every fill and decap cell is taken out and recorded,
and the release cells are locked for each legalization. The release wires
stay in place, so a new cell under a met1 wire or via of another net would
leave the router no way into its pins. The free sites under such shapes are
blocked for placement, over the whole core, until the fill goes back.

Each new cell starts at the mean of the pins that it connects to, with the
pins of other new cells weighted six times so that the 16-stage comparator
chain stays together. Each new flop then takes a clock leaf (section 14.3)
and starts at its nearest sink, the other cells are spread again, and all
are legalized. A new input on a buffered release net is joined to the branch
whose driver is nearest.

The new logic is repaired with every release cell and unchanged net under
dont_touch, on placement estimates. The comparator paths came out 1.9 ns
short on the extracted route when repaired to 0.2 ns, because the new nets
route round the held release wiring, so setup is repaired to 1.0 ns. The
repair adds 100 cells and rebuilds 23 copied gates away.

After the route the fill cells of release 1.0 go back with their names and
places, except those that a new cell or diode covers. Those are listed by
name in the change's build folder (``4_fill.given_way``), and the gaps that
they leave take new fill, decaps first, as in the base flow.

14.3 Clock and Scan
-------------------

The release has 48 ps of insertion margin at ss (3.452 ns against 3.5 ns),
and sixteen flops on one leaf would cost about 60 ps. The leaves that reach
the rx_clk pin through buffers and inverters alone, and so never through a
clock gate, are timed at ss on OpenROAD's extraction of the release layout.
Each new flop takes, among the leaves with a sink within 250 um of its
starting place, the one with the earliest latest sink, counting 4 ps for
each flop that the leaf has already taken and 2 ps for each 10 um of
distance. No leaf takes more than four flops and none has a sink slew above
0.40 ns. The flops go onto five leaves of slice tap 4, whose latest
sinks are at 3.206 to 3.210 ns, 0.24 ns inside the latest sink of the tree.

Each new flop is stitched into the rx_clk chain whose link is nearest, after
the member there, as long as every chain stays within 1% of the shortest.
The fifteen rx_clk chains hold 688 to 694 flops after the change (0.87%).

14.4 Route
----------

Only the new and changed nets are routed. Every other routed net is made
special for the route, with its shapes as special wires, so the trunk nets,
met5, the power grid and the release wiring stay as signed off, and each
held wire must come back unchanged. The router holds special wires to a
simpler spacing rule than ordinary ones, so the layout is checked again
with every wire ordinary. A new or changed net in a violation is routed
anew with the release nets beside it, which then are routed again too, and
every other net is held as before. Antenna violations are cured by diodes
in rounds, as in the base flow, with the release cells locked.

14.5 Sign-off
-------------

``signoff/ojai_dfe_sqi_worst.toml`` includes the same locked limits as
release 1.0. Its [frozen] table starts from the final release 1.0 layout and
keeps the ports, pin shapes, pin order, outline, placement and clock tree,
with the sixteen new flops excepted from the clock tree as new sinks. The
fill and decap cells that give way are not counted as moved or removed.
Its goals hold the change to no moved cell, no removed cell and at most 236
added cells. files.synth is the patched netlist, so the equivalence check
proves the changed layout against the patched RTL. The own checks of
release 1.0 run on the changed layout as well (``make sqi-worst-checks``),
together with the equivalence of the final netlist with the patched RTL
(``make sqi-worst-equiv``), which stands in for the sign-off RTL comparison
while that is listed as a fault of the command (run record of release 1.1,
section 4.1).

15 Release 2.0
==============

Release 2.0 is a new base. It takes the SQI_WORST function of release 1.1
into the RTL, adds the REVISION register (Ojai-DFE Interface Specification,
section 4.2) and places spare cells, so that a later functional change can
be made on the metal layers alone. Release 1.1 carried SQI_WORST as a change
on the routed release 1.0 database, and neither layout had spare cells, so
any further change would have needed new base layers. The ports, port
budgets, clocks, modes, constraints, latency, outline, macro places and the
trunk of sections 2 to 11 stay as they are, and the whole block is closed
again from synthesis. Releases 1.0 and 1.1 are rebuilt from their own
commits (section 14).

15.1 Logic
----------

SQI_WORST is an ordinary register of csr_regs. Its read goes through the read
multiplexer beside STATUS and SQI_LAST, with the rule of the interface
specification unchanged, and the OR term and kept net of release 1.1 are
gone. REVISION is decoded in the same multiplexer. Its base revision (2) is a
constant in the RTL. Its metal revision comes from ``revision_ties``, which
holds one sky130_fd_sc_hd__conb_1 per bit and takes each bit from the HI or
LO output of its own cell. Synthesis keeps the four cells and does not
propagate their outputs, so the read logic behind them is the same for any
value of the bits. A metal-only change moves a bit by reconnecting one net
from LO to HI or back, and raises the metal revision with every such change.
The cells are placed beside csr_regs.

15.2 Spare Cells
----------------

Spare clusters are added after global placement and the scan stitch, on a
grid of 200 um over the core, so the chains hold the design's flops alone. The grid is derived from the core box, and a point inside a macro or its
halo, or too close to the core edge for a cluster, is skipped. Two more
clusters are placed beside csr_regs on rx_clk and beside csr_port on
reg_clk, where control fixes are likeliest. Every cell is named by its
cluster, as ``spare_<column>_<row>_<cell>``, with ``regs`` and ``port`` as the
column of the two extra clusters. A cluster holds the cells in the table
below.

======================  ======  =====================================================
Cell                    Count   Use
======================  ======  =====================================================
sdlclkp_4               1       Clock gate, a sink of its region's clock tree
sdfrtp_1                2       Scan flops with reset, clocked by the gate
nand2_1, nor2_1         2, 3    Logic
inv_1, inv_4            2, 1    Logic and small fan-out
buf_2, buf_4            1, 1    Buffers
mux2_1, xor2_1          2, 2    Selects and compares
a21oi_1, o21ai_1        2, 2    Complex gates
and2_1, or2_1           1, 1    Logic
diode_2                 2       Antenna diodes, since a metal-only change adds none
conb_1                  1       Ties of every other spare input
======================  ======  =====================================================

The gate sizes are those that the design uses most. A metal-only change can
neither add nor resize a clock cell, nor draw a new clock net under the trunk
rule of section 10.1 through routed signals and straps, so the clock of a
cluster is complete in the base layers. The spare clock gate is a sink of its
region's clock like the design's own gates (section 15.3), with GATE and SCE
tied low, and both spare flops hang on its GCLK, which therefore stays low.
Every other spare input is tied low through the cluster's tie cell, except
the flops' RESET_B, which is tied high, and every output is left open. A
later change reconnects only GATE, SCE, D, SCD, RESET_B and Q of the clock
and the flops and the pins of the gates it uses, and touches no clock net.

A metal-only change may alter the contacts from li1 to met1 and every layer
from met1 to met5 with its vias, and leaves the cells, li1 and every layer
below as they are. The spare flops reset to 0 through RESET_B. A bit that
must reset to 1 stores its inverse, and a bit that must follow a
configuration clear (section 8.2) takes cfg_clear through its GATE and D
logic with RESET_B tied high. Such a change is signed off with the same
limits and a [frozen] table that keeps every base layer.

A spare that such a change uses keeps its instance name, because sign-off
identifies a cell by its instance name and counts a renamed cell as one cell
removed and one added. Each such change has a committed spare map that gives
every used spare with the term that it makes, its pins and their nets. The
change script reads the map, and the own checks take the used spares from
it and hold them to the design's rules (chained, clocked and balanced). A
used spare is therefore known by the spare map and by its connections, not
by its name.

The spare logic gates, diodes and ties are kept from repair and removal. The
spare flops and gates are left free for the tree builder, which cannot
connect a kept flop. The spares are an ECO facility, laid out apart from the
RTL and not counted in the design's size (section 3.1). The spare stage of
commit 14f29d0 places 54 clusters, 52 on the grid and the two extra ones,
with 1,404 cells of 11,418.5 um2 (211.5 um2 a cluster). They take 1.56% of
the standard-cell area with the spares. The utilization of section 9.1 counts
them and comes to 46.47%, within one point of 46%.

15.3 Clock and Scan
-------------------

The spare gates of each slice that holds clusters hang on a spare tap, a
clkbuf_16 in the trunk row beside the slice's taps. Its input is the output
net of the slice's flop tap, which the trunk script draws under the trunk
rule, and it drives its spare gates without a tree, so the net into the gates
is a leaf net. The spare tap is connected after the trees are built, so the
tree builder does not take it for a sink of the flop tree. The timer stops
the clock at a gate whose GATE is tied low, so the tap balance of section
10.1 counts a spare gate at its clock pin plus the mean delay of the design's
gates (0.41 ns at ss on placement estimates) and brings each spare tap to the
aim that the design's taps set, with a delay cell ahead of it where needed.
The delay cells ahead of any tap are held to clkbuf_4 and smaller and to the
clkdlybuf4 family, because a delay cell stands on the spine or a tap net in
place of its tap. The gate of the csr_port cluster is a sink of the reg_clk
tree.

Two other ways were built on the release 2.0 netlist and given up. On the
gate tap of its slice, the spare gates in the far corners made the tree and
the gated flops of slice 2 about 0.2 ns later. A small spare tap on the spine
for each slice, with a tree of its own, took the far end of the west spine
half to 0.543 ns of transition at ss against 0.481 ns in release 1.0, since
each tap adds a riser and its tree adds runs in the band, and sharing one
tap between two slices made the shared trees up to 0.47 ns later than the
aim.

A spare flop is behind a gate whose SCE is tied low, so it is not clocked in
shift either, and it is left out of the chains. The chains of section 8.3
keep the design's flops alone. The clock report lists every spare gate with
its latency beside the design's sinks and every spare flop with the gate it
hangs on, and fails a spare flop whose gate has GATE or SCE untied. The scan
check lists the spare flops apart.

The timer takes GCLK of a gate whose GATE and SCE come from a tie cell as a
constant 0, so a spare flop gets no clock arrival, although
``all_registers -clock`` still lists it. The clock report therefore leaves the
spare flops out of the skew and insertion figures and says so, and times them
with GATE set to 1 by case analysis. It fails a spare gate whose CLK arrival,
or a spare flop whose arrival, lies outside the range of the design's own
gates or registers and takes that range past the skew or insertion limit.
The scan check fails any flop of the layout netlist that is neither in a
chain nor a spare flop, and utilization fails a spare stage without spare
cells or with a spare cell named out of the pattern above.


16 Release 2.1
==============

Release 2.1 adds STATUS[1], SQI_ALARM (Ojai-DFE Interface Specification,
section 4.2), as a metal-only change on the routed release 2.0 layout, and
raises the metal revision to 1. No cell is added, removed, moved or resized,
and every layer below the contacts from li1 to met1 stays as release 2.0 has
it. The RTL, model and testbench changes are patches in ``eco/sqi_alarm/``
that the build applies to a copy, so rtl/, the flow and the release 2.0
sign-off configuration stay as they are and ``make signoff`` builds and
signs off release 2.0 before it applies the change.

16.1 Logic
----------

The alarm is one register of csr_regs, reset by the rx reset and loaded when
a qualifying block arrives or a read of STATUS lands::

    alarm_set    = dec_valid & (sqi_mse[15] | sqi_mse[14] | sqi_mse[13] | sqi_mse[12])
    status_taken = access & ~access_write & (access_addr == 0x03)
    sqi_alarm   <= alarm_set          when alarm_set | status_taken

The RTL patch writes the bit into the read multiplexer beside STATUS[0], so
the read value is taken in the landing cycle and held in rx_rdata while the
acknowledge crosses. In the layout, rx_rdata[1] already takes the read value
through its hold multiplexer, and that value is 0 at 0x03 in release 2.0. A
mux2 ahead of the flop, selected by the landed access to 0x03, therefore
gives the same function, and the term changes nothing outside the landing
cycle. The RTL patch sets METAL_REVISION to 1.

16.2 Spare Map
--------------

The change uses the cluster beside csr_regs (spare_regs_0) and four spare
buffers of three grid clusters. The clock gate of spare_regs_0 is already a
sink of the rx_clk tree through the spare tap of its slice (section 15.3),
so the alarm flop is clocked without any change to a clock net. The nets
that the terms join are found in the release 2.0 layout by function and by
place: the address decode by simulating the cone of the access registers,
the block inputs through the buffers and inverters that carry them, and of
the nets that carry a signal the nearest one whose wire lies below met4.

The spare map is the committed table ``eco/sqi_alarm/spare_map.txt``. The
change script, the net search (``eco/sqi_alarm/find_nets.py``), the paths
report, the layout picture and the own checks of section 16.4 all read it.
Each row gives a cell, its cluster, its role, the term that it makes and its
pins, each pin as PIN=net. A name in angle brackets is a net, or a design
cell, that the net search finds in the release 2.0 layout, and every other
net is new. The roles repeater, logic, gate and register mark the 15 used
spares. A held row is a spare flop behind the used gate that is held in
reset, a design row is a design cell that the change reconnects, and a
revision row is a revision tie that is moved. The map is given below
without its banner and comment lines.

.. include:: ../eco/sqi_alarm/spare_map.txt
   :literal:
   :start-line: 7

Every cell keeps its name, so the alarm register is spare_regs_0_flop_0 and
its clock gate spare_regs_0_gate in the netlist and the layout. The new nets
carry functional names (u_csr_regs.eco_alarm_* and u_csr_regs.sqi_alarm for
the alarm's Q).

The second flop of the used gate stays a spare. Its gate now opens in func
and in shift, so sections 8.3 and 15.3, which hold a spare flop's clock off,
no longer apply to it. It is held at 0 by its reset instead. The own clock
and scan checks list it as a spare flop behind a used gate and pass it only
with RESET_B on its own cluster's LO tie and D, SCD and SCE tied low. They
fail a spare flop behind a used gate that the map does not give as held, a
held row that is not such a flop, and a used or held cell of the map that is
not a spare of the layout (result spare_map). Every other spare flop keeps
the rules of section 15.3.

The flops that launch sqi_mse[12:14] and access_write lie 195 to 570 um
from the cluster, and the nets that carry these bits near csr_regs have wire
on met4. A flop's own net is taken instead, and an input more than 150 um
from the cluster comes through a spare buffer of the grid cluster nearest its
flop, buf_4 first. The repeaters stand 33 to 198 um from their flops, and
sqi_mse[14] takes the buf_2 of spare_3_1 because its buf_4 carries bit 13.
The net search fails if the repeaters of the map differ from this rule. In
the first route, without repeaters, the flop of sqi_mse[12] drove the whole
run, with 167 fF against its 115 fF limit and a transition of 2.1 ns at ss
(sign-off electrical check), and the nets of bits 13 and 14 and of
access_write came to 0.83 to 0.95 ns against the 1.0 ns limit. The alarm
flop joins chain 3 between two flops of u_lms_adapt that pass within 11 um
of it, which makes that chain 691 flops long. Bit 0 of the metal revision
moves from the LO to the HI output of its tie cell. The other spares of the
cluster and of clusters spare_2_0, spare_3_1 and spare_4_1, and the 50 other
clusters, stay unused.

16.3 Layers and Route
---------------------

The change may alter the contacts from li1 to met1 and the wires and vias of
met1 to met3. met4, met5, via3 and via4 stay as release 2.0 has them, so the
clock trunks and the power grid are untouched. Every net whose pins change
is routed again whole on met1 to met3, with every other net held as special
wiring that the router leaves alone, and a net that has wire on met4 cannot
take part. The nets are therefore chosen below met4, and the change stops
if a touched net has wire on met4 or above. The route is checked again with
every wire ordinary, and a violation is routed again on the touched side.
The mask layers that differ from release 2.0 are found by an XOR of the two
GDS files, layer by layer. They are mcon, met1, via, met2, via2 and met3,
six masks, and li1, via3, met4, via4, met5 and every base layer are
unchanged.

16.4 Sign-off
-------------

Release 2.1 has its own sign-off configuration with the same limits. Its
[frozen] table starts from the routed release 2.0 layout and keeps the base
layers, placement, clock tree, ports, pins, pin order, outline and the held
layers. It lists no exception, because every cell keeps its name and place
and no item reports a cell name. Its goals are zero cells added, removed,
moved and resized.

The own checks read the spare map through SPARE_MAP and treat a used spare
as a design cell. The revision check takes its expected value and the bits
that can still move from the revision rows of the map. It reads 0x0021 from
the unchanged release 2.1 final netlist, and 0x0023, 0x0025 and 0x0029 from
copies with bit 1, 2 or 3 moved to HI. Bit 0 is already on HI and is not
moved. The checks of release 2.0 run without a map.

The fault plants of the release 2.0 spare rules move to the unused cluster
spare_2_1, since the change reconnects the cells that they edit in release
2.0, and one more plant puts RESET_B of spare_regs_0_flop_1 back on HI,
which the clock check must fail. Four plants each give the spare map one bad
row, and each must fail the check that reads it, as given in the table
below.

========================================  ==========  =========================
Bad row of the spare map                  Check       Expected failure
========================================  ==========  =========================
spare_regs_0_flop_1 (held) left out       Clocks      FAIL used_gate_spares
spare_regs_0_gate (gate) left out         Clocks      FAIL spare_gate_ties
spare_regs_0_flop_0 given as held         Scan        FAIL chain_list
Revision tie of bit 0 given as bit 1      Revision    expected 0x0022
========================================  ==========  =========================

``make sqi-alarm-checks`` runs the own checks of release 2.0 on the changed
layout and its sign-off folder, with their outputs in
build/sqi_alarm/checks. They are listed in the table below.

=====================  ================================================================================
Check                  Input and rule
=====================  ================================================================================
Utilization            release 2.0's netlist and spare stage, since the change adds no cell
Reset                  netlist of the changed layout, every control output known after reset
Scan                   changed layout, chain list and spare map, chain 3 of 691 flops, every chain shifted
Clocks                 changed layout at ss, tt and ff and spare map, with the mapped used spares as design cells
met5                   changed layout, no signal net on met5
Macro power            power report of the release 2.1 sign-off run
Revision               final netlist and the map's revision rows, 0x0021 as built, 0x0023, 0x0025 and
                       0x0029 with bits 1 to 3 moved
=====================  ================================================================================

The hand-off of release 2.1 is made by ``make sqi-alarm-handoff`` in
build/sqi_alarm/handoff, and its abstract and timing models are kept in
views/sqi_alarm by ``make sqi-alarm-update-views``.

16.5 Verification
-----------------

The testbench patch of release 2.1 checks every STATUS read against each
landing that the handshake allows, as the SQI_WORST reads are checked, and
expects REVISION 0x0021. Its new cases extend four existing runs, since the
bench already has the twelve runs that sign-off allows. They are given in
the table below, and each fails on the release 2.0 RTL (run with
``SQA_BENCH_RTL=base``).

==========  ==================================================================================
Run         Cases of release 2.1
==========  ==================================================================================
workload    blocks placed at sqi_mse 0 to 4,095 and at 4,096, each of bits 12 to 15 alone and
            40,322, with their values printed, and random writes to 0x03 in traffic
registers   a read landing in the cycle of a qualifying block, in both landing cycles; a block
            1 to 14 cycles after a landing with the alarm 0, up to the load of csr_rdata (27
            trials, each read returning 0x0001); writes to 0x03, one in the cycle of a block;
            reads of SQI_WORST and STATUS in turn
rx_reset    the alarm set before an rx reset in traffic, STATUS and REVISION as the first access
            after it, and the alarm set again after the reset
reg_reset   STATUS and a write to 0x03 as the first access after a reg reset, and STATUS reads
            voided 6 and 9 cycles after port_req, with and without a block after the landing
==========  ==================================================================================

The cases act on the ports alone, so sign-off's gate-level runs repeat them
on the release 2.1 netlist.


17 Release 2.2
==============

Release 2.2 mends the register handshake after a short rx reset
(Ojai-DFE Interface Specification, sections 5.1 and 5.3) as a metal-only
change on the routed release 2.1 layout, and raises the metal revision to 2.
No cell is added, removed, moved or resized, and every layer below the
contacts from li1 to met1 stays as release 2.1 has it. The RTL and testbench
changes are patches in ``eco/ack_hold/`` that the build applies to a copy
after those of release 2.1, and ``make signoff`` signs off releases 2.0, 2.1
and 2.2 in turn.

17.1 Logic
----------

The two sides of the handshake learn of an rx reset through separate
synchronizers, with no order between them. The reg side acts on the reset
from the third reg_clk edge after rx_rst_n falls, and on the second edge it
can still raise port_req for a request that it drops on the third and
raises again after the reset. The rx side must therefore take no request
after its reset until the reg side has acted on the reset, whatever the
length of the pulse and at every reg_clk period that the Ojai-DFE Interface
Specification, section 5.3, allows.

The rx side holds rx_ack high after its reset until the reg side has acted
on the reset and left it. csr_port gives its synchronized view of the
rx reset (port_rx_running, 0 while it acts on the reset) to csr_regs, which
takes it through a two-flop synchronizer and keeps two flags, cleared by
rx_clear::

    port_reset_seen <= port_reset_seen | ~port_running
    port_released   <= port_released | (port_reset_seen & port_running)
    rx_ack falls    when ~access & ~req_synced & port_released

A request raised before the reg side acted on the reset is dropped before
port_released is set, and rx_ack stays high until the synchronized request
has fallen, so the request is never captured. At the nominal clocks the
reg side raises port_req again for a request held through an rx reset on the
eighth reg_clk edge after rx_rst_n rises, where release 2.1 raised it on the
fifth or sixth, so its acknowledge comes two or three reg_clk cycles later,
on the thirteenth edge (Ojai-DFE Interface Specification, section 4.1). The
RTL patch sets METAL_REVISION to 2, so REVISION reads 0x0022.

17.2 Spare Map
--------------

The change uses every flop and seven gates of the two rx_clk grid clusters
nearest the handshake: spare_2_0, 80 to 100 um from the flops of rx_ack and
rx_clear, for the flags and the next state of rx_ack, and spare_1_0, about
160 um from the reg side's synchronizer, for the new synchronizer. Both clock
gates take GATE from their cluster's HI tie and SCE from scan_en, so the four
flops are clocked in every cycle and shift with the chains. The reg side's
view is the output of u_csr_port.u_rx_busy_sync, and rx_ack's flop keeps its
own next-state logic, whose output now passes through the new terms::

    rx_ack next = old next | (rx_ack & ~port_released)

which equals the RTL patch because the old next state is already 1 at
rx_clear and at an access. The nets are found in the release 2.1 layout by
the register names of their flops (``eco/ack_hold/find_nets.py``), which also
checks that each mapped spare is still free and that both clusters are on
rx_clk. The spare map is the committed table ``eco/ack_hold/spare_map.txt``,
in the form of section 16.2, and is given below without its banner and
comment lines.

.. include:: ../eco/ack_hold/spare_map.txt
   :literal:
   :start-line: 7

The synchronizer pair joins chain 2 and the flag pair chain 3, each at the
rx_clk link with the shortest detour through both flops, so that chain 2
holds 692 flops and chain 3 693. Bit 0 of the metal revision moves back from
HI to LO and bit 1 from LO to HI. The own checks read one map of the layout,
which make puts together from release 2.1's map without its revision row
and release 2.2's map.

17.3 Layers, Route and Sign-off
-------------------------------

The layers, the route of the touched nets and the checks of the route are
those of section 16.3, with release 2.1 as the start. The change script is
``eco/change.tcl``, shared by both changes. It routes 25 nets again on met1
to met3. The mask layers that differ from release 2.1 (GDS XOR, ``make
ack-hold-masks``) are mcon, met1, via, met2, via2 and met3, and li1, via3,
met4, via4, met5 and every base layer are unchanged.

Release 2.2 has its own sign-off configuration,
``signoff/ojai_dfe_ack_hold.toml``, with the same limits. Its [frozen] table
starts from the routed release 2.1 layout and keeps the base layers,
placement, clock tree, ports, pins, pin order, outline and the held layers,
and its goals are zero cells added, removed, moved and resized. The new
crossing is listed with the handshake's synchronizers. ``make
ack-hold-checks`` runs the own checks of section 16.4 on the release 2.2
layout and the map of the layout. The revision check reads 0x0022 as built,
and 0x0023, 0x0026 and 0x002A with bits 0, 2 or 3 moved to HI.

17.4 Reset Check
----------------

The four-state reset check (``make check-reset``) simulates the netlist of
the final layout, the one that the scan check reads, with its stitched
chains, port buffers, clock tree, repair cells and used spares, for every
release that ``make signoff`` builds. Each scan_out is then the Q of the
chain's last flop through its buffers, and the check fails a scan_out that
is unknown in any of the 160 rx_clk cycles after reset. Two plants in each
sign-off configuration leave the flop of dec_valid and the last flop of
chain 4 without reset, and the check must fail each (FAIL dec_valid and
FAIL scan_out).

17.5 Verification
-----------------

The testbench patch of release 2.2 extends run ack_hold, since the bench
already has the twelve runs that sign-off allows, and expects REVISION
0x0022. FREEZE is 0x0004 and STEP is 0x0080, and every block is valid, with
the even symbols at the H0 level, the odd symbols at 0 and no transmit
symbols. After an rx reset every slicer error is then 0 and no coefficient
moves until H1 is written. The host writes H1 = 0x0511 while rx_rst_n pulses
for 2 to 40 ns in the middle of an rx_clk cycle, at three phases. At
reg_clk 40 ns the pulse falls between the edge before the one that samples
csr_req and that edge, so port_req rises on the second reg_clk edge after
the fall. At reg_clk 120 ns it falls 5 to 31 ns after the sampling edge, so
port_req rises on the first edge after the fall. The bench changes the
reg_clk period within the run for these cases and keeps every other run's
clocks.

Each write must be acknowledged once. Its first effect on sqi_mse must
appear 54 cycles after one of the two cycles that start on the second and
third rx_clk edges after the port_req rise that csr_ack follows, since a
block takes the coefficients held in cycle b+5 and reaches sqi_mse in cycle
b+58. With the DFE group frozen, H1 - T[13] must then read 0x0511 and H2 0,
because a second landing after adaptation has started moves H1 back but not
the tail taps that adapt with it. Reads of H1 and STEP with the same
placements must be acknowledged once and return 0x0000 and 0x0080. A read
that lands twice cannot be seen at the ports, because the registers that a
read restarts have just been cleared and no block reaches the ports before
cycle 58 after the reset.

On the release 2.1 RTL (``make ack-hold-bench AKH_BENCH_RTL=base`` with
+revision=0021) run ack_hold fails with 40 errors: 20 of its 24 writes land
8 to 10 cycles before the acknowledged landing at 40 ns and 44 cycles before
it at 120 ns, each also failing its read-back. On the release 2.2 RTL all
twelve runs pass in 10.7 s. The bench times the acknowledge only for an
access whose request is first sampled seven or more reg_clk edges after a
reset pin rose (four in release 2.1), because the first access after an rx
reset now waits for rx_ack to fall.
