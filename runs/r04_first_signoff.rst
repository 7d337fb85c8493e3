First whole sign-off runs
=========================

Run F1 (commit 1f06114) was the first whole sign-off of the routed block, in both modes and at every corner. It built the layout from a clean folder with the outline of 212.2 x 141.5 um, which counts every flop at its scan twin's area. Run F2 (commit eeebb5d) followed with the fixes below, and runs F3 and F4 closed the last DRC marker with a scripted ECO round on the routed database.

F1
--

Twenty-four checks passed, among them placement, grid, structure, crossings, equiv, macros, LVS, routing, power, IR, gatesim, coverage and mutants. Setup slack was +92.5 ps at SS and hold +8.1 ps at FF. Five checks failed::

    ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  drc          fail rule/M7.W.3: 5323 of 'M7 horizontal width may not be an even integer
                       multiple of its minimum width' ... stock blocks have none
    FAIL  electrical   nothing fails under the pending row krakow_thp:electrical:port_buffers
    FAIL  slack        nothing fails under the pending row krakow_thp:slack:hold/shift/*
    ERROR record       runs/signoff.csv has no row for krakow_thp

- rtl: every tap register of a slice and every FIFO word has a clock gate of its own, so their unpacked arrays read as memories with several write clocks, which the register check's reader can't map. We declared them as packed arrays (commit fe7752c). The netlist names become one index per array, and the slice column script now splits it into tap and bit (commit eeebb5d).
- drc: the via stacks of the power grid left M7 pads whose width was an even multiple of the minimum width. The flow already carried a cut pitch of 0.13 um (commit b50d1a8) that F1 had not yet used.
- electrical and slack: two open items, the scan_en port buffer and shift-mode hold, had been fixed by the flow, and their rows were removed.
- record: F2 was run with ``--record``.

F2
--

Twenty-seven checks passed, rtl among them, and the record of figures was written to ``runs/signoff.csv``. One check failed::

    FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
                       direction perpendicular to the M1 length' at (71.68, 60.34) in krakow_thp;
                       stock blocks have none

The M7.W.3 markers are gone. The one marker left lies inside an OAI21x1 cell, where the router's M1 patch on the net that the cell drives widens M1 over the cell's own V0. The deck ran on 66 of the 330 windows of the die, so other windows can hold more of the same. It stays open in ``signoff/pending``.

F3 and F4
---------

The ECO round (``make eco``, flow/eco.tcl with the edits in flow/eco/) now runs on every routed block, and the finish stage takes its database. Its own timing repair added 297 hold buffers and left setup at +72.4 ps.

- F3 (commit 99bb8cc): the edit took the wires off the four nets on the pins of the OAI21x1 under the marker and let the router connect them again. The router rebuilt the same M1 patch, and the marker stayed at (71.68, 60.34). All other checks passed, and the verdict was SIGNOFF OPEN on the listed marker.
- F4 (commit ce0b34b): the edit now also moves the cell under a marker into free sites of its row (two sites to the right here, since a repair buffer sat beside it), so that the router meets its pins afresh. The DRC check found no marker outside the classes that stock blocks break, and the only failure left was the pending row of the marker itself::

    FAIL  drc          fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
                       krakow_thp:drc:rule/V0.M1.AUX.3: remove the row

The row was removed, and run F5 repeated the whole sign-off on the same layout. It ended::

    SIGNOFF PASS krakow_thp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared its figures with ``runs/signoff.csv``, which F4 wrote, and all 18 were within their bounds. The project checks passed on the same layout: starting utilization 53.02%, keep-out empty, 4,160 of 4,160 slice registers on their sites, SLVT 2.3%, register skew 23.2 ps and insertion delay 237.8 ps at SS, no unknown control output after reset, and every scan chain shifted.

Figures
-------

================================ ============ ============ ============
Figure                           F1           F2           F4
================================ ============ ============ ============
setup slack, SS (ps)             +92.5        +72.2        +72.4
hold slack, FF (ps)              +8.1         +7.8         +7.7
placed cells                     54,035       53,779       54,076
cell area (um2)                  9,841.9      9,824.0      9,850.0
utilization (%)                  54.7         54.6         54.7
power at the workload (mW)       67.9         67.8         67.8
static IR drop (%)               0.69         0.68         0.68
DRC markers outside stock rules  5,323        1            0
mutants caught, all / control    28/30, 18/20 30/30, 19/20 30/30, 19/20
================================ ============ ============ ============

The IR figure rests on 3 mW for each SRAM, since the macro views carry no power, and is an estimate. The DRC deck ran on a sample of the die's windows (66 of 330 in F1), as the sign-off command does for a die of this size.

Clean checkout
--------------

``make signoff`` on a clean checkout of commit 53acaf4 rebuilt synthesis, layout, ECO round and views from committed files and ran the sign-off command and the project checks. It ended ``SIGNOFF PASS krakow_thp: 28 passed`` (lock not applicable, since that checkout had no lock folder beside it), the record check found all 18 figures within their bounds of F4, and every project check passed.
