Compact derivative
==================

The compact derivative lays release 1.5's function out again at 1.125 GHz in an outline for 65% starting utilization (Krakow-THP plan, Compact derivative). Its netlist is the patched copy's, synthesized at 889 ps (50,345 cells), and its layout is built by the same flow with the settings of ``flow/settings/compact``. This record gives the floorplan trials and the sign-off runs.

First outline, run C1
---------------------

The formula gave a core of 191.322 x 126.090 um (467 rows) and a die of 195.642 x 130.410 um, at 65.1% to start. Between an SRAM halo and the centre line the height left 17.0 um in the north and 18.8 um in the south, against the 22.7 um of a slice's two bands, so the tiles went to the core's corners and each pair's two slices into a stack beside its tile (Krakow-THP plan, Compact derivative). The column script placed the 4,160 slice registers on the first try, and the placer raised the target density of 0.5 to the uniform 0.54.

At placement setup stood at +136.9 ps by the flow's estimate, against +131.4 ps for the released layout at the same stage, with 52,394 placed cells. The unit map showed each pair's slices, replica and error logic gathered round its stack and the capture, lock search and sequencer in the middle strip, as planned. The route stage then ran through, because its global route found no overflow that stops it:

.. code-block:: text

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Setup read +140.9 ps and hold +9.7 ps after routing. The 17 edges lay on the gcells that the power stacks at 59.1, 71.5 and 127.5 um cross inside the slice stacks, each one track over the capacity derated by a quarter, with free tracks left. This is the cause that the released block's 7 edges have (run record Closure of congestion, hold buffers and cell count). The review of the plan then found three faults that touch this layout (Krakow-THP design review, C1 to C3): 17 of the 35 spare island centres of a 7 by 5 grid fall into a tile or the keep-out, and the spare planner found no island within 32 um of the sites beside the north tiles (33.29 um) and had no answer for the island in the keep-out; 467 rows give an aspect of 1.50021; and the stack pitch took the whole power over the whole core, though the rails cover only the rows.

Second outline, run C2
----------------------

C2 changed what the review found and nothing else:

- the core takes 466 rows and 3,535 sites, a die of 195.210 x 130.140 um (25,404.6 um2), exactly 3:2, at 65.39% to start
- the stack pitch follows from the cells' 96 mW over the rows' 16,587 um2, 12.67 um
- 8 by 5 spare islands, with the planner moving a centre clear of every halo and the keep-out

The floorplan moved by 0.43 um in x on the east side and the stack pitch by about 1 um, and the flow ran to GDS. Global routing left 10 edges over the derated capacity and 8 after repair, half of them on the power stacks in the middle strip and in tile 2's channel rather than in the slice stacks, and detailed routing ended with no violation. The spare planner measured 30.64 um at most.

=========================== ============ ============ ============
Figure (flow's estimate)    C1           C2           released
=========================== ============ ============ ============
die (um2)                   25,513.7     25,404.6     30,024.9
setup at placement (ps)     +136.9       +130.1       +131.4
setup after routing (ps)    +140.9       +139.7       +135.5
hold after routing (ps)     +9.7         +9.5         +6.2
edges over derated capacity 17           8            7
setup after the ECO round   n/a          +150.1       n/a
placed cells at finish      n/a          56,292       55,501
=========================== ============ ============ ============

The worst setup path of each class at SS on C2's finished layout with its extraction (``make path-classes DERIVATIVE=compact``): lock search +150.1 ps, replica loop +159.4 ps, error unit +160.5 ps, slice datapath +163.9 ps, renormalizer +167.2 ps, sequencer +178.9 ps, packets +213.3 ps, crossings +226.8 ps and capture +249.1 ps. No port, SRAM pin or SRAM staging path lies within 300 ps of its limit, so the longer read path from the channel into the stacks costs nothing that shows, and no path needed closure work beyond the flow's own repair.

Sign-off runs C3 and W5
-----------------------

C3 was the whole sign-off of C2's layout on commit c329792. It passed 29 checks and failed the record alone, which had no row for the new level, as expected:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for krakow_thp_compact: run once with --record, and commit it
   SIGNOFF FAIL krakow_thp_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

W5 ran the same sign-off with ``--record`` on the same commit and layout and ended ``SIGNOFF PASS krakow_thp_compact: 29 passed``, with the level's 16 rows written to ``runs/signoff.csv`` (excerpt in ``w5_signoff_excerpt.txt``). Its figures equal C3's:

======================================== ==================== ====================
Figure (sign-off)                        W5, derivative       W3, released block
======================================== ==================== ====================
setup, func, SS                          +155.6 ps            +158.8 ps
hold, func and shift, FF                 +9.5 ps              +9.8 ps
setup, shift, SS                         +584.0 ps            +589.1 ps
power at the workload, TT                44.24 mW             43.72 mW
static IR drop, VDD and VSS              0.70% and 0.79%      0.67% and 0.67%
die area                                 25,404.6 um2         30,024.9 um2
wire length                              367,354 um           376,418 um
mutants, all and control                 96.7% and 95.0%      96.7% and 95.0%
======================================== ==================== ====================

The worst setup path is the lock search's correlator into its phase register in pair 0 (``u_training.corr_next_q[0]`` to ``phase_q[0]``), and the worst hold a scan hop from the outbound FIFO into pair 2's first regressor flop at FF. The frozen check of the spare stage found no cell moved, and the project checks passed on the same layout: our floorplan check (66.03% to start with the spares, 4,160 slice registers on their sites), SLVT 8.3%, register skew 12.9 ps, insertion 236.2 ps, the SRAM clocks within 21.9 ps of their aim, X after reset, reset entry, gating, scan shift through all 16 chains and the spares at 30.64 um at most.

The power is 0.52 mW above the released block's, almost all in the clock tree (5.23 against 4.72 mW, ``make power-classes``). The tree has the same 876 buffers, but the builder took 518 BUFx12f against 416 and fewer BUFx8 and BUFx4 for the denser sinks, and it reached a register skew of 12.9 ps against 19.5 ps. The logic, flops and SRAMs draw what the released block's do within 0.05 mW. The IR drop rises with the same power over a smaller grid, and stays under the block's share of 1%.

The floorplan check first failed on the finished layout with ``keep-out holds 1 supply shapes (VSS M9)``. The power grid had placed a small VSS stack at (173.0, 30.04 to 30.82) um for the rails of the first two rows above the keep-out, and our check drew special wires half their width past their end points, as for regular wires, which put the stack's M9 0.26 um into the keep-out. The GDS, which the merge writes from the same DEF, draws the stack flush from 30.04 um, and so do the power grid's own column straps, which end at 30.47 um. Our check now reads special wires with flush ends unless a point gives its extension. It still fails on every bad layout of ``make check-bad``, and it passes on the released layouts of both grades as before.

Release run R9
--------------

R9 built the derivative and both grades in a clean clone of release commit 2b5c82a with the locked limits beside it, with 4 threads for the layouts and 8 for the sign-offs. The derivative's finished DEF came out as W5's (485ba0e0, with the spares' base DEF 862adb16), and the grades' DEFs as release 1.5.1's. ``make signoff DERIVATIVE=compact`` ended ``SIGNOFF PASS krakow_thp_compact: 30 passed`` with the record compared (18 of 18 items), and ``make signoff`` of each grade then passed its ECO level and its frozen level with 30 checks each. Every project check passed, ``make handoff DERIVATIVE=compact`` built 13 views, equal to those of the working copy's layout but for the GDS's time stamps, and ``make check-bad`` passed (excerpt in ``r9_release_signoff_excerpt.txt``). CI on a fresh clone of the same commit ended 11 passed, 0 failed in 1,122 s, its derivative step taking about 3.5 minutes.

What stays open: the 8 edges over the derated capacity, which detailed routing cleared without a violation, and the power at the workload, 44.24 mW, which leaves 0.76 mW under the goal of 45.0 mW against 1.28 mW for the released block.
