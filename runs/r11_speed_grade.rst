The 1.4 GHz grade
=================

Release 1.3 builds the same RTL a second time with core_clk at 714 ps, as sign-off level ``krakow_thp_1g4`` on the outline, floorplan, slice columns, pins and power grid of release 1.2 (Krakow-THP plan, Speed grades). The grade's limits are those of ``krakow_thp`` with core_clk at 714 ps, the crossings bounded by 714 ps, power at most 56.0 mW and a workload of at least 110,000 ns. This record gives the grade's first layout, what it showed, each fix and the layout that release 1.3 signs off. Every layout of the grade was built with ``GRADE=1g4`` and 4 threads unless a run says otherwise.

First layout
------------

Synthesis at 714 ps gave 51,150 cells, 866 more than at 889 ps, and met the period by its own estimate of the layout. With the 1.125 GHz grade's settings the placement ended at +122.3 ps of setup with ideal clocks and the tree stage at +112.3 ps, with the worst paths of the logic classes within 7 ps of each other just above the repair margin of 110 ps. Run M1, the whole sign-off of that layout (commit bd75978, built with 8 threads), passed every check but the record, which had no rows for the new level yet. Setup at SS was +125.9 ps, hold at FF +9.4 ps, power 49.14 mW and IR 0.76%.

Our clock check failed on the same layout: one SRAM clock pin landed 44.9 ps from its aim, against a window of 35 ps. At the tree stage the four north SRAMs had been 49 to 60 ps late, each on a tap buffer 71 to 99 um from its driver. The grade's tree has no upper net in the north half, and its level-1 net clknet_1_0_0, at 113 ps, lies 112 to 131 um from those SRAMs, beyond the gates' reach of 110 um:

::

  net clknet_1_0_0_core_clk   driver at 105.4 70.6   arrival 113.3
  net clknet_3_1__f_core_clk  driver at  25.3 104.4  arrival 184.8
  sram u_dsp.pair[0].u_capture_ram.u_macro clk at 44.4 138.9

A reach of 150 um alone brought them to 29 to 44 ps off at the tree stage, because a BUFx4 tap buffer drives a branch of 130 um too slowly. With a BUFx12f tap buffer every SRAM was within 17 ps at the tree stage and within 21.1 ps on the finished layout, with the register skew at 19.1 ps (commit 62c193b).

Margins
-------

The 1.125 GHz grade's ECO round aims at 125 ps of setup, a margin chosen to hold release 1.1's figures in the record. The grade has no such figures, so its round first aimed at the routing stage's 110 ps. Run M2 (commit 1187d88) passed every check, but its hold at FF was +4.6 ps, on the FFE input ``ffe_sample[26]``. That path is three SLVT repair buffers from the port to ``u_dsp.u_capture.sample_q[26]``, whose clock arrives 23 ps after the reference register's at FF, and its setup lies near 120 ps at SS, so the hold repair could not add delay without taking setup below the 110 ps margin. With the round aiming at 100 ps of setup, run M3 (commit e41b114) read +118.9 ps setup and +9.4 ps hold, and SLVT fell from 19.1% to 18.8%.

IR drop
-------

Runs M2 and M3 read 1.01% of static IR drop on VDD, over the block's own share of 1% that the grid is sized for, although run M1 had read 0.76% at nearly the same power. The worst node was the M1 rail under ``clkbuf_1_0_0_core_clk`` at (105.2, 70.5) um, beside which four BUFx12f tap buffers of the north SRAMs had been legalized into the same row:

::

  clkbuf_1_0_0_core_clk  VDD M1 105.2460 70.4700 0.692913
  sram_clock_tap_6       VDD M1 105.5160 70.4700 0.692934
  sram_clock_tap_1       VDD M1 106.4880 70.4700 0.693522

The tree stage now places the tap buffers at one driver 2.16 um apart, in turn below, at and above it (``sram_tap_stagger``, 0 in the 1.125 GHz grade, whose layout is unchanged). A sign-off run of power and IR alone on that layout read 0.82% on VDD and 0.76% on VSS, and its slack +114.2 ps setup and +7.5 ps hold, again on ``ffe_sample[32]`` (commit b09057b).

Result
------

Run M4 is the whole sign-off of commit 9a80aa3 with ``--record``, which wrote the grade's rows of ``runs/signoff.csv``. It ended ``SIGNOFF PASS krakow_thp_1g4: 28 passed`` (excerpt in ``m4_signoff_excerpt.txt``), with setup at +114.2 ps at SS and hold at +7.5 ps at FF in both modes, power 48.89 mW over a workload of 112,388 ns, and IR 0.82% on VDD and 0.76% on VSS. Every project check passed on the same layout: the floorplan check with the committed site map (4,160 of 4,160 slice registers on their sites, starting utilization 55.18%), SLVT 17.3%, our clock check (skew 19.9 ps, insertion 275.8 ps, every SRAM within 20.7 ps of its aim), X after reset, scan shift through all 16 chains and the reset entry check at both periods.

==================================== ===================== ============= ============= ============= =============
Figure                               Limit                 M1            M2            M3            M4
==================================== ===================== ============= ============= ============= =============
setup at SS, func                    714 ps                +125.9 ps     +123.9 ps     +118.9 ps     +114.2 ps
hold at FF                           0                     +9.4 ps       +4.6 ps       +9.4 ps       +7.5 ps
shift mode, setup at SS              10 ns                 +390.4 ps     +396.4 ps     +396.9 ps     +390.0 ps
power at the workload, TT            at most 56.0 mW       49.14 mW      49.12 mW      48.95 mW      48.89 mW
static IR drop, VDD                  2% (1% at the block)  0.76%         1.01%         1.01%         0.82%
placed cells                         ceiling 100,000       56,776        56,333        56,365        56,196  
SRAM offset from aim (our check)     at most 35 ps         44.9 ps       21.1 ps       21.4 ps       20.7 ps    
SLVT share (our check)               at most 28%           20.4%         19.1%         18.7%         17.3%   
==================================== ===================== ============= ============= ============= =============

Setup by class
--------------

``make path-classes`` gives the worst setup path of each class of endpoints at SS on the extracted layout, by our own timer, for the 1.125 GHz grade's layout of release 1.2 and the 1.4 GHz grade's of M4. A dash marks a class with no endpoint below 300 ps:

============================ ================ ======== ================ ========
Class                        Slack at 889 ps  Cells    Slack at 714 ps  Cells
============================ ================ ======== ================ ========
capture unit                 +210.2           9        +115.0           7
replica loop                 +180.0           18       +114.8           8
slice datapath               +166.5           20       +120.4           8
renormalizer divider         +171.2           23       +126.1           12
lock search                  +152.0           25       +126.7           16
sequencer                    +187.9           19       +135.9           13
packet units                 +220.8           14       +138.7           12
error unit                   +168.9           19       +143.6           15
crossings and FIFO control   +225.8           10       +166.4           13
SRAM pins                    -                -        +194.6           3
ports (scan outputs)         -                -        +210.4           3
SRAM staging                 +282.4           16       +240.9           10
synchronizers (resolution)   +656.4           1        +512.7           1
============================ ================ ======== ================ ========

The FFE inputs limit the grade at both corners: the five worst setup paths of the sign-off at SS run from ``ffe_sample`` to the capture registers (+114.2 to +118.3 ps), and the worst hold path at FF does too (``ffe_sample[32]``, +7.5 ps). Our timer puts the replica loop within 1 ps of them. The logic classes close between 114 and 144 ps, with the lock search's decision on 16 cells at 714 ps against 25 at 889 ps, because synthesis maps it for the shorter period. The least resolution time after a synchronizer's first stage is 512.7 ps at 714 ps on the layout of run M4, as in the table, against 656.4 ps at 889 ps. An earlier version of this record gave 503.4 ps, while ``make path-classes GRADE=1g4`` on M4's layout gives 512.7 ps.

Power by class
--------------

``make power-classes GRADE=1g4`` on run M4, beside release 1.2's run L2:

================================== ============== ==============
Class                              L2, 889 ps     M4, 714 ps
================================== ============== ==============
SRAM allowance, 3 mW each          24.00          24.00
SRAM Liberty                       1.25           1.31
flops clocked > 90% of cycles      3.07           3.95
flops clocked 10% to 90% of cycles 4.52           5.67
flops clocked < 10% of cycles      0.74           0.92
clock tree                         4.72           5.96
clock gates                        0.34           0.43
other logic                        5.07           6.64
total                              43.72          48.89
================================== ============== ==============

The clocked classes grow by 1.24 to 1.29 times, about the ratio of the periods (1.245), and the other logic by 1.31 times, for its 1,334 more cells and its SLVT share. The SRAMs' allowance and the leakage stay nearly where they were.

Mutants
-------

Run M4 drew the same mutants as M3, but set aside only mutant 12 by rule, where M3 had also set aside mutant 25, and mutant 25 survived the bench (as it did in run N1 of the 1.125 GHz grade): ``last_q[1]`` stuck at 1 in the enable of pair 2's replica datapath gate, which keeps that gate open in every cycle. The registers behind it then load in every cycle, and none of the bench's runs saw a difference at the ports. ``make check-gating`` runs the bench's workload with a monitor that rebuilds each replica's gate window from its issue signals, and fails when the gate's clock runs outside it. It passes at both periods (98,444 open pair cycles) and fails on the mutant (529,672 of 628,116 open cycles outside the window, in ``make check-bad``). Mutants 30 and 98 survive as in release 1.2. The mutant scores are 93.3% of all and 95.0% of control mutants, against 85% and 70%. The release run R4 set mutant 25 aside again in its 1.4 GHz run and let it survive in its 1.125 GHz run, so whether the sign-off sets it aside varies from run to run.

Not checked
-----------

- No MTBF figure is given for the synchronizers, because the kit has no metastability data and the flop's time constant was not simulated.
- The power between retrainings is not measured in either grade, since the locked workload does not cover it.
- SRAM power and timing rest on the macro's typical view in both grades.
