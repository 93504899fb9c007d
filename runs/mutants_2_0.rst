..
   ==========================================================================
   mutants_2_0.rst
   Mutant draws of release 2.0
   ==========================================================================

=======================================
Run record: mutant draws of release 2.0
=======================================

1 Draws
=======

The mutant check of the sign-off command was run three times on the
release 2.0 bench, with the default draw and with seeds 3 and 4, each with
``signoff run signoff/ojai_dfe.toml --only mutants [--seed N]``. The default
draw had left two control mutants alive since release 1.0 (design review,
finding M2), and the review asked for draws with other seeds (finding M5).
The figures before and after the new tests are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Draw
     - Before
     - After
     - Survivors, before / after
   * - Default
     - 30 of 30, 18 of 20 (PASS)
     - 30 of 30, 18 of 20
     - 93, 96 / 93, 96
   * - Seed 3
     - 23 of 30, 20 of 20 (FAIL)
     - 26 of 30, 20 of 20
     - 2, 10, 11, 13, 14, 25, 26 / 2, 13, 14, 25
   * - Seed 4
     - 26 of 30, 18 of 20 (PASS)
     - 26 of 30, 18 of 20
     - 4, 8, 25, 29, 90, 102 / 4, 8, 25, 29, 90, 102

The draws before ran on the bench that first took over the SQI_WORST tests
(commit 0e6975c) with the release 1.1 RTL, the SQI_WORST patch applied to
rtl/ and not committed, because the release 2.0 RTL had not landed then. The
draws after ran on the release 2.0 RTL (commit 55c3e69) with the bench of
commit 00510ec. In between, seed 3 was drawn once more with case
rail_pairs alone (commit 42acdae) and gave 25 of 30, with mutant 26 still
alive. rail_pairs reaches the hypothesis (+1, +1), and mutant 26 sits in
(-1, 0), which case rail_steps reaches. A draw takes each expression from
its own text, so the numbers outside csr_regs are the same with both RTL
versions.

2 Survivors
===========

Each survivor got a test that kills it or a reason why no output can change,
as given in the table below. A test was shown to kill its mutant by running
the bench on a copy of the RTL with the mutation made by hand.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mutant
     - Change
     - Answer
   * - Default 93
     - Read enable of detector 1's high macro held at 1
     - Reason (plan section 13) in release 2.0, when all twelve runs passed
       with the mutation made by hand. Killed since commit b27fd5e by the
       read steps check of the SRAM model in every run (section 4).
   * - Default 96
     - Survivor source of state 0 of detector 0 kept between segments
     - Reason (plan section 13). All twelve runs pass with the mutation
       made by hand. The variant that forces the final-step source to
       state -1 in detector 0 is killed by cases survivor_paths, rail_pairs
       and rail_steps (gaps run).
   * - Seed 3 10
     - sqi_mse warm-up counter with bit 1 inverted, so the port opens two
       cycles late after a reset
     - Killed by case reset_start (echo_ends run): block 1 read 0 for an
       expected squared error of 28,503.
   * - Seed 3 11
     - reg reset synchronizer bypassed in func
     - Killed by the request raised with the rise of reg_rst_n (reg_reset
       run): csr_ack rose on the eighth edge, not the tenth.
   * - Seed 3 26
     - Bit 6 of the negated error stuck at 0 in the branch metric of
       hypothesis (-1, 0) at the third position of detector 0
     - Killed by case rail_steps (gaps run): 29 blocks of decisions differ.
       Case rail_pairs kills the same fault in hypothesis (+1, +1).
   * - Seed 3 2, 14, 25
     - DFE warm-up decisions enabled, input sample register without reset,
       last-step counter jumping
     - Reasons (plan section 13)
   * - Seed 4 8, 25, 29, 90, 102
     - End of an access without port_req low, last-step flag held or set
       early, write region held
     - Reasons (plan section 13)
   * - Seed 3 13, seed 4 4
     - SRAM write select without scan_mode
     - Reason (plan section 13) in release 2.0. Killed since commit b27fd5e
       by the scan mode check of the SRAM model (rx_reset run, section 4).

The hand-made mutations and their first errors are listed below. m10, m11,
m93 and m96 ran with the bench of commit af1bfca on the release 1.1 RTL, and
m26 with the bench of commit 00510ec on the release 2.0 RTL.

::

    m10  sqi_mse.sv:85 (warmup ^ 2) + 1
         ERROR 100163.2 ns reset_start cycle 59: expected valid 1 symbol 74fdd sqi 28503,
         seen valid 1 symbol 74fdd sqi 0
    m11  ojai_dfe.sv u_reg_reset_sync .scan_mode (~scan_mode)
         ERROR 91609.7 ns reg_reset: request raised with the rise of reg_rst_n: csr_ack
         rose 8 edges after it, expected 10
    m26  viterbi_detector.sv branch_third[0][1] of INDEX 0 with (-error) & 8'hBF
         ERROR 94896.6 ns rail_steps cycle 276: expected valid 1 symbol 51410 sqi 100,
         seen valid 1 symbol 11410 sqi 100
    m93  viterbi_detector.sv:199 read_enable_high = 1 for INDEX 1      12 of 12 runs pass
    m96  viterbi_detector.sv:499 survivor_source[1] of INDEX 0 kept    12 of 12 runs pass

3 Mutant 96
===========

The draw names mutant 96 after the statement at line 497 of
viterbi_detector.sv, which sets every survivor source of detector 0 to the
best end state after the last step. In the mutated netlist of the draw,
the select bit of mutant 96 clears the enable of the write that follows it
for state 0, ``survivor_source[1] <= 2'd1`` at line 499. The mutant
therefore keeps the source of state 0 in detector 0 at its last value from
the end of a segment to the first ACS step of the next one. Plan section 13
gives the reason why no output can change.

The default draw was run again on commit 7f9c929 with
``signoff run signoff/ojai_dfe.toml --only mutants -j 6``. It gave the same
figures as the draw after in section 1, and its netlist gates the same
write with mutant 96::

    PASS  mutants      2 of 2 items passed, 349 s
    all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    note: survivor 93 (control): rtl/viterbi_detector.sv:199: ...
    note: survivor 96 (control): rtl/viterbi_detector.sv:497: the value after
          'survivor_source[e] <= best_state;' stuck at 0, in the logic of
          g_detector[0].u_viterbi_detector.survivor_source

Both readings were made by hand in copies of the RTL of commit 7f9c929 and
run on its bench with ``make bench-all``. The results are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Mutation in detector 0 (INDEX 0)
     - Runs passing
     - First error
   * - None
     - 12 of 12
     -
   * - Line 499 write of ``survivor_source[1]`` disabled (mutant 96)
     - 12 of 12
     -
   * - Line 497 value forced to ``2'd0`` for every state
     - 11 of 12
     - gaps, 101 errors, survivor_paths cycle 240

With the final-step value forced to index 0, seg_decisions keeps the
survivor of end state -1. The first error is in segment 12 of
survivor_paths, whose best end state is +1 and whose survivors differ from
position 142 on::

    ERROR 37018.1 ns survivor_paths cycle 240: expected valid 1 symbol 77771 sqi 856,
    seen valid 1 symbol 00001 sqi 856
    BENCH FAIL gaps: 101 errors

The bench prints only the first 20 errors of a run. The model, traced back
from end state -1 in the segments of detector 0, gives 62 differing blocks
in survivor_paths, 24 in rail_pairs and 15 in rail_steps, which add up to
the 101 of the bench. In all of them the best end state is 0 or +1.

4 Release 2.1 Assertions
========================

Mutant 93 of the default draw and the SRAM write select that ignores
scan_mode (seed 3 13, seed 4 4) change nothing but the pins of a macro.
They break rules of the specification that a check at the pins can see,
because plan section 4.2 gives the read steps of a segment and section 8.3
requires both chip selects high in scan mode. Commit b27fd5e adds checks of
the chip selects and a scan mode part to the rx_reset run (plan section 13).

A checker bound onto the macro module was tried first. The sign-off command
does not let the bench reach inside the design, and the design check
failed on it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/sram_checks.sv:118 bind sky130_sram_1kbyte_1rw1r_32x256_8

The checks were therefore put into the testbench's model of the macro,
``tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv``, which the sign-off
configuration names as the macro's model. Every simulation of the sign-off
command uses it, on the RTL, on the mutated netlists and on the gate
netlists. The checks stay off until the bench turns them on after its first
reset. The bench passes scan_mode to them and adds their errors to its
own. On commit b27fd5e ``make bench-all`` passed 12 of 12 runs in 8.5 s
(7.2 s on commit 173f62a), and the sign-off command passed design (14 of 14
items), bench (16 of 16 items, 53 s) and coverage (628 of 628 lines and 215
of 215 branches).

Each check was shown to fail by running ``make bench-all`` on a copy of the
RTL with the mutation made by hand, with the bench of commit b27fd5e. The
results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Mutation
     - Runs passing
     - First error
   * - None
     - 12 of 12
     -
   * - Read enable of detector 1's high macro held at 1 (default 93)
     - 0 of 12
     - Read steps check, workload run at 453.3 ns
   * - Write select of detector 2's low macro without scan_mode (seed 3 13)
     - 11 of 12
     - Scan mode check, rx_reset run at 65665.0 ns, 99 errors
   * - Write select of detector 0's high macro without scan_mode (seed 4 4)
     - 11 of 12
     - Scan mode check, rx_reset run at 65678.4 ns, 112 errors
   * - Write select without scan_mode in all six macros
     - 11 of 12
     - Scan mode check, rx_reset run at 65665.0 ns, 622 errors
   * - Read enable of detector 2's high macro without its step condition
     - 0 of 12
     - Lanes check, workload run at 1306.6 ns, and no error of the ports

The first errors read as follows::

    ERROR 453.3 ns ojai_dfe_tb.dut.g_detector[1].u_viterbi_detector.u_sram_high.u_macro:
          csb1 0 outside the read steps of a segment
    ERROR 65665.0 ns ojai_dfe_tb.dut.g_detector[2].u_viterbi_detector.u_sram_low.u_macro:
          csb0 0 csb1 1 with scan_mode high
    ERROR 1306.6 ns ojai_dfe_tb.dut.g_detector[2].u_viterbi_detector.u_sram_high.u_macro:
          csb1 0 in read step 0, which needs no high lanes

The three draws were then run on commit b27fd5e, one at a time, with
``signoff run signoff/ojai_dfe.toml --only mutants [--seed N] -j 6``. The
figures before and after are given in the table below. Before is the after
column of section 1. The default draw was also run on commit 173f62a, the
branch head of release 2.0, and gave the same 30 of 30 and 18 of 20 with
survivors 93 and 96. Seeds 3 and 4 were not run again before the change.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Draw
     - Before
     - After
     - Survivors, before / after
   * - Default
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20 (PASS, 345 s)
     - 93, 96 / 96
   * - Seed 3
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20 (PASS, 372 s)
     - 2, 13, 14, 25 / 2, 14, 25
   * - Seed 4
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (PASS, 385 s)
     - 4, 8, 25, 29, 90, 102 / 8, 25, 29, 90, 102

The summary lines of the three draws after the change were::

    default  all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
             control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    seed 3   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
             control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    seed 4   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
             control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 93 was caught by the offset_change run, seed 3 13 and seed 4 4 by
the rx_reset run. Seeds 3 and 4 each set aside one mutant and drew another
in its place. Both are the test enable of an SRAM write clock gate, stuck at
0 (seed 3 6) or inverted (seed 4 5), and change the macro pins only while
the macro is idle. The draws of section 1 did not record whether they set
the same mutants aside.

5 Not Run
=========

The gate-level runs of sign-off were not run with the bench of commit
b27fd5e, so neither the pin checks nor the scan mode part of the rx_reset
run have been seen on the synthesized or the final netlist. Both read only
the macro pins and the ports. The mutated netlists of the draws in section
4, which are flat and keep the macro instance names, passed all twelve runs
with no mutant on, with all six macros checked. The netlist checks that
compile the same model in the simulator (``make check-reset``, ``make
check-scan`` and ``make check-revision``) were not run with it. The model was
compiled and run in that simulator only in a small trial with one macro.

The gate-level runs of sign-off (``--only gatesim``) passed all twelve runs
of the bench of commit 734c16c on the synthesized netlist of the release 2.0
RTL, from three random starts and from all ones. The final netlist was not
simulated, because no release 2.0 layout existed in this work, and for the
same reason ``make check-revision`` ran on the synthesized netlist only. The
reasons of section 2 are arguments on the RTL, not proofs by a tool. The
proof step of the sign-off command left these mutants undecided.
