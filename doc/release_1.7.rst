Krakow-THP release 1.7
======================

Release 1.7 mends three faults at the command interface, each of which lost a command or the work of one on legal input:

- An ABORT that reaches the engine in the last slot of a rebuild pass, or while the replica finishes it, lets the pass finish, send its PASS packet and set the rebuilt flag before the RUN ends with ABORTED. Before, the pass was dropped and the next data-mode RUN rebuilt again.
- A LOAD_COEFF is judged against the coefficient buffer at its first payload word, and a started LOAD_COEFF holds the buffer for 2 core_clk cycles. Before, one sent right behind a running LOAD_COEFF was dropped and counted.
- An ABORT that reaches the engine in the cycle after it takes a CAPTURE is ignored, as one in the cycle before is, and the CAPTURE ends with OK and its window. Before, it was answered ABORTED only after the whole window, with no window left.

The Krakow-THP interface (Commands, ABORT, Requests that meet) says when a LOAD_COEFF is judged and what an ABORT does in the first two cycles of a CAPTURE or a RUN, and the Krakow-THP plan (Ending a CAPTURE or a RUN, Units and pipeline) gives the mends. Nothing changes at the pins. The bench has one test for each fault, which failed on release 1.6's function in both simulators and passes now (run record Command interface).

The RTL in ``rtl/`` now holds release 1.5's change as well, and every level is laid out again from it: the 1.125 GHz grade (``krakow_thp``), the 1.4 GHz grade (``krakow_thp_1g4``) and the compact derivative (``krakow_thp_compact``), each with one sign-off level. The ECO of releases 1.5.1 and 1.6, which kept release 1.5's change as patches and a metal-only change on release 1.4's layouts with levels of its own, leaves the build and CI. Its patches, change descriptions, metal-only change stage, configurations and failing cases stay in the tree and run at commit 2b5c82a (release 1.6). The hand-off views are named for the three levels again.

Runs W6, W7 and W8, the whole sign-offs of the three levels with ``--record`` on commit c139d63, each ended ``SIGNOFF PASS`` with 29 passed, and every project check passed on the same layouts (run record Command interface).

The release commit is 01ad032. Run R10 built all three levels in a clean clone of commit 01ad032 with the locked limits beside it, to the DEFs that W6 to W8 signed off (fde3bb9c, bc6a5314 and 5f726e1f). ``make signoff DERIVATIVE=compact``, ``make signoff`` and ``make signoff GRADE=1g4``, one after the other, ended ``SIGNOFF PASS krakow_thp_compact: 30 passed``, ``SIGNOFF PASS krakow_thp: 30 passed`` and ``SIGNOFF PASS krakow_thp_1g4: 30 passed``, with the record compared and the same figures, and every project check passed on each layout. In the same clone ``make handoff`` built 13 views of each level, equal to those of the W runs' layouts but for the GDS's time stamps, and ``make check-bad`` passed (excerpt in ``runs/r10_release_signoff_excerpt.txt``). CI on a fresh clone of c139d63 with an empty HOME ended 11 passed, 0 failed in 1,142 s.

Layouts
-------

Synthesis at 889 ps gives 50,410 cells against 50,345 for release 1.6's function, the cut flag, the buffer's first-word decision and the ignored ABORT together. At 714 ps it gives 51,463. Every level keeps its outline, floorplan, slice columns, pins and power grid, and each is built by the same flow from its own netlist.

- The spare sites are planned again on the new fill. The grades' 7 by 5 grid missed the 32 um bound by 0.10 um at the south edge, where an island centre moves out of a tile's halo, so the grades take a sixth row of islands: 42 islands and 1,092 spares, at most 29.43 um from any site. The derivative keeps 8 by 5 islands (30.81 um).
- The first 1.125 GHz layout had one DRC marker of rule V0.M1.AUX.3, on an OR2x2's pin, in the sign-off's windows. The ECO round's marker box moves that cell 3 sites and routes its nets again, and release 1.2's three boxes, which named other cells now, are gone.
- Global routing leaves 7, 11 and 16 gcell edges over the derated capacity, each with free tracks, and detailed routing ends with no violation.

The finished DEFs are fde3bb9c (1.125 GHz), bc6a5314 (1.4 GHz) and 5f726e1f (compact).

Sign-off
--------

================================ ===================== ============= ============ ============ ===============
Level                            Verdict               Setup, SS     Hold, FF     Power, TT    IR, VDD and VSS
================================ ===================== ============= ============ ============ ===============
``krakow_thp``                   SIGNOFF PASS, 29      +145.2 ps     +9.4 ps      43.79 mW     0.53%, 0.58%
``krakow_thp_1g4``               SIGNOFF PASS, 29      +121.8 ps     +5.5 ps      49.55 mW     1.03%, 0.94%
``krakow_thp_compact``           SIGNOFF PASS, 29      +157.3 ps     +9.9 ps      43.79 mW     0.59%, 0.62%
================================ ===================== ============= ============ ============ ===============

Against release 1.6 the 1.125 GHz grade loses 13.6 ps of setup, now on a lock search path, and the 1.4 GHz grade gains 7.1 ps, with its worst path in pair 3's replica loop. The 1.4 GHz grade's hold falls from +7.3 to +5.5 ps at FF on a scan hop from scan_in[9] into a tap register, the least margin of the three levels. Mutants stand at 96.7% and 95.0% in each level, with the same survivors 30 and 98 as before, and coverage at 98.5% of lines and 98.3% of branches.

The 1.4 GHz grade's VDD drop of 1.03% lies above the 1% that the block keeps of the 2% limit, at one clock leaf buffer at the west end of a short row segment beside pair 2's rebuilt SRAM, 5.5 um of rail from the nearest stack. Only 8 nodes lie above 0.9%, and the other two levels drop at most 0.62%. A stack at each row segment's end beside a tile would take it back, and needs both grades laid out again, so it is listed as open. Every SRAM counts 3 mW, so all IR and power figures are estimates.

What moved where
----------------

- ``rtl/``, ``tb/`` and ``model/`` hold the released function, and ``make synth`` synthesizes it for every grade and the derivative. ``SOURCE=eco``, ``make eco-source``, ``make eco-synth``, ``make eco-metal``, ``make masks``, ``make bench-base``, ``make gatesim-base`` and the change-paths check are gone from the build; at commit 2b5c82a they run as before.
- ``make finish`` ends at the finished layout, which the level's configuration signs off with a frozen check against the routed layout before the spares.
- ``make signoff`` runs the level's whole sign-off and the project checks, and ``make handoff`` writes 13 views a level, named for it.
- The derivative reads ``design.json``, since its function is the grades'.
- The floorplan check also holds every routing stage's layer settings to M1 to M7.

What is open is listed in the README.
