Project checks on bad inputs and on the first routed layout
===========================================================

The project's own checks cover the targets of the plan that the sign-off command does not measure. Each is a make target that prints what it checked with its figures and fails on a miss or when it cannot run. We ran every check once on a copy with one known fault (``make check-bad``) and once on the development run of the layout flow, which holds the current RTL at ``TAPS`` = 24 through placement, clock tree, routing and finish (57,391 placed cells).

=========================== ================================================= ====================================================
Target                      Bad input and the finding it gave                 Real design
=========================== ================================================= ====================================================
check-floorplan             cell moved into the keep-out: holds 1 cells       fails: starting utilization 57.32 %
                            ffe_valid[0] on the north edge: 1 misplaced       pins, keep-out, tiles, supply layers pass
                            western SRAM turned: pins face west/west          16 chains, 982 to 983 flops, spread 0.10 %
                            scan input cut: chain 3 reaches 0 scan inputs     24 synchronizers in order
                            slice register one site off: 4159 of 4160         4160 of 4160 slice registers on their sites
                            VDD strap on M4: straps on M3 to M7: 1
check-floorplan-final       (the script and faults of check-floorplan)        fails on utilization alone; 15 M6 and M7 shapes
                                                                              cross the keep-out
check-slvt                  a third of the LVT cells renamed: SLVT 35.0 %     passes: SLVT 2.4 % (1,403 of 57,391)
check-clock                 the placed database, no tree: skew 10,209 ps      fails: skew 53.8 ps, insertion delay 291.6 ps
check-xprop                 out_last_q without its reset: 9 unknown samples   passes on the RTL and the synthesized netlist,
                                                                              117 outbound words
check-scan                  SI of one flop of chain 3 tied low: 90 of 200     passes: every chain, no wrong bit
                            bits wrong
=========================== ================================================= ====================================================

Two checks fail on the real design, and both are findings for the layout.

Utilization
-----------

The outline is sized from the cell area of the synthesized netlist, 8,280.8 um2, which gives 53.05 %. The flops are swapped for their scan twins afterwards in the same stage, so the floorplan holds 9,400.0 um2 of cells (taps left out) and starts at 57.32 %::

    check-floorplan: floorplan cells 9400.0 um2, SRAMs 5617.9 um2, 4520 taps left out, core 26973.4 um2 less 775.1 um2 of keep-out
    check-floorplan: FAIL  starting utilization 57.32 % (53 % within half a point)

The outline has to be derived from the cell area after the swap. The check passed on no real layout yet.

Clock skew
----------

The register tree meets both targets. The SRAM clock pins are each driven by a buffer of their own from the nearest leaf, and they arrive about 40 ps behind the registers::

    check-clock: route.odb, SPEF route.spef, corner ss
    check-clock: registers  14741  latency  237.8 to  252.8 ps, skew  15.0 ps
    check-clock: SRAMs          8  latency  285.1 to  291.6 ps
    check-clock: FAIL  skew 53.8 ps (at most 30 ps)
    check-clock: pass  insertion delay 291.6 ps (at most 300 ps)

========== ========================= ========================= ==================
Database   Registers (ps)            SRAMs (ps)                Skew, insertion
========== ========================= ========================= ==================
cts        259.4 to 272.5            305.6 to 321.8            62.4, 321.8
route      237.8 to 252.8            285.1 to 291.6            53.8, 291.6
========== ========================= ========================= ==================

The SRAMs are leaves of core_clk like the registers, so the check counts them. Clock gate pins are inner nodes of the tree and are left out.

How the checks run
------------------

The layout checks read DEF text in Python, with cell sizes and pin shapes from the kit's LEF. The clock check times the saved database in a layout session with the flow's libraries, corners and constraints at SS alone, on the routed parasitics where they exist. The two simulations run in the four-state simulator. The kit ships cell models for RVT only, so the LVT and SLVT models are renamed copies made at run time, with every register output delayed by 10 ps. Without that delay a flop behind more clock buffers than its neighbour could take the neighbour's new value in the same time step. Physical cells are empty modules and the SRAM is our own model. Verilator with cells from Liberty was not needed.

Not checked yet
---------------

- The flow writes no scan map, so the scan bench takes each chain's length and inversion count from the layout it simulates (chains 8 to 14 hold two or four inverters). A map at ``build/flow/scan_map.txt``, one line ``chain N length L inversions M`` a chain, is compared when it exists.
- The committed site map ``flow/slice_sites.txt`` does not exist yet. These runs used the map of the same layout run, and CI fails until the copy is committed.
- Signal layers are left to the sign-off routing check. The plan's clock layers are not checked: the routed clock nets hold 5,354 um on M2 and 6,304 um on M3 beside 9,545 um on M4 to M7.
