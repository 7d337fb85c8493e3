Surviving mutants of the sign-off draw
======================================

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in control logic, and the testbench must catch 26 and 14 of them. Before this work it caught 26 and 18, so both bars were met, but six mutants survived. Two of them were real gaps in the testbench and are now caught. The other four change nothing that the ports can show, and we give the reason for each below. The draw is fixed and was not changed, and no RTL was changed.

========= ======= ==================================================== ==================
Mutant    Draw    Change                                               Outcome
========= ======= ==================================================== ==================
0         all     bit 14 of queue entry 3's payload inverted            caught by lock
7         all     bit 4 of pair 3's next slip count stuck at 0          caught by lock
17        all     masked data bit of a Booth digit write port inverted  not visible
27        all     pair 2 replica datapath gate enable stuck at 1        not visible
96        control IDLE case match stuck at 1 for mu_train_q             not visible
108       control pair 2 replica ``issue`` stuck at 1                   not visible
========= ======= ==================================================== ==================

Mutants that the testbench now catches
--------------------------------------

**Mutant 0.** The queue entry holds the 33-bit payload of a CONFIG or the seed of a LOCK. Bit 14 is ignored in a CONFIG payload, so only a seeded LOCK shows it, and only when the LOCK lands in the fourth entry. No seeded LOCK of the lock run did. The lock run now sends four seeded LOCKs in a row, one per pair, each with the partner's current state, so one of them passes through every entry. Each must lock with no slip. Under the mutant the wrong seed passed its verification at a wrong state and the pair then counted mismatches::

    BENCH FAIL at 16816.0 ns in lock: STATUS word 4: expected 00000002, seen 00e50002 (checked bits ffffffff)

**Mutant 7.** With bit 4 stuck at 0 the slip count goes from 15 back to 0, so a seeded search never reaches its 64th slip and never fails. The only seeded failure in the lock run was on pair 2. The lock run now tests the slip limit on pair 3 from both sides: a seed 64 samples ahead must lock after exactly 64 slips, and a seed 65 samples ahead must end with LOCK_FAILED. Under the mutant the second one locked::

    BENCH FAIL at 74024.0 ns in lock: ACK opcode 2 result 5 detail 8 word 0: expected 80020508, seen 80020000 (1 words differ)

Mutants that change nothing at the ports
----------------------------------------

The sign-off check could not try any survivor for equivalence, because its prover cannot model the design's memories (``$mem_v2``). We checked the four below by reading the RTL and the mutated netlist that sign-off writes.

**Mutant 17.** Each Booth digit bit of ``booth_two_q`` has its own memory write port, which drives all eight data bits from one signal and enables only its own bit. The mutant inverts data bit 2 of the port for digit 3 of the second copy, and that bit is masked. In the mutated netlist the inverted signal has no reader. An inversion of the digit-2 bit that is written would change every product, because a training regressor of +2048 or -2048 has zeros in bits 5 to 3. We tried that inversion on a copy of the slice, outside the repository, and the workload and windows runs both failed on it::

    BENCH FAIL at 67752.0 ns in workload: COEFF pair 0 saturated 0 word 1: expected f34c1cc0, seen f4251d56 (12 words differ)

**Mutants 27 and 108.** Both hold the clock gate of pair 2's replica datapath open. The gate adds clocks only in cycles with no sample, no active slot and no product in flight. Every register that it feeds is loaded again before it is read: the operands and products at the next sample, the accumulator at the slot's first decision, and the rebuilt symbol only at the slot's end. The extra clocks cost power only. As the nearest test, the rebuild in the windows run now gives pair 2 a lone b_1 of 0.5. Its product is the last of each slot and drains after ``issue`` has fallen. We tried a copy of the replica whose gate closes one cycle early. The windows run first failed where every pair has feedback, and with Verilator's error limit raised it went on, and this rebuild then failed on pair 2 alone::

    BENCH FAIL at 53556.0 ns in windows: TAPS pair 2 word 1: expected 003f43d5, seen 00405913 (24 words differ)

**Mutant 96.** Under the mutant a CONFIG at the head of the queue writes mu_train while another command runs. The pass sequencer latches the step shift when a RUN starts, in the first cycle in which a CONFIG queued behind that RUN can be at the head. The register write lands on the same clock edge, so the RUN keeps its step. Every queued CONFIG is also applied before any command behind it starts, and neither ABORT nor a management reset removes it from the queue, so the early value is never read. As the nearest test, the commands run queues a two-pass training RUN, a CONFIG with mu_train 9 and a one-pass RUN together, and compares the taps that follow.

Model
-----

The model reset mu_data to 10, while the CONFIG payload table of the Krakow-THP interface and the RTL give 12. We set it to 12. No run depended on the old value, because every data-mode RUN follows a CONFIG, and the model's self-test still passes (269 passed, 0 failed).

Results
-------

======================================== ============= =============
Sign-off figure                          Before        After
======================================== ============= =============
mutants caught, all                      26 of 30      28 of 30
mutants caught, control                  18 of 20      18 of 20
line coverage                            98.47 %       98.47 %
branch coverage                          98.26 %       98.26 %
bench time in Verilator (9 runs)         5.6 s         8.4 s
======================================== ============= =============

::

    PASS  mutants      2 of 2 items passed, 71 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        13 of 13 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 48 s

All nine runs pass in the four-state simulator and in Verilator. The lock run grew from 43 us to 74 us of simulated time, mostly for the two searches of 64 and 65 slips. The run list is unchanged.

The four mutants that change nothing stay survivors in the report, because the prover cannot model the memories. They were not proved equivalent by a tool.
