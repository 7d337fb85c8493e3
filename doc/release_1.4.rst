Krakow-THP release 1.4
======================

Release 1.4 adds spare cells to the base layers of both speed grades and a scripted stage for metal-only changes that uses them. The release commit is 28a9bd5. Run R6, the whole sign-off of both grades and of both rehearsals in a clean clone of it with the locked limits beside it, ended ``SIGNOFF PASS`` with 30 passed for each of the four levels, with every project check, ``make handoff`` and ``make check-bad`` passing in the same clone, and CI on a fresh clone ended 10 passed, 0 failed in 897 s. The RTL, the constraints and the locked testbench are those of release 1.3. The spares enter the routed layouts of release 1.3 on sites that held fill, so every cell of release 1.3 keeps its place, and each grade's sign-off proves it against the release 1.3 DEF. Runs P2 and M5, the whole sign-offs of the 1.125 GHz and 1.4 GHz grades with spares, ended ``SIGNOFF PASS krakow_thp: 30 passed`` and ``SIGNOFF PASS krakow_thp_1g4: 30 passed``, and every project check passed on each layout. Run R5, the sign-off of the rehearsal's metal-only change on the 1.125 GHz grade with its own configuration, ended ``SIGNOFF PASS krakow_thp_rehearsal: 29 passed``. Run M6 signed off a rehearsal of the 1.4 GHz grade in the same way, and run Q1 repeated the layouts and the sign-offs of both grades and of the 1.125 GHz rehearsal, ``make handoff`` and CI in a clean clone of commit 78a687b, with the same DEFs and verdicts. Its ``make check-bad`` stopped before its first case, which commit e91609c fixed.

The plan's choices
------------------

The Krakow-THP plan (Spare cells) gives the choices and their reasons, and its review (Krakow-THP design review, Review of the spare cells) found five faults, one of them high, before the layouts were signed off.

- Each island holds the spares that the likely metal-only fixes take: next-state terms, register reset values and decodes, status bits and packet fields, datapath conditions, clock gate enables and the repair of a path that a fix makes long. That is 20 functions (two LVT SDFHx1, one SLVT SDFHx2, two buffers, two inverters and 15 gates, in x2 drives where the kit has them) and six tie cells.
- 35 islands on a grid of 7 by 5 over the core, the same cells, sites and names in both grades. A centre in an SRAM halo or the keep-out moves 3 um out through the nearest edge. No spare stands in the keep-out, a halo or a slice column site.
- A bound of 32 um from any standard-cell site to the nearest spare of each function, from the cost of a detour at SS in the 1.4 GHz grade: one spare at the bound adds 75 to 100 ps, inside the 114 ps that the grade's logic classes keep.
- Inputs tied low, each cell's inputs on different tie cells, at most 12 inputs a tie cell, outputs open, every spare FIXED and marked dont-touch with its tie nets. Spare flops stay outside the scan chains with their clocks tied low. A fix that uses one gives it a chain position.
- Entry into the fill of the routed layouts of release 1.3, so that no signed-off cell moves and neither grade's closure is repeated. The router moves neighbouring wires to lay the tie wires, which the frozen check counts.

Spare figures
-------------

============================================ =================== ===================
Figure                                       1.125 GHz (P2)      1.4 GHz (M5)
============================================ =================== ===================
islands and spare cells                      35 and 910          35 and 910
spare functions, share of release 1.3 cells  700, 1.28%          700, 1.25%
spare area                                   129.6 um2           129.6 um2
worst distance to a spare of each function   31.62 um            31.62 um
inputs tied, at most on a tie cell           1,785, 12           1,785, 12
cells added, moved, removed (frozen)         875, 0, 0           875, 0, 0
nets rerouted (frozen)                       9,519               8,069
spare leakage at TT                          2.2 uW              2.2 uW
starting utilization (our check)             55.23%              55.65%
============================================ =================== ===================

What moved against release 1.3
-------------------------------

==================================== ========================= ============== ============== ============== ==============
Figure                               Limit (1.125 / 1.4 GHz)   1.3, N1        1.4, P2        1.3, M4        1.4, M5
==================================== ========================= ============== ============== ============== ==============
core_clk setup at SS, OCV            889 / 714 ps              +158.4 ps      +158.8 ps      +114.2 ps      +115.1 ps
hold at FF, both modes               8 ps uncertainty          +9.9 ps        +9.8 ps        +7.5 ps        +7.8 ps
shift setup at SS                    10 ns                     +589.3 ps      +589.1 ps      +390.0 ps      +390.0 ps
power at the workload, TT            at most 45.0 / 56.0 mW    43.72 mW       43.72 mW       48.89 mW       48.89 mW
static IR drop, worst rail           2% (1% at the block)      0.67%          0.67%          0.82%          0.83%
placed cells (sign-off)              about 50,000              54,893         55,803         56,196         57,106
starting utilization (our check)     at most 56%               54.76%         55.23%         55.18%         55.65%
SLVT share (our check)               at most 28%               9.5%           9.5%           17.3%          17.1%
core_clk skew, SS (our check)        at most 30 ps             19.5 ps        19.5 ps        19.9 ps        19.9 ps
core_clk insertion, SS (our check)   at most 300 ps            258.8 ps       258.8 ps       275.8 ps       275.8 ps
SRAM clock from its aim (our check)  within 35 ps              28.3 ps        28.3 ps        20.7 ps        20.7 ps
==================================== ========================= ============== ============== ============== ==============

The placed cells rise by the 910 spares and the starting utilization by their 129.6 um2. Timing moves by less than 1 ps, because only the wires that the router moved for the tie nets changed. Every figure of the record stayed within 2%, so no row was renewed. The slice flops stay on their 4,160 sites, the 15 core chains keep their lengths of 1,000 and 1,001 flops, the keep-out stays empty, and DRC and LVS pass in both grades.

The metal-only change stage
---------------------------

``make eco-metal CHANGE=NAME`` applies ``eco/NAME.txt`` to the grade's finished database: it moves pins between nets, breaks the ties of the spare inputs that it uses, ties the inputs of a cell that it takes out of use to a spare tie net, routes the touched nets again and, where violations remain, the nets of the cells around them, fills, checks that no cell moved, came or went, and writes DEF, GDS, netlists and SPEF in ``build/flow/eco_metal/NAME``. A description names its level, because the grades' netlists name their nets differently. ``make signoff-change CHANGE=NAME`` runs the sign-off on ``signoff/LEVEL_NAME.toml``, which keeps the grade's limits and adds a frozen check with base layers, pins and outline kept against the grade's finished layout, and goals of no cell added, removed or moved.

The rehearsal (``eco/rehearsal.txt``) changes no function on the 1.125 GHz grade. It routes the QN net of ``u_command.detail_q[0]`` through the BUFx2 of island 25, 23 um from its driver, and moves ``u_command.buffer_release_q`` onto the first scan flop of island 24 with its place in chain 11, leaving the old flop with its inputs tied. The proofs pair registers by name, so the change's configuration lists the moved register (``[[retimed]]``) for the proof against the RTL, and proves the netlist against a copy of the synthesized netlist in which that register carries the spare's name (run record Spare cells). Run R5 gives its figures:

==================================== ========================================
Figure                               Rehearsal, run R5
==================================== ========================================
cells added, removed, moved          0, 0, 0
base layers, pins, outline (frozen)  unchanged
nets rerouted (frozen)               3,076
core_clk setup at SS                 +158.7 ps
hold at FF, both modes               +9.8 ps
equiv, rtl, LVS, DRC, gatesim        pass
==================================== ========================================

The 1.4 GHz grade has a rehearsal of its own (``eco/rehearsal_1g4.txt``), since a description names its level. It routes the net that an inverter drives from the QN of ``u_dsp.u_sequencer.index_start_q[7]`` through the BUFx4f of island 17, 20 um from its driver, and moves ``u_dsp.u_sequencer.capture_start_q`` onto the SLVT SDFHx2 of island 24 with its place in chain 8. Run M6 signed it off on ``signoff/krakow_thp_1g4_rehearsal_1g4.toml``:

==================================== ========================================
Figure                               1.4 GHz rehearsal, run M6
==================================== ========================================
cells added, removed, moved          0, 0, 0
base layers, pins, outline (frozen)  unchanged
nets rerouted (frozen)               250
core_clk setup at SS                 +115.2 ps
hold at FF, both modes               +7.3 ps
equiv, rtl, LVS, DRC, gatesim        pass
==================================== ========================================

Its hold is +7.3 ps against +7.8 ps on the grade's layout, on the FFE input ``ffe_sample[32]``, a path that the change does not touch. The constraints take the register nearest the mean clock arrival as the reference of the port budgets, and the moved flop changed which register that is, so the input delay moved by 0.5 ps.

The rehearsals' databases are not released. Their descriptions, scripts and configurations are, and ``make signoff-change`` rebuilds each.

Tests and runs
--------------

- Run P1, the first whole sign-off with spares, failed on seven DRC markers (V0.M1.AUX.3) on spare AOI21x1 and OAI21x1 cells whose inputs shared a tie net. Each cell's inputs now go to different tie cells (run record Spare cells).
- Runs P2 and M5 are the whole sign-offs of both grades with spares, each with our project checks (excerpts in ``runs/p2_signoff_excerpt.txt`` and ``runs/m5_signoff_excerpt.txt``). Mutant 25 was set aside in P2 and survived in M5, so the mutant score reads 96.7% and 93.3% of all mutants. ``make check-gating`` catches it.
- Run R5 is the rehearsal's sign-off, which wrote the rows of ``krakow_thp_rehearsal`` in the record (excerpt in ``runs/r5_signoff_excerpt.txt``).
- Run M6 is the sign-off of the 1.4 GHz grade's rehearsal, which wrote the rows of ``krakow_thp_1g4_rehearsal_1g4`` (excerpt in ``runs/m6_signoff_excerpt.txt``).
- Run R6 is the release run: ``make finish`` for both grades in a clean clone of release commit 28a9bd5 with the locked limits beside it, to the DEFs of P2 and M5, then ``make signoff`` for both grades and ``make signoff-change`` for both rehearsals one after the other, each ``SIGNOFF PASS`` with 30 passed and the record compared, every project check passing. The rehearsals' DEFs were those of R5 and M6. ``make handoff`` built 13 views a grade with the figures of Q1's views, and ``make check-bad`` ended with every check failing on its bad input. All four runs set mutant 25 aside. CI on a fresh clone of 28a9bd5 with an empty HOME ended 10 passed, 0 failed in 897 s, beside the sign-off runs (excerpt in ``runs/r6_release_signoff_excerpt.txt``).
- Run Q1 built both layouts in a clean clone of commit 78a687b with the locked limits beside it, to the DEFs of P2 and M5, and ran ``make signoff`` for both grades and ``make signoff-change CHANGE=rehearsal`` one after the other, each ``SIGNOFF PASS`` with 30 passed and every project check passing, then ``make handoff`` (13 views a grade, the spare map included). CI on a fresh clone of the same commit with an empty HOME ended 10 passed, 0 failed in 1,030 s beside the sign-off runs (excerpt in ``runs/q1_signoff_excerpt.txt``).
- ``make check-spares`` reports each grade's spares by function, their sites, ties, open outputs and worst distance. It fails on a spare input moved to a functional net, one of the cases of ``make check-bad``, which also holds the change stage's refusal of the 1.125 GHz grade's rehearsal on the 1.4 GHz grade. In Q1's clean clone ``make check-bad`` stopped on the missing placement DEF before its first case, because it had only run in working copies that held one. It now builds the placement and the finished layout first, and at commit e91609c every case of it failed as it must, the two new ones included.
- The least resolution time after a synchronizer's first stage at 714 ps is 512.7 ps on the layout of run M4 and on the 1.4 GHz grade's layout with spares (``make path-classes GRADE=1g4``). Release 1.3's run record gave 503.4 ps, now corrected.

What is open
------------

- The router moves neighbouring wires to lay the tie wires, so the layouts with spares are not wire for wire those of release 1.3, though every cell is. The frozen check counts 9,519 and 8,069 nets rerouted.
- A fix of two spares on a path of the 1.4 GHz grade with less than 130 ps of slack must take an island nearer than the bound, or drive the return leg with the island's BUFx4f (Krakow-THP plan, Spare cells).
- A register that a change moves onto a spare keeps its name on the dead flop, so the change's proofs need the renamed reference netlist and a ``[[retimed]]`` entry. The sign-off's proof against the RTL rests on random runs for what that register feeds.
- Shift hold after a change adds a flop to a chain is not checked, since both rehearsals only replace one.
- A change that moves a clock pin can move the reference register of the port budgets, as M6 showed on the 1.4 GHz grade's FFE hold.
- The items of release 1.3 stay open as listed there.

After the release
-----------------

Both rehearsals replace a flop, so the release left shift hold after a change that adds a flop to a chain unchecked. A change of no function (``eco/scan_flop.txt``) now adds ``spare_i09_flop_1`` to chain 3 of the 1.125 GHz grade between two regressor flops of pair 1's second slice, 1.2 and 1.7 um from them (cell origins) and on their clock leaf, which takes the chain from 1,000 to 1,001 flops. Run P3, its whole sign-off on ``signoff/krakow_thp_scan_flop.toml``, ended ``SIGNOFF PASS krakow_thp_scan_flop: 29 passed`` with 0 cells added, removed or moved, setup +158.8 ps and hold +9.8 ps. By probe, the new hops hold +19.5 ps and +13.5 ps in shift at FF, where the hop that they replace held +18.9 ps. Our scan shift check passed on all 16 chains of the change's netlist. The sign-off's proofs leave the scan outputs out, so that check alone judges the chain. A spare far from its neighbours in the chain or on another clock leaf has not been tried (run record Spare cells, A flop added to a chain). Release 1.4's commit and layouts are unchanged.
