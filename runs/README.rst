Runs
====

Every run that decided something, with the stage it reached. Slack is at SS with 5% OCV and the constraints of mode func, hold is the worst of SS and FF, and overflow is the global router's after its repair. Area is the die. The last column names the record of each decision by its title.

=== ======= ========= ======== ======== ===== ======== ===== ========== ====== ===================================================
Run Commit  Stage     WNS (ps) TNS (ps) Hold  Overflow DRC   Area (um2) Cells  Record
=== ======= ========= ======== ======== ===== ======== ===== ========== ====== ===================================================
S1  05fda9a synthesis 0 (est.) 0        n/a   n/a      n/a   13,819 (1) 50,859 First synthesis
T0  70efaea route     +35.9    0        +6.0  n/a      n/a   n/a        54,819 RTL timing fixes
T1  3372d2f route     +84.7    0        +6.3  n/a      n/a   n/a        56,500 RTL timing fixes
F1  1f06114 sign-off  +92.5    0        +8.1  0 (2)    5,323 30,025     54,035 First sign-off runs
F2  eeebb5d sign-off  +72.2    0        +7.8  0 (2)    1     30,025     53,779 First sign-off runs
F3  99bb8cc sign-off  +72.4    0        +7.7  0 (2)    1     30,025     54,076 First sign-off runs
F4  ce0b34b sign-off  +72.4    0        +7.7  0 (2)    0     30,025     54,076 First sign-off runs
F5  ce0b34b sign-off  +72.4    0        +7.7  0 (2)    0     30,025     54,076 First sign-off runs
G1  487ae61 sign-off  +120.4   0        +8.0  0 (3)    0     30,025     50,376 Closure of congestion, hold buffers and cell count (failed, bench)
G2  487ae61 sign-off  +120.4   0        +8.0  0 (3)    0     30,025     50,376 Closure of congestion, hold buffers and cell count
R1  14d2754 sign-off  +120.4   0        +8.0  0 (3)    0     30,025     50,376 Closure of congestion, hold buffers and cell count (release run)
H1  6008c4a sign-off  +147.8   0        +9.9  0 (4)    0     30,025     n/a    Lock phase (failed, record)
H2  605cbf0 sign-off  +149.1   0        +8.7  0 (4)    0     30,025     55,965 Lock phase
R2  e99cc95 sign-off  +149.1   0        +8.7  0 (4)    0     30,025     55,965 Lock phase (release run)
J1  89e7c62 sign-off  +149.1   0        +8.7  0 (4)    0     30,025     55,965 ABORT at LOCK's end
J2  0bc381c sign-off  +149.1   0        +8.7  0 (4)    0     30,025     55,965 Pre-cursors
K1  ad45435 sign-off  +149.1   0        +8.7  0 (4)    0     30,025     55,965 Power at the workload (failed, power goal)
L1  455084f sign-off  +143.0   0        +9.8  n/a      2     30,025     55,128 Power at the workload (failed, drc and record)
L2  caaf1a2 sign-off  +158.4   0        +9.9  7 (5)    0     30,025     54,893 Power at the workload
R3  2579aee sign-off  +158.4   0        +9.9  7 (5)    0     30,025     54,893 Power at the workload (release run)
M1  bd75978 sign-off  +125.9   0        +9.4  n/a      0     30,025     56,776 The 1.4 GHz grade (failed, record; our clock check failed)
M2  1187d88 sign-off  +123.9   0        +4.6  n/a      0     30,025     56,333 The 1.4 GHz grade (record written and set aside)
M3  e41b114 sign-off  +118.9   0        +9.4  n/a      0     30,025     56,365 The 1.4 GHz grade (record written and set aside)
M4  9a80aa3 sign-off  +114.2   0        +7.5  8 (6)    0     30,025     56,196 The 1.4 GHz grade
N1  bb45b16 sign-off  +158.4   0        +9.9  7 (5)    0     30,025     54,893 The 1.4 GHz grade (1.125 GHz grade after the grade scripts)
R4  ebdba5a sign-off  +158.4   0        +9.9  7 (5)    0     30,025     54,893 The 1.4 GHz grade (release run, 1.125 GHz grade)
R4  ebdba5a sign-off  +114.2   0        +7.5  8 (6)    0     30,025     56,196 The 1.4 GHz grade (release run, 1.4 GHz grade)
P1  b4f3d46 sign-off  +158.8   0        +9.8  n/a      7     30,025     n/a    Spare cells (failed, drc; spare scripts uncommitted)
P2  2deb67d sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Spare cells (1.125 GHz grade with spares)
M5  02f6871 sign-off  +115.1   0        +7.8  n/a      0     30,025     57,106 Spare cells (1.4 GHz grade with spares)
R5  9f536ac sign-off  +158.7   0        +9.8  n/a      0     30,025     55,803 Spare cells (rehearsal of a metal-only change)
Q1  78a687b sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Spare cells (clean clone, 1.125 GHz grade)
Q1  78a687b sign-off  +115.1   0        +7.8  n/a      0     30,025     57,106 Spare cells (clean clone, 1.4 GHz grade)
Q1  78a687b sign-off  +158.7   0        +9.8  n/a      0     30,025     55,803 Spare cells (clean clone, rehearsal)
M6  e91609c sign-off  +115.2   0        +7.3  n/a      0     30,025     57,106 Spare cells (rehearsal on the 1.4 GHz grade)
R6  28a9bd5 sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Spare cells (release run, 1.125 GHz grade)
R6  28a9bd5 sign-off  +115.1   0        +7.8  n/a      0     30,025     57,106 Spare cells (release run, 1.4 GHz grade)
R6  28a9bd5 sign-off  +158.7   0        +9.8  n/a      0     30,025     55,803 Spare cells (release run, rehearsal)
R6  28a9bd5 sign-off  +115.2   0        +7.3  n/a      0     30,025     57,106 Spare cells (release run, 1.4 GHz rehearsal)
P3  5959017 sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Spare cells (a flop added to a chain)
W1  10d0678 sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 The LOCK answer
W2  5b0f8be sign-off  +114.7   0        +7.3  n/a      0     30,025     57,106 The LOCK answer (1.4 GHz)
R7  93eafca sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 The LOCK answer (release run)
R7  93eafca sign-off  +114.7   0        +7.3  n/a      0     30,025     57,106 The LOCK answer (release run, 1.4 GHz)
W3  17fca61 sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Release 1.5 as an ECO (krakow_thp_lock_result)
W4  17fca61 sign-off  +114.7   0        +7.3  n/a      0     30,025     57,106 Release 1.5 as an ECO (krakow_thp_1g4_lock_result)
R8  06aab67 sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Release 1.5 as an ECO (release run, krakow_thp_lock_result)
R8  06aab67 sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Release 1.5 as an ECO (release run, krakow_thp)
R8  06aab67 sign-off  +114.7   0        +7.3  n/a      0     30,025     57,106 Release 1.5 as an ECO (release run, krakow_thp_1g4_lock_result)
R8  06aab67 sign-off  +115.1   0        +7.8  n/a      0     30,025     57,106 Release 1.5 as an ECO (release run, krakow_thp_1g4)
C1  n/a     route     +140.9   0        +9.7  17 (7)   0     25,514     53,984 Compact derivative (first outline, flow's figures, scripts uncommitted)
C2  c79e1ce finish    +150.1   0        +9.9  8 (8)    0     25,405     56,624 Compact derivative (flow's figures)
C3  c329792 sign-off  +155.6   0        +9.5  8 (8)    0     25,405     56,624 Compact derivative (failed, record)
W5  c329792 sign-off  +155.6   0        +9.5  8 (8)    0     25,405     56,624 Compact derivative (record)
R9  2b5c82a sign-off  +155.6   0        +9.5  8 (8)    0     25,405     56,624 Compact derivative (release run, krakow_thp_compact)
R9  2b5c82a sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Compact derivative (release run, krakow_thp_lock_result)
R9  2b5c82a sign-off  +158.8   0        +9.8  n/a      0     30,025     55,803 Compact derivative (release run, krakow_thp)
R9  2b5c82a sign-off  +114.7   0        +7.3  n/a      0     30,025     57,106 Compact derivative (release run, krakow_thp_1g4_lock_result)
R9  2b5c82a sign-off  +115.1   0        +7.8  n/a      0     30,025     57,106 Compact derivative (release run, krakow_thp_1g4)
E1  n/a     eco       +140.0   0        +9.8  7 (9)    0     30,025     54,814 Command interface (new RTL, spares refused the old sites; scripts uncommitted)
E2  n/a     finish    +139.9   0        +9.8  7 (9)    0     30,025     55,654 Command interface (7 by 6 spare grid; scripts uncommitted)
E2  n/a     finish    +116.1   0        +9.6  11 (9)   0     30,025     57,141 Command interface (1.4 GHz; scripts uncommitted)
E2  n/a     finish    +152.3   0        +10.0 16 (9)   0     25,405     55,330 Command interface (compact; scripts uncommitted)
V1  n/a     sign-off  +147.6   0        +9.4  7 (9)    1     30,025     n/a    Command interface (failed, drc; no bench, mutants or power)
E3  ae5dc46 finish    +138.6   0        +9.8  7 (9)    0     30,025     55,653 Command interface (1.125 GHz after the DRC marker box)
W6  c139d63 sign-off  +145.2   0        +9.4  7 (9)    0     30,025     55,997 Command interface (record)
W7  c139d63 sign-off  +121.8   0        +5.5  11 (9)   0     30,025     57,485 Command interface (record, 1.4 GHz)
W8  c139d63 sign-off  +157.3   0        +9.9  16 (9)   0     25,405     55,662 Command interface (record, compact)
R10 01ad032 sign-off  +157.3   0        +9.9  16 (9)   0     25,405     55,662 Command interface (release run, krakow_thp_compact)
R10 01ad032 sign-off  +145.2   0        +9.4  7 (9)    0     30,025     55,997 Command interface (release run, krakow_thp)
R10 01ad032 sign-off  +121.8   0        +5.5  11 (9)   0     30,025     57,485 Command interface (release run, krakow_thp_1g4)
I1  n/a     eco       +146.2   0        +9.4  1 (10)   0     30,025     54,819 The block's share of the IR limit (first end columns; scripts uncommitted)
I1  n/a     eco       +116.5   0        +7.3  3 (10)   0     30,025     56,305 The block's share of the IR limit (1.4 GHz; scripts uncommitted)
I1  n/a     eco       +137.4   0        +9.6  9 (10)   0     25,405     54,506 The block's share of the IR limit (compact; scripts uncommitted)
I2  1e957e7 finish    +139.2   0        +7.2  1 (10)   0     30,025     55,606 The block's share of the IR limit
I2  1e957e7 finish    +111.6   0        +8.4  3 (10)   0     30,025     57,166 The block's share of the IR limit (1.4 GHz)
I2  1e957e7 finish    +137.3   0        +9.6  9 (10)   0     25,405     55,306 The block's share of the IR limit (compact)
W9  1e957e7 sign-off  +117.0   0        +6.3  3 (10)   0     30,025     57,510 The block's share of the IR limit (record, 1.4 GHz; layout replaced)
V2  1e957e7 sign-off  +147.4   0        +9.1  1 (10)   2     30,025     55,950 The block's share of the IR limit (failed, drc)
V3  1e957e7 sign-off  +145.2   0        +9.2  9 (10)   2     25,405     55,638 The block's share of the IR limit (failed, drc; compact)
V4  n/a     sign-off  n/a      n/a      n/a   n/a      1     30,025     n/a    The block's share of the IR limit (failed, drc; DRC alone)
V5  3d97356 sign-off  n/a      n/a      n/a   n/a      0     25,405     n/a    The block's share of the IR limit (compact; DRC alone)
W10 d20a19a sign-off  +147.9   0        +9.0  1 (10)   0     30,025     55,925 The block's share of the IR limit (record)
W11 3d97356 sign-off  +144.0   0        +9.2  9 (10)   0     25,405     55,638 The block's share of the IR limit (record, compact; our clock check failed)
W12 3d97356 sign-off  +117.0   0        +5.7  3 (10)   0     30,025     57,510 The block's share of the IR limit (record, 1.4 GHz)
V6  db573cf sign-off  n/a      n/a      n/a   n/a      1     25,405     n/a    The block's share of the IR limit (failed, drc; compact, DRC alone)
V7  02a70f1 sign-off  n/a      n/a      n/a   n/a      0     25,405     n/a    The block's share of the IR limit (compact; DRC alone)
W13 02a70f1 sign-off  +145.9   0        +7.8  5 (11)   0     25,405     55,473 The block's share of the IR limit (record, compact)
R11 7807dc2 sign-off  +117.0   0        +5.7  3 (10)   0     30,025     57,510 The block's share of the IR limit (release run, krakow_thp_1g4)
R11 7807dc2 sign-off  +147.9   0        +9.0  1 (10)   0     30,025     55,925 The block's share of the IR limit (release run, krakow_thp)
R11 7807dc2 sign-off  +145.9   0        +7.8  5 (11)   0     25,405     55,473 The block's share of the IR limit (release run, krakow_thp_compact)
=== ======= ========= ======== ======== ===== ======== ===== ========== ====== ===================================================

n/a marks a figure that the stage does not give or that was not recorded for that run.

(4) 9 gcell edges stay over the derated capacity after repair, each with free tracks left, and the detailed router ends with no violation.

(5) 7 gcell edges stay over the derated capacity after repair, and the detailed router ends with no violation.

(6) 8 gcell edges stay over the derated capacity after repair, and the detailed router ends with no violation.

(7) 17 gcell edges stay over the derated capacity after repair, all where a power stack crosses a slice stack, each with free tracks left, and the detailed router ends with no violation.

(8) 8 gcell edges stay over the derated capacity after repair, each on a power stack and with free tracks left, and the detailed router ends with no violation.

(9) 7, 11 and 16 gcell edges stay over the derated capacity after repair in the 1.125 GHz grade, the 1.4 GHz grade and the compact derivative, each with free tracks left, and the detailed router ends with no violation.

(10) 1, 3 and 9 gcell edges stay over the derated capacity after repair in the 1.125 GHz grade, the 1.4 GHz grade and the compact derivative, each with free tracks left, and the detailed router ends with no violation.

(11) 5 gcell edges stay over the derated capacity after repair in the compact derivative with the 1.4 GHz grade's SRAM settings of its clock tree, each with free tracks left, and the detailed router ends with no violation.

(1) Cell and SRAM area at synthesis, TAPS = 24, before the outline existed.

(2) 251 gcell edges stay over the derated capacity after repair, each with free tracks left, and the detailed router ends with no violation.

(3) 19 gcell edges stay over the derated capacity after repair, all where a power stack crosses the rows, each with free tracks left, and the detailed router ends with no violation.

S1 synthesized the first full RTL at three tap counts. T0 and T1 are the routed timing before and after the RTL timing fixes, on the flow of their day with the earlier outline of 204.5 x 136.4 um. F1 to F5 are whole sign-off runs on the 212.2 x 141.5 um outline, F3 to F5 after the ECO round on the routed block. F5 repeated F4 on the same layout with the marker's row gone and gave SIGNOFF PASS. Their WNS, hold, DRC and cell counts are the sign-off command's figures, from its own extraction.

G1 and G2 are whole sign-off runs of the layout after the closure work. G1 ran it with the bench of commit 9f07f2f and failed on the bench alone, which then set the design's tap count by a parameter override (design, gatesim, power, IR and mutants could not build it); its layout figures are those of G2. G2 passed with the bench taking the tap count from the design's macro, and recorded the figures in ``signoff.csv``.

R1 is the release run: ``make signoff`` in a clean clone of release commit 14d2754 with the locked limits beside it, so the lock and record checks applied. It rebuilt the layout with 4 threads, gave the same DEF as G2 and ``SIGNOFF PASS krakow_thp: 29 passed``, and every project check passed (excerpt in ``r1_release_signoff_excerpt.txt``). ``make handoff`` in the same clone gave the same abstract, timing views, constraints and scan map as on G2's layout.

H1 and H2 are whole sign-off runs of release 1.1, whose lock search correlates the sample values (Lock phase). H1 passed every check but the record, whose figures had moved with the new RTL, and our floorplan check then found a clock wire across the keep-out's edge. H2 is the layout with that fixed, and it wrote the record (excerpt in ``h2_signoff_excerpt.txt``), with every project check passing on the same layout.

R2 is the release run of release 1.1: ``make finish THREADS=4`` and ``make signoff`` in a clean clone of release commit e99cc95 with the locked limits beside it, so the lock and record checks applied. It gave the same DEF as H2 and ``SIGNOFF PASS krakow_thp: 29 passed`` with the record's figures unchanged, and every project check passed (excerpt in ``r2_release_signoff_excerpt.txt``). ``make handoff`` passed in the same clone. CI on a fresh clone of e99cc95 with an empty HOME ended 5 passed, 0 failed in 641 s, bench run phase included.

J1 is the whole sign-off of commit 89e7c62, whose bench run lock covers the ABORT race at LOCK's end (ABORT at LOCK's end). ``make finish THREADS=4`` and ``make signoff`` with the locked limits beside the checkout gave the same DEF as H2 and ``SIGNOFF PASS krakow_thp: 29 passed``, with coverage, mutants and every layout figure equal to H2's, and every project check passed (excerpt in ``j1_signoff_excerpt.txt``). The bench's lock run in the sign-off printed the race at one of 41 cycles.

J2 is the whole sign-off of commit 0bc381c, whose bench run phase also locks channels with pre-cursors (Pre-cursors). ``make signoff`` reused J1's layout, since no input of the layout had changed, and ended ``SIGNOFF PASS krakow_thp: 29 passed`` with every figure equal to H2's and every project check passing (excerpt in ``j2_signoff_excerpt.txt``). The commits after it change only the lock study and documents. CI on a fresh clone of commit f7cd949 with an empty HOME ended 5 passed, 0 failed in 567 s, and on commit 2067472 in 637 s.

K1 is the whole sign-off of commit ad45435, whose limits add the power goal, on a fresh build of release 1.1's design (Power at the workload). It gave the same DEF as H2 and failed on the power goal alone, 68.26 mW against at most 45, with every other figure equal to H2's (excerpt in ``k1_signoff_excerpt.txt``). Its power by class is the baseline of release 1.2.

L1 is the whole sign-off of commit 455084f, the first layout with release 1.2's clock gates. It met the power goal at 43.71 mW and failed on two DRC markers and the record, whose figures had moved. L2 is the whole sign-off of commit caaf1a2, after the fixes of the clock tree stage and the ECO round (Power at the workload). It ended ``SIGNOFF PASS krakow_thp: 28 passed`` at 43.72 mW, wrote the record with ``--record``, and every project check passed on the same layout (excerpt in ``l2_signoff_excerpt.txt``). The global router's overflow of L1 was not read before its layout was rebuilt.

R3 is the release run of release 1.2: ``make finish THREADS=8``, ``make signoff THREADS=8`` and ``make handoff THREADS=8`` in a clean clone of release commit 2579aee with the locked limits beside it, so the lock and record checks applied. It gave the same DEF as L2 and ``SIGNOFF PASS krakow_thp: 29 passed`` with the record's figures unchanged, and every project check and the hand-off passed (excerpt in ``r3_release_signoff_excerpt.txt``). CI on a fresh clone of 2579aee with an empty HOME ended 5 passed, 0 failed in 691 s.

M1 to M4 are the whole sign-off runs of the 1.4 GHz grade, level ``krakow_thp_1g4`` with core_clk at 714 ps (The 1.4 GHz grade). M1's layout was built with 8 threads and the later ones with 4. M1 passed every check but the record, which had no rows for the new level, and our clock check failed on its layout with an SRAM 44.9 ps from its aim. M2 and M3 passed and wrote the record, which was not committed, because each led to another layout: M2's hold was +4.6 ps, and M3's IR drop 1.01%. M4 passed with ``--record`` (excerpt in ``m4_signoff_excerpt.txt``), and every project check passed on its layout. WNS, hold and cells are the sign-off's, at 714 ps.

N1 is the whole sign-off of the 1.125 GHz grade at commit bb45b16, after the constraints took the period from the grade and the flow scripts learnt the grades. Its layout is the same DEF as L2's (md5 97c28b8a), the record's figures equal L2's, and every project check passed on it (excerpt in ``n1_signoff_excerpt.txt``). The mutant score moved from 96.7% to 93.3% of all mutants, because the run set aside only mutant 12 and mutant 25 survived the bench, as in M4 (The 1.4 GHz grade, Mutants).

R4 is the release run of release 1.3: ``make finish THREADS=4`` and ``make signoff THREADS=8`` for each grade, one after the other, and ``make handoff``, in a clean clone of release commit ebdba5a with the locked limits beside it, so the lock and record checks applied. It gave the same DEFs as N1 and M4 and ``SIGNOFF PASS`` with 29 passed for both levels, every project check passed, and ``make handoff`` built both grades' views (excerpt in ``r4_release_signoff_excerpt.txt``). Its 1.4 GHz run set mutant 25 aside again, and its 1.125 GHz run let it survive. CI on a fresh clone of ebdba5a with an empty HOME ended 10 passed, 0 failed in 15 min 46 s.

P1, P2 and M5 are the whole sign-off runs of the layouts with spares (Spare cells), each layout built with 4 threads from the release 1.3 layout of its grade and signed off with 8. P1 ran the first mix with the spare scripts not yet committed and failed on seven DRC markers on spare cells. P2 and M5 ran the layouts of commit d070ebd, ended ``SIGNOFF PASS`` with 30 passed, the frozen check included, and every project check passed; their figures stayed within the record's 2%, so the rows of L2 and M4 stand. The spare stage runs no global route, so the overflow column has no figure for them. R5 is the sign-off of the rehearsal with its own configuration and ``--record``, which wrote the rows of ``krakow_thp_rehearsal``. M6 is the sign-off of the 1.4 GHz grade's rehearsal with ``--record``, which wrote the rows of ``krakow_thp_1g4_rehearsal_1g4``. Q1 repeated P2, M5 and R5 in a clean clone of commit 78a687b with the locked limits beside it, with the same DEFs and verdicts, ``make handoff`` and CI, and found that ``make check-bad`` could not run in a clean clone (Spare cells, The release run of a clean clone).

R6 is the release run of release 1.4: ``make finish THREADS=4`` for both grades, then ``make signoff THREADS=8`` for both grades and ``make signoff-change THREADS=8`` for both rehearsals one after the other, in a clean clone of release commit 28a9bd5 with the locked limits beside it, so the lock and record checks applied. It gave the DEFs of P2, M5, R5 and M6 and ``SIGNOFF PASS`` with 30 passed for all four levels, every project check passed, and ``make handoff`` and ``make check-bad`` passed in the same clone (excerpt in ``r6_release_signoff_excerpt.txt``). CI on a fresh clone of 28a9bd5 with an empty HOME ended 10 passed, 0 failed in 897 s.

P3, after the release, is the whole sign-off of a change that adds a spare flop to scan chain 3 of the 1.125 GHz grade, with ``--record``, which wrote the rows of ``krakow_thp_scan_flop``. It ran on commit 5959017 with the change's description and configuration as committed after it.

W1 and W2 are the whole sign-offs of release 1.5's changed layouts, release 1.4's layout of each grade with its metal-only change, built with 4 threads and signed off with 8. W1 ran with ``--record``, and every figure lay within 2% of the record, so the file that it wrote was not committed. W2 compared the record. Both ended ``SIGNOFF PASS`` with the frozen check against release 1.4's DEF, and every project check passed on each layout (excerpts in ``w1_signoff_excerpt.txt`` and ``w2_signoff_excerpt.txt``). The change stage runs no global route over the whole design, so the overflow column has no figure for them.

R7 is the release run of release 1.5: ``make finish THREADS=4`` for both grades, then ``make signoff THREADS=8`` for both grades one after the other, with ``make handoff`` and ``make check-bad`` beside the second, then ``make gatesim-base THREADS=8`` for both grades, in a clean clone of release commit 93eafca with the locked limits beside it, so the lock and record checks applied. It gave release 1.4's DEFs and the DEFs of W1 and W2, ``SIGNOFF PASS`` with 30 passed for both levels, and every project check passed (excerpt in ``r7_release_signoff_excerpt.txt``). CI on a fresh clone of 93eafca with an empty HOME ended 10 passed, 0 failed in 852 s.

W3 and W4 are the whole sign-offs of the ECO levels of release 1.5.1, ``krakow_thp_lock_result`` and ``krakow_thp_1g4_lock_result``, with ``--record`` on commit 17fca61 in the working copy, on the layouts that ``make finish`` built from the frozen tree (DEFs of W1 and W2) and with the design and bench of the patched copy. Both ended ``SIGNOFF PASS`` with 29 passed, and they wrote the two levels' rows of the record (excerpts in ``w3_signoff_excerpt.txt`` and ``w4_signoff_excerpt.txt``). Their figures equal W1's and W2's.

R8 is the release run of release 1.5.1: ``make finish THREADS=4`` for both grades, then ``make signoff THREADS=8`` for each grade one after the other, each running the ECO level's whole sign-off, the frozen design's and the project checks, with ``make handoff``, ``make check-bad``, ``make bench-base`` and ``make gatesim-base`` of both grades beside them on 3 threads, in a clean clone of release commit 06aab67 with the locked limits beside it, so the lock and record checks applied. It gave release 1.4's and release 1.5's DEFs and ``SIGNOFF PASS`` with 30 passed for all four levels (excerpt in ``r8_release_signoff_excerpt.txt``). CI on a fresh clone of 06aab67 with an empty HOME ended 10 passed, 0 failed in 875 s.

C1 to C3 and W5 are the compact derivative's runs, level ``krakow_thp_compact`` (Compact derivative). C1 and C2 are its layout trials, each built with 4 threads through the flow, with the flow's own figures: C1 the first outline of 467 rows in the working copy, C2 the outline of 466 rows with the review's fixes, in the working copy that became commit c79e1ce. C3 is the whole sign-off of C2's layout with 8 threads, which passed every check but the record, and W5 the same with ``--record``, which wrote the level's rows and ended ``SIGNOFF PASS krakow_thp_compact: 29 passed``. C1's cells are those after routing, before the spares, and the others' the placed cells without fill, taps and decaps. C3's and W5's WNS and hold are the sign-off's.

R9 is the release run of release 1.6: ``make finish THREADS=4`` of the derivative and both grades, then ``make signoff THREADS=8`` of the derivative and of each grade one after the other, in a clean clone of release commit 2b5c82a with the locked limits beside it, with ``make handoff`` of all three, ``make check-bad``, ``make bench-base`` and ``make gatesim-base`` of both grades beside them on 3 threads. All five levels ended ``SIGNOFF PASS`` with 30 passed and the record compared, on the DEFs of W5 and of release 1.5.1 (excerpt in ``r9_release_signoff_excerpt.txt``).

E1 to E3 are the layouts of release 1.7's RTL, with release 1.5's change in it and the three mends at the command interface (Command interface). E1 reached the ECO round of all three levels and stopped at the spare stage, whose committed sites release 1.3's fill had set. E2 ran to GDS on the sites planned again on a 7 by 6 grid. V1 ran the sign-off of E2's 1.125 GHz layout without the bench, mutants and power and failed the DRC on one V0.M1.AUX.3 marker, which E3 mended with the ECO round's marker box. W6, W7 and W8 are the whole sign-offs of the three levels with ``--record`` on commit c139d63, each ``SIGNOFF PASS`` with 29 passed, with every project check passing on the same layouts (excerpts in ``w6_signoff_excerpt.txt``, ``w7_signoff_excerpt.txt`` and ``w8_signoff_excerpt.txt``). Their WNS, hold and cell counts are the sign-off command's, and E1 to E3's the flow's.

R10 is the release run of release 1.7: ``make finish THREADS=4`` of the three levels, then ``make signoff THREADS=8`` of the derivative and of each grade one after the other, in a clean clone of release commit 01ad032 with the locked limits beside it, with ``make handoff`` of all three and ``make check-bad`` beside them on 3 threads. All three levels ended ``SIGNOFF PASS`` with 30 passed and the record compared, on the DEFs of W6 to W8 (excerpt in ``r10_release_signoff_excerpt.txt``).

I1 and I2 are the layouts of the power grid with a stack column at each end of every row piece (The block's share of the IR limit). I1 reached the ECO round of all three levels with the first form of the script, and I2 ran to GDS on commit 1e957e7. Their WNS, hold and cells are the flow's, with the cells of I1 before the spares and those of I2 after them. W9 is the whole sign-off of I2's 1.4 GHz layout with ``--record``, which passed, and whose layout was replaced when the 1.125 GHz grade's ECO round moved the spare plan (excerpt in ``w9_signoff_excerpt.txt``). V2 and V3, the whole sign-offs of I2's 1.125 GHz and compact layouts, failed the DRC alone, on two V0.M1.AUX.3 markers each, and V4 to V7 are DRC-only runs of the layouts with the ECO round's marker boxes in their successive forms. W10 to W13 are the whole sign-offs with ``--record`` of the layouts that followed (excerpts in ``w10_signoff_excerpt.txt`` to ``w13_signoff_excerpt.txt``). W11 passed, but our clock check failed on its layout, and W13 signs off the derivative's layout after the change of its clock tree. Their WNS, hold and cells are the sign-off command's.

R11 is the release run of release 1.8: ``make finish THREADS=4`` of the three levels, then ``make signoff THREADS=8`` of the 1.4 GHz grade, the 1.125 GHz grade and the derivative one after the other, in a clean clone of commit 7807dc2 with the locked limits beside it, with ``make handoff`` of all three beside them on 3 threads. All three levels ended ``SIGNOFF PASS`` with 30 passed and the record compared, on the DEFs of W10, W12 and W13. ``make check-bad`` failed there on its SLVT case and passed in a clean clone of commit 341bc35, which restores that case (excerpt in ``r11_release_signoff_excerpt.txt``).
