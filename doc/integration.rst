Krakow-THP integration notes
============================

Krakow-THP is delivered as a hard block for the quad-port PHY, one instance per port. These notes give what the top level needs to place, power, clock and time it. The behaviour at the ports is in the Krakow-THP interface.

Views
-----

======================== =====================================================================
View                     Use
======================== =====================================================================
GDS                      the routed block, merged with the kit's cells
LEF abstract             pins on their edges, obstructions on M1 to M7, supply pins on M9
Liberty, SS and FF       timing views written one corner a session from the signed-off layout
netlist                  the signed-off netlist, scan chains stitched
SPEF                     parasitics of the signed-off layout
SDC                      the constraints of modes func and shift
placement script         the slice columns, with the site map it writes
======================== =====================================================================

The make targets that build them are listed in the README.

Placement at the top
--------------------

- The FFE pins are on the west edge, where the equalizer abuts. The management stream and mgmt_clk are on the north edge. The scan pins are on the south edge, west of the keep-out.
- The 30 x 30 um keep-out at the block's southeast corner is reserved for the port's process and temperature monitor, which the top level places beside the analog front end. The block leaves it empty on every layer except for M6 and M7 signal routes, so the top may route over it on M6 and M7 only.
- The block uses M1 to M7 for signals. M8 and M9 carry the block's power mesh, and the top level must not route signals on them over the block.

Power
-----

The block's power pins are its M9 straps, VDD and VSS. The top level's grid joins them from above. The sign-off limit on static IR drop is 2% of the supply per rail, and that limit covers the drop of the PHY's grid and the block's together. We size the block's own grid for 1% from its M9 straps to the cells, so that the top level has the other 1% from its bumps to those straps. Every SRAM is counted at 3 mW, because the macro views carry no power, so every IR figure of the block is an estimate.

Clocks and resets
-----------------

- core_clk (889 ps) and mgmt_clk (4 ns) are asynchronous. The block's only crossings are its two FIFOs and the reset notices, bounded inside the block to one core_clk period.
- Both resets are asynchronous at the pins and must be held for the minimum lengths that the interface gives, with both clocks running. The power-up reset holds both together.
- Port budgets count from the mean arrival of the clock at the block's registers. The top level must account for the block's clock insertion delay, which the Liberty views give.

Scan
----

The block has 16 chains. Chains 0 to 14 are on core_clk and chain 15 on mgmt_clk. scan_en is timed in mode shift at 10 ns on both clocks. The clock gates pass the clock whenever scan_en is high. The chain lengths and each chain's inversion count are in the scan map that the flow writes.
