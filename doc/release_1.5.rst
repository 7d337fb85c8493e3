Krakow-THP release 1.5
======================

Release 1.5 removes the race at the end of LOCK (design review, finding L6). A LOCK's answer now follows the pairs of its mask: ABORTED only when an ABORT left a pair of the mask unlocked, otherwise LOCK_FAILED with the failed pairs in the detail, otherwise OK. An ABORT that reaches the engine after the last pair's decision, the core_clk cycle after it included, finds the LOCK ended and is ignored with no answer. Both grades take the change as a block already on masks would: in the metal layers alone, on release 1.4's base layers, from spare cells and existing nets. Nothing at the pins changes.

The release commit is 93eafca. Run R7, the whole sign-off of both grades in a clean clone of it with the locked limits beside it, ended ``SIGNOFF PASS krakow_thp: 30 passed`` and ``SIGNOFF PASS krakow_thp_1g4: 30 passed`` with the record compared, on the DEFs of runs W1 and W2, with every project check, ``make handoff`` and ``make check-bad`` passing in the same clone. Then ``make gatesim-base`` ran the sign-off's gate-level runs on release 1.4's netlists of both grades in the same clone, and bench run lock alone failed there, on both the synthesized and the final netlist, at ``ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked``. CI on a fresh clone ended 10 passed, 0 failed in 852 s.

Behaviour
---------

The Krakow-THP interface (LOCK, ABORT, Requests that meet) and the plan (Ending a LOCK) give the new ends cycle by cycle, for a last decision that locks and one that fails, with a STATUS and a core reset in the same cycles.

============================================= ================================= =================================
ABORT taken                                   Release 1.4                       Release 1.5
============================================= ================================= =================================
before the last decision, pairs searching     ABORTED, those pairs unlocked     the same
at the edge of the last decision              ABORTED, deciding pair unlocked   the same
in the cycle after the last decision          ABORTED with every pair locked    ignored; OK or LOCK_FAILED
                                              or failed
later                                         ignored                           the same
in the cycle after the engine takes the LOCK  ABORTED after the whole search,   ignored; the LOCK answers from
                                              every pair locked                 its pairs
============================================= ================================= =================================

Review and failing case
-----------------------

The change and its metal-only plan were reviewed before the layouts (Krakow-THP design review, Review of the LOCK answer), with findings A1 to A8. A2 and A5 stay partly open (below). The bench and the model were changed for this release, and bench run lock now allows no race at all. On release 1.4's RTL it fails in both simulators, first at ``ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked``, once in each of its five ABORT sweeps. On the new RTL every run passes in both simulators. On release 1.4's netlists of both grades, synthesized and final, the sign-off's own gate-level runs fail bench run lock in the same trial and pass every other run (``make gatesim-base``). On the changed netlists they pass (runs W1 and W2).

The bench's and the model's differences from release 1.4:

- The sweep of an ABORT at the end fails any trial whose LOCK ends ABORTED with no pair of its mask left unlocked. The race's allowance of one cycle is gone.
- New sweeps: an ABORT at a last decision that fails (a seed 65 ahead), at the end of an unseeded LOCK of pairs 1 and 3 whose last decision falls on pair 3, at the end with a CAPTURE queued behind, which must run unaborted, and at the start of a LOCK queued behind another. A core reset swept around the last decision, with and without an ABORT in the cycle after it, must leave no ACK or ACK OK, a STATUS equal to the model's, and a next LOCK that locks.
- Each sweep checks that its ends come in order and that every end appears. d counts from the ABORT's acceptance, which gives the same trials at 0.889 ns and the same ends at 0.714 ns.
- The model takes no samples while an ABORT is held and catches up at the ACK. Its ``lock_end_aborted`` is gone, and its self-test has 290 cases.
- Bench run workload drives exactly what it drove before, and the other eight runs too. Bench run lock simulates 286 us instead of 94 us.

Mutants caught stay at 96.7% of all and 95.0% of the control mutants in W1, with the same survivors (30 and control 98) and mutant 25 set aside. Coverage stays at 98.5% of lines and 98.3% of branches.

The change per grade
--------------------

========================================== ============================== ==============================
Figure                                     1.125 GHz (W1)                 1.4 GHz (W2)
========================================== ============================== ==============================
change description                         ``eco/lock_result.txt``        ``eco/lock_result_1g4.txt``
spares taken, island 17                    INVx1, AO22x2, AOI22x1         AOI22x1, NAND2x2, AO22x2, INVx1
pins of the base layers moved              6                              6
nets routed again (frozen)                 12                             18
cells added, removed, moved (frozen)       0, 0, 0                        0, 0, 0
drawn layers that differ                   M1 to M5, V1 to V4             M1 to M4, V1 to V3
changed paths, setup at SS                 +318.8 ps                      +152.0 ps
changed paths, hold at FF                  +85.8 ps                       +74.3 ps
worst spare distance after the change      31.62 um (INVx1 31.24 um)      31.62 um (INVx1 31.24 um)
========================================== ============================== ==============================

The layouts are built from release 1.4's synthesized netlists, committed in ``flow/base`` with their generator, so ``make finish`` rebuilds release 1.4's layouts exactly (DEFs ec68e3b4 and 10dfc0d2) and then applies each grade's change. Each grade's own configuration judges the changed layout with a frozen check against release 1.4's DEF (base layers, pins and outline kept, no cell added, removed or moved), and its equiv and rtl prove the changed netlist against the new RTL. The change stage now routes the touched nets alone, with every other net's wiring held, and keeps their wires on M1 to M4 (run record The LOCK answer). The hand-off of each grade adds a note of the change, ``LEVEL_change.txt``, with the changed layers, the spares taken and the nets.

Figures against release 1.4
---------------------------

==================================== ========================= ============== ============== ============== ==============
Figure                               Limit (1.125 / 1.4 GHz)   1.4, P2        1.5, W1        1.4, M5        1.5, W2
==================================== ========================= ============== ============== ============== ==============
core_clk setup at SS, OCV            889 / 714 ps              +158.8 ps      +158.8 ps      +115.1 ps      +114.7 ps
hold at FF, both modes               8 ps uncertainty          +9.8 ps        +9.8 ps        +7.8 ps        +7.3 ps
shift setup at SS                    10 ns                     +589.1 ps      +589.1 ps      +390.0 ps      +390.0 ps
power at the workload, TT            at most 45.0 / 56.0 mW    43.72 mW       43.72 mW       48.89 mW       48.89 mW
static IR drop, worst rail           2% (1% at the block)      0.67%          0.67%          0.83%          0.83%
placed cells (sign-off)              about 50,000              55,803         55,803         57,106         57,106
cells at synthesis (RTL)                                       50,284         50,345         51,150         51,118
starting utilization (our check)     at most 56%               55.23%         55.23%         55.65%         55.65%
SLVT share (our check)               at most 28%               9.5%           9.5%           17.1%          17.1%
core_clk skew, SS (our check)        at most 30 ps             19.5 ps        19.5 ps        19.9 ps        19.9 ps
core_clk insertion, SS (our check)   at most 300 ps            258.8 ps       258.8 ps       275.8 ps       275.8 ps
SRAM clock from its aim (our check)  within 35 ps              28.3 ps        28.3 ps        20.7 ps        20.7 ps
==================================== ========================= ============== ============== ============== ==============

The cells at synthesis are those of the RTL, whose netlist the proofs read. The layouts keep release 1.4's netlist and cells. Every figure of the record stayed within 2%, so no row was renewed. The 1.4 GHz grade's hold moved from +7.8 to +7.3 ps on ``ffe_sample[32]``, a path that the change does not touch: the port budgets count from the register nearest the mean clock arrival, and after the change's new wires that is ``u_dsp.u_sequencer.pass_count_q[2]``, at the same mean of 245.6 ps at SS, as release 1.4's rehearsal of that grade showed before. The slice flops stay on their 4,160 sites, the 15 core chains keep their lengths of 1,000 and 1,001 flops, the keep-out stays empty, and DRC and LVS pass in both grades.

Release 1.4's rehearsals and scan-flop change
---------------------------------------------

Their descriptions stay, and ``make eco-metal CHANGE=rehearsal`` still builds each on release 1.4's base. Their sign-off configurations are retired with this release, because their layouts carry release 1.4's function while the sign-off's RTL proof and gate-level runs compare a layout with today's RTL and bench. Release 1.4's commit keeps them.

What is open
------------

- An ABORT in the cycle in which the engine takes a LOCK, or in the next, comes before the pairs start and is ignored, so an unseeded LOCK on a silent pair searches on until another ABORT (design review, A2). Release 1.4 ignored the first too and answered the second wrongly.
- No bench trial puts a core reset's entry exactly at the last decision, since the reset's request stops the inbound path 16 cycles earlier (design review, A5).
- The 1.125 GHz change also costs the M5 and V4 masks, because two of island 17's tie nets had wires there in release 1.4 and are routed again.
- A change can move the port budgets' reference register without touching a clock pin, as this one did in the 1.4 GHz grade (hold +7.3 ps on an FFE input). The top must take the new SDC.
- The items of release 1.4 stay open as listed there, but for the wires that the router moved: a change now moves no wire of an untouched net.
