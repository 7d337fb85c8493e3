Krakow-THP integration notes
============================

Krakow-THP is delivered as a hard block for the quad-port PHY, one instance per port. These notes give what the top level needs to place, power, clock and time it. The behaviour at the ports is in the Krakow-THP interface.

Release 1.3 adds a 1.4 GHz grade of the same block for the PHY's faster port variant (Krakow-THP plan, Speed grades). Both grades have the same cell name, pins, layers, outline and power pins, and behave alike at the ports, so one abstract fits both. They differ in their timing views, constraints, netlists, parasitics, scan maps and power, which each grade's hand-off gives, and the section Speed grades below lists what differs at the pins. From release 1.4 each grade's layout is that of release 1.3 with spare cells in its fill (runs P2 and M5), every cell of release 1.3 in its place. From release 1.5 it is release 1.4's layout with a metal-only change (section Release 1.5 below), every cell and every base layer of release 1.4 in place. The figures below are read from the views of release 1.5 (runs W1 and W2), which equal those of release 1.4 except where the text says so.

Hand-off views
--------------

``make handoff`` builds every view of both grades' released layouts, from a clean checkout through each layout's finish stage and the grade's metal-only change: the 1.125 GHz grade's into ``build/handoff`` and the 1.4 GHz grade's into ``build/grade_1g4/handoff``. Since release 1.5.1 each file is named for the level that signs off the released layout, the grade's ECO level (``krakow_thp_lock_result`` or ``krakow_thp_1g4_lock_result``), and, where it has one, for its corner or mode, and each Liberty library for its level and corner (``krakow_thp_1g4_lock_result_ss``). Release 1.5 named them for the grade's level (``krakow_thp``, ``krakow_thp_1g4``); their contents are the same but for the Liberty library names. The cell is ``krakow_thp`` in both grades. The table names the 1.125 GHz grade's files by their endings. One view alone is made by naming its file, for example ``make build/handoff/krakow_thp_lock_result.lef``, and ``make handoff-grade GRADE=1g4`` builds one grade's views.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Built from
     - Use at the top level
   * - ``krakow_thp_lock_result.gds``
     - the finished layout, merged with the kit's cell layouts
     - merged into the chip's GDS for DRC, LVS and tape-out
   * - ``krakow_thp_lock_result.lef``
     - the finished database by write_abstract_lef, with shapes merged and the keep-out's reservations taken out
     - placement and routing of the instance, with signal pins on M4 and M5 at the west, north and south edges and supply pins on M9
   * - ``krakow_thp_lock_result_ss.lib``, ``krakow_thp_lock_result_ff.lib``
     - one session per corner, from the functional constraints without their driving cells
     - timing of the ports at SS and FF, with the insertion delay on the clock pins
   * - ``krakow_thp_lock_result.v``, ``krakow_thp_lock_result_power.v``
     - the finished database, without and with supply pins, scan chains stitched
     - flat timing, gate-level simulation and LVS of the top
   * - ``krakow_thp_lock_result.spef``
     - extraction of the finished database
     - flat timing, read for each instance with read_spef -path
   * - ``krakow_thp_lock_result_func.sdc``, ``krakow_thp_lock_result_shift.sdc``
     - the constraints of each mode, written from the finished database with the tree built
     - the block's exceptions and budgets, for timing it alone or flat from its netlist and SPEF
   * - ``krakow_thp_lock_result_scan.txt``
     - a trace of the finished database from each scan input through the SI pins
     - hook-up of the chains to the test controller and the polarity of the patterns
   * - ``krakow_thp_lock_result_columns.tcl``, ``krakow_thp_lock_result_slice_sites.txt``
     - the site map that the slice columns wrote, and a script that places the slice registers on it
     - placing the slice registers again if the block is laid out anew
   * - ``krakow_thp_lock_result_spares.txt``
     - the finished layout's spare cells, written only when our spare check passes on it
     - instance, cell, function, island, site and orientation of each spare, for a metal-only fix, and whether a change has taken it
   * - ``krakow_thp_lock_result_change.txt``
     - the metal-only change of the release against release 1.4's layout
     - the drawn layers that differ and by how many shapes, the spares taken with their pins and nets, the pins moved and the nets routed again

The sign-off command reads the synthesized netlist, the finished DEF and the GDS, and the constraints of both modes from ``constraints/``. It extracts its own parasitics. It reads none of the abstract, the Liberty views, the SPEF, the standalone SDC or the scan map, so the flow checks these itself while it writes them:

- The abstract must carry no obstruction over the keep-out on any layer other than M6 and M7.
- Each standalone SDC is read back in a fresh session without the sign-off helper. Every constraint must find its objects, and the worst setup and hold slack at SS and FF must equal those of the original constraints.
- The scan trace must reach exactly one SI pin from each scan input and each flop, and end on its own scan output.
- The script must place every slice register of the finished database on the site where it already is.

The netlist in the hand-off is written from the finished database, so it holds the clock tree, the repair buffers and the stitched chains, which the synthesized netlist of the sign-off run does not.

Placement at the top
--------------------

- The FFE pins are on the west edge, where the equalizer abuts. The management stream and mgmt_clk are on the north edge. The scan pins are on the south edge, west of the keep-out.
- The 30 x 30 um keep-out at the block's southeast corner is reserved for the port's process and temperature monitor, which the top level places beside the analog front end. No cell of the block is placed there, and only M6 and M7 signal routes of the block may cross it. The signed-off layout has none, so the abstract has no obstruction over the keep-out on any layer. Its outline still covers the corner, since the kit's technology defines no overlap layer to cut it, and the monitor is placed over that part of the outline.
- The block uses M1 to M7 for signals. M8 and M9 carry the block's power mesh, and the top level must not route signals on them over the block. The abstract obstructs only the straps on M8 and M9, so the top level keeps its signals off these layers with a routing blockage over the block.

Power
-----

The block's power pins are its M9 straps, VDD and VSS. The top level's grid joins them from above. At the sign-off workload the block draws 43.7 mW from VDD at TT (runs L2 and P2), of which the sign-off command puts 25.3 mW in the eight SRAMs: the 3 mW that the plan counts for each and 1.3 mW of their Liberty power, most of it leakage, since each SRAM's clock now runs only in the cycles in which it is enabled. Release 1.1 drew 68.3 mW there. The workload is the block's peak, because the four instances of the PHY train together at link-up. Between retrainings the SRAM clocks and most gated registers stop, which the sign-off workload does not measure.

The sign-off limit on static IR drop is 2% of the supply per rail, and that limit covers the drop of the PHY's grid and the block's together. We size the block's own grid for 1% from its M9 straps to the cells, and it drops 0.67% on VDD and on VSS in runs L2 and P2 (0.82% on VDD in release 1.1). The top level keeps the other 1% from its bumps to those straps. Every SRAM is counted at 3 mW, because the macro views carry no power, so every IR figure of the block is an estimate.

Clocks and resets
-----------------

- core_clk (889 ps, or 714 ps in the 1.4 GHz grade) and mgmt_clk (4 ns) are asynchronous. The block's only crossings are its two FIFOs and the reset notices, bounded inside the block to one core_clk period of the grade.
- Both resets are asynchronous at the pins and must be held for the minimum lengths that the interface gives, with both clocks running. The power-up reset holds both together.

The clock insertion delay below is read from the Liberty views of the layout with spares at a transition of 20 ps at the clock pin, rising edge, in ps, and equals that of run L2's views. The top level balances its tree against it.

========= ============ ============ ============ ============
Clock     SS, min      SS, max      FF, min      FF, max
========= ============ ============ ============ ============
core_clk  145.5        228.3        93.8         156.6
mgmt_clk  85.6         95.9         55.7         63.8
========= ============ ============ ============ ============

The minimum of core_clk is at the SRAM clock gates, which clock their macros about 60 ps ahead of the registers on purpose.

Timing at the pins
------------------

Port budgets count from the mean arrival of the clock at the block's registers, so the top level must account for the block's insertion delay, which the Liberty views give. The standalone SDC resolves that reference as a ``-reference_pin``, the clock pin of the register nearest the mean at SS and FF at once. On the layout with spares, as on run L2's, this is ``u_dsp.pair[0].u_slice0.write_enable_q[4]$_DFF_P_/CLK`` for core_clk and ``u_inbound_fifo.storage_q[402]$_DFF_P_/CLK`` for mgmt_clk. With the constraints' driving cell on the clock port, the mean is 230.2 ps (core_clk) and 109.6 ps (mgmt_clk) at SS, and 151.9 ps and 66.7 ps at FF.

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

The scan ports keep a quarter of their clock's period in func, and the functional ports keep their budgets in shift. scan_en is held low by case analysis in func. The resets have no hold check, and their paths to the synchronizers are bounded to one core_clk period of the grade without clock latency. The table gives the 1.125 GHz grade's scan budgets in func; the 1.4 GHz grade's core_clk scan ports have 0 to 178.5 ps.

Scan
----

The block has 16 chains. Chains 0 to 14 are on core_clk and chain 15 on mgmt_clk. scan_en is timed in mode shift at 10 ns on both clocks. The clock gates pass the clock whenever scan_en is high.

Chains 0 to 14 hold 1,001 flops each, chains 3 and 11 one fewer, and chain 15 holds 611. The chains are stitched again by clock leaf after the tree is built, so the order of the flops follows the layout, and the scan map of each release gives it. Every flop drives QN alone, so each one inverts, and every scan output carries the inverted state of its chain's last flop. In the 1.125 GHz grade's layout, as in run L2's, chains 0, 1 and 2 hold two inverters besides, chains 9 and 13 four, and the others none. The scan map gives each chain's ports, length and inversion count, and its flops in shift order with the inversions ahead of each one's state.

Speed grades
------------

What differs at the pins between the grades, from the views of release 1.5 (the layouts of runs W1 and W2). The power is at the sign-off workload at TT, and the IR drop is the worst rail's, both estimates.

========================================== ===================================== =====================================
Figure                                     1.125 GHz (``krakow_thp``)             1.4 GHz (``krakow_thp_1g4``)
========================================== ===================================== =====================================
core_clk in func                           889 ps                                714 ps
core_clk scan ports in func                0 to 222.25 ps                        0 to 178.5 ps
crossings and resets bounded to            889 ps                                714 ps
FFE and management port budgets            as in the table above                 as in the table above
core_clk insertion, SS, min to max         145.5 to 228.3 ps                     150.4 to 241.5 ps
core_clk insertion, FF, min to max         93.8 to 156.6 ps                      98.0 to 160.5 ps
mgmt_clk insertion, SS, min to max         85.6 to 95.9 ps                       91.3 to 99.3 ps
mgmt_clk insertion, FF, min to max         55.7 to 63.8 ps                       59.8 to 66.8 ps
core_clk reference register                ``u_dsp.pair[0].u_slice0.``           ``u_dsp.u_sequencer.``
                                           ``write_enable_q[4]$_DFF_P_/CLK``     ``pass_count_q[2]$_DFFE_PP_/CLK``
core_clk mean arrival, SS and FF           230.2 and 151.9 ps                    245.6 and 156.7 ps
mgmt_clk reference register                ``u_inbound_fifo.``                   ``u_inbound_fifo.``
                                           ``storage_q[402]$_DFF_P_/CLK``        ``storage_q[327]$_DFF_P_/CLK``
mgmt_clk mean arrival, SS and FF           109.6 and 66.7 ps                     112.1 and 69.0 ps
FFE inputs, setup slack at SS (1)          +259.5 ps                             +114.1 ps
FFE inputs, hold slack at FF (1)           +18.1 ps                              +6.6 ps
power at the workload                      43.72 mW                              48.89 mW
static IR drop, VDD and VSS                0.67%                                 0.83% and 0.76%
scan chain inversions beyond the flops     0 to 4 in a chain                     2 to 40 in a chain
========================================== ===================================== =====================================

(1) Our own timer on each grade's extracted layout. The sign-off reads +114.7 ps and +7.3 ps for the 1.4 GHz grade (run W2).

Against the views of release 1.3, the insertion delays and mean arrivals stay within 0.1 ps. In the 1.4 GHz grade other registers came to lie nearest the same mean with release 1.4, and again with release 1.5, whose core_clk reference is now a register of the pass sequencer near the change. Our timer reads the FFE inputs' setup at +114.1 ps on release 1.5's views, against +112.4 ps on release 1.4's and +115.0 ps on M4's.

The insertion delays are read from each grade's Liberty views at a transition of 20 ps at the clock pin, rising edge. The 1.4 GHz grade's FFE inputs keep the 355 ps budget of the equalizer at 714 ps, and they are that grade's tightest path at both corners, so the top level must hold its FFE wiring to the same budget as for the slower grade. The block's grid drops 0.83% in the faster grade, so the top level keeps the other 1% in both grades. The scan chains have the same ports and lengths in both grades, but their order and inversions follow each layout, so the test patterns come from each grade's own scan map.

Spare cells
-----------

From release 1.4 both grades carry 910 spare cells in 35 islands (Krakow-THP plan, Spare cells), with the same instance names and sites in both. The spare map of each grade's hand-off lists them. Every spare input is tied low through a TIELO of its island, every output is open, and the spare flops are outside the scan chains with their clocks tied low. The spares and their tie nets are marked dont-touch in the block's database, and the hand-off netlist holds them as ordinary instances.

A metal-only fix of the block is made by our change stage on the grade's finished database (``make eco-metal CHANGE=NAME`` with a description ``eco/NAME.txt`` for that level) and comes back as new views of the same cell. At the top level such a fix must keep:

- the block's abstract, pins, outline, supply pins and every base layer of its GDS, since the fix moves no cell and the sign-off's frozen check holds base layers, pins and outline to the released layout
- the top's own routing over the block, which may use only M6 and M7 over the keep-out as before, because a fix reroutes only the block's own nets below M8
- the spares of the top itself, if the top has any, apart from the block's, because the block's spares are reachable only inside it
- the scan hook-up, since a spare flop that a fix takes into use takes a chain position in the block and the new scan map gives the chains' lengths and inversions
- the clock insertion figures of the new Liberty views, since a fix can move a flop onto or off a leaf net and reroute clock wires near it
- the new standalone SDC, since a fix can change which register lies nearest the mean clock arrival and with it the port budgets' reference (the 1.4 GHz grade's rehearsal moved the FFE inputs' hold by 0.5 ps that way)

Equivalence at the top should read the fix's hand-off netlist. A register that a fix moves onto a spare keeps its name on the flop that it left, whose inputs are tied, and the spare's instance carries its function, so a name-matched comparison at the top needs the same renaming that the block's change configuration states.

Release 1.5
-----------

Release 1.5 changes the LOCK's answer after an ABORT (Krakow-THP interface, LOCK) in the metal layers alone. The block's cell, pins, outline, supply pins, abstract and every base layer of its GDS are those of release 1.4, and the hand-off's change note lists the drawn layers that differ: M1 to M5 and V1 to V4 in the 1.125 GHz grade, M1 to M4 and V1 to V3 in the 1.4 GHz grade. M6 and above, where the top routes over the keep-out, are unchanged. Nothing changes at the pins. The port budgets, the clock insertion delays and the mean arrivals read the same from release 1.5's views. In the 1.4 GHz grade the register nearest the core_clk mean is now another one at the same mean, so the standalone SDC names another reference pin, and our timer reads the FFE inputs' setup 1.7 ps higher.

The top level must take again:

- the GDS, since the metal masks changed
- the netlists, since six pins of each grade moved to new nets and three or four spares now drive them; equivalence at the top reads the new netlist against the new RTL
- the SPEF, since 12 or 18 nets were routed again
- the change note, for the masks that the change costs
- the Liberty views, whose timing tables moved by hundredths of a picosecond in the 1.125 GHz grade
- the abstract, in which three obstruction rectangles on M4 grew by up to 0.19 um where the change's wires run, with the pins, outline and supply pins unchanged
- the spare map, which now marks the spares that the change took, so that a later fix does not count on them

- the standalone SDC of both modes, whose core_clk reference pin changed in the 1.4 GHz grade

The scan map and the slice columns are the same files as release 1.4's in both grades, and so is the 1.125 GHz grade's SDC. The top keeps the block's spares as before.

Release 1.5.1 keeps release 1.5's change as an ECO of the frozen design (Krakow-THP plan, Release 1.5 change) and changes no view's content but the Liberty library names. The views now carry the ECO levels' names, so the top renames its references to them: ``krakow_thp_lock_result`` for ``krakow_thp`` and ``krakow_thp_1g4_lock_result`` for ``krakow_thp_1g4``, the Liberty libraries included (``krakow_thp_lock_result_ss``). The RTL of the released block, which equivalence at the top reads against the netlist, is the tree's with the ECO's RTL patch applied (``make eco-source`` writes it to ``build/eco_source/lock_result/rtl``); the tree's ``rtl/`` alone is release 1.4's.


Compact derivative
------------------

Release 1.6 adds the compact derivative, level ``krakow_thp_compact``: the released function of release 1.5 laid out again at 1.125 GHz in a smaller outline, for a quad-port PHY that wants the area of its four instances back (Krakow-THP plan, Compact derivative). It behaves at the ports as the released 1.125 GHz block does, has the same cell name, pins, layers and keep-out, and is timed to the same budgets. ``make handoff DERIVATIVE=compact`` builds its views into ``build/compact/handoff``, named for its level (``krakow_thp_compact.lef``, ``krakow_thp_compact_ss.lib`` and so on). They are the released block's views less the change note, since the derivative's function is in its netlist. Its figures below are read from those views and from run W5.

========================================== =========================================== =============================================
Figure                                     Released block (``krakow_thp_lock_result``) Derivative (``krakow_thp_compact``)
========================================== =========================================== =============================================
die                                        212.22 x 141.48 um (30,024.9 um2)           195.21 x 130.14 um (25,404.6 um2)
keep-out                                   30 x 30 um at the southeast corner          30 x 30 um at the southeast corner
FFE pins, west edge, y range               55.500 to 86.028 um                         48.924 to 79.452 um
management pins, north edge, x range       85.644 to 126.540 um                        77.148 to 118.044 um
scan pins, south edge, x range             82.956 to 101.388 um                        74.460 to 92.892 um
pin pitch and layers                       0.576 um, M4 west, M5 north and south       0.576 um, M4 west, M5 north and south
M9 power straps                            25 VDD and 25 VSS                           20 VDD and 21 VSS, at 12.67 um or less
core_clk insertion, SS, min to max         145.5 to 228.3 ps                           138.8 to 215.1 ps
core_clk insertion, FF, min to max         93.8 to 156.6 ps                            86.7 to 142.6 ps
mgmt_clk insertion, SS, min to max         85.6 to 95.9 ps                             90.8 to 98.4 ps
mgmt_clk insertion, FF, min to max         55.7 to 63.8 ps                             60.1 to 65.9 ps
core_clk reference register                ``u_dsp.pair[0].u_slice0.``                 ``u_dsp.pair[0].u_replica.``
                                           ``write_enable_q[4]$_DFF_P_/CLK``           ``g_coefficient[16].value_q[10]$_DFF_P_/CLK``
core_clk mean arrival, SS and FF           230.2 and 151.9 ps                          212.6 and 138.4 ps
mgmt_clk reference register                ``u_inbound_fifo.``                         ``u_inbound_fifo.``
                                           ``storage_q[402]$_DFF_P_/CLK``              ``storage_q[54]$_DFF_P_/CLK``
mgmt_clk mean arrival, SS and FF           109.6 and 66.7 ps                           110.6 and 68.4 ps
FFE inputs, setup at SS and hold at FF (1) +259.5 and +18.1 ps                         +262.4 and +17.3 ps
spare cells                                910 in 35 islands                           1,040 in 40 islands
========================================== =========================================== =============================================

(1) Our own timer on the extracted layout.

The pin positions are read from the finished DEFs, in um from the die's lower left corner. The port budgets are those of the table under Timing at the pins, counted from the derivative's own reference registers. A top level that takes the derivative instead of the released block must change:

- the footprint and placement: the outline is 17.01 um narrower and 11.34 um lower, and the keep-out stays 30 x 30 um at the southeast corner
- its wires to the pins, which stand on the same edges in the same order at the same pitch, but 6.6 um lower on the west edge and 8.5 um further west on the north and south edges
- its power grid's connection to the block, whose M9 straps stand at other positions and a closer pitch (the abstract gives them)
- its clock tree balance, since the core_clk insertion is 6.7 to 13.2 ps shorter at SS and the mgmt_clk insertion up to 5.2 ps longer
- every view, since the netlist, SPEF, Liberty, standalone SDC (other reference pins), scan map (another order and inversions in the chains) and spare map (40 islands) are the derivative's own

The behaviour at the ports, the resets and their lengths, the scan ports and modes, the layers over the keep-out and the 1% IR budget of the block do not change.
