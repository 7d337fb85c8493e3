Krakow-THP interface
====================

Krakow-THP is seen from outside through three interfaces: the FFE sample inputs from the receive equalizer, an inbound packet stream that carries commands and configuration from the PHY's management controller, and an outbound packet stream that carries answers, status and results back to it. This document gives everything that can be observed at the ports. The numerics and the internal schedule are in the Krakow-THP plan.

``K`` is the number of taps per pair (the sizing parameter ``TAPS``, even, 24 to 40). It is reported in every STATUS packet.

The block comes in two speed grades of the same design, with core_clk at 889 ps (1.125 GHz) or 714 ps (1.4 GHz). They behave alike at the ports: the same packets in the same order, and the same number of core_clk cycles for each pass. Whatever waits on the management stream keeps its length in ns, so it takes more core_clk cycles in the faster grade.

Ports
-----

=================== ===== ====== ========= =========================================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= =========================================================
core_clk            in    1                DSP clock, 889 ps or 714 ps by speed grade
core_rst_n          in    1                core reset, active low, asynchronous at the pin
ffe_sample          in    48     core_clk  FFE output of pair p in bits 12p+11 to 12p
ffe_valid           in    4      core_clk  bit p qualifies the sample of pair p
mgmt_clk            in    1                management clock, 4 ns, asynchronous to core_clk
mgmt_rst_n          in    1                management reset, active low, asynchronous at the pin
mgmt_in_data        in    32     mgmt_clk  inbound word
mgmt_in_valid       in    1      mgmt_clk  inbound word valid
mgmt_in_last        in    1      mgmt_clk  last word of an inbound packet
mgmt_in_ready       out   1      mgmt_clk  the block accepts the inbound word
mgmt_out_data       out   32     mgmt_clk  outbound word
mgmt_out_valid      out   1      mgmt_clk  outbound word valid
mgmt_out_last       out   1      mgmt_clk  last word of an outbound packet
mgmt_out_ready      in    1      mgmt_clk  the controller accepts the outbound word
scan_en             in    1      both      scan shift enable, 0 in functional operation
scan_in             in    16     both      scan chain inputs
scan_out            out   16     both      scan chain outputs
=================== ===== ====== ========= =========================================================

All inputs are sampled on the rising edge of their clock. An FFE sample is a 12-bit two's complement number with six fractional bits. At most one sample per pair arrives per core_clk cycle, and the pairs are independent: any pattern of ``ffe_valid`` is legal. Samples that arrive while the core is in reset are ignored.

Both streams use valid/ready handshakes. A word is transferred on a rising edge of mgmt_clk where valid and ready are both high. Once the block raises ``mgmt_out_valid`` it holds the word, ``mgmt_out_valid`` and ``mgmt_out_last`` until the word is taken. The block never waits for ``mgmt_out_ready`` before raising ``mgmt_out_valid``, and it raises ``mgmt_in_ready`` without waiting for ``mgmt_in_valid``. A packet is one or more words, and its last word has ``last`` set.

In functional operation ``scan_en`` must be 0 and ``scan_in`` is ignored. ``scan_out`` is only defined in scan shift.

Inbound packets
---------------

The first word of a packet is its header. Bits 31 to 24 hold the opcode, and the other fields depend on the command.

====== =========== ============= ======================================================================
Opcode Command     Words         Header fields
====== =========== ============= ======================================================================
0x01   CONFIG      2             none (the payload word is the configuration)
0x02   LOCK        1, or 3       bits 19:16 pair mask, bit 20 seed
0x03   CAPTURE     1             bit 20 switch, bits 15:0 start index
0x04   RUN         1             bits 15:0 number of passes N
0x05   INIT_TAPS   1             none
0x06   LOAD_COEFF  K/2 + 1       bits 17:16 pair
0x07   EXPORT      1             none
0x08   READ_TAPS   1             none
0x09   STATUS      1             none
0x0A   ABORT       1             none
====== =========== ============= ======================================================================

Header bits that the table does not name are ignored. A LOCK packet has three words when its seed bit is set and one word otherwise.

A packet is malformed when its opcode is not in the table, or when its ``last`` flag comes on a different word than the table gives. A malformed packet is dropped whole, with no answer, and the malformed counter in the status is incremented. Words after an early ``last`` start a new packet. A packet that is too long is dropped through its ``last`` word.

CONFIG payload
~~~~~~~~~~~~~~

====== =========== ======= ===================================================================
Bits   Field       Reset   Meaning
====== =========== ======= ===================================================================
3:0    mu_train    6       step shift in training mode
7:4    mu_data     12      step shift in data mode
8      polynomial  0       0: x^33 + x^13 + 1, 1: x^33 + x^20 + 1
9      mode        0       0: training, 1: data
26:16  window      1024    window length L in symbols
====== =========== ======= ===================================================================

Other bits are ignored. The generators follow the polynomial at once, so a CONFIG that changes it should be followed by a LOCK. The window length must be a multiple of 4 from 64 to 1,024. Otherwise the command ends with BAD_ARG and the configuration is unchanged. A CONFIG takes effect for the commands behind it. The window length is latched when a CAPTURE starts, so a CONFIG never changes the length of a window already captured.

LOCK payload
~~~~~~~~~~~~

With the seed bit set, word 1 holds bits 31:0 of a 33-bit generator state and bit 0 of word 2 holds bit 32. The pair mask must then have exactly one bit set. A pair mask of zero, or a seed with more than one pair, ends the command with BAD_ARG.

LOAD_COEFF payload
~~~~~~~~~~~~~~~~~~

The payload holds K values of 16 bits, two per word, the lower half first: values 0 to K-2 are the feedback coefficients b_1 to b_K-1 and value K-1 is the gain g. Word i holds value 2i in bits 15:0 and value 2i+1 in bits 31:16. Every value has the exchange format (signed, 14 fractional bits).

Outbound packets
----------------

==== ====== ======= ===================================================================
Type Packet Words   Contents
==== ====== ======= ===================================================================
0x80 ACK    1       bits 23:16 opcode answered, 15:8 result, 7:0 detail
0x81 STATUS 7       see below
0x82 PASS   1       bit 16 rebuild pass, bits 15:0 pass number within the RUN, from 1
0x83 COEFF  K/2 + 1 header bits 17:16 pair, 15:8 saturated count; payload as LOAD_COEFF
0x84 TAPS   K + 1   header bits 17:16 pair; word k+1 holds tap w_k sign-extended
0x8F CUT    1       the rest of the packet was lost to a core reset (see Resets)
==== ====== ======= ===================================================================

The type is in bits 31:24 of the first word. Fields that the table does not name are zero.

Results
~~~~~~~

====== =========== =====================================================================
Code   Name        Meaning
====== =========== =====================================================================
0      OK
1      BAD_ARG     a header or payload field is out of range; nothing was changed
2      NO_WINDOW   the window can't be used in the configured mode (RUN)
3      ABORTED     ended by ABORT
4      CURSOR      a main cursor of 0.5 or less; detail bits 3:0 give the pairs
5      LOCK_FAILED a seeded search ran out of adjustments; detail bits 3:0 give the pairs
====== =========== =====================================================================

STATUS packet
~~~~~~~~~~~~~

==== ======= =================================================================================
Word Bits    Contents
==== ======= =================================================================================
0    7:0     K, with 0x81 in bits 31:24
1    7:0     opcode of the command that runs, 0 when idle
1    8       window captured
1    9       window trained: every pair was locked when its window started
1    10      window switched: captured with the switch bit and trained
1    11      coefficients loaded since the capture
1    12      rebuilt sequence valid
1    18:16   commands waiting in the queue
2    7:0     commands dropped because the queue was full (saturates at 255)
2    15:8    malformed packets (saturates at 255)
2    31:16   passes completed by the running or the last RUN
3+p  1:0     lock state of pair p: 0 unlocked, 1 searching, 2 locked, 3 failed
3+p  31:16   mismatch count of pair p (saturates at 65,535)
==== ======= =================================================================================

Commands
--------

STATUS and ABORT are served as soon as they are decoded, outside the queue. Every other command waits in a queue of four, which it leaves when it starts, and runs in arrival order, one at a time. A command is judged against the queue when its last word arrives. When it finds the queue full it is dropped and counted in the status, so the inbound stream is always consumed and STATUS and ABORT always get through. A LOAD_COEFF is judged against the single coefficient buffer when its first payload word arrives. It is dropped and counted the same way when an earlier LOAD_COEFF still holds the buffer, which that one does until 2 core_clk cycles after it starts.

Every queued command ends with one ACK, sent after all other packets of that command. While the engine is idle with an empty queue, a command starts at most 64 core_clk cycles after the last word of its packet is accepted.

The other latencies follow from the two-stage synchronizers and the registers on each path. ABORT and STATUS act in the core within 8 core_clk cycles of the mgmt_clk edge that accepts their word. A queued command starts before the ACK of the command ahead of it appears at the port. A word that the core writes reaches a free port within 4 mgmt_clk cycles. While the outbound stream has room, EXPORT starts each COEFF packet within 24 K core_clk cycles of its own start or of the previous COEFF packet leaving the core, and the divider takes 21 K of them for each pair. A valid sample acts in its pair one core_clk cycle after the edge that samples it.

CONFIG
   Checks and stores the configuration. ACK OK or BAD_ARG.

LOCK
   Starts the training generators of the pairs in the mask. For each such pair the lock state becomes searching, and its mismatch count and sample index are cleared. Without a seed, a pair loads its generator from 33 consecutive sign decisions of its samples. With a seed, the pair's generator starts from the given state at the pair's first valid sample after the command starts. The pair then correlates its sample values with the generator over windows of 256 valid samples, at the generator's phase and one and two steps later, and the next valid sample after each window decides. A window whose best correlation is one or two steps ahead, and strong enough, advances the generator by that step. When no phase passes, a seeded search slips the generator by one sample and an unseeded search loads 33 new signs. The Krakow-THP plan (Lock search) gives the rule, the numerics and the class of channels on which a pair locks only at the true phase, which includes 1, 0.75, 0.5. A seed may lie from 2 samples behind to 64 ahead of the pair's sample with index 0. A seeded pair fails when its 64 slips and advances are spent without a lock. A seeded lock at the true phase takes 257 valid samples and an unseeded one at least 804. Once a pair is locked, its mismatch count counts every later sample whose sign decision differs from the training bit. A pair's sample index is the number of its valid samples since the LOCK started, modulo 65,536, so the first valid sample after the start has index 0. A core reset clears every pair's sample index, which then counts valid samples as it does after a LOCK's start. LOCK ends when every pair in the mask is locked or failed, or when an ABORT is taken, and its answer follows the pairs of its mask. It ends with ABORTED when an ABORT left a pair of the mask unlocked, otherwise with LOCK_FAILED and the failed pairs in the detail when a pair of the mask failed, and otherwise with OK. An ABORT taken at the core_clk edge of the last pair's decision has priority over that decision, so the pair is left unlocked and the LOCK ends with ABORTED. An ABORT that reaches the engine after the last decision, the core_clk cycle after it included, finds the LOCK ended and is ignored with no answer, and a command that the queue starts after the LOCK runs as usual. An ABORT that reaches the engine in the core_clk cycle in which it takes the LOCK, or in the next, comes before the pairs start their search and is ignored as well, so the LOCK runs to its end. An unseeded LOCK on a silent pair then searches on, and the controller must send ABORT again while STATUS shows the pairs searching. Pairs outside the mask keep their state.

CAPTURE
   Latches the window length L and clears the captured, trained, switched, coefficients-loaded and rebuilt flags. Without the switch bit, each pair's window starts at its first valid sample after the command starts. With the switch bit, it starts at the pair's first valid sample whose sample index equals the start index. The window holds the next L valid samples of each pair, together with each sample's training bit, and the K training bits that preceded the first sample are kept as the window's history. CAPTURE ends when every pair has L samples, with ACK OK. It then sets the captured flag, the trained flag when every pair was locked at the start of its window, and the switched flag when the switch bit was set and the window is trained.

RUN
   Runs N passes over the window (N from 1 to 65,535; 0 gives BAD_ARG). An accepted RUN clears the pass count in the status, and one that ends with BAD_ARG or NO_WINDOW leaves it. A RUN in training mode needs a trained window, and a RUN in data mode needs a switched window with no coefficient load since its capture. Otherwise the RUN ends at once with NO_WINDOW and the taps are unchanged. In data mode, when the rebuilt flag is clear, the first pass only rebuilds the transmitted sequence and sets the flag at its end. Every other pass adapts the taps. Each pass ends with one PASS packet. A pass never waits for the outbound stream once it has started, but the next pass starts only when its PASS packet has room, so backpressure can stretch the time between passes.

INIT_TAPS
   Sets w_0 to 1.0 and every other tap to 0 on all pairs. ACK OK.

LOAD_COEFF
   Replaces the coefficient set in force for one pair, sets the coefficients-loaded flag and clears the rebuilt flag. ACK OK.

EXPORT
   Checks the four main cursors. When any is 0.5 or less, EXPORT sends no coefficients and ends with CURSOR. Otherwise it sends one COEFF packet per pair, pairs 0 to 3 in order, with b_1 to b_K-1 and g computed from the taps, then ACK OK. The saturated count gives the quotients that were outside the exchange range. EXPORT does not change the coefficient set in force.

READ_TAPS
   Sends one TAPS packet per pair, pairs 0 to 3 in order, then ACK OK.

STATUS
   Sends one STATUS packet. It is placed at the next packet boundary of the outbound stream, so it never splits another packet. STATUS requests that arrive before the waiting packet's first word has left the core are answered by that packet. A later request gets its own packet, even while the first still waits at the port.

ABORT
   Ends a running LOCK, CAPTURE or RUN and has no other effect. An aborted LOCK leaves the pairs that were still searching unlocked. An aborted CAPTURE leaves no captured window. An aborted RUN stops at a symbol boundary. Its taps then hold the updates of every symbol whose update finished, and which symbol that is depends on when ABORT arrives. A pass that has already reached its last symbol finishes and sends its PASS packet, and the RUN then ends with ABORTED; the pass that was cut sends no PASS packet and is not counted. An aborted rebuild pass leaves the rebuilt flag clear, so the next data-mode RUN rebuilds first. The aborted command ends with ABORTED. ABORT while no such command runs is ignored and gets no answer. An ABORT that reaches the engine in the core_clk cycle in which it takes a CAPTURE, or in the next, is ignored as well, so the CAPTURE runs to its end. One that reaches it in the cycle in which it takes a RUN is ignored, and one in the next cycle ends the RUN before its first pass.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================== ===========================================================================
Case                               Outcome
================================== ===========================================================================
any queued command during a RUN    waits in the queue and runs after the RUN's ACK
CONFIG during CAPTURE              waits; the window keeps the length latched at its start
LOAD_COEFF during a rebuild pass   waits; the pass uses the set that was in force at its start
LOAD_COEFF after CAPTURE           the window can no longer be used in data mode (RUN gives NO_WINDOW)
STATUS during EXPORT or READ_TAPS  its packet goes out between two COEFF or TAPS packets
ABORT during EXPORT or READ_TAPS   ignored; the command finishes when the controller takes its packets
ABORT while idle                   ignored
ABORT after LOCK's last decision   ignored, also in the core_clk cycle after the decision; the LOCK answers
                                   from its pairs (OK or LOCK_FAILED)
ABORT at LOCK's last decision      the deciding pair is left unlocked, and the LOCK ends with ABORTED
ABORT as LOCK starts               ignored in the cycle in which the engine takes the LOCK and in the next
ABORT as CAPTURE starts            ignored in the cycle in which the engine takes the CAPTURE and in the next
ABORT as RUN starts                ignored in the cycle in which the engine takes the RUN; in the next it
                                   ends the RUN with ABORTED before its first pass
two STATUS close together          STATUS requests that arrive before the waiting packet's first word has
                                   left the core are answered by that packet. A later request gets its own
                                   packet, even while the first still waits at the port.
full queue                         the new command is dropped and counted
outbound backpressure              stalls EXPORT, READ_TAPS and the start of the next pass, never a pass
================================== ===========================================================================

Resets
------

Each domain has one active-low reset that is asynchronous at the pin and synchronized inside. The clocks must run during a reset.

================ =================================== ===========================================
Reset            Minimum low time                    Clears
================ =================================== ===========================================
core_rst_n       40 core_clk cycles and 4 mgmt_clk   taps, configuration, generators, windows,
                 cycles                              queue, command state, coefficient sets,
                                                     status counters
mgmt_rst_n       8 mgmt_clk cycles                   stream state on the management side
================ =================================== ===========================================

The minimum lengths follow from the synchronizers and the core's entry delay. A core reset request takes up to 3 core_clk cycles to be synchronized, and the core enters reset 16 cycles after that, so that the management side has closed ``mgmt_in_ready`` first. The synchronized request reaches the management side within one core_clk period, and ``mgmt_in_ready`` falls once it has passed two mgmt_clk stages there, so the last word is accepted at most 8 ns plus one core_clk period after the request: 8.9 ns against 16 x 0.889 = 14.2 ns in the 1.125 GHz grade, and 8.7 ns against 16 x 0.714 = 11.4 ns in the 1.4 GHz grade. The core then needs 8 more cycles in reset, with every clock gate forced open, for its pipelines and FIFO pointers to settle, and the management side must see the request for 4 mgmt_clk cycles. A management reset must hold for 8 mgmt_clk cycles so that the core, 3 cycles behind, sees it long enough to discard what the FIFOs hold.

**Core reset alone.** Inbound words stop at once: ``mgmt_in_ready`` falls within 4 mgmt_clk cycles of ``core_rst_n`` falling, and it stays low until the core is out of reset again. Words accepted before that but not yet executed are discarded. The management side keeps its own packet state. If the discarded words ended inside a packet, it discards the rest of that packet up to and including its ``last`` word once it accepts words again, without counting it as malformed. An outbound packet that the reset cuts is closed by one CUT word with ``mgmt_out_last`` set, after the word on the port has been taken. Outbound packets not yet started are discarded. The DSP state is cleared as the table gives, and the coefficient sets in force are zero.

**Management reset alone.** ``mgmt_in_ready`` and ``mgmt_out_valid`` fall within 3 mgmt_clk cycles of ``mgmt_rst_n`` falling, once the reset has passed its synchronizer, and stay low until it ends. The DSP state and the status counters are kept, and a running command goes on. The core drops a partly received inbound packet without counting it as malformed, and words waiting in the inbound FIFO are discarded. The rest of an outbound packet that was being written when the reset began is discarded, and so is anything waiting in the outbound FIFO. A command whose answer was discarded still completes. After the reset the next inbound word starts a new packet.

**Both together.** Everything is cleared. When the two resets overlap by at least 4 mgmt_clk cycles the FIFO pointers return to zero, and a shorter overlap leaves them equal, which is just as empty. The power-up reset holds both for their minimum lengths together.

After a reset ends, ``mgmt_in_ready`` rises within 8 mgmt_clk cycles once both domains are out of reset, and a word offered in that first cycle is accepted. FFE samples count from the first cycle after the core has left reset, at most 4 core_clk cycles after ``core_rst_n`` rises.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold core_clk registers and chain 15 the mgmt_clk registers. The chain order and each chain's length and inversion count are written by the flow into the scan map of the layout. In shift, ``scan_en`` is 1 and both clocks run at 10 ns.
