ABORT at LOCK's end
===================

Release 1.1 left finding L6 of the review of the lock search without a scenario: an ABORT that reaches the engine just after the last pair's decision ends the LOCK with ACK ABORTED although every pair is locked, while the model answered ACK OK (Krakow-THP design review, Review of the lock search). This record holds the scenario that now covers it, in bench run lock, and what it found. The RTL is unchanged; the bench, the model and the documents changed.

The race in the RTL
-------------------

Reading the RTL gives the race as one core_clk cycle. The pair's lock state is written at the edge of its decision sample. At the next edge capture control sees every pair settled and raises its done flag, and at the edge after that the pass sequencer takes the LOCK's result from its aborted flag. An ABORT sampled at the decision edge takes priority over the decision, so the pair is left unlocked and the LOCK ends ABORTED. An ABORT sampled at the next edge finds the pair locked but still sets the aborted flag, which the result then reads: ACK ABORTED with the pair locked. An ABORT sampled one edge later reaches the pass sequencer in the cycle that it takes the result, which reads the flag as it was, so the LOCK ends OK and the ABORT, arriving at an idle engine, gets no answer.

The scenario
------------

A seeded LOCK of pair 3 at the true phase, on the bench channel 1, 0.45, -0.2, 0.1, 0.05, is given exactly 256 valid samples, so that the next valid sample decides. ABORT is then sent, and the deciding sample is given at the (d + 1)th rising edge of core_clk after the falling edge of mgmt_clk from which the ABORT's word is offered, for d = 0 to 40. The model is told of the ABORT only when the LOCK's ACK arrives. ACK OK must follow the model's decision. ACK ABORTED before the model's decision ends the model's LOCK as an ordinary ABORT. ACK ABORTED after it is read against a STATUS whose lock state of pair 3 is left unchecked: a locked pair is the race, which the model then gives through its new ``lock_end_aborted``, and an unlocked pair is an ABORT that the design took before its decision. After every trial a full STATUS must equal the model's, a locked pair must sit at offset 0 of the partner's sequence without a slip, and exactly 257 samples must have been given. Over the sweep the ends must come in the order ACK OK, race, ABORTED with the pair unlocked, starting with ACK OK and ending unlocked, and the race may last at most one value of d.

The two clocks do not divide, so the ABORT's word crosses into core_clk at a phase that moves from trial to trial. In the first version of the sweep that moved the ABORT's arrival by one cycle against d, and the race showed at 0, 1 or 2 values of d depending on ``TAPS``, which only moved the trials in time. The ABORT is now sent from a falling edge of mgmt_clk whose word is taken, 6 ns later, at least a quarter of a core_clk period away from a rising edge of core_clk, and the sweep repeats exactly. An earlier version that counted d from the word's acceptance found every trial aborted before the decision, because the word reaches the engine within a few cycles of its acceptance; that version failed its own first check, and the sweep now starts a mgmt_clk cycle earlier.

Results
-------

Commit 89e7c62, bench run lock:

====================================== ===================================== =========
Simulator, ``TAPS``                    Ends over d = 0 to 40                 Result
====================================== ===================================== =========
event-driven, 24                       ACK OK to d = 7, race at 8, unlocked  BENCH PASS
                                       from 9
event-driven, 28, 32 and 40            the same                              BENCH PASS
Verilator, 24                          the same                              BENCH PASS
====================================== ===================================== =========

Every lock in the sweep sat at offset 0, and every STATUS agreed with the model. The other nine bench runs pass at 24 in both simulators, and the model's self-test passes with 286 cases, one of them the new race (a late ABORT keeps the lock, and a call with no ACK due changes nothing).

Seen to fail
------------

Three designs that are wrong on purpose, each in a scratch copy outside the repository:

- The race widened: the pass sequencer also takes an ABORT of the cycle in which it reads the result. Every run of the bench of release 1.1 passes on it. Bench run lock now fails on it with ``the race lasted 2 cycles, at most 1 allowed``.
- ABORT also unlocks a pair that has already locked. Bench run lock fails on it with 166 checks, most in earlier scenarios, since every ABORT then unlocks pairs outside the LOCK's mask.
- The model's ``lock_end_aborted`` leaves the ACK OK in place. The model's self-test fails on ``lock ended by a late ABORT``, and bench run lock fails on every trial whose ACK ABORTED came after the model's decision.

Sign-off
--------

Run J1 is the whole sign-off of commit 89e7c62. It rebuilt the layout of release 1.1 (the same DEF as H2) and ended ``SIGNOFF PASS krakow_thp: 29 passed``, with the record's figures unchanged and every project check passing. Its bench check ran the new scenario in Verilator, which printed the race at one of 41 cycles. Coverage stayed at 98.5% of lines and 98.3% of branches, since the lines that the bench leaves uncovered lie elsewhere, and the mutant draw and its survivors, 25, 30 and control mutant 98, are the same as in H2.

What is still open
------------------

- The race itself stays, as the interface states it. Removing it needs the pass sequencer to take the result from the pairs' states rather than the aborted flag, an RTL change with its own layout and sign-off round, which this record does not make. Release 1.5 makes that change (run record The LOCK answer).
- The sweep runs one pair at one clock ratio, the bench's 0.889 ns against 4 ns. At another ratio the race is still one cycle in the RTL, but the sweep's phase choice is computed for these two periods.
