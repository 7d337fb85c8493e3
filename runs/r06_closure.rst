Closure of congestion, hold buffers and cell count
==================================================

Run F5 signed off with 54,076 placed cells against 50,859 at synthesis, and its layout, rebuilt, left 118 gcell edges over the derated capacity after the global router's repair (the run table had 251 from F5's own log, which the rebuild does not reproduce). Its placement left bands of about 20 um along the west and east edges nearly empty while the middle of the core reached 71% density. We traced both to their causes on the layout of F5 (rebuilt from a clean checkout of 53acaf4, which gave the same sign-off figures), tried each fix through global routing, and kept those that paid. Run G2, on the layout of commit 487ae61, is the whole sign-off of the result: ``SIGNOFF PASS krakow_thp: 28 passed`` (excerpt in ``g2_signoff_excerpt.txt``), with every project check passing on the same layout.

Where the cells came from
-------------------------

We counted the cells that layout added by the step that added them and by the pins at the end of their chains (``make cell-groups``). On F5, hold buffers were 4,957 of the 7,300 cells added after synthesis. Of those, 3,120 sat on scan hops (QN to SI), and every one of them on a hop between two flops of different clock leaves: the 8,324 hops inside one leaf needed none. The chains were stitched by location before the clock tree existed, so 6,972 hops crossed leaves. Most of the rest served the SRAM write paths (capture and gather lanes into the SRAM data pins through one inverter) and shift registers across clock gates.

- Scan hops: the chains are stitched again once the tree stands, with the flops of each leaf in one run and the leaves in snake order by their centroids. Hops across leaves fell to about 770. Chain lengths and the synchronizer rule are kept.
- SRAM writes: the SRAM clock pins were aimed 20 ps ahead of the registers, which the tree gave within a few picoseconds, and their inputs need 50 ps of hold. Setup into the SRAM pins had 392 ps to spare at SS, so the aim is now 60 ps ahead. At 60 um reach two SRAMs of pair 2 found no tree net early enough and landed 30 ps late, so the reach is 90 um.
- The scan_en tree is 357 buffers and inverters for 15,623 SE pins, about 44 pins each, sized by repair to the slew limit less 10%. It serves shift mode and stays. The "about 700" of the timing record was an estimate that counted other repair buffers.

================================ ========== ==========
Cells added after synthesis      F5         G2 layout
================================ ========== ==========
hold buffers                     4,957      870
  ending at a scan SI pin        3,618      337
  ending at logic                1,079      295
  ending at a register D pin     229        213
  ending at an SRAM input        28         18
  ending at a scan SE pin        8          9
repair buffers                   1,413      1,674
  of them in the scan_en tree    348        337
clock tree and SRAM clock        730        877
remapped cells                   39         162
port and slew buffers            172        166
================================ ========== ==========

A buffer counts once for each kind of pin that its chain reaches, so the kinds add up to a little more than the total. The clock tree and the repair buffers grew with the wider placement and the setup margin below.

Why the edges stayed empty and the middle congested
---------------------------------------------------

The cells take about 38% of the core that the SRAMs and the keep-out leave, and global placement aimed at a density of 0.65, so it packed them into 60% of the core around the centre of their connections. The density is now 0.5.

The overflow was not where the cells were densest. Every edge over capacity was horizontal, and the congestion report placed them in the slice columns, whose nets are short: a tap's QN into its mux cell 1.3 um away. Each slice held 27 columns in three bands of nine, one row a bit, so the mux and write-back wiring of bit k of nine columns had to pass through one row. A wider column pitch (trial d) made it worse, since the wires only got longer. Dealing the columns to the bands in turn (trial e) halved the overflow but cost 20 ps of setup. Fixing no columns at all (trial l, only a measurement, since the requirements fix them) left 2 edges.

The slices now have two bands, with two rows a bit: the 13 regressor columns of 16 bits beside the SRAMs, and the 12 tap columns and the accumulator of 24 bits towards the centre. Bit k of every tap still shares one row pair. The bands fill the height between the SRAM halo and the centre line once the gap under the halo is 1.08 um instead of 2.16 um.

The 19 edges that stay over the derated capacity after repair all lie on gcells that a power stack crosses: these make up 28% of the die's width and hold all 19. The stacks' pads take horizontal tracks on M2 to M6 where they cross the rails. Each of these edges is one track over the derated capacity, with free tracks left, and detailed routing ends with no violation. Removing them needs the stacks moved off the busiest rows or narrower pads below M7, which is a change to the power grid with its own DRC and IR round, and we left it.

The placement changes cost setup through longer wires, so timing repair now keeps 70 ps of setup slack in hand at placement, after the tree and after global routing. SLVT rose from 2.3% to 4.3% of the cells.

Trials
------

Each trial ran from the floorplan through detailed routing with 4 threads, on the flow of its row plus the changes named. Edges are the gcell edges over the derated capacity at the first global route and after repair. Slack is the flow's own at SS after routing.

=== ============================================== =========== ======== ====== =========== ======
Run Change                                         Edges       WNS (ps) Hold   Wire (um)   Cells
=== ============================================== =========== ======== ====== =========== ======
F5  layout of F5, rebuilt                          170 / 118   +61.6    +7.9   332,386     53,695
a   chains by leaf, SRAM aim 60 ps, density 0.5    131 / 85    +72.0    +10.3  370,505     50,438
d   a, column pitch 3.24 um                        185 / 121   +62.1    +9.9   377,240     50,241
e   a, columns dealt to the bands in turn          52 / 41     +52.6    +9.9   379,874     50,132
l   a, no slice columns (measurement)              2 / 2       +70.8    +9.0   353,606     50,725
m   a, tap columns only, two rows a bit (meas.)    11 / 13     +80.0    +8.2   n/a         50,008
n   e, setup margin 70 ps                          56 / 38     +112.7   +8.5   382,256     50,676
p   a, two bands, two rows a bit, margin 70 ps     20 / 17     +130.8   +8.1   364,729     50,524
G   p, SRAM reach 90 um                            23 / 19     +107.1   +8.0   364,473     50,278
=== ============================================== =========== ======== ====== =========== ======

Also tried and dropped: the placer judging congestion with the router's derated capacity (no change, kept because it is the capacity the router will have), a routability target of 0.7 in global placement (no change in a, e or p), and cell padding of two sites (legalization failed beside the fixed columns). The setup slack of the flow moves by about 20 ps between runs that differ only in placement, so only differences beyond that were read as effects.

Before and after
----------------

The sign-off figures come from the sign-off command's own extraction on F5 and G2.

================================== ============ ============
Figure                             F5           G2
================================== ============ ============
edges over capacity, first route   170          23
edges over capacity, after repair  118          19
routed wire length                 332,386 um   364,473 um
setup WNS at SS (sign-off)         +72.4 ps     +120.4 ps
hold WNS (sign-off)                +7.7 ps      +8.0 ps
shift mode setup and hold          +589, +7.7   +570, +8.0
placed cells (sign-off)            54,076       50,376
cell area                          9,850 um2    9,581 um2
power at the workload, TT          67.8 mW      68.2 mW
IR drop, worst rail (estimate)     0.68%        0.77%
SLVT share                         2.3%         4.3%
hold buffers                       4,957        870
cell density, west and east 10 um  6% and 0%    27% and 21%
================================== ============ ============

The wire grew by 10% with the wider placement, the price of using the edge bands.

.. image:: images/r06_f5_place_units.png

Placement of F5 by unit.

.. image:: images/r06_final_place_units.png

Placement of G2 by unit.

.. image:: images/r06_f5_congestion.png

Edges over capacity after repair on F5.

.. image:: images/r06_final_congestion.png

Edges over capacity after repair on G2.

What failed or went unchecked
-----------------------------

- The goal of no gcell edge over the derated capacity is not met: 19 edges stay, all at power stacks, as above.
- Run G1, the first whole sign-off of this layout, failed because the bench then set the design's tap count by a parameter override, which the sign-off command rejects and which netlists do not take. The design now takes its default from a macro that the bench shares.
- At ``TAPS`` = 28 the bench run lock fails: the scenario expects pair 3's unseeded lock to be still searching after 6,000 cycles, and at 28 taps it has locked. The other runs pass at 28. Layout and sign-off are at 24 only.
- Trials a to p ran with the flow's parasitics estimate only; none went through sign-off.
