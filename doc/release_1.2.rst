Krakow-THP release 1.2
======================

Release 1.2 brings the block's power at the sign-off workload from 68.3 mW to 43.7 mW, under the goal of at most 45.0 mW that the sign-off limits now hold. The workload (bench run workload: LOCK, three training passes, export, a data-mode capture and three data passes) is the block's peak, because the four instances of the quad-port PHY train together at link-up. The function, the ports, the packets, the outline, the floorplan, the slice columns and the power grid of release 1.1 stay. Run L2, the whole sign-off of commit caaf1a2, ended ``SIGNOFF PASS krakow_thp: 28 passed`` and wrote the record, and every project check passed on the same layout. Release 1.2 is commit 2579aee. Run R3, ``make finish``, ``make signoff`` and ``make handoff`` in a clean clone of that commit with the locked limits beside it, rebuilt the same layout (the same DEF as L2) and ended ``SIGNOFF PASS krakow_thp: 29 passed``, the lock and record checks included, with every project check and the hand-off passing.

The cause
---------

The sign-off's power figure is the Liberty power of every instance plus the 3 mW that the requirements count for each SRAM. In release 1.1, 25.2 mW of the 68.3 mW was the SRAMs' own Liberty power, because the macro's Liberty charges 1.345 pJ on each rising and falling clock edge whether or not it is enabled, and every SRAM took every core_clk edge, while CE is high in 1.3% of cycles on a capture SRAM and 0.5% on a rebuilt one. Run record Power at the workload gives the power by class and by unit, and the estimate of each change before the RTL changed.

The change
----------

- Each SRAM wrapper clocks its macro through a clock gate opened by the macro's CE. The gate's test enable is tied low, because the SRAM holds no scan state.
- Each error unit's sample, formed error and applied copy take a gate opened by their load enable, since each loads once in a slot.
- Each slice's stage 0 multiplicand and Booth digits take a gate opened by ``valid_q``, at exactly the edges at which they loaded before. The tap read register stays ungated, because it serves the tap read port while the slice is idle.

The Krakow-THP plan (Power) states the gates, the SRAM gate's enable timing against the SRAM clock, which runs 60 ps ahead of the registers, its hold, shift, reset and mode changes, and what stays clocked between retrainings. The change was reviewed before the RTL, and its six findings are in the Krakow-THP design review (Review of the power change). The one rated high was the basis of the power figure, which the plan now states: the 24 mW allowance of the SRAMs stays, and only their Liberty power moves with the clock.

In the layout, the clock tree stage joins each SRAM gate to the tree net that brings its macro pin nearest the aim, timing each choice with the gate joined. The gate is an ICGx5 in SLVT at the macro's clock pin, and a tree net more than 30 um away feeds it through a tap buffer beside the net's driver, so that the long branches do not load the tree. The ECO round repairs setup to 125 ps and hold to 10 ps, swaps the cells on the worst path of the outbound FIFO's crossing to SLVT, and moves or mirrors the cells under the DRC markers of the first layout (run record Power at the workload, Layout).

Tests and runs
--------------

- The testbench and the reference model are those of release 1.1, held in the lock, unchanged. All ten bench runs pass at ``TAPS`` = 24, 28, 32 and 40 in the event-driven simulator and at 24 in Verilator, and the RTL is bit-exact against the model in every run.
- Coverage is 98.5% of lines and 98.3% of branches. Mutants: 29 of 30 caught and 19 of 20 control mutants (96.7% and 95.0%). Two mutants of the draw lie in the changed registers and wrapper (the error unit's applied copy and an SRAM's write enable), and the bench caught both. Mutant 30 and control mutant 98 survive as in release 1.1, outside the new logic.
- The final netlist's equivalence to the synthesized one, the RTL check, gate-level simulation, LVS and DRC pass in run L2.
- Run K1, the whole sign-off of release 1.1's design under the new limits, failed on the power goal alone at 68.26 mW. Run L1, the first gated layout, met the goal at 43.71 mW and failed on DRC and the record, with setup below release 1.1's (run record Power at the workload).
- Run L2: ``SIGNOFF PASS krakow_thp: 28 passed``, power 43.72 mW, the record renewed with ``--record`` (excerpt in ``runs/l2_signoff_excerpt.txt``).
- Run R3 (release run, clean clone of 2579aee): ``SIGNOFF PASS krakow_thp: 29 passed``, figures equal to L2's (excerpt in ``runs/r3_release_signoff_excerpt.txt``).
- CI on a fresh clone of 2579aee with an empty HOME: 5 passed, 0 failed in 11.5 minutes. Its equivalence step proved the synthesized netlist equal to the RTL, and the sign-off's equiv and RTL checks prove the final netlist equal to both.

Power by class
--------------

================================== ==================== ====================
Class                              Run K1 (release 1.1) Run L2 (release 1.2)
================================== ==================== ====================
SRAM allowance, 3 mW each          24.00 mW             24.00 mW
SRAM Liberty                       25.21 mW             1.25 mW
flops clocked > 90% of cycles      4.43 mW              3.07 mW
flops clocked 10% to 90% of cycles 3.54 mW              4.52 mW
flops clocked < 10% of cycles      0.73 mW              0.74 mW
clock tree                         4.88 mW              4.72 mW
clock gates                        0.29 mW              0.34 mW
other logic                        5.18 mW              5.07 mW
total                              68.26 mW             43.72 mW
================================== ==================== ====================

Figures against release 1.1
---------------------------

=================================== ========================= ===================== =====================
Figure                              Limit                     Run H2 (release 1.1)  Run L2 (release 1.2)
=================================== ========================= ===================== =====================
power at the workload, TT           at most 45.0 mW           68.3 mW               43.7 mW
setup at SS, func                   889 ps                    +149.1 ps             +158.4 ps
hold, worst corner                  0                         +8.7 ps (FF)          +9.9 ps (FF)
shift mode, setup and hold          10 ns                     +577 ps, +8.7 ps      +589 ps, +9.9 ps
cells at synthesis                                            50,798                50,284
placed cells                        about 50,000, at most     55,965                54,893
                                    100,000
die area                            at most 30,025 um2        30,024.9 um2          30,024.9 um2
starting utilization                at most 56% (our check)   54.90%                54.76%
static IR drop, worst rail          2%                        0.82% (estimate)      0.67% (estimate)
SLVT share                          at most 28%               9.5%                  9.5%
core_clk skew, insertion, SS        30 ps, 300 ps             19.2 ps, 255.2 ps     19.5 ps, 258.8 ps
SRAM clock from its aim             within 35 ps              25.1 ps               28.3 ps
routed wire length                                            388,812 um            374,291 um
line and branch coverage            90%                       98.5%, 98.3%          98.5%, 98.3%
mutants caught, all and control     85%, 70%                  93.3%, 95.0%          96.7%, 95.0%
=================================== ========================= ===================== =====================

At the pins nothing changed but the power, the IR drop and the timing figures: the abstract's pins keep their layers and positions, and the port budgets are the same. The Krakow-THP integration notes give the new insertion delays, reference registers and chain inversions. ``make handoff`` rebuilt every view.

Known weaknesses
----------------

- The power while the engine waits between retrainings is not measured, since the locked workload does not cover it. The training generators, the capture unit's sample registers, the slices' tap read registers, the FIFO pointers, the staging registers of the packet and command units and the clock tree above every gate stay clocked then.
- The SRAMs' power and timing come from the macro's typical Liberty view and the 3 mW allowance, so power, IR and the SRAM paths are estimates.
- The SRAM gate joins the tree at one of a few nets near its macro, and one SRAM lands 28.3 ps from its aim, within the 35 ps window but nearer its edge than in release 1.1.
- Global routing leaves 7 gcell edges over the derated capacity. Detailed routing ends clean.
- Mutant 30 and control mutant 98 change nothing at the ports, and their survival rests on reading the RTL.
- The lock class, the unseeded lock on strong post-cursors and the ABORT race at LOCK's end are as release 1.1 states them, with the class's correction for pre-cursors.
- The sign-off DRC deck checks 66 of the die's 330 windows. The abstract's outline covers the keep-out corner.

Release 1.1 stays buildable at its commit, e99cc95, signed off under the limits of its time, and its note is Krakow-THP release 1.1.
