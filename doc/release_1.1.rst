Krakow-THP release 1.1
======================

Release 1.1 is the first functional change of Krakow-THP after release 1.0. LOCK now decides a pair's phase by correlating the sample values with the training generator, and a pair locks at the true phase on channels with large first post-cursors, where release 1.0 could lock one or two samples late. The outline, the floorplan, the slice columns, the power grid and every port of release 1.0 stay. Release 1.1 is commit e99cc95. Run H2, the whole sign-off of the layout of commit 605cbf0, ended ``SIGNOFF PASS krakow_thp: 28 passed`` and wrote the record, and every project check passed on the same layout. Run R2, ``make signoff`` in a clean clone of commit e99cc95 with the locked limits beside it, rebuilt the same layout (the same DEF as H2) and ended ``SIGNOFF PASS krakow_thp: 29 passed``, the lock and record checks included, with every project check passing; ``make handoff`` passed in the same clone.

The failing case
----------------

On a channel such as 1, 0.75, 0.5 the sign of a sample agrees with the symbols one and two places before it about as often as with its own. Release 1.0 verified a lock by counting sign disagreements over 256 samples, so a seed that lagged by one or two samples, or an unseeded search whose 33 loaded signs followed an earlier symbol, passed one or two samples late. Bench run phase, which checks the offset of every lock against the partner's sequence, failed on release 1.0 with 13 misses (run record Lock phase):

- seeds 1 and 2 behind locked 1 and 2 samples late,
- unseeded loads following the symbol 1 and 2 places early locked 1 and 2 samples late,
- an ordinary unseeded search locked at a distant phase after 867 samples.

A study of the search (``make lock-study``) found more. On that channel release 1.0's unseeded searches locked wrong in every one of 1,000 tries, almost all at a distant phase, because a load with one wrong sign gives a generator whose output agrees with the true sequence on about 80% of the next 256 bits. Even a seed 64 ahead, inside release 1.0's own range, locked wrong in 2% to 14% of tries, depending on the channel.

The fix
-------

Each pair accumulates, over windows of 256 valid samples, the correlation of its sample values with the generator's bit at its own phase and one and two steps later, and the sum of the sample magnitudes (Krakow-THP plan, Lock search). The next valid sample decides. A pair locks when the correlation at its own phase is at least three quarters of the magnitude and exceeds both later phases by a quarter. It advances the generator when a later phase is the strongest and passes, slips as before when no phase passes, and an unseeded pair locks no earlier than the third window after its load. The plan states the class of channels on which a pair locks only at the true phase, 1, 0.75, 0.5 among them, and the seed range, from 2 samples behind to 64 ahead. The change was reviewed before the RTL, and its nine findings are in the Krakow-THP design review. The one that changed the design was a silent pair, which passed every compare as 0 >= 0; both tests now need a window magnitude of at least 4,096.

A seeded lock at the true phase takes 257 valid samples, one more than before, and an unseeded one at least 804 instead of 289. The interface's LOCK paragraph gives the behaviour at the ports.

Tests and runs
--------------

- Bench run phase: every scenario of the failing case now locks at offset 0. Seeds 2 and 1 behind, in phase, 1 ahead and 64 ahead lock at offset 0 on 1, 0.45, -0.2, 0.1, 0.05 and on 1, -0.75, 0.5, also with sparse valid samples, and a seed 64 ahead locks on every pair. Outside the class, a seed 3 behind on channel 1, a main cursor of 0.2 under noise 1.0, silent samples and a seed 65 ahead end failed, or still searching until ABORT, and no scenario finds a pair locked at another phase.
- All ten bench runs pass at ``TAPS`` = 24, 28, 32 and 40 in the event-driven simulator, and at 24 in Verilator. Run lock, which failed at 28 in release 1.0, passes: its unseeded search on 1, 0.75, 0.5 had locked at a distant phase.
- The model's self-test has 283 cases at 24 taps. The RTL is bit-exact against the model in every run.
- Coverage is 98.5% of lines and 98.3% of branches (run H2). Every line of the lock search is covered by the bench runs.
- Mutants: 28 of 30 caught and 19 of 20 control mutants (93.3% and 95.0%, limits 85% and 70%). One survivor of run H1 lay in the lock search and now has a test. The three that remain change nothing at the ports (run record Lock phase).
- Run R2 (release run, clean clone of e99cc95): ``SIGNOFF PASS krakow_thp: 29 passed``, figures equal to H2's (excerpt in ``runs/r2_release_signoff_excerpt.txt``).
- CI on a fresh clone of e99cc95 with an empty HOME: 5 passed, 0 failed in 10.7 minutes, bench run phase included.
- The lock study: over 13 channels, seeds from 4 behind to 65 ahead (5,000 tries each) and 1,000 unseeded searches, release 1.1 locked at no wrong phase.

Figures against release 1.0
---------------------------

=================================== ======================== ===================== =====================
Figure                              Limit                    Run R1 (release 1.0)  Run H2 (release 1.1)
=================================== ======================== ===================== =====================
setup at SS, func                   889 ps                   +120.4 ps             +149.1 ps
hold, worst corner                  0                        +8.0 ps (FF)          +8.7 ps (FF)
shift mode, setup and hold          10 ns                    +570 ps, +8.0 ps      +577 ps, +8.7 ps
cells at synthesis                                           46,792                50,798
placed cells                        about 50,000, at most    50,376                55,965
                                    100,000
cell area                                                    9,581 um2             10,151 um2
die area                            at most 30,025 um2       30,024.9 um2          30,024.9 um2
starting utilization                at most 56% (our check)  53.0%                 54.9%
static IR drop, worst rail          2%                       0.77% (estimate)      0.82% (estimate)
SLVT share                          at most 28%              4.3%                  9.5%
power at the workload, TT           none                     68.2 mW               68.3 mW
routed wire length                                           364,406 um            388,812 um
core_clk skew, insertion, SS        30 ps, 300 ps            22.1 ps, 254.0 ps     19.2 ps, 255.2 ps
pass cycles per tap                 at most 1,025            1,024                 1,024
line and branch coverage            90%                      98.5%, 98.3%          98.5%, 98.3%
mutants caught, all and control     85%, 70%                 100%, 95%             93.3%, 95.0%
=================================== ======================== ===================== =====================

The change added 4,006 cells at synthesis and 5,589 placed cells. Of the placed ones, about 1,100 came from raising the repair margin from 70 to 110 ps, without which the rebuilt layout ended below release 1.0's setup slack. The SLVT share rose with that margin. The placed count is further from the estimate of 50,000, and ``TAPS`` = 24 is already the smallest count that the architecture accepts.

At the pins nothing changed but the timing figures: the abstract's pins keep their layers and positions, and the port budgets are the same. The Krakow-THP integration notes give the new insertion delays and reference registers. ``make handoff`` rebuilt every view.

Known weaknesses
----------------

- An unseeded lock on a channel with large post-cursors is rare (on average after about 280,000 samples on 1, 0.75, 0.5) and practically absent on 1, -0.75, 0.5. A seed is needed there.
- A pre-cursor or post-cursor at least as large as the main one is outside the class, and a pair can lock at that cursor's phase.
- An ABORT within a few cycles of LOCK's end can give ACK ABORTED with every pair locked, as in release 1.0. No scenario covers it.
- The lock study runs post-cursor channels only.
- Global routing leaves 9 gcell edges over the derated capacity, each with free tracks left. Detailed routing ends clean.
- Control mutant 98 and mutants 25 and 30 change nothing at the ports, and their survival rests on reading the RTL.
- The sign-off DRC deck checks 66 of the die's 330 windows. The abstract's outline covers the keep-out corner, and it obstructs only the block's straps on M8 and M9.

Release 1.0 stays buildable at its commit, 14d2754, and its note is Krakow-THP release 1.0.

After the release
-----------------

Commit 89e7c62, after release 1.1, covers the ABORT race of the third weakness above in bench run lock, and the Krakow-THP interface now gives the race as one core_clk cycle. The lock study, run on channels with pre-cursors after the release, found that the class stated with this release was too wide for pre-cursors: with ``h_-1`` up to h_0 - 0.4 m, or a further pre-cursor up to 0.5 h_0, a seed ahead locked at a wrong phase in about 1 of 15,000 searches. The plan's class now bounds every pre-cursor by 0.4 m (Krakow-THP design review, finding L10; run record Pre-cursors). Release 1.1's RTL is unchanged by this; its class statement is corrected. The RTL, the layout and the figures of release 1.1 are unchanged: run J1 on that commit gave the same DEF as H2 and ``SIGNOFF PASS krakow_thp: 29 passed`` (run record ABORT at LOCK's end).
