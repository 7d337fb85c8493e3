Krakow-THP design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later from the same documents. Each finding below was worked as a concrete case. The specification carries every fix, and the last column names the bench run or check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The generator stepped only on captured symbols, so a later window's training sequence no longer matched its samples and the export aborted.
     - high
     - Self-synchronizing generator loaded from 33 sign decisions, stepping on every valid sample, with lock status and a mismatch count.
     - bench test=lock (idle gaps, sparse valid, two captures, training passes, lock status)
   * - R2
     - A core reset alone in mid-packet let the management side accept words that the flush then dropped, and a cut outbound packet ran into the next one.
     - high
     - The core reset request goes to the management side at once and the core enters reset 16 cycles later. The management side closes mgmt_in_ready, keeps its packet state, discards the rest of a cut inbound packet and closes a cut outbound packet with a CUT word.
     - bench test=reset_core (each cycle of an inbound and an outbound packet, next packet checked)
   * - R3
     - Narrow SRAM channels had floating rail segments and were too full.
     - high
     - Channels and pockets at least 15 um wide (17.3 um built), each with its own VDD and VSS stacks.
     - flow pdn step (check_power_grid); sign-off grid and placement; our floorplan check (channel widths)
   * - R4
     - The block's grid was sized for the whole 2%, but the PHY's grid adds its own drop.
     - medium
     - The sign-off limit holds the block to its 1% per rail, and the integration notes give the top the other 1%. The stack pitch is sized for 1%, and every row piece has a stack column at each end.
     - sign-off ir at 1% (runs W9 to W11); our floorplan check (rail ends)
   * - R5
     - The decision assumed a main cursor of 1.0, so a 5% error moved decisions across a boundary.
     - medium
     - Decision on wrap(g * z) with g = 1/w_0 of the set in force.
     - bench test=windows (w_0 off 1.0 by 5%)
   * - R6
     - One error register was overwritten while the update phase still used it.
     - medium
     - The error is double-buffered, and the applied copy loads at the start of each update phase.
     - every bench run's bit-exact tap read-back; sign-off mutants
   * - R7
     - The synchronous reset never reached registers behind a closed clock gate.
     - medium
     - Each gate's enable is forced on in reset, and the gate's latency is in the minimum reset length.
     - bench test=reset_core (READ_TAPS after reset); our four-state X check; gate-level runs from all ones (sign-off gatesim)
   * - R8
     - Stitching by location could follow a synchronizer's first stage with an unrelated flop.
     - medium
     - The stages of each synchronizer are consecutive in their chain, and no chain ends on a first stage.
     - our floorplan check on the stitched netlist; sign-off crossings in mode shift
   * - R9
     - CAPTURE never ended when one pair stayed silent, and STATUS queued behind it filled the inbound FIFO.
     - medium
     - STATUS and ABORT are served at once, and ABORT ends a CAPTURE or RUN at a symbol boundary.
     - bench test=commands
   * - R10
     - The outline was 56% full with scan flops counted, and the cell budget left out hold and repair buffers.
     - low
     - Outline derived after the first synthesis with every flop counted at its scan twin's area, and the 50,000 cells counted as placed cells.
     - our floorplan check (53.02% in run F2); the first synthesis run record
   * - R11
     - A longer CONFIG after a short capture made the passes read words never written.
     - low
     - The window length is latched at CAPTURE.
     - bench test=windows
   * - R12
     - A coefficient load between capture and rebuild gave a biased set.
     - low
     - A coefficient load after a capture makes the window unusable in data mode until the next capture.
     - bench test=windows
   * - R13
     - The nearest odd integer is undefined at even codes of wrap(g * z).
     - low
     - A tie goes to the larger magnitude, and zero to +1.
     - bench test=windows (samples on even codes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The replica started each window from zero history, so with b_1 = 1 and a last symbol of 5 before the window it rebuilt 1, 0, 1, 0 where the partner sent -4, 5, -4, 5, and LMS then drifted the wrong way.
     - high
     - The window keeps the K training bits that preceded it as the history of the regressor and the replica. A data-mode window must be captured with the switch bit, starting at the partner's first precoded symbol, and other windows are refused in data mode.
     - bench test=workload (switched capture, rebuild and adapt passes against the model); bench test=windows (data RUN on an unswitched window gives NO_WINDOW)
   * - S2
     - Lock needed 33 correct raw signs in a row, which a channel such as 1, 0.75, 0.5 almost never gives, and one wrong sign loaded another phase of the sequence.
     - high
     - A loaded generator is verified over 256 samples and locks with at most 96 disagreements. LOCK can also take a seed from the controller and slips the generator one sample at a time until a verification passes. Release 1.0 left open that a lagging seed, or an unseeded lock, could lock one or two samples late on such a channel. Release 1.1 locks by correlation instead (Review of the lock search, below).
     - bench test=lock (harsh channel: seeded lock with slips locks; slip limit on pair 3; failure from a zero seed); bench test=phase
   * - S3
     - A silent pair held LOCK until a reset, and a full command queue stopped the inbound stream so that ABORT could not enter.
     - medium
     - ABORT ends LOCK too. The inbound stream is always consumed, and a command that finds the queue full is dropped and counted.
     - bench test=lock (ABORT of LOCK with a silent pair); bench test=commands (queue full, drop counted, ABORT gets through)
   * - S4
     - A management reset alone cleared the inbound write pointer, which could reach the core ahead of the reset notice and be read as stale words.
     - medium
     - No FIFO pointer is cleared by one side's reset alone. While the other side is in reset, a side's pointer follows the other's synchronized pointer.
     - bench test=reset_mgmt (reset in each cycle of an inbound transfer, no stale command executed)
   * - S5
     - An aborted rebuild pass left old symbols that the next data RUN adapted on.
     - medium
     - A rebuilt flag, cleared by CAPTURE, LOAD_COEFF and reset, is set only when a rebuild pass ends. While it is clear, a data RUN rebuilds first.
     - bench test=commands (ABORT during the rebuild pass, next data RUN rebuilds first)

The first review also recomputed and found to hold the pass budget at K = 24, 32 and 40, the tap read-modify-write spacing, the replica's seven-cycle loop, the wrap as a 16-bit truncation, the SRAM read into the staging registers with its derate, the FFE input path after 355 ps, the management stream after 1.8 ns, the pin counts on each edge and the fit of each pair's SRAMs in its tile.

Review of the lock search
-------------------------

Release 1.1 replaces the sign count of LOCK by a correlation of the sample values (Krakow-THP plan, Lock search). The change was read once more from the plan and the interface, before the RTL was written, for failures at limits, errors and mode changes. The reviewer's own program of the search, written from the plan alone, reproduced the plan's figures: C_0 - C_1 one step behind on 1, 0.75, 0.5 averages -4,089 with a standard deviation of 928 against the 4,609 that a lock needs, the lock times of 257, 514 and 16,705 samples, and the share of training bits that one wrong loaded bit changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A window of zero samples gives A = 0 and every C_j = 0, so every compare passes as 0 >= 0. A silent pair locked after 257 samples with any seed, and noise under one LSB locked 72 of 200 seeded searches at a wrong phase.
     - high
     - Both tests need A of at least 4,096, a mean magnitude of 0.25.
     - model self-test (silent samples fail after 16,705); bench test=phase (silent samples, seeded fails and unseeded keeps searching)
   * - L2
     - The text gave the register widths but not the compare arithmetic. Formed at 21 bits, 4 C_0 wraps once the mean magnitude passes 16, and with A compared unsigned a negative C_0 passes.
     - medium
     - The plan gives the compares as 24-bit signed differences with A zero-extended.
     - model self-test (full-scale windows of -2048 and +2047)
   * - L3
     - At the edge of the class a window at the true phase fails now and then, so a seed 64 ahead, which needs all 64 adjustments, fails on one bad window, and a seed 2 behind whose advance fails slips to 3 behind and never recovers.
     - medium
     - The class edge moves to h_0 >= 0.85 m, and the lock study gives the failure rates at and beyond it.
     - lock study (run record Lock phase)
   * - L4
     - "Never locks at another phase" and "an unseeded search never ends on 1, -0.75, 0.5" were stated as certain. Both rest on window statistics, and the sequence holds one 35-symbol stretch per period from which an unseeded lock on that channel succeeds.
     - medium
     - The plan states the margins and the study's counts, and calls the unseeded lock on such channels practically absent rather than impossible.
     - lock study; bench test=phase (checks every lock's offset, never asserts the rates)
   * - L5
     - An unseeded window after the third, after an advance in the third, matched no row of the outcome table.
     - medium
     - The table reads "the third or a later window", and the window count does not restart at an advance.
     - model and RTL (count stops at 3)
   * - L6
     - An ABORT in the cycle after the last pair's decision can end LOCK with ABORTED although every pair is locked, as in release 1.0, while the model answers OK.
     - medium
     - Stated in the interface as a race of one core_clk cycle in releases 1.1 to 1.4. Release 1.5 takes the LOCK's answer from the pairs of its mask and removes the race (Review of the LOCK answer).
     - bench test=lock (five sweeps, no race allowed); model self-test (late ABORT keeps the ACK)
   * - L7
     - The plan described a CONFIG during LOCK, which the command queue never allows. The real case is a CONFIG after a lock, whose new polynomial moves locked pairs off the sequence while they stay locked.
     - low
     - The plan describes the real case, and the interface already asks for a LOCK after such a CONFIG.
     - interface (CONFIG)
   * - L8
     - With valid samples back to back, the decision, with its compares and up to three generator steps, falls in one cycle.
     - low
     - The plan says so. The compares read only registers, and synthesis and layout close the path with the rest of the core.
     - sign-off slack
   * - L9
     - Whether an advance of two counts as one adjustment or two was not stated.
     - low
     - One per advance, so the limit counts the decision samples that adjust.
     - model self-test (advance of two); bench test=phase (seed 64 ahead locks, 65 fails)
   * - L10
     - Found after release 1.1, when the lock study first ran pre-cursor channels. The class allowed ``h_-1`` and ``h_-2`` up to h_0 - 0.4 m and further pre-cursors up to 0.5 h_0, but a seed ahead slips through each pre-cursor's phase, where only C_0 >= 0.75 A stands against a lock. On 0.55, 1, 0.45, -0.2, 0.1, 0.05 (``h_-1`` = 0.52 m) two of 30,000 seeded searches from 2 behind to 64 ahead locked at a wrong phase, and on 0.5, 0, 0, 1, 0.45, -0.2, 0.1, 0.05 one did.
     - high
     - The class bounds every pre-cursor by 0.4 m, which leaves about five standard deviations. The RTL is unchanged; a fourth correlator one step before the generator would keep the wider bound, and is not made.
     - lock study (run record Pre-cursors: no wrong lock on nine cases of eight channels with pre-cursors up to 0.4 m in magnitude); bench test=phase (pre-cursors 0.3, and 0.2 and 0.3, seeded and unseeded)

Wording: every nonzero state lies on the sequence, because both polynomials are primitive, so a wrong load is a distant phase rather than a state off the sequence. The plan says so, and it gives the unseeded time on 1, 0.75, 0.5 at the bench's noise.

Review of the power change
--------------------------

Release 1.2 gates the SRAM clocks and three groups of registers that load rarely (Krakow-THP plan, Power). The change was read from the plan and the interface before the RTL was committed, for failures in ordinary operation, at reset, scan shift, the change from capture to pass, LOCK and ABORT, and against the enable's timing, hold, the SRAM clock's aim and IR. The reviewer found ordinary operation, the three resets, shift and back, LOCK, ABORT and capture to pass sound, and the gate's enable timing too, and reproduced the activity shares (1.30%, 0.49%, 78.0% and 3.25% of the workload's cycles) from the pass lengths at ``TAPS`` = 24.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The goal was said to hold 3 mW for each SRAM, while the estimate counted the gated SRAMs at their Liberty power of about 0.14 mW each. Read one way, release 1.2 would stand at 66.5 mW, and read the other way release 1.1 would already have met the goal.
     - high
     - The plan states how the figure adds up: the sign-off command adds the 3 mW allowance of each SRAM to the Liberty power of every instance, the SRAMs' pin power included, and the goal applies to that sum. The allowance stays at 24 mW, and only the Liberty part moves with the clock.
     - sign-off goals (power_mw); ``make power-classes`` (allowance and Liberty power in rows of their own)
   * - P2
     - If the IR run took the SRAMs' power from the gated Liberty figures alone, each SRAM would count about 0.14 mW and the drop would fall with no change to the grid.
     - medium
     - The sign-off's IR run takes each SRAM at its allowance plus its Liberty power (6.15 mW each in run K1), so each counts more than 3 mW after the change too. The plan says so.
     - sign-off ir (instance powers of the release run)
   * - P3
     - 1.345 pJ on each rising edge gives 12.1 mW for the eight SRAMs, not 25.2 mW, and the estimate's method applied to 25.2 mW gives 25.1 mW, not 24.1 mW.
     - low
     - The energy is charged on both edges (24.2 mW), the macros leak 1.0 mW, and the estimate takes the dynamic part alone. The figures are marked as estimates, since the macro's Liberty is typical only.
     - run record Power at the workload
   * - P4
     - If the gated operands were loaded one stage earlier than their enable, the first read after a gap would use stale operands and y[0] of every RUN would be wrong.
     - low
     - The plan names the stage and the cycle: the operands load at the edge that ends a cycle with ``valid_q`` high, the same edges as before. Every pass starts after a gap.
     - bench test=workload and test=numerics (bit-exact taps after every pass, first pass after reset and INIT_TAPS included)
   * - P5
     - The plan said that every functional flip-flop has a synchronous reset, which the operands and other datapath registers never had.
     - low
     - The plan says that every reset is synchronous and lists the registers without one.
     - our four-state check after reset (``make check-xprop``)
   * - P6
     - Setup slack into the SRAM inputs was given as about 390 ps in one section and about 350 ps in another.
     - low
     - One figure, read from the release layout.
     - sign-off slack

Review of the speed grades
--------------------------

Release 1.3 builds the same RTL a second time with core_clk at 714 ps (Krakow-THP plan, Speed grades). The plan's section was read before the grade's layout settings were fixed, together with the requirements, the interface, the constraints, both grades' limits and the first layout and sign-off of the grade (run M1), for failures in ordinary operation, at reset, scan shift, LOCK, ABORT and the change from capture to pass, and against setup at 714 ps, hold, the SRAM clock's aim, power, SLVT and IR. The reviewer found the section's arithmetic right, the crossings within their bound of 714 ps, every clock gate's enable and the reset distribution meeting setup, and LOCK, ABORT and capture to pass counting core_clk cycles alone. The reviewer did not read the slices, replica, sequencer, packet units, renormalizer or training generator, or the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - On the grade's first layout one SRAM clock pin landed 44.9 ps from its aim, outside the window of 35 ps, and only about 15 ps ahead of the registers. The north SRAMs had no tree net early enough within the gates' reach of 110 um, and the branches through a BUFx4 tap buffer were too slow.
     - high
     - The grade's tree settings let an SRAM gate take a net up to 150 um away, through a BUFx12f tap buffer. A stop at the tree stage for an SRAM off its aim was not added, because in the 1.125 GHz grade the worst SRAM was 48.8 ps off at that stage and 28.3 ps off on the finished layout, so the clock check on the finished layout stays the gate.
     - ``make check-clock GRADE=1g4`` on each layout; sign-off hold at FF
   * - G2
     - The plan gave no SLVT share, cell count or utilization for the grade, and its ECO round aimed at 125 ps, a margin chosen to hold release 1.1's figures, which the grade does not have. In run M1 its log showed 5,264 resized cells for 7 ps of worst slack.
     - medium
     - The grade's ECO round aims lower (100 ps, see G4), and the plan and release note give the grade's SLVT share, cells and starting utilization.
     - ``make check-slvt`` and ``make check-floorplan-final`` with ``GRADE=1g4``; runs M2 and M3
   * - G3
     - The interface explained the 16-cycle reset entry delay with 12 ns against 16 x 0.889 = 14.2 ns. At 714 ps the delay lasts 11.4 ns, so on that count the management side could accept a word after the core's logic enters reset. The sharper count holds: ``mgmt_in_ready`` falls with the second stage of its synchronizer, 8 ns plus one core_clk period after the request at most.
     - medium
     - The interface gives the sharper bound for both grades, and the plan states that 16 cycles cover it for any period above 533 ps. The RTL is unchanged.
     - ``make check-reset-entry`` (both periods, 64 phases; fails with an entry delay of 8 in ``make check-bad``)
   * - G4
     - The FFE inputs are the grade's limiting path. Their data path is a few buffers and their capture clock comes later than the reference register, so hold at FF rests on the repair, and the first sign-off with the repair aiming at 110 ps of setup read +4.6 ps of hold on ``ffe_sample[26]``.
     - medium
     - The plan names the FFE inputs as the grade's limit at both corners. The grade's ECO round aims at 100 ps of setup, which leaves its hold repair room on those inputs.
     - sign-off slack and hold (run M3); ``make path-classes GRADE=1g4``; ``make cell-groups GRADE=1g4`` for the hold buffers by stage
   * - G5
     - The core_clk synchronizers lose 175 ps of resolution time, and no MTBF is given for either grade.
     - medium
     - The plan gives the least resolution time on each grade's layout. No MTBF figure is given, because the kit has no metastability data and the flop's time constant has not been simulated; the release notes list it as open.
     - ``make path-classes`` (synchronizer row)
   * - G6
     - CI placed, proved and checked early only the 1.125 GHz grade's netlist, and ``make bench`` and the four-state check ran at 889 ps for both grades.
     - medium
     - CI runs the grade's lock, design and bench checks, and its synthesis, placement, equivalence, early sign-off and floorplan check. The bench and the four-state check take the grade's period.
     - ``make ci`` on a fresh clone, with its time in the run table
   * - G7
     - The power goal's basis scales the SRAMs' fixed allowance too, and the plan compared the IR drop only with the 2% limit.
     - low
     - The plan shows the estimate's arithmetic and judges IR against the block's 1% share as well.
     - sign-off power and ir; ``make power-classes GRADE=1g4``
   * - G8
     - Both grades' views had the same file and library names, and the interface and integration notes gave the 1.125 GHz grade's figures alone.
     - low
     - The views are named for the level (``krakow_thp_1g4_ss.lib``, library ``krakow_thp_1g4_ss``), with the cell ``krakow_thp`` in both, and the interface and integration notes give each grade's figures.
     - ``make handoff`` (both grades' folders)
   * - G9
     - The plan said that the grades behave alike cycle for cycle, which holds within core_clk but not where a command waits on the 4 ns management stream.
     - low
     - The plan says that the grades send the same packets in the same order and a pass takes the same core_clk cycles, while stream-bound intervals stay fixed in ns.
     - bench run workload at both periods (sign-off bench)
   * - G10
     - The settings loader let a grade override the placement settings, which held the slice column geometry, and ``make flow-sitemap`` could overwrite the shared site map from the other grade.
     - low
     - The column geometry has a settings file of its own, which no grade may override, and only the default grade writes the site map.
     - ``make check-bad`` (a grade's override of the columns must stop the loader); ``make check-floorplan-final GRADE=1g4``

Review of the spare cells
-------------------------

Release 1.4 adds spare cells to both grades and a metal-only change stage (Krakow-THP plan, Spare cells). The section was read against the requirements and the rest of the plan, with both grades' routed layouts of release 1.3, the kit's LEF and Liberty and the first layouts with spares, for failures in ordinary operation, at power-up, reset and scan shift, and against utilization, the SLVT share, power, IR, chain balance, setup at SS in both grades, the keep-out, the slice sites and the SRAM halos. The reviewer recomputed the island's cells, area, inputs and tie capacity, the shares and utilization, the leakage (about 30 nW an island at TT) and the worst distance (31.29 um on the first plan), and found every planned site on fill in both layouts, outside the keep-out, the halos and the slice sites. The reviewer did not run the sign-off on a layout with spares, nor shift hold after a change adds a flop to a chain.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Our floorplan check fails every scan flop that no chain holds, so on the first layout with spares it read ``15624 scan flops in chains, 70 left out (first spare_i00_flop_0)`` and ``make signoff`` could not pass in either grade.
     - high
     - The check counts a planned spare flop outside the chains apart and reports the count. Our spare check proves that its D, SI, SE and CLK are on tie nets of its island.
     - ``make check-floorplan-final`` and ``make check-spares`` on both grades' layouts
   * - S2
     - The plan said that one change description serves both grades, but only 623 of the 15,624 register D nets have the same name in both netlists. The D net of ``coeff_index_q[0]`` is ``_050718_`` at 889 ps, and at 714 ps that name belongs to a net of seven loads elsewhere, so a description of one grade would quietly wire the wrong signal in the other.
     - medium
     - A description names its level on its first line, and the stage refuses it on another grade. The spares keep the same names and sites in both grades, so only the functional nets differ between two grades' descriptions.
     - ``make check-bad`` (the rehearsal on the 1.4 GHz grade must stop)
   * - S3
     - The plan put a spare gate's delay at 30 to 50 ps, but an x1 gate of the first mix takes 50 to 70 ps into the 32 um return leg at SS. A fix of two gates at the bound (an AO22 and an AND2 for a status bit) then adds about 123 ps, more than the 114 ps that the 1.4 GHz grade keeps. An LVT SDFHx1 in the place of an SLVT SDFHx4 with a fanout of 25 adds 97 ps before any detour.
     - medium
     - The logic spares take the x2 drive where the kit has one, each island gets an SLVT SDFHx2, and the plan derives the bound from Liberty at SS: one spare at the bound adds 75 to 100 ps, and a fix of two spares on a path with less than 130 ps must take a nearer island or the island's BUFx4f.
     - the plan's Liberty figures; the rehearsal's buffered net in run R5
   * - S4
     - The plan said that only the tie nets are routed and that the tree stays as signed off. The first layouts with spares rerouted 2,324 nets (154 clock nets) in the 1.125 GHz grade and 1,216 (108) in the 1.4 GHz grade, where sign-off hold had 7.5 ps, and no repair may follow.
     - low
     - The plan says that neighbouring and clock wires move, and the whole sign-off of each grade, in both modes and at both corners, judges the layout with spares.
     - sign-off runs P2 and M5 (frozen nets_rerouted, slack, clocks)
   * - S5
     - A centre in an SRAM halo moved only east or west, so island 9, 3.02 um below the halo's north edge, moved 6.76 um east. The plan gave 9 or 10 inputs a tie cell where 83 of the 175 tie nets drive 12.
     - low
     - The planner moves a centre out through the nearest of the four edges, within the core, and the plan gives the tie cell's bound of 12.
     - ``make spare-sites`` (island centres in the site plan); ``make check-spares``

Review of the LOCK answer
-------------------------

Release 1.5 removes the race of finding L6. The LOCK's answer is taken from the pairs of its mask and no longer from the aborted flag (Krakow-THP plan, Ending a LOCK), and both grades take the change in their metal layers alone, on release 1.4's base layers (Krakow-THP plan, Release 1.5 change). The change and its metal-only plan were read against the requirements and the rest of the plan, in ordinary operation, at the LOCK's limits (a last decision that fails, several pairs, a silent pair), at a core reset and a STATUS in the same cycles, in scan, and against setup and hold in both grades. Each case was first written as a bench trial or a proof, and each found a failure on release 1.4 or a fact for the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - An ABORT taken in the core_clk cycle after the last pair's decision ends the LOCK with ABORTED while every pair is locked. On release 1.4's RTL bench run lock fails at d = 8 of the sweep at the end, and in the same cycle of the sweeps at a failing decision, at the end of two pairs, and with a CAPTURE queued behind.
     - medium
     - The answer follows the pairs of the mask. A pair of the mask that is neither locked nor failed when the LOCK ends was left unlocked by an ABORT, so only then is the answer ABORTED.
     - bench test=lock, all five sweeps, in both simulators; the sign-off's gate-level runs on each grade's changed netlist, and ``make gatesim-base`` on release 1.4's
   * - A2
     - An ABORT taken in the cycle in which the pass sequencer takes a LOCK, or in the next, comes before the pairs start, because the start has priority in capture control and in the pairs. Release 1.4 ignored the first, and answered the second with ABORTED after the whole search with every pair locked, which is the race at the LOCK's other end (bench run lock, ABORT at the start, d = 2).
     - medium
     - The fix removes the wrong answer: both ABORTs are now ignored and the LOCK answers from its pairs. An unseeded LOCK on a silent pair then searches until the next ABORT, so the interface tells the controller to send ABORT again while STATUS shows the pairs searching. Taking such an ABORT would need the flag in the pairs' abort term and in the idle state, two more gates on other paths, and is left open.
     - bench test=lock (ABORT at the start: ignored at d = 3 and 2, ABORTED from d = 1)
   * - A3
     - An ignored ABORT still sets the pass sequencer's aborted flag for the rest of the LOCK. If the flag outlived the LOCK, the next queued command would end ABORTED.
     - low
     - None needed. The flag clears in the idle state at the edge before any start can be taken, and the answer no longer reads it. The command queued behind the LOCK runs unaborted.
     - bench test=lock (ABORT at the end before a CAPTURE, and at the start of a LOCK queued behind another)
   * - A4
     - A STATUS in the same cycles could show pairs that disagree with the LOCK's ACK, as release 1.4 allowed.
     - low
     - STATUS reads the same pair states that the answer follows, so the two agree in every cycle. The plan gives the cycles.
     - bench test=lock (a STATUS after every trial, compared with the model)
   * - A5
     - A core reset in these cycles could leave a LOCK answered or pairs in a state that the model does not expect.
     - low
     - A core reset clears the pairs, the engine and the queue, as before, and sends no ACK that had not gone out. The change adds no register, and every register that it reads is cleared by the reset.
     - bench test=lock (core reset at the end, with and without an ABORT in the cycle after the decision: no ACK, or ACK OK, never ABORTED with the pair locked, STATUS as the model, and the next LOCK locks). The core enters reset 16 cycles after its request, so the sweep cannot put that entry exactly at the decision edge, and that case rests on the RTL
   * - A6
     - The 1.4 GHz grade's netlist has no net for "a pair of the mask unsettled". Synthesis merged it into capture control's done logic with the abort term.
     - medium
     - The change builds it from spares, an AOI22 for pairs 3 and 2 and a NAND2 with the existing net for pairs 1 and 0, so that grade takes four spares against three at 1.125 GHz.
     - the sign-off's equiv and rtl on the changed netlist of each grade
   * - A7
     - The select could reach registers other than result_q and detail_q, or the flag's own register and scan path.
     - medium
     - The six pins that move were chosen by tracing forward from each load of the flag: each reaches only result_q or detail_q. The flag's own hold path, its scan successor and every other load keep the flag, and outside LOCK_WAIT the select gives the flag.
     - the sign-off's equiv (every register's next state against the new RTL's netlist); our scan check on the changed netlist
   * - A8
     - The requirements ask that a change asked for as an ECO leave the frozen RTL as it is and carry its RTL change as a patch. Release 1.5 changed the RTL, bench and model in place and committed release 1.4's synthesized netlists so that make could still rebuild release 1.4's layouts, which the requirements' list of what is out of scope also rules out.
     - low
     - Release 1.5.1 keeps the change as an ECO. The tree's RTL, bench and model are release 1.4's again, byte for byte; the change is two patches in ``eco/`` that make applies to copies in the build folder; no netlist is committed and nothing in the build reads git history. Each grade's ECO has its own configuration and level (``krakow_thp_lock_result``, ``krakow_thp_1g4_lock_result``) with the grade's limits, a ``[frozen]`` table against release 1.4's DEF and its own goals, and the frozen design's configurations are release 1.4's (Krakow-THP plan, Release 1.5 change).
     - release run R8 of release 1.5.1: release 1.4's DEFs and then release 1.5's from the tree, SIGNOFF PASS for each grade's ECO and frozen design, ``make bench-base`` and ``make gatesim-base``

Review of the compact derivative
--------------------------------

The compact derivative lays the released function out again in an outline for 65% starting utilization (Krakow-THP plan, Compact derivative). Its plan was read against the requirements and the released floorplan, with the outline recomputed from the formula, the tile and stack ranges added up along each edge, the pins counted against the edges between the tiles, the spare distances measured over the new core, and the stack pitch derived again. Reset, scan shift and the change from capture to pass were worked through the new floorplan, and no hazard of the floorplan was found there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - On a 7 by 5 grid 17 island centres fell into a tile or the keep-out, and the sites beside the north tiles lay 33.3 um from the nearest spare of a function, above the bound of 32 um. The centre at (179.82, 14.77) in the keep-out had no answer: 3 um west of the keep-out lies tile 3's halo, whose nearest edge leads back into the keep-out.
     - high
     - The derivative takes 8 by 5 islands. The spare planner moves a centre to the nearest point 3 um outside every SRAM halo and the keep-out, in up to three steps, and fails when it finds none.
     - ``make spare-sites DERIVATIVE=compact`` (30.64 um at most); our spare check on the derivative's finished layout
   * - C2
     - The first outline, 467 rows, gave a die of 195.642 x 130.410 um, an aspect of 1.50021. With the 2.16 um margin only an even row count gives exactly 3:2. The floorplan check held the frozen outline and at most 56% at the start, which the derivative cannot meet.
     - medium
     - The core takes 466 rows and 3,535 sites, a die of 195.210 x 130.140 um (25,404.6 um2) at 65.39% to start, 66.03% with the spares. The floorplan check takes the die area goal from the derivative's limits and asks at least 65% at the start.
     - our floorplan check on the derivative; ``make check-bad`` (the released floorplan against the derivative's bounds must fail)
   * - C3
     - The stack pitch spread the block's 0.120 W over the whole core, but the rails cover only the rows, 70% of the derivative's core, and the SRAMs draw through their own pins. At 13.67 um the rails would drop 2.9 to 3.6 mV (0.42 to 0.51% of 0.70 V) instead of the 2.5 mV (0.36%) that the pitch was sized for.
     - medium
     - The derivative's power grid takes the cells' share, 96 mW, over the rows' 16,587 um2, which gives 4.46 uA per um and a pitch of 12.67 um. The released block keeps its grid, whose sign-off IR figure stands.
     - the sign-off's IR check on the derivative
   * - C4
     - The plan understated the height between the SRAM halos and the centre line, named M5 to M7 for the crossing over the macro where only M6 runs horizontally, named the rebuilt macro for every pair, and put the capture unit's writes at most 40 um from the channels, where the east tiles are 150 to 160 um away.
     - low
     - The plan gives 17.0 and 18.8 um, the crossing on M6 over the inner macro of each tile, and the capture writes to the east tiles with about 70 ps of wire against about 340 ps of setup margin.
     - the sign-off's setup at SS on the derivative (SRAM input paths)
   * - C5
     - The stack positions fell between sites, and the 72 management pins at 0.576 um take 41.5 um against the 29.0 um between the north stacks.
     - low
     - The column script puts every flop on a site and the site map holds those sites. The pins stand partly over the edges of the north stacks, which their wires reach on M5 and above.
     - our floorplan check (4,160 slice registers on their sites, pins on their edges)
