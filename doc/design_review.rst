Krakow-THP design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time later from the same documents. Each finding below was worked as a concrete case. The specification carries every fix, and the last column names the bench run or flow step that covers it.

First review
------------

==== ===================================================================== ======== ========================================================= =====================================================
#    Failing case                                                          Severity Fix                                                       Covered by
==== ===================================================================== ======== ========================================================= =====================================================
R1   The generator stepped only on captured symbols, so a later window's   high     Self-synchronizing generator loaded from 33 sign          bench test=lock (idle gaps, sparse valid, two
     training sequence no longer matched its samples and the export                 decisions, stepping on every valid sample, with lock      captures, training passes, lock status)
     aborted.                                                                       status and a mismatch count.
R2   A core reset alone in mid-packet let the management side accept      high     The core reset request goes to the management side at     bench test=reset_core (each cycle of an inbound and
     words that the flush then dropped, and a cut outbound packet ran               once and the core enters reset 16 cycles later. The       an outbound packet, next packet checked)
     into the next one.                                                             management side closes mgmt_in_ready, keeps its packet
                                                                                    state, discards the rest of a cut inbound packet and
                                                                                    closes a cut outbound packet with a CUT word.
R3   Narrow SRAM channels had floating rail segments and were too full.   high     Channels and pockets at least 15 um wide, each with its   flow pdn step (check_power_grid); sign-off grid and
                                                                                    own VDD and VSS stacks.                                   placement; our floorplan check (channel widths)
R4   The block's grid was sized for the whole 2%, but the PHY's grid      medium   Sign-off limit stays at 2%. The stack pitch is sized for  sign-off ir; the IR run record
     adds its own drop.                                                             1% at the block, and the integration notes give the
                                                                                    share.
R5   The decision assumed a main cursor of 1.0, so a 5% error moved       medium   Decision on wrap(g * z) with g = 1/w_0 of the set in      bench test=windows (w_0 off 1.0 by 5%)
     decisions across a boundary.                                                   force.
R6   One error register was overwritten while the update phase still      medium   The error is double-buffered, and the applied copy loads  every bench run's bit-exact tap read-back; mutants
     used it.                                                                       at the start of each update phase.
R7   The synchronous reset never reached registers behind a closed        medium   Each gate's enable is forced on in reset, and the gate's  bench test=reset_core (READ_TAPS after reset);
     clock gate.                                                                    latency is in the minimum reset length.                   our four-state X check; gate-level runs from all ones
R8   Stitching by location could follow a synchronizer's first stage      medium   The stages of each synchronizer are consecutive in their  our floorplan check on the stitched netlist;
     with an unrelated flop.                                                        chain, and no chain ends on a first stage.                sign-off crossings in mode shift
R9   CAPTURE never ended when one pair stayed silent, and STATUS queued   medium   STATUS and ABORT are served at once, and ABORT ends a     bench test=commands
     behind it filled the inbound FIFO.                                             CAPTURE or RUN at a symbol boundary.
R10  The outline was 56% full with scan flops counted, and the cell       low      Outline derived again after the first synthesis, and the  our utilization check at the first placement; the
     budget left out hold and repair buffers.                                       50,000 cells counted as placed cells.                     first synthesis run record
R11  A longer CONFIG after a short capture made the passes read words     low      The window length is latched at CAPTURE.                  bench test=windows
     never written.
R12  A coefficient load between capture and rebuild gave a biased set.    low      A coefficient load after a capture makes the window       bench test=windows
                                                                                    unusable in data mode until the next capture.
R13  The nearest odd integer is undefined at even codes of wrap(g * z).   low      A tie goes to the larger magnitude, and zero to +1.       bench test=windows (samples on even codes)
==== ===================================================================== ======== ========================================================= =====================================================

Second review
-------------

==== ===================================================================== ======== ========================================================= =====================================================
#    Failing case                                                          Severity Fix                                                       Covered by
==== ===================================================================== ======== ========================================================= =====================================================
S1   The replica started each window from zero history, so with b_1 = 1   high     The window keeps the K training bits that preceded it as  bench test=workload (switched capture, rebuild and
     and a last symbol of 5 before the window it rebuilt 1, 0, 1, 0                 the history of the regressor and the replica. A data-mode adapt passes against the model); bench
     where the partner sent -4, 5, -4, 5, and LMS then drifted the                  window must be captured with the switch bit, starting at  test=windows (data RUN on an unswitched window gives
     wrong way.                                                                     the partner's first precoded symbol, and other windows    NO_WINDOW)
                                                                                    are refused in data mode.
S2   Lock needed 33 correct raw signs in a row, which a channel such as   high     A loaded generator is verified over 256 samples and       bench test=lock (harsh channel: unseeded lock keeps
     1, 0.75, 0.5 almost never gives, and one wrong sign loaded another             locks with at most 96 disagreements. LOCK can also take a failing verification, seeded lock with slips locks,
     phase of the sequence.                                                         seed from the controller and slips the generator one      failure after 64 slips). Still open: a lagging seed
                                                                                    sample at a time until a verification passes.             or an unseeded lock can lock one or two samples late
                                                                                                                                              on such a channel (see LOCK in the interface).
S3   A silent pair held LOCK until a reset, and a full command queue      medium   ABORT ends LOCK too. The inbound stream is always         bench test=lock (ABORT of LOCK with a silent pair);
     stopped the inbound stream so that ABORT could not enter.                      consumed; a command that finds the queue full is dropped  bench test=commands (queue full, drop counted, ABORT
                                                                                    and counted.                                              gets through)
S4   A management reset alone cleared the inbound write pointer, which    medium   No FIFO pointer is cleared by one side's reset alone.     bench test=reset_mgmt (reset in each cycle of an
     could reach the core ahead of the reset notice and be read as                  While the other side is in reset, a side's pointer        inbound transfer, no stale command executed)
     stale words.                                                                   follows the other's synchronized pointer.
S5   An aborted rebuild pass left old symbols that the next data RUN      medium   A rebuilt flag, cleared by CAPTURE, LOAD_COEFF and        bench test=commands (ABORT during the rebuild pass,
     adapted on.                                                                    reset, is set only when a rebuild pass ends. While it is  next data RUN rebuilds first)
                                                                                    clear, a data RUN rebuilds first.
==== ===================================================================== ======== ========================================================= =====================================================

The reviewers also recomputed and found to hold the pass budget at K = 24, 32 and 40, the tap read-modify-write spacing, the replica's seven-cycle loop, the wrap as a 16-bit truncation, the SRAM read into the staging registers with its derate, the FFE input path after 355 ps, the management stream after 1.8 ns, the pin counts on each edge and the fit of each pair's SRAMs in its tile.
