First synthesis and the tap count
=================================

The first full RTL (commit 05fda9a with the engine of 8bd3b10) was synthesized at 889 ps at SS, with registers kept and same polarity, once for each of three tap counts. Only the top's ``TAPS`` default changed between the runs.

====== ======== ========= ============= ===============================
TAPS   Cells    Registers Area (um2)    Estimated slack at synthesis
====== ======== ========= ============= ===============================
24     50,859   15,352    13,818.9      0 ps (the path in the replica)
28     53,488   16,664    14,368.5      2 ps
32     56,881   18,019    14,956.2      0 ps
====== ======== ========= ============= ===============================

The area includes the eight SRAMs (5,618 um2). Each pair of taps costs about 670 cells, mostly the 24-bit tap registers, their clock gates, the regressor entries and the replica's coefficient and history registers.

Hold buffers, repair buffers and the clock trees come on top at placement, so even the smallest count allowed lies above the 50,000 placed cells of the requirements. We set ``TAPS`` to 24 (commit a13488d), which comes nearest, and did not cut or pad any function to move the count. The placed count is recorded with the first placement.
