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

Each pair has a 33-bit generator with state s, where s[0] is the newest bit. A step produces the training bit ``t = s[12] xor s[32]`` for x^33 + x^13 + 1 (``s[19] xor s[32]`` for x^33 + x^20 + 1) and shifts it in at s[0]. The sign decision of a sample is its sign bit. Without a seed, LOCK shifts 33 sign decisions into s. With a seed, s is the given state. Then the generator steps on every valid sample of the pair, captured or not, and a sample disagrees when its sign decision differs from the training bit. The lock search and the counters are described under LOCK in the interface. The generator also keeps its last K training bits, which become a window's history.

Throughput
~~~~~~~~~~

A pass costs K cycles a symbol and a tail of K/2 cycles plus at most 10 cycles of pipeline and restart, so back-to-back passes over 1,024 symbols take at most 1,025 K cycles each (32,800 at K = 32). The workload run reports ``FIGURE pass_cycles`` and ``FIGURE taps``.

Units and pipeline
------------------

=================== ===== ===================================================================
Unit                Count Function
=================== ===== ===================================================================
ffe_capture         1     input registers, packing four samples a word, capture SRAM writes
training_gen        4     generator, lock search, sample index, mismatch count, history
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

Slot 0 of a pass has a filter phase only, since there is no earlier error. After the last slot one more update phase applies e[L-1], and the next pass starts its first filter phase right after it, because every tap that the filter reads has been written by then. A pass of back-to-back passes therefore takes exactly L K cycles. A rebuild pass takes L K cycles plus the replica's delay of K + 4 cycles.

The replica uses one multiplier. In each slot it forms the older products rna(b_k v[n+1-k], 14) for k = 2 to K-1 of symbol n+1, and g z[n+1], while v[n] is being finished. The last product of the slot is b_1 v[n]. From v[n] through that product, the sum and the 16-bit truncation that is the wrap, to v[n+1] takes at most seven cycles, inside the K-cycle slot.

Memories
--------

Eight ``fakeram_256x64`` macros stand behind the wrapper ``sram_256x64``. Each pair has a capture SRAM and a rebuilt SRAM. Symbol n of a window is in word n/4, lane n mod 4, and lane i is bits 16i+15 to 16i.

=========== ===============================================================
SRAM        Lane contents
=========== ===============================================================
capture     bits 11:0 sample z, bit 12 training bit, bits 15:13 zero
rebuilt     rebuilt symbol v[n]
=========== ===============================================================

During a pass each SRAM is accessed at most once every four slots. A read lands in a staging register beside the macro, which feeds the slices and the error unit one symbol a slot, so no path runs from a macro output to a slice in one cycle. The macro drives unknown data whenever ``ce_in`` is low, so the staging register loads only in the cycle after a read. The kit's behavioural model ORs each write into the old word, so the testbench uses our own model of the macro with plain writes. The Liberty view is typical only and carries a 10% derate at every corner.

Clocks, resets and modes
------------------------

========== ========== ========== ==============================================================
Clock      func       shift      Domain
========== ========== ========== ==============================================================
core_clk   889 ps     10 ns      everything except the management side of the FIFOs
mgmt_clk   4 ns       10 ns      stream ports, inbound FIFO write side, outbound read side
========== ========== ========== ==============================================================

The clocks are asynchronous. Setup uncertainty is 27 ps on core_clk and 120 ps on mgmt_clk, and hold uncertainty 8 ps, in both modes. In func ``scan_en`` is held at 0. In shift it is an input timed at the shift clock.

Each reset is synchronized by two plain flip-flops, so every functional flip-flop has a synchronous reset and is scannable. The core reset request goes to the management side at once, and the core enters reset 16 cycles later. Every clock gate in front of registers with a reset has its enable forced on while its domain is in reset, so the reset reaches every gated register. The FIFO storage words have no reset, and their gates open in reset only when both domains are in reset, because a word that one side's reset overwrote could still be read by the other side. The core side of both FIFOs stops reading and writing as soon as the synchronized core reset request rises, 16 cycles before the rest of the core enters reset.

The FIFOs are flushed without clearing a pointer on one side alone, because a pointer that jumps to zero can reach the other side ahead of the reset notice and be read as new data. While a side's partner is in reset, that side's pointer follows the synchronized pointer of the other side, which discards what the FIFO holds. The pointers return to zero only when both domains are in reset. The behaviour at the ports is given under Resets in the interface.

Clock gating is explicit, through the ``clock_gate`` wrapper on the kit's ICG with its test enable tied to ``scan_en``. Each tap register has its own gate, and so do each regressor line, each replica and each idle unit. Full scan uses 16 chains, 15 on core_clk balanced within 5% and one on mgmt_clk, stitched by location after the first global placement. Once the clock tree is built the chains are stitched again, with the flops of each clock leaf in one run, because only a hop between two leaves can need a hold buffer. The stages of each synchronizer follow each other in their chain, and no chain ends on a first stage.

Floorplan
---------

The outline is 3:2, sized for 53% starting utilization over the core less the keep-out. The 30 x 30 um keep-out at the southeast corner holds no cell, rail, via or wire except M6 and M7 signal routes. Pairs 0 and 1 take the west half and pairs 2 and 3 the east half. Each pair's tile has its two SRAMs against the nearest north or south edge, pins facing a shared channel of at least 15 um that holds the staging registers and room for hold buffers. The tile's slices, error unit and replica sit between its SRAMs and the die centre. The capture unit lies along the west edge behind the FFE pins, the sequencer and renormalizer at the centre, and the packet units and FIFOs behind the north pins.

Our placement script puts each slice's tap registers, accumulator and regressor flops in bit-ordered columns, with bit k of every tap in the row beside bit k of the slice adder, and fixes them before global placement. It writes the site map that the floorplan check compares after placement and after routing.

Each slice has two bands of columns. The 13 regressor columns of 16 bits form the band beside the SRAMs, whose reads land in them, and the 12 tap columns and the accumulator of 24 bits form the band towards the die centre, where the error unit sits. Bit k of a column takes two rows, so every tap's bit k shares one row pair with its mux and write-back wiring. With one row a bit and three bands, that wiring needed more horizontal tracks than a row holds, and the global router's overflow sat in the columns. The two bands with their gaps take 22.7 um, which is what the 24.3 um between the SRAM halo and the centre line leave after 1.08 um under the halo and 0.54 um at the centre line. Each slice is then 28.1 um wide, and the two pairs on one edge fit side by side with room to spare.

The standard cells take about 38% of the core that the SRAMs and the keep-out leave. Global placement aims at a density of 0.5, so the cells spread over most of the core, and the edge bands carry logic too. The placer sees the router's capacity, derated by a quarter on every signal layer, when it judges congestion.

Signals route on M1 to M7 and clocks on M4 to M7. Power is on M1 and M2 rails and an M8 and M9 mesh joined by via stacks, with no straps on M3 to M7. Every SRAM channel and every pocket beside a macro or the keep-out gets its own VDD and VSS stacks. The block's power pins are its M9 straps. The sign-off limit is 2% per rail, and the PHY's grid adds its own drop, so the stack pitch is sized for 1% at the block. Each SRAM counts 3 mW, and IR figures are estimates.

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

The requirements estimate about 50,000 placed cells, and ``TAPS`` is the parameter that moves the count most. The sign-off limits set a ceiling of 100,000 cells instead, twice the estimate, because synthesis settings alone move the count by up to half. The ceiling is what sign-off judges. The estimate is ours to compare, at the smallest ``TAPS`` that the architecture accepts, and the README gives the placed count of the release run against it.

Timing and threshold voltage
----------------------------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also checked at FF. LVT is the base flavour, SLVT goes only where a path needs it and stays at most 28% of cells, and RVT may take idle logic. Our own targets are a core_clk skew of at most 30 ps over the registers and an insertion delay of at most 300 ps at SS. The SRAM clock pins are aimed 60 ps ahead of the registers' mean arrival, because their inputs need about 50 ps of hold at every corner and an early clock saves hold buffers in the channels. Setup into the SRAM inputs has about 390 ps to spare at SS, and the reads gain what the writes lose. The tree reaches an SRAM only at the nets that run near it, so the aim is held within 35 ps.

RTL freeze
----------

The RTL is frozen at commit fe7752c, with ``TAPS`` = 24. The frozen outline is a die of 212.22 x 141.48 um (30,024.9 um2) with a core of 207.90 x 137.16 um (28,515.6 um2), sized for 53% starting utilization as derived above. The sign-off limits hold it as a goal, a die area of at most 30,025 um2. Every later change of the RTL needs a reason from a sign-off report, a review finding or a failing test, and gets a review of its own when it changes the architecture. After the freeze, the top's default tap count moved into a macro that the testbench shares, because the sign-off command rejects a bench that overrides a parameter of the design. The netlist at 24 taps is the same.
