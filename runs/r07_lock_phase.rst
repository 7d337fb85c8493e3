Lock phase
==========

Release 1.0 listed a weakness of LOCK: on a channel with large first post-cursors, such as 1, 0.75, 0.5, a seed that lags the samples, or an unseeded search, could lock one or two samples late. Release 1.1 replaces the sign count by a correlation of the sample values (Krakow-THP plan, Lock search). This record holds the failing case on release 1.0, the study that sized the new rule, and the layout that carries it.

The failing case on release 1.0
-------------------------------

Bench run phase (commit f04fa63, on the release 1.0 RTL and model) checks the offset at which each pair locks against the partner's own sequence, not only the lock flag. The bench compares every packet and STATUS with the model, so the model's generator stands for the RTL's. On release 1.0 the run ended ``BENCH FAIL 13 checks failed``, the same in the event-driven simulator and in Verilator, with no packet mismatch:

====================================================== ======================================================
Scenario on release 1.0                                Outcome
====================================================== ======================================================
seed 1 behind, channel 1 0.75 0.5                      locked 1 sample late after 256 samples, ACK OK
seed 2 behind, channel 1 0.75 0.5                      locked 2 samples late after 256 samples, ACK OK
unseeded, 33 signs following the symbol 1 place early  locked 1 sample late after 289 samples, ACK OK
unseeded, 33 signs following the symbol 2 places early locked 2 samples late after 289 samples, ACK OK
unseeded, channel 1 0.75 0.5, no chosen start          locked at a distant phase after 867 samples, ACK OK
seed 2 or 1 behind, channel 1 0.45 -0.2 0.1 0.05       failed after 65 slips (release 1.0 took no lagging seed)
seed 2 or 1 behind, channel 1 -0.75 0.5                locked 2 samples late
seed 3 behind, channel 1                                locked 15 samples late after 12 slips
unseeded, channel 1 under noise 3                      locked at a distant phase after 11,271 samples
====================================================== ======================================================

Seeds in phase, 1 ahead and 64 ahead locked at offset 0, and a seed 65 ahead failed, as release 1.0 promised. The unseeded starts are chosen by the bench: it steps a copy of the partner to the first sample from which 33 signs follow the symbol one place earlier, which came 20,501 samples on. A start two places earlier needs a constant run followed by alternation, which the bench finds by moving the partner's generator ahead of such a stretch.

The channel "1 under noise 3" turned out to lie inside the new class (the triangular noise of peak 3 leaves 22% of the signs wrong), so release 1.1 locks it at the true phase. The drowned channel of the scenario is now 0.2 under noise 1.0.

Study of the rule
-----------------

``make lock-study`` runs a C model of one pair's search (``scripts/lock_study.c``) with the bench's channel, noise and 12-bit quantization, by the rule of release 1.0 and of release 1.1, for seeds 4 behind to 65 ahead (5,000 searches each) and 1,000 unseeded searches on each channel. It takes 1.5 minutes with 4 threads. The table counts the searches that locked at any phase but the true one, summed over the nine seeds. Release 1.0's own range was 0 to 64 ahead, and its wrong locks there are given separately.

======================== ===== ================= ================= ================= ============== ====================
Channel                  Noise 1.0 seeded wrong  of them 0 to 64   1.1 seeded wrong  1.1 true, -2   1.1 unseeded true /
                                                 ahead, of 20,000                    to +64         running, of 1,000
======================== ===== ================= ================= ================= ============== ====================
1 0.75 0.5               0.02  10,919 of 45,000  226               0                 30,000         953 / 47
1 0.75 0.5               0.25  10,881            226               0                 30,000         958 / 42
1 -0.75 0.5              0.02  10,518            120               0                 30,000         0 / 1,000
1 0.45 -0.2 0.1 0.05     0.02  4,324             674               0                 30,000         1,000 / 0
1 0.45 -0.2 0.1 0.05     0.25  4,351             748               0                 30,000         1,000 / 0
1                        0.02  4,324             674               0                 30,000         1,000 / 0
1 0.6 0.3 0.2 -0.1       0.02  6,131             407               0                 30,000         1,000 / 0
1 0.75 0.5 0.3           0.02  11,783            330               0                 30,000         985 / 15
1 0.75 0.75 (edge)       0.02  10,919            226               0                 29,981         959 / 41
1 1.0 (outside)          0.02  6,242             258               0                 30,000         27 / 973
1 1.2 0.3 (outside)      0.02  10,919            226               0                 19,976         0 / 1,000
0.2 (outside)            1.00  152               33                0                 0              0 / 1,000
0 (silent)               0.00  6,047             2,644             0                 0              0 / 1,000
======================== ===== ================= ================= ================= ============== ====================

Release 1.0's unseeded searches locked wrong in 1,000 of 1,000 on 1, 0.75, 0.5, all but 28 of them at a distant phase. A load with one wrong sign is a distant phase of the sequence whose output agrees with the true one on about 80% of the first 256 bits, because the polynomial is a trinomial. Even in its own seed range release 1.0 locked wrong in 2% to 14% of searches with a seed 64 ahead, where 64 verifications at wrong phases each had a small chance of 96 disagreements or fewer.

Release 1.1 locked at no wrong phase in any of the 260 cases. On the edge channel 1, 0.75, 0.75 (h_0 = 0.8 m) 19 seeded searches failed, each a true-phase window that missed the lock test, so the class edge moved to 0.85 m. Unseeded searches on 1, 0.75, 0.5 lock at the true phase after 276,000 samples on average, as the plan states, and on 1, -0.75, 0.5 never within a million samples.

Findings of the review
----------------------

The change was reviewed before the RTL (Krakow-THP design review, Review of the lock search). The finding that changed the design is L1: a window of zero samples passed every compare as 0 >= 0, so a silent pair locked. Both tests now need a window magnitude of at least 4,096, and bench run phase and the model's self-test hold silent scenarios. The other findings changed the text, the class edge and the tests.

RTL, bench and model
--------------------

Each pair has three 21-bit correlators and a 20-bit magnitude on a clock gate of their own, and the decision sample reads only their registers. The model changed first, and the RTL matches it bit for bit in every bench run. All ten bench runs pass at ``TAPS`` = 24, 28, 32 and 40, including run lock, whose failure at 28 in release 1.0 came from an unseeded lock on 1, 0.75, 0.5 that the scenario expected to be still searching and that locked at a distant phase. The model self-test has 283 cases. Equivalence of the synthesized netlist with the RTL holds.

Layout
------

The outline stays frozen at 212.22 x 141.48 um. The floorplan step used to derive the outline again from the netlist's area, and with the larger netlist it gave 215.89 x 143.91 um, which broke the die-area goal. It now takes the frozen core, and the floorplan check compares the die with it (it failed on the rederived outline) and caps the starting utilization at 56%. The SRAM tiles, the slice columns and site map, and the power grid are those of release 1.0.

================================== =============== ===============
Figure                             release 1.0     release 1.1
================================== =============== ===============
cells at synthesis                 46,800          50,806
registers at synthesis             15,312          15,624
cell area at synthesis             13,476.4 um2    13,977.6 um2
cell area, scan flops counted      9,088.9 um2     9,617.9 um2
starting utilization               53.0%           54.9%
lock search cells after placement  1,775           5,287
placed cells (flow, final)         50,292          55,881
edges over capacity, first / after 21 / 19         12 / 9
routed wire length                 364,473 um      388,894 um
setup WNS at SS (flow)             +107.1 ps       +134.7 ps
hold WNS (flow)                    +8.0 ps         +8.8 ps
================================== =============== ===============

The lock search is counted by its registers' names and the cells that serve them. Placement puts each pair's search beside that pair's capture SRAM and lanes, the end of its data flow, and the placer found that place from the connections alone.

.. image:: images/r07_r1_place_units.png

Placement of release 1.0 by unit, with the lock search in pink.

.. image:: images/r07_place_units.png

Placement of release 1.1 by unit.

Two layout trials decided the repair margin. With 70 ps of setup in hand the rebuilt layout ended at +82.5 ps in the flow, below release 1.0, on the replica's product paths, which the change did not touch (54,837 placed cells). With 110 ps it ended at +133.0 ps for 1,116 more cells. In the trial at 110 ps the ECO round's own repair, which ran without a setup margin, resized 2,667 cells for area and left +20.0 ps on the new decision path (a correlator through the compares to the search phase). The ECO repair now keeps the same margin, and it changed only the hold of 66 nets. The DRC marker that the ECO round nudged in release 1.0 pointed at a cell of the old layout, and its list is now empty.

The first whole sign-off of this layout, run H1 on commit 6008c4a, passed every check but the record, whose figures had moved (cell area, synthesized cells, wire length and setup, which improved). Our floorplan check on the same layout then failed: a clock wire ran on M6 across the keep-out's north edge, where a gcell straddles the edge so that a capacity cut in global routing did not keep it out. M6 and M7 now lose their capacity over the keep-out in global routing and are obstructed there for the detailed router during its steps alone, so the database keeps no obstruction. The keep-out then held no wire at all, and timing did not move (+134.7 ps, +8.8 ps in the flow). Run H2 is the whole sign-off of that layout, with the record renewed.

The mutant draw of H1 left four survivors. Mutant 28 inverted the fail condition of pair 1's search, so that a seed that needs all 64 adjustments failed although its last window passed. The bench checked that limit on pair 3 only; bench run phase now locks a seed 64 ahead on pairs 0 to 2 as well, and the same mutation put in every pair was seen caught. The other three change nothing at the ports, which we read from the RTL:

- Mutant 25 keeps the replica's datapath clock gate open between symbols. The pipeline and its accumulator then run on, but the finished symbol is taken in the cycle that the last product lands, and the first product of the next symbol loads the accumulator afresh, so only clock power changes.
- Mutant 30 lets command control compute a result from the stale queue head while the queue is empty. The result register is rewritten in the cycle that a real command leaves the queue, before any answer reads it.
- Mutant 98 lets a CONFIG at the queue head set mu_train while another command still runs. A RUN takes its step size when it starts, and the CONFIG at the head is the next command to start in every case, so no RUN sees the early value.

What failed or went unchecked
-----------------------------

- The 1.0 study rows count seeds that release 1.0 did not accept (behind), and the table gives its own range apart.
- The study models channels with post-cursors only; pre-cursors are stated in the class but not run.
- The ABORT race of finding L6 is not covered by any scenario.
- The placed cell count grew by 5,661 over release 1.0: 4,006 at synthesis, and the rest from the buffers of the correlators and the larger repair margin. ``TAPS`` = 24 is already the smallest count.
