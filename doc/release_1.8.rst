Krakow-THP release 1.8
======================

Release 1.8 brings the 1.4 GHz grade's static IR drop back within the block's share of the limit. The requirements allow 2% of the supply per rail, and the PHY's grid adds its own drop to the block's, so the block keeps 1% per rail and the top level the other 1%. The sign-off limits now hold every level to 1% per rail. Release 1.7's 1.4 GHz layout dropped 1.03% on VDD at a clock leaf buffer at the end of a row piece beside an SRAM halo, fed from one side over 5.5 um of rail.

The power grid now puts a stack column flush with each end of every row piece, beside a macro's halo, the keep-out or the core's edge (Krakow-THP plan, Floorplan). A column beside the keep-out keeps 0.6 um from it, and each column stands where the script places it, 0.3 um east of where release 1.7's stood. The grades have 31 VDD and 31 VSS straps instead of 25 of each. The floorplan check holds every rail end to a stack of its net within 3 um, and ``make check-bad`` has a case on which it fails. The RTL, netlists, pins, outline, keep-out, layers, port budgets, slice columns and stack pitch do not change. Every level is laid out again, so every view changes, and the spare sites are planned again on the new routed layouts with the same grids.

Two more changes follow from the new layouts:

- The ECO round's marker boxes mend the V0.M1.AUX.3 markers that the sign-off's DRC found on the new layouts: release 1.7's box and two new ones in the 1.125 GHz grade, and one in the derivative. The new ones mirror their cells in place.
- The derivative's clock tree takes the 1.4 GHz grade's SRAM settings, a reach of 150 um through a BUFx12f tap buffer with the tap buffers at one driver on rows apart, since on its new placement the worst SRAM had landed 35.6 ps from its aim, outside our clock check's 35 ps.

Runs W10, W12 and W13, the whole sign-offs of the three levels with ``--record`` on commits d20a19a, 3d97356 and 02a70f1, each ended ``SIGNOFF PASS`` with 29 passed, and every project check passed on the same layouts (run record The block's share of the IR limit).

The release commit is 341bc35. Run R11, the release run, built all three levels in a clean clone of commit 7807dc2 with the locked limits beside it, to the DEFs that W10, W12 and W13 signed off (aee81771, 3c9498fb and 721790ca). ``make signoff GRADE=1g4``, ``make signoff`` and ``make signoff DERIVATIVE=compact``, one after the other, ended ``SIGNOFF PASS krakow_thp_1g4: 30 passed``, ``SIGNOFF PASS krakow_thp: 30 passed`` and ``SIGNOFF PASS krakow_thp_compact: 30 passed``, with the record compared and the same figures, and every project check passed on each layout. In the same clone ``make handoff`` built 13 views of each level. ``make check-bad`` failed there on its SLVT case, whose condition line the commit that added the rail-end case had dropped, so commit 341bc35 restores that line and changes nothing else, and ``make check-bad`` passed in a clean clone of it (excerpt in ``runs/r11_release_signoff_excerpt.txt``). CI on a fresh clone of 7807dc2 with an empty HOME ended 11 passed, 0 failed in 1,416 s, beside R11. Later commits change only documents.

Layouts
-------

- Ends of row pieces in the north, middle and south bands that lie within 3.2 um of each other share one column.
- Global routing leaves 1, 3 and 5 gcell edges over the derated capacity in the 1.125 GHz grade, the 1.4 GHz grade and the derivative (7, 11 and 16 in release 1.7), each with free tracks, and detailed routing ends with no violation.
- The spares keep their grids and counts: 1,092 in 42 islands at most 29.43 um from any site in the grades, and 1,040 in 40 islands at most 30.70 um in the derivative. Their sites moved with the new fill.

The finished DEFs are aee81771 (1.125 GHz), 3c9498fb (1.4 GHz) and 721790ca (compact), by md5.

Sign-off
--------

====================== ================ ========= ======== ========= ===============
Level                  Verdict          Setup, SS Hold, FF Power, TT IR, VDD and VSS
====================== ================ ========= ======== ========= ===============
``krakow_thp``         SIGNOFF PASS, 29 +147.9 ps +9.0 ps  43.81 mW  0.56%, 0.44%
``krakow_thp_1g4``     SIGNOFF PASS, 29 +117.0 ps +5.7 ps  49.65 mW  0.62%, 0.60%
``krakow_thp_compact`` SIGNOFF PASS, 29 +145.9 ps +7.8 ps  43.94 mW  0.56%, 0.60%
====================== ================ ========= ======== ========= ===============

What the top level takes again
------------------------------

Nothing changes at the signal pins or at the ports' behaviour. The M9 straps move and grow in number, so the top level's grid connects to the straps of the new abstract, and it keeps its 1% of the IR limit in every grade and in the derivative again. Every view is new, and the Krakow-THP integration notes give the figures read from them.
