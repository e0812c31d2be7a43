Recorder-MTE engine specification
=================================

The Recorder-MTE engine measures and tracks NB-IoT cells for the modem. It takes the baseband
samples from the RF front end, removes the frequency error with an NCO rotator, keeps the last
512 samples in a ring and transforms 128-sample windows taken from any offset in that ring. From
the transform outputs it extracts the narrowband reference signal (NRS) of the serving cell and
of up to 15 neighbours, measures RSRP, RSSI and Doppler, and steers the front end through coupled
timing and frequency loops. After a wake from sleep it searches 64 window offsets to find the
symbol timing again before tracking resumes.

The modem has exactly one engine. It is one flat partition on IHP SG13G2, closed at the modem's
long-life grade and handed to the chip top as GDS, netlist, SDC, LEF and Liberty. The ports and
registers are specified in :doc:`interface`, and the chip-level rules are in :doc:`integration`.

Clocks, resets and modes
------------------------

=========  ==========  ===========  ===================================================
clock      frequency   SDC period   clocks
=========  ==========  ===========  ===================================================
clk_core   115.2 MHz   8.6806 ns    everything except the register ring node
clk_ring   38.4 MHz    26.0417 ns   the ring node, its register file and the ring ports
=========  ==========  ===========  ===================================================

The two clocks come from the modem PLL and the reference oscillator and are asynchronous. One
sample arrives every 60 clk_core cycles (1.92 Msps). Every crossing goes through a two-stage
synchronizer wrapper. Configuration moves from the ring domain to the core as held data under a
four-phase request and acknowledge that idles low, and status moves back the same way. We do not
use a toggle scheme, because after a reset of one domain alone its outcome would depend on how
many transfers came before.

Each domain has its own reset (``rst_core_n``, ``rst_ring_n``). A reset is asserted
asynchronously and released through a two-stage synchronizer in its own domain. With
``test_mode`` high the synchronizer is bypassed, so the reset pins control the flops directly
during test. A reset of one domain alone leaves the other domain running, and no port behind a
domain in reset accepts a transfer. The exact cycle at which a port accepts again, and what the
other side sees meanwhile, is given in :doc:`interface`.

=====  =========  =======  ==========  ==========================  ==========================================
mode   test_mode  scan_en  clk_core    clk_ring                    timed
=====  =========  =======  ==========  ==========================  ==========================================
func   0          0        8.6806 ns   26.0417 ns, asynchronous    every functional path, crossings by max delay
shift  1          free     40 ns       40 ns, same tester edge     shift and capture at 25 MHz, both clocks together
=====  =========  =======  ==========  ==========================  ==========================================

Because shift mode times the two clocks together, every functional path from one domain to the
other gets a hold check there. The clock tree therefore gives clk_ring the insertion delay of
clk_core at the slow and fast corners, and hold is repaired against both modes.

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners. The
long-life grade adds a 4% late aging derate to the 5% on-chip variation, so every cell, SRAMs
included, gets a late derate of 1.09 and an early derate of 0.95, and nets get 5% both ways.
Setup uncertainty is 0.25 ns on clk_core and 0.8 ns on clk_ring, hold uncertainty 50 ps on both.
Data nets must stay under 0.8 ns of transition and clock nets under 0.4 ns.

Data flow and units
-------------------

Samples flow from west to east and from north to south through the units below. Every unit has
a prefix that its modules, registers and instances carry.

===========  ======  =============================================================================
unit         prefix  function
===========  ======  =============================================================================
front end    fe      port register, NCO phase accumulator, sine and cosine table, complex rotator
sample ring  smp     512 x 32 ring, holding buffer, window reads for the transform
transform    fft     loader, seven radix-2 stages with two butterflies, four banks, bin reads
NRS          nrs     Gold sequence generator and the NRS store for 16 cells
measurement  meas    RSSI, channel estimates, RSRP, Doppler, loop discriminators, report words
scheduler    sched   time base, tracking triggers, work order, report boundaries
loops        loop    frequency and timing loop filters, wake handling, window search
report       rpt     16-word report queue and the valid/ready output register
ring         rring   ring node and register file on clk_ring, both crossings
through bus  shm     two register stages for the DSP's 97-bit request bus
===========  ======  =============================================================================

Samples and transform words are 16-bit two's complement in each component. A complex word is
packed with I in bits 15:0 and Q in bits 31:16, at the port, in the ring, in the banks and in the
channel estimate memory. Every arithmetic stage saturates instead of wrapping. Below, ``>>>`` is
an arithmetic right shift (rounding towards minus infinity), and ``sat16`` clamps to
[-32768, 32767].

Time base
---------

Each accepted sample gets a running index ``abs`` (24 bits, wrapping) and a frame position
``fpos`` from 0 to 19199. The frame position splits into the slot ``slot = fpos / 960`` (0 to 19)
and the position in the slot ``spos = fpos mod 960``. A slot holds seven OFDM symbols of 128
samples with cyclic prefixes of 10 samples (symbol 0) and 9 samples (symbols 1 to 6). The NRS
occupies symbols 5 and 6, whose useful parts start at spos 695 and 832. A subframe is the slot
pair (2j, 2j+1).

When tracking is enabled (``TRACK_EN`` rises) the time base restarts: the next accepted sample
gets abs 0 and fpos 0, the NCO phase is cleared and the frequency word is loaded from
``FREQ_INIT``. The DSP therefore starts its sample stream at a frame boundary of its own timing,
and the window search corrects that timing by up to 32 samples either way.

A window is only used if its first sample came at or after ``valid_from``, however long ago
valid_from moved. Because abs wraps, the engine compares abs with valid_from only while fewer than
512 samples have been accepted since valid_from moved. After that the ring holds no earlier
sample, so every window is valid. valid_from moves to the next sample at a tracking start, at a
wake and when writes resume after a search, so windows never mix samples from before and after a
gap.

Front end
---------

The NCO phase accumulator is a 24-bit one-cycle loop. Sample n is rotated by phase(n), and
phase(n+1) = phase(n) + fw(n) modulo 2^24, where fw(n) is the frequency word on
``rf_freq_word`` when sample n is accepted. After a tracking start, fw(0) is ``FREQ_INIT``, even
where ``rf_freq_word`` still showed the old word at the edge that accepted sample 0. The loop has a
load path, used at a tracking start and a wake.

The rotator indexes a 256-entry table with ``phase[23:16]``.

.. code-block:: text

   COS[i] = floor(23170 * cos(2 pi i / 256) + 0.5)
   SIN[i] = floor(23170 * sin(2 pi i / 256) + 0.5)
   yI = sat16((I * COS + Q * SIN + 16384) >>> 15)
   yQ = sat16((Q * COS - I * SIN + 16384) >>> 15)

The table amplitude is 23170, which is 32768 divided by the square root of 2. A clipped sample
(-32768, -32768) has a magnitude of 46341, and rotated by any angle it stays within 32767, so
the rotator cannot wrap (design review finding DR-10). The outputs saturate anyway. For example,
(-32768, -32768) at index 32 (45 degrees) becomes (-32768, 0).

Sample ring
-----------

The ring is one RM_IHPSG13_1P_512x32 macro. It holds the last 512 samples, about 3.7 symbols, so
a transform window can start at any offset. The ring address of a sample is ``abs[8:0]``, and it
keeps advancing while writes are paused. Window reads from the transform loader have priority.
A write that meets a read waits in a three-entry holding buffer and is written in the next free
cycle. A window load takes 128 reads in a row, during which at most three samples arrive, so the
buffer cannot overflow; an RTL assertion checks that it never does.

Transform
---------

The transform is a 128-point radix-2 decimation in time over four two-port 256 x 32 banks. The
window is ``sample[n] = ring[(start + n) mod 512]`` for n = 0 to 127, loaded in bit-reversed
order so that ``X[i] = sample[bitrev7(i)]``. Stage s (0 to 6, half = 2^s) then updates every
pair (i, i + half) with bit s of i clear:

.. code-block:: text

   j = i mod half,  k = j << (6 - s),  a = X[i],  b = X[i + half]
   t = b                                             (stage 0, no multiply)
   tI = (bI * WI[k] - bQ * WQ[k] + 16384) >>> 15      (stages 1 to 6)
   tQ = (bI * WQ[k] + bQ * WI[k] + 16384) >>> 15
   X[i]        = sat16((a + t + 1) >>> 1)     per component
   X[i + half] = sat16((a - t + 1) >>> 1)
   WI[k] = floor(32767 * cos(2 pi k / 128) + 0.5)
   WQ[k] = floor(-32767 * sin(2 pi k / 128) + 0.5)

Every stage halves, so the output is the DFT divided by 128, and bin m of the result is
``X[m]``. A full-scale tone grows to about 39,554 in stage 3 before the halving and saturates
there instead of wrapping (DR-10). Subcarrier k (0 to 11) of the NB-IoT carrier is bin
(k + 122) mod 128, so the carrier's centre subcarrier sits on bin 0.

Word X[i] lives in bank ``2 * i[1] + parity(i)`` at address ``{buf, i[6:2]}``, where buf (0 to 7)
selects one of eight transform buffers. Each bank port does one access a cycle: port A reads and
port B writes. In stage s the two butterflies of a cycle take the pairs (i, i + half) and
(i ^ 2^t, i ^ 2^t + half), with t = 0 in stage 1 and t = 1 otherwise. The two words of a pair
differ in parity, and the two pairs differ in bit 1 or in the parity of the second word, so the
four reads and the four writes of a cycle always hit four different banks. Stage 0 needs no
multiply and runs during the load: the loader reads one sample a cycle in the order i = 0 to 127,
and each pair (2p, 2p + 1) is added, subtracted and written.

Each butterfly is pipelined over nine cycles from bank read to bank write: the read into the
register beside the macro, a register stage for the wire to the multiplier west of the banks,
two multiplier stages (partial products and reduction, then the final add), a register stage
back to the bank channel, the add and subtract with rounding and saturation, and the write.

Cycle budget
~~~~~~~~~~~~

A transform is counted from its first ring read to its last bank write. The load with stage 0
takes 2 + 128 cycles (ring read latency and one read a cycle). Stages 1 to 6 take 32 cycles each
with two butterflies, 192 cycles in all. If the butterflies of a stage are ordered so that the
words the next stage reads first are written early, the pipeline drains once at the end, for
2 + 128 + 192 + 9 = 331 cycles. If every stage waits for the previous one to drain, the count is
2 + 128 + 6 x (32 + 9) + 9 = 385 cycles. Both are under the limit of 400 cycles (DR-8).

A wake search runs 128 transforms (64 offsets, two symbols each), so it takes 42,400 to 49,300
cycles plus the metrics and the peak search, against one slot of 57,600 cycles. The metric of an
offset takes about 60 cycles with the bin port free and runs beside the transforms of the next
offset, and the workload run measures 42,949 cycles from the pause to the last metric. One butterfly
instead of two would give about 570 cycles a transform and 32 offsets a slot, so
``NUM_BUTTERFLIES`` = 2 is the only size that meets the throughput limits (DR-11). The parameter
still elaborates at 1.

NRS sequences
-------------

The NRS of a cell uses the pseudo-random sequence of 3GPP TS 36.211, section 7.2, initialized as
section 10.2.6 gives for the NB-IoT reference signal:

.. code-block:: text

   c_init = 2^10 * (7 * (ns + 1) + l + 1) * (2 * N + 1) + 2 * N + 1

with the slot ns (0 to 19), the symbol l (5 or 6) and the physical cell identity N (9 bits). With
one NB-IoT PRB and one antenna port, a symbol holds two NRS resource elements, m = 0 and 1, whose
QPSK values use c(2m') and c(2m' + 1) with m' = m + 109. The engine therefore needs the four bits
c(218) to c(221) for each of the 40 (ns, l) pairs of a cell. Each bit is the parity of c_init
under a constant 31-bit mask, XOR a constant from the first m-sequence, so a generator computes
one (ns, l) pair a cycle. The masks are produced by a committed script that checks them against a
bit-serial Gold generator.

The NRS store is one RM_IHPSG13_1P_256x32 macro. Cell c, slot ns and symbol l use word
``{c, 0, ns[4:2]}`` and bit ``(ns mod 4) * 8 + (l - 5) * 4 + b``, where b = 0 to 3 selects
c(218 + b). A cell is filled when its ``CELL_PCI_HI`` register arrives with the enable bit set,
which takes under 1,000 cycles. Lookups have priority over fill writes. The frequency shift of
the cell's NRS is ``vshift = N mod 6``.

Measurement
-----------

For a tracked slot with the symbol-5 transform and the symbol-6 transform in two buffers, and
``Y_l[k]`` the bin of subcarrier k in symbol l, the measurement unit computes:

.. code-block:: text

   RSSI increment = sum over l = 5, 6 and k = 0..11 of (YI*YI + YQ*YQ) >> 6

   resource elements of a cell with vshift v:
     r = 0: l = 5, k = v              r = 1: l = 5, k = v + 6
     r = 2: l = 6, k = (v + 3) mod 6  r = 3: l = 6, k = ((v + 3) mod 6) + 6
   a  = 1 - 2 * c(218 + 2 * (r mod 2)),  bq = 1 - 2 * c(219 + 2 * (r mod 2))  for (ns, l)
   HI = sat16((YI * a + YQ * bq) >>> 1),   HQ = sat16((YQ * a - YI * bq) >>> 1)
   H_r(ns) = (HI, HQ) of element r in slot ns

The four estimates H of each active cell go into the channel estimate memory (below). RSRP is the
power of the elements that carry the cell's reference signal. We take it from products of each
element's estimate with the same element's estimates in earlier subframes, which a timing offset
does not turn, and from the magnitudes of their sums over the report interval, which a carrier
offset turns but does not shrink.

At the end of each complete subframe n, every active cell adds to each Doppler lag sum D_L
(L = 1, 2, 3) the eight products of its estimates in both slots of subframe n with those of the
same element and slot L subframes back, when its history bit L - 1 says that subframe n - L was
complete for the cell (the passes are described below). Over a report interval, D_L holds the
cell's own power turned by 2 pi f L ms, for a residual frequency f of the cell against the NCO,
beside terms of noise, data and other cells that average out. The report gives

.. code-block:: text

   RSRP = R + ((2 |D_1| + |D_2| + |D_3|) >> 3),   0 when below 0
   |D|  = max(M, M - (M >> 3) + (m >> 1)),  M = max(|DI|, |DQ|),  m = min(|DI|, |DQ|)

from the full 32-bit sums. The magnitude lies within -3.0% and +0.8% of the exact one (-0.13 dB
to +0.03 dB). A complete subframe with all three histories puts 2 x 8 + 8 + 8 = 32 products into
the weighted sum, which the shift by 3 scales to four. A lone cell with the estimate h on every
element of every slot therefore adds ``4 |h|^2 / 256`` a complete subframe at any residual
frequency, so ``2 |h|^2 / 256`` a tracked slot when no slot is skipped.

R, the RSRP accumulator, stands in for the lags that the history leaves out, after a cell joins
the active set or after an incomplete subframe. At the end of a complete subframe whose history
lacks a bit, the weight ``w = 4 - 2 h0 - h1 - h2`` (history bits h0 to h2) counts the quarters of
the subframe that the lags leave out, and a lag-0 pass pairs each element's estimates in the
subframe's own even slot e(n) and odd slot o(n):

.. code-block:: text

   S0 = sum over r = 0..3 of (Re(H_r(o(n)) * conj(H_r(e(n)))) >>> 8)
   R  = R + ((w * S0) >>> 2)                                    (signed, saturating)

with each product at full precision and shifted before the four are summed. With the full
history w is 0 and the pass is left out. Every complete subframe thus weighs four products, and a
lone cell at f = 0 adds ``4 |h|^2 / 256`` a complete subframe with any history. Because S0 is a
real sum, its part carries the loss cos(2 pi f 0.5 ms) (0.81 at 200 Hz) and, for a neighbour on
the serving cell's elements, the fixed terms described below. It weighs 7 of the 40 quarters of a
cell's first one-frame report after it joins, and none once three complete subframes have passed.
A slot whose partner in its subframe was not tracked adds nothing.

Both factors of a product come from the same subcarrier and symbol, so a cell whose frame lies D
samples after the serving cell's (up to the 9-sample cyclic prefix of symbols 5 and 6, about
4.7 us or 1.4 km of path) turns both by the same 2 pi k D / 128 and the product keeps its power. A
product of two subcarriers would turn by 2 pi 3D / 128 to 2 pi 9D / 128 and read such a neighbour
low, or below 0 from D = 7.

Carrier offsets between cells are normal. A wide-area base station may be 0.05 ppm off (TS
36.104), so two cells of a 2 GHz band can lie up to about 200 Hz apart before any Doppler, and the
loops hold the NCO on the serving cell, so a neighbour keeps its whole offset. The offset turns
each D_L by one angle and leaves its magnitude, so the report carries no frequency loss from the
lag sums. A turn of 2 pi f L ms past half a circle (f of 500 Hz and more for lag 1) changes
nothing either. The model test runs offsets of 0 to 200 Hz either way, and at 6 dB below the
serving cell a neighbour reads within 3 dB at every one of them: on other subcarriers at most
0.18 dB off in any report, on the serving cell's subcarriers with the same median error at every
offset (the table below). An offset therefore lowers RSRP only through the lag-0 stand-in
(above), which carries cos(2 pi f 0.5 ms) in the three complete subframes after a cell joins or
after an incomplete subframe. A residual frequency that drifts
within the interval turns the terms of a sum apart and lowers its magnitude.

Noise and data elements enter the estimates independently from one slot to the next, so their
terms average out over an interval, while the cell's own terms add. A magnitude takes some of the
noise's power in with the cell's, so a cell near the noise reads a little high over a short
interval. The model test ``tests/model/test_rsrp.py`` gives, for a lone cell with noise on
every estimate:

=====================  =================  ===================
SNR per element        one frame          five frames
=====================  =================  ===================
-10 dB                 +1.41 dB           +0.24 dB
-6 dB                  +0.19 dB           +0.01 dB
0 dB                   -0.02 dB           0.00 dB
=====================  =================  ===================

A cell that sends nothing reads the magnitudes of whatever lies on its elements, noise or another
cell's data, whose sums grow only with the square root of the number of products. Over one frame
it reads 10.1 dB below that power per element, and 13.6 dB below over five (same test). An idle
neighbour beside a serving cell that carries data at the NRS's energy on every free element
therefore reads about 10 dB below the serving cell: 9.8 dB with reports of one frame, and
11.9 dB with the reports of one subframe of ``tests/model/test_search_metric.py``, whose bound
of 14.8 dB it misses (a listed miss).

A neighbour on the serving cell's elements (the same vshift) is the hard case. Its estimate of an
element also holds the serving cell's signal times q, the ratio of the two cells' NRS symbols
there, so each of its products carries the serving cell's power times q(a) conj q(b) beside its
own power. The NRS repeats every frame, so the sum of these terms over a frame is fixed for each
pair of PCIs and does not average out, and only many terms of independent signs keep it small.
The 24 products of each lag sum a subframe give 240 such terms a frame, and the three lags are
summed as magnitudes, so the fixed part adds to the neighbour's own power at some angle and
reads it high rather than low. The products of one cell's channel with the other's also enter,
and turn with the two cells' phases.

The model test computes this rule for every ordered pair of distinct PCIs with one vshift
(41,832 pairs). The serving cell is at 1400 per element in the samples, the neighbour on the same
elements at a level below it and a frequency above it, with neither noise nor data. RSRP is
taken over one frame with all three histories at every subframe end, and summed over four
neighbour phases a quarter turn apart. The test counts the pairs whose ratio of neighbour to
serving RSRP lies more than 3 dB and more than 6 dB off the level, those in which the neighbour
reads 0, and those in which one of the four phases alone reads more than 3 dB off. The figures
below are those that it prints (``make model-test``):

=======  =========  ==============  ==============  ==============  ============  ==============
level    frequency  more than 3 dB  more than 6 dB  neighbour       median        one phase more
below    above      off             off             reads 0         error, dB     than 3 dB off
=======  =========  ==============  ==============  ==============  ============  ==============
3 dB     0 Hz       0               0               0               +0.00         64
3 dB     20 Hz      0               0               0               +0.01         32
3 dB     50 Hz      0               0               0               +0.03         15
3 dB     100 Hz     0               0               0               +0.02         74
3 dB     150 Hz     0               0               0               +0.04         19
3 dB     200 Hz     0               0               0               +0.02         59
6 dB     0 Hz       4               0               0               +0.18         3,047
6 dB     20 Hz      3               0               0               +0.18         2,654
6 dB     50 Hz      2               0               0               +0.20         2,011
6 dB     100 Hz     8               0               0               +0.18         3,096
6 dB     150 Hz     2               0               0               +0.21         2,007
6 dB     200 Hz     6               0               0               +0.19         2,958
9 dB     0 Hz       809             0               0               +0.88         7,211
9 dB     20 Hz      810             1               0               +0.89         6,898
9 dB     50 Hz      764             0               0               +0.90         6,526
9 dB     100 Hz     750             0               0               +0.89         7,341
9 dB     150 Hz     708             1               0               +0.92         6,430
9 dB     200 Hz     751             0               0               +0.90         7,408
12 dB    0 Hz       15,807          46              0               +2.61         24,474
12 dB    20 Hz      15,817          46              0               +2.60         24,584
12 dB    50 Hz      15,796          48              0               +2.62         24,885
12 dB    100 Hz     15,959          38              0               +2.62         24,580
12 dB    150 Hz     16,030          36              0               +2.63         25,057
12 dB    200 Hz     16,109          35              0               +2.62         24,668
=======  =========  ==============  ==============  ==============  ============  ==============

At 3 and 6 dB below, a neighbour with the serving cell's vshift reads its own power at every
offset up to 200 Hz. At 6 dB, 2 to 8 pairs (0.02% at most) read more than 3 dB off and none
reads 0. PCIs 413 (serving) and 197 give a ratio of 4.55 at 0 Hz where 4 is due. From 9 dB
below, the fixed part outweighs the neighbour's own power in more pairs, which then read high,
by a median of +0.9 dB at 9 dB and +2.6 dB at 12 dB. No pair reads 0. A single report sees one
phase, and there 4.8% to 7.4% of the pairs read more than 3 dB off at 6 dB below (the last
column), since the products of one cell's channel with the other's no longer cancel.
The generated case ``rsrp_shared``, which the top testbench runs, has PCIs 413 and 197 at 6 dB
and 20 Hz with noise, and its five expected reports of one frame give ratios of 4.74, 4.45, 5.03,
4.68 and 4.04 in the same test. The case ``rsrp_offset`` has PCI 137 on other subcarriers 6 dB
below PCI 134 and 200 Hz above it, and reads 4.16, 4.02, 4.01, 4.01 and 4.03. The same test runs
PCI 397 150 Hz below PCI 401 (4.00 to 4.08) and a neighbour on other subcarriers 0 to 9 samples
late at 200 Hz either way (at most 0.18 dB off) through the model.

The channel estimate memory is one RM_IHPSG13_1P_512x32. The estimates of each active cell go in
at ``{cell, sf_ptr, ns[0], r}``, which holds four subframes of eight estimates for each of the 16
cells. The accumulators of each cell sit in the cell state memory
(one RM_IHPSG13_1P_64x64) at ``{cell, word}``:

====  ====================  =========================================================
word  bits 63:32            bits 31:0
====  ====================  =========================================================
0     RSSI accumulator      RSRP accumulator R (signed, saturating); the RSSI accumulator is
                            unsigned and saturates at 2^32 - 1
1     lag 1 Doppler, Q      lag 1 Doppler, I (signed, saturating)
2     lag 2 Doppler, Q      lag 2 Doppler, I
3     lag 3 Doppler, Q      lag 3 Doppler, I
====  ====================  =========================================================

At the end of each odd slot the subframe ends. It is complete when both of its slots were
tracked. For every active cell of a complete subframe the unit makes its passes over the channel
estimates in this order: lag 0 when the history lacks a bit, then each Doppler lag L = 1, 2, 3
whose history bit L - 1 is set. A pass reads both estimates of each of its pairs, four pairs for
lag 0 and eight for a Doppler lag. In the pass of lag L, the eight products ``P = H * conj(G)``
of the current estimates H with those of L subframes back G are each shifted right by 8 and
summed, and the sum is added to the lag-L accumulator with saturation. The lag-0 pass adds its
weighted real sum to R as above. At a report boundary the unit reads a cell's four words and
forms report word 1 from R and the three lag sums, one lag a cycle, before it pushes the word. The
history shifts in the completion bit, and the subframe pointer ``sf_ptr`` advances at every
subframe end. A cell's history is cleared when it joins the active set.

The serving cell (cell 0) also gives the loop discriminators. The timing discriminator Ct sums,
over the slots of the subframe, ``H_q * conj(H_p)`` over the three neighbouring pairs of its four
resource elements sorted by subcarrier (order r = 0, 2, 1, 3 when v < 3, else 2, 0, 3, 1), at
full precision. The frequency discriminator Cf is the full-precision lag-1 sum of the subframe.
When the subframe is complete and the serving cell's lag-1 history is set, the unit gives
``e_f = sat16(CfQ >>> 16)`` and ``e_t = sat16(CtQ >>> 16)`` to the loops.

One complex multiplier of four 16 x 16 products, each split over two register stages, serves all
of these products and the search metric. SI and SQ take 18 bits, so the multiplier squares bits
17:2 of each and the unit adds the low terms beside it (with SI = 4s + t, SI^2 = 16s^2 + 8st +
t^2). The search metric therefore takes one more multiplier cycle once the fourth estimate is in,
and so does every cell of a tracked slot, whose cycle starts the update of its cell state.

Tracking and reports
--------------------

During tracking the scheduler watches the samples written into the ring. When the last sample of
the symbol-5 window (spos 822) is written, the slot is tracked if the window's first sample is at
or after valid_from and the transform and measurement units are free, and the symbol-5 transform
starts. If they are busy the slot is skipped and counted as an overrun. At spos 959 of a tracked
slot the symbol-6 transform follows, and then the measurement of the slot. At the end of every
odd slot the subframe end follows, tracked or not.

Complete subframes are counted, and every ``REPORT_INTERVAL + 1`` of them a report boundary
follows. Every boundary, including the one after a search, restarts that count. A new
``REPORT_INTERVAL`` applies at once: a boundary follows at the first complete subframe at which
the count reaches ``REPORT_INTERVAL + 1`` or more. At a boundary each active cell sends one measurement report (if ``REPORT_EN`` is set),
all accumulators are cleared, and the active set becomes the enabled cells whose NRS store is
filled. A cell whose fill is restarted drops out of the active set at once and joins again at the
next boundary. A register write that reaches the core while a slot's measurement, its subframe end
or its boundary is still running may or may not apply to that subframe end and boundary. A wake
or a ``TRACK_EN`` write to 0 lets the step that is running (slot, subframe end or boundary) finish
and drops the later ones, so a report is never cut. The report formats are in :doc:`interface`.

Frequency and timing loops
--------------------------

The two loops are coupled because the carrier and the sample clock come from one oscillator, so a
frequency correction also moves the sample timing. With the gains KF, KT and KC from
``LOOP_GAIN`` and ``COUPLING``, each update of the serving cell computes:

.. code-block:: text

   df     = sign_extend_24(e_f) >>> KF
   fw_new = (fw + df) mod 2^24
   fdiff  = signed_24(fw_new - FREQ_INIT)
   tadj   = sat16((sign_extend(e_t) >>> KT) + (fdiff >>> KC))

An update from the subframe that ends with sample A (spos 959) takes effect from sample A + 480:
that sample is the first rotated with the new word, and ``rf_timing_adjust`` takes tadj with a
one-cycle ``rf_timing_adjust_valid``. The update waits for that sample because the sample stream
defines the loops' timing, so the result does not depend on how quickly the unit worked. With 16
active cells whose history is full and the report queue free, the measurement of a slot ends at
most 606 cycles after its spos-959 sample is taken at the port, the subframe end at most 1,468
cycles after it and the report boundary at most 1,727, well inside the 480 samples (28,800
cycles). The last two are summed from the measurement unit test's longest subframe end of 16
cells with full history (861 cycles, figure ``meas_longest_subframe_end``) and its report of 16
cells with the report queue free (258 cycles), whose word 1 waits about five cycles a cell for the
lag magnitudes.

Wake and window search
----------------------

After a sleep the DSP strobes ``dsp_wake`` with the number of sample periods slept. The engine
adds ``fw * S`` to the NCO phase and ``S mod 19200`` to the frame position of the next sample,
moves valid_from to the next sample and arms a search if tracking is enabled. Arming a search
stops tracking and empties the active set. The arithmetic is sequential and finishes within 64
cycles, before the next sample may arrive. A tracking start arms a search in the same way.

An armed search waits until the serving cell's NRS is filled, then takes the first slot n whose
spos-663 sample arrives at or after valid_from. It collects that slot's samples up to spos 30 of
slot n + 1, which covers both NRS windows moved by 32 samples either way, and then pauses ring
writes. For each offset d from -32 to 31 it transforms the symbol-5 window at 695 + d and the
symbol-6 window at 832 + d and forms, at full precision,

.. code-block:: text

   S = sum over r = 0..3 of H_r (serving cell, slot n)
   A = SI*SI + SQ*SQ
   L = sum over l = 5, 6 and b = 6..9, 118..121 of (YI_l[b]*YI_l[b] + YQ_l[b]*YQ_l[b])
   B = A - 16 * L                                              (signed)
   F = sum over l = 5, 6 and k = 0..11 of |Y_l[k]|^2  -  sum over r = 0..3 of |Y at element r|^2
   data = F > 4 * L

The bins b of L are the four on each side of the carrier, and F is the energy of the 20 elements
of the two windows that the serving cell's NRS leaves free. The search keeps the largest A and the
largest B over the 64 offsets, each with its offset (the lower offset on a tie), and the flag data
of the window with the largest A. If that flag is set, the carrier carries data, and the search
takes the offset of the largest B; else it takes the offset of the largest A. The metric M of the
search is the maximum that it takes.

The two maxima serve two kinds of carrier. The NRS elements of a slot sit on a comb of three
subcarriers, so a window about 128 / 3 = 43 samples off turns the four elements by nearly whole
turns and still holds two thirds of the symbol. On a loaded carrier (data elements at the NRS's
energy, the normal case with one NRS port in 3GPP TS 36.213), ``|S|^2`` alone can peak there; for
example, a cell with PCI 65 whose frame lies 25 samples after the DSP's gives -18 by A and +25 by
B. A window at the cell's offset holds one whole OFDM symbol, so apart from noise nothing falls
outside the 12 subcarriers, while a window that straddles two symbols spreads energy into the bins
beside the carrier: B marks it down. On a carrier without data, L is noise alone. With a noise
power s per bin, 16 L spreads by about 64 s from one window to another, which is more than A loses
at the alias, so B would decide by noise, while A holds the cell's margin. The flag tells the
two apart at the window that A chose. There, on a carrier without data, the free elements hold
noise (F about 20 s, 4 L about 64 s), and on a loaded one they hold the data, F at least five
times L without noise, also at the alias.

In float computations of these formulas (one cell, random PCIs, slots, phases and offsets, white
Gaussian noise; the SNR is per resource element in the transform's bins), the search finds the
cell as follows. The model's tests run such sweeps at 11 dB, at 15 dB and without noise, and the
generated cases ``search_noise`` and ``search_loaded`` run on the RTL.

===============  =============================  =============================
SNR per element  without data: misses by more   data at the NRS's energy:
                 than 1 and than 4 samples      misses by more than 1 and 4
===============  =============================  =============================
6 dB             154, 18                        359, 206
8 dB             84, 2                          272, 113
10 dB            29, 0                          188, 38
11 dB            18, 0                          126, 13
12 dB            8, 0                           109, 4
15 dB            0, 0                           23, 0
no noise         0, 0                           0, 0
===============  =============================  =============================

Each row counts 600 searches. Without data the search therefore finds the cell within 4 samples
from about 10 dB, and with data from about 15 dB, within one sample in 96% of searches there. Rare
misses remain at 11 dB without data: in 7,800 searches two landed on the alias, and ``|S|^2``
alone takes the same offsets there.

Each metric reads the 24 bins of the carrier, the four NRS bins and the 16 bins of L through the
transform's bin port, one a cycle, and squares them in the measurement unit's multiplier.

The search then pushes its report, and writes resume at the first accepted sample whose spos is 0. That sample gets the frame
position ``(fpos - d_best) mod 19200`` and becomes valid_from, so the NRS windows of the next slots
sit where the search found them. A positive d_best moves the sample back into the slot before, so a
search in slot 18 with d_best = 11 resumes at fpos 19189 (slot 19, spos 949). A report boundary then clears the accumulators and every cell's history,
so no estimate from before the search is used again, and tracking resumes.

Resuming at a slot start, and not at the first sample after the search, keeps the outcome
independent of the search's length: the search must end before slot n + 2 starts, which leaves
it 55,740 cycles, and the requirement gives 57,600. The metrics use the measurement unit, so
while that unit waits for queue room the search waits too. Writes resume at the first slot start
after the search's last metric, even while its report still waits for queue room.

A wake that arrives while a search is armed or running is held until the search ends. A second wake before then adds its count to the held one, because both jumps are sums. Two
sleeps S1 and S2 move the phase by fw * (S1 + S2) modulo 2^24 and the frame position by
(S1 + S2) mod 19200, where S1 + S2 is the whole sum, even when it exceeds 2^24. Held counts of
0xC00000 and 0x500000, for example, move the frame position by 0x1100000 mod 19200 = 8192.
The held wake is acted on after the sample at which writes resume, so that sample keeps the
position that the search gave it and the next sample carries the jump. A new search is then
armed. For example, with the engine resuming at fpos 1925 and held counts of 41,917 and 97,917,
the next sample gets fpos (1926 + 139,834) mod 19200 = 7360.

Report stream
-------------

Report words wait in a 16-word queue in front of the output register. The output register loads
when ``dsp_report_valid`` is low or ``dsp_report_ready`` is high, and a word is transferred at a
clock edge where both are high. The ready pin drives that load enable directly, because a
registered ready would learn of a transfer one cycle late and either repeat or lose a word
(DR-1). The measurement unit waits for queue space, so no word is ever dropped. A report phase
that is still waiting when the next slot's first window is due makes that slot an overrun.

Register ring
-------------

The configuration registers sit in the ring node on clk_ring and are written and read through
3-byte frames on the 8-bit ring. Each register has a dirty bit, and the lowest dirty register is
sent to the core next, so a write that races its own transfer is sent again. When either reset
ends the whole file is sent again, so after any reset the core runs on the values that the ring
reads back. After a ring reset the node sends the constant reset values first and holds back the
dirty registers until the reload's ``CTRL`` is out, since a write in the first frames would
otherwise merge with the reload and the core would never see ``TRACK_EN`` at 0. The node takes a
core reset from the fall of ``core_ready``, because its synchronizer also shows a rise after every
ring reset. The frame format, the register map and every reset case are in :doc:`interface`.

Through bus
-----------

The DSP's 97-bit shared-memory request bus passes from the north edge to the south edge through
two register stages. They have no reset and follow ``shm_in`` exactly two cycles later whatever
either engine reset does, because the bus belongs to the DSP (DR-2).

Memories
--------

======================  ===============================  =============  =================
instance                macro                            size, um       ports used
======================  ===============================  =============  =================
sample ring             RM_IHPSG13_1P_512x32_c2_bm_bist  416.6 x 191.3  one
transform banks 0 to 3  RM_IHPSG13_2P_256x32_c2_bm_bist  702.8 x 137.0  A reads, B writes
NRS store               RM_IHPSG13_1P_256x32_c2_bm_bist  416.6 x 118.8  one
cell state              RM_IHPSG13_1P_64x64_c2_bm_bist   784.5 x 64.4   one
channel estimates       RM_IHPSG13_1P_512x32_c2_bm_bist  416.6 x 191.3  one
======================  ===============================  =============  =================

The eight macros cover 644,000 um2. Their pins sit on one long edge on Metal2 and their supplies
run upright on Metal4. The wrappers tie the BIST inputs off, hold A_DLY and B_DLY at 1, gate the
memory enables with scan_en so that shift neither writes nor reads the arrays, and register every
read in a flop beside the macro.

Timing budgets
--------------

A 16 x 16 multiply takes 6.8 ns at the slow corner before derates, or 7.4 ns with the late
derate of 1.09. The clk_core window is 8.68 - 0.25 = 8.43 ns, so a one-cycle multiply leaves
nothing for wires, clock-to-output and setup. Every multiplier is therefore split over two
stages, the first forming and reducing the partial products and the second doing the final add.

The slowest macro read (the 512 x 32 single-port macro) takes 6.45 ns at the slow corner with a
0.19 ns clock slew and 5 fF of load, 7.06 ns derated (DR-9). The read is registered beside the
macro with no logic in that cycle. Each two-port bank's clock pins hang on a leaf of their own,
which the tree builder places a level or two above the register leaves, so the macro's clock
arrived about 0.2 ns before its read flops' at the slow corner in release 1.0 (DR-13); in release
1.1 the builder put them 0.01 to 0.06 ns ahead at slow, and up to 0.01 ns behind at fast. A
single-port macro's read flops sit behind clock gates, and the macro takes its clock from the net
that feeds those gates, a gate and a buffer ahead of the flops: 0.30 to 0.34 ns at slow and 0.12
to 0.16 ns at fast (DR-21). Part of that time goes to the read path. With the late derate on the macro's clock, the early derate on
the flop's and the credit for their common path, the read path of the sample ring gains 0.11 ns
at slow. The rest goes to the macro's input hold of about 0.36 ns at the fast corner. The inputs
give up about 0.35 ns of setup, and the tightest of them, a bank's memory enable, keeps 3.86 ns
(run route-23). No register may share a macro's clock net, since it would be clocked early with
the macro; clock gates may.

Every functional port is registered at the boundary, except ``dsp_report_ready``. Its budget of
4.5 ns from the mean clock arrival leaves 8.68 - 4.5 - 0.25 = 3.93 ns for the pin to reach the
output register's load enable. The NCO accumulator is a one-cycle 24-bit add, about 2 ns of
logic.

Floorplan
---------

The outline is a rectangle with its north-south side 1.4 times its east-west side, sized for 52%
utilization from the placed cell area and the 644,000 um2 of macros. The plan's estimate of
600,000 um2 of cells gives a core of about 2.4 mm2, about 1,310 um by 1,830 um; the synthesized
netlist recomputes it.

Metal5 runs east-west in this kit and the macros block Metal1 to Metal4, so a north-south bus
over a macro would run against Metal5's direction and cross every Metal5 strap of the macro grid.
The floorplan keeps a macro-free corridor at least 60 um wide from the north edge to the south
edge for the through bus, west of the cell state and the banks. The bus's first stage stands
within 150 um of the north pins and its second within 150 um of the south pins. A placement
region of 120 um under each row of pins holds that stage, because the placer left to itself put
both stages in the south band and ran the whole height of the block inside the input budget. The
corridor is still open to other logic.

The macros stand in east-west bands, so that no band holds two macro columns and the corridor at
once (DR-5). From north to south:

=========  ===========================================  ========================================
band       macros                                       logic
=========  ===========================================  ========================================
north      cell state on the north edge, pins south     measurement
sample     sample ring on the west edge, NRS store      front end, NRS
           further east, pins towards the logic
transform  the four banks 20 um in from the east edge   loader, multipliers, transform control
                                                        west of the banks
south      channel estimates                            Doppler, loops, scheduler, report queue,
                                                        ring node
=========  ===========================================  ========================================

The banks stand in two facing pairs, bank 0 above bank 1 and bank 2 above bank 3, with their pin
edges facing across a channel of about 150 um. A channel holds only the read and write registers,
the hold cells on the SRAM inputs and the add and subtract stages, about 30,000 to 40,000 um2 of
cells (DR-4). The multipliers sit west of the banks, with a register stage each way for the wire.

Each SRAM's read registers stand in the three rows just outside its halo, in front of the DOUT
pins. Every short run of DOUT pins gets a placement region there that holds the flops those pins
feed, and each flop is set down in front of its own pin before legalization. No read flop may
stand more than 60 um from its DOUT pin (from the pin to the flop's centre, along x and y), and no
buffer may sit on a DOUT net. With the 20 um halo and three rows of 3.78 um, a flop right in
front of its pin is 22 to 30 um away, and the rest allows for neighbours that share its row. The
tie cells that hold the SRAMs' unused inputs are set down in the two rows behind the read rows.
Tied pins share tie cells, up to eight pins within 40 um to a tie (release 1.2).

The place-and-route tool's repair of slew, capacitance and fanout also splits nets that meet every
limit, against the wiring still to come. The flow takes those buffers out again after the
placement repair and after the repair that follows the scan stitch behind the tree, wherever the
merged net keeps at most 8 loads, 0.64 ns of slew at slow and 0.5 ns of setup slack, and it runs
only the timing repair on the global routes; limits that the wires then break are repaired on the
extracted wires after detailed routing (release 1.2: 46,713 placed cells).

The flow's macro placer blocks the gaps between macros that it takes for narrow, the bank
channels and the rows in front of the NRS store and the cell state among them. The floorplan
removes those blockages, and the halos stay free because the rows under them are cut. The first
80 um of each bank channel, and the corner south-west of bank 3, are held to 30% cell density
instead, because every wire out of a channel and every wire between the east of the south band
and the transform band passes there. The report queue's registers are held in the south band
next to the DSP pins, in stripes of two rows with a free row between for their clock buffers.

Only the read registers, the report queue and the bus stages are held by placement regions. The
placer puts the rest of the logic by its wires and timing, and it does not follow the logic
column of the table above everywhere (DR-17). In the routed layout the ring node stands in the
channel between banks 0 and 1, most of the transform's multipliers and add and subtract stages
sit in the south band east of the channel estimates, and the scheduler and loops sit west of the
transform band beside the front end. The placement picture in ``doc/units.png`` shows the units.

Every macro has a 20 um halo and may stand flush with the core edge. The banks stand 20 um in
from the east edge instead, so that wires running north and south on the east side of the die
pass beside them. The narrowest core in which every band keeps its 60 um corridor is set by the
sample band, whose two 416.6 um macros, two halos between them and the corridor need
416.6 + 20 + 60 + 20 + 416.6 = 933.2 um. The floorplan script checks this on the real outline and
fails on a narrower one.

The RF pins sit on the west edge beside the sample ring, the DSP and ring pins on the east edge
of the south band, shm_in on the north edge, shm_out and the scan pins on the south edge.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 71d028c. Its synthesis gives 44,382 cells and 1,307,742 um2 with the
macros, and the outline above, a core of 1386.24 x 1942.92 um in a die of 1406.40 x 1965.60 um,
holds the synthesized cells, the scan swap and the macros at 52.0% utilization with north-south
1.402 times east-west. The routed layout holds 55% once the clock tree and repair buffers are in.
After the freeze an RTL change needs a reason from a report, a review or a failing test, written
in its commit and in ``runs/``.

Release 1.1 keeps this outline. Its clock gates replace the load-enable multiplexers, so its
synthesis gives 39,006 cells and the same outline holds it at about 50.6%. The layout check
allows any figure up to 53% after the freeze.

Clock tree and power grid
-------------------------

The clk_core root buffer sits near the centre of the register mass. Its trunk, from the pin
through the last buffer level, runs on Metal4 and Metal5 at double width under a non-default rule
derived from the technology LEF, and the leaf nets use the lower layers. The clk_core pin is
therefore a Metal5 shape at the trunk width, because on a Metal3 pin the router narrowed the first
10 um of the trunk to reach it. clk_ring gets a local tree near the ring node, padded at its root
to the insertion delay of clk_core at the slow and fast corners (DR-6). Where the router cannot
keep the rule's spacing it draws the wire at the default width, as taper; after the routed repair,
and after an ECO's routing, every trunk net with such a piece over 1.5 um on Metal4 or Metal5 is
routed again, up to three rounds (DR-38).

The power grid uses Metal1 rails, TopMetal1 stripes running north-south and TopMetal2 stripes
running east-west, with the block's supply pins on TopMetal2. Over every SRAM, Metal5 straps
cross its Metal4 supply pins and connect up to TopMetal1. Signals stay on Metal1 to Metal5.
Current density in every layer and via stays within half of the technology LEF's DC limits, and
static IR drop within 3% per rail at both functional and shift activity. The chip top owns the
drop above the block's pins, and the two add, so the block's 3% is its own share.

.. _clock-gates:

Clock gates
~~~~~~~~~~~

A register that loads only under an enable gets its clock through a latch-based clock gate of
the kit (``sg13g2_slgcp_1``), so that its clock pin toggles only in the cycles that load it.
Synthesis makes the gates from the enables that the RTL already has, a gate for each eight
registers of an enable at most, eight being the kit's fanout limit. On the workload a gate costs
about 2.5 uW, its own clock power and its clock pin's load on the tree, and a quiet register's
clock about 4.8 uW, so a gate pays for itself even for one register while its enable is on in
under about half the cycles. No enable reaches 13% on the workload, so groups of every size are
gated. Synthesis leaves out the enables that it finds late or untimed. Those were mostly the
core-side copy of the register file in rring_core (203 registers, about 1 mW clocked every
cycle), so the RTL gives that copy a gate of its own on ``config_held_valid``, beside the gates
that it instantiates for the rotator and the transform. Release 1.6 has 649 gates from synthesis
over 4,677 register bits, and 5 bits with a late or untimed enable stay ungated.

Some pipelines that ran every cycle although their data changed rarely now load only with valid
data, so that they are gated too. The complex multiplier's three stages in the measurement unit
load on the tags that travel with them (``m1_valid``, ``m2_valid``, ``m3_valid``), and its result
is read only under ``acc_valid``, which implies all three. The read register of each single-port
SRAM loads in the cycle after a read, from a registered read strobe, and DOUT still drives its D
pins with no logic between. DOUT changes only on a read, because ``A_REN`` is low on a write, so
the register holds the last word read either way. The front end's sample register loads on
``rf_iq_valid`` and is read only under ``accept``, which follows it by a cycle. Each status byte
on the ring's core side loads only when its source differs from it. Each transform bank loads its
write data and write address only with a write request and its read address only with a read
request, since the macro reads them only in the cycle after.

The tree builder treats each gate's clock pin as a sink of the free-running tree and builds a
branch behind the gate, usually a single buffer. A gate's clock pin hangs on the tree as an
SRAM's does, as a branch, and makes no net a leaf, so the trunk of the free-running tree runs
from the pin through its last buffer level whatever gates hang on it. Each gate roots a tree of
its own, which is trunk from the gate through its last buffer level in the same way: a gate's
output net that drives a buffer takes the trunk rule.

The tree builder balances the branches behind the gates against the free-running ones only
coarsely, and routing moves some leaves later than the placement said. Once the layout is routed,
a clock skew ECO reads the registers' arrivals at slow on the wires as sign-off extracts them and
evens them out: leaves after the window that holds the most registers get stronger drivers, or
their parents do; leaves before it get weaker ones, or a buffer ahead; no clock pin may then see
more than 0.21 ns of slew at slow. It runs twice, the second time on the wires that the first
routed again, and the routed repair follows (release 1.2: 0.141 ns at slow against 0.179 ns).

Scan
----

Synthesis maps plain flops, and the flow swaps them for scan flops after the floorplan and
stitches four chains by location after global placement, balanced within 5% in length. Flops of
both domains are in the chains. A chain that passes from one domain to the other does so through
a lockup latch. A synchronizer's stages follow each other in their chain, and a chain never
changes domain right after a first stage, because a lockup latch on a first stage's output would
fail the crossing check (DR-7). No chain ends on a first stage. Each chain starts on a flop that
no placement region holds, because the net from its scan-in pin needs delay cells for hold at the
fast corner, and among the packed read registers in front of an SRAM's pins the repair could not
route them (DR-12). Every clock gate takes scan_en as its test enable, so it is open during
shift. Synthesis ties the test enable of the gates that it makes low, and the scan swap joins it
to scan_en. In the capture cycle scan_en is low, so each gate follows its enable, which the
loaded state sets: capture tests the gating logic with the rest of the logic.

Once the clock tree stands, the clk_core flops are stitched again by clock leaf, so that a shift
hop has little skew and needs no hold cell: flops on one leaf follow each other, the leaves behind
one gate follow each other, and each step goes to the nearest leaf left. Runs of flops in which
one feeds the next one's D, the synchronizers among them, stay together and in order; the clk_ring
stretch with its two lockup latches stays behind the same clk_core flop; the chains are cut to
equal lengths again and each starts on a flop that no region holds (release 1.2: hops between
leaves fell from 3,530 to about 1,090, between gates from 2,551 to about 620).

In the capture cycle only one of the two clocks may pulse, because the tester cannot hold the skew
between clocks that enter on opposite sides of the block, so a functional crossing is never
captured in test.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the base layers carry spare cells, so that a functional change after tape-out
can be made on the metal layers alone. The spares stand in clusters spread over the standard-cell
area. A change is written as RTL and synthesized as usual, and a script maps the logic that
differs onto the nearest free spares and rewires them on the routed database. No cell is added,
moved or resized, so the base layers stay as they were sent to mask.

Each cluster holds these cells:

======================  =====  ====================================================
cell                    count  use
======================  =====  ====================================================
sg13g2_nand2_1          2      general logic
sg13g2_nor2_1           2      general logic
sg13g2_inv_1            2      inversion, and a pair as a small delay
sg13g2_buf_2            1      a longer wire or a load of several pins
sg13g2_a21oi_1          1      AND-OR-invert, for enables and select terms
sg13g2_o21ai_1          1      OR-AND-invert
sg13g2_mux2_1           1      selects and register feedback
sg13g2_xor2_1           1      counters, comparators and parity
sg13g2_dlygate4sd3_1    2      hold delay on short new paths
sg13g2_antennanp        1      a diode for a new net whose antenna ratio fails
sg13g2_sdfrbpq_1        4      registers with reset, on the scan chains, in one
                               cluster of each group of four
sg13g2_slgcp_1          1      the clock gate of those four registers
======================  =====  ====================================================

The clusters stand on a square grid of 140 um over the core, so that no point lies more than
99 um in a straight line from a cluster's centre, or 140 um along the routing directions. A new
net from a spare to its loads is then at most about 140 um longer than the net it replaces, which
costs about 0.16 ns at slow on a cell of drive 1 (an ``sg13g2_o21ai_1`` driving 140 um of Metal2
and one load). A grid point inside a macro, its halo or a placement region moves to the nearest
free rows. Where that leaves logic cells more than 100 um from every cluster, as under the bus
stages' regions along the north and south edges and in front of the SRAMs' read rows, a cluster
is added in the free rows nearest to them, or in a free stripe of the report queue's or a bus
stage's region, as a member of its group, until every logic cell has a cluster's centre within
100 um. The flow then checks the coverage and stops if a cell is still uncovered. Spare cells are
named ``spare_`` followed by their cluster and cell, and the flow lists every cluster with its
centre and cells.

The spares are placed after global placement, so that they do not move the logic, and before the
clock tree. They are fixed where they stand, and the legalizer moves the logic round them. Every
input of a combinational spare sits on a tie-low cell that serves up to eight spare pins of its
cluster, and the outputs stay open. The combinational spares are ``dont_touch``, so that no
repair resizes or removes them. A spare register's clock must not toggle in the base, because the
block has 0.33 mW of margin to its power bar and a free-running spare register cost about 10 uW
with its share of the tree (route-87). The clusters therefore stand in groups of up to four, and
the cluster of each group with the most logic flops near it holds four spare registers behind a
spare clock gate (``sg13g2_slgcp_1``) whose test enable is on ``scan_en``. The gate's enable is
the output of the first register behind it, which resets to 0 and loads 0, so the gate stays
closed in functional mode. A tie on the enable would hold the gate closed too, but the timer
would then see no clock at the spare registers and leave them unconstrained. In shift mode the
gate passes the clock, so the spare registers sit on the scan chains like the others and the
chains stay balanced. The registers take the core's synchronized reset, and their D pins are
tied low. The gates are taken off the clock net before the tree is built and joined afterwards
to the free-running clk_core net with room for one more load that has a pin nearest to them,
because as sinks of the tree builder they made the tree 0.26 ns deeper and cost 1.3 mW
(route-91). A closed gate draws about 1.7 uW of its own on the workload. Release 1.3 has 132
clusters, 39 of them with registers, and 2,571 spare cells of 33,144 um2 with their ties.

A change that needs a register takes spare registers of a group and connects the group's gate
enable to the register's load enable, or to a constant 1 for a register that loads on every
cycle. The clusters have no tie-high cell, so the constant 1 comes from an unused spare inverter
whose input stays on its tie-low. The enable is evaluated on every clk_core cycle, so the register
sees every event that its enable names, whatever the base's gates do. A used spare register stays
on its chain, so it is tested by scan like the base's registers. Unused spare registers shift with
their chain but keep their value in a capture cycle, because their gate is closed.

In a metal-only change, hold on a new path can only be mended with the delay cells and inverter
pairs of the clusters. A delay cell adds about 0.26 ns at fast. A new net whose antenna ratio
fails takes the cluster's diode. The change picks spares next to their loads to keep the new
wires short, and a new load on a base net is allowed only where that net keeps at most eight
loads and its slew and capacitance limits. Otherwise the patch taps the net's driver side ahead
of its buffers, or drives the new loads through a spare buffer.

The spare registers get clock arrivals in timing, although their clocks stand still in
functional mode. Their arrival matters only once a change uses them, and the change times its
own paths, so the register skew and the clock skew ECO leave them out. Power is taken on the
workload's simulated activity, in which a closed gate's output does not toggle.

The spares serve clk_core logic only. A change on the register ring node's side needs registers
on clk_ring with the ring's reset, which the clusters do not have.

The method of a change:

#. The change is written as a patch to the RTL and the testbench under ``eco/``. The repository
   keeps the frozen RTL, scripts and base database as they are, and make applies the patch to a
   copy.
#. The patched RTL is synthesized with the project's synthesis script.
#. A script compares the patched netlist with the base's routed netlist by function. Register
   outputs (paired by name), input ports and SRAM outputs are the free variables, both netlists
   are simulated on random words in functional mode, and each register's next state (through its
   clock gates' enables), each SRAM input and each output are compared. New registers and endpoints whose
   function differs are the change. Random words can miss a difference that shows only when a wide
   compare is equal. The routed change is compared with the patched synthesis by simulation
   again, and sign-off's equivalence check proves it.
#. From each changed endpoint the script walks back through the patched netlist and stops at every
   net whose function equals a net of the base with room for another load, which the patch
   reuses. The rest is new logic.
   Where every load of a base net wants the same new function, the patch drives that net in place
   of its old driver, so that only one new wire reaches the loads.
#. The new logic is synthesized again with only the spare cell types allowed. A new register
   behind a clock gate in the patched netlist keeps that enable on its spare gate.
#. Each mapped cell takes the nearest free spare of its type. A net whose farthest load lies over
   150 um from its driver, or whose wire to its loads adds up to over 300 um, takes a spare buffer
   beside its driver. A base net that an inverter or buffer drives keeps that driver, sized for the
   net, and the patch drives its input instead; a spare that drives a base net stands where the
   old driver stood. The script disconnects the spares' inputs from their ties, connects the new
   nets, removes the wires of every net whose pins changed, routes those nets again, and checks
   that every cell of the base keeps its master, place and orientation. Slew, capacitance and
   fanout are judged by sign-off on the routed change. The router may also move the wires of neighbouring nets, so the script counts every
   net whose wiring differs from the base's, and sign-off times the whole layout again.
#. The new paths are timed at every corner, and hold cells are taken from the clusters' delay
   cells where a path is short.
#. The change has its own sign-off configuration with the same limits. Its frozen check compares
   the base layers, pins, outline and ports with the base's routed database, equivalence compares
   the final netlist with the patched RTL's synthesis, and the bench and mutants run on the
   patched RTL and bench.

ECO 1 of release 1.3 (the search count in search report word 0) was made this way. Its function
is now part of the RTL, since the repairs that followed it needed new base layers, so the build
no longer runs the change. Its patches stay in ``eco/`` and its scripts in ``scripts/`` and
``flow/``, and ``make eco`` runs them at commit 6766e86. The testbench patch in ``eco/`` still
gives the top testbench its search count checks, and make applies it to a copy of ``tb/``.

Wide derivative
---------------

Release 1.4 adds a derivative of the engine for a second modem, whose chip top gives the engine a
wide, shorter slot. It is laid out from the same RTL as the base with the same flow, its own
spares, scan chains and clock gating. Each layout reads its floorplan from a description of its own,
``flow/plans/base.plan`` for the base and ``flow/plans/wide.plan`` for the derivative:
outline, macro places, pin order, placement regions, grid straps, placement density and the spare
margin. No script holds a coordinate of either. All places below are in die coordinates, x east
and y north from the die's south-west corner.

The requirements' outline, north-south 1.4 times east-west at 52% utilization, is the base's.
The derivative's outline is set by its slot instead, and its sign-off configuration holds the die
area and the aspect as goals.

Outline
~~~~~~~

The die is at most 2,400,000 um2, with its east-west side 1.25 times its north-south side within
1%. A die of 1729.44 x 1383.48 um (2,392,645 um2, 1.2501) keeps the base's margins between die and
core, 10.08 um east and west and 11.34 um north and south, and gives a core of 1709.28 x 1360.80 um,
3,561 sites by 360 rows. The core is 13.6% smaller than the base's, 2,325,988 um2 against
2,693,353 um2. On the layout check's count (macros, synthesized cells and scan swap) it holds
60.5%, and with the routed cells and spares about 65%, against 52.3% and about 57% in the base.
The layout check allows up to 61% on its count for the derivative and 53% for the base. The die
stands within 0.3% of the slot's area, so the derivative's ceiling follows the RTL: the function
repairs of FR-1 to FR-8 took the count from 58.7% to 60.5%.

Macros
~~~~~~

The base's transform band alone is 888 um tall: two facing pairs of banks with a 150 um channel
inside each pair and two halos between the pairs. That band fits the derivative's 1,361 um core
height, but the base's north and sample bands above it and the south band below do not. The
derivative therefore keeps the bank column and its channels as they are and moves the other
macros into a column on the west edge, so that the bands become columns.

=================  ================  ============  ===============================================
macro              lower-left, um    pins          reason
=================  ================  ============  ===============================================
sample ring        10.08, 1179.36    south (R0)    written by the front end beside the RF pins,
                                                   read by the transform loader east of the
                                                   corridor
NRS store          10.08, 820.26     south (R0)    filled by the NRS unit's Gold generator when a
                                                   cell is added and read by its descrambler,
                                                   beside the front end
channel estimates  10.08, 11.34      north (MX)    written and read by the Doppler step of
                                                   measurement
banks 0 to 3       996.48, 1084.86   facing pairs  as in the base, a 20 um lane east of them for
                   to 332.64         (R0 over MX)  wires running north and south
cell state         934.56, 1304.10   south (R0)    north-east corner above bank 0
=================  ================  ============  ===============================================

The top of bank 0 stands 150 um below the core's north edge, as the top of the base's transform
band stands 150 um below its sample band, which leaves the cell state and its read rows above
bank 0. Below bank 3 lie 300 um of rows by the east edge, which hold the report queue and the ring
node beside the DSP and ring pins. Between the west column's halo and the bank column's halo
there are 530 um of rows (468 um in the top 84 um, beside the cell state's halo): the through-bus
corridor at their west side, then the transform's loader, multipliers and control, west of the
bank channels' mouths. The west column's rows, after the halos, are 202 um tall between the sample
ring and the NRS store and 577 um between the NRS store and the channel estimates.

The placer puts the logic by its wires and timing, and only the read registers, the report queue
and the bus stages are held by regions, as in the base. On route-99 most of measurement and the
loops stood in the west column and the middle rows, the transform's multipliers in the middle
rows and below bank 3, and the ring node south of the middle rows, as ``doc/wide_units.png``
shows for the release layout. With 61% of the free rows filled, the base's placement density of
0.62 spread every unit evenly over the core, and a multiplier of the transform stood 700 um wide
(route-98, setup +0.30 ns), so the derivative places at a target density of 0.74.

The corridor runs the whole core height, 1,361 um against 1,943 um in the base, at x 446.72 to
506.72 um, just east of the west column's halo, and no macro or halo stands in it. The widest row
of macros is the north one: the sample ring, the corridor with a halo each side and the cell
state need 416.6 + 20 + 60 + 20 + 784.5 = 1,301 um of the core's 1,709 um. The bus's first stage is
held in the first 120 um under the north pins and its second in the first 120 um over the south
pins, both between the corridor's west edge and 180 um east of it. The first 80 um of each bank
channel's west mouth and the corner south-west of bank 3 are held to 30% cell density, as in the
base, because the wires between the rows below bank 3 and the rest pass there.

Pins
~~~~

The pins keep their sides by interface. Along each side they follow in this order.

======  ==========================================  =============================  ===============
side    ports, in order                             place                          beside
======  ==========================================  =============================  ===============
west    ``rf_*``, north to south                    y 960 to 1159 um               front end
west    ``rst_core_n``, ``clk_core``                y 672 to 712 um, clk_core on   mid-height
                                                    Metal5 at 691.7 um
east    ``dsp_*``, ``ring_*``, ``clk_ring``,        y 11 to 313 um                 report queue
        ``rst_ring_n``                                                             and ring node
north   ``shm_in_*``, bits in the order of          x 447 to 627 um                first bus stage
        ``shm_out_*``
south   ``shm_out_*``, then ``scan_*`` and          x 447 to 627 um, then          second bus
        ``test_mode``                               647 to 747 um                  stage
======  ==========================================  =============================  ===============

Within a group the pin placer orders the pins by their nets, except the bus, whose bits keep the
same order at both ends. The RF pins do not sit behind the sample ring, which stands flush with
the west edge: on route-98 68 of their nets had 37 tracks to leave by (PPL-0301).

Power grid, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's: Metal1 rails, TopMetal1 straps north-south and TopMetal2 straps east-west,
2.2 um wide at a 75.6 um pitch, and Metal5 straps over every SRAM. The die is 23% wider and 30%
shorter, so each net has 18 TopMetal2 straps where the base has 26, each 23% longer, and 22 or 23
TopMetal1 straps where the base has 18 or 19. Every TopMetal2 strap runs from the west die edge to
the east one, and both its ends are supply pins, so the chip top feeds each strap from both sides.
The same power then flows through 13.6% less grid: each strap of a net carries about 1.4 times the
base's current over 1.23 times its length.

The clk_core pin stands at mid-height on the west edge, and the tree builder sets its root by the
register mass, which now spreads 1.71 mm east-west and 1.36 mm north-south. The trunk takes Metal4
and Metal5 at double width; it runs east-west on Metal5, the layer's own direction, and crosses
the west column and the bank column over their macros on that layer. The clock skew ECO evens out
the registers' arrivals on the routed layout as in the base.

The spares keep the 140 um grid and the 100 um reach. Global placement in the derivative's fuller
rows leaves the legalizer less room, and on route-101 it moved a cell from within the reach to
100.2 um, so the spare step covers every cell within 95 um of a cluster before legalization. The
reach is checked again on the routed layout, where the hold cells stand (``make spare-reach``),
with the clock tree's own buffers left out, since a metal-only change does not rebuild the tree.

Verification
------------

A bit-accurate Python model (``model/``) implements every formula above at the sample level and
writes the testbench's cases into ``tests/cases``. The self-checking testbench compares every
report word and every loop update with the model, checks the through bus in every run, and runs
the reset, ring, back-pressure and overflow cases listed in :doc:`design_review`. The workload run
prints the throughput figures that sign-off holds to their limits.
