Power at the workload
=====================

The four instances of the quad-port PHY train together at link-up, so the sign-off workload (bench run workload: LOCK, three training passes, export, a data-mode capture and three data passes) is this block's peak. Release 1.1 took 68.3 mW there at TT, against a goal of at most 45.0 mW that the sign-off limits now hold, judged over the whole run of at least 137,000 ns. This record holds the power of release 1.1 by class and by unit, the causes, and the estimate of each change before the RTL changed.

Baseline
--------

Run K1 is the whole sign-off of commit ad45435, which is release 1.1's design with the new limits, on a fresh build. It gave the same DEF as run H2 (md5 ff8d4c92) and failed on the power goal alone::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 68.26 (at most 45)
    SIGNOFF FAIL krakow_thp (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: power_mw 68.26, macro_power_mw 49.21, sequential 8.70, clock 5.17, combinational 5.18, leakage 1.21 (mW), over workload_ns 139,756. These equal H2's.

``make power-classes`` groups the sign-off's instance power (``power/instances.tsv``) with its activity (``activity/activity.tcl``). A flop's class is the share of its domain's clock edges that reach its clock pin. The clock tree is every buffer and inverter between a clock port and a clock pin, and other logic is all the rest. Run K1:

================================== ======= ============ ========== ==========
Class                              Cells   Dynamic (mW) Leak (mW)  Total (mW)
================================== ======= ============ ========== ==========
SRAM allowance, 3 mW each          0       24.00        0.00       24.00
SRAM Liberty                       8       24.18        1.03       25.21
flops clocked > 90% of cycles      2,588   4.42         0.01       4.43
flops clocked 10% to 90% of cycles 2,468   3.53         0.01       3.54
flops clocked < 10% of cycles      10,568  0.69         0.04       0.73
clock tree                         818     4.83         0.04       4.88
clock gates                        315     0.28         0.01       0.29
other logic                        39,208  5.11         0.08       5.18
total                              55,973  67.05        1.21       68.26
================================== ======= ============ ========== ==========

Leakage holds the SRAMs' Liberty leakage of 1.03 mW, so the cells leak 0.18 mW. By unit, where a cell without a hierarchical name joins the unit of the named cells on its nets:

============== ======= ==========
Unit           Cells   Total (mW)
============== ======= ==========
SRAMs          8       49.21
clock tree     1,133   5.17
slices, each   5,800   2.40
lock search    4,679   1.08
sequencer      3,161   0.59
capture        2,149   0.56
repair buffers 4,225   0.53
packets        3,812   0.33
replica, each  3,150   0.27
hold buffers   1,009   0.11
============== ======= ==========

Causes
------

- The SRAM clock pins take every core_clk edge. The macro's Liberty charges 1.345 pJ on each edge, enabled or not, so each SRAM draws 3.02 mW, while CE is high in 1.31% of cycles on a capture SRAM and 0.49% on a rebuilt SRAM.
- Of the 2,588 flops clocked in more than 90% of cycles, each slice holds 142: its tap read register (24), the multiplicand (24) and the Booth digits (48) of stage 0, and the stage indices and tap write enables. Stage 0 loads behind a read, which is issued in 78.3% of cycles. The tap read register also serves the tap read port while the slice is idle, so it stays ungated.
- Each error unit clocks its sample (12 flops), formed error (16) and applied copy (16) in every cycle, and each loads in 3.3% of cycles.
- The training generators (132 flops) run at every valid sample, which is almost every cycle, and their index and mismatch counters with them. The packet and command staging registers (about 180 flops, 0.26 mW) load once a command.

Planned changes and estimates
-----------------------------

Each estimate is the class power of the cells concerned, times the share of cycles in which the new gate stays closed:

============================================ ======================= ===============
Change                                       Cells                   Estimate (mW)
============================================ ======================= ===============
a gate at each SRAM's clock pin, open on CE  8 macros, 8 BUFx8       -24.1
a gate for each error unit's three registers 4 x 44 flops            -0.23
a gate for each slice's stage 0 operands     8 x 72 flops            -0.24
============================================ ======================= ===============

Together they give about 43.7 mW at the workload. The training generators must follow the partner at every sample and stay as they are. The staging registers of the packet and command units are left for a later change, because they save about half of one percent of the goal. The clock tree and the flops that stay clocked are what remains between retrainings, which the locked workload does not measure.

Layout
------

Run L1 is the whole sign-off of commit 455084f, the gated RTL with the tree stage's first rule for the SRAM gates, on a fresh layout. Power fell to 43.71 mW and the goal passed. Everything else passed but three checks (excerpt in ``l1_signoff_excerpt.txt``)::

    FAIL  drc          3 of 4 items passed, 1041 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (116.93, 97.87) in krakow_thp, (46.09, 95.18) in krakow_thp; stock blocks have none
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row krakow_thp:goals:power_mw: remove the row
    FAIL  record       16 of 18 items passed, 0 s
            fail power_mw: 43.711, recorded as 68.26 (within 1.37)
            fail wire_length_um: 3.7492e+05, recorded as 3.8881e+05 (within 7.78e+03)

Setup at SS ended at +143.0 ps, below release 1.1's +149.1 ps, and the worst path of mode shift, the outbound FIFO's crossing into the management side, at +573.6 ps against +577.2 ps. Our clock check, on a trial of the same SRAM clocks, found one SRAM 39.8 ps late, outside its 35 ps window. Each cause and its fix:

- SRAM clock aim. The tree stage's rough figure took 35 ps for the gate into the macro pin, as for the clock buffer that the gate replaced, while an ICGx4 takes about 60 ps there at SS. The SRAMs that hung on leaf nets came out late. Each choice is now timed with the gate joined. A faster gate, ICGx8DC, met the aim within 6.9 ps but raised the register skew to 34.5 ps, because its 5.75 fF clock pin and the long branches loaded two upper tree nets. ICGx5 in SLVT (2.2 fF, about 47 ps) gave 29.6 ps of skew. Since then a tree net more than 30 um from the macro feeds the gate through a tap buffer beside the net's driver, which brought the skew back to 19.6 ps with every SRAM within 27.9 ps of its aim.
- Setup. The ECO round repaired to the routing stage's margin of 110 ps, where its global-route estimate already stood at +125 ps, so it changed nothing. It now repairs to 125 ps.
- Hold. The routing stage repairs hold to 5 ps, and the scan paths between neighbouring flops ended at +7.8 ps at FF in one trial. The ECO round repairs hold to 10 ps.
- Shift. The outbound FIFO's read mux is bounded by a max delay of one core_clk period in both modes, far above any repair margin. An ECO script swaps each LVT cell on the worst path into a word bit below 580 ps to its SLVT twin (120 cells).
- DRC. The ECO round moves the cell under each V0.M1.AUX.3 marker of the trial layout by 8 sites, or trades its place with a cell of its width where the row is full, and routes its nets again.

Result
------

Run L2 is the whole sign-off of commit caaf1a2, with ``--record``, on the layout of these fixes. It ended ``SIGNOFF PASS krakow_thp: 28 passed`` with the power goal met, and every project check passed on the same layout (excerpt in ``l2_signoff_excerpt.txt``). By class, from ``make power-classes``:

================================== ============== ==============
Class                              K1 (mW)        L2 (mW)
================================== ============== ==============
SRAM allowance, 3 mW each          24.00          24.00
SRAM Liberty                       25.21          1.25
flops clocked > 90% of cycles      4.43           3.07
flops clocked 10% to 90% of cycles 3.54           4.52
flops clocked < 10% of cycles      0.73           0.74
clock tree                         4.88           4.72
clock gates                        0.29           0.34
other logic                        5.18           5.07
total                              68.26          43.72
================================== ============== ==============

The SRAMs' Liberty power fell by 23.96 mW, and the clock tree by 0.16 mW, most of it the eight clock buffers that the SRAM gates replace, against 24.1 mW estimated for the two together. The flops fell by 0.38 mW and the other logic by 0.11 mW, against 0.47 mW estimated for the error and operand gates, and the new gates draw 0.05 mW. The slices' stage 0 operands moved from the busiest flop class to the middle one, since their clock now runs in 78% of cycles.

=================================== ========================= ============== ==============
Figure                              Limit or target           K1 (= H2)      L2
=================================== ========================= ============== ==============
power at the workload, TT           at most 45.0 mW           68.26 mW       43.72 mW
workload length                     at least 137,000 ns       139,756 ns     139,756 ns
setup at SS, func                   889 ps                    +149.1 ps      +158.4 ps
hold, worst corner                  0                         +8.7 ps (FF)   +9.9 ps (FF)
shift mode, setup and hold          10 ns                     +577.2, +8.7   +589.3, +9.9
static IR drop, worst rail          2% (1% at the block)      0.82%          0.67%
cells at synthesis                                            50,798         50,284
placed cells                        about 50,000              55,965         54,893
starting utilization                at most 56%               54.90%         54.76%
SLVT share                          at most 28%               9.5%           9.5%
core_clk skew, insertion, SS        30 ps, 300 ps             19.2, 255.2 ps 19.5, 258.8 ps
SRAM clock from its aim             within 35 ps              25.1 ps        28.3 ps
routed wire length                                            388,812 um     374,291 um
line and branch coverage            90%                       98.5%, 98.3%   98.5%, 98.3%
mutants caught, all and control     85%, 70%                  93.3%, 95.0%   96.7%, 95.0%
=================================== ========================= ============== ==============

The new logic adds 28 clock gates and 6 tap buffers. Each SRAM's gate sits within 2.5 um of its macro's clock pin. Synthesis gives 514 fewer cells than release 1.1 and the layout 1,072 fewer placed cells. Mutants 12 and 25 of the draw, 25 a survivor in release 1.1, are set aside by the sign-off's rule, without proof, and redrawn, as changing only a RAM's idle pins, unused reads or order of words, or scan mode. The draw put two mutants in the new logic, in the error unit's applied copy and at an SRAM's write enable, and the bench caught both. The survivors are mutant 30 and control mutant 98, as before, outside the new logic.

Not measured: the power while the engine waits between retrainings, which the locked workload does not cover, and the SRAMs' own power, which the macro's typical Liberty view and the 3 mW allowance only estimate.
