The LOCK answer
===============

Release 1.5 removes the race of design review finding L6, in which an ABORT taken in the core_clk cycle after a LOCK's last decision ended the LOCK with ACK ABORTED although every pair was locked. The LOCK's answer now follows the pairs of its mask (Krakow-THP plan, Ending a LOCK), and both grades take the change in their metal layers alone, on the layouts of release 1.4 (Krakow-THP plan, Release 1.5 change). This record gives the failing case, the change in each grade's netlist, its routing and masks, and the runs that judged it. Every layout was built with 4 threads and every sign-off run with 8.

The failing case
----------------

The bench's sweep of release 1.4 allowed the race for one value of d. With the sweep allowing none, and four new sweeps (a last decision that fails, a LOCK of two pairs whose last decision falls on the second, a CAPTURE queued behind the LOCK, and an ABORT at the start of a LOCK queued behind another), bench run lock on release 1.4's RTL fails in both simulators, first at:

::

  BENCH FAIL at 79664.0 ns in lock: ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked

Each of the five sweeps fails once, at d = 8 in the four sweeps at the end and at d = 2 in the sweep at the start, where release 1.4 answered an ABORT that came before the pairs started with ABORTED after the whole search. On the new RTL all ten runs pass in both simulators, at 0.889 and 0.714 ns, and bench run workload drives exactly what it drove before. A later sweep resets the core around the last decision, with and without an ABORT in the cycle after it, and the next LOCK must lock.

On release 1.4's netlists the sign-off's own gate-level runs show the same miss (``make gatesim-base``, on the synthesized and the final netlist of each grade, from three random starts and from all ones):

::

  1.125 GHz  fails  synth/test=lock and final/test=lock: BENCH FAIL at 79664.0 ns in lock:
             ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked
  1.4 GHz    fails  synth/test=lock and final/test=lock: BENCH FAIL at 64640.0 ns in lock:
             ABORT at the end, d = 8: ACK ABORTED with every pair of the mask locked

Every other run passed on both netlists of both grades. These two runs were first made in the working copy, the 1.4 GHz one while the reset sweep was being added to the bench, and the release run R7 repeated both in its clean clone with the final bench, with the same failures and passes. ``make bench-base`` repeats the failure on release 1.4's RTL in the simulator.

The change in each netlist
--------------------------

``scripts/trace_cone.py`` prints the fan-in cone of a pin and the loads of a net in a grade's finished netlist. From each load of the aborted flag we traced forward to the registers that it reaches. Six pins reach only ``result_q`` or ``detail_q``, and every other load reaches other registers alone: the state, drain, symbol and pass counters, the window flags, and the flag's own hold path. The flag's QN also feeds the next flop of its scan chain. The change moves those six pins onto a select that gives the flag outside LOCK_WAIT and the unsettled term inside it, so that every register's next state equals the new RTL's.

============================= ============================================ ============================================
                              1.125 GHz (``eco/lock_result.txt``)          1.4 GHz (``eco/lock_result_1g4.txt``)
============================= ============================================ ============================================
unsettled term                ``_052941_``, capture control's AO221 of     built: AOI22 of pairs 3 and 2, NAND2 with
                              mask and unsettled state per pair            ``_053897_`` (pairs 1 and 0)
LOCK_WAIT                     INVx1 on ``_018839_`` (state_q != 1)         ``_018899_`` and ``_018900_``
select, inverse               AO22x2, AOI22x1                              AO22x2, INVx1
pins moved                    ``_060811_/B3``, ``_060849_/A2``, ``/A3``;   ``_061148_/B3``, ``_061214_/B2``, ``/B3``;
                              ``_060850_/B1``, ``_060860_/A3``,            ``_061202_/A1``, ``_061217_/A1``,
                              ``remap3330/A1``                             ``_061221_/A3``
spares taken (island 17)      3                                            4
nets touched                  12 (3 new, 4 existing, 5 spare tie nets)     18 (4 new, 9 existing, 5 spare tie nets)
============================= ============================================ ============================================

In the 1.4 GHz netlist synthesis had merged the unsettled term into capture control's done logic together with the abort term, so no net carried it alone (design review, A6). The sign-off's equiv and rtl proved both changed netlists against the new RTL's synthesized netlist and RTL, register by register, before any layout work went further.

Routing and masks
-----------------

The change stage routes the touched nets alone, with every other net held (Spare cells, Held nets in the change stage). Its first layouts of this change used the routing stage's layers and changed all thirteen masks from M1 to M7. The touched nets then went on M5 to M7 for wires of about 20 um. The stage now keeps a change's wires on M1 to M4 (``flow/settings/eco_metal.tcl``):

============================================ ======================== ========================
Drawn layers that differ from release 1.4    1.125 GHz                1.4 GHz
============================================ ======================== ========================
change routed on M1 to M7                    M1 to M7, V1 to V6 (13)  M1 to M7, V1 to V6 (13)
change routed on M1 to M4                    M1 to M5, V1 to V4 (9)   M1 to M4, V1 to V3 (7)
nets rerouted (frozen)                       12                       18
cells added, removed, moved (frozen)         0, 0, 0                  0, 0, 0
============================================ ======================== ========================

In the 1.125 GHz grade two of island 17's tie nets (``spare_i17_tie_low_0_net`` and ``_1_net``) had wires on M5 in release 1.4, and the change, which takes spare inputs off them, routes them again below M5 (8 M5 shapes and 5 V4 vias only in release 1.4), so M5 and V4 differ although no new wire uses them. ``make masks`` writes the table, and the hand-off's change note repeats it.

Timing of the changed paths
---------------------------

``make check-change-paths`` reports the worst path through each spare that the change took, each corner in a session of its own on the change's extraction:

============================ ================== ==================
Changed paths, worst         1.125 GHz          1.4 GHz
============================ ================== ==================
setup at SS                  +318.8 ps          +152.0 ps
hold at FF                   +85.8 ps           +74.3 ps
============================ ================== ==================

Each worst path ends at ``result_q`` of the pass sequencer. The grades' worst paths lie elsewhere and did not move.

Sign-off
--------

Run W1, the whole sign-off of the 1.125 GHz grade's changed layout at commit 10d0678, ended ``SIGNOFF PASS krakow_thp: 29 passed``: setup +158.8 ps, hold +9.8 ps, 43.72 mW, IR 0.67%, the frozen check against release 1.4's DEF with base layers, pins and outline unchanged and 12 nets rerouted, and every project check passed on the same layout. It ran with ``--record``, and every figure lay within 2% of the record's rows, so the rows stand and the file it wrote was not committed. Run W2, the whole sign-off of the 1.4 GHz grade's changed layout at commit 5b0f8be, ended ``SIGNOFF PASS krakow_thp_1g4: 30 passed`` with the record compared: setup +114.7 ps, hold +7.3 ps, 48.89 mW, IR 0.83%, 18 nets rerouted, and every project check passed, ``check-change-paths`` included.

W2's hold moved from +7.8 ps (run M5) to +7.3 ps, on ``ffe_sample[32]`` into ``u_dsp.u_capture.sample_q[32]``, which the change does not touch. The port budgets count from the register nearest the mean clock arrival at SS and FF, and on the changed layout that is ``u_dsp.u_sequencer.pass_count_q[2]`` instead of ``u_dsp.pair[3].u_slice1.tap_q[11]``, at the same mean of 245.6 ps at SS and 156.7 ps at FF. The change routes no clock net, so the new wires moved the reference through the extraction alone. Our timer reads the FFE inputs at +114.1 ps setup at SS and +6.6 ps hold at FF on the new views. Release 1.4's rehearsal of the same grade moved the hold the same way (Spare cells).

The release run R7 repeated both sign-offs in a clean clone of release commit 93eafca with the locked limits beside it, on the same DEFs, and both ended ``SIGNOFF PASS`` with 30 passed and the record compared (excerpt in ``r7_release_signoff_excerpt.txt``).

After the release, each grade's configuration also holds the drawn layers above the change to release 1.4's (``layers`` under ``[frozen]``: V5 and M6 to M9 at 1.125 GHz, V4 and M5 to M9 at 1.4 GHz), so the sign-off itself proves the masks that the change leaves alone. The frozen check passed with 11 of 11 and 13 of 13 items on the layouts of R7. With M5 added, the 1.125 GHz check fails as it must: ``fail layer/M5: 2 changes: spare_i17_tie_low_0_net (VIA45 gone from 109.548 69.564), spare_i17_tie_low_1_net (VIA45 gone from 106.812 70.236)``.

What was not checked
--------------------

- The held-net stage's global router may not count the held wires against each gcell's capacity. The detailed router ended clean in both grades.
- A core reset that enters exactly at the decision edge. The reset's request stops the inbound FIFO 16 cycles earlier, so the bench cannot place it there.
- An ABORT in the cycle in which the engine takes a LOCK, or in the next, is ignored, and an unseeded LOCK on a silent pair then searches on (design review, A2).
- Whether one of the sign-off's 66 DRC windows covered the change's wires in either grade was not read. DRC passed on the windows that it drew.
