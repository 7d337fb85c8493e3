Release 1.5 as an ECO
=====================

Release 1.5 changed the RTL, bench and model in place and built its layouts from release 1.4's synthesized netlists, committed in ``flow/base``. Release 1.5.1 keeps the same change as the requirements keep an ECO: the tree holds the frozen design of release 1.4, the change is patches in ``eco/`` applied to copies in the build folder, and each grade's ECO has its own sign-off level (Krakow-THP plan, Release 1.5 change; design review, finding A8). This record gives what was checked on the way and the runs.

The patches
-----------

``eco/lock_result_rtl.patch`` holds the three RTL files' differences between release 1.4 (28a9bd5) and release 1.5 (93eafca), and ``eco/lock_result_bench.patch`` those of the bench and the two model files. Applied with ``patch -p1 --fuzz=0`` to a copy of release 1.4's sources, they give release 1.5's six files byte for byte, and the tree's ``rtl/``, ``tb/`` and ``model/`` sources are release 1.4's byte for byte, so only make rules differ there (``tb/bench.mk``, ``model/model.mk``). The copy's file lists are rewritten to name the copy's files, and the ECO's design descriptions (``designs/krakow_thp_lock_result.json``, ``designs/krakow_thp_1g4_lock_result.json``) are generated from ``design.json`` with the copy as the source folder. The sign-off command read the design and bench from the copy with no complaint (design 14 of 14 in W3 and W4), so no 'tool:' row was needed.

The netlists and layouts
------------------------

From the tree, make synthesized release 1.4's netlists and built release 1.4's finished DEFs of both grades again (md5 ec68e3b4 and 10dfc0d2, with the spares' base DEFs 97c28b8a and 9d5c0363), and ``make finish`` then applied each grade's change to give release 1.5's DEFs (3ab2daa1 and 8ee8d228). ``make eco-synth`` synthesized the patched copy at 889 ps to a netlist byte for byte that of release 1.5's run R7 (``build/synth/krakow_thp.v`` there).

The failing case
----------------

``make bench-base`` on commit 17fca61 ran bench run lock of the patched bench on the frozen RTL: it failed in the simulator and in Verilator, both first at 79,664 ns, ``ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked``, and the target passed. ``make check-bad`` on the same commit passed, with its two new cases: the RTL patch applied twice stops ``make eco-source`` ("does not apply to the frozen design"), and ``make bench-base`` pointed at the patched RTL reports ``bench-base: FAIL  bench run lock passed on the frozen RTL in the simulator``.

The project checks that simulate RTL also ran once on the frozen RTL in the working copy of 17fca61: X after reset (RTL and synthesized netlist), reset entry at both periods and the replicas' gating all passed, with the same figures as on the released function.

Runs
----

W3 is the whole sign-off of level ``krakow_thp_lock_result`` with ``--record`` on commit 17fca61: ``SIGNOFF PASS krakow_thp_lock_result: 29 passed``, frozen 11 of 11 (base layers, pins, outline and the eight layers above the change), goals 9 of 9 (0 cells added, removed, resized or moved, 12 nets rerouted), gate-level runs 20 of 20, mutants 96.7% and 95.0% with survivors 30 and 98 and mutant 25 set aside by rule. Setup +158.8 ps, hold +9.8 ps and 43.72 mW, the figures of release 1.5's W1. It wrote the level's 16 rows of ``runs/signoff.csv`` (excerpt in ``w3_signoff_excerpt.txt``).

W4 is the same for level ``krakow_thp_1g4_lock_result`` on the same commit: ``SIGNOFF PASS krakow_thp_1g4_lock_result: 29 passed``, frozen 13 of 13 (the ten layers above the change), goals 9 of 9 (18 nets rerouted), mutants 96.7% and 95.0% with the same survivors. Setup +114.7 ps, hold +7.3 ps and 48.89 mW, the figures of release 1.5's W2, with 51,118 cells at synthesis of the released function. It wrote the level's 16 rows (excerpt in ``w4_signoff_excerpt.txt``).

CI on a fresh clone of 17fca61 with an empty HOME ended 10 passed, 0 failed in 1,006 s, with W3 running beside it on 8 threads.

R8 is the release run of release 1.5.1, in a clean clone of release commit 06aab67 with the locked limits beside it. ``make finish THREADS=4`` for both grades gave the DEFs above. ``make signoff THREADS=8`` of the 1.125 GHz grade and then of the 1.4 GHz grade ran the ECO level's whole sign-off, the frozen design's and the project checks: ``SIGNOFF PASS`` with 30 passed for ``krakow_thp_lock_result``, ``krakow_thp``, ``krakow_thp_1g4_lock_result`` and ``krakow_thp_1g4``, the record compared (18 of 18 items each) and frozen 11, 3, 13 and 3 of as many items. Beside them, with 3 threads, ``make handoff`` built 14 views a grade, ``make check-bad`` passed, ``make bench-base`` passed (bench run lock failed on the frozen RTL in both simulators) and ``make gatesim-base`` passed on both grades (bench run lock alone failed on the frozen netlists, synthesized and final, at 79,664 ns and 64,640 ns). The frozen levels' figures are release 1.4's: setup +158.8 and +115.1 ps, hold +9.8 and +7.8 ps. The hand-off views equal those of R7 byte for byte but for the Liberty library names and the GDS's time stamps. CI on a fresh clone of 06aab67 with an empty HOME ended 10 passed, 0 failed in 875 s (excerpt in ``r8_release_signoff_excerpt.txt``).
