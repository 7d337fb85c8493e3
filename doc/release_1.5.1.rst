Krakow-THP release 1.5.1
========================

Release 1.5.1 keeps release 1.5's change as the requirements keep an ECO. It changes no function, no layout and no figure: the block does what release 1.5's does (Krakow-THP interface, LOCK), and make builds the same DEFs. What moves is where each part of the change is kept, and which sign-off level judges what.

Runs W3 and W4, the whole sign-offs of the two ECO levels at commit 17fca61 with ``--record``, ended ``SIGNOFF PASS krakow_thp_lock_result: 29 passed`` and ``SIGNOFF PASS krakow_thp_1g4_lock_result: 29 passed``, on the DEFs of release 1.5 (3ab2daa1 and 8ee8d228) with the design and bench read from the patched copy. Their figures equal release 1.5's runs W1 and W2: setup +158.8 and +114.7 ps, hold +9.8 and +7.3 ps, power 43.72 and 48.89 mW, mutants 96.7% and 95.0% with the same survivors (run record Release 1.5 as an ECO).

The release commit is 06aab67. Run R8 ran in a clean clone of it with the locked limits beside it and nothing taken from git history. ``make finish`` gave release 1.4's DEFs (ec68e3b4 and 10dfc0d2, with the spares' base DEFs 97c28b8a and 9d5c0363) and then release 1.5's released DEFs (3ab2daa1 and 8ee8d228). ``make signoff`` of each grade, one grade after the other, ended:

============================== ===================== ===================== ===================== =====================
Level                          Verdict               Setup, SS             Hold, FF              Power, TT
============================== ===================== ===================== ===================== =====================
``krakow_thp_lock_result``     SIGNOFF PASS, 30      +158.8 ps             +9.8 ps               43.72 mW
``krakow_thp``                 SIGNOFF PASS, 30      +158.8 ps             +9.8 ps               43.72 mW
``krakow_thp_1g4_lock_result`` SIGNOFF PASS, 30      +114.7 ps             +7.3 ps               48.89 mW
``krakow_thp_1g4``             SIGNOFF PASS, 30      +115.1 ps             +7.8 ps               48.89 mW
============================== ===================== ===================== ===================== =====================

The record was compared for all four levels, and every project check passed on the released layouts and function. In the same clone ``make handoff`` built 14 views a grade, ``make check-bad`` passed, ``make bench-base`` failed bench run lock on the frozen RTL in both simulators, and ``make gatesim-base`` failed bench run lock alone on each grade's frozen netlists, synthesized and final, first at ``ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked`` (79,664 ns at 889 ps, 64,640 ns at 714 ps). CI on a fresh clone of 06aab67 with an empty HOME ended 10 passed, 0 failed in 875 s.

The layouts, verdicts and figures equal release 1.5's: the ECO levels give the figures of release 1.5's runs W1, W2 and R7, and the frozen levels those of release 1.4's run R6. The hand-off views equal R7's byte for byte but for the Liberty library names and the GDS's time stamps. The frozen 1.125 GHz level's mutants score 93.3%, because mutant 25 survived the bench there while the ECO levels set it aside by rule (Krakow-THP release 1.5, What is open).

What moved where
----------------

=========================================== ============================================ ============================================
Part                                        Release 1.5                                  Release 1.5.1
=========================================== ============================================ ============================================
RTL, testbench and reference model          changed in place in ``rtl/``, ``tb/``,       release 1.4's, byte for byte (the frozen
in the tree                                 ``model/``                                   design)
the RTL change                              in ``rtl/``                                  ``eco/lock_result_rtl.patch``
the bench and model changes                 in ``tb/`` and ``model/``                    ``eco/lock_result_bench.patch``, apart from
                                                                                         the RTL so that it applies alone
the released function                       the tree                                     ``build/eco_source/lock_result``, a copy
                                                                                         with both patches (``make eco-source``)
the frozen RTL with the new bench           release 1.4's commit, taken from git         ``build/eco_source/lock_result_bench``, a
                                            (``make bench-base``)                        copy with the bench patch alone
netlist that the layouts start from         release 1.4's, committed in ``flow/base``    synthesized from the tree, byte for byte the
                                                                                         same as the committed one was
the released function's netlist             ``build/synth``                              ``build/synth_lock_result`` (``make
                                                                                         eco-synth``), byte for byte release 1.5's
metal-only change descriptions              ``eco/lock_result.txt``,                     the same
                                            ``eco/lock_result_1g4.txt``
sign-off of the released layout             levels ``krakow_thp``, ``krakow_thp_1g4``    levels ``krakow_thp_lock_result``,
                                                                                         ``krakow_thp_1g4_lock_result``
sign-off of release 1.4's design            none                                         levels ``krakow_thp``, ``krakow_thp_1g4``,
                                                                                         release 1.4's configurations
hand-off view names                         ``krakow_thp*``, ``krakow_thp_1g4*``         ``krakow_thp_lock_result*``,
                                                                                         ``krakow_thp_1g4_lock_result*``
=========================================== ============================================ ============================================

``make base-netlist``, the committed netlists and every rule that took files from an older commit are gone, and nothing in the build reads git history. The design descriptions of the ECO levels and of the failing case are generated from ``design.json`` into ``designs/`` and checked by ``make check-designs``; they name the copies' files.

Sign-off levels
---------------

Each grade's ECO configuration (``signoff/krakow_thp_lock_result.toml``, ``signoff/krakow_thp_1g4_lock_result.toml``) includes the grade's locked limits, reads the design and bench of the patched copy, the released function's synthesized netlist and the released layout's DEF and GDS, and holds that layout to the grade's release 1.4 DEF under ``[frozen]``: base layers, pins, outline, and the layers above the change (V5 and M6 to M9 at 1.125 GHz, V4 and M5 to M9 at 1.4 GHz). Its goals are the change's targets: no cell added, removed, resized or moved, and no more rerouted nets than the change touches (12 and 18). The frozen design's configurations are release 1.4's again, with release 1.4's DEF and its spares' base DEF of release 1.3 under ``[frozen]``. ``make signoff`` runs, per grade, the ECO's whole sign-off, then the frozen design's, then every project check on the released layout and function.

The record gained the rows of the two ECO levels from runs W3 and W4 with ``--record``. The rows of ``krakow_thp`` and ``krakow_thp_1g4`` stay release 1.4's, which judge the frozen design again.

Failing case
------------

The failing case of release 1.5 stays rebuildable from the tree:

- ``make bench-base`` runs bench run lock of the patched bench on the frozen RTL. It fails in the simulator and in Verilator, both first at ``ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked`` (79,664 ns at 889 ps).
- ``make gatesim-base`` runs the sign-off's gate-level runs with the patched bench on the grade's frozen netlists, synthesized and final. Bench run lock alone must fail there.

On commit 17fca61 ``make bench-base`` failed bench run lock on the frozen RTL in both simulators at that trial, so the target passed.

``make check-bad`` adds two cases: a patch that does not apply (the RTL patch applied twice) must stop ``make eco-source``, and ``make bench-base`` on the patched RTL must report that bench run lock passed.

Continuous integration
----------------------

CI runs the lock, design, bench, coverage and mutants of the 1.125 GHz grade's ECO level and the lock, design and bench of the 1.4 GHz grade's, all on the patched copy, the check of the generated descriptions, the reset entry and gating checks on the released function, and for each grade the flow through global placement of the frozen RTL's netlist, its equivalence proof, the early sign-off under the frozen design's configuration and the floorplan check. It no longer places a second netlist in a folder of its own.

CI on a fresh clone of commit 17fca61 with an empty HOME ended 10 passed, 0 failed in 1,006 s, with a whole sign-off running beside it.

Rehearsals
----------

Release 1.4's rehearsals and its scan-flop change carry release 1.4's function, which is again the tree's, and ``make eco-metal CHANGE=rehearsal`` still builds them on the frozen layout. Their sign-off configurations stay retired. They are now built by release 1.5's change stage, which routes only the touched nets, so their layouts differ from those that run R6 signed off, and no whole sign-off of them has run on it; each would come back with a whole run of its own and new record rows.

What is open
------------

Everything that release 1.5 lists stays open (Krakow-THP release 1.5, What is open). In addition:

- The hand-off views carry the ECO levels' names, so a top level that read release 1.5's views must rename its references (Krakow-THP integration notes, Release 1.5).
- The project checks that simulate RTL (X after reset, reset entry, gating) run on the released function in ``make signoff`` and CI. On the frozen RTL they ran once, on the working copy of commit 17fca61, and passed; no release run repeats them there.
- The ECO's patches are applied with no fuzz, so any later edit of the frozen sources stops ``make eco-source`` until the patches are written again.
