Krakow-THP release 1.6
======================

Release 1.6 adds the compact derivative of the released block, level ``krakow_thp_compact``. It is release 1.5's function at 1.125 GHz, laid out again in a 3:2 die of 195.21 x 130.14 um (25,404.6 um2), 15% smaller than the released 212.22 x 141.48 um, because the quad-port PHY carries four instances of the engine. The function, ports and their edges, targets, modes, keep-out, layers, SLVT budget, scan and spare plan are those of the released block, and the sign-off limits are those of ``krakow_thp`` with a die area of at most 25,850 um2. The released block, its RTL, layouts and levels are unchanged.

Run W5, the derivative's whole sign-off with ``--record`` on commit c329792, ended ``SIGNOFF PASS krakow_thp_compact: 29 passed``, and every project check passed on the same layout (run record Compact derivative).

The release commit is 2b5c82a. Run R9 ran in a clean clone of it with the locked limits beside it. ``make finish`` gave the derivative's DEF 485ba0e0, the one that W5 signed off, and the grades' DEFs of release 1.5.1 (ec68e3b4 and 10dfc0d2, then 3ab2daa1 and 8ee8d228). ``make signoff`` of the derivative and of each grade, one after the other, ended:

================================ ===================== ============= ============ ============ ===============
Level                            Verdict               Setup, SS     Hold, FF     Power, TT    IR, VDD and VSS
================================ ===================== ============= ============ ============ ===============
``krakow_thp_compact``           SIGNOFF PASS, 30      +155.6 ps     +9.5 ps      44.24 mW     0.70%, 0.79%
``krakow_thp_lock_result``       SIGNOFF PASS, 30      +158.8 ps     +9.8 ps      43.72 mW     0.67%, 0.67%
``krakow_thp``                   SIGNOFF PASS, 30      +158.8 ps     +9.8 ps      43.72 mW     0.67%, 0.67%
``krakow_thp_1g4_lock_result``   SIGNOFF PASS, 30      +114.7 ps     +7.3 ps      48.89 mW     0.83%, 0.76%
``krakow_thp_1g4``               SIGNOFF PASS, 30      +115.1 ps     +7.8 ps      48.89 mW     0.83%, 0.76%
================================ ===================== ============= ============ ============ ===============

The record was compared for all five levels, and every project check passed on each layout and on the released function. In the same clone ``make handoff`` built 13 views of the derivative, equal to those of W5's layout but for the GDS's time stamps, and 14 of each grade, ``make check-bad`` passed with its new case of the released floorplan against the derivative's bounds, and ``make bench-base`` and ``make gatesim-base`` of both grades failed bench run lock on the frozen design as they must. CI on a fresh clone of 2b5c82a with an empty HOME ended 11 passed, 0 failed in 1,122 s (excerpt in ``runs/r9_release_signoff_excerpt.txt``).

Outline and floorplan
---------------------

The outline follows from the plan's formula at 65%. The patched copy's netlist at 889 ps has 9,581.3 um2 of cells with scan flops counted and the SRAMs 5,617.9 um2, which gives a core of 24,158 um2 with the keep-out. The core takes 466 rows, the even count next to the formula's 467, because with the 2.16 um margin only an even count makes the die exactly 3:2. It is 190.890 x 125.820 um, and the cells, spares and SRAMs fill 66.03% of it less the keep-out at the start.

In the released floorplan each pair's two slices stood side by side between its SRAM tile and the die's centre line, in two bands of columns 22.7 um high. The smaller die leaves 17.0 um between a north SRAM's halo and the centre line. The SRAMs keep their orientation, since turning them would bring their M4 pins onto an edge along M4's direction, and the tiles move to the corners of the core instead:

- pairs 0 and 1 in the northwest and southwest corners, pair 2 in the northeast corner and pair 3 on the south edge against the keep-out, each tile's two SRAMs 17.28 um apart with their pins facing the channel
- each pair's two slices stacked beside its tile on the side of the vertical centre line, 28.08 x 49.68 um, with the released column geometry (bit k of every tap in the row beside bit k of the slice adder, two rows a bit) and both tap bands facing the gap between the slices
- the capture unit, error units, replicas, sequencer and renormalizer in the strip of about 27 um across the middle of the die, and the packet units and FIFOs between the north stacks
- the pins on the same edges and in the same order as before, between the tiles

The south edge holds two tiles and two stacks with 1.13 um to spare. The power grid's stack pitch follows from the cells' 96 mW over the rows' 16,587 um2, 12.67 um against the released block's 14.86 um. On a 7 by 5 grid of spare islands 17 centres fell into a tile or the keep-out and some sites lay 33.3 um from a spare, so the derivative takes 8 by 5 islands, 1,040 spares in all, at most 30.64 um from any site.

Trials at placement and global route
------------------------------------

=============================================== ======================================= =======================================
                                                Run C1                                   Run C2
=============================================== ======================================= =======================================
outline                                         467 rows, 195.642 x 130.410 um           466 rows, 195.210 x 130.140 um
stack pitch, spare islands                      13.67 um from the core, 7 by 5           12.67 um from the rows, 8 by 5
setup at placement (flow)                       +136.9 ps                                +130.1 ps
edges over the derated capacity after repair    17, on the power stacks in the slices    8, on power stacks
setup and hold after routing (flow)             +140.9 and +9.7 ps                       +139.7 and +9.5 ps
detailed route                                  no violation                             no violation
=============================================== ======================================= =======================================

C1 placed and routed cleanly on the first corner floorplan, with setup better than the released layout's at the same stage. The unit map showed each pair's slices, replica and error logic round its stack and the capture and lock search in the middle strip. Its 17 edges over capacity were each one track over the capacity derated by a quarter, where a power stack crosses a tap band, as in the released block. The review of the plan found that C1's outline was 1.50021 wide over high, that its stack pitch assumed rails over the whole core, and that its spare grid missed the 32 um bound beside the north tiles, which C2 changed. C2 ran to GDS with 8 edges left over the derated capacity, each with free tracks, and detailed routing ended clean.

Worst paths
-----------

On C2's finished layout with its extraction (``make path-classes DERIVATIVE=compact``) the worst setup path of each class at SS is:

============== ==============================================================================
Class          Worst path and slack
============== ==============================================================================
lock search    +150.1 ps, pair 0's correlator ``corr_next_q[0]`` into its ``phase_q[0]``
replica loop   +159.4 ps, pair 3's ``term_q[0]`` into ``newest_q[15]``
error unit     +160.5 ps, pair 3's accumulator into the error's ``difference_q[24]``
slice datapath +163.9 ps, pair 2's product carry into ``product_q[39]``
renormalizer   +167.2 ps, the tap read into ``remainder_q[17]``
sequencer      +178.9 ps
packets        +213.3 ps
crossings      +226.8 ps
capture        +249.1 ps
============== ==============================================================================

No port, SRAM pin or SRAM staging path comes within 300 ps of its limit, so the longer way from a tile's channel into its stack shows in no class. The sign-off reads setup +155.6 ps at SS on the same lock search path, hold +9.5 ps at FF on a scan hop into pair 2's first regressor flop, and +584.0 ps of setup in mode shift. No path needed work beyond the flow's own repair and ECO round.

Power and IR
------------

============================================== =================== ===================
Class at the workload, TT (make power-classes) 1.125 GHz grade     compact
============================================== =================== ===================
SRAM allowance and Liberty                     25.25 mW            25.25 mW
flops clocked in more than 90% of cycles       3.07 mW             3.07 mW
flops clocked in 10% to 90% of cycles          4.52 mW             4.49 mW
flops clocked in less than 10% of cycles       0.74 mW             0.75 mW
clock tree                                     4.72 mW             5.23 mW
clock gates                                    0.34 mW             0.35 mW
other logic                                    5.07 mW             5.10 mW
spare cells                                    0.00 mW             0.00 mW
total                                          43.72 mW            44.24 mW
static IR drop, VDD and VSS (estimates)        0.67% and 0.67%     0.70% and 0.79%
============================================== =================== ===================

The derivative's power differs from the grade's in the clock tree, and by at most 0.03 mW in every other class. The tree has the same 876 buffers, but the builder took 518 BUFx12f against 416 for the denser sinks and reached a register skew of 12.9 ps against 19.5 ps. The IR drop rises with nearly the same power over a smaller grid and stays under the block's 1%. Every SRAM counts 3 mW, so both figures are estimates.

What is open
------------

- Global routing leaves 8 edges over the derated capacity, each one track over on a power stack with free tracks left, so detailed routing starts with that excess and ends clean, as in both released grades.
- The power at the workload leaves 0.76 mW under the goal of 45.0 mW, against 1.28 mW in the released block.
- The derivative's spare sites, slice site map, scan order and reference registers are its own, so a metal-only change or test pattern made for the released block does not serve it.
- The open items of release 1.5.1 that concern the function (A2, A5, mutants 30 and 98, no MTBF, idle power not measured, SRAM estimates) hold for the derivative too.
