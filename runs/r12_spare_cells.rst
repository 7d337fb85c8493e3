Spare cells
===========

Release 1.4 puts 35 islands of spare cells into the routed layouts of release 1.3 in both grades and adds a stage for metal-only changes (Krakow-THP plan, Spare cells). This record gives the runs that decided the mix, the tie wiring and the proofs of a changed layout, and the figures of the layouts with spares against release 1.3. Every layout was built with 4 threads and every sign-off run with 8.

Entry into the routed layouts
-----------------------------

The spare stage reads the ECO round's database, whose DEF is the release 1.3 DEF in both grades (md5 97c28b8a and 9d5c0363, after a rebuild of both flows from the floorplan on). It writes that DEF to ``base/`` before it changes anything, and each grade's sign-off compares the final layout with it. The first layouts with spares (the spare scripts uncommitted on commit b4f3d46, with the first mix of the plan) took 1,137 fill cells off in the 1.125 GHz grade, placed 875 cells and filled the rest with 1,274 fill cells, and the detailed router ended with no violation after clearing 6,363 M1 spacing markers in its second pass. The flow's own timing moved by less than 1 ps (+152.0 to +152.3 ps setup, +10.0 ps hold at 889 ps).

Run P1, the whole sign-off of that layout, failed on DRC alone:

::

  FAIL  drc          3 of 4 items passed, 1237 s
        fail rule/V0.M1.AUX.3: 7 of 'V0 must exactly be the same width as M1 along the direction
        perpendicular to the M1 length' at (16.93, 94.91) in krakow_thp, (14.66, 97.06) in krakow_thp,
        (164.45, 69.25) in krakow_thp and 4 more; stock blocks have none
  SIGNOFF FAIL krakow_thp (not signed off): 29 passed; failed: drc

All seven markers lay on spare AOI21x1 and OAI21x1 cells, whose three inputs shared one tie net. The router joined those pins inside the cell with M1 of another width over the V0 cuts. The stage now ties the inputs of one cell to different tie cells of its island, and our spare check fails a cell with two inputs on one tie net. Run P2 passed DRC with no marker beyond the stock rules.

The same run and the review (Krakow-THP design review, S3) changed the mix before P2: the logic spares took their x2 drives, each island gained an SLVT SDFHx2, and the buffers are placed before the logic, which kept the worst distance at 31.62 um (NOR3x2) against the bound of 32 um. An island is now 26 cells in 13.72 um of row.

The frozen check of P2 counts 875 cells added (the 35 TIEHI cells connect to nothing and are not counted), none moved or removed, and 9,519 nets rerouted. The router moved those nets' wires to make room for the tie wires and the cells, clock nets among them. M5 counts 8,069. Setup, hold and the clock figures of the sign-off stayed within 1 ps of release 1.3 in both grades.

Figures against release 1.3
---------------------------

======================================= ============== ============== ============== ==============
Figure                                  N1, 889 ps     P2, 889 ps     M4, 714 ps     M5, 714 ps
======================================= ============== ============== ============== ==============
core_clk setup at SS                    +158.4 ps      +158.8 ps      +114.2 ps      +115.1 ps
hold at FF, both modes                  +9.9 ps        +9.8 ps        +7.5 ps        +7.8 ps
shift setup at SS                       +589.3 ps      +589.1 ps      +390.0 ps      +390.0 ps
power at the workload, TT               43.72 mW       43.72 mW       48.89 mW       48.89 mW
static IR drop, worst rail              0.67%          0.67%          0.82%          0.83%
placed cells (sign-off)                 54,893         55,803         56,196         57,106
starting utilization (our check)        54.76%         55.23%         55.18%         55.65%
SLVT share (our check)                  9.5%           9.5%           17.3%          17.1%
core_clk skew, SS (our check)           19.5 ps        19.5 ps        19.9 ps        19.9 ps
core_clk insertion, SS (our check)      258.8 ps       258.8 ps       275.8 ps       275.8 ps
SRAM clock from its aim (our check)     28.3 ps        28.3 ps        20.7 ps        20.7 ps
spares, worst distance (our check)      none           31.62 um       none           31.62 um
======================================= ============== ============== ============== ==============

Every figure moved by less than the record's 2%, so both levels keep the rows that runs L2 and M4 wrote. The spares leak 2.2 uW at TT in each grade (sign-off's instance power). The capture class of the 1.4 GHz grade reads +112.4 ps by our timer on the layout with spares, against +115.0 ps on M4's layout, where the sign-off reads +115.1 ps.

The rehearsal
-------------

``eco/rehearsal.txt`` changes no function on the 1.125 GHz grade's layout with spares. The QN net of ``u_command.detail_q[0]`` goes out to the BUFx2 of island 25, 23 um from its driver, and the buffer drives the net's three loads. ``u_command.buffer_release_q`` moves onto the first SDFHx1 of island 24 with its D, SI, SE, CLK and QN nets, so it keeps its place between ``u_packet_rx.status_request_q`` and ``u_packet_rx.buffer_full_q`` in chain 11. The flop that it leaves has its D, SI, SE and CLK tied to four different tie nets of island 24 and its QN open.

The stage's first routing round left one open on each of the 12 touched nets ("more nets than tracks"), most of them at pins that had kept their net (section Held nets in the change stage). The nets of every cell within 1.5 um of a violation then lost their wires too, 498 of them, and the second round ended clean. Fill found no gap, and every one of the 148,223 cells kept its master, place and orientation.

The first sign-off of the rehearsal with the grade's configuration failed on both proofs, because they pair registers by name:

::

  FAIL  equiv        4 of 6 items passed, 282 s
        fail registers: 2 of 15632 registers' next states differ from the synthesised netlist:
        u_command.buffer_release_q, u_packet_rx.buffer_full_q
        note: 1 registers of the final netlist have no partner: spare_i24_flop_0

The flop named ``buffer_release_q`` holds a constant, and ``buffer_full_q`` reads the spare. Giving the spare the register's name passes the base layers of the frozen check but counts two cells as moved, which the change's goals forbid. The change's configuration instead lists the register as moved by the back end (``[[retimed]]``) for the proof against the RTL, and proves the netlist against a copy of the synthesized netlist in which that register's instance has the spare's name, written by ``scripts/eco_reference.py`` from the description's ``register`` line. With both, equiv and rtl passed on the rehearsal's layout in probe runs with the spare scripts still uncommitted, and run R5 repeated them.

Our scan shift check on the rehearsal's netlist passed on all 16 chains, with chain 11 at 1,000 flops and 1,000 inversions as before and the spare in the register's place. Our floorplan check on the same layout fails, as it must, on the flop that the register left: ``15624 scan flops in chains, 104 spare flops outside them, 1 left out (first u_command.buffer_release_q$_DFF_P_)``. The check is not part of the change's sign-off.

Run R5, ``make signoff-change CHANGE=rehearsal`` with ``--record`` at commit 9f536ac, ended ``SIGNOFF PASS krakow_thp_rehearsal: 29 passed``: frozen with 0 cells added, removed or moved and 3,076 nets rerouted, equiv, rtl, LVS, DRC, gatesim, setup +158.7 ps at SS and hold +9.8 ps at FF in both modes. It wrote the level's rows of the record.

The rehearsal on the 1.4 GHz grade
----------------------------------

A description names the nets of one grade, so the 1.4 GHz grade has its own, ``eco/rehearsal_1g4.txt``. The candidates were read from that grade's finished layout with its SPEF at SS and FF in both modes, for nets of one to three loads and registers whose D, SI and QN paths keep wide slack. The net that INVx1 ``_086551_`` drives from the QN of ``u_dsp.u_sequencer.index_start_q[7]`` goes out to the BUFx4f of island 17, 19.6 um from the driver, and the buffer drives its two loads. ``u_dsp.u_sequencer.capture_start_q`` moves onto the SLVT SDFHx2 of island 24, 21.2 um away, on the same clock leaf, and keeps its place between ``drain_q[1]`` and ``u_renorm.remainder_q[0]`` in chain 8. The flop that it leaves has its D, SI, SE and CLK on four tie nets of island 17, the nearest with room.

The stage made 16 edits on 15 nets, and its first routing round ended clean (``eco-metal: routing round 1 leaves 0 violations``), the router's own passes going from 16 markers to none. All 149,674 cells kept their master, place and orientation. Probe timing on the change's SPEF, in ps:

================================================ ============== ==============
Path                                             Before         After
================================================ ============== ==============
buffered net, setup at SS and hold at FF         +545.6, +35.2  +496.6, +58.4
moved register's D, setup and hold               +409.1, +38.9  +398.7, +44.7
moved register's SI, hold                        +23.9          +29.8
its QN loads, setup and hold                     +309.8, +31.9  +327.8, +30.5
================================================ ============== ==============

Run M6, ``make signoff-change GRADE=1g4 CHANGE=rehearsal_1g4`` with ``--record`` on commit e91609c and the description and configuration as committed after it, ended ``SIGNOFF PASS krakow_thp_1g4_rehearsal_1g4: 29 passed``: frozen with 0 cells added, removed or moved and 250 nets rerouted, equiv, rtl, LVS, DRC, gatesim, setup +115.2 ps at SS and hold +7.3 ps at FF. It wrote the level's rows of the record (excerpt in ``m6_signoff_excerpt.txt``).

The hold is that of the FFE input ``ffe_sample[32]``, as on the grade's layout (+7.8 ps), and the change does not touch that path. The input delays count from the register nearest the mean clock arrival, and with the moved flop that is another register, so the input delay fell from 148.3 to 147.8 ps while the capture clock stayed as it was. A change on this grade's thin hold margin must be judged with its own constraints for that reason, which ``make signoff-change`` does.

Our scan shift check on the change's netlist and DEF passed on all 16 chains, with the lengths and inversions of the grade's own layout.

The release run of a clean clone
--------------------------------

Run Q1 cloned commit 78a687b beside the locked limits and built both layouts with 4 threads, to the DEFs of P2 and M5 (``ec68e3b4`` and ``10dfc0d2``, base DEFs ``97c28b8a`` and ``9d5c0363``). ``make signoff``, ``make signoff GRADE=1g4`` and ``make signoff-change CHANGE=rehearsal`` ran one after the other with 8 threads, each ``SIGNOFF PASS`` with 30 passed, the record compared, and every project check passed. The rehearsal's DEF was that of R5. ``make handoff`` built 13 views a grade, the spare map included. Mutant 25 was set aside in the 1.125 GHz grade's run and survived in the other two, as before.

``make check-bad`` failed at once in that clone:

::

  FileNotFoundError: [Errno 2] No such file or directory: 'build/flow/placed.def'
  make: *** [scripts/checks.mk:145: check-bad] Error 1

Its bad inputs are copies of the placement DEF, which only the CI's placement step writes, and every earlier run had been in a working copy that held one. Commit e91609c makes the target build the placement and the finished layout first. In the same clone at that commit every case failed as it must, the broken spare tie and the rehearsal of the wrong level included, and the target ended ``check-bad: every check failed on its bad input``.

CI on a fresh clone of 78a687b with an empty HOME ended 10 passed, 0 failed in 1,030 s, beside the sign-off runs (excerpt in ``q1_signoff_excerpt.txt``).

The release run
---------------

Run R6 repeated the clean clone on release commit 28a9bd5, which carries the fix of ``make check-bad`` and the 1.4 GHz rehearsal. Both layouts came out with the DEFs of P2 and M5 and both rehearsals with those of R5 and M6 (``021437fc`` and ``a001e462``). The four sign-offs ran one after the other with 8 threads and ended ``SIGNOFF PASS`` with 30 passed each, the record compared for every level. Every project check of ``make signoff`` passed on both grades, and ``make handoff`` and ``make check-bad`` passed in the same clone. CI on a fresh clone of the same commit ended 10 passed, 0 failed in 897 s (excerpt in ``r6_release_signoff_excerpt.txt``).

A flop added to a chain
-----------------------

Both rehearsals replace a flop, so neither times a new hop in shift. After the release, ``eco/scan_flop.txt`` adds ``spare_i09_flop_1`` to chain 3 of the 1.125 GHz grade between ``regressor_q[7][0]`` and ``regressor_q[7][1]`` of pair 1's second slice, on their clock leaf and scan enable net, with its D left tied. It changes no function, and chain 3 grows from 1,000 to 1,001 flops, the length of the other core chains. The spare sits 1.2 and 1.7 um from the two flops, origin to origin. The stage's first routing round left 7 violations, the second, with 328 neighbouring nets unrouted, none, and no cell moved.

Probe timing in mode shift on the change's SPEF, in ps:

================================================ ============== ==============
Hop, hold at FF and at SS                        Before         After
================================================ ============== ==============
``regressor_q[7][0]`` to ``regressor_q[7][1]``   +18.9, +45.9   (replaced)
``regressor_q[7][0]`` to the spare               (none)         +19.5, +46.9
the spare to ``regressor_q[7][1]``               (none)         +13.5, +37.6
================================================ ============== ==============

A probe sign-off with ``--only`` on frozen, slack, equiv, rtl and LVS passed, with the worst shift hold +9.8 ps at FF on a path that the change does not touch. The sign-off's proofs compare with scan_en at 0 and leave the scan outputs out, so they do not judge the chain. Our scan shift check on the change's netlist passed on all 16 chains, chain 3 at 1,001 flops and 1,001 inversions. Run P3 is the whole sign-off of the change on its own configuration (``signoff/krakow_thp_scan_flop.toml``) with ``--record``, which ended ``SIGNOFF PASS krakow_thp_scan_flop: 29 passed``: frozen with 0 cells added, removed or moved and 2,954 nets rerouted, setup +158.8 ps at SS, hold +9.8 ps at FF in both modes, and 80,262 timed endpoints against 80,259, the three new pins of the spare (excerpt in ``p3_signoff_excerpt.txt``).

Held nets in the change stage
-----------------------------

The frozen check counted 3,076 nets rerouted for the rehearsal, whose description touches 12, and 2,954 for the scan flop change, which touches 7. We ran the stage of release 1.4 again on the rehearsal with the router's report kept after each round, and it gave the same DEF. The first round ended with one open on M1 on each of the 12 touched nets ("more nets than tracks"), after eleven M2 spacing violations that its later iterations never cleared. Only two of the opens lay at pins that had changed net (``spare_i25_buf2_0/A`` and ``_055481_/B2``). The other ten lay at pins that kept their net and lost its wires with it: five inputs of other spare flops on the tie nets of islands 24 and 25, the drivers ``rebuffer115/Y`` (scan enable), ``u_packet_rx.status_request_q/QN`` and ``_085905_/Y``, and the loads ``u_command.coeff_write_q/CLK`` and ``u_packet_rx.buffer_full_q/SI``. Most of them sit in island 24, where the moved register's four tied inputs join four tie nets among the island's 26 cells and the flops around them.

By comparing the NETS sections of the base DEF and the rehearsal's DEF, we sorted the 3,076 nets as follows:

================================================================ =====
Nets whose wiring changed                                        Count
================================================================ =====
touched by the change, the new net included                      12
unrouted by the second round and routed differently (of 490)     310
neighbours moved on M2 to M7 by the router, 32 of them clocks    934
changed on M1 only, mostly new patch rectangles at pins          1,820
================================================================ =====

The M1 changes lie all over the core. A pass of the second round reported 1,825 M1 spacing markers, and the 1.4 GHz rehearsal, which needed one round, rerouted 250 nets, so the patches most likely come from the second round.

The stage now destroys the wires of the touched nets and writes the patched DEF. ``scripts/eco_wiring.py hold`` then turns every other net into special wiring with the same rectangles and vias, and a second session (``flow/eco_route.tcl``) reads that DEF and routes the touched nets, global and detailed, with the routing stage's layers and keep-out. The DEF reader refuses a special rectangle whose width and height are both odd, so such a rectangle (an M1 patch, for example) is written as two that overlap by all but one unit. The stage reads the new wires back into its database, then checks the whole layout for rule violations and opens, because the routing session saw the clock nets without their wider spacing. At the end it compares its DEF with the patched DEF by net and fails if any net that it did not touch has changed. The wires read back match the routing session's DEF exactly, and the netlists equal those of the old stage.

=============================================== ================== ==================
Rehearsal on the 1.125 GHz grade                Before             After
=============================================== ================== ==================
nets rerouted (frozen)                          3,076              12
nets rerouted, scan flop change (frozen)        2,954 (run P3)     7
routing rounds                                  2                  1
violations left by the router                   12, then 0         0
violations in the whole layout after read-back  not checked        0, and no open
stage run time, 4 threads                       56 s               25 to 36 s
setup and hold, stage report                    +152.2, +10.0 ps   +152.2, +10.0 ps
=============================================== ================== ==================

The new wires of both changes keep at least 120 nm from every wire of the 28 nets with the clock tree's rule, whose widest spacing is 64 nm. The sign-off on the rehearsal's new layout, one check at a time with 4 threads, passed frozen (3 of 3, 0 cells added, removed or moved, 12 nets rerouted), drc (3 of 3, on 66 of the die's 330 windows) and routing (6 of 6). Its antenna check does not apply, since the kit has no antenna rules, and ended as ``SIGNOFF FAIL`` because it judged nothing. The frozen check of the scan flop change passed with 7 nets rerouted.

The sampled drc windows missed islands 24 and 25, so we ran the same deck on two clips of the base and the new GDS, 97 to 112 by 92 to 105 um and 114 to 135 by 82 to 101 um. Every rule kept its marker count inside the clips, and the few markers that differ lie on the clips' own edges. Sign-off's LVS traced the new GDS to the cells' pins and passed (7 of 7). The stage now fails on a DEF whose untouched wiring differs, and ``make check-bad`` gains that case, a copy of the finished DEF with one M2 wire of ``_000001_`` moved by a track, on which the comparison ends with ``1 nets changed that the change did not touch``.

What was not checked
--------------------

- Shift hold after a change adds a flop to a chain was checked on one hop pair in the 1.125 GHz grade only. A spare flop far from its neighbours in the chain, or on another clock leaf, has not been tried.
- Our floorplan, clock and SLVT checks on the rehearsals' layouts, other than the scan traces above.
- A change whose nets cannot be routed around the held wires now stops with the router's violations. No such change has been tried, and the stage has no fallback that frees neighbours.
- The held-net stage on the 1.4 GHz rehearsal, and the whole sign-off of either rehearsal with it.
- Whether the global router of the routing session counts the held wires against the capacity of each gcell.
- The new case of ``make check-bad`` was run by hand on the finished DEF, not through make.
