Pre-cursors
===========

Release 1.1 stated a lock class with bounds on pre-cursors, but its lock study ran channels with post-cursors only, and the release listed that as open. This record holds the study of pre-cursor channels, the fault that it found in the class, and the corrected class (Krakow-THP plan, Lock search). The RTL and the layout are unchanged.

The study
---------

``make lock-study`` now takes a cursor marked ``p`` as a pre-cursor: the main cursor follows the last of them and multiplies the symbol sent that many samples earlier, so the true phase lies that many steps behind the partner's generator, and seeds and offsets count from it. Lines with pre-cursors also give m, the mean sample magnitude, over samples that the searches never see, since the class bounds pre-cursors in units of m. Each channel runs, as before, by the rule of release 1.0 and of release 1.1, with seeds from 4 behind to 65 ahead (5,000 searches each) and 1,000 unseeded searches. The channels without pre-cursors gave the same counts as in run record Lock phase. The whole study has 26 channels.

Commit 5cb3cc9, ``make lock-study THREADS=4`` (3.0 minutes; the same counts as the 2.1-minute run with 8 threads at 0bc381c, which lacked the last two rows), rule of release 1.1 unless the column says otherwise. Largest pre-cursor is by magnitude:

=========================== ===== ===== ========== ============== =============== =============== ==================
Channel (pre-cursors first) Noise m     Largest    1.0 seeded     1.1 seeded      1.1 true /      1.1 unseeded true
                                        pre-cursor wrong, of      wrong, of       failed, -2 to   / running, of
                                        / m        45,000         45,000          +64, of 30,000  1,000
=========================== ===== ===== ========== ============== =============== =============== ==================
0.3, 1 0.45 -0.2 0.1 0.05   0.02  1.005 0.30       3,441          0               30,000 / 0      1,000 / 0
0.3, 1 0.45 -0.2 0.1 0.05   0.25  1.009 0.30       3,382          0               30,000 / 0      1,000 / 0
0.2 0.3, 1 0.45 -0.2        0.02  1.019 0.29       4,109          0               30,000 / 0      1,000 / 0
0.3, 1 0.75 0.5             0.02  1.139 0.26       17,538         0               30,000 / 0      973 / 27
0.4, 1 0.45 -0.2 0.1 0.05   0.02  1.019 0.39       3,337          0               30,000 / 0      1,000 / 0
(edge)
0.4, 1 0.75 0.5             0.02  1.164 0.34       17,538         0               30,000 / 0      978 / 22
0.4 0 0, 1 0.45 -0.2 0.1    0.02  1.019 0.39       3,573          0               30,000 / 0      1,000 / 0
0.05 (edge)
0.5 0 0, 1 0.45 -0.2 0.1    0.02  1.038 0.48       6,377          2               29,998 / 1      1,000 / 0
0.05 (outside)
0.55, 1 0.45 -0.2 0.1 0.05  0.02  1.049 0.52       14,266         2               29,994 / 4      1,000 / 0
(outside)
0.75, 1 0.45 -0.2 0.1 0.05  0.02  1.112 0.67       25,880         364             26,123 / 3,601  284 / 716
(outside)
1.0, 1 0.45 -0.2 0.1 0.05   0.02  1.224 0.82       25,684         34,683          0 / 304         0 / 283, 717
(outside)                                                                                         locked wrong
-0.4, 1 0.45 -0.2 0.1 0.05  0.02  1.019 0.39       2,907          0               30,000 / 0      1,000 / 0
(edge)
-0.3 0.4, 1 0.45 -0.2       0.02  1.042 0.38       2,986          0               30,000 / 0      1,000 / 0
=========================== ===== ===== ========== ============== =============== =============== ==================

The fault in the class
----------------------

The class of release 1.1 allowed ``h_-1`` and ``h_-2`` up to h_0 - 0.4 m and every further cursor up to 0.5 h_0. Two channels of the table lie inside that class and still locked at a wrong phase: on 0.55, 1, 0.45, -0.2, 0.1, 0.05 (``h_-1`` = 0.52 m, against h_0 - 0.4 m = 0.58 m) one search from a seed 2 ahead and one from 64 ahead, and on 0.5, 0, 0, 1, 0.45, -0.2, 0.1, 0.05 (``h_-3`` = 0.5 h_0) one from 64 ahead and one from 65 ahead, outside the seed range. A separate probe of 20,000 searches from a seed 64 ahead on the second channel, run by hand outside the make target, found three.

The cause is in the rule's shape, not in the RTL. A seed k samples ahead slips through the phases k to 1 ahead. At the phase j ahead the generator's bit lines up with the pre-cursor ``h_-j``, so C_0 averages 256 ``h_-j``, and C_1 and C_2 line up with the pre-cursors further out, which are small, so both parts of the lock test that compare phases pass. Only C_0 >= 0.75 A stands against a lock. With ``h_-1`` = 0.55 and m = 1.05 the margin, 0.75 m - ``h_-1`` = 0.24 over a window of 256 samples, is 3.4 standard deviations of C_0 (the other cursors give C_0 a standard deviation of 16 times their root sum of squares), and 2 of the 15,000 searches that started at that phase or slipped through it (seeds 1, 2 and 64 ahead) locked there. The review before the RTL read the pre-cursor bound only for the true phase, where C_1 lines up with ``h_-1``.

The corrected class bounds every pre-cursor by 0.4 m, which leaves 0.35 m, 5.2 standard deviations on 0.4, 1, 0.45, -0.2, 0.1, 0.05 and 5.6 on 0.4, 1, 0.75, 0.5. The three channels with a pre-cursor of 0.4 locked at no wrong phase in 45,000 seeded searches each, nor in a probe by hand of 20,000 further searches from 64 ahead on each. Near the edge a true-phase window fails now and then, so a seed 64 ahead, which needs all its adjustments, failed in 1, 2 and 0 of those 20,000, as the plan already states for the class edge. The bound on post-cursors from the third on stays at 0.5 h_0: a seeded search never visits the phases behind the true one beyond the second, where only post-cursors line up with C_0.

Keeping the wider bound would take a fourth correlator per pair, one step before the generator, so that a phase ahead of the true one sees the main cursor there and fails the comparison. That is an RTL change with its own layout and sign-off round, and this record does not make it. The FFE ahead of the block leaves small pre-cursors on 10GBASE-T channels, and 0.4 m is the bound that the plan now states.

Bench
-----

The bench's link partner now takes pre-cursors, and bench run phase locks pair 3 on 0.3, 1, 0.45, -0.2, 0.1, 0.05 from seeds 2 and 1 behind, in phase and 64 ahead, and unseeded, and on 0.2, 0.3, 1, 0.45, -0.2 from 2 behind and 64 ahead and unseeded, each at offset 0. It passes at ``TAPS`` = 24, 28, 32 and 40 and in Verilator. With the partner's pre-cursor count left at 0 on the first channel, the run failed with every lock reported one sample late, which shows that the offset check follows the pre-cursors. The bench runs no channel outside the class with pre-cursors, since it fails any lock at a wrong phase; those are the study's. Run J2, the whole sign-off of commit 0bc381c, ran these scenarios in its bench check and passed, 29 checks, with coverage, mutants and the layout's figures equal to H2's.

What is still open
------------------

- The study's channels are the ones in the table, two of them with negative pre-cursors at the edge; the class bounds pre-cursors by magnitude.
- A pre-cursor between 0.4 m and the main cursor is outside the class, and a pair can lock at its phase.
