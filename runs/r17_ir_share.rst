The block's share of the IR limit
=================================

The requirements allow a static IR drop of 2% of the supply per rail, and in a hierarchy the drops of the levels add, so the block keeps 1% and the PHY's grid the other 1%. Release 1.7's 1.4 GHz layout dropped 1.03% on VDD. The sign-off limits now hold every level to 1% per rail, and with them that layout fails its IR check. Release 1.8 changes the power grid and lays every level out again from the same netlists. This record gives the cause, the change and the runs.

Cause
-----

Run W7, the whole sign-off of the 1.4 GHz grade on commit c139d63, passed against the 2% of its time:

.. code-block:: text

   pass drop/VDD | 1.028 % (at most 2), 7.2 mV at clkbuf_leaf_22_core_clk (186.57, 95.31)
   pass drop/VSS | 0.93671 % (at most 2), 6.56 mV at clkbuf_1_0_0_core_clk (102.654, 61.02)

The worst VDD node is a clock leaf buffer at the west end of the row piece that starts beside the halo of pair 2's rebuilt SRAM, at 185.6 um. The grid script placed its stack columns at the middle of each x interval between macro edges, the keep-out and the core edges, and an interval's edges are those of every SRAM, north and south. The piece from 185.6 to 210.1 um lies in the interval from the SRAM's east edge (184.5 um) to the core's, whose two columns stood at 190.9 and 203.7 um, and the column over the SRAM at 183.4 um lands on no row of that piece. The piece's west end was therefore fed from one side only, 5.5 um of rail from its first VDD stack, and a clock leaf buffer there draws more than the rail's average. A rail between two stacks draws from both sides, so the same buffer in mid-pitch drops less. The run record Command interface put the cause in the buffer's place and not in the grid. It was the grid: the floorplan check's new row-end test, run on release 1.7's 1.4 GHz DEF, finds 5,473 rail ends whose first stack lies more than 3 um in, up to 8.05 um, and the same in the 1.125 GHz grade, which shares the grid (3,302 in the derivative, up to 5.92 um). Commit 1e957e7 gives 5,475, counted before the rail above the keep-out was left out at both of its ends.

Two smaller faults came to light on the way. pdngen takes a strap's offset as the first strap's centre line, so every column had stood 0.3 um west of where the script meant it. And pdngen cuts a strap that meets the 0.5 um spacing of a wide M9 strap to the keep-out's obstruction: a first column flush with the rows that end at the keep-out lost its VDD strap below the keep-out's north edge, and the rows beside the keep-out kept their first VDD stack 6.15 um in.

Change
------

- Every row piece gets a column flush with each of its ends, beside a macro's halo, the keep-out or the core's edge. Ends of pieces in different bands that lie within one column and its spacing (3.2 um) share the column that stands inside both, and an interval column that would crowd an end column gives way to it. Within a piece, gaps wider than the stack pitch are filled.
- A column beside the keep-out keeps 0.6 um from it (``keepout_clearance`` in the grid settings).
- The strap offset is given as the first strap's centre line, so each column stands where the script places it.
- The floorplan check holds every rail end of every row piece to a stack of its net within 3.0 um. The rail just above the keep-out, which no strap can come near, is left out and counted. ``make check-bad`` takes the M2 to M3 vias out of the westmost VDD column and the check fails there:

.. code-block:: text

   FAIL  7277 rail ends have a stack within 3.0 um, farthest 6.92 um (ROW_105_1 VDD west end 2.160 um); 3 on the rail above the keep-out left out; 508 do not (first ROW_105_1 VDD west end 2.160 um: first stack 6.92 um in)

The grades have 31 columns instead of 25 and the derivative 27 instead of 20 (commit 1e957e7 gives 22 by mistake). The derivative's abstract has 27 VDD and 28 VSS pin shapes, the last a VSS shape only 0.78 um tall just above the keep-out, at x = 177.3 um. Every level keeps its outline, floorplan, pins, netlist, slice columns and stack pitch. The spare sites were planned again on the new routed layouts with the same grids (1,092 spares at 29.43 um in the grades, 1,040 at 30.70 um in the derivative's final layout).

Layouts, runs I1 and I2
-----------------------

I1 built all three levels through the ECO round with the end columns but without the keep-out clearance and the offset's centre line in the form above. I2 is the committed grid (commit 1e957e7), built to GDS. Both were judged at the tree stage before routing. For that judgement a script outside the tree ran the static IR solver on each level's tree-stage layout with the instance powers of runs W6 to W8, since the new layouts had no power of their own yet. Its figures are estimates for steering only, and the sign-off runs below replace them.

========================================= ============ ============ ============
Figure                                    1.125 GHz    1.4 GHz      compact
========================================= ============ ============ ============
VDD and VSS drop, W6 to W8 (mV)           3.69, 4.05   7.20, 6.56   4.12, 4.35
VDD and VSS drop, I2 tree stage (mV)      3.95, 3.49   4.91, 4.08   3.37, 4.45
rail ends over 3 um, release 1.7          5,473        5,473        3,302
rail ends over 3 um, I2                   0            0            0
setup after the ECO round, I1 (ps)        +146.2       +116.5       +137.4
setup after the ECO round, I2 (ps)        +139.2       +111.6       +137.4
hold after the ECO round, I2 (ps)         +7.2         +8.4         +9.6
edges over derated capacity, I2           1            3            9
edges over derated capacity, release 1.7  7            11           16
placed cells before the spares, I2        54,766       56,326       54,506
finished DEF (sha256), I2                 08125a87     64de7d97     050296bf
========================================= ============ ============ ============

The derivative's I1 and I2 grids are the same, since none of its row pieces ends at the keep-out. Every edge over the derated capacity has free tracks, and detailed routing ends with no violation.

Sign-off runs
-------------

W9 is the whole sign-off of I2's 1.4 GHz layout with ``--record`` on commit 1e957e7. It ended ``SIGNOFF PASS krakow_thp_1g4: 29 passed`` with 0.62% on VDD and 0.60% on VSS (excerpt in ``w9_signoff_excerpt.txt``):

.. code-block:: text

   pass drop/VDD | 0.62429 % (at most 1), 4.37 mV at clkbuf_leaf_5_core_clk (46.062, 105.03)
   pass drop/VSS | 0.60014 % (at most 1), 4.2 mV at _073464_ (193.833, 68.04)

The worst VDD node is now a clock leaf buffer at the west end of pair 0's north channel, 2.3 um of rail from its first stack, and the worst VSS node lies in the pocket east of pair 2's tile.

V2 and V3, the whole sign-offs of I2's 1.125 GHz and compact layouts on the same commit, passed every other check (IR 0.56% and 0.44%, and 0.56% and 0.60%) and failed the DRC on two markers each, of the one rule that stock blocks never break:

.. code-block:: text

   fail rule/V0.M1.AUX.3 | 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (97.93, 37.12) in krakow_thp, (97.93, 47.11) in krakow_thp; stock blocks have none
   fail rule/V0.M1.AUX.3 | 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (27.29, 87.88) in krakow_thp, (179.47, 36.05) in krakow_thp; stock blocks have none

Each marker lies on a cell pin where the router's via met the pin's M1 with the wrong width, as in release 1.7. The ECO round's marker boxes mirror each of these cells in place (commits d20a19a and 3d97356), and V5, a DRC-only run of the derivative's new layout, passed. V4, a DRC-only run of the 1.125 GHz grade with the two new boxes in place of release 1.7's box, found release 1.7's marker back at (11.67, 89.78), on the cell that its box moves 3 sites, so that box stays. The spare plan is drawn on both grades' ECO databases, so the 1.125 GHz grade's new round moved 55 lines of the grades' site file, and the 1.4 GHz grade's spares and finish ran again. Its layout before the spares is I2's, and W12 signs off the new one. The derivative's plan moved 19 lines.

W10 is the whole sign-off of the 1.125 GHz grade's final layout with ``--record`` on commit d20a19a. W11, the derivative's on commit 3d97356, ended ``SIGNOFF PASS`` too, but our clock check failed on its layout, as it had on V3's without being read then:

.. code-block:: text

   check-clock: FAIL  SRAM offset from aim 35.6 ps (at most 35 ps)

With the new placement the tree builder found no net early enough within 110 um for the SRAMs of pairs 0 and 2, and hung them 42 to 48 ps late at the tree stage. The 1.4 GHz grade had met the same limit in release 1.3 with a reach of 150 um and a BUFx12f tap buffer, on rows 2.16 um apart at one driver, and the derivative now takes those three settings (commit db573cf). Its worst SRAM lands 16.6 ps from its aim. The new tree moved the derivative's cells, so its two marker boxes went. V6, a DRC-only run of the new layout, found one marker again, at (27.29, 87.88) on the same cell, so that box is back (commit 02a70f1), and V7, a DRC-only run of that layout, passed. W12 is the 1.4 GHz grade's whole sign-off on commit 3d97356 and W13 the derivative's on commit 02a70f1, both with ``--record`` (excerpts in ``w10_signoff_excerpt.txt``, ``w11_signoff_excerpt.txt``, ``w12_signoff_excerpt.txt`` and ``w13_signoff_excerpt.txt``).

================================= ============ ============ ============
Figure (sign-off)                 W10          W12          W13
================================= ============ ============ ============
level                             krakow_thp   krakow_thp   krakow_thp
                                               _1g4         _compact
finished DEF (md5)                aee81771     3c9498fb     721790ca
setup at SS, func (ps)            +147.9       +117.0       +145.9
hold at FF (ps)                   +9.0         +5.7         +7.8
setup in shift (ps)               +588.9       +405.9       +578.4
power at the workload, TT (mW)    43.81        49.65        43.94
IR drop, VDD and VSS (%)          0.56, 0.44   0.62, 0.60   0.56, 0.60
IR drop in release 1.7 (%)        0.53, 0.58   1.03, 0.94   0.59, 0.62
placed cells, spares counted      55,925       57,510       55,473
SRAM aim, our clock check (ps)    34.8         21.9         16.4
release 1.7's setup and hold (ps) +145.2, +9.4 +121.8, +5.5 +157.3, +9.9
================================= ============ ============ ============

Every level now drops at most 0.62% on a rail. The worst nodes:

.. code-block:: text

   W10 pass drop/VDD | 0.56386 % (at most 1), 3.95 mV at clkbuf_leaf_5_core_clk (46.062, 106.11)
   W10 pass drop/VSS | 0.44114 % (at most 1), 3.09 mV at _085067_ (93.15, 77.76)
   W12 pass drop/VDD | 0.62429 % (at most 1), 4.37 mV at clkbuf_leaf_5_core_clk (46.062, 105.03)
   W12 pass drop/VSS | 0.60014 % (at most 1), 4.2 mV at _073464_ (193.833, 68.04)
   W13 pass drop/VDD | 0.55743 % (at most 1), 3.9 mV at _073630_ (103.275, 34.29)
   W13 pass drop/VSS | 0.59871 % (at most 1), 4.19 mV at clkbuf_leaf_50_core_clk (63.45, 35.1)

In both grades the worst VDD node is a clock leaf buffer 0.6 um from the west end of pair 0's north channel, beside that end's stack column, and W12's worst VSS node lies in the middle band east of pair 2's tile. The 1.4 GHz grade's VDD drop fell from 7.2 to 4.37 mV. The 1.4 GHz grade's least hold margin is now the FFE input ffe_valid[2] into the capture unit at FF, +5.7 ps (W7: +5.5 ps on a scan hop), and its worst setup path lies in a slice multiplier of pair 1. The derivative draws 43.94 mW at the workload, 0.12 mW more than W11's layout with the earlier tree, and 1.06 mW under its goal.

Every project check passed on the three final layouts: floorplan with every rail end fed within 3 um (farthest 2.35 um in the grades and 1.95 um in the derivative), SLVT 9.8%, 15.8% and 11.8%, clock skew 18.0, 20.5 and 15.8 ps, insertion 276.0, 246.6 and 258.0 ps, SRAM aim 34.8, 21.9 and 16.4 ps (W10, W12 and W13), X after reset, reset entry at both periods, gating, scan shift of 16 chains and spares. The 1.125 GHz grade's worst SRAM lands 0.2 ps inside its 35 ps window, which stays open. ``make check-bad`` passes with its new rail-end case at commit 341bc35 (release run below).

Release run R11
---------------

R11 is the release run of release 1.8, in a clean clone of commit 7807dc2 with the locked limits beside it. ``make finish THREADS=4`` of the three levels side by side gave the DEFs of W10, W12 and W13 (aee81771, 3c9498fb and 721790ca). ``make signoff THREADS=8`` of the 1.4 GHz grade, of the 1.125 GHz grade and of the derivative, one after the other, ran each level's whole sign-off and the project checks:

.. code-block:: text

   SIGNOFF PASS krakow_thp_1g4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS krakow_thp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS krakow_thp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record was compared for all three levels, with setup, hold and power equal to W10, W12 and W13's, and every project check passed. Beside them, on 3 threads, ``make handoff`` built 13 views of each level, and ``make check-bad`` failed:

.. code-block:: text

   python3 scripts/break_layout.py slvt build/flow/final/krakow_thp.def build/checks/bad/slvt.def
   break_layout: fault slvt found nothing to change

Commit 1e957e7, which added the rail-end case, had dropped the SLVT case's condition line, so that case fell through. Commit 341bc35 restores the line and changes nothing else, and ``make check-bad THREADS=3`` in a clean clone of it passed, every check failing on its bad input. The run took 93 minutes (excerpt in ``r11_release_signoff_excerpt.txt``). CI on a fresh clone of 7807dc2 with an empty HOME ended 11 passed, 0 failed in 1,416 s, beside R11.

What was not checked
--------------------

- The drop of the rail just above the keep-out is judged only by the sign-off's IR analysis, since no strap can reach it.
- The tree-stage judgement of I1 and I2 took release 1.7's instance powers, and its script is not kept. Only the sign-off runs' figures are the layouts' own.
- R11's ``make check-bad`` ran at commit 341bc35 in a clean clone of its own, not in the clone of 7807dc2 that ran the sign-offs.
