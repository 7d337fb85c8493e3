Command interface
=================

Release 1.7 mends three faults at the command interface, each of which lost a command or the work of one on legal input, and lays every level out again from RTL that holds release 1.5's change and the mends. This record gives the causes, the tests that show them, and the layout and sign-off runs.

Faults and mends
----------------

**An ABORT in the last slot of a rebuild pass cut the pass.** After the last slot of a rebuild pass the pass sequencer waits in REBUILD_WAIT for the replica, and both that state and the pass-end term read the aborted flag, which any ABORT before the end sets. The SLOT state had already let the pass run on, because the ABORT came in its last slot, but REBUILD_WAIT dropped it without its PASS packet, and the next data-mode RUN rebuilt again. The SLOT state's abort branch now sets a cut flag, which REBUILD_WAIT and the pass-end term read instead (Krakow-THP plan, Ending a CAPTURE or a RUN).

**A LOAD_COEFF right behind a running one was dropped.** packet_rx decided at a LOAD_COEFF's header whether it owned the coefficient buffer, and the buffer was freed only when the previous LOAD_COEFF's copy had ended, K + 1 cycles after it left the queue. A LOAD_COEFF whose header came in that window was refused at its last word. It is now judged at its first payload word, and the buffer is freed in the copy's first cycle, so it is free 2 cycles after a LOAD_COEFF starts. The copy reads each buffer word in 2 cycles and payload words come at least 3 core_clk cycles apart, so the next payload stays behind the copy (plan, Units and pipeline). The interface now says when a LOAD_COEFF is judged and how long a started one holds the buffer.

**An ABORT in the cycle after the engine took a CAPTURE was recorded but not acted on.** In that cycle capture control gives capture_start priority over capture_abort, but the pass sequencer set its aborted flag, and CAPTURE_WAIT answered ABORTED after the whole window and left no window. The sequencer now records no ABORT in the cycle of capture_start, so that ABORT is ignored, as one in the cycle before is, and the CAPTURE ends with OK. The interface says this for CAPTURE and RUN as it does for LOCK.

Tests
-----

Each fault has a test in the bench, written from the interface:

- ``commands``, ABORT at the end of a rebuild pass: L = 64, RUN 2, the ABORT swept in mgmt_clk steps over the end of the rebuild pass. Every trial must end cut (no PASS, count 0, rebuilt clear) or finished (PASS 1 with the rebuild bit, count 1, rebuilt set), then ACK ABORTED, and an ABORT that reaches the engine in the last slot must finish the pass.
- ``commands``, LOAD_COEFF behind LOAD_COEFF: a LOAD_COEFF for pair 1 sent 0 to 7 idle mgmt_clk cycles after a STATUS that shows a LOAD_COEFF running and none waiting must be ACKed with the dropped count unchanged. Two LOAD_COEFF packets back to back at full rate, with random sets, must both reach the replicas, which a data RUN and READ_TAPS check bit-exact against the model.
- ``lock``, ABORT at the end before a CAPTURE: stepped one core_clk cycle at a time over the CAPTURE's start, every CAPTURE must end OK with a window or ABORTED within 64 core_clk cycles of the ABORT, with no window.

On the RTL before the mend each test failed, in the simulator and in Verilator, at 0.889 and 0.714 ns and at K = 24 and 40:

.. code-block:: text

   BENCH FAIL at 53288.0 ns in commands: ABORT at the end of a rebuild pass, n = 338: the ABORT reached the engine 3 cycles into the rebuild pass's last slot, but the pass was cut
   BENCH FAIL at 56988.0 ns in commands: LOAD_COEFF for pair 1 sent 0 idle cycles after a STATUS that showed LOAD_COEFF running and none waiting: dropped, no ACK
   BENCH FAIL at 243620.0 ns in lock: ABORT at the end before a CAPTURE, d = 2: CAPTURE answered ABORTED 312 core_clk cycles after the ABORT was accepted, more than 64

The old design dropped the second LOAD_COEFF for gaps of 0 to 3 idle cycles at K = 24 and 0.889 ns, and for every gap up to 7 at K = 40. With the mend all ten runs pass in both simulators. A copy of the RTL whose coefficient copy was delayed by 24 cycles failed the back-to-back case at ``TAPS pair 0``, so that case sees a copy that reads an overwritten word. The commands run grew by 15.5 us of simulated time at K = 24 and 0.889 ns, and the lock run not at all.

Weaknesses of the tests, listed:

- The rebuild sweep takes the ABORT's latency into the engine and a RUN's start to its first slot from the RTL, not from the interface, so a legitimate change of either moves its bound. Its mgmt_clk steps skip some core_clk phases, and the change from cut to finished was seen between D = 1,510 and 1,519 against a bound of 1,516.
- The CAPTURE sweep steps by core_clk cycle through the deciding sample of a seeded LOCK, at one mgmt_clk phase and with L = 128.
- Payload words cannot come closer than about 4.5 core_clk cycles at the ports, so the margin of the coefficient copy over the next payload (3 cycles assumed, 2 needed) cannot be narrowed from outside. It rests on the two-flop Gray pointer crossing of the inbound FIFO.
- Only the back-to-back case checks the loaded values; the gap sweep checks ACK, dropped count and STATUS.

The ECO leaves the build
------------------------

With release 1.5's change in the RTL, the grades no longer need release 1.4's layouts or a metal-only change on them. The patches, change descriptions, metal-only change stage, the ECO levels' configurations and design descriptions, and the failing cases on release 1.4 stay in the tree, and the make rules that ran them are gone, so they run at commit 2b5c82a. ``make finish`` ends at the finished layout, each grade has one level again, and the derivative reads ``design.json``. CI on a fresh clone of c139d63 with an empty HOME ended 11 passed, 0 failed in 1,142 s, with run W7 beside it.

The same landing makes the floorplan check read every routing stage's layer settings, for each grade and the derivative, and fail on a layer outside M1 to M7 or on a layer typed in a stage script. Before, it printed that signal layers were left to the sign-off's routing check, which runs only in a whole sign-off. The stages now take their top and bottom routing layers from the route settings, with the same values. ``make check-bad`` runs the check on a copy of the flow with signal layers M2-M8 and a literal M8 in the routing stage, and it failed there on both, as it must.

Layouts, runs E1 to E3
----------------------

E1 built the three levels from the new netlists (50,418 cells at 889 ps and 51,471 at 714 ps at synthesis) through the ECO round. The spare stage then refused the committed spare sites, which had been planned on release 1.3's fill:

.. code-block:: text

   Error: run_stage.tcl, 26 spares: spare_i00_flop_fast_0 would overlap u_dsp.u_capture.g_pair\[1\].u_training.corr_next_q\[6\]$_DFF_P_ at (15.984, 14.58)

Planned again on the new fill, the grades' 7 by 5 grid missed the 32 um bound by 0.10 um at the south edge between islands 1 and 2, where island 2's centre moves out of a tile's halo and island 1's NOR2 landed 3.8 um above its centre:

.. code-block:: text

   spare-sites: nor2       35 cells, worst distance  32.10 um at (61.26, 2.29)

An 8 by 5 grid put island 37 where no flop fits within the island's reach. A 7 by 6 grid, which shortens the distance across a row of islands by 4.6 um, met the bound with 2.6 um in hand (29.43 um, XNOR2), with 1,092 spares. The derivative kept its 8 by 5 grid (30.81 um). E2 ran the spares and finish stages of all three levels on the new sites.

A sign-off run of E2's 1.125 GHz layout without the bench, mutants and power passed 19 checks and failed the DRC on one marker of a rule that stock blocks do not break:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (11.67, 89.78) in krakow_thp; stock blocks have none

The marker lies on the A pin of an OR2x2, where the router's via met the pin's M1 with the wrong width. The ECO round's marker boxes still named release 1.2's three markers, which now fell on other cells, so the settings take this marker alone. E3 reran the 1.125 GHz grade from the ECO round: the OR2x2 moved 3 sites and its nets were routed again, the spare sites were planned again (29.43 um, unchanged at the worst point), and a DRC-only run of the new layout passed. The 1.4 GHz grade's spares and finish ran again on the new sites, and DRC-only runs of its E2 layout and the derivative's passed.

======================================= ============ ============ ============
Figure (flow's estimate)                1.125 GHz    1.4 GHz      compact
======================================= ============ ============ ============
setup after routing (ps)                +127.9       +120.4       +122.6
hold after routing (ps)                 +8.1         +7.1         +10.0
edges over derated capacity             7            11           16
setup after the ECO round (ps)          +138.6       +116.1       +152.3
hold after the ECO round (ps)           +9.8         +9.6         +10.0
placed cells before the spares          54,814       56,301       54,530
finished DEF (md5)                      fde3bb9c     bc6a5314     5f726e1f
======================================= ============ ============ ============

Every edge over the derated capacity has free tracks, and detailed routing ends with no violation in every stage.

Sign-off runs W6 to W8
----------------------

W6, W7 and W8 are the whole sign-offs of the three levels with ``--record`` on commit c139d63, one after the other, each writing its level's 16 rows of ``runs/signoff.csv`` (excerpts in ``w6_signoff_excerpt.txt``, ``w7_signoff_excerpt.txt`` and ``w8_signoff_excerpt.txt``).

======================================== ============ ============ ============
Figure (sign-off)                        W6           W7           W8
======================================== ============ ============ ============
level                                    krakow_thp   krakow_thp   krakow_thp
                                                      _1g4         _compact
setup at SS, func (ps)                   +145.2       +121.8       +157.3
hold at FF (ps)                          +9.4         +5.5         +9.9
setup in shift (ps)                      +588.5       +404.3       +581.1
power at the workload, TT (mW)           43.79        49.55        43.79
IR drop, VDD and VSS (%)                 0.53, 0.58   1.03, 0.94   0.59, 0.62
cells at synthesis                       50,410       51,463       50,410
placed cells, spares counted             55,997       57,485       55,662
mutants, all and control (%)             96.7, 95.0   96.7, 95.0   96.7, 95.0
lines and branches covered (%)           98.5, 98.3   98.5, 98.3   98.5, 98.3
release 1.6's setup and hold (ps)        +158.8, +9.8 +114.7, +7.3 +155.6, +9.5
======================================== ============ ============ ============

The 1.125 GHz grade's worst setup path is now in the lock search of pair 1, 13.6 ps below release 1.6's, and the 1.4 GHz grade's is in pair 3's replica loop, 7.1 ps above. The 1.4 GHz grade's least hold margin is a scan hop from scan_in[9] into a tap register at FF, +5.5 ps. The mutants' survivors are 30 and 98 as before, and mutants 12 and 25 were set aside by rule in all three runs.

The 1.4 GHz grade's VDD drop is 1.03%, 7.2 mV, against the 1% that the block keeps of the 2% limit:

.. code-block:: text

   pass drop/VDD | 1.028 % (at most 2), 7.2 mV at clkbuf_leaf_22_core_clk (186.57, 95.31)

The worst node is a clock leaf buffer at the west end of a row segment that starts beside pair 2's rebuilt SRAM, 5.5 um of rail from the nearest stack of its net, and only 8 nodes lie above 0.9%. The 1.125 GHz grade drops 0.53% and 0.58% on the same grid, so the cause is where the tree builder put that buffer, not the grid's pitch. It stays open, since a stack at each row segment's end beside a tile needs both grades laid out again, and the integration notes give the top 0.97% for that grade.

Every project check passed on the three layouts: floorplan and routing-layer settings, SLVT 10.1%, 14.7% and 8.4%, clock skew 18.0, 19.9 and 16.4 ps, insertion 279.3, 247.7 and 251.3 ps, SRAM aim 34.1, 20.7 and 33.0 ps, X after reset, reset entry at both periods, gating, scan shift of 16 chains and spares. ``make check-bad`` passed on commit c139d63 with its new routing-layer case.

Release run R10
---------------

R10 is the release run of release 1.7, in a clean clone of release commit 01ad032 with the locked limits beside it. ``make finish THREADS=4`` of the three levels side by side gave the DEFs of W6 to W8 (fde3bb9c, bc6a5314 and 5f726e1f). ``make signoff THREADS=8`` of the derivative, of the 1.125 GHz grade and of the 1.4 GHz grade, one after the other, ran each level's whole sign-off and the project checks:

.. code-block:: text

   SIGNOFF PASS krakow_thp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS krakow_thp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS krakow_thp_1g4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record was compared for all three levels (18 of 18 items each), with setup, hold and power equal to W6 to W8's, and every project check passed. Beside them, on 3 threads, ``make handoff`` built 13 views of each level, equal to those of the W runs' layouts but for the GDS's time stamps, and ``make check-bad`` passed (excerpt in ``r10_release_signoff_excerpt.txt``). The run took 72 minutes.
