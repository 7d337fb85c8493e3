Krakow-THP integration notes
============================

Krakow-THP is delivered as a hard block for the quad-port PHY, one instance per port. These notes give what the top level needs to place, power, clock and time it. The behaviour at the ports is in the Krakow-THP interface.

The block comes in two speed grades, 1.125 GHz (level ``krakow_thp``) and 1.4 GHz (level ``krakow_thp_1g4``) for the PHY's faster port variant (Krakow-THP plan, Speed grades), and as a compact derivative at 1.125 GHz (level ``krakow_thp_compact``), which has a section of its own below. The two grades have the same cell name, pins, layers, outline and power pins, and behave alike at the ports, so the top level places either grade in the same footprint. They differ in their timing views, constraints, netlists, parasitics, scan maps and power, which each grade's hand-off gives, and the section Speed grades below lists what differs at the pins. In release 1.8 every level is laid out again from the same RTL and netlists on a new power grid, and the figures below are read from release 1.8's views and finished layouts. Power, IR drop and the sign-off's slack come from the whole sign-off runs W10 (1.125 GHz), W12 (1.4 GHz) and W13 (compact derivative).

Hand-off views
--------------

``make handoff`` builds every view of both grades' finished layouts from a clean checkout, the 1.125 GHz grade's into ``build/handoff`` and the 1.4 GHz grade's into ``build/grade_1g4/handoff``. ``make handoff DERIVATIVE=compact`` builds the derivative's views into ``build/compact/handoff``, and ``make handoff-grade GRADE=1g4`` builds one grade's views alone. One view is made by naming its file, for example ``make build/handoff/krakow_thp.lef``.

Every level has the same 13 views. Each file is named for its level and, where it has one, for its corner or mode, and each Liberty library for its level and corner (``krakow_thp_1g4_ss``). The cell is ``krakow_thp`` in all three levels. The table names the 1.125 GHz grade's files, and the other levels' files end the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Built from
     - Use at the top level
   * - ``krakow_thp.gds``
     - the finished layout, merged with the kit's cell layouts
     - merged into the chip's GDS for DRC, LVS and tape-out
   * - ``krakow_thp.lef``
     - the finished database by write_abstract_lef, with shapes merged and the keep-out's reservations taken out
     - placement and routing of the instance, with signal pins on M4 and M5 at the west, north and south edges and supply pins on M9
   * - ``krakow_thp_ss.lib``, ``krakow_thp_ff.lib``
     - one session per corner, from the functional constraints without their driving cells
     - timing of the ports at SS and FF, with the insertion delay on the clock pins
   * - ``krakow_thp.v``, ``krakow_thp_power.v``
     - the finished database, without and with supply pins, scan chains stitched
     - flat timing, gate-level simulation and LVS of the top
   * - ``krakow_thp.spef``
     - extraction of the finished database
     - flat timing, read for each instance with read_spef -path
   * - ``krakow_thp_func.sdc``, ``krakow_thp_shift.sdc``
     - the constraints of each mode, written from the finished database with the tree built
     - the block's exceptions and budgets, for timing it alone or flat from its netlist and SPEF
   * - ``krakow_thp_scan.txt``
     - a trace of the finished database from each scan input through the SI pins
     - hook-up of the chains to the test controller and the polarity of the patterns
   * - ``krakow_thp_columns.tcl``, ``krakow_thp_slice_sites.txt``
     - the site map that the slice columns wrote, and a script that places the slice registers on it
     - placing the slice registers again if the block is laid out anew
   * - ``krakow_thp_spares.txt``
     - the finished layout's spare cells, written only when our spare check passes on it
     - instance, cell, function, island, site and orientation of each spare, for a metal-only fix

The sign-off command reads the synthesized netlist, the finished DEF and the GDS, and the constraints of both modes from ``constraints/``. It extracts its own parasitics. It reads none of the abstract, the Liberty views, the SPEF, the standalone SDC or the scan map, so the flow checks these itself while it writes them:

- The abstract must carry no obstruction over the keep-out on any layer other than M6 and M7.
- Each standalone SDC is read back in a fresh session without the sign-off helper. Every constraint must find its objects, and the worst setup and hold slack at SS and FF must equal those of the original constraints.
- The scan trace must reach exactly one SI pin from each scan input and each flop, and end on its own scan output.
- The script must place every slice register of the finished database on the site where it already is.

The netlist in the hand-off is written from the finished database, so it holds the clock tree, the repair buffers, the spare cells and the stitched chains, which the synthesized netlist of the sign-off run does not.

Placement at the top
--------------------

- The FFE pins are on the west edge, where the equalizer abuts, with core_clk and core_rst_n just north of them. The management stream and mgmt_clk are on the north edge. The scan pins are on the south edge, west of the keep-out.
- The 30 x 30 um keep-out at the block's southeast corner is reserved for the port's process and temperature monitor, which the top level places beside the analog front end. No cell of the block is placed there, and only M6 and M7 signal routes of the block may cross it. The signed-off layouts have none, so the abstract has no obstruction over the keep-out on any layer. Its outline still covers the corner, since the kit's technology defines no overlap layer to cut it, and the monitor is placed over that part of the outline.
- The block uses M1 to M7 for signals. M8 and M9 carry the block's power mesh, and the top level must not route signals on them over the block. The abstract obstructs only the straps on M8 and M9, so the top level keeps its signals off these layers with a routing blockage over the block.

Power
-----

The block's power pins are its M9 straps, VDD and VSS, 31 of each in both grades and 27 VDD and 28 VSS in the derivative. The grid has a stack column flush with each end of every row piece and fills the gaps between them up to the stack pitch, so the straps of a rail stand 3.70 to 13.08 um apart in the grades and 3.34 to 12.32 um apart in the derivative. The abstract gives their positions. One of the derivative's VSS pins is a stack only 0.78 um tall just above the keep-out, 2.39 um from the next VSS strap. The top level's grid joins the straps from above.

At the sign-off workload at TT the block draws the power in the table below from VDD. The sign-off command puts 25.3 mW of it in the eight SRAMs, which is the 3 mW that the plan counts for each and 1.3 mW of their Liberty power, most of it leakage, since each SRAM's clock runs only in the cycles in which it is enabled. The workload is the block's peak, because the four instances of the PHY train together at link-up. Between retrainings the SRAM clocks and most gated registers stop, which the sign-off workload does not measure.

The requirements limit the static IR drop to 2% of the supply per rail, and that limit covers the drop of the PHY's grid and the block's together. The block holds 1% per rail from its M9 straps to the cells in every level, which its sign-off limit checks, and the top level keeps the other 1% from its bumps to the straps. Every SRAM is counted at 3 mW, because the macro views carry no power, so every power and IR figure of the block is an estimate.

============================================ ==== ====================== ================ ===============
Level                                        Run  Power at the workload  IR drop, VDD     IR drop, VSS
============================================ ==== ====================== ================ ===============
1.125 GHz grade (``krakow_thp``)             W10  43.81 mW               0.56%            0.44%
1.4 GHz grade (``krakow_thp_1g4``)           W12  49.65 mW               0.62%            0.60%
compact derivative (``krakow_thp_compact``)  W13  43.94 mW               0.56%            0.60%
============================================ ==== ====================== ================ ===============

Clocks and resets
-----------------

- core_clk (889 ps, or 714 ps in the 1.4 GHz grade) and mgmt_clk (4 ns) are asynchronous. The block's only crossings are its two FIFOs and the reset notices, bounded inside the block to one core_clk period of the grade.
- Both resets are asynchronous at the pins and must be held for the minimum lengths that the interface gives, with both clocks running. The power-up reset holds both together.

The Liberty views carry the clock insertion delay on the clock pins, and the top level balances its tree against that of the level it takes. The tables under Speed grades and Compact derivative give each level's delays, read at a transition of 20 ps at the clock pin, rising edge. The minimum of core_clk is at the SRAM clock gates, which clock their macros about 60 ps ahead of the registers on purpose.

Timing at the pins
------------------

Port budgets count from the mean arrival of the clock at the block's registers, so the top level must account for the block's insertion delay, which the Liberty views give. The standalone SDC resolves that reference as a ``-reference_pin``, the clock pin of the register nearest the mean at SS and FF at once, with the constraints' driving cell on the clock port. The tables under Speed grades and Compact derivative name each level's reference registers and give their mean arrivals.

================================================================ ========== ======= ============= ==============
Ports                                                            Clock      Mode    Input, ps     Output, ps
================================================================ ========== ======= ============= ==============
ffe_sample, ffe_valid                                            core_clk   both    0 to 355
mgmt_in_data, mgmt_in_valid, mgmt_in_last, mgmt_out_ready        mgmt_clk   both    0 to 1,800
mgmt_in_ready, mgmt_out_data, mgmt_out_valid, mgmt_out_last      mgmt_clk   both                  0 to 1,800
scan_in[0] to [14], scan_out[0] to [14]                          core_clk   func    0 to 222.25   0 to 222.25
scan_in[15], scan_out[15]                                        mgmt_clk   func    0 to 1,000    0 to 1,000
scan_in, scan_out                                                its chain  shift   0 to 2,500    0 to 2,500
scan_en                                                          both       shift   0 to 2,500
core_rst_n, mgmt_rst_n                                           own clock  both    0
================================================================ ========== ======= ============= ==============

The scan ports keep a quarter of their clock's period in func, and the functional ports keep their budgets in shift. scan_en is held low by case analysis in func. The resets have no hold check, and their paths to the synchronizers are bounded to one core_clk period of the grade without clock latency. The table gives the 1.125 GHz grade's scan budgets in func, and the 1.4 GHz grade's core_clk scan ports have 0 to 178.5 ps.

Scan
----

The block has 16 chains. Chains 0 to 14 are on core_clk and chain 15 on mgmt_clk. scan_en is timed in mode shift at 10 ns on both clocks. The clock gates pass the clock whenever scan_en is high.

Chains 0 to 14 hold 1,001 flops each, chain 7 one fewer, and chain 15 holds 611, in every level. The chains are stitched again by clock leaf after the tree is built, so the order of the flops follows the layout, and each level's scan map gives it. Every flop drives QN alone, so each one inverts, and every scan output carries the inverted state of its chain's last flop. In the 1.125 GHz grade, chains 0, 1 and 8 hold 2 inverters each besides, and the others none. The scan map gives each chain's ports, length and inversion count, and its flops in shift order with the inversions ahead of each one's state.

Speed grades
------------

The table gives what differs at the pins between the grades, read from release 1.8's views.

======================================= =================================== ================================
Figure                                  1.125 GHz (``krakow_thp``)          1.4 GHz (``krakow_thp_1g4``)
======================================= =================================== ================================
core_clk in func                        889 ps                              714 ps
core_clk scan ports in func             0 to 222.25 ps                      0 to 178.5 ps
crossings and resets bounded to         889 ps                              714 ps
FFE and management port budgets         as in the table above               as in the table above
core_clk insertion, SS, min to max      174.8 to 243.6 ps                   141.8 to 218.4 ps
core_clk insertion, FF, min to max      116.3 to 164.2 ps                   95.3 to 151.3 ps
mgmt_clk insertion, SS, min to max      86.6 to 95.7 ps                     88.6 to 100.5 ps
mgmt_clk insertion, FF, min to max      56.8 to 63.1 ps                     57.9 to 67.5 ps
core_clk reference register             ``u_dsp.pair[3].u_slice1.``         ``u_dsp.pair[1].u_replica.``
                                        ``regressor_q[6][11]$_DFF_P_/CLK``  ``older_q[9][1]$_DFF_P_/CLK``
core_clk mean arrival, SS and FF        247.4 and 160.3 ps                  220.6 and 146.0 ps
mgmt_clk reference register             ``u_inbound_fifo.``                 ``u_mgmt_link.``
                                        ``storage_q[438]$_DFF_P_/CLK``      ``out_data_q[17]$_DFFE_PP_/CLK``
mgmt_clk mean arrival, SS and FF        103.8 and 64.4 ps                   109.6 and 67.4 ps
FFE inputs, setup slack at SS (1)       +242.9 ps                           +131.9 ps
FFE inputs, hold slack at FF (1)        +18.9 ps                            +5.1 ps
worst setup at SS, sign-off             +147.9 ps (run W10)                 +117.0 ps (run W12)
worst hold at FF, sign-off              +9.0 ps (run W10)                   +5.7 ps (run W12)
scan chain inversions beyond the flops  0 to 2 in a chain                   2 to 16 in a chain
======================================= =================================== ================================

(1) Written by the hand-off's constraints step from our own timer on each level's finished layout with its extraction and the hand-off's functional constraints, whose reference registers are chosen at SS and FF together. ``make path-classes``, which reads the tree's constraints at SS alone, reads the FFE setup 0.5 ps higher in the 1.4 GHz grade.

The 1.4 GHz grade's FFE inputs keep the 355 ps budget of the equalizer at 714 ps, so the top level must hold its FFE wiring to the same budget as for the slower grade. The scan chains have the same ports and lengths in both grades, but their order and inversions follow each layout, so the test patterns come from each grade's own scan map.

Spare cells
-----------

Both grades carry 1,092 spare cells in 42 islands on a grid of 7 by 6, with the same instance names and sites in both, and the compact derivative carries 1,040 in 40 islands on a grid of 8 by 5 (Krakow-THP plan, Spare cells). The spare map of each level's hand-off lists them. Every spare input is tied low through a TIELO of its island, every output is open, and the spare flops are outside the scan chains with their clocks tied low. The spares and their tie nets are marked dont-touch in the block's database, and the hand-off netlist holds them as ordinary instances.

A metal-only fix of the block comes back as new views of the same cell, made by the change stage brought back into the build with a description for the level's netlist. The stage stays in the tree outside the build and runs at commit 2b5c82a (release 1.6), and its descriptions name the nets and gates of release 1.4's layouts, so a change of the current layouts needs a description of its own (Krakow-THP plan, Metal-only changes). At the top level such a fix must keep:

- the block's abstract, pins, outline, supply pins and every base layer of its GDS, since the fix moves no cell and the change's sign-off holds base layers, pins and outline to the released layout
- the top's own routing over the block, which may use only M6 and M7 over the keep-out as before, because a fix reroutes only the block's own nets below M8
- the spares of the top itself, if the top has any, apart from the block's, because the block's spares are reachable only inside it
- the scan hook-up, since a spare flop that a fix takes into use takes a chain position in the block and the new scan map gives the chains' lengths and inversions
- the clock insertion figures of the new Liberty views, since a fix can move a flop onto or off a leaf net and reroute clock wires near it
- the new standalone SDC, since a fix can change which register lies nearest the mean clock arrival and with it the port budgets' reference

Equivalence at the top should read the fix's hand-off netlist. A register that a fix moves onto a spare keeps its name on the flop that it left, whose inputs are tied, and the spare's instance carries its function, so a name-matched comparison at the top needs the same renaming that the block's change configuration states.

Compact derivative
------------------

The compact derivative, level ``krakow_thp_compact``, is the block's function laid out at 1.125 GHz in a smaller outline, for a quad-port PHY that wants the area of its four instances back (Krakow-THP plan, Compact derivative). It behaves at the ports as the 1.125 GHz grade does, has the same cell name, pins, layers and keep-out, and is timed to the same budgets. ``make handoff DERIVATIVE=compact`` builds its 13 views into ``build/compact/handoff``, named for its level (``krakow_thp_compact.lef``, ``krakow_thp_compact_ss.lib`` and so on). Its figures below are read from those views and its finished DEF, and the sign-off slack from run W13.

=========================================== ============================================ ===========================================
Figure                                      1.125 GHz grade (``krakow_thp``)             Derivative (``krakow_thp_compact``)
=========================================== ============================================ ===========================================
die                                         212.22 x 141.48 um (30,024.9 um2)            195.21 x 130.14 um (25,404.6 um2)
keep-out                                    30 x 30 um at the southeast corner           30 x 30 um at the southeast corner
west edge pins, y range                     55.500 to 86.028 um                          48.924 to 79.452 um
management pins, north edge, x range        85.644 to 126.540 um                         77.148 to 118.044 um
scan pins, south edge, x range              82.956 to 101.388 um                         74.460 to 92.892 um
pin pitch and layers                        0.576 um, M4 west, M5 north and south        0.576 um, M4 west, M5 north and south
M9 power straps                             31 VDD and 31 VSS                            27 VDD and 28 VSS
M9 strap spacing on each rail               3.70 to 13.08 um                             3.34 to 12.32 um (1)
core_clk insertion, SS, min to max          174.8 to 243.6 ps                            150.0 to 232.3 ps
core_clk insertion, FF, min to max          116.3 to 164.2 ps                            96.6 to 153.1 ps
mgmt_clk insertion, SS, min to max          86.6 to 95.7 ps                              94.8 to 103.4 ps
mgmt_clk insertion, FF, min to max          56.8 to 63.1 ps                              62.1 to 68.9 ps
core_clk reference register                 ``u_dsp.pair[3].u_slice1.``                  ``u_dsp.pair[2].u_slice0.``
                                            ``regressor_q[6][11]$_DFF_P_/CLK``           ``regressor_q[7][6]$_DFF_P_/CLK``
core_clk mean arrival, SS and FF            247.4 and 160.3 ps                           230.4 and 148.4 ps
mgmt_clk reference register                 ``u_inbound_fifo.``                          ``u_inbound_fifo.``
                                            ``storage_q[438]$_DFF_P_/CLK``               ``storage_q[434]$_DFF_P_/CLK``
mgmt_clk mean arrival, SS and FF            103.8 and 64.4 ps                            114.0 and 70.8 ps
FFE inputs, setup at SS and hold at FF (2)  +242.9 and +18.9 ps                          +234.0 and +16.3 ps
worst setup at SS and hold at FF, sign-off  +147.9 and +9.0 ps (run W10)                 +145.9 and +7.8 ps (run W13)
scan chain inversions beyond the flops      0 to 2 in a chain                            0 to 28 in a chain
spare cells                                 1,092 in 42 islands                          1,040 in 40 islands
=========================================== ============================================ ===========================================

(1) Apart from the derivative's short VSS stack above the keep-out (Power above).

(2) Our own timer on the extracted layout, as under Speed grades.

The pin positions are read from the finished DEFs, in um from the die's lower left corner. The strap spacing is between neighbouring straps of one rail, centre to centre. The port budgets are those of the table under Timing at the pins, counted from the derivative's own reference registers. A top level that takes the derivative instead of the 1.125 GHz grade must change:

- the footprint and placement, since the outline is 17.01 um narrower and 11.34 um lower, and the keep-out stays 30 x 30 um at the southeast corner
- its wires to the pins, which stand on the same edges in the same order at the same pitch, but 6.6 um lower on the west edge and 8.5 um further west on the north and south edges
- its power grid's connection to the block, whose 27 VDD and 28 VSS straps stand at other positions and a closer spacing (the abstract gives them)
- its clock tree balance, since the core_clk insertion is 11.1 to 24.8 ps shorter and the mgmt_clk insertion 5.3 to 8.1 ps longer at SS and FF
- every view, since the netlist, SPEF, Liberty, standalone SDC (other reference registers), scan map (another order and inversions in the chains) and spare map (40 islands) are the derivative's own

The behaviour at the ports, the resets and their lengths, the scan ports and modes, the layers over the keep-out and the block's 1% share of the IR limit do not change.

Release 1.8
-----------

Nothing changes at the signal pins or in behaviour. The cell, signal pin names and positions, port budgets, outline, keep-out and layers of every level are those of release 1.7, and so are the RTL and the synthesized netlists. The power grid now has a stack column flush with each end of every row piece, beside an SRAM halo, the keep-out or the core's edge, so the M9 straps move and grow in number, to 31 VDD and 31 VSS in each grade instead of 25 of each, and to 27 VDD and 28 VSS in the derivative instead of 20 and 21. The top level's grid connection must therefore be taken again from the new abstract. The top level keeps 1% of the IR limit in every level again (Power above).

Every level is laid out again, so a top level that used release 1.7's views must take again:

- the GDS and the abstract
- the netlists and the SPEF, since the clock trees, repair buffers and routing follow the new layouts
- the Liberty views, for the new insertion delays of its clock tree balance
- the standalone SDC of both modes, whose reference registers changed for both clocks in every level
- the scan map, whose chains keep their ports and lengths while their order and inversions follow the new layouts, so the test patterns are generated again
- the spare map, whose sites were planned again on the new layouts with the same instance names, cells and islands, so that 210 of the grades' 1,092 spares moved by up to 7.7 um and 321 of the derivative's 1,040 by up to 5.5 um

The slice site map and its placement script are the same as release 1.7's, and the slice registers stand on the same sites. A top level that took release 1.7's views needs no change in behaviour.
