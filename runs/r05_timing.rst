RTL timing fixes before the first sign-off
==========================================

Placement met the target of the trial netlist (WNS no worse than -44 ps) from the first run of the flow, so this work bought margin for routing and hold repair rather than rescuing a failing path. We ran the same synthesis and layout recipes on the RTL before the fixes (run T0, commit 70efaea) and after them (run T1, commit 3372d2f), both on the flow of that day.

=========================================== ==================== ====================
Figure                                      T0                   T1
=========================================== ==================== ====================
synthesis, worst slack before repair        -62.9 ps (replica)   -40.9 ps (packet_rx)
placement, before and after repair          +40.9 / +89.3 ps     +41.8 / +73.5 ps
after the clock tree                        +40.9 ps             +67.3 ps
routed setup                                +35.9 ps             +84.7 ps
routed hold                                 +6.0 ps              +6.3 ps
SLVT share                                  2.5%                 2.2%
cells at synthesis, placement and routing   46,410 / 48,327 /    46,774 / 49,648 /
                                            54,819               56,500
=========================================== ==================== ====================

The placement figures after repair use ideal clocks, so the rows after the tree are the ones to compare.

Causes and fixes
----------------

- pair_error: the join of the two slice sums and the subtraction of the sample were in separate stages, leaving the formed error with a full 25-bit subtract and the saturation in one cycle. The sample is now subtracted as the sums are joined (the slice sums stay within 2^21, so one 25-bit step is exact), and the next stage only saturates. The difference register also got its own clock gate, which removed an enable mux and the launch skew of a gated clock from the path (+35.1 to +104.8 ps routed).
- precoder_replica: the multiplier's partial products and carry chain were unbalanced across its two stages (-62.9 ps at synthesis). Stage 1 now ends in a carry-save pair and stage 2 holds the carry chain with a constant rounding term. g z is formed as 2g times 16z, so it shares the bits and rounding of b v. The replica loop stays at four cycles and its latency at K + 4.
- training_gen: the saturation test of the 16-bit mismatch count was a full compare in front of the increment. A flag register beside the count holds the saturation (-26 to +62 ps at synthesis).
- mac_slice: one x1 flop of each Booth digit drove 26 cells of its partial-product row, about 250 ps. Each digit register is now duplicated, and each copy drives half the row (+49 to +113 ps routed for stage 1, 24 flops a slice).

What stayed open
----------------

The closest paths after the tree in T1 were the scan outputs (+41 ps, a constraint matter), replica stage 3 (+67 ps), the pair_error difference (+69 ps), replica stage 1 (+75 ps) and the renormalizer's divider (+83 ps). Synthesis slack moves by about 30 ps with any change of the text, so we judged only placed and routed figures. About 700 of the 1,321 extra placed cells in T1 are a larger scan_en buffer tree that the layout built, whose cause we did not trace.
