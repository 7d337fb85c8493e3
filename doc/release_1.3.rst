Krakow-THP release 1.3
======================

Release 1.3 adds a 1.4 GHz speed grade of the block for the PHY's faster port variant, sign-off level ``krakow_thp_1g4`` with core_clk at 714 ps, built from the same RTL, constraints, testbench and flow as the 1.125 GHz grade on the same outline, floorplan, slice columns, pins and power grid. The 1.125 GHz grade (``krakow_thp``) stays as release 1.2 signed it off, with the same layout, and ``make signoff`` still builds it by default. ``GRADE=1g4`` builds the faster grade in ``build/grade_1g4``. Run M4, the whole sign-off of the faster grade at commit 9a80aa3, ended ``SIGNOFF PASS krakow_thp_1g4: 28 passed`` and wrote that level's rows of the record. Run N1, the whole sign-off of the 1.125 GHz grade at commit bb45b16, ended ``SIGNOFF PASS krakow_thp: 29 passed`` on the same DEF as release 1.2. Every project check passed on each layout. Release 1.3 is commit ebdba5a. Run R4, ``make finish``, ``make signoff`` and ``make handoff`` for both grades in a clean clone of that commit with the locked limits beside it, rebuilt both layouts (the same DEFs as N1 and M4) and ended ``SIGNOFF PASS krakow_thp: 29 passed`` and ``SIGNOFF PASS krakow_thp_1g4: 29 passed``, the lock and record checks included, with every project check and the hand-off passing.

The grade
---------

The grade's limits are those of the 1.125 GHz grade with core_clk at 714 ps, the crossings bounded by one period of the faster clock, a power goal of at most 56.0 mW (45.0 mW times 889/714) and a workload of at least 110,000 ns. The port budgets, uncertainties, mgmt_clk, shift clock, cell ceiling, IR limit, layers and die area are unchanged. The Krakow-THP plan (Speed grades) states what a grade may and may not differ in. The constraints take core_clk's period from ``CORE_CLK_PERIOD``, which each grade's build and sign-off configuration set, and a grade's own settings may change only the placement, clock tree, routing and ECO stages. The section was reviewed before the grade's settings were fixed, and its ten findings, one of them high, are in the Krakow-THP design review (Review of the speed grades).

No RTL changed. The grades send the same packets in the same order, and a pass takes the same core_clk cycles in both. Synthesis reads the period from the constraints and gives 51,150 cells at 714 ps against 50,284 at 889 ps.

The worst paths at 714 ps and what closed them
----------------------------------------------

The first layout of the grade, with the 1.125 GHz grade's settings, already met setup with +125.9 ps at SS and hold with +9.4 ps at FF (run M1). What it missed, and the fixes, are in run record The 1.4 GHz grade:

- One SRAM clock pin landed 44.9 ps from its aim, against our window of 35 ps, because the grade's tree leaves no early net within 110 um of the north SRAMs. The grade's SRAM gates reach 150 um through a BUFx12f tap buffer, and every SRAM now lands within 20.7 ps.
- With the ECO round aiming at 110 ps of setup, hold at FF fell to +4.6 ps on an FFE input, whose setup lies near 120 ps at SS. The round aims at 100 ps, which gives its hold repair room there.
- Four BUFx12f tap buffers beside one driver made a static IR drop of 1.01%, over the block's 1% share. They now stand 2.16 um apart, and the drop is 0.82%.

The FFE inputs are the grade's limiting path at both corners, because their 355 ps budget stays in absolute time. By our own timer the logic classes close between 114 and 144 ps at SS, the lock search's decision on 16 cells against 25 at 889 ps, and the least resolution time after a synchronizer's first stage is 512.7 ps on the layout of run M4 (``make path-classes GRADE=1g4``).

Figures of the two grades
-------------------------

==================================== ========================= ====================== ======================
Figure                               Limit (1.125 / 1.4 GHz)   1.125 GHz (run N1)     1.4 GHz (run M4)
==================================== ========================= ====================== ======================
core_clk setup at SS, OCV            889 / 714 ps              +158.4 ps              +114.2 ps
hold at FF, both modes               8 ps uncertainty          +9.9 ps                +7.5 ps
shift mode, setup at SS              10 ns                     +589.3 ps              +390.0 ps
power at the workload, TT            at most 45.0 / 56.0 mW    43.72 mW               48.89 mW
workload length                      at least 137,000 /        139,756 ns             112,388 ns
                                     110,000 ns
static IR drop, worst rail           2% (1% at the block)      0.67%                  0.82%
cells at synthesis                   ceiling 100,000           50,284                 51,150
placed cells                         about 50,000              54,893                 56,196
starting utilization (our check)     at most 56%               54.76%                 55.18%
SLVT share (our check)               at most 28%               9.5%                   17.3%
core_clk skew, SS (our check)        at most 30 ps             19.5 ps                19.9 ps
core_clk insertion, SS (our check)   at most 300 ps            258.8 ps               275.8 ps
SRAM clock from its aim (our check)  within 35 ps              28.3 ps                20.7 ps
mutants caught, all and control      85% and 70%               93.3% and 95.0%        93.3% and 95.0%
line and branch coverage             90%                       98.5% and 98.3%        98.5% and 98.3%
==================================== ========================= ====================== ======================

Power by class
--------------

``make power-classes`` on runs L2 and M4 (the 1.125 GHz grade's layout is the same in L2 and N1):

================================== ============== ==============
Class                              L2, 889 ps     M4, 714 ps
================================== ============== ==============
SRAM allowance, 3 mW each          24.00          24.00
SRAM Liberty                       1.25           1.31
flops clocked > 90% of cycles      3.07           3.95
flops clocked 10% to 90% of cycles 4.52           5.67
flops clocked < 10% of cycles      0.74           0.92
clock tree                         4.72           5.96
clock gates                        0.34           0.43
other logic                        5.07           6.64
total                              43.72          48.89
================================== ============== ==============

The clocked classes grow by about the ratio of the periods, 1.245, and the other logic by 1.31 times for its extra cells and SLVT share, while the SRAMs' allowance and the leakage stay nearly where they were. The energy over the workload falls from 6,110 to 5,494 nJ, because the allowance is counted in mW over a shorter run.

Tests and runs
--------------

- The testbench and the reference model are those of release 1.2, held in the lock, unchanged. All ten bench runs pass at 714 ps and at 889 ps in the sign-off, bit-exact against the model.
- ``make check-reset-entry`` runs the RTL at both periods with the core reset request swept over 64 phases, and fails on a word accepted with the core logic in reset (finding G3). ``make check-gating`` runs the bench's workload with a monitor of the replicas' datapath gates (mutant 25, below). ``make check-bad`` sees both fail on a bad input, and sees the settings loader refuse a grade's override of the slice columns.
- Runs M4 and N1 drew the same mutants as the earlier runs but set aside only mutant 12, and mutant 25 survived the bench in both grades: ``last_q[1]`` stuck at 1 in a replica's datapath gate enable. ``make check-gating`` catches it. Mutants 30 and 98 survive in both grades as in release 1.2. Each grade's score is 93.3% of all and 95.0% of control mutants, against 85% and 70%.
- Runs M1 to M4 are the whole sign-off runs of the grade's layouts (run record The 1.4 GHz grade). M4 wrote the record's rows of ``krakow_thp_1g4`` (excerpt in ``runs/m4_signoff_excerpt.txt``).
- Run N1 is the whole sign-off of the 1.125 GHz grade at commit bb45b16, after the constraints and scripts learnt the grades. Its layout is the same DEF as release 1.2's (md5 97c28b8a), and the record's figures equal run L2's (excerpt in ``runs/n1_signoff_excerpt.txt``). Only the mutant score moved, from 96.7% to 93.3%, for mutant 25 below.
- Run R4 (release run, clean clone of ebdba5a): ``SIGNOFF PASS`` for both levels with 29 passed, figures equal to N1's and M4's (excerpt in ``runs/r4_release_signoff_excerpt.txt``). In its 1.4 GHz run the sign-off set mutant 25 aside again, so its choice varies from run to run.
- CI runs the lock, design and bench checks of both levels, the reset entry and gating checks, and both grades' synthesis, placement, equivalence, early sign-off and floorplan check. On a fresh clone of ebdba5a with an empty HOME it ended 10 passed, 0 failed in 15.8 minutes, with the release run going on beside it.

What is open
------------

- No MTBF figure is given for the synchronizers in either grade, because the kit has no metastability data and the flop's time constant was not simulated.
- The power between retrainings is not measured in either grade, because the locked workload does not cover it.
- SRAM power and timing rest on the macro's typical view and the 3 mW counted for each SRAM, so the power, the IR drop and the SRAM paths are estimates.
- The 1.4 GHz grade's hold at FF is +7.5 ps on an FFE input, against +9.9 ps in the 1.125 GHz grade, and its IR drop 0.82% of the block's 1% share.
- The items of release 1.2 stay open as listed there.
