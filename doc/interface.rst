=================================
Ojai-DFE Interface Specification
=================================

1 Interfaces
============

Ojai-DFE has three functional interfaces. The front end delivers ten
equalized samples and ten transmit symbols on the west edge every rx_clk
cycle. The PCS receives ten decisions and a squared error on the east edge
every rx_clk cycle. The host reaches the registers through a four-phase
request and acknowledge port on reg_clk at the south edge. Scan access shares
the south edge. Cycle numbering, the arithmetic and the schedule are defined
in the Ojai-DFE Block Specification, sections 2 to 5.

2 Ports
=======

The ports are listed in the table below. Buses carry lane 0, the oldest
symbol of a block, in the least significant bits.

===========  ====  =====  =========  =====  ===============================================================
Port         Dir   Width  Clock      Edge   Description
===========  ====  =====  =========  =====  ===============================================================
rx_clk       in    1                 west   Symbol clock over ten, 75 MHz, met5 pin at trunk width
rx_rst_n     in    1      async      west   rx domain reset, active low
eq_valid     in    1      rx_clk     west   The block on eq_sample is valid
eq_sample    in    100    rx_clk     west   Lane i at [10i+9:10i], 10-bit two's complement
tx_symbol    in    20     rx_clk     west   Local transmit symbol of lane i at [2i+1:2i], PAM3
dec_valid    out   1      rx_clk     east   The block on dec_symbol and sqi_mse is valid
dec_symbol   out   20     rx_clk     east   Decision of lane i at [2i+1:2i], PAM3
sqi_mse      out   16     rx_clk     east   Squared slicer error of the block, unsigned
reg_clk      in    1                 south  Register port clock, 25 MHz, met4 pin at trunk width
reg_rst_n    in    1      async      south  reg domain reset, active low
csr_req      in    1      reg_clk    south  Request, held until csr_ack rises
csr_write    in    1      reg_clk    south  1 for a write, 0 for a read
csr_addr     in    8      reg_clk    south  Register address
csr_wdata    in    16     reg_clk    south  Write data
csr_ack      out   1      reg_clk    south  Acknowledge
csr_rdata    out   16     reg_clk    south  Read data, valid while csr_ack is high after a read
scan_en      in    1      static     south  0 in func, 1 in shift, also the clock gates' test enable
scan_mode    in    1      static     south  0 in func, 1 in shift, bypasses the reset synchronizers
scan_in      in    16     shift      south  Scan chain inputs, chain 0 on reg_clk
scan_out     out   16     shift      south  Scan chain outputs, chain 0 on reg_clk
===========  ====  =====  =========  =====  ===============================================================

PAM3 codes are 2'b00 for 0, 2'b01 for +1 and 2'b11 for -1. On tx_symbol the
code 2'b10 is read as 0. dec_symbol only carries the three legal codes.

3 Front End and PCS
===================

3.1 Front End
-------------

The block samples eq_valid, eq_sample and tx_symbol at the end of every
rx_clk cycle and never stalls the front end. tx_symbol must carry the
transmitted symbols in every cycle, including cycles with eq_valid low,
because the echo history takes them regardless of eq_valid. A block with
eq_valid low has its samples replaced by 0. Block 0, the first cycle after
an rx reset, is always taken as invalid. The ports are ignored while the rx
domain is in reset.

The three echo windows reach 192 symbols behind the sample they correct,
counted from the transmit symbol that arrives with the same block. The
front end's latency from line to eq_sample, less that of tx_symbol, takes its
share of this reach. On a 15 m link with a reflection at the far connector
(a round trip of about 113 symbols) the front end may therefore delay the
samples by at most about 70 symbols (7 rx_clk cycles) against the transmit
symbols.

3.2 PCS
-------

Block b, sampled in cycle b, appears on dec_valid, dec_symbol and sqi_mse
during cycle b+58. The latency is 58 cycles for every block and never
changes with gaps, resets of the reg domain or register accesses. dec_valid
during cycle b+58 equals eq_valid of block b, except for block 0, which is
never valid. sqi_mse belongs to the same ten symbols as dec_symbol.

For an invalid block dec_valid, dec_symbol and sqi_mse are all 0. During an
rx reset and through cycle 58 after it, the outputs are also 0. The decisions
of an invalid block are still computed from its zero samples and feed the
DFE tail of later blocks, so a gap can change the decisions of the blocks
after it in the same way as in the reference model.

4 Register Port
===============

4.1 Handshake
-------------

The port is a four-phase handshake. The host raises csr_req with csr_write,
csr_addr and csr_wdata stable and keeps all four stable until csr_ack rises.
It then drops csr_req, and the block drops csr_ack. The host raises the next
request only after csr_ack has fallen. Every input and output of the port
has a reg_clk register at the boundary.

The steps of one access are listed in the table below, in order. The Edge
column gives the rising edges of reg_clk on which the reg_clk steps happen,
counted from the edge that first samples csr_req high (steps 1 to 7) or low
(steps 8 to 10).

====  =======  ====  ==================================================================================
Step  Clock    Edge  Event
====  =======  ====  ==================================================================================
1     reg_clk  0     The boundary registers sample csr_req high with the address and data
2     reg_clk  1     The held request (port_req) rises with the address, data and direction
3     rx_clk         The request passes a two-flop synchronizer
4     rx_clk         The access is performed in exactly one cycle t
5     rx_clk         The acknowledge (rx_ack) rises, with the read data held
6     reg_clk  4     The acknowledge passes a two-flop synchronizer
7     reg_clk  6     csr_ack rises, and csr_rdata is loaded for a read on the same edge
8     reg_clk  0, 1  The boundary registers sample csr_req low, and the held request falls
9     rx_clk         The synchronized request falls, and rx_ack falls
10    reg_clk  3, 4  The synchronized acknowledge falls, and csr_ack falls
====  =======  ====  ==================================================================================

rx_ack rises more than three and at most four rx_clk cycles after port_req
rises, and falls more than two and at most three cycles after port_req
falls. At 13.333 ns the acknowledge synchronizer therefore takes the rise on
edge 3 and the fall on edge 2, and csr_ack rises on edge 6 and falls on
edge 4. At any other ratio csr_ack rises on the third reg_clk edge after the
first edge that samples rx_ack high, and falls on the second edge after the
first edge that samples it low. These counts are exact for every access
whose csr_req is first sampled high on the seventh reg_clk edge after both
reset pins are high or later and that meets no reset, unless a rising edge
of rx_clk falls inside the setup and hold window of a reg_clk edge. Such an
edge can make the rise one edge earlier or the fall one edge later. An
access whose csr_req is first sampled high earlier after an rx reset waits
for rx_ack to fall (section 5.1), as does a request raised during the reset
or held through it without csr_ack. At the nominal clocks csr_ack then
rises on the thirteenth reg_clk edge after rx_rst_n rises, or on the
fourteenth when the pin rises inside the setup window of an edge. At any
other ratio port_req then rises on the second reg_clk edge after the first
edge that samples rx_ack low, and csr_ack follows from there as above.

The cycle t in which an access lands is not fixed relative to the request,
because the two clocks are asynchronous. It always lies after csr_req is
sampled high and before csr_ack rises.

A write that lands in cycle t is held from cycle t+1. A read that lands in
cycle t returns the value held during cycle t, with the exception stated in
section 6. csr_rdata keeps the last read data until the next read is
acknowledged or a reg reset clears it to 0. A write leaves csr_rdata
unchanged.

4.2 Register Map
----------------

All registers are 16 bits wide. Unmapped addresses read 0 and ignore writes,
and read-only registers ignore writes. Both are acknowledged like any other
access. The map is given in the table below.

==========  ==========  ======  =========  ========  ===================================================
Address     Name        Access  Reset      Reset by  Fields
==========  ==========  ======  =========  ========  ===================================================
0x00        ID          RO      constant   none      [15:8] 0xDF, [7:0] ECHO_WINDOWS
0x01        FREEZE      RW      0x0007     reg       [0] echo, [1] dfe, [2] target, 1 = frozen
0x02        STEP        RW      0x0444     reg       [3:0] mu_e, [7:4] mu_d, [11:8] mu_t
0x03        STATUS      RO      0x0000     rx        [0] a valid block has been released since rx reset,
                                                     [1] SQI_ALARM (from release 2.1)
0x04        SQI_LAST    RO      0x0000     rx        sqi_mse of the last valid block on the ports
0x05        SQI_WORST   RO      0x0000     rx        Largest sqi_mse since the last read (from release 1.1)
0x06        REVISION    RO      constant   none      [7:4] base revision, [3:0] metal revision (from release 2.0)
0x08+w      OFFSET[w]   RW      64*w       reg       [8:0] offset of echo window w (w < W)
0x10        H0          RW      0x2000     rx        Q10.6 accumulator
0x11        H1          RW      0x0000     rx        Q10.6 accumulator
0x12        H2          RW      0x0000     rx        Q10.6 accumulator
0x18+j      T[12+j]     RW      0x0000     rx        Q10.6 accumulator, j = 0 to 7
0x40+8w+k   E[w][k]     RW      0x0000     rx        Q10.6 accumulator, w < W, k = 0 to 5
==========  ==========  ======  =========  ========  ===================================================

Bits not listed read 0. The design has three windows, so ID reads 0xDF03,
the offsets reset to 0, 64 and 128, and an offset stores at most 186.
OFFSET[w] for w >= W and the addresses 0x40+8w+6 and 0x40+8w+7 are
unmapped.

A write to OFFSET[w] stores min(wdata[8:0], 64W - 6), and a read returns the
stored value. The same write sets E[w][0] to E[w][5] to 0 from the cycle
after it lands.

STATUS[0] and SQI_LAST follow the output ports. If dec_valid is high during
cycle c, STATUS[0] is 1 and SQI_LAST equals that cycle's sqi_mse from cycle
c+1 on. A read that lands in cycle c therefore reflects the valid blocks on
the ports before cycle c.

STATUS[1] is SQI_ALARM (from release 2.1). It is 1 when at least one valid
block with sqi_mse of 4,096 or more (any of bits 15:12 set) has reached the
ports since the last read of STATUS landed or since the rx reset. At the
default H0 a correctly sliced symbol has an error of at most 64, so 4,096 is
an RMS slicer error of 40.5, about 63% of the half-distance between
decision levels. Cycles are counted at the output ports as for STATUS[0]. A
read of STATUS that lands in cycle c returns the alarm of the blocks before
c, and from c+1 the alarm is 1 only if the block of cycle c qualifies. If no
read of STATUS lands in c and the block of cycle c qualifies, the alarm is 1
from c+1. Otherwise it keeps its value. In traffic without resets every
qualifying block is therefore reported by exactly one read, the block of the
read's own cycle included. A read voided by a reg reset and an rx reset can
lose the alarm (section 5).
The read data of STATUS is taken in the landing cycle and held until
csr_rdata is loaded, so a block that arrives while the acknowledge crosses
to reg_clk is reported by the next read. A write to 0x03 changes nothing.
STATUS[1] reads 0 on releases 1.0 to 2.0.

For test and debug, note that the SQI_ALARM register of release 2.1 is the
spare flop spare_regs_0_flop_0, and its logic is built from spare cells that
keep their spare names. These cells are identified by the spare map of the
change (Ojai-DFE Block Specification, section 16.2) and by their
connections.

SQI_WORST (from release 1.1) gives the largest sqi_mse of the valid blocks
since the host last read it, so that a burst of bad blocks between two reads
is seen. Cycles are counted at the output ports as for SQI_LAST. If a read of
SQI_WORST lands in cycle c, it returns the value held during c, and from
c+1 the register holds the sqi_mse of cycle c if dec_valid is high during c,
else 0. If no read of SQI_WORST lands in c and dec_valid is high during c,
the register holds max(SQI_WORST, sqi_mse) from c+1. Otherwise it keeps its
value. In traffic without resets every valid block is therefore counted in
exactly one read window, the block of the read's own cycle included. A
write to 0x05 changes nothing. A window without a valid block reads 0, the
same value as a window of error-free blocks.

REVISION (from release 2.0) gives the major release number in bits 7:4 and
the metal revision in bits 3:0. It reads 0x0020 on release 2.0, 0x0021
on release 2.1 and 0x0022 on release 2.2, which is the way to tell them
apart. The metal
revision counts the metal-only changes made on one set of base layers and
starts at 0 with each major release. A metal-only change moves one net for
every bit that changes. A write to 0x06 changes nothing, and bits 15:8
read 0.

Releases 1.0 and 1.1 have the same ID, and both read 0 at 0x06, where the
address is unmapped, so they read as major release 0. A probe in traffic
tells them apart. The host reads SQI_WORST, then reads SQI_LAST until two
successive reads differ and the later one, L, is nonzero, and then reads
SQI_WORST again. A block with the squared error L has then reached the ports
after the first read of SQI_WORST landed. If neither domain is reset from
the first landing to the last acknowledge, release 1.1 returns at least L
and release 1.0, where 0x05 is unmapped, returns 0. A result of 0 with a
reset inside the probe does not identify the part, and the probe is
repeated. A link whose blocks all have a squared error of 0 cannot be
probed.

The coefficient registers hold the full accumulators. The LMS and the
datapath use them as defined in the Ojai-DFE Block Specification, section 5.

5 Resets
========

Both reset pins are asserted asynchronously and released through a reset
synchronizer in every domain that uses them. The register handshake and the
configuration registers see each reset only through a further two-flop
stage, so that they change on clock edges of their own domain. A datapath that keeps
running through a reset of the other domain therefore never sees an
asynchronous change. Both resets must be asserted together at power-up, with
both clocks running for at least five rx_clk and five reg_clk cycles. The
same holds after scan shift and before functional use, because STATUS,
SQI_LAST and SQI_WORST keep the shifted state until an rx reset, and
SQI_WORST and SQI_ALARM keep it through any traffic until they are read. REVISION holds no
state, so neither a reset nor scan shift changes it. A low pulse of at least
2 ns on either reset pin alone resets its domain as given in sections 5.1
and 5.2.

5.1 rx Reset Alone
------------------

rx_rst_n clears the datapath, the transmit history, every coefficient (H0 to
0x2000, the others to 0), STATUS with SQI_ALARM, SQI_LAST, SQI_WORST and
the rx side of the handshake.
The outputs are 0 from the assertion through cycle 58 after the release,
and blocks in flight are lost. FREEZE, STEP and OFFSET keep their values.

The reg side of the handshake acts on the rx reset on the reg_clk edges from
the third after rx_rst_n falls to the fourth after it rises (one edge later
on either side when the pin changes inside the setup window of an edge). On
those edges port_req falls or stays low, and csr_ack does not rise. The
second edge after the fall still acts on the state before the reset, so
port_req and csr_ack can both rise on it.

The rx side stops taking requests from the third rx_clk edge after rx_rst_n
falls. Its first three cycles of the reset are therefore those that end on
the first, second and third rx_clk edges after the fall. After the reset it
holds rx_ack high until it has seen, through a two-flop synchronizer, the
reg side act on the reset and then leave it, and until it sees port_req low.
A request that the reg side raised before it acted on the reset, and drops
on the next edge, is thus never taken. In release 2.1 and earlier the rx
side waited only for port_req low, and such a request could be performed
twice.

5.2 reg Reset Alone
-------------------

reg_rst_n clears the port registers, csr_ack, csr_rdata and the reg side of
the handshake. FREEZE takes 0x0007, STEP 0x0444, OFFSET[w] 64w, and the six
coefficients E[w][0] to E[w][5] of every window take 0, all on the third
rx_clk edge after reg_rst_n falls (the fourth when the pin falls inside the
setup window of an edge). They hold these values until the fourth rx_clk edge
after reg_rst_n rises. Adaptation stops because all groups are frozen. The
datapath and the output ports carry on with the same latency, and blocks
whose offsets are sampled around the change may mix the old and the new
echo terms, as for an OFFSET write (section 6). H0 to H2 and T[12] to T[19]
keep their values.

The rx side takes no request while the reg reset is seen there. An access
that lands in the first three rx_clk cycles after reg_rst_n falls is not
acknowledged, and the reset values override its write to FREEZE, STEP or
OFFSET. These are the cycles that end on the first, second and third rx_clk
edges after the fall. The first of them is the cycle in progress at the
fall, and the third ends on the edge that applies the reset values. A fourth
cycle is added when the pin falls inside the setup window of an edge. A read
of SQI_WORST or STATUS that lands in these cycles still restarts SQI_WORST
or SQI_ALARM as in section 4.2, although it is not acknowledged.
So does a read that landed before reg_rst_n fell but whose csr_ack the host
had not yet seen, about 13 rx_clk cycles before the fall at the nominal
clocks. In both cases the value that the read would have returned is lost,
and the same request performed again after the reset (section 5.3) returns
only the blocks since the first landing. The reg reset does not clear
SQI_WORST or SQI_ALARM, which keep taking the valid blocks on the ports
through the reset.

5.3 Requests and Resets
-----------------------

The host sees exactly one csr_ack per request, and the read data that comes
with it belongs to that request. The cases are listed in the table below.

=============================================  ===============================================================
Case                                           Outcome
=============================================  ===============================================================
csr_ack is high when the reg side sees an rx   csr_ack and csr_rdata stay high and unchanged until csr_req
reset                                          falls. csr_ack falls on the edge after the boundary register
                                               samples csr_req low. The access is not repeated
A request is held, not yet acknowledged, when  The access is performed after the reset and acknowledged once
the reg side sees an rx reset                  with its own data. If it had already landed before the reset
                                               or in its first three cycles (section 5.1), it is performed
                                               again and only the second access is acknowledged
A request is held through a reg reset          It is performed after both domains are out of reset and
                                               acknowledged once. A request that had already landed before
                                               the reset, or in the first three rx_clk cycles after
                                               reg_rst_n fell (section 5.2), is performed twice
A read of SQI_WORST is held through a reg      If it landed before csr_ack was seen or in the first three
reset                                          rx_clk cycles after reg_rst_n fell (section 5.2), the
                                               register restarted there and the value it held is lost. The
                                               read performed after the reset returns the largest sqi_mse
                                               since that landing
A read of STATUS is held through a reg reset   If it landed before csr_ack was seen or in the first three
                                               rx_clk cycles after reg_rst_n fell (section 5.2), SQI_ALARM
                                               restarted there and the alarm it held is lost. The read
                                               performed after the reset returns the alarm of the blocks
                                               since that landing
A read of STATUS is held through an rx reset   The rx reset clears SQI_ALARM and STATUS[0], and the read
                                               performed after the reset returns them as cleared and set
                                               again by the blocks since the reset
A read of SQI_WORST is held through an rx      The rx reset clears the register, and every block from before
reset                                          the reset is lost, also those that a first landing had read.
                                               At the nominal clocks the read performed after the reset
                                               lands before any valid block can reach the ports, so it
                                               returns 0
A request is raised during a reset of either   It waits, and is performed once both resets have ended
domain
=============================================  ===============================================================

A reg reset clears csr_ack whether or not the host has seen it. A host that
had already seen csr_ack high must drop csr_req before the fourth rising edge
of reg_clk after reg_rst_n rises, because the reg side can take a request
that is still high on that edge as a new one.

The rx side raises rx_ack at its reset and keeps it high until the reg side
has acted on the reset and left it and port_req is low (section 5.1). The
reg side drops port_req when it acts on the rx reset and raises it again
only after rx_ack has fallen, so an acknowledge that was under way at the
reset is never taken for a later request, and a request is never taken
before the reg side has acted on the reset. This ordering
holds while the reg_clk period is more than twice the rx_clk period, as it is
at the nominal clocks. At the nominal clocks a request held through an rx
reset lands no earlier than the seventh rx_clk cycle after the rx domain
leaves reset. An access that lands in any cycle after a reset behaves as in
normal operation and sees the reset values. A coefficient written in cycle t
is held from t+1, whether or not the datapath has started.

6 Concurrent Requests
=====================

The outcome of every case in which two requests meet on one register or
resource is given in the table below.

===============================================  ==========================================================
Case                                             Outcome
===============================================  ==========================================================
Host write to a coefficient in the cycle t of    The host value is held from t+1, and the LMS update
an LMS update of that coefficient                of cycle t is lost
Host read of a coefficient in the cycle t of an  Returns the value held during t or the value after the
LMS update of that coefficient                   update. The order is free, and both are correct
Host write to OFFSET[w] in cycle t during        OFFSET[w] and the cleared E[w] are held from t+1.
traffic                                          Blocks whose offset is sampled (cycle b+2) at t+1 or
                                                 later use the new offset and the cleared coefficients.
                                                 Blocks in flight may mix old and new values. There is
                                                 no other effect
Host write to OFFSET[w] in the cycle t of an     The clear wins, and E[w] is 0 from t+1
LMS update of E[w]
Host write to FREEZE or STEP in cycle t          Applies to the updates computed in cycle t+1 or later,
                                                 which are those of blocks b with b+8 > t
Host write to H0 or H1 near the target           Segment k uses H0 and H1 as held during cycle 14k+8,
snapshot of segment k                            so a write that lands in 14k+8 reaches segment k+1
eq_valid low for a block                         No LMS update, zero outputs for that block 58 cycles
                                                 later. Later blocks keep their latency
Request during a reset of either domain          Not performed and not acknowledged until both resets
                                                 have ended (section 5.3)
Access in the first cycle after a reset ends     Performed normally once the request has crossed
Host read of SQI_WORST in the cycle c of a       Returns the value held during c. The block of cycle c
valid block                                      starts the next read window and is not lost
Host reads of SQI_WORST in back-to-back          Each read returns the largest sqi_mse of the valid blocks
accesses                                         from the cycle of the read before up to the cycle before
                                                 its own, or 0 if there were none
Host write to 0x05 in the cycle c of a valid     The write is acknowledged and changes nothing. The block
block                                            of cycle c is compared as in any cycle without a read
Host read of REVISION in any cycle, in traffic   Returns the constant of the release and changes no
or in the first access after a reset             register. SQI_WORST takes the block of that cycle as in
                                                 any cycle without a read of 0x05
Host write to 0x06                               The write is acknowledged and changes nothing
Host read of STATUS in the cycle c of a valid    Returns the alarm of the blocks before c. SQI_ALARM is 1
block with sqi_mse of 4,096 or more              from c+1, and the next read of STATUS reports the block
Qualifying block in a cycle after a read of      The read returns the value taken in its landing cycle.
STATUS lands and before csr_rdata is loaded      SQI_ALARM is 1 from the cycle after the block, and the
                                                 next read reports it
Host write to 0x03 in the cycle c of a           The write is acknowledged and changes nothing. The block
qualifying block                                 sets SQI_ALARM as in any cycle without a read of 0x03
Host read of STATUS in the first access after    After an rx reset, returns the alarm of the valid blocks
a reset                                          since the reset, 0 if none has reached the ports. After
                                                 a reg reset alone, returns the alarm of the blocks since
                                                 the last landed read of STATUS
Host read of SQI_WORST and of STATUS in          Each read restarts only its own register
successive accesses
===============================================  ==========================================================

Host writes reach the coefficients only through the register port, so two
host writes can never meet in one cycle.
