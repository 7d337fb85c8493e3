Krakow-THP plan
===============

Krakow-THP estimates the post-cursor channel of each of the four pairs of a 10GBASE-T port and turns the estimate into Tomlinson-Harashima precoder coefficients for the link partner. It captures a window of FFE-output samples per pair into SRAM, runs delayed LMS over the stored window in repeated passes, renormalizes the feedback taps by the main cursor and exchanges results and configuration with the PHY's management controller as packets. The block is one of four in the quad-port PHY and is closed flat in ASAP7 at 1.125 GHz (889 ps). This document is the specification. What the ports show is in the Krakow-THP interface.

Function
--------

Each pair has K taps (``TAPS``, even, 24 to 40). Tap 0 is the main cursor, taps 1 to K-1 are the feedback taps. A window holds L symbols, 64 to 1,024 in steps of 4.

Formats
~~~~~~~

======================== ================ ====================== ================
Quantity                 Width, fraction  Range                  Register
======================== ================ ====================== ================
FFE sample z             12, 6            [-32, 32)              capture word
training bit t           1                0 is +1.0, 1 is -1.0   capture word
regressor r, rebuilt v   16, 11           [-16, 16)              regressor line
tap w                    24, 22           [-2, 2)                tap bank
filter sum y             24, 11           no overflow            accumulator
error e                  16, 11           [-16, 16)              pair_error
exchange value b, g      16, 14           [-2, 2)                replica
======================== ================ ====================== ================

Every number is two's complement, and every value below is the integer that the register holds.

Rounding
~~~~~~~~

Two rounding functions are used. For a product P and a shift s > 0:

- ``rna(P, s) = (P + 2^(s-1) - [P < 0]) >> s`` with an arithmetic shift, which is round to nearest with ties away from zero. ``rna(P, 0) = P``.
- ``rne(Q)`` rounds an exact quotient to the nearest integer with ties to the even one.

``sat(x, n)`` clamps x to the n-bit signed range. ``wrap(x, n)`` keeps the low n bits of x as a signed number, so ``wrap(x, 16)`` maps a value with 11 fractional bits into [-16, 16) modulo 32.

Filter, error and update
~~~~~~~~~~~~~~~~~~~~~~~~

For symbol n of the window the filter output and the error are::

    y[n] = sum over k = 0 .. K-1 of rna(w_k * r[n-k], 22)
    training:  e[n] = sat((z[n] << 5) - y[n], 16)
    data:      e[n] = wrap((z[n] << 5) - y[n], 16)

The update is one symbol late. The taps that form y[n] hold the updates of errors e[0] to e[n-2], and the update with e[n-1] is applied after y[n] is formed::

    w_k = sat(w_k + rna(e[n-1] * r[n-1-k], mu), 24)      for every k

After the last symbol the update with e[L-1] is applied, so a pass applies exactly L updates. The step shift mu is mu_train in training mode and mu_data in data mode. In data mode the regressor is PAM-16 after the precoder, with a mean power of about 85, so mu_data must stay above about 11 for the update to be stable at K = 24 to 40. Its reset value is 12. The product e * r has 22 fractional bits, the tap's own.

The regressor is r[n] = +2048 or -2048 from the training bit in training mode, and the rebuilt symbol v[n] in data mode. Before the window's first symbol the regressor is the window's history: r[-1-j] is +2048 or -2048 from the training bit that preceded the first sample by j+1 samples, for j = 0 to K-1. The training symbols are what the link partner sent before it switched to precoded data, so the same history serves both modes.

Replica and decision
~~~~~~~~~~~~~~~~~~~~

The first data-mode pass over a switched window rebuilds the sequence that the partner transmitted, with the coefficient set (b_1 to b_K-1, g) in force for the pair::

    u[n] = wrap(rna(g * z[n], 9), 16)
    a[n] = 2 * floor(u[n] / 4096) + 1, as a multiple of 2048
    v[n] = wrap(a[n] - sum over k = 1 .. K-1 of rna(b_k * v[n-k], 14), 16)

The decision a[n] is the odd integer in [-15, 15] nearest to u[n]. When u[n] is an even integer (its low 12 bits are zero) the tie goes to the larger magnitude, so a negative even code takes ``2 * floor(u[n] / 4096) - 1``, limited to -15, and zero takes +1. Before the window v[n-k] is the history, as for r. v[n] becomes the regressor of the later data-mode passes.

Renormalizer
~~~~~~~~~~~~

EXPORT computes, from each pair's taps::

    b_k = sat(rne(w_k * 2^14 / w_0), 16)     k = 1 .. K-1
    g   = sat(rne(2^36 / w_0), 16)

with exact quotients. A main cursor w_0 of 2^21 (0.5) or less gives the error CURSOR. A quotient that saturates is counted.

Training generator
~~~~~~~~~~~~~~~~~~

Each pair has a 33-bit generator with state s, where s[0] is the newest bit. A step produces the training bit ``t = s[12] xor s[32]`` for x^33 + x^13 + 1 (``s[19] xor s[32]`` for x^33 + x^20 + 1) and shifts it in at s[0]. The sign decision of a sample is its sign bit. Without a seed, LOCK shifts 33 sign decisions into s. With a seed, s is the given state. Then the generator steps on every valid sample of the pair, captured or not, and a sample disagrees when its sign decision differs from the training bit. The generator also keeps its last K training bits, which become a window's history.

Lock search
~~~~~~~~~~~

A pair decides its phase by correlating the sample values with the generator at three neighbouring phases. A window is 256 valid samples of the pair. For each sample z of a window the generator gives three bits: b0, the sample's own training bit, and b1 and b2, the bits that it will produce one and two steps later (``s[11] xor s[31]`` and ``s[10] xor s[30]`` for x^33 + x^13 + 1, ``s[18] xor s[31]`` and ``s[17] xor s[30]`` for x^33 + x^20 + 1, read before the step). The window accumulates::

    C_j = sum of (b_j ? -z : z)     for j = 0, 1, 2
    A   = sum of |z|

Each C_j is a 21-bit signed register and A a 20-bit unsigned one, which hold 256 samples of any 12-bit value (the magnitude of -2048 is 2048) without wrapping.

The pair's next valid sample after a window is the decision sample, and it is not accumulated. Two tests are made on the window, both only when A is at least 4,096 (a mean magnitude of 0.25), since a window of zero samples would pass every compare as 0 >= 0. The lock test passes when C_0 is at least three quarters of A and exceeds C_1 and C_2 each by at least a quarter of A (``4 C_0 - 3 A >= 0``, ``4 (C_0 - C_1) - A >= 0`` and ``4 (C_0 - C_2) - A >= 0``). The best phase j* is 0, unless C_1 > C_0 and C_1 >= C_2 (j* = 1) or C_2 > C_0 and C_2 > C_1 (j* = 2), so a tie keeps the smaller step, and the advance test passes when j* > 0 and ``4 C_j* - 3 A >= 0``. Every compare is a 24-bit signed difference with A zero-extended, which holds its whole range. The decision sample then does one of the following:

========= ==================================================== ============================= ===========
Outcome   Condition                                            Decision sample               Then
========= ==================================================== ============================= ===========
lock      lock test, seeded or the third or a later window     steps the generator           locked
continue  lock test, unseeded before the third window          steps the generator           next window
advance   advance test, fewer than 64 adjustments if seeded    steps the generator 1 + j*    next window
slip      neither test, seeded, fewer than 64 adjustments      does not step                 next window
fail      seeded, 64 adjustments, no lock                                                    failed
reload    neither test, unseeded                               first of the 33 sign bits     load
========= ==================================================== ============================= ===========

Slips and advances are the adjustments of a seeded search, one for each decision sample that makes one. An unseeded search counts none. Its windows are counted from the load, an advance does not restart the count, and it locks only at the end of the third or a later window. A load with a wrong sign is a distant phase of the sequence (both polynomials are primitive, so every nonzero state lies on it) whose output agrees with the true one for a long time. The polynomial is a trinomial, so one wrong bit of the 33 changes only about 20% of the next 256 training bits and 36% of the 256 after them. On a channel such as 1, 0.75, 0.5 such a load passes a first window, and release 1.0, which counted sign disagreements over one window, locked there in most unseeded searches. Mismatches are counted from the sample after the decision sample.

The decision reads only the registered sums, and with valid samples back to back it falls in one cycle together with up to three generator steps. The K bits of history are the generator's own bits, and after an advance the bits beyond the 33 of the state miss the j* skipped ones until they shift out. A trained window opens at least 257 samples after the last adjustment, so no window sees them.

A seeded lock at the true phase takes 257 valid samples, one more than in release 1.0, and each adjustment adds 257. An unseeded lock takes at least 33 + 3 x 257 = 804 valid samples, where release 1.0 took 289.

Let h_k be the channel's cursors as seen at the samples, with h_0 the main cursor and k < 0 the pre-cursors, and m the mean sample magnitude over the training sequence, noise included. The expected C_j of a window is 256 times the cursor that the generator's bit j lines up with, and A is 256 m. Our lock class holds the channels with

- h_0 >= 0.85 m, so that the true phase passes with margin,
- ``|h_k| <= 0.4 m`` for every pre-cursor (k < 0), so that the lock test at the true phase has margin and a window whose generator lines up with a pre-cursor fails it,
- h_1 and h_2 at most 0.75 h_0, so that a generator one or two steps behind advances, and
- ``|h_k| <= 0.5 h_0`` for every other post-cursor (k >= 3).

The seed's offset is counted at the pair's first valid sample after the command starts, whose index is 0. On a channel of the class a pair locks at the true phase for every seed from 2 samples behind to 64 ahead. A seed that lags advances once, and a seed that leads slips once a sample, as in release 1.0. A seed 3 or more behind either reaches the true phase by advances, which strong post-cursors allow, or slips away and fails.

A pair locks at another phase only when a window there passes the lock test, and on the class that takes an excursion of at least five standard deviations. One or two steps behind, C_1 or C_2 lines up with the main cursor and exceeds C_0, where a lock needs C_0 above both by a quarter of A. On 1, 0.75, 0.5 one step behind, C_0 - C_1 averages -4,100 over windows with a standard deviation of 920, against the +4,600 that a lock needs, which is more than nine standard deviations. Further away the cursor that C_0 lines up with is too small for the first part of the lock test. A seed k samples ahead slips through the phases k to 1 ahead, and at each of them C_0 lines up with a pre-cursor ``h_-j``, C_1 and C_2 with the pre-cursors further out; only the first part of the lock test, 0.75 m, stands against a lock there. A pre-cursor of 0.4 m leaves 0.35 m of margin, about five standard deviations of a window on the study's channels. The class of release 1.1 first allowed ``h_-1`` and ``h_-2`` up to h_0 - 0.4 m and further pre-cursors up to 0.5 h_0, which left three to four standard deviations: on 0.55, 1, 0.45, -0.2, 0.1, 0.05 two of 30,000 seeded searches locked at a wrong phase (Krakow-THP design review, finding L10). The lock study (run records Lock phase and Pre-cursors) ran every channel of the class named here from 2 behind to 64 ahead, 5,000 times each, and 1,000 unseeded searches, with one and two pre-cursors up to the class edge, and found no lock at another phase.

An unseeded pair locks at the true phase once a load's 33 signs follow the symbols at the true phase or one or two places earlier. With small post-cursors that is the first or second load. On 1, 0.75, 0.5 only a lagging run of 33 comes, on average after about 280,000 samples at the bench's noise, and later with more noise. On 1, -0.75, 0.5 such a run needs a 35-symbol stretch that the sequence holds once a period, so an unseeded lock is practically absent. That is the limit of an unseeded lock, and a seed is needed on such channels.

Outside the class a pair ends in one of three ways. When no phase passes, as with noise of the size of the main cursor or silent samples, a seeded pair fails after 64 adjustments (LOCK_FAILED) and an unseeded one searches until ABORT. A seed 3 or more behind on a channel without strong post-cursors fails the same way. A pre-cursor or post-cursor at least as large as the main one can win the correlation, and the pair can then lock at that cursor's phase. A pre-cursor above 0.4 m but below the main cursor can do the same, rarely near the edge and more often as it grows. The FFE ahead of the block keeps the main cursor the largest and the pre-cursors small, and the study gives the outcome on such channels. Near the edge of the class a true-phase window fails now and then, and a seed that needs all its adjustments can then fail, but the study found no lock at another phase there either.

ABORT makes a searching pair unlocked at once, and a core reset clears the search. The LOCK's answer is taken from the pairs of its mask one cycle after capture control sees the end, as given under Ending a LOCK below. Idle cycles between valid samples change nothing, since a window and its decision count only valid samples. Commands run one at a time, so no CONFIG, CAPTURE or second LOCK meets a running search. A CONFIG after a lock that changes the polynomial moves the locked pairs off the partner's sequence while they stay locked, so their mismatch counts climb, and a LOCK should follow it.

Ending a LOCK
~~~~~~~~~~~~~

A pair writes its lock state at the core_clk edge of its deciding sample. At the next edge capture control sees every pair of the mask settled and raises its done flag, and at the edge after that the pass sequencer takes the LOCK's answer and the engine goes idle. The answer follows the pairs of the mask at that moment. A pair of the mask that is neither locked nor failed can only have been left unlocked by an ABORT, so the LOCK ends with ABORTED when there is one, and otherwise with LOCK_FAILED and the failed pairs in the detail, or with OK. Release 1.4 took ABORTED from the aborted flag instead, which an ABORT in the cycle after the last decision still set (design review, finding L6).

With D the edge of the last pair's decision, S the edge at which the pass sequencer takes the LOCK, and an ABORT counted at the edge at which it is taken:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ABORT taken at
     - Last decision locks
     - Last decision fails
     - Release 1.4
   * - S or S + 1
     - ignored, before the pairs start; OK
     - ignored; LOCK_FAILED
     - at S + 1 ABORTED, every pair locked or failed
   * - S + 2 to D - 1
     - searching pairs left unlocked; ABORTED
     - the same
     - the same
   * - D
     - deciding pair left unlocked; ABORTED
     - deciding pair left unlocked; ABORTED
     - the same
   * - D + 1
     - ignored; OK
     - ignored; LOCK_FAILED
     - ABORTED, the race
   * - D + 2 and later
     - ignored; OK
     - ignored; LOCK_FAILED
     - the same

An ignored ABORT gets no answer, and it cannot reach a later command. It sets the pass sequencer's aborted flag for the rest of the LOCK, which nothing reads there, and the flag clears in the idle state before the next command can start. The ABORT at S or S + 1 comes before the pairs start, because the start has priority in capture control and in the pairs. Release 1.4 answered the one at S + 1 with ABORTED after the whole search, with every pair locked, which is the race of finding L6 at the other end of the LOCK. Since release 1.5 it answers from the pairs, and a controller that sees the pairs still searching in STATUS after its ABORT sends it again.

A STATUS in these cycles gives the lock states as they stand when it is served: searching up to D, then locked or failed, or unlocked where an ABORT came at or before D. Its answer and the LOCK's ACK therefore always agree. A core reset in these cycles clears the pairs, the engine and the queue as the Krakow-THP interface (Resets) gives, and the LOCK's ACK is sent only if it went out before the reset.

Ending a CAPTURE or a RUN
~~~~~~~~~~~~~~~~~~~~~~~~~

With S the edge at which the pass sequencer takes the command, capture control starts a CAPTURE at S + 1, and its start has priority over an ABORT in the same cycle. The pass sequencer therefore records no ABORT at S + 1 either, and like the one at S, which finds it idle, that ABORT is ignored and the CAPTURE ends with OK and its window. From S + 2 on, an ABORT reaches capture control while it runs, and the CAPTURE ends two cycles later with ABORTED and no window. A RUN primes its memories at S + 1 and S + 2, so an ABORT at S + 1 ends it at the end of the priming, with no pass.

An ABORT during a pass is acted on at the end of a slot. At the end of any slot before the last, the pass is cut: an adapt pass drains at once, and a rebuild pass first waits for the replica to write the symbols in flight. A cut pass sends no PASS packet and is not counted, and a cut rebuild pass leaves the rebuilt flag clear. Once a pass has reached its last slot it ends as usual, sends its PASS packet and is counted, a rebuild pass setting the rebuilt flag, and the RUN then drains and ends with ABORTED. The pass sequencer keeps a cut flag for this, since its aborted flag alone cannot tell a rebuild pass that an ABORT cut from one that it reached in its last slot.

Throughput
~~~~~~~~~~

A pass costs K cycles a symbol and a tail of K/2 cycles plus at most 10 cycles of pipeline and restart, so back-to-back passes over 1,024 symbols take at most 1,025 K cycles each (32,800 at K = 32). The workload run reports ``FIGURE pass_cycles`` and ``FIGURE taps``.

Units and pipeline
------------------

=================== ===== ===================================================================
Unit                Count Function
=================== ===== ===================================================================
ffe_capture         1     input registers, packing four samples a word, capture SRAM writes
training_gen        4     generator, lock search and its correlators, sample index, mismatch count, history
pass_sequencer      1     slot and phase counters, SRAM read schedule, RUN and pass control
mac_slice           8     K/2 taps, regressor line, one multiplier, one adder, accumulator
pair_error          4     joins the two slice sums, forms e, holds the applied copy
precoder_replica    4     K-1 coefficients and g, v history, one multiplier
renormalizer        1     one sequential divider for all pairs
packet_rx           1     decodes inbound packets, queue, STATUS and ABORT at once
packet_tx           1     builds outbound packets
command_control     1     runs queued commands one at a time
async_fifo          2     inbound and outbound crossings
mgmt_link           1     management side of both streams: closing, discarding, CUT word
reset_control       2     reset synchronizers, core entry delay, reset notices
=================== ===== ===================================================================

Every pair runs in lock-step. A pass is a run of slots of K cycles, one slot per symbol. The first K/2 cycles of a slot are the filter phase and the other K/2 the update phase. Slice 0 of a pair holds taps 0 to K/2-1 and slice 1 holds taps K/2 to K-1. In cycle j of the filter phase a slice reads its tap j and regressor entry j. In cycle j of the update phase it reads tap j and regressor entry j+1. So each slice reads exactly one tap a cycle through its K/2-to-1 mux, and one multiplier and one adder serve both phases.

The regressor line of a pair holds r[n] to r[n-K] during slot n, K+1 entries of 16 bits. Slice 0 holds entries 0 to K/2 and slice 1 entries K/2 to K, so entry K/2 is held twice. At the start of a slot the line shifts by one and r[n] enters. At the start of a pass the line is loaded from the window's history.

The slice pipeline is:

===== =============================================================================
Stage Work
===== =============================================================================
0     tap and regressor read, registered (tap mux and regressor mux)
1, 2  multiplier, 24 x 16 signed (the update uses e sign-extended to 24 bits)
3     scaling and rounding: rna with shift 22 (filter) or mu (update)
4     adder: accumulate (filter) or add to the tap and saturate (update); tap written
===== =============================================================================

A tap is written back four cycles after its read and is next read at least K/2 cycles later, so the read-modify-write needs no bypass. The update stage carries the tap value read in stage 0. Each tap register has its own clock gate, enabled in the cycle of its write.

pair_error adds the two slice sums when the last filter product has been accumulated, and forms e[n] about seven cycles after the filter phase ends. The update phase of slot n+1 applies e[n]. Because the next error is formed while that update phase runs, the error is double-buffered: the applied copy is loaded from the formed one at the start of each update phase. The error broadcast to the slices leaves a register, so its fanout costs no logic depth.

Slot 0 of a pass has a filter phase only, since there is no earlier error. After the last slot one more update phase applies e[L-1], and the next pass starts its first filter phase right after it, because every tap that the filter reads has been written by then. A pass of back-to-back passes therefore takes exactly L K cycles. A rebuild pass takes L K + 7 cycles: the replica delivers each symbol K + 4 cycles after its slot starts, and the last one is written 3 cycles after that.

The replica uses one multiplier. In each slot it forms the older products rna(b_k v[n+1-k], 14) for k = 2 to K-1 of symbol n+1, and g z[n+1], while v[n] is being finished. The last product of the slot is b_1 v[n]. From v[n] through that product, the sum and the 16-bit truncation that is the wrap, to v[n+1] takes at most seven cycles, inside the K-cycle slot.

A LOAD_COEFF's payload goes into the single coefficient buffer of packet_rx as it arrives, and command_control copies the K values from it into the pair's replica, one a cycle, when the LOAD_COEFF starts. The buffer is claimed at the first payload word, when no earlier LOAD_COEFF holds it, and freed 2 cycles after a LOAD_COEFF starts, once the copy has read word 0. The copy reads a word in 2 cycles, and payload words arrive at most one per mgmt_clk cycle, at least 3 core_clk cycles apart at either grade, so the next payload can never overwrite a word before the copy has read it.

Memories
--------

Eight ``fakeram_256x64`` macros stand behind the wrapper ``sram_256x64``. Each pair has a capture SRAM and a rebuilt SRAM. Symbol n of a window is in word n/4, lane n mod 4, and lane i is bits 16i+15 to 16i.

=========== ===============================================================
SRAM        Lane contents
=========== ===============================================================
capture     bits 11:0 sample z, bit 12 training bit, bits 15:13 zero
rebuilt     rebuilt symbol v[n]
=========== ===============================================================

During a pass each SRAM is accessed at most once every four slots. A read lands in a staging register beside the macro, which feeds the slices and the error unit one symbol a slot, so no path runs from a macro output to a slice in one cycle. Each macro is clocked through a gate of its own that opens only in the cycles in which ``ce_in`` is high (Power). The macro's model drives unknown data after an edge with ``ce_in`` low, and the gated macro holds its last read instead, so the staging register loads only in the cycle after a read, whichever the macro does. The kit's behavioural model ORs each write into the old word, so the testbench uses our own model of the macro with plain writes. The Liberty view is typical only and carries a 10% derate at every corner.

Clocks, resets and modes
------------------------

========== ========== ========== ==============================================================
Clock      func       shift      Domain
========== ========== ========== ==============================================================
core_clk   889 ps     10 ns      everything except the management side of the FIFOs
mgmt_clk   4 ns       10 ns      stream ports, inbound FIFO write side, outbound read side
========== ========== ========== ==============================================================

The clocks are asynchronous. Setup uncertainty is 27 ps on core_clk and 120 ps on mgmt_clk, and hold uncertainty 8 ps, in both modes. In func ``scan_en`` is held at 0. In shift it is an input timed at the shift clock.

Each reset is synchronized by two plain flip-flops, so every functional flip-flop with a reset has a synchronous one and is scannable. The datapath registers that every use qualifies by a valid flag have no reset: the regressor lines, the slices' stage 0 operands and later pipeline words, the staging registers and the FIFO words. The core reset request goes to the management side at once, and the core enters reset 16 cycles later. Every clock gate in front of registers with a reset has its enable forced on while its domain is in reset, so the reset reaches every gated register. The FIFO storage words have no reset, and their gates open in reset only when both domains are in reset, because a word that one side's reset overwrote could still be read by the other side. The core side of both FIFOs stops reading and writing as soon as the synchronized core reset request rises, 16 cycles before the rest of the core enters reset.

The FIFOs are flushed without clearing a pointer on one side alone, because a pointer that jumps to zero can reach the other side ahead of the reset notice and be read as new data. While a side's partner is in reset, that side's pointer follows the synchronized pointer of the other side, which discards what the FIFO holds. The pointers return to zero only when both domains are in reset. The behaviour at the ports is given under Resets in the interface.

Clock gating is explicit, through the ``clock_gate`` wrapper on the kit's ICG with its test enable tied to ``scan_en``. Each tap register has its own gate, and so do each regressor line, each replica and each idle unit. The SRAM gates are the exception, with the test enable tied low (Power). Full scan uses 16 chains, 15 on core_clk balanced within 5% and one on mgmt_clk, stitched by location after the first global placement. Once the clock tree is built the chains are stitched again, with the flops of each clock leaf in one run, because only a hop between two leaves can need a hold buffer. The stages of each synchronizer follow each other in their chain, and no chain ends on a first stage.

Floorplan
---------

The outline is 3:2, sized for 53% starting utilization over the core less the keep-out. The 30 x 30 um keep-out at the southeast corner holds no cell, rail, via or wire except M6 and M7 signal routes. Pairs 0 and 1 take the west half and pairs 2 and 3 the east half. Each pair's tile has its two SRAMs against the nearest north or south edge, pins facing a shared channel of at least 15 um that holds the staging registers and room for hold buffers. The tile's slices, error unit and replica sit between its SRAMs and the die centre. The capture unit lies along the west edge behind the FFE pins, the sequencer and renormalizer at the centre, and the packet units and FIFOs behind the north pins.

Our placement script puts each slice's tap registers, accumulator and regressor flops in bit-ordered columns, with bit k of every tap in the row beside bit k of the slice adder, and fixes them before global placement. It writes the site map that the floorplan check compares after placement and after routing.

Each slice has two bands of columns. The 13 regressor columns of 16 bits form the band beside the SRAMs, whose reads land in them, and the 12 tap columns and the accumulator of 24 bits form the band towards the die centre, where the error unit sits. Bit k of a column takes two rows, so every tap's bit k shares one row pair with its mux and write-back wiring. With one row a bit and three bands, that wiring needed more horizontal tracks than a row holds, and the global router's overflow sat in the columns. The two bands with their gaps take 22.7 um, which is what the 24.3 um between the SRAM halo and the centre line leave after 1.08 um under the halo and 0.54 um at the centre line. Each slice is then 28.1 um wide, and the two pairs on one edge fit side by side with room to spare.

The standard cells take about 38% of the core that the SRAMs and the keep-out leave. Global placement aims at a density of 0.5, so the cells spread over most of the core, and the edge bands carry logic too. The placer sees the router's capacity, derated by a quarter on every signal layer, when it judges congestion.

Signals route on M1 to M7 and clocks on M4 to M7. Power is on M1 and M2 rails and an M8 and M9 mesh joined by via stacks, with no straps on M3 to M7. The block's power pins are its M9 straps. The limit of the requirements is 2% of the supply per rail, and the PHY's grid adds its own drop to the block's, so the block keeps 1% per rail from its straps to the cells, which its sign-off limit holds in every grade and in the derivative, and the top level keeps the other 1% from its bumps to the straps. The stack pitch is sized for that 1%. Each SRAM counts 3 mW, and IR figures are estimates.

A rail is fed only where a stack lands on it, so the stack columns follow the row pieces. Every SRAM channel and every pocket beside a macro or the keep-out gets its own VDD and VSS stacks, and every row piece has a column flush with each of its ends, where it meets a macro's halo, the keep-out or the core's edge. Between two stacks a rail draws from both sides, but at its end it draws from one, so a few um of rail there, with a clock buffer at the end, drop more than the middle of a pitch does. Ends of pieces in different bands that lie within one column and its spacing share the column that stands inside both pieces, and a column beside the keep-out keeps 0.6 um from it, over the 0.5 um that M9 needs from the keep-out's obstruction beside a wide strap. Within a piece no two columns stand further apart than the stack pitch. The floorplan check holds every rail end of every row piece to a stack of its net within 3 um. The rail just above the keep-out is the one exception: no strap comes near enough to the keep-out to land on it, so over the keep-out's width it is fed along the rail from the west, and only the sign-off's IR analysis judges it. The whole sign-offs of the current layouts give the drops:

======================= ================= ================= ==============
Level                   VDD               VSS               Run
======================= ================= ================= ==============
1.125 GHz grade         0.56%             0.44%             W10
1.4 GHz grade           0.62%             0.60%             W12
compact derivative      0.56%             0.60%             W13
======================= ================= ================= ==============

The outline is derived from the synthesized netlist at ``TAPS`` = 24, with each flop counted at the area of the scan flop that replaces it:

============================================ ==================
Quantity                                     Value
============================================ ==================
standard cells, scan flops counted           9,088.9 um2
eight SRAMs                                  5,617.9 um2
keep-out inside the core                     775.1 um2
core area, (cells + SRAMs) / 0.53 + keep-out 28,523.8 um2
core, rows and sites rounded                 207.90 x 137.16 um
core margin                                  2.16 um
die                                          212.22 x 141.48 um
============================================ ==================

The die height h solves (1.5 h - 2 m) (h - 2 m) - (30 - m)^2 = (cells + SRAMs) / 0.53, with m the core margin, and the core is then rounded to whole rows and sites. The margin is a multiple of both the row height (0.27 um) and the M4 track pitch (0.048 um). Hold buffers, repair buffers and the clock trees add about 15% to the cells after this point, which the 47% of free area takes up.

The requirements estimate about 50,000 placed cells, and ``TAPS`` is the parameter that moves the count most. At ``TAPS`` = 24, the smallest count that the architecture accepts, release 1.0 placed 50,376 cells. Release 1.1's lock search added 4,006 cells at synthesis, in the correlators, window sums and decision logic of the four pairs, and raising the repair margin from 70 to 110 ps added about 1,100 placed cells, which brought that release to 55,965. The planned size is therefore about 55,000 placed cells at ``TAPS`` = 24, 10% above the requirements' estimate for those two reasons. Release 1.2 places 54,893 cells, with 28 more clock gates and 6 tap buffers. Function is neither cut nor padded to come nearer the estimate. The sign-off limits set a ceiling of 100,000 cells, twice the estimate, because synthesis settings alone move the count by up to half, and the ceiling is what sign-off judges.

Timing and threshold voltage
----------------------------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also checked at FF. LVT is the base flavour, SLVT goes only where a path needs it and stays at most 28% of cells, and RVT may take idle logic. Our own targets are a core_clk skew of at most 30 ps over the registers and an insertion delay of at most 300 ps at SS. The SRAM clock pins are aimed 60 ps ahead of the registers' mean arrival, because their inputs need about 50 ps of hold at every corner and an early clock saves hold buffers in the channels. Setup into the SRAM inputs has about 340 ps to spare at SS, and the reads gain what the writes lose. The tree reaches an SRAM only at the nets that run near it, so the aim is held within 35 ps.

Power
-----

Power is judged at the sign-off workload (bench run workload: LOCK, three training passes, export, a data-mode capture and three data passes, about 140 us), at TT with extracted parasitics. The four instances of the quad-port PHY train together at link-up, so this is the block's peak. The sign-off's figure is the Liberty power of every instance, the SRAM macros' own pin power among them, plus the 3 mW for each SRAM that the requirements count because the macro models carry no array power. The goal of at most 45.0 mW applies to that sum, and the 24 mW of the SRAMs' allowance does not move with their clocks. The IR check takes the same power for each instance, so every SRAM also counts there at 3 mW and more. Both figures rest on a Liberty view of the macro that is typical only, so they are estimates.

Release 1.1 took 68.3 mW there. Of that, 25.2 mW was the SRAMs' Liberty power. The macro's Liberty charges 1.345 pJ on each rising and each falling clock edge whether or not it is enabled, 24.2 mW for the eight, and it leaks 1.0 mW, while CE is high in 1.3% of cycles on a capture SRAM and 0.5% on a rebuilt one (run record Power at the workload).

Release 1.2 adds these gates, each on the ``clock_gate`` wrapper:

============================ ======================== ============================== ==============
Gate                         Registers                Open in the cycles with        Estimate (mW)
============================ ======================== ============================== ==============
SRAM clock, one per macro    the macro's clock pin    the macro's CE (read or write) -24.1
error sample                 12 flops a pair          the sample load                -0.23 for the
formed error                 16 flops a pair          the join's valid               three
applied error                16 flops a pair          the error apply
stage 0 operands             72 flops a slice         a read issued (``valid_q``)    -0.24
============================ ======================== ============================== ==============

The estimates take the dynamic power of each register in release 1.1 times the share of cycles that its gate stays closed, and give about 43.7 mW. The SRAM gate's estimate includes the clock buffer at each macro pin, which the gate replaces, and leaves the macros' leakage as it is.

SRAM clock gate
~~~~~~~~~~~~~~~

The gate sits at the macro's clock pin and drives it alone. Its enable is the net that drives the macro's CE, so the macro sees an edge exactly in the cycles in which it reads or writes. The clock tree stage takes each SRAM gate off the clock net for the build and then joins it to the tree net that brings the macro pin closest to its aim, 60 ps ahead of the registers' mean arrival, so the aim and its 35 ps window are as before. The gate's own clock pin is then about 60 ps plus its delay ahead of the registers that launch the enable. At SS its setup loses that much against a register-to-register path. On the layout of release 1.2 the enable has at least 303 ps of setup slack at SS, where the macro's own CE pin, its tightest input, has at least 341 ps. Its hold gains the same amount, because the registers' launching edge comes after the gate's latch has closed. The macro's input pins keep their hold, because the macro pin's arrival is unchanged. The tree stage sizes the gate to ICGx5 in SLVT, whose delay into the 25 fF pin is about 47 ps at SS, because near some SRAMs the tree offers few nets early enough for a slower gate. A tree net whose driver lies more than 30 um from the macro feeds the gate through a tap buffer beside that driver, so that the long branch loads the buffer and not the tree. Without the tap buffers the branches on two upper tree nets raised the register skew from 20 to 30 ps.

In shift the SRAM gate's test enable is tied low. The SRAM holds no scan state and is clocked only when the shifted state happens to set its CE. In release 1.1 the macro took every shift edge with CE and WE from the same shifted state, so its contents after a shift were undefined then too. In reset every CE source is reset, so the SRAMs take no edge. The gate holds nothing across a reset, because its latch follows the enable in every low phase of the clock. At LOCK, ABORT and the change from capture to pass, CE is what it was in release 1.1, so the macro takes its edges in the same cycles. The lower power also lowers the IR drop, which stays an estimate.

Other gates
~~~~~~~~~~~

Each error unit's sample, formed error and applied copy load once in a slot, in about 3.3% of cycles, and each now has a gate opened by its load enable, with reset as for every other gated register. Each slice's multiplicand and Booth digits are stage 0 registers. They load at the edge that ends a cycle in which ``valid_q`` is high, which is the cycle after the sequencer issued the read, and their gate is opened by ``valid_q``, so they load at exactly the edges at which they loaded before. A read is issued in 78% of the workload's cycles. These registers have no reset, as before, and no stage reads them without a valid flag behind them. The slice's tap read register stays on the ungated clock, because it also serves the tap read port while the slice is idle.

What stays clocked
~~~~~~~~~~~~~~~~~~

The training generators and their index and mismatch counters run at every valid sample, because a locked pair must follow the partner's sequence. The capture unit's sample registers, the slices' tap read registers and pipeline controls, the FIFO pointers and their synchronizers, the packet and command staging registers and the clock tree above every gate also stay clocked. That is what the block draws while the engine waits between retrainings, besides the leakage and the SRAMs' 3 mW each, and the locked workload does not measure it.

Speed grades
------------

The block is built in two speed grades. The 1.4 GHz grade serves the PHY's faster port variant, whose port clock runs at 714 ps, and uses the same RTL, constraints, testbench and flow as the 1.125 GHz grade. The grade is chosen when the block is built (``GRADE`` in make, with ``1g125`` the default and ``1g4`` the faster grade), and each grade has its own build folder, sign-off level and views.

====================== ===================== =====================
Quantity               1.125 GHz grade       1.4 GHz grade
====================== ===================== =====================
sign-off level         ``krakow_thp``        ``krakow_thp_1g4``
core_clk in func       889 ps                714 ps
core_clk in shift      10 ns                 10 ns
mgmt_clk               4 ns                  4 ns
FFE input delay        355 ps                355 ps
management budgets     1.8 ns                1.8 ns
scan ports in func     222.25 ps             178.5 ps
crossings and resets   at most 889 ps        at most 714 ps
power at the workload  at most 45.0 mW       at most 56.0 mW
workload               at least 137,000 ns   at least 110,000 ns
====================== ===================== =====================

The constraints take core_clk's period from the variable ``CORE_CLK_PERIOD``, which each grade's build and sign-off configuration set, and refuse to read without it. Nothing else in them differs between the grades. The port budgets stay in absolute time, because the abutting equalizer and the management controller do not get faster with the port clock. The scan ports keep a quarter of the period in func, as the sign-off limits ask. The crossings and the reset pins are bounded by one core_clk period of the grade. That bound keeps a Gray pointer one bit wide at the sampling edge and a FIFO word settled before the synchronized pointer lets it be read, and it is tighter than the management side needs.

Behaviour
~~~~~~~~~

The grades send the same packets in the same order, and a pass takes the same number of core_clk cycles in both. The management stream keeps its 4 ns words, so whatever waits on the stream lasts as long in ns in both grades and takes more core_clk cycles in the faster one. The workload therefore lasts a little more than 714/889 of its length at 889 ps (112,388 ns in the sign-off's workload run, against the 110,000 ns that the limits ask), and the bench's pass figure reads 24,571 cycles against 24,575. We have not traced those 4 cycles.

The core enters reset 16 core_clk cycles after its synchronized request, and the management side must close ``mgmt_in_ready`` before that. The request reaches the management side through a synchronizer of two mgmt_clk stages within the crossing bound, and ``mgmt_in_ready`` falls as soon as the second stage is set, so the last word is accepted at most 8 ns plus one core_clk period after the request. Sixteen cycles cover that for any period above 533 ps, with 2.7 ns to spare at 714 ps and 5.3 ns at 889 ps. ``make check-reset-entry`` runs the RTL at both periods with the request swept over 64 phases of the clocks and fails on any word accepted with the core logic in reset.

The synchronizers lose 175 ps of resolution time at 714 ps. On the grade's layout of run M4 the least time left after a first stage is 512.7 ps at SS, against 656.4 ps at 889 ps (``make path-classes``). We give no MTBF figure, because the kit gives no metastability data and we have not simulated the flop's time constant.

Timing
~~~~~~

A grade may differ in what the build derives from the period:

- the synthesis target, which synthesis reads from the constraints, so the netlists differ in their logic but keep every register and its name
- repair margins at placement, routing and ECO, and the cells that repair chooses, with SLVT at most 28% of cells in both grades
- the clock tree's buffers and settings, the SRAM gates' tree nets and the scan chains' order, which follow the placement
- the ECO round's edits

A grade may not differ in the RTL, the behaviour at the ports, the pins and their positions, the outline and die area, the floorplan with its SRAM tiles and keep-out, the slice columns (4,160 flops on their sites), the power grid or the SLVT budget. The layout scripts enforce the settings part of that. A grade's own settings may change only the placement, clock tree, routing and ECO stages, and the floorplan, slice column, power grid and scan settings are shared.

Synthesis at 714 ps gives 51,150 cells against 50,284 at 889 ps, and the layout places 56,196 against 54,893, with SLVT at 17.3% against 9.5% and a starting utilization of 55.18% against 54.76% of the frozen outline. Placement and routing repair to the same margins as in the 1.125 GHz grade (110 ps setup, 5 ps hold), because those margins cover the gap between the flow's estimate and the sign-off timer, which does not shrink with the period. The ECO round aims at 100 ps of setup and 10 ps of hold. Below the routing stage's margin it has room to repair hold on the FFE inputs, whose data path is three buffers and whose setup lies near 120 ps at SS. The FFE inputs leave 332 ps of the period after their input delay and uncertainty, less the capture flop's setup and the capture clock's offset from the reference register, and their hold at FF rests on a minimum input delay of 0 against the same reference. They are the limiting path of the grade at both corners. The logic classes (lock search, slice datapath, replica, renormalizer) close between 114 and 127 ps at SS.

The tree reaches the north SRAMs through longer branches than in the 1.125 GHz grade, because its upper net lies 112 to 131 um from them. The grade's SRAM gates may hang on a net up to 150 um away, through a BUFx12f tap buffer that drives the longer branch. The tap buffers at one driver stand 2.16 um apart, in turn below, at and above it, because four of them in one row made the grade's worst IR drop.

The SRAM clock pins keep their aim 60 ps ahead of the registers' mean arrival, with the window of 35 ps. The hold that the macro inputs need, about 50 ps at every corner, does not shrink with the period. Setup into the SRAM inputs had about 340 ps to spare at 889 ps and keeps about 165 ps at 714 ps, and the read path from each macro to its staging register gains the lead. The SRAM gate's enable had 303 ps of setup slack at 889 ps and keeps about 128 ps. Hold at FF does not depend on the period, so the hold margins and OCV are as in the 1.125 GHz grade.

Power and IR
~~~~~~~~~~~~

The power goal is the 1.125 GHz grade's goal times 889/714, the same energy over the workload's core_clk cycles. That ratio also scales the SRAMs' allowance of 24 mW, which does not move with the clock. Scaling the dynamic part of release 1.2's Liberty power (18.5 of its 19.7 mW, the rest leakage) by the same ratio gives 23.0 mW, and with the leakage and the allowance about 48.3 mW. The faster grade's extra SLVT cells and buffers add to that. The IR drop rises with the power, against the block's share of 1% per rail, and Floorplan gives each level's drop.

Checks
~~~~~~

Every check of the 1.125 GHz grade applies to the faster one on its own layout: sign-off, the floorplan check with the same site map, the SLVT share, our clock check (register skew at most 30 ps, insertion at most 300 ps, each SRAM within 35 ps of its aim), X after reset, scan shift, the reset entry check and the replicas' gating check. The sign-off's equivalence check proves each grade's netlist against the RTL, and CI runs both grades' synthesis, placement, equivalence and early checks. The first whole sign-off of a grade writes its rows of the record.

Spare cells
-----------

Both grades carry spare cells in their base layers, so that a late fix can be made in the metal layers alone. A spare is a cell of the kit that drives nothing and whose inputs are tied low, and a metal-only change takes it into use by rewiring its pins. The spares stand in islands on a grid over the core, with the same islands, cells, sites and instance names in both grades.

Changes and the spares they take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix of this block will most likely be one of the following.

============================================ ====================================================== =====================================
Class of change                              Example in this block                                  Spare functions taken
============================================ ====================================================== =====================================
next-state term of a control state machine   a lock search outcome, a pass sequencer restart, a     NAND2, NOR2, AOI21, OAI21, AOI22,
                                             packet unit state that needs one more condition        NAND3, NOR3, INV
configuration register reset value or decode a mu_data reset value, a register address decode       AND2, OR2, TIEHI, NAND3, NOR3, XNOR2
status bit or packet field                   a new STATUS flag, a packet field taken from another   scan flop, AO22 as a 2-to-1 select,
                                             register                                               AND2 for its reset term
datapath condition                           a saturation or wrap test, a rounding tie              XOR2, XNOR2, MAJ, NOR3, NAND3, AO22
clock gate enable term                       a gate that must also open in another state            OR2, AND2, AOI21, OAI21
repair of a path that the fix makes long     a detour to an island, a long net into a new load      BUFx2, BUFx4f, INVx1, INVx3
============================================ ====================================================== =====================================

Every register of the design is an SDFH scan flop without a reset pin, and a reset is a synchronous term ahead of D, so a spare flop that takes a register's place takes an AND2 or OR2 of its island for the reset. No clock gate is spare. A new gate would hang a new branch on the tree with its own insertion delay, and a fix that needs one more gated register keeps it on an existing gate and widens that gate's enable instead.

Mix
~~~

Each island holds the same cells. The logic is LVT, the base flavour, in the x2 drive where the kit has one, because a spare's output usually drives a wire back from its island (below). One scan flop of each island is an SLVT SDFHx2, which can take the place of a fast or heavily loaded register of the 1.4 GHz grade. Into 20 fF an LVT SDFHx1 takes 168 ps from the clock and an SLVT SDFHx4 71 ps. A flavour is drawn in the base layers, so a fix cannot change it later.

==================== ========================= ======= =========================================
Function             Cell                      Count   Inputs tied
==================== ========================= ======= =========================================
scan flop            SDFHx1, LVT               2       D, SI, SE and CLK of each
fast scan flop       SDFHx2, SLVT              1       D, SI, SE and CLK
buffers              BUFx4f, BUFx2             1 each  1 each
3-input NAND, NOR    NAND3x2, NOR3x2           1 each  3 each
2-input XOR, XNOR    XOR2x2, XNOR2x2           1 each  2 each
AND-OR and AOI 2-2   AO22x2, AOI22x1           1 each  4 each
2-input NAND, NOR    NAND2x2, NOR2x2           1 each  2 each
majority             MAJx2                     1       3
AOI and OAI 2-1      AOI21x1, OAI21x1          1 each  3 each
2-input AND, OR      AND2x2, OR2x2             1 each  2 each
inverters            INVx3, INVx1              1 each  1 each
tie low              TIELOx1                   5       the 51 tied inputs
tie high             TIEHIx1                   1       none, output open
==================== ========================= ======= =========================================

An island has 20 spare functions and 6 tie cells, 26 cells in 13.72 um of row (3.70 um2). The 42 islands hold 840 spare functions and 252 tie cells, 1,092 cells in 155.5 um2.

================================== ================== ==================
Quantity                           1.125 GHz grade    1.4 GHz grade
================================== ================== ==================
placed cells before the spares     54,814             56,301
spare functions, share of those    840, 1.53%         840, 1.49%
with the tie cells                 1,092, 1.99%       1,092, 1.94%
================================== ================== ==================

About 1% of the placed cells is the usual share, and ours is a little above it. A fix of one of the classes above takes three to eight gates and at most one or two flops, and every island can serve one such fix alone, so each part of the core can take at least two fixes within the distance bound before its islands run out. The share is above 1% because the distance bound, and not the count, sets the number of islands.

Tie cells and markings
~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low, through a TIELO of its own island. A TIELO drives at most 12 inputs, so that its net stays inside the island. The inputs of one cell go to different tie cells, because where two pins of one cell share a net the router joins them with M1 that breaks the rule V0.M1.AUX.3 on AOI21x1 and OAI21x1 (run P1). The five tie nets of an island hold its 51 inputs and leave 9 for a change's own ties, such as the inputs of a register that a spare replaces. The TIEHI has no load and serves a change that needs a constant one. A low input leaves every gate and flop in a static state, and a spare flop with its clock tied low never switches.

Every spare and tie cell is named ``spare_`` with its island and function, is placed FIXED and is marked dont-touch in the database with its tie nets, so no repair, resizing or buffering of a later stage uses, moves or removes it. No repair runs after the spares enter, and the hand-off's spare map lists them for the top level, which must keep them too. Their outputs stay open.

Scan
~~~~

The spare flops are outside the chains, with SI, SE, D and CLK tied low. They are never clocked, so each holds the state it powers up in, which is unknown, and nothing reads it. They cost no test coverage while they are spare, because they serve no function, and our floorplan check counts them apart from the chains. A change that takes a spare flop into use must give it a place in a chain. Where it replaces a register, it takes that register's place, SI and QN included, and the chain keeps its length and order of inversions. Where it adds a register, it joins the chain of the nearest register on the same clock leaf, next to that register, and the chain grows by one flop, which takes the 15 core_clk chains from 1,000 or 1,001 flops to at most 1,002, well within their 5% balance. The scan map of the hand-off is then written again. A fix that cannot stitch its flop leaves that flop's fan-in unobservable in test, and the change must say so.

Islands
~~~~~~~

The grid has 7 columns and 6 rows over the core, at a pitch of 29.70 um by 22.86 um, with an island at the centre of each cell. On 5 rows the worst distance came within tenths of a um of the bound where centres move out of the halos, and whether it held depended on the fill, so the grid takes a sixth row. A centre that falls into an SRAM with its halo or into the keep-out moves to 3 um outside the nearest of its edges. No spare stands in the keep-out, inside an SRAM halo or on a slice column's scripted site.

A spare is placed on sites that hold fill in both grades' routed layouts, nearest to its island's centre first, with the flops and buffers ahead of the logic. Each island spreads up to 8.3 um around its centre where the fill is scattered. The planner measures, for each spare function, the Manhattan distance from every standard-cell site to the nearest island cell of that function, and the worst is 29.43 um (XNOR2x2). The bound is 32 um.

The bound follows from the cost of a detour at SS in the 1.4 GHz grade. A change that takes a spare at 32 um adds up to 64 um of wire, out to the island and back, each leg about 5.5 fF and 1 kohm with the flow's wire values (32.3 ohm and 0.173 fF per um). A driving x1 gate takes about 30 ps more into the outward leg, and the spare itself, in its x2 drive, takes 35 to 65 ps into the return leg (AOI21x1 and OAI21x1 about 57 ps), with a few ps of wire delay on each leg. A fix of one spare at the bound therefore adds about 75 to 100 ps, and a fix of two spares in one island about 130 ps. The 1.4 GHz grade's logic classes keep at least 114 ps at SS, so a fix of one spare fits at any distance, while a fix of two spares on a path with less than 130 ps must take an island nearer than the bound or drive the return leg with the island's BUFx4f. At 889 ps the classes keep at least 152 ps. A bound of 24 um would need about 60 islands.

How the spares enter
~~~~~~~~~~~~~~~~~~~~

The spares enter the routed layout, in a stage of their own between the ECO round and finish. It takes the fill off each planned site, places the spares and tie cells there, connects the tie nets, fills what is left, routes and writes the layout. Every cell of the routed layout keeps its place, and the tree, the hold repair, the slice columns and the scan chains keep their cells and connections. The sites are planned on the fill of both grades' routed layouts and committed, so a change of the netlist or of the layout before the spares plans them again (``make spare-sites``).

The cost is the scattered islands and the tie wires. The router lays them among routed nets and moves some of those nets' wires, clock nets among them, to make room (frozen check, nets_rerouted). The flow's own timing moves by less than 1 ps, and the whole sign-off of each grade, in both modes and at both corners, judges the layout with spares. If it found a miss, the spare stage would route the tie nets with the other nets held.

The stage first writes the layout as it found it. The sign-off compares the final layout with it (frozen, with placement, pins and outline kept), so the sign-off itself shows that no routed cell moved or went and that the outline and pins are the same.

Budgets
~~~~~~~

The spares change no routed cell. Their leakage counts in the sign-off's power at the workload, about 2.2 uW at TT for 910 of them (runs P2 and M5), and the IR drop does not move. The 42 SLVT flops and 1,050 LVT cells leave the SLVT share about where it was. Starting utilization rises by about 0.55 points in both grades and stays below our 56%, and our floorplan check counts the spares in it.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is made by a scripted stage on a grade's routed database with spares (kept outside the build, see Release 1.5 change), from a committed change description in ``eco/`` that names the spare cells, the pins to connect and the nets. The grades' netlists name their nets and gates differently, so a description serves one level, which it names on its first line, and the stage refuses it on the other grade. The stage connects the pins, breaks the ties of the spare inputs that it uses, ties the inputs of a cell that it takes out of use to the nearest spare tie net with room, and destroys the wires of every net that it touched. The router on its own also moves the wires of neighbouring nets and clock trunks to make room, whatever their wire type or dont-touch mark. The touched nets are therefore routed in a separate session that reads the patched DEF with every other net turned into special wiring of the same shapes, which the router treats as fixed metal. Only the new wires of the touched nets are read back into the database. The stage fails on any violation that the router leaves, and on any violation or open that a check of the whole layout then finds. It then fills, checks that every cell has its master, place and orientation of the start, and writes DEF, GDS, netlist and SPEF in a folder of its own. It never moves, adds or removes a cell, and it fails if the wiring of any net that it did not touch differs in the DEF from that of the start.

Its own sign-off configuration adds to the grade's limits a frozen check with base layers, pins and outline kept against the grade's layout with spares, and goals of no cell added, removed or moved. A register that a change moves onto a spare keeps its name on the flop that it left, whose inputs are tied, while the spare flop carries its function. The sign-off's proofs pair registers by name, so the change's configuration lists the moved register as one that the back end moved (``[[retimed]]``), and compares the netlist with a copy of the synthesized netlist in which that register's instance has the spare's name. The copy is written by the stage from the description's ``register`` lines, so the proof still covers every register and gate.

Release 1.5 change
~~~~~~~~~~~~~~~~~~

Release 1.5 makes the LOCK's answer follow its pairs (Ending a LOCK) on release 1.4's layouts, in the metal layers alone. In the RTL the pass sequencer reads ``lock_aborted`` from capture control in place of its aborted flag when a LOCK ends. In each grade's netlist of release 1.4 we traced the cones of ``result_q`` and ``detail_q`` back to the flag (``scripts/trace_cone.py``). Of the flag's loads, six pins reach only those two registers, and every other load reaches other registers alone. The change feeds those six pins a select, which gives the unsettled term in LOCK_WAIT and the flag in every other state, and leaves the flag's own hold path, its scan successor and its other loads as they are. Every register's next state then equals that of the new RTL, which the sign-off's proofs check.

============================ ======================================= =======================================
                             1.125 GHz grade                          1.4 GHz grade
============================ ======================================= =======================================
unsettled term               existing net (capture control's OR of    built from spares: AOI22 for pairs 3
                             mask and unsettled state per pair)       and 2, NAND2 with the existing net of
                                                                      pairs 1 and 0
LOCK_WAIT decode             INVx1 on the existing state_q != 1 net   existing nets of both polarities
select and its inverse       AO22x2 and AOI22x1                       AO22x2 and INVx1
spares taken, all island 17  3                                        4
nets routed again            12                                       18
============================ ======================================= =======================================

Island 17 lies about 20 um from the sequencer's result logic in both grades, inside the spare bound. Taking its INVx1 widens that function's worst distance from 29.65 to 31.24 um, still within 32 um (our spare check).

The stage routes the touched nets alone, in a session in which every other net is held as special wiring, and it fails if any other net's wiring differs from the base (run record Spare cells). The change's wires stay on M1 to M4 (``eco_signal_layers`` and ``eco_top_layer`` in the spare settings). A touched net that already had wires on M5 loses them, as two of island 17's tie nets do in the 1.125 GHz grade, so the change costs M1 to M5 and V1 to V4 at most, and M6 and above keep their masks. Each grade's configuration holds the layers above its change to release 1.4's (``layers`` under ``[frozen]``). ``make masks`` compares the change's GDS with release 1.4's, layer by layer.

Release 1.7 takes the change into ``rtl/``, ``tb/`` and ``model/``, with fixes of its own at the command interface, and lays every level out again from the RTL. The metal-only change stage (``flow/eco_metal.tcl`` and ``flow/eco_route.tcl``), the change descriptions and patches in ``eco/``, the ECO levels' sign-off configurations and design descriptions, and the failing cases on release 1.4 (``tests/cases``) stay in the tree, outside the build and CI. They run at commit 2b5c82a, release 1.6, whose release run R9 ran them. A change description names the nets and gates of one netlist, so a metal-only change of the current layouts needs a description of its own and brings the stage back into the build.

Compact derivative
------------------

The quad-port PHY carries four instances of the block, so its area counts four times. The compact derivative closes the block's function a second time, at 1.125 GHz, in a smaller 3:2 outline sized for 65% starting utilization instead of 53%. Its sign-off level is ``krakow_thp_compact``, with the limits of ``krakow_thp`` and a die area of at most 25,850 um2. The 1.125 GHz grade keeps its outline and floorplan.

The derivative synthesizes the RTL at 889 ps in its own build folder and builds its own layout from that netlist. It is chosen in make by ``DERIVATIVE=compact`` and has its own build folder (``build/compact``), layout settings (``flow/settings/compact``), slice site map, spare sites and sign-off configuration.

=============================================== ===========================================================
The derivative may differ in                    It keeps
=============================================== ===========================================================
outline and core                                the RTL and function, the ports and their edges
SRAM placement and orientation                  the targets and modes, constraints and limits
slice column geometry, within the placement     the 30 x 30 um keep-out at the southeast corner, crossed
rule                                            by M6 and M7 signals alone
pin positions along the same edges              signals on M1 to M7, power on M8 and M9
power grid pitch                                SLVT on at most 28% of cells
spare islands                                   the 16 scan chains and their stitching rules
placement, clock tree, routing and repair       the spare plan and its 32 um bound
settings
=============================================== ===========================================================

Outline
~~~~~~~

The outline follows from the formula under Floorplan with 0.65 in place of 0.53. Release 1.5's netlist at 889 ps had 9,581.3 um2 of standard cells with scan flops counted, beside the SRAMs' 5,617.9 um2. The formula gives a core of 24,158 um2, which rounds to 467 rows. With the 2.16 um margin only an even row count makes the die exactly 3:2 (a core of 40 + 7.5 n sites for n rows), so the core takes 466 rows:

============================================ ==================
Quantity                                     Value
============================================ ==================
core, rows and sites rounded                 190.890 x 125.820 um (3,535 sites by 466 rows)
core margin                                  2.16 um
die                                          195.210 x 130.140 um
die area                                     25,404.6 um2
starting utilization                         65.39%, 66.03% with the spares
keep-out's share of the core                 3.2% (2.7% in the released block)
============================================ ==================

The die is 15% smaller than the released 30,024.9 um2 and leaves 445 um2 under the goal. The free area after the SRAMs, their halos and the keep-out is about 16,250 um2, so the cells fill 59% of it at the start against 46% in the released block. The placement settings keep the released target density of 0.5, which the placer raises to the uniform density of the free area, 0.54, and the 15% that repair and the clock tree add brings the cells to about two thirds of the free area. Our floorplan check holds the derivative's die to the die area goal of its limits and its starting utilization to at least 65%, with the spares counted, where the released block keeps the frozen outline and at most 56%.

Floorplan
~~~~~~~~~

The released stack of tile, two slice bands and centre line does not fit the new height. Between a north SRAM's halo and the centre line there are 17.0 um, and 18.8 um on the south side. After the tile gap and the gap at the centre line that leaves 15.4 and 17.1 um, against the 22.7 um that a slice's two bands with their gaps need. Rotating the SRAMs would bring their M4 pins onto the macro's north or south edge, where the router would have to reach them against M4's direction, so they keep their orientation and every tile moves to a corner of the core instead:

============= ============== ==================== ===================================
Pair          Tile corner    Tile x range (um)    Slice stack, x by y (um)
============= ============== ==================== ===================================
0             northwest      2.16 to 52.88        55.03 to 82.30 by 78.84 to 127.71
1             southwest      2.16 to 52.88        55.03 to 82.30 by 2.16 to 51.03
2             northeast      142.33 to 193.05     112.10 to 139.37 by 78.84 to 127.71
3             south, west of 114.49 to 165.21     84.24 to 111.51 by 2.16 to 51.03
              the keep-out
============= ============== ==================== ===================================

The stack ranges are those of the flops on their sites. A tile keeps its two SRAMs, the capture macro mirrored on the west, and the channel of 17.28 um between their pin edges, which holds the staging registers and the hold buffers of the macro inputs. The north tiles stand 1.74 um below the core's north edge and the south tiles on the core's south edge. The west tiles stand on the core's west edge, the northeast tile on its east edge and the tile of pair 3 against the keep-out, so no row piece is left beside an SRAM on the outer side, and the pieces towards the die centre are wider than 14 um.

Each pair's two slices stand one above the other beside its tile, on the side of the die's vertical centre line, from the core's north or south edge inwards. A slice keeps release 1.4's column geometry: 13 regressor columns of 16 bits and 12 tap columns with the accumulator of 24 bits, at a pitch of 2.16 um, bit k of a column two rows above bit k - 1, and a band gap of 0.54 um. The horizontal wiring in each row pair is therefore that of the released block, which routed. The two slices of a stack are 4.32 um apart with their tap bands towards that gap, so the error unit that drives all taps of the pair faces both tap bands across it. A stack is 28.08 um wide and 49.68 um tall, and the column script puts every flop on a site.

The south edge is the tightest. Beside the keep-out it leaves 163.05 um of core, and tile 1, its halo and gap, both stacks, the gap and halo to tile 3 and tile 3 take all but 1.13 um, which is what separates the stacks of pairs 1 and 3. The north stacks leave 29.0 um between them for the packet units and FIFOs behind the management pins, and the stacks of the two edges leave a strip of about 27 um across the middle of the die for the capture unit, the error units, the replicas, the sequencer and the renormalizer.

The FFE pins stand on the west edge between the two west tiles, which leave 40.1 um there (37.9 um between their halos) for 54 pins at 0.576 um (31.1 um). The 72 management pins stand on the north edge between the north tiles and take 41.5 um, so a few stand over the edges of the north stacks. The scan pins stand on the south edge between tiles 1 and 3.

Paths
~~~~~

A read lands in its staging register in the channel, and the next cycle's path runs from there to the regressor lines of the pair's two slices. In the released block the stack lay just inside the tile, and that path was at most about 30 um long. Beside the tile it crosses the inner macro, the rebuilt one in pairs 0 and 1 and the capture one in pairs 2 and 3, 16.72 um wide. The macro obstructs M1 to M4, so the horizontal part of the crossing is on M6, which has 656 tracks over the macro's 42 um. The path is up to about 80 um long, which at the flow's wire values (32.3 ohm and 0.173 fF per um) and one buffer costs about 40 ps of a register-to-register path of 889 ps. The capture unit lies behind the west pins, and its writes to the east tiles run 150 to 160 um, about 70 ps of wire against the SRAM inputs' setup margin of about 340 ps. The slice datapath, lock search, replica loop and renormalizer keep their released logic, and their wires shorten with the smaller die.

Power grid
~~~~~~~~~~

The rails feed only the rows, which cover about 70% of the derivative's core, and each SRAM draws through its own pins. The power grid script therefore takes the cells' share of the block's power, 0.120 W less the SRAMs' 24 mW, over the rows' area of 16,587 um2 at 0.54 um of rows a rail and 0.70 V, which gives 4.46 uA per um. The script allows a drop of 2.5 mV along the rails, about 36% of the block's 1% share (7.0 mV at 0.70 V), which gives a stack pitch of 12.67 um, against 14.86 um in the released block, whose script spreads the whole power over the core. Every channel and pocket keeps its own stacks, and every row piece a column at each end, as in the grades. The flow's IR analysis takes the cells' power at the SS corner and each SRAM at 3 mW, with the supply at 0.70 V, and the sign-off's IR figure remains an estimate.

Spares and scan
~~~~~~~~~~~~~~~

The spare plan has the grades' mix and 32 um bound, and each island's cells stand on fill of the derivative's own routed layout. On a 7 by 5 grid 17 of the 35 centres fall into a tile or the keep-out, and the sites beside the north tiles then lie up to 33.3 um from a spare, so the derivative takes 8 by 5 islands at a pitch of 23.86 by 25.16 um. A centre inside an SRAM halo or the keep-out moves to the nearest point 3 um outside every such box, which at the southeast corner takes two steps. The derivative's spare sites and slice site map are files of their own. The scan chains are stitched as in the released block, by location and then by clock leaf.

The placement, routing and ECO stages take the 1.125 GHz grade's settings, repair margins included, and the ECO round has DRC marker boxes of its own, which name cells of the derivative's layout. The clock tree takes the 1.4 GHz grade's SRAM settings, a reach of 150 um through a BUFx12f tap buffer, with the tap buffers at one driver on rows 2.16 um apart, because within 110 um the derivative's tree leaves the SRAMs of pairs 0 and 2 no net early enough for their aim (Speed grades, Timing).

RTL freeze
----------

The RTL is frozen at commit fe7752c, with ``TAPS`` = 24. The frozen outline is a die of 212.22 x 141.48 um (30,024.9 um2) with a core of 207.90 x 137.16 um (28,515.6 um2), sized for 53% starting utilization as derived above. The sign-off limits hold it as a goal, a die area of at most 30,025 um2. Every later change of the RTL needs a reason from a sign-off report, a review finding or a failing test, and gets a review of its own when it changes the architecture. After the freeze, the top's default tap count moved into a macro that the testbench shares, because the sign-off command rejects a bench that overrides a parameter of the design. The netlist at 24 taps is the same.

Release 1.1 changed the lock search, for the weakness of LOCK that release 1.0 listed, and the change had its own review (Krakow-THP design review, Review of the lock search). It keeps the frozen outline, which its netlist fills to 54.9% at the start (9,617.9 um2 of cells with scan flops counted), and the floorplan step now takes the frozen core instead of deriving one. Our floorplan check holds the die to the frozen outline and the starting utilization to at most 56%. Release 1.2 adds the clock gates given under Power and changes nothing at the ports. Its netlist fills the frozen outline to 54.76% at the start (9,573.4 um2 of cells with scan flops counted). Release 1.7's fixes at the command interface (Ending a CAPTURE or a RUN, and the coefficient buffer under Units and pipeline) change no port and no architecture, and its netlist fills the frozen outline to 54.8% at the start, 55.36% with the spares.
