Krakow-THP release 1.0
======================

Release 1.0 delivers Krakow-THP, the Tomlinson-Harashima precoder convergence engine of one 10GBASE-T PHY port, as a hard block closed flat in ASAP7 at 889 ps with eight 256x64 SRAMs and 24 taps per pair. The release commit is 14d2754. Run R1, ``make signoff`` in a clean clone of it with the locked limits beside it, rebuilt the layout of run G2 (commit 487ae61) to the same DEF and ended ``SIGNOFF PASS krakow_thp: 29 passed``. Every project check passed on the same layout, and ``make handoff`` in that clone built every view. Continuous integration on a fresh clone of the same commit ended with 5 passed and 0 failed in 6.4 minutes.

Views delivered
---------------

``make handoff`` builds the views from a clean checkout into ``build/handoff``. The Krakow-THP integration notes give the command for each, what the top level does with it and the figures at the block's pins.

- ``krakow_thp.gds``: the routed block merged with the kit's cells.
- ``krakow_thp.lef``: the abstract, with pins on their edges, obstructions on M1 to M9 where the block has shapes, none over the keep-out, and the supply pins on M9.
- ``krakow_thp_ss.lib``, ``krakow_thp_ff.lib``: timing views, one session a corner, from constraints without a driving cell.
- ``krakow_thp.v``, ``krakow_thp_power.v``: the signed-off netlist without and with supply pins.
- ``krakow_thp.spef``: parasitics of the signed-off layout.
- ``krakow_thp_func.sdc``, ``krakow_thp_shift.sdc``: standalone constraints with the port budgets resolved against reference registers.
- ``krakow_thp_columns.tcl``, ``krakow_thp_slice_sites.txt``: the slice column script and its site map.
- ``krakow_thp_scan.txt``: the scan map, with each chain's order, length and inversions.

Targets against the release run
-------------------------------

=================================== ======================== =====================
Target                              Limit                    Run R1
=================================== ======================== =====================
setup at SS, func                   889 ps                   +120.4 ps
hold, worst corner                  0                        +8.0 ps (FF)
shift mode, setup and hold          10 ns                    +570 ps, +8.0 ps
placed cells                        about 50,000, at most    50,376
                                    100,000
die area                            at most 30,025 um2       30,024.9 um2
static IR drop, worst rail          2%                       0.77% (estimate)
SLVT share                          at most 28%              4.3%
power at the workload, TT           none                     68.2 mW
pass cycles per tap                 at most 1,025            1,024
line and branch coverage            90%                      98.5%, 98.3%
mutants caught, all and control     85%, 70%                 100%, 95%
=================================== ======================== =====================

The README gives the full table, with the project's own checks.

Checks that ran
---------------

- The sign-off command, whole: lock, placement, size, structure, grid, design, crossings, equivalence, LVS, macros, coverage, parasitics, electrical, slack, corners, bench, RTL, routing, power, exceptions, constrained paths, clocks, SDC, IR, gate-level simulation, DRC, mutants and goals passed. Frozen views, antenna, rebuilt views, levels and faults had nothing to judge. The lock matched, and the record found every main figure within its tolerance of ``runs/signoff.csv``.
- The project checks on the same layout: floorplan (outline, utilization, keep-out, pins, macros, supply layers, scan chains, slice sites), SLVT share, clock tree (skew, insertion delay, SRAM aim), X after reset and scan shift.
- The hand-off checks that ``make handoff`` makes: no obstruction over the keep-out in the abstract, the standalone constraints read back alone with the same worst slack, the scan map traced through the SI pins, and the slice script placing every register on its own site.
- Continuous integration (``.ci/run``, which calls ``make ci``) on a fresh clone with an empty home folder.

Checks that did not run, or ran in part
---------------------------------------

- The DRC deck checks 66 of the die's 330 windows, and 22 rule classes that stock blocks break too are not judged.
- ASAP7 has no antenna rules and no LVS deck here: LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs as black boxes, and extracted no device.
- Equivalence holds scan_en at 0 and leaves the scan outputs out.
- Power takes its activity from a run without cell delays, so glitch power is left out, and the SRAMs count 3 mW each. IR drop is static, fed at the M9 pins.
- Paths through the SRAMs are timed on their typical view at every corner, with a wider derate.
- The sign-off command reads none of the abstract, the Liberty views, the SPEF, the standalone constraints or the scan map. Only the hand-off checks above cover them.
- No tap count other than 24 was laid out or signed off.

Known weaknesses
----------------

- Global routing leaves 19 gcell edges over the derated capacity where the power stacks cross the rows. Detailed routing ends clean.
- LOCK on a channel with large first post-cursors can pass verification one or two samples late with a lagging seed, or unseeded (Krakow-THP interface, LOCK).
- Control mutant 96 changes nothing at the ports, and its survival rests on reading the RTL.
- At 28 taps the bench run lock fails on a scenario assumption. The other runs pass.
- The abstract's outline covers the keep-out corner, and it obstructs only the block's own straps on M8 and M9, so the top level keeps its signals off those layers over the block.
